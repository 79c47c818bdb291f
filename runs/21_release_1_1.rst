.. ===========================================================================
.. 21_release_1_1.rst : closing and release runs of release 1.1
.. ===========================================================================

=======================================================
Runs 21 and 22: closing and release runs of release 1.1
=======================================================

1 Closing run
=============

Run 21 started from a fresh clone of commit 1210b1e with an empty build
folder and the locked files beside it, and ran
``make signoff JOBS=8 TOOL_THREADS=8 SIGNOFF_FLAGS=--record``. It rebuilt
synthesis, the layout, the final proof and the views, ran the sign-off
command and then the own checks, the gating report and the hold buffer
trace, in 60 min 22 s. Its layout is that of run 20: the committed views,
written from run 20, were equal to the rebuilt ones. The verdict lines are
given below.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1562 s
   PASS  power        4 of 4 items passed, 1795 s
   PASS  ir           2 of 2 items passed, 2095 s
   PASS  gatesim      24 of 24 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 3140 s
   OPEN  mutants      1 of 2 items passed, 3203 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutant bar is the one open item (``signoff/pending``). The five
survivors that the clock gating brought into the draw, and the proofs of
``make mutant-equiv`` that stand in for the command's own, are described in
the testbench description, section 8.1. The own checks printed the
following lines.

.. code-block:: text

   kcf outline: die 366.660 x 183.330 um, core 364.500 x 181.170 um (banks 166.6 um, row 0.270 um), starting utilization 53.83%, 0 faults
   kcf slvt: 13.9% SLVT, 12371 of 89029 cells, within 32%
   scan shift: 17 chains, 202 to 1065 flops, 37080 bits compared, 0 mismatches
   netlist x: 77 samples of 10 control outputs after reset, 0 unknown, scan_out unknown in 77
   kcf stall SS: 433 nets, 389 endpoints, 988 clock gates (193 on the stall, 691 behind them, 104 on registers that it never freezes), 10 SRAMs
   kcf stall SS: setup slack 149.8 ps, hold slack 266.7 ps, transition 121.9 ps, least margin 155.7 ps of 227 ps
   kcf stall FF: setup slack 436.8 ps, hold slack 133.8 ps, transition 72.4 ps, least margin 187.7 ps of 227 ps
   kcf skew SS: 45.7 ps over 17043 sinks of clk (10 SRAMs), limit 80 ps
   kcf skew FF: 31.6 ps over 17043 sinks of clk (10 SRAMs), limit 80 ps
   kcf idle: logic 2.73 mW over 10000 cycles (total 35.97, macros 33.24), limit 5.10 mW
   kcf hold: 6135 hold buffers classified, largest class "sram input" with 2755

2 Power
=======

The sign-off power check gave the following groups on the workload at TT.
Logic power is the total less the SRAM macros.

========================  ===========  ===========
Group (mW)                Release 1.0  Release 1.1
========================  ===========  ===========
total                     125.0        97.6
SRAM macros               73.9         73.9
logic                     51.1         23.7
sequential                28.5         11.3
clock network             11.5         6.1
combinational             11.1         6.3
internal                  67.3         47.0
switching                 15.6         8.5
leakage                   1.5          1.6
========================  ===========  ===========

The gating report of each release gives the flops by unit, the gates they
sit behind, the share of flop-cycles with the gate closed on the workload
and the flop power. A flop behind a bank gate is also behind its unit gate
where its unit has one.

======================  ======  =================  ================  ====================  ====================
Unit                    Flops   Unit gate, 1.0     Unit and bank     Gate closed,          Flop power (mW),
                                (bank gate)        gate, 1.1         1.0 and 1.1           1.0 and 1.1
