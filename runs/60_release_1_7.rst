.. ===========================================================================
.. 60_release_1_7.rst : spare groups, revision cells and the ECO stage
.. ===========================================================================

=================================================
Runs 60 to 77: spare groups and metal-only ECOs
=================================================

Release 1.7 adds spare cell groups, a revision byte that metal alone can
change, and an ECO stage that changes metal and vias only. The runs below
built the first layouts with spares, mended the SRAM clock schedule that
the new netlist upset, tried the held ECO route on release 1.6's layout,
ran the stage on two rehearsals that are not released, and mended the
routed repair. Run 73 at commit 3db778b gives the release layout of this
record. Runs 74 and 77 are the whole sign-offs of the ``revision_2``
rehearsal on the layouts of runs 70 and 73, and run 76 that of
``irq_pulse`` on the release layout. The release layout is not signed off:
no whole sign-off run was made on it.

1 Spare groups and revision (run 60)
=====================================

The revision byte now comes from ``kcf_revision``, eight tie cells that
synthesis keeps, and the netlist has 72,534 cells where release 1.6 had
73,447 (SLVT 7.2% against 9.3%). The locked bench passed on the new RTL,
16 of 16 items, with the same frame and latency cycles (36,218 and
12,356), and sign-off coverage passed with 99.35% of lines and 98.50% of
branches. Coverage holds no item on ``kcf_revision``, so no exclusion was
needed (finding 46).

The groups are inserted after global placement and legalized with the
placement. The first layout showed two faults of the insertion, both found
by its own checks. The clock pins of the spare flops were left open, since
their pins are of the clock kind, and the flow check then counted 172
unclocked flops. After the fix the check passes them only where the clock
pin sits on its group's low tie. The tie nets had been marked untouchable
before the cells were connected, which the database refused.

The insertion wrote the line below, and ``make check-spares`` passed on
the routed layout.

.. code-block:: text

   kcf spares: 86 groups (23 on strips), 1204 cells, pitch 26.0 um
   kcf spares: 2817736 sites, farthest at (262.52, 1.22) um, 28.90 um from a whole group (limit 30 um)
   kcf spares: PASS, 0 faults

``make check-spares-faults`` damages copies of the placed and routed DEFs
and runs the check on each. Every copy failed with the fault that it was
given.

.. code-block:: text

   missing refused, kcf spares: fault: spare_043_nand0 is missing
   moved refused, kcf spares: fault: spare_043_inv0 moved from (246834, 92610, 'S') to (246888, 92610, 'S')
   resized refused, kcf spares: fault: spare_043_nor0 was resized from NOR2x1_ASAP7_75t_L to NOR2x2_ASAP7_75t_L
   function refused, kcf spares: fault: spare_043 is connected to the function net _000001_ (...)
   far refused, kcf spares: fault: site at (365.55, 1.22) um lies 72.37 um from the nearest whole group, over 30 um

Sign-off's slack and electrical groups passed on run 60 at +11.2 ps of
setup at SS and +6.8 ps of hold at FF. The removal stage left 3,283 hold
buffers, 1,703 of them on SRAM inputs, over the limit of 1,208.

2 SRAM clock schedule (runs 60 to 65)
=====================================

The schedule judges the SRAMs one at a time, and each choice narrows the
room that the skew bound (the latest register's late arrival less the
earliest SRAM pin, at most 70 ps) leaves the later ones. In alphabetical
order the corner-turn memories came last and found no room: 119 and 138 of
their inputs stayed short of hold. The candidate table that the tree stage
now logs (run 62) showed the bound cut in every case, as in this row of
the accumulator.

.. code-block:: text

   0 levels above the writers' leaf   ICGx3    8 short, hold  7.3, pin 216.0 / 126.5, spread 71.8 skew
   0 levels above the writers' leaf   ICGx2   73 short, hold -0.7, pin 234.1 / 134.1, spread 52.9

Three changes were tried, each on its own cause. The table gives the
inputs short of hold after the schedule and the hold buffers at the end.

=====  ===============================================  ======  ===========  ======
Run    Schedule                                         Short   SRAM inputs  All
=====  ===============================================  ======  ===========  ======
60     alphabetical order                               463     1,703        3,283
61     most inputs short first                          419     1,385        3,017
63     and an ICGx2p67DC step between ICGx3 and ICGx2   n/r     n/r          n/r
64     and the writers' leaf through one BUFx2          487     1,503        3,190
65     as run 61, with the candidate table logged       419     1,385        3,017
=====  ===============================================  ======  ===========  ======

