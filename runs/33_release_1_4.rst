.. ===========================================================================
.. 33_release_1_4.rst : SRAM clock gates, reset path and release 1.4
.. ===========================================================================

==================================================
Runs 33 to 43: SRAM clock gates and release 1.4
==================================================

1 SRAM clock gates
==================

The idle run of release 1.3 (``make idle-power`` on the layout of run 31)
gave 35.99 mW, of which 33.24 mW were the ten SRAM macros and 2.76 mW the
logic. Every SRAM view charges 1.345 pJ on each edge of ``clk`` whatever
``ce`` does, and at 1.188 GHz that is 3.20 mW a macro. The gating report of
that run gave every macro a clock edge in 100% of the workload's cycles.

.. code-block:: text

   kcf idle: total 35.99 mW over 10000 cycles (logic 2.76, SRAM macros 33.24), limit 5.00 mW
   Error: idle_power.tcl, 198 kcf idle: power 35.99 mW of logic and SRAM macros is over the limit of 5.00 mW

These are the lines of the new ``make idle-power``, which holds the logic
and the SRAM macros together to 5.0 mW, run on the release 1.3 layout. Each
SRAM wrapper now drives its macro's clock through a gate of its own,
enabled by the macro's ``ce`` of the same cycle, and the hold register,
``ce_q`` and the output multiplexer are gone (commit cd4f667). The
top-level bench passed unchanged, 12 of 12 runs bit-exact, with the frame
at 36,218 cycles and the peak latency at 12,356 cycles. The wrapper bench
(``make test-sram``) passed with 201,244 checks and failed on both patches
of ``make test-sram-mutants``.

.. code-block:: text

   tb/unit/mutants/kcf_sram_gate_stuck_high.patch: caught, kcf_sram_tb: cycle 873 256x128: macro clock rose 1 times with the enable low (ce 1 we 1 stall 1 scan_en 0)
   tb/unit/mutants/kcf_sram_gate_stuck_low.patch: caught, kcf_sram_tb: cycle 1 256x128: macro clock rose 0 times in an access cycle (ce 1 we 1 stall 0 scan_en 0)
   test-sram-mutants: 2 of 2 mutants caught in 31 s

The stall check now requires each SRAM to be clocked by a gate of its own
whose enable the stall reaches. On the release 1.3 layout it failed with 83
faults, the gates of the removed hold registers among them. On the 1.4
layouts it counts the ten SRAM gate enables.

2 Gates in the clock tree
=========================

The SRAM gate takes the place of the SRAM clock buffer of release 1.3. Its
clock pin is taken off ``clk`` before the tree is built and fed afterwards.
Fed from the nearest leaf of the register tree, as the buffer was, the
gates put the SRAMs 260 to 300 ps into the tree against 257 ps for their
writers at SS on estimated wires, because a gate is slower than the
BUFx12f that it replaces. The layout therefore tries the leaf and up to
three buffers above it, with ICGx1 to ICGx5, and keeps the feed and size
that bring the SRAM nearest its writers' mean arrival without putting it
ahead of the earliest register. On the layout of run 37 the SRAMs came out
between 256.0 and 276.8 ps against writers at 256.6 to 260.2 ps.

The hold buffers on the SRAM inputs rose from 2,416 in release 1.3 to
4,138 (``make hold-classes``, FF, run 37). Their mean skew from writer to
SRAM rose from 21.5 to 25.4 ps, but their mean slack after repair from 30.9
to 39.7 ps, so most of the rise is repair on estimated wires that over-shot
the extracted need. Three changes were tried, each a full layout, and none
was kept.

=====  ==================================================  ===========  ===========  ==============
Run    Change from run 37                                  Setup        Hold         SRAM input
                                                                                     hold buffers
=====  ==================================================  ===========  ===========  ==============
37     (kept)                                              +15.3 ps     +10.7 ps     4,138
38     gates chosen by their FF arrival against the        -17.2 ps     n/k          3,913
       writers' FF mean                                    (flow)
39     no hold margin in the repair after the tree          +15.1 ps     +9.1 ps      4,077
40     SRAMs aimed 10 ps ahead of their writers' mean      +11.9 ps     +10.1 ps     5,018
=====  ==================================================  ===========  ===========  ==============

Run 38 put the gates of two SRAMs on ICGx1 three levels up, and repair
after the tree worked on the gate enable of ``u_feature_ram[0]`` among its
worst paths. In run 39 the routed repair had to add 1,111 hold
buffers for endpoints that the earlier repair left within its margin,
against 142 in release 1.3. In run 40 three SRAMs moved earlier, two of them on ICGx3, and the
mean skew at FF rose to 30.3 ps, which was not traced further. The rise of the class is a stated
miss of this release. Slacks are sign-off's, except run 38, whose figure is
the flow's own on its extracted wires.

