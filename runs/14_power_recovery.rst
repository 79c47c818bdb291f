.. ===========================================================================
.. 14_power_recovery.rst : clock gating by register bank, runs 14 to 20
.. ===========================================================================

=================================================
Runs 14 to 20: clock gating by register bank
=================================================

1 Cause
=======

The sign-off power check of release 1.0 (run 13, commit 71b977c) gave
125.0 mW on the workload at TT, of which 73.9 mW are the SRAMs (their Liberty
power and the specification's figures added to each instance) and 51.1 mW
the logic. The gating report (``make gating-report``) reads the sign-off
run's activity and power table and traces each flop's clock pin back to its
gates. It gave the following lines for release 1.0.

.. code-block:: text

   release 1.0: 17220 flops, 13 clock gates
   unit                      flops  unit gate  bank gate  ungated  gate closed  flop mW
   u_spectral                 3342       3342          0        0         0.0%     6.25
   g_lane[1].u_lane           2633       2633          0        0         0.0%     4.95
   g_lane[0].u_lane           2633       2633          0        0         0.0%     4.91
   u_kernel                   2448       2448          0        0         0.0%     4.11
   u_feature                  2100       2100          0        0         0.0%     3.22
   total                     17220      15384          0     1836         4.0%    28.55
   release 1.0: logic 51.13 mW = other cells 11.08, clock buffers 11.48, flops 28.55, clock gates 0.03

Every unit gate had the stall as its only term, so the units were clocked
in every cycle that the receiver did not stall, while the flops' data pins
changed in 5.7% of their cycles. Registers that held their value did so
through a feedback multiplexer. The idle run of the project's own bench
(``make idle-power``, 10,000 cycles after an initialising frame) measured
38.40 mW of logic power on the release 1.0 netlist, and 52.57 mW for 10,000
cycles inside that frame, because eight of the 13 gates passed every edge at
idle.

2 Fix
=====

The fix came in three steps, each judged on the sign-off power check of a
routed layout (``signoff run --only power``).

1. Synthesis turns every register enable of the RTL into a clock gate
   behind its unit gate (run 14, RTL of release 1.0).
2. Each unit gate also stops while its unit has no work, and every pipeline
   stage, coefficient, address and accumulator register loads only on its
   own valid or load (specification section 12.2). The sequencer, lanes,
   twiddle table, corner turn, feature, peak, input, output and register
   units came first (run 15), the spectral and kernel units second
   (run 16). Every step kept the 12 bench runs bit-exact, with the frame and
   peak latency figures of release 1.0 (36,218 and 12,356 cycles).
3. The layout was then mended where the gating had moved its limits (runs
   17 to 20, section 3).

The power figures of these runs follow. Logic power is ``power_mw -
macro_power_mw``.

=====  ========  ============  =====  ===========  ================
Run    RTL       Clock gates   Power  Logic power  Flop-cycles with
                               (mW)   (mW)         the gate closed
=====  ========  ============  =====  ===========  ================
13     a38ac0f   13            125.0  51.1         4.0%
14     a38ac0f   301           119.7  45.9         n/k
15     52cfa2b   n/k           111.5  37.6         n/k
16     38d181f   822           96.9   23.0         70.0%
=====  ========  ============  =====  ===========  ================

Run 16's gating report gives the share by unit. The lanes are clocked only
while a pass runs (60% of the workload), and the spectral and kernel units
only for their own passes.

.. code-block:: text

   kcf gating: 17235 flops, 822 clock gates
   g_lane[0].u_lane           2633       2633         18        0        40.0%     3.50
   u_spectral                 3343       3343       3314        0        80.8%     1.62
   u_feature                  2103       2103       2077        0        77.9%     0.93
   u_kernel                   2449       2449       2428        0        96.5%     0.18
   u_peak                      701        701        661        0        99.1%     0.03
   total                     17235      15389       9180      276        70.0%    11.31
   kcf gating: logic 23.03 mW = other cells 6.34, clock buffers 4.87, clock gates 0.50, flops 11.31

3 Layout
========

The clock gates changed three things that the layout had to answer.

The reset input reaches every unit gate's enable, and a unit gate sits near
the root of the tree, where its clock pin arrives about 230 ps before the
registers at SS. Sign-off found two such paths short in run 16 and run 17.

.. code-block:: text

   fail setup/func/SS: -0.005072 ns (at least 0), rst_n to u_spectral.u_clock_gate.u_icg/ENA; 2 of 36318 endpoints miss

The routed repair could not mend them, because the input delay of 421 ps
leaves only about 110 ps from the pin to the gate. Each unit gate is now
split into clones of at most 48 loads, each placed among its loads before
the tree (``flow/gate_clone.tcl``), so the tree reaches every clone late and
builds only a short tree below it. Run 20 has 180 unit gates in place of
14.

The hold buffers were traced for the whole layout by the endpoint that each
one protects (``make hold-classes``). In release 1.0, 5,129 of 8,138
protected SRAM inputs, whose views ask for 50 ps of hold, while each SRAM
was clocked 23 to 46 ps after the registers that write it. Each SRAM clock
buffer now moves one level up the register tree and is sized down until
the SRAM is clocked near the mean arrival of its writers, never ahead of
the earliest register (``flow/cts_post.tcl``). The trace also showed that
the SRAM inputs kept 37 to 55 ps of hold slack above the 10 ps margin: the
estimates after global routing put the SRAM clock pins 30 to 35 ps later
than extraction does, and the repair of that stage added 1,800 to 4,000
buffers to the 5,300 of the tree stage. Global routing therefore repairs
setup alone, and the repair on the extracted routed wires mends the hold
misses that are left. A run that repaired hold on the routed wires alone
(run 18) needed 4,842 buffers but ended 17 ps short of setup in that
repair, so the tree stage keeps its hold repair.

The equivalence checker could not prove the final netlist of run 20 with
its clones: after 1,800 s of search it ended without an answer.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Paired registers with ``cloned_gates: allow`` refused the latches of the
clones, and the checker's other modes had not finished after 600 s. The
final proof now reads a copy in which each clone's loads hang on its gate
(``scripts/merge_gate_clones.py``). The copy is written only when every
clone's enable and test enable compute the same function as its gate's,
over the nets where their cones end, and every clone is clocked from
``clk`` through buffers alone. The repair had copied and remapped the
enable logic of some clones, so the cones are compared by truth table and
not by structure. A copy of the netlist with one clone's enable moved to
the reset input was refused. The merged copy of run 20 was proved in about
a minute, and the sign-off ``equiv`` check proved the netlist with its
clones in 73 s.

The release 1.0 outline (366.66 x 183.33 um, 671 core rows) is held by the
floorplan, because the netlist with the gates is about 1,000 cells smaller
and would otherwise give a smaller die (run 16 was 365.58 x 182.79 um).

The hold buffers by class, from ``make hold-classes`` at FF, are given in
the following table.

========================  ========  ======  ======  ======
Class                     Run 13    Run 16  Run 17  Run 20
========================  ========  ======  ======  ======
scan inside clk           734       1,107   976     969
sram input                5,129     3,861   5,341   2,755
between the clocks        581       505     578     361
input port                423       926     841     868
functional inside clk     847       1,042   1,559   1,139
other                     424       98      108     43
all hold buffers          8,138     7,539   9,403   6,135
========================  ========  ======  ======  ======

4 Not checked
=============

Runs 14 to 20 ran only the sign-off groups named above and the own checks
named in this record. The closing run (run 21) ran everything.
