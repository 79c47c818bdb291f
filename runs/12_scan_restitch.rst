.. ===========================================================================
.. 12_scan_restitch.rst : scan chains by clock leaf, closing sign-off
.. ===========================================================================

==============================================================
Run 12: scan chains by clock leaf and the closing sign-off run
==============================================================

1 Cause
=======

The repair on the routed wires of run 11 inserted 1,270 hold buffers and
resized 1,498 cells. Its log gave only eight endpoints below zero, with the
worst at -0.1 ps, so almost all of it served the 5 ps margin of that step.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 14.940, total 0.000, hold slack -0.126, pins at or over limits 0.
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0132] Resized 1498 instances.
   [INFO RSZ-0032] Inserted 1270 hold buffers.

Each buffer that this step added was traced on the routed database, forward
through buffers to the pin that it feeds and back to the cell that drives
it. The repair added no setup or slew buffers, so every class below is a
hold class. The largest was the scan path from one flop's output to the
next flop's scan input, inside ``clk``. The same trace over all buffers of
the layout (named ``hold*``) found the same class largest. The registers
on ``s_axil_aclk`` take the hold buffers between the two clocks. The
table gives run 12 beside run 11.

=====================================  =======  =======  =======  =======
Class, by the pin that a buffer feeds  Routed repair     Whole layout
-------------------------------------  ----------------  ----------------
\                                      Run 11   Run 12   Run 11   Run 12
=====================================  =======  =======  =======  =======
scan input, inside clk                 859      87       9,461    758
data input of a clk register           197      139      1,000    1,111
register on s_axil_aclk                160      176      394      384
SRAM data, address and enable pins     9        22       1,284    1,428
logic gate, from a register            201      53       4,863    4,549
logic gate, from an input port         0        0        568      582
pins in all                            1,426    477      17,570   8,812
buffers                                1,270    455      16,420   8,138
=====================================  =======  =======  =======  =======

A buffer that feeds several pins is counted once for each, so the pins
outnumber the buffers. The scan chains are stitched by
location after global placement, before the tree exists. The tree then
groups the flops into leaves of its own, so consecutive flops of a chain
often hang on different leaf buffers, and 10,114 of the 17,220 links
changed clock net. A scan path has no logic, so every such link whose
capture leaf is later than its launch leaf needs a hold buffer.

2 Fix
=====

The chains are now reordered right after the tree
(``flow/scan_restitch.tcl``, sourced by ``flow/cts_post.tcl``). Each chain
keeps its flops, its scan input and its scan output. Its flops are grouped
by the clock net at their clock pin, the groups keep the order of their
mean position in the old chain, and each group keeps its own order. The
clock changes along the chains fell from 10,114 to 1,020.

The first version moved the input of whatever buffer led to
``scan_out``. At one chain end that buffer also drove logic, which then
took the value of the new last flop. The scan shift simulation and the
netlist check after reset passed, but the proof of the final netlist did
not finish (its simulation found registers that differed), and the
workload run of the ``ir`` check failed on the final netlist. Only the
port's own buffer moves now, and the proof passed in 39 s.

3 Before and after
==================

The table compares the layouts of run 11 and run 12. Cell counts are
standard cells without taps and fill, read from each stage's database.
Slacks are those of the sign-off command.

======================================  ==============  ==============
Figure                                  Run 11          Run 12
======================================  ==============  ==============
hold buffers after the tree             10,665          5,113
hold buffers added at global route      4,485           2,570
hold buffers added on routed wires      1,270           455
cells resized on routed wires           1,498           262
hold buffers in the final layout        16,420          8,138
cells in the final layout               100,400         90,096
SLVT share after global route           11.8%           12.5%
SLVT share in the final layout          11.6%           12.5%
setup slack, SS                         +18.0 ps        +11.9 ps
hold slack, FF                          +9.7 ps         +10.5 ps
======================================  ==============  ==============