3 Reset input path
==================

3.1 Trace on release 1.3
------------------------

Sign-off's worst setup path of release 1.3 at SS ran from ``rst_n`` into
``u_csr.u_core.request_ack[0]``, +17.8 ps, with a register path at +17.1 ps
just ahead of it in the report. ``make reset-tree`` traces the tree from
the pin (``scripts/reset_tree.tcl``). On the routed layout of run 31 it gave
the following.

.. code-block:: text

   kcf reset: tree from rst_n, 11 levels of buffers and inverters below the root, 107 repeaters
   kcf reset: logic input           438
   kcf reset: spread x 9.0 to 307.0 um, y 52.0 to 173.0 um, net bounding boxes 1990 um in all
   kcf reset: mean clk arrival at the registers 276.5 ps
   kcf reset: slack    1.5 ps to u_csr.u_core.request_ack[0]$_SDFFE_PP0P_/D, capture clock at 279.6 ps (clk)
   kcf reset: slack    4.9 ps to u_csr.peak_q[45]$_SDFFE_PP0P_/D, capture clock at 280.5 ps (s_axil_aclk)
   kcf reset: slack    9.2 ps to u_spectral.u_clock_gate.u_icg_clone6/ENA, capture clock at 149.1 ps (clk)
   kcf reset: slack   10.6 ps to u_spectral.u_clock_gate.u_icg_clone2/ENA, capture clock at 125.2 ps (clk)

The reset reaches 438 logic inputs across the die, through a tree that
repair grew to 11 levels and 107 buffers and inverters. Its worst
endpoints are of two kinds. The register interface near the north pins
takes the reset through the core side's request logic and the read
multiplexer (``u_csr.rdata_q``, ``u_csr.peak_q``), where 4 hold buffers of
106 ps sat behind the AO33 gate into ``request_ack[0]``. The unit gates
across the die take it in their enables, and their clock pins arrive 125
to 160 ps into the tree, against a mean of 276.5 ps at the registers to
which the 421 ps budget of ``rst_n`` refers. Each kind leaves the reset
about 200 ps to cross the die and the logic behind it, and repair grows
the tree and that logic only until its paths meet its own 5 ps margin.

The flow's figures differ from sign-off's in two ways. The constraints
refer the input delay to the register nearest the mean clock arrival when
they are read, and both sessions read them before the parasitics. Sign-off
took ``u_feature.g_pixel[1].u_pixel.high_rise_q[7]``, whose clock arrives
at 299.8 ps, and the flow's timer took ``u_control.rec_ecc[0]``, at
308.7 ps, so the input starts 8.9 ps later in the flow. On sign-off's own
extraction the flow's timer gave +3.4 ps for the same path, against
sign-off's +17.8 ps, and +1.5 ps on the flow's extraction.

3.2 Trials
----------

Run 33 registered ``rst_n`` at the pin and drove the core from the
register, which gives the reset a whole cycle as the stall has. The bench
failed 4 of its 12 runs, so it was not kept.

.. code-block:: text

   run.test=axil_after_reset.log: BENCH FAIL s_axis_tready high while rst_n is low (cycle 70)
   run.test=registers.log: BENCH FAIL s_axis_tready high while rst_n is low (cycle 571)
   run.test=reset_in_response.log: BENCH FAIL s_axis_tready high while rst_n is low (cycle 36276)
   run.test=resets.log: BENCH FAIL s_axis_tready high while rst_n is low (cycle 86190)

In run 35, the first full layout with the SRAM gates, the reset became the
block's worst path in sign-off, +6.2 ps into ``u_turn.u_gate.u_icg``, whose
reset path crossed 8 inverters of 12 to 16 ps each. The estimates after the
tree was built put the SRAMs' writers at about 257 ps against 286 ps in
release 1.3, but sign-off's mean register arrival at SS was 280.3 ps on the
closing layout against 277.9 ps in release 1.3, so the tree does not
explain the loss. Repair had again left the reset at its own margin.

Run 36 tried two changes after placement and before the tree, judged there
and dropped. Unit gate clones of 16 loads in place of 48, which put the
lane gates later in the tree, left their shared enable nets to repair,
which strung 20 inverters in a row on the reset (-231.0 ps after the tree,
against -37.9 ps with clones of 48). A reset tree built from the loads'
positions (clusters of 12 loads under repeaters every 60 um, kept out of
repair) reached the loads beside the pins 70 to 110 ps later than repair's
tree on estimated wires with ideal clocks, so the register interface paths lost what the gates gained.

