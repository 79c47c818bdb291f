.. ===========================================================================
.. 23_release_1_2.rst : closing and release runs of release 1.2
.. ===========================================================================

=======================================================
Runs 23 and 24: closing and release runs of release 1.2
=======================================================

1 Pins
======

Between the abstract of release 1.0 (commit 71b977c) and that of release
1.1 (commit 6a81e0c), 358 of the 371 pins had moved, by up to 53.3 um
(``s_axis_tdata[131]``). The pin script gave each group of ports an edge
region and nothing more, so the IO placer set the positions from each
run's placement, and every change to the netlist or the flow moved the
abstract.

The pins of release 1.0 are now the block's contract. ``make pin-contract``
writes ``flow/kcf_pins.csv`` from the abstract of commit 71b977c, with each
port's direction, edge, layer and rectangle and the 68 M9 supply rectangles.
``flow/pins.tcl`` runs ahead of the IO placement step and places every
signal pin from that file by its port name, and it stops the flow on a
port that the file lacks or a pin that the design lacks. The IO placer then
finds no pin left to place. The placer still pulls the cells to the pins,
because global placement runs with the pins fixed.

``scripts/check_pins.py`` compares a layout's pins with the contract, pin by
pin. It runs on the placed DEF in ``make place`` (and so in CI) and on the
built abstract in ``make own-checks``. It was seen to fail on these copies
of the release 1.0 abstract and of the placed DEF.

====================================================  =========================================
Input                                                 Result
====================================================  =========================================
abstract of release 1.0                               369 signal pins and 68 supply rectangles
                                                      equal the contract
abstract of release 1.1                               FAIL, 358 of 371 pins differ
release 1.0 abstract, ``s_axis_tdata[131]`` one M4    FAIL, 1 of 371, "moved"
track (48 nm) north
release 1.0 abstract, ``irq`` on M7                   FAIL, 1 of 371, "layer"
release 1.0 abstract, ``irq`` renamed                 FAIL, 2 of 372, "missing" and "extra"
placed DEF, ``s_axis_tdata[131]`` one track north     FAIL, 1 of 369, "moved"
====================================================  =========================================

The layout closed on the contract pins in its first run, with no other
change to the flow. The abstract that run 23 built is equal to that of
release 1.0 byte for byte (``git diff 71b977c -- views/kcf.lef`` is empty
at the commit of run 23).

2 Closing run
=============

Run 23 started from a fresh clone of commit 18d435c with an empty build
folder and the locked files beside it, and ran ``make signoff JOBS=8
TOOL_THREADS=8 SIGNOFF_FLAGS=--record``. It rebuilt synthesis, the layout,
the final proof and the views, ran the sign-off command and then the own
checks, the gating report and the hold buffer trace, in 47 min 17 s. The
committed views, written from an earlier build of the same commit's flow,
were equal to the rebuilt ones. The verdict lines are given below.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1009 s
   PASS  power        4 of 4 items passed, 1960 s
   PASS  ir           2 of 2 items passed, 2204 s
   PASS  gatesim      24 of 24 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 2510 s
   OPEN  mutants      1 of 2 items passed, 2533 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutant bar is the one open item, with the same five survivors as in
release 1.1. The command's own note on them reads "survivors were not
tried for differences that no output uses: the design is too large". The
own checks printed the following lines.

.. code-block:: text

   kcf outline: die 366.660 x 183.330 um, core 364.500 x 181.170 um (banks 166.6 um, row 0.270 um), starting utilization 53.83%, 0 faults
   check_pins: 369 signal pins and 68 supply rectangles of build/handoff/kcf.lef equal the contract
   kcf slvt: 12.1% SLVT, 10671 of 88347 cells, within 32%
   scan shift: 17 chains, 202 to 1065 flops, 37080 bits compared, 0 mismatches
   netlist x: 77 samples of 10 control outputs after reset, 0 unknown, scan_out unknown in 77
   kcf stall SS: 428 nets, 389 endpoints, 988 clock gates (193 on the stall, 691 behind them, 104 on registers that it never freezes), 10 SRAMs
   kcf stall SS: setup slack 255.9 ps, hold slack 62.1 ps, transition 142.7 ps, least margin 149.6 ps of 227 ps
   kcf stall FF: setup slack 490.2 ps, hold slack 22.3 ps, transition 92.2 ps, least margin 186.7 ps of 227 ps
   kcf skew SS: 46.2 ps over 17043 sinks of clk (10 SRAMs), limit 80 ps
   kcf skew FF: 30.3 ps over 17043 sinks of clk (10 SRAMs), limit 80 ps
   kcf idle: logic 2.69 mW over 10000 cycles (total 35.93, macros 33.24), limit 5.10 mW
   kcf hold: 6320 hold buffers classified, largest class "sram input" with 2867

