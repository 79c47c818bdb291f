.. ===========================================================================
.. 10_routed_repair.rst : repair on routed wires, first whole sign-off
.. ===========================================================================

=====================================================
Run 10: repair on routed wires and a whole sign-off
=====================================================

1 What was run
==============

``make layout`` with the grid of run 9 and a new step in the router stage:
after detailed routing, a timing repair on the extracted routed wires, with
routing and extraction again, before filler cells (layout scripts of commit
8299e12, RTL of a38ac0f). Then ``make final-equiv``, ``make -k
own-checks`` and one whole ``signoff run signoff/kcf.toml --out
build/signoff/kcf -j 5 --record``. It took 67 minutes, of which DRC took
36 over 141 windows, beside a CI run in a clean clone.

2 Repair on routed wires
========================

The step found the hold misses between the two clocks of run 9 on its own
extraction, and padded every end under its 5 ps hold margin.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 5.841, total 0.000, hold slack -11.522, pins at or over limits 0.
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
       final |    1914 |    1274 |            0 |    +0.1% |   7.303 |   0.000 | s_axil_wready
   worst slack max 5.59
   worst slack min 7.21

The 1,274 buffers took the routed stage cell area from 14,824 to
14,875 um2 (the flow's figures, taps included). The router then ended
with no violation.

3 Sign-off
==========

Every check passed except two. DRC failed only on the four pending rows of
run 6, under which nothing fails any more, and the shift-mode port delays
of the functional ports stayed open as listed. The rows were removed
(commit ef190d0).

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 4038 s
           fail pending/rule/M6.W.2: nothing fails under the pending row kcf:drc:rule/M6.W.2: remove the row
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 59350 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL kcf (not signed off): 26 passed; failed: drc; open: sdc

The main figures of the run are given below.

====================================  =============================================
Figure                                Run 10
====================================  =============================================
setup slack, SS, func / shift         +4.9 ps / +885.5 ps
hold slack, FF, func / shift          +9.7 ps / +9.7 ps
hold slack, SS                        +27.6 ps
clock skew of the registers           34.8 ps
port register skew, clk at SS         20.9 ps (limit 42.1 ps)
clock pin slew at TT                  27.5 ps (limit 60 ps)
static IR drop, VDD / VSS             1.72% / 1.33% at the assumed feed points
power on the workload, TT             125.9 mW, 73.9 mW of it in the SRAMs
DRC markers beyond the stock rules    0 in 141 windows
router violations                     0
placed cells, cell area               99,386 cells, 14,596 um2
utilization of the core               56.8%
gate-level runs                       24 of 24 pass
mutants caught                        29 of 30, 19 of 20
coverage, lines and branches          99.8%, 98.8%
====================================  =============================================

The drop rose from 1.39% (run 8) to 1.72%, because each M5 to M8 stack now
has six cut rows in place of as many as the M8 strap holds.

4 Project checks
================

``make -k own-checks`` passed on the same layout.

.. code-block:: text

   kcf outline: die 366.660 x 183.330 um, core 364.500 x 181.170 um (banks 166.6 um, row 0.270 um), starting utilization 53.95%, 0 faults
   kcf slvt: 10.5% SLVT, 10396 of 99386 cells, within 32%
   scan shift: 17 chains, 202 to 1064 flops, 37044 bits compared, 0 mismatches
   netlist x: 77 samples of 10 control outputs after reset, 0 unknown, scan_out unknown in 77
   kcf stall SS: setup slack 188.5 ps, hold slack 145.4 ps, transition 118.5 ps, least margin 148.8 ps of 227 ps at u_turn_ram[0].u_sram.g_256x128.u_macro/ce_in (2146 pins)
   kcf stall FF: setup slack 429.9 ps, hold slack 78.5 ps, transition 103.5 ps, least margin 191.0 ps of 227 ps at u_turn_ram[0].u_sram.g_256x128.u_macro/ce_in (2146 pins)
   kcf skew SS: 67.4 ps over 17028 sinks of clk (10 SRAMs), limit 80 ps; propagated clocks, parasitics kcf.spef
   kcf skew FF: 44.4 ps over 17028 sinks of clk (10 SRAMs), limit 80 ps; propagated clocks, parasitics kcf.spef

The skew over all sinks of ``clk`` with the SRAM clock pins rose from
34.0 ps (run 7) to 67.4 ps at SS, with ``u_template_bank[2]``'s clock pin
the latest at 319.8 ps. It is within the 80 ps limit, but its cause was
not traced. The final netlist was proved equal to the RTL in 36 s.

5 Not checked
=============

The views of ``make handoff`` are not judged by the sign-off command. Read
back with the flow's SPEF and one corner loaded, the slow view's session
times a lane path at -3.65 ps of setup, where sign-off's own extraction
gives the block +4.9 ps. The timing model holds only the port arcs, so the
path does not enter the view.