3.3 Fix
-------

Repair after the tree now works to a budget on ``rst_n`` 40 ps tighter
than the specification's, and the later stages keep it, so that repair
builds the reset's tree and logic with that margin in hand. The hand-off
and sign-off constraints are unchanged. On run 37 ``make reset-tree``
gave the following.

.. code-block:: text

   kcf reset: tree from rst_n, 10 levels of buffers and inverters below the root, 72 repeaters
   kcf reset: logic input           415
   kcf reset: spread x 15.0 to 305.0 um, y 49.0 to 181.0 um, net bounding boxes 1593 um in all
   kcf reset: mean clk arrival at the registers 276.8 ps
   kcf reset: slack   49.1 ps to u_csr.rdata_q[5]$_DFFE_PP_/D, capture clock at 281.2 ps (s_axil_aclk)
   kcf reset: slack   51.0 ps to u_feature.u_clock_gate.u_icg/ENA, capture clock at 145.4 ps (clk)

The figures of the reset's worst path in sign-off at SS are given below.

=====================  ===========  ===============================  =================
Layout                 Run          Worst path from ``rst_n``        Block's worst
=====================  ===========  ===============================  =================
release 1.3            31           +17.8 ps, ``u_csr.u_core``       +16.1 ps
                                    ``.request_ack[0]``
SRAM gates             35           +6.2 ps, ``u_turn.u_gate``       +6.2 ps
with the 40 ps margin  37           +45.6 ps, ``u_csr.peak_q[32]``   +15.3 ps
=====================  ===========  ===============================  =================

The tree is still repair's, with 10 levels, and the unit gates' clock pins
still arrive about 130 ps before the registers. The margin is what repair
reached against the tighter budget, and nothing else checks it.

4 Mutants
=========

Run 34 ran the mutant check alone on the RTL of commit cd4f667.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 698 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw caught 18 of 20. The survivors are the mutants that
survived in release 1.3. The kernel's bit 33 mutant is now number 15, where
it was 16, because the wrapper's removed registers moved the draw by one.
No new survivor appeared, so ``make survivor-proofs`` keeps its jobs. The
survivor of ``ce_in`` stuck at 1 in the ``fakeram7_256x256`` model (11) now
changes nothing at all, because the macro gets no edge with ``ce_in`` low.

5 Release 1.4
=============

Run 41 is the closing run: ``make signoff JOBS=8 TOOL_THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 8d7aa38 with an empty
build folder, in 65 min 7 s. Its layout equals that of run 37, the
committed views equal those it built, and every own check passed.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3462 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 3110 s
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   kcf idle: total 3.54 mW over 10000 cycles (logic 2.25, SRAM macros 1.29), limit 5.00 mW
   kcf stall SS: 10 of 10 SRAM gate enables on the stall, setup slack 315.8 ps, hold slack 302.7 ps
   kcf stall FF: 10 of 10 SRAM gate enables on the stall, setup slack 512.1 ps, hold slack 174.2 ps
   kcf hold: 7289 hold buffers classified, largest class "sram input" with 4138

The power of the workload run at TT, by group, is given below beside the
closing run of release 1.3 (run 31). The SRAM figures of the requirements
(40.5 mW for the ten) are counted in sign-off's total on top of the SRAMs'
own Liberty power, so the table gives them apart.

==============================================  ===========  ===========
Group, workload at TT                           Run 31       Run 41
==============================================  ===========  ===========
flops                                           11.36 mW     10.73 mW
clock buffers                                   5.46 mW      4.83 mW
clock gates                                     0.79 mW      0.73 mW
other cells                                     6.33 mW      6.30 mW
logic                                           23.94 mW     22.58 mW
SRAM Liberty power, ten macros                  33.42 mW     6.81 mW
SRAM figures of the requirements                40.5 mW      40.5 mW
sign-off total                                  97.86 mW     69.89 mW
==============================================  ===========  ===========

``make gating-report`` gives each macro's share of clocked cycles on the
workload and its Liberty power.

==========================  ========  ========
Macro                       Clocked   mW
==========================  ========  ========
u_accum_ram                 23.86%    0.931
u_dual_ram                  2.00%     0.194
u_feature_ram[0], [1]       12.63%    0.539, 0.538
u_template_bank[0] to [3]   16.04%    0.647 to 0.651
u_turn_ram[0]               27.07%    1.013
u_turn_ram[1]               24.96%    0.998
==========================  ========  ========

The idle and busy windows of ``make idle-power`` and ``make busy-power``
(10,000 cycles each, after and inside an initialising frame) gave the
following.