The intermediate gate size gave the accumulator 10 inputs short at a spread
of 70.1 ps, still over the bound, and run 63 was stopped after the tree.
The delay buffer let the accumulator and the feature memories meet hold,
but the gates hung higher in the tree loaded it, the latest registers came
later, and the corner-turn memories and two template banks lost more than
the others gained. Both were taken out. The order of run 61 is kept, and
the SRAM-input count stays over its limit: 1,385 against 1,208. The cause
is the skew bound. The tree of the new netlist puts the latest registers
280.0 ps late at SS (291.9 ps in release 1.6), so the bound leaves the
memories less room to be clocked ahead of their writers.

Sign-off's slack group on run 65 passed at +3.6 ps of setup at SS and
+6.0 ps of hold at FF in both modes. The worst setup path runs from
``rst_n`` to the enable of ``u_control.u_gate.u_icg``, the unit clock gate
of the control unit, whose clock pin lies early in the tree. The flow's
own reading of it, with the reset budget, is -33.5 ps.

3 Held ECO route (run 66)
=========================

The route of the changed nets was tried on release 1.6's routed layout,
with six nets of different kinds cleared and one clock sink moved between
two leaves. The layout tool's own incremental route moved nets that it was
not given: one from the database and two from the DEF. In the smallest case
it cut an M5 wire of a neighbour and bridged it on M7 (Gibbons-KCF tracker:
design tools, section 8). The held route, in which every other net is
special wiring of a scratch DEF, moved none, and the comparison of every
net with the release then listed exactly the six. When one changed net was
left out of the router's list, the comparison failed and the layout tool's
check for opens found it, while DRC and the netlist did not.

=====================================  ==========  ==========================
Route                                  Nets moved  Violations
=====================================  ==========  ==========================
incremental, release database          1           0
incremental, release DEF               2           0
incremental in OpenROAD, release DEF   n/r         stopped at 29 min, DRT-1231
held route                             0           0
=====================================  ==========  ==========================

4 Rehearsals (runs 67 and 68)
=============================

Both rehearsals ran ``make eco-layout`` on the layout of run 65. Neither is
released.

``revision_2`` sets the revision to 0x02 (run 67). The stage took the spare
TIELO beside bit 0 and the spare TIEHI beside bit 1, 0.6 and 2.0 um from
the revision cells, and moved the one load of each revision net to the
spare tie's net. The reference took the cones of ``u_csr.rdata_q`` from a
synthesis of the patched RTL, 341 cells for 243, and kept 72,259 of the
72,534 release cells.

.. code-block:: text

   kcf eco: _116183_/B1: _030536_ -> spare_079_lo
   kcf eco: _116190_/B1: _030537_ -> spare_080_hi
   kcf eco: 2 spares, 2 pins moved, 4 nets to route
   kcf eco compare: PASS no net outside the 4 listed differs, and none lost its wires

``irq_pulse`` makes ``irq`` a pulse of one ``s_axil_aclk`` cycle as the
level rises, a change written as a late fix for an SoC whose interrupt
controller latches edges (run 68). One group, ``spare_079``, gave the flop,
the NAND2 and the inverter, 16.2, 13.8 and 12.8 um from the cells they
join. The flop takes its clock from ``clknet_leaf_7_s_axil_aclk``, the
nearest leaf of that clock.

.. code-block:: text

   kcf eco: spare_079_dff0/D: spare_079_lo -> net1126
   kcf eco: spare_079_dff0/CLK: spare_079_lo -> clknet_leaf_7_s_axil_aclk
   kcf eco: spare_079_nand0/A: spare_079_hi -> net1126
   kcf eco: spare_079_nand0/B: spare_079_hi -> eco_irq_pulse_seen_QN
   kcf eco: spare_079_inv1/A: spare_079_lo -> eco_irq_pulse_both_Y
   kcf eco: output1126/A: net1126 -> eco_irq_pulse_pulse_Y
   kcf eco: 3 spares, 6 pins moved, 7 nets to route

The figures of both are given below. The layers are those of the changed
nets' new wiring, as the splice reports them.