The stall's hold slack at FF fell from 133.8 ps to 22.3 ps. Its worst hold
path now ends at the ``ce_in`` pin of ``u_accum_ram``, whose view asks for
50 ps of hold, through five repair cells from the stall register, and the
SRAM is clocked 33.7 ps later than the stall register at FF. It is met, and
it has no timing exception.

3 Timing at the ports
=====================

``make port-paths`` gives the worst setup path from the inputs of each
edge and to its outputs, timed by the router's timer on the extracted
parasitics at SS. The clock pins are left out. The table compares run 23
with the closing run of release 1.1 (run 21).

=====  ================  =====  ===========  ===========  =====================================================
Edge   Path              Ports  Run 21 (ps)  Run 23 (ps)  Worst path in run 23
=====  ================  =====  ===========  ===========  =====================================================
west   pin to register   148    +137.1       +139.1       ``s_axis_tvalid`` to ``u_input.ready_q``
west   register to pin   1      +220.0       +212.8       ``u_input.ready_q`` to ``s_axis_tready``
east   pin to register   1      +77.3        +90.7        ``m_axis_tready`` to a bank gate enable
east   register to pin   67     +107.2       +92.4        ``u_output.count[0]`` to ``m_axis_tvalid``
north  pin to register   91     +25.1        +24.9        ``rst_n`` to a clone of the spectral unit gate
north  register to pin   59     +97.9        +107.1       ``u_peak.capture[50]`` to ``scan_out[7]``
=====  ================  =====  ===========  ===========  =====================================================

Every edge keeps its margin within 15 ps of release 1.1. The north inputs
are the closest, because ``rst_n`` reaches the enable of every unit gate
and clone (architecture rule 1) across the die, as in release 1.1.

The 149 west pins span 64.3 to 115.9 um of the west edge, against 94.7 to
134.5 um in release 1.1. ``make edge-usage`` gives the share of routing
tracks that the routed wires fill in bands along the west edge, and the
global router's congestion report names no gcell within 40 um of that
edge in either run.

===========  =====  =====  =====  =====  =====  =====  =====================
Band (um)    M2     M3     M4     M5     M6     M7     All layers, 21 and 23
===========  =====  =====  =====  =====  =====  =====  =====================
0 to 10      2.1%   4.5%   3.5%   2.0%   0.5%   0.2%   3.3%, 2.4%
10 to 20     2.1%   5.3%   3.6%   2.9%   0.7%   1.0%   4.5%, 2.9%
20 to 40     3.2%   8.4%   4.6%   6.4%   2.3%   3.2%   3.3%, 5.0%
===========  =====  =====  =====  =====  =====  =====  =====================

The per-layer shares are those of run 23. The global router's congestion
report of run 23 lists 4 gcells, none near the west edge, against 16 in
run 21, and detailed routing left no violation in either run.

4 Power
=======

The sign-off power check gave the following groups on the workload at TT.
Logic power is the total less the SRAM macros.

========================  ===========  ===========
Group (mW)                Release 1.1  Release 1.2
========================  ===========  ===========
total                     97.6         97.8
SRAM macros               73.9         73.9
logic                     23.7         23.9
sequential                11.3         11.3
clock network             6.1          6.2
combinational             6.3          6.3
internal                  47.0         47.0
switching                 8.5          8.7
leakage                   1.6          1.6
========================  ===========  ===========

The gating report gives the flops of each unit and their power. The share
of flop-cycles with the gate closed is that of release 1.1 in every unit,
because the RTL and the workload are unchanged.

======================  ======  ==============  ====================  ====================
Unit                    Flops   Gate closed     Flop power (mW),      Flop power (mW),
                                                release 1.1           release 1.2
======================  ======  ==============  ====================  ====================
g_lane[0].u_lane        2,633   40.0%           3.50                  3.49
g_lane[1].u_lane        2,633   40.0%           3.50                  3.51
u_spectral              3,343   80.8%           1.62                  1.62
u_feature               2,103   77.9%           0.93                  0.93
u_control               930     81.0%           0.33                  0.33
u_csr                   404     36.6%           0.32                  0.32
u_turn                  543     81.2%           0.29                  0.29
u_kernel                2,449   96.5%           0.18                  0.18
u_input                 299     87.1%           0.10                  0.10
u_peak                  701     99.1%           0.03                  0.03
u_output                135     96.0%           0.01                  0.01
u_twiddle               64      39.8%           0.08                  0.08
SRAM wrappers           998     73.4 to 96.5%   0.43                  0.44
total                   17,235  70.0%           11.31                 11.34
======================  ======  ==============  ====================  ====================