==========================  ====================  ====================
Window                      Run 31                Run 41
==========================  ====================  ====================
idle, logic                 2.76 mW               2.25 mW
idle, SRAM macros           33.24 mW              1.29 mW
idle, total (limit 5.0)     35.99 mW              3.54 mW
busy, logic                 24.50 mW              23.09 mW
busy, SRAM macros           not kept              6.44 mW
==========================  ====================  ====================

The idle SRAM power is the macros' leakage alone, 0.129 mW each, and the
idle logic lost the clock power of the 998 removed flops. The drop fell
from 1.60% and 1.53% to 1.24% on VDD and 1.25% on VSS, because the SRAMs'
Liberty power fell. ``make ir-feeds`` on the same layout gave 1.28% and
1.28% with only release 1.0's M9 pins fed at their ends, and 0.41% and
0.35% under Pad straps 40 um apart.

The other figures of run 41 against run 31 are given below.

==============================================  ===================  ===================
Figure                                          Run 31               Run 41
==============================================  ===================  ===================
setup, SS, both modes                           +16.1 ps             +15.3 ps
hold, FF, both modes                            +9.7 ps              +10.7 ps
worst path from ``rst_n``, SS                   +17.8 ps             +45.6 ps
skew of clk, SS and FF (own check)              37.5, 29.8 ps        53.2, 38.0 ps
stall setup, SS and FF                          +202.1, +454.4 ps    +177.5, +430.3 ps
stall hold, SS and FF                           +63.8, +34.0 ps      +133.3, +78.2 ps
stall transition, SS and FF                     125.6, 87.1 ps       135.6, 97.9 ps
hold buffers, all and SRAM inputs               5,491, 2,416         7,289, 4,138
SLVT share                                      13.2%                11.9%
placed cells, cell area                         86,060, 13,670 um2   85,703, 13,324 um2
synthesized cells                               75,224               73,437
coverage, lines and branches                    99.8%, 99.0%         99.3%, 98.5%
==============================================  ===================  ===================

Run 42 is the release run, ``signoff run signoff/kcf.toml --release`` on
the layout of run 41 at commit b3f587b, in 58 min 2 s. It ended in
``SIGNOFF FAIL`` on the mutant bar alone, since the release bars allow no
open item, and the record check compared the figures of ``runs/signoff.csv``
with those of the run.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3458 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kcf (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

``make handoff`` on the same layout wrote every hand-off view, and the
views equal ``views/``. ``make compare-views`` failed on 2 of its 18 rows.

.. code-block:: text

   clk          FF      149.1          191.0        170.1          162.4           +7.6
   west input        FF      hold   -136.6        +161.6     25.0       14.4       +10.5            +0.0           +10.5          9.5             FAIL    s_axis_tdata[13]  s_axis_tdata[13]
   east input        FF      hold   -121.4        +161.6     40.1       29.6       +10.5            +0.0           +10.5          9.5             FAIL    m_axis_tready     m_axis_tready
   compare views: FAIL, 2 faults in 18 rows

The view gives the tree only by its earliest and latest insertion, whose
midpoint stands in for the mean arrival at the registers. The latest sinks
are now the core side of the register interface (``u_csr.u_core``, 203.5 ps
at FF and 329.7 ps at SS), and the midpoint lies 7.6 ps above the mean at
FF, against 1.2 ps in release 1.3, so the views give the inputs on ``clk``
10.5 ps more hold slack than flat timing, against a tolerance of 9.5 ps.
The clock path of ``frame_count[28]`` runs through ten levels, among them
a BUFx12f with nine loads and 58.8 fF whose slew reaches 64.5 ps and a
BUFx3 of 46.3 ps below it, and the tree repair accepted the leaf within
its 60 ps target. Run 43 was a
full layout with the tree repaired to 40 ps in place of 60 ps. Its
midpoint still lay 6.2 ps above the mean at FF, and the same two rows
failed, by 0.5 ps (+9.5 ps against 9.0 ps), so it was not kept. The check
stays in as a miss, and the integration notes (section 8.4) tell the SoC to
take the flat figure.

6 Not checked
=============

- The SRAM-input hold buffers grew past release 1.3's 2,416, and the three
  changes tried did not bring them back (section 2).
- The reset's margin comes from repair's budget alone. Its tree is still
  repair's, and no own check holds the margin.
- The timing, power and drop that touch the SRAMs rest on typical-only
  views and are estimates, and the gate's effect on the SRAMs' own supply
  current is only what their Liberty power gives.
- The wrapper bench was run in two states only, and its clock edge count,
  not the unknown read word, is what catches a gate enabled with ``ce``
  low in CI.