====================================  ===========================  ===========================
Figure                                ``revision_2``               ``irq_pulse``
====================================  ===========================  ===========================
nets in the change list               4                            7 (3 new)
nets rerouted, sign-off's figure      4                            7
cells added, removed, moved, resized  0, 0, 0, 0                   0, 0, 0, 0
frozen check                          PASS, 7 of 7                 PASS, 7 of 7
frozen check on one cell resized      fails, as the fault asks     not run
layers of the new wiring              M2 to M7, V1 to V6           M2 to M7, V1 to V6
router violations, opens              0, 0                         0, 0
route of the changed nets             8.4 s                        6.6 s
reference proved against the RTL      equivalent                   equivalent
whole stage                           3 min 27 s                   about 4 min
====================================  ===========================  ===========================

5 Skew of the schedule (runs 69 and 70)
=======================================

Run 69 rebuilt the layout of run 65 with the insertion's record of its
groups, and gave the same DEF byte for byte. The own skew check, run on it
for the first time, failed.

.. code-block:: text

   kcf skew SS: latest 347.0 ps at u_template_bank[3].u_sram.g_2048x39.u_macro/clk
   kcf skew SS: skew 114.0 ps is over 80 ps

The schedule had counted registers alone on the late side of its skew
figure, so a template bank for which every earlier feed broke the bound
was left at its leaf feed, 56 ps after the latest register. The schedule
now takes the figure as the skew check does, with the SRAMs placed so far
on both sides, and where no feed keeps the bound it takes the one of least
spread. In run 70 the bank went two levels above its leaf feed at a spread
of 72.5 ps, and the routed skew came out at 74.0 ps at SS and 52.0 ps at FF.
The SRAM inputs kept 1,246 hold buffers (2,903 in all), 38 over the limit.
Runs 60 to 69 all carry that skew fault, so the rehearsals of runs 67 and
68 stood on a layout that fails the own skew check.

6 Routed repair (runs 70 to 73)
===============================

Sign-off's slack group failed on run 70, on a lane.

.. code-block:: text

   fail setup/func/SS: -0.011131 ns (at least 0), g_lane[1].u_lane.tw_q[50]$_DFF_P_/QN to
        g_lane[1].u_lane.g_stage[1].g_multiply.g_general.u_cmul.low_rs_q[25]$_DFF_P_/D; 8 of 34427 endpoints miss

The flow read the same endpoint at -11.1 ps on sign-off's parasitics
(``make timing-correlation``), so the repair on routed wires saw it. That
repair works to the flow's reset budget, 40 ps tighter than the
specification's, on which the reset path to ``u_control.u_gate.u_icg``
read -37.2 ps. It resized seven cells on that path, found no further step
worth its cost and stopped, and the lane was never reached. A higher price
on period (run 71) and rounds for any gain (run 72) changed nothing. Run 73
repairs on routed wires to the specification's budget, and the removal
stage and the later reports read the flow's constraints again.

====================================  ==============  ==============
Figure                                Run 70          Run 73
====================================  ==============  ==============
setup SS, hold FF (sign-off)          -11.1, +6.0 ps  +6.4, +6.8 ps
routed repair, start and end          -37.2, -35.9    -17.3, -6.0
skew SS, FF (own check)               74.0, 52.0 ps   73.5, 52.0 ps
hold buffers, SRAM inputs and all     1,246, 2,903    1,246, 3,031
farthest site from a whole group      28.90 um        28.90 um
====================================  ==============  ==============

The flow's own figures in the middle row hold the reset budget of the
repair. The stall check passed on run 73 (setup 143.5 ps, hold 92.5 ps,
transition 145.8 ps at SS).

7 Rehearsals on the later layouts (runs 74 to 77)
=================================================

Both rehearsals were built again on the layouts of runs 70 and 73 with the
bench patches (``tb.patch``). The stage took the same spares and moved the
same pins, and the comparison with the release passed each time. The
patched idle bench passed on both ECO netlists (``make eco-idle``), the
``revision_2`` copy reading ID 0x4B434602. The same bench patches pass on
their patched RTL, and fail on the release RTL: the ``revision_2`` bench at
the ID read, the ``irq_pulse`` bench where ``irq`` stays high for more than
one ``s_axil_aclk`` cycle.