On run 12 the largest class of the routed repair is the hold between the
clocks (176 pins), ahead of data inputs inside ``clk`` (139) and scan
inputs (87). The hold between the clocks has its cause in the 20 ps that
the integration notes allow between the two clock pins, which the
constraints add to the hold uncertainty of those paths (28 ps in all). A
short path between the clocks needs that much delay even with the trees
balanced exactly, so a better balance would remove only part of the class. The SLVT share rose by 0.7 points, all of it in the setup
repair at global route, which was not traced further. Setup fell by
6.1 ps. The worst path now runs from ``rst_n`` to ``u_csr.rdata_q[8]``, a
register on ``s_axil_aclk``, through three hold buffers that the same
endpoint needs for its paths from ``clk``.

4 Closing run
=============

The closing run started from a fresh clone of commit 941caed with an empty
build folder and ran ``make signoff JOBS=8 TOOL_THREADS=8
SIGNOFF_FLAGS=--record``. It rebuilt synthesis, the layout, the proof of the
final netlist and the views, then ran the whole sign-off and the own
checks. The layout that it built was the same, DEF and netlist, as the one
built in the working copy. The steps took the times below.

============================================  ===========  ===================
Step                                          Wall time    Result
============================================  ===========  ===================
synthesis                                     10 s         77,187 cells
layout from the netlist to GDS                3 min 3 s    0 router violations
proof of the final netlist                    37 s         equivalent
abstract and timing views                     21 s         written
``signoff run`` (``-j 8``, ``--record``)      44 min       SIGNOFF PASS
own checks                                    46 s         all pass
``make signoff`` in all                       48 min 55 s  no error
============================================  ===========  ===================

The last lines of the sign-off run were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2610 s
   PASS  drc          3 of 3 items passed, 2638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kcf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its main figures, and those of the own checks on the same layout, are given
below.

=========================================  ====================================
Figure                                     Run 12
=========================================  ====================================
setup slack, SS, func (worst path)         +11.9 ps, ``rst_n`` to
                                           ``u_csr.peak_q[29]``
hold slack, FF, func and shift             +10.5 ps
setup slack, SS, shift                     +880.9 ps
clock skew of the registers, SS            31.4 ps
port register skew, clk at SS              16.8 ps
skew of clk with the SRAM pins             46.7 ps SS, 37.6 ps FF
clock slew, TT                             27.9 ps
stall network, SS                          setup +208.2 ps, hold +117.0 ps,
                                           transition 132.2 ps
stall network, FF                          setup +491.9 ps, hold +55.4 ps,
                                           transition 82.5 ps
static IR drop, VDD / VSS                  1.61% / 1.33% (estimate, assumed
                                           feed points)
power on the workload, TT                  125.0 mW (estimate, SRAM figures)
placed cells, cell area                    90,191, 13,898 um2
utilization, SLVT share                    55.8%, 12.5%
wire length                                553,098 um
router violations, DRC markers judged      0, 0
frame, peak latency                        36,218 and 12,356 cycles
mutants caught                             29 of 30, 19 of 20
coverage, lines and branches               99.8%, 98.8%
scan shift through 17 chains               0 of 37,044 bits wrong
=========================================  ====================================

5 Not checked
=============

The DRC deck ran on 141 of the die's 703 windows, the command's own draw,
and 58,427 markers in 13 rules that stock blocks break too were not judged.
LVS traced the metal and vias to the cell pins, because the kit has no LVS
deck, and the SRAMs are black boxes taken as their LEF pins. Timing, power
and IR drop that touch the SRAMs rest on typical-only views, and the IR drop
on assumed feed points. With the M9 pins fed at their two ends only, the
drop is 3.42% on VDD and 3.79% on VSS (``make ir-ends``), above the 2%
limit, and the grid was not strengthened for that feeding. The mutant check
runs the top-level bench alone, so its two survivors stay counted as
survivors.