The logic total splits into 11.34 mW of flops, 5.40 mW of 1,595 clock
buffers, 0.80 mW of clock gates and 6.33 mW of other cells (release 1.1:
11.31, 5.31 with 1,696 buffers, 0.79 and 6.28). The idle run gives 2.69 mW
(release 1.1: 2.73 mW), and the same bench inside the frame (``make
busy-power``, run on the layout of run 23 after the release run) gives
24.39 mW (release 1.1: 24.19 mW on the layout of run 20).

5 Layout
========

The layout holds 88,347 cells and 13,820 um2 of cell area (release 1.1:
89,029 and 13,859), at 53.8% starting utilization in the outline of
release 1.0. Setup slack is +11.7 ps at SS and hold slack +10.2 ps at FF
(release 1.1: +10.1 and +9.8 ps). The static drop is 1.38% on VDD and
1.22% on VSS with the assumed Pad straps, and 2.51% and 2.76% with each M9
pin fed at its two ends only (``make ir-ends`` on the layout of run 23),
against 2.37% and 2.74% in release 1.1. The hold buffers by class are
given below.

======================  ===========  ===========
Hold buffers            Release 1.1  Release 1.2
======================  ===========  ===========
SRAM inputs             2,755        2,867
input ports             868          774
functional inside clk   1,139        1,397
scan inside clk         969          904
between the clocks      361          350
other                   43           28
all                     6,135        6,320
======================  ===========  ===========

6 Mutant survivors
==================

``make survivor-proofs`` decides survivors 3, 26 and 97, which ``make
mutant-equiv`` had left undecided, at the unit that reads each mutated
register (``tb/formal/README.rst``, section 3). Each job proves the
survivor by k-induction and reports a counterexample on a patch of the same
unit that changes an output. Its last run gave the following lines.

.. code-block:: text

   survivor-proofs: feature_stripe_hold  mutant  PASS        7 s  -                          expected
   survivor-proofs: feature_stripe_hold  differs FAIL        4 s  stripe_equal_when_valid    expected
   survivor-proofs: spectral_cross_hold  mutant  PASS       22 s  -                          expected
   survivor-proofs: spectral_cross_hold  differs FAIL        8 s  cross_equal_when_valid     expected
   survivor-proofs: turn_read_im_load    mutant  PASS      199 s  -                          expected
   survivor-proofs: turn_read_im_load    differs FAIL       89 s  read_im_1_selected         expected
   survivor-proofs: 6 of 6 jobs as expected in 214 s

The sign-off bench, run on a clone with each differs patch applied, failed
12, 11 and 11 of its 12 runs, so each differs patch changes an output of
``kcf``. The pending row of the mutant bar cites these proofs and the
command's own note, and the row of ``make mutant-equiv`` was removed.

7 Release run
=============

Run 24 ran ``signoff run signoff/kcf.toml --release`` at commit 0fefed3 in
the clone of run 23, on its layout, in 46 min 49 s. The commit adds the
recorded figures of run 23, the survivor proofs, the pending rows and
documents, and changes nothing that the layout reads. The release bars
allow no open item, so the mutant bar fails there and nothing else does.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1311 s
   PASS  power        4 of 4 items passed, 1961 s
   PASS  ir           2 of 2 items passed, 2286 s
   PASS  gatesim      24 of 24 items passed, 2335 s
   PASS  drc          3 of 3 items passed, 2780 s
   FAIL  mutants      1 of 2 items passed, 2796 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kcf (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

``make handoff`` then wrote the GDS, the netlist, the SPEF, the LEF, the
three Liberty views, both constraint files and the SRAM power table into
``build/handoff``. The four views equal those in ``views/``, and the built
abstract passes the pin check. The table gives 40.50 mW of specification
figures and 33.41 mW of Liberty power for the ten SRAMs, 73.91 mW in all.

8 Not checked
=============

- ``make mutant-equiv`` was not run again. Its last run, on the RTL of
  release 1.1, left survivors 3, 26 and 97 and its check mutant undecided.
- For survivor 97 the sequencer's lane 1 output is proved equal only from
  the first reset on. Whether the start of zeros that the command's own
  proof takes meets the proof's lemmas was not settled.
- The port paths and the track usage are those of the router's timer and
  of the routed DEF, not of the sign-off command.
- No SoC-level timing or drop analysis was run with the views.