Run 74 is the whole sign-off of ``revision_2`` on the layout of run 70, at
commit efe8904, in 68.6 minutes on six threads. It ended as follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 545 s
   PASS  frozen       7 of 7 items passed, 770 s
   PASS  bench        16 of 16 items passed, 1889 s
   PASS  gatesim      24 of 24 items passed, 3204 s
   FAIL  mutants      1 of 2 items passed, 3797 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 304 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kcf_eco_revision_2 (not signed off): 28 passed; failed: mutants, slack, record

Three items failed, none of them in the change. The slack is the lane path
of run 70 (section 6), which the release layout of run 73 mends. The
mutant check drew the same 30 mutants from the patched RTL as the release
draw and left the same survivors, 25 of 30 caught, and a ``tool:`` row for
the rehearsals now stands beside the release's. The record check found no
row for the configuration, which only a run with ``--record`` writes. The
equivalence check proved the ECO netlist against the reference with nothing
left unproved (finding 44), and the frozen fault, one BUFx2 made a BUFx3,
failed the frozen check as it must.

Run 75 ran the frozen, goals, slack and electrical groups of both
rehearsals on the layout of run 73. Frozen, slack and electrical passed,
at +6.4 ps of setup at SS and +6.8 ps of hold at FF in both, as on the
release layout; the goals that need a whole run were not measured. The
paths through the change are given below.

=============================================  ==============  ==============
Path, SS setup and FF hold                     Release         ECO
=============================================  ==============  ==============
``irq`` output setup, from ``u_csr.irq_q``     +763.4 ps       +685.1 ps
``irq`` output hold, FF                        +53.5 ps        +59.7 ps
new flop's D, setup SS and hold FF             n/r             +1,506.9 ps,
                                                               +31.2 ps
``u_csr.rdata_q[0]``, ``[1]`` setup, SS        +61.6, +63.4    +61.6, +63.4
=============================================  ==============  ==============

Both columns come from run 75 and the release's slack group on run 73. The
revision ties drive their nets as constants, so no timed path runs from
them, and the read data registers' worst setup comes from ``rst_n`` in both.

Run 76 is the whole sign-off of ``irq_pulse`` on the release layout of run
73, at commit 3db778b with the views' fix of commit fc2c176, in 44.4
minutes on eight threads, with ``--record`` so that its figures stand in
``runs/signoff.csv``. It ended as follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 399 s
   PASS  bench        16 of 16 items passed, 478 s
   PASS  frozen       7 of 7 items passed, 615 s
   PASS  slack        33 of 33 items passed, 1350 s
   PASS  gatesim      24 of 24 items passed, 2271 s
   PASS  drc          3 of 3 items passed, 2608 s
   OPEN  mutants      1 of 2 items passed, 2649 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN kcf_eco_irq_pulse (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The mutant bar is open on its ``tool:`` row, with the release's survivors.
The goals held the rehearsal's power too: 22.2 mW of logic power on the
workload, against 40.9 mW, and 69.5 mW in all.

Run 77 is the whole sign-off of ``revision_2`` on the release layout, at
commit d683b13, in 45.2 minutes on eight threads, also with ``--record``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 304 s
   PASS  frozen       7 of 7 items passed, 490 s
   PASS  bench        16 of 16 items passed, 683 s
   PASS  slack        33 of 33 items passed, 1437 s
   PASS  gatesim      24 of 24 items passed, 1989 s
   PASS  drc          3 of 3 items passed, 2429 s
   OPEN  mutants      1 of 2 items passed, 2448 s
   PASS  faults       1 of 1 items passed, 252 s
   SIGNOFF OPEN kcf_eco_revision_2 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

Of the three items that failed in run 74, the slack passed on the release
layout, the mutant bar is open on the rehearsals' ``tool:`` row, and the
record was written.

8 Not checked
=============

No whole sign-off run was made on the release layout (run 73), so it has
no verdict, and ``make signoff`` was not run: the own checks other than the
spare checks, skew, stall, hold classes and power sources were not run on
it, nor the timing correlation. The views in ``views/`` are still those of
release 1.6: ``make views`` and ``make compare-views`` were run on run 73
(18 of 18 rows within tolerance) but the views were not committed. Writing
them first failed, because the port register trace met the ID read
multiplexer, whose paths from ``s_axil_araddr`` a revision tie cell holds
constant, and the trace now passes such gates. The
ECO stage's timing views were written for ``irq_pulse`` alone, and the
power of the ECO netlists was not read apart from sign-off's own.