======================  ======  =================  ================  ====================  ====================
g_lane[0].u_lane        2,633   2,633 (0)          2,633, 18         0.0%, 40.0%           4.91, 3.50
g_lane[1].u_lane        2,633   2,633 (0)          2,633, 18         0.0%, 40.0%           4.95, 3.50
u_spectral              3,343   3,342 (0)          3,343, 3,314      0.0%, 80.8%           6.25, 1.62
u_feature               2,103   2,100 (0)          2,103, 2,077      0.0%, 77.9%           3.22, 0.93
u_control               930     922 (0)            930, 382          51.6%, 81.0%          0.71, 0.33
u_csr                   404     0 (0)              0, 148            0.0%, 36.6%           0.45, 0.32
u_turn                  543     542 (0)            543, 282          39.4%, 81.2%          0.58, 0.29
u_kernel                2,449   2,448 (0)          2,449, 2,428      0.0%, 96.5%           4.11, 0.18
u_input                 299     0 (0)              0, 294            0.0%, 87.1%           0.44, 0.10
u_peak                  701     700 (0)            701, 661          0.0%, 99.1%           1.04, 0.03
u_output                135     0 (0)              0, 130            0.0%, 96.0%           0.20, 0.01
u_twiddle               64      64 (0)             64, 0             0.0%, 39.8%           0.13, 0.08
SRAM wrappers           998     0 (0)              0, 988            0.0%, 73.4% to 96.5%  1.54, 0.43
total                   17,235  15,384 (0)         15,399, 10,740    4.0%, 70.0%           28.55, 11.31
======================  ======  =================  ================  ====================  ====================

Release 1.0 had 17,220 flops and 13 gates, release 1.1 has 17,235 flops
(the new stage valids) and 988 gates: 180 unit gates with their clones and
808 bank gates from synthesis. The report's logic total splits into 11.31 mW
of flops, 5.31 mW of 1,696 clock buffers, 0.79 mW of clock gates and
6.28 mW of other cells, against 28.55, 11.48 (953 buffers), 0.03 and 11.08
in release 1.0.

The idle run (``make idle-power``) gives 2.73 mW of logic power over the
10,000 cycles that start about 1,900 cycles after the initialising frame has
ended, against 38.40 mW on the release 1.0 netlist with the parasitics of
its own sign-off run. The same bench inside the frame (``make
busy-power``) gave 24.19 mW on the layout of run 20 and 52.57 mW on release
1.0.

3 Layout
========

Setup slack is +10.1 ps at SS and hold slack +9.8 ps at FF. The static drop
is 1.39% on VDD and 1.22% on VSS with the assumed Pad straps, and 2.37% and
2.74% with each M9 pin fed at its two ends only (``make ir-ends`` on the
layout of run 20), against 3.42% and 3.79% in release 1.0. The layout holds
89,029 cells and 13,859 um2 of cell area. The hold buffers by class are
given in the run record of runs 14 to 20 (section 3).

4 Release run
=============

The release run ran ``signoff run signoff/kcf.toml --release`` at commit
aee9f12 in the same clone, on the layout of run 21, in 47 min 44 s. Its
commit adds the recorded figures of run 21 and documents, which sign-off
does not read. The release bars allow no open item, so the mutant bar
fails there and nothing else does.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1325 s
   PASS  ir           2 of 2 items passed, 2466 s
   PASS  drc          3 of 3 items passed, 2812 s
   FAIL  mutants      1 of 2 items passed, 2852 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kcf (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

``make handoff`` then wrote the GDS, the netlist, the SPEF, the LEF, the
three Liberty views, both constraint files and the SRAM power table into
``build/handoff``. The table gives 40.50 mW of specification figures and
33.38 mW of Liberty power for the ten SRAMs, 73.88 mW in all.

5 Not checked
=============

- ``make mutant-equiv`` was run on the RTL of release 1.1 outside this run,
  and left three survivors and its check mutant undecided.
- ``make busy-power`` and ``make ir-ends`` ran on the layout of run 20, not
  in run 21.
- No SoC-level timing or drop analysis was run with the views.
