.. ===========================================================================
.. 52_release_1_6.rst : layout timing against sign-off and release 1.6
.. ===========================================================================

============================================================
Runs 52 to 57: layout timing against sign-off, release 1.6
============================================================

1 Runs
======

Release 1.5 timed its routed design in the layout tool on constraints of
its own, because the functional constraints read afresh made the layout
tool read the kernel's carry chains far slower than sign-off. The runs
below trace that reading and two others to their causes and change the
flow at each. The hold buffer counts are those of ``make hold-classes``,
and the slacks those of sign-off (``make slack``, both modes) unless
marked.

=====  ==========================================================  ===========  ===========  ===============
Run    Change                                                      SRAM-input   Hold         Setup / hold
                                                                   buffers      buffers      (ps)
=====  ==========================================================  ===========  ===========  ===============
50     release 1.5                                                 375          2,502        +12.2 / +9.3
52     each arc timed alone, constraints read as specified,        n/r          n/r          refused
       removal in both modes on sign-off's extraction
53     as 52 with a tree of SLVT buffers and hold repaired on      157          1,665        +19.6 / +6.2
       sign-off's extraction before the removal
54     as 53 with no padding of met ends in the tree stage's       221          1,789        +11.6 / +6.6
       hold repair
55     as 54 with no padding in the routed repair as well          n/r          n/r          stopped
56     closing run of 53's flow at ac1d4fa: skew 106.4 ps at SS    n/k          n/k          stopped
57     as 53 with the SRAM schedule held to the skew check's       622          2,089        +9.2 / +7.0
       figure after every hookup (kept)
58     closing run of release 1.6, fresh clone of 280f62f          622          2,089        +9.2 / +7.0
59     release run at 6b7619a on run 58's layout                     622          2,089        +9.2 / +7.0
=====  ==========================================================  ===========  ===========  ===============

Run 52 built its clock tree of LVT buffers. With the phantom misses of the
carry chains gone, the tree builder no longer chose the faster SLVT cells,
the insertion grew from 251 to 274 ps to 312 to 336 ps, and the reset
missed the clock gate enables, whose clock pins lie early in the tree, by
96 ps after the tree's repair. On sign-off's parasitics its routed design
read hold at -1.2 ps at an SRAM input that the routed repair, on the layout
tool's own extraction, had left at its margin, and the removal stage
refused it.

.. code-block:: text

   kcf trim: 882 of 3518 hold buffers removed, 175 on SRAM inputs, 707 others, 0 forced
   func hold at FF (ps)                -1.21      -1.22
   Error: detail_route.tcl, 73 kcf trim: refused, func hold -1.22 ps at FF is below the 5.0 ps margin

Run 53 names the tree's buffers (SLVT, as release 1.5's tree was built)
and lets the removal stage first repair what is short on sign-off's
parasitics. That repair was not needed: the least hold there was 9.88 ps.
Runs 54 and 55 are the repair trace of section 4; run 55 was stopped in its
route stage, after its routed repair had left -24.6 ps of setup and its
removal stage had added 1,927 buffers.

The first closing run (run 56) rebuilt run 53's layout exactly (the same
removal counts), and its own skew check failed while sign-off was running,
so it was stopped there.

.. code-block:: text

   kcf skew SS: earliest 237.4 ps at u_feature_ram[1].u_sram.g_256x128.u_macro/clk
   kcf skew SS: latest 343.8 ps at u_spectral.tb_wdata[100]$_DFFE_PP_/CLK
   kcf skew SS: skew 106.4 ps is over 80 ps

The clock tree stage had placed all four template bank gates, three of them
ICGx5, on one BUFx3 leaf, which then drove 22.8 fF at an 88 ps slew, and the
registers behind its other loads arrived about 50 ps later. The schedule
had checked each SRAM pin against the latest register taken once before
the schedule, and against arrivals midway between early and late. Run 57
takes the skew check's own figure, the latest late arrival of any register
at SS less the earliest SRAM pin's, again for every choice, over the SRAMs
placed so far. Its estimate after the schedule was 64.7 ps, and the routed
skew 63.4 ps at SS and 51.2 ps at FF. Six SRAMs are now held by that bound,
so 622 hold buffers stand on SRAM inputs against 157, within the limit of
1,208.

2 The carry-chain reading
=========================

On release 1.5's routed database (run 50), the path into
``u_kernel.change_q[0][15]`` was timed at SS four ways:

- sign-off's timer (OpenROAD) on sign-off's parasitics and libraries, with
  the functional constraints, which gave sign-off's own slack of that
  endpoint in its reports (+57.09 ps);
- the flow's final timing session of release 1.5, on the constraints that
  the flow wrote (scan enable free, reset budget 40 ps tighter) and the
  layout tool's extraction;
- the layout tool with ``constraints/kcf_func.sdc`` read afresh, as the
  removal stage of run 45 read it;
- the layout tool as the flow now reads the design: each arc alone, the
  functional constraints with the reset budget, sign-off's extraction.

The following table gives each stage's delay (ps, wire and cell rows as the
reports give them) and the clock and check terms. All four apply the 5%
derates of the constraints, 25 ps of setup uncertainty and common-path
credit. The case analysis of ``scan_en`` at 0 is in force in the first,
third and fourth readings.

=========================================  ========  ==========  ==========  ========
Point                                      Sign-off  Flow, 1.5   Afresh      Flow,
                                                                             1.6
=========================================  ========  ==========  ==========  ========
``u_kernel.half_q[9]`` QN                  79.80     79.85       79.85       79.81
``rebuffer2689`` Y                         21.01     21.08       21.08       21.01
``_106993_`` Y (OAI22)                     19.29     19.41       19.41       19.29
``_106994_`` Y (AND2)                      26.71     26.77       26.77       26.71
``_106997_`` CON (FAx1)                    24.67     24.77       38.98       24.67
``_107000_`` CON (FAx1)                    37.78     38.09       45.82       37.78
``_107003_`` CON (FAx1)                    33.06     33.37       41.68       33.06
``_107006_`` CON (FAx1)                    37.59     37.88       50.33       37.60
``_107009_`` CON (FAx1)                    29.37     29.33       39.09       29.37
``_107012_`` CON (FAx1)                    37.93     37.97       49.66       37.93
``_107015_`` CON (FAx1)                    25.55     25.63       34.69       25.55
``_107018_`` CON (FAx1)                    33.63     33.72       48.44       33.63
``_107024_`` Y (MAJx2)                     32.22     32.37       45.73       32.22
``_107026_`` Y (MAJx2)                     26.61     26.77       39.82       26.61
``_119561_`` Y (MAJx2)                     27.86     27.94       38.00       27.86
``_128804_`` CON (FAx1)                    35.65     36.19       46.91       35.66
``_128807_`` Y (MAJx2)                     29.08     29.22       39.64       29.08
``_133065_`` CON (FAx1)                    34.34     34.49       44.89       34.34
``_133066_`` SN (FAx1)                     57.67     58.54       59.09       57.68
launch clock at ``half_q[9]``              285.73    282.99      282.99      285.75
capture clock at ``change_q[0][15]``       243.53    242.60      242.60      243.58
data arrival                               993.32    995.04      1,151.98    993.34
common-path credit                         +13.30    +13.00      +13.00      +13.28
library setup time                         -23.40    -23.40      -23.40      -23.40
slack                                      +57.09    +54.14      -102.80     +57.11
=========================================  ========  ==========  ==========  ========

The inverters and wires between the adders are left out; none differs by
more than 0.4 ps. Every full adder and majority gate of the chain reads 9 to
15 ps slower when the constraints are read afresh, and nothing else
differs. The layout tool times the inputs of one gate that follow one
signal as switching together, and it finds such inputs only under a case
analysis: with ``set_joint_inputs 0`` the afresh reading gives +54.14 ps,
the value without the case analysis. The smallest case, a full adder whose
inputs a case analysis ties to one register, is in the tools description
(section 7.1). Over the whole release 1.5 layout, 414 endpoints read more
than 10 ps slower under the case analysis than in sign-off, all in the
lanes, the kernel, the spectral and the feature units, and the worst,
``change_q[0][15]``, by 153.4 ps; that is the figure behind the "150 ps" of
release 1.5 (run 45 read another layout). The flow now sets the option in
every stage, and its constraints are ``constraints/kcf_func.sdc`` with the
40 ps reset budget and nothing else (``flow/constraints.tcl``), so the scan
enable stays at 0 by case analysis in the repairs as in sign-off. Shift
mode, which the free scan enable had stood in for, is timed by the removal
stage in a mode of its own. The first three readings of the flow column
differ from sign-off by the extraction (section 3); with sign-off's
extraction the 1.6 reading is 0.02 ps from sign-off's.

3 Correlation over the block
============================

``make timing-correlation`` extracts the final layout with sign-off's
extractor (``flow/extract.tcl``), times it in the layout tool with both
corners loaded, as the removal stage does, in each mode (the flow's
functional constraints, and ``constraints/kcf_shift.sdc``), and compares
each endpoint that sign-off's reports list. Release 1.5's own reading, the
layout tool's extraction and timer settings on the constraints that its
flow wrote, fails it.

.. code-block:: text

   mode   check        ends     mean  spread    least     most  most above sign-off at
   func   setup SS    34550    -4.04   10.58  -401.10   +13.00  u_control.accum_word[79]$_DFF_P_/D
   func   hold  FF    34550    +0.51    1.55   -22.19    +9.50  u_spectral.pair_im_q[0][15]$_DFFE_PP_/D
   shift  setup SS    32068    -3.06    3.51   -45.19    +6.26  u_spectral.rd_q[108]$_DFFE_PP_/SI
   shift  hold  FF    32068    +0.50    1.54   -21.82    +9.50  u_spectral.pair_im_q[0][15]$_DFFE_PP_/D
   timing correlation: FAIL, 1203 faults

The hold optimism came from the extraction. On the same layout the layout
tool's extraction read the signal nets' capacitance about 11% above
sign-off's (median ratio 0.899 over 88,267 nets), and with sign-off's
parasitics loaded into the layout tool the most that it read hold above
sign-off fell to 1.0 ps. ``flow/extract.tcl`` runs sign-off's extractor
with the same rules, and its file equals sign-off's line for line but for
the date. Two further readings decided the order of the session: the port
budgets refer to the register nearest the mean clock arrival
(``at_mean_arrival``), which the wires move, so the parasitics are read
before the constraints, as in sign-off; read after them, input ports read
up to 4.3 ps above sign-off.

With the flow's reading of release 1.6, the release 1.5 layout passes.

.. code-block:: text

   func   setup SS    34550    -0.97    5.93   -38.31    +1.96  u_kernel.blended_q[1][11]$_DFFE_PP_/SI
   func   hold  FF    34550    -0.04    0.92   -19.27    +1.00  u_template_bank[0].u_sram.g_2048x39.u_macro/wd_in[9]
   shift  setup SS    32068    -0.05    1.72   -34.20    +1.93  u_peak.out_user$_SDFF_PP0_/D
   shift  hold  FF    32068    -0.05    0.95   -19.27    +0.25  u_feature.g_pixel[1].u_pixel.forward_q$_DFFE_PP_/SI
   timing correlation: PASS, no endpoint read more than 3 ps above sign-off

It was seen to fail on the same layout timed with the derates left out
(``CORRELATION_DROP=derates``).

.. code-block:: text

   func   setup SS    34550   +15.56   14.43   -12.85   +56.84  u_csr.u_core.corrected_count[8]$_SDFF_PP0_/D
   func   hold  FF    34550    +7.22    6.85    -2.57   +34.83  u_spectral.acc_rd_q[173]$_DFFE_PP_/D
   timing correlation: FAIL, 99623 faults

Every difference beyond 10 ps on run 53's layout falls in one of two
classes, both with the flow below sign-off.

- The reset budget: 793 setup endpoints behind ``rst_n`` read 39.8 to
  40.1 ps lower, and 42 more read 10 to 40 ps lower because their worst
  path in the flow's reading starts at ``rst_n`` while sign-off's starts at
  a register (``u_csr.register_reset_n`` or ``u_output.count[0]``).
- Output ports: 123 setup and 88 hold endpoints in each mode read 10 to
  37 ps lower. The output budgets refer to the register nearest the mean
  arrival, which the flow's session chooses once with both corners loaded,
  and sign-off at each corner alone; at FF the flow's choice for
  ``s_axil_aclk`` (``u_csr.lambda_q[2]``) arrives 22 ps after sign-off's
  (``u_csr.eta_q[3]``). At SS the layout tool also times the reference
  register's clock on the capture side with its early derate and
  common-path credit, where sign-off takes its late arrival.

The correlation table of the release layout is in section 7.

4 Hold repair over-shoot
========================

The clock tree stage repairs hold on placement estimates to a 10 ps margin
at FF, with the derates and the 8 ps uncertainty of the constraints, which
the report after it uses too. The trace was made on the tree stage of
run 53, by timing each hold buffer that it inserted on the same estimates.

=======================================  ===================  ===================
Tree stage                               Run 53               Run 54
=======================================  ===================  ===================
hold buffers inserted                    2,173                1,775
BUFx2, BUFx4                             1,506, 667           1,134, 641
buffer delay at FF, mean (least, most)   12.25 (8.88, 22.79)  12.20 (9.01, 22.81)
                                         ps                   ps
hold slack behind each buffer, mean      19.0 ps              17.8 ps
share above the margin plus own delay    26%                  15%
worst hold after the stage               9.88 ps              9.88 ps
=======================================  ===================  ===================

The repair could choose only BUFx2 and BUFx4 (LVT), because the platform's
list of barred cells holds the kit's delay cells (``HB1xp67`` to
``HB4xp67``), and freeing them in the tree stage changed nothing (2,173
buffers again). Each buffer therefore adds at least 9 ps at FF, so an end
short by a few ps lands well above the margin, and a buffer that serves
several ends stops at the neediest. Beyond that step, the repair by default
pads ends that already meet the margin: a quarter of the buffers could have
gone with their ends still above it. Run 54 turned that padding off in the
tree stage, which cut its buffers by 398 and the mean by 1.2 ps, but the
routed repair added 1,427 where run 53's had added 993, and the routed
layout kept 1,789 hold buffers against 1,665, with 8 ps less setup slack.
Turning it off in the routed repair too (run 55) left -24.6 ps of setup.
The tree stage therefore pads as in release 1.5, and the removal stage's own
repair on sign-off's parasitics, which must mend only short ends, pads
nothing. The slew and load of each driver after each insertion were not
traced.

5 Removal in both modes
=======================

The removal stage now reads the functional constraints again into a mode
of its own, reads ``constraints/kcf_shift.sdc`` into mode ``shift``, and
times both at SS and FF on sign-off's extraction. A buffer goes only where
every endpoint behind it keeps 6 ps plus 1 ps of hold at FF in both modes,
because with sign-off's parasitics the flow reads hold at most 1.0 ps above
sign-off (section 3), and the check at the end holds hold to 5 ps and setup
to its margin in each mode. The stage of run 57, the release layout:

.. code-block:: text

   kcf trim: least hold 10.01 ps on sign-off's parasitics, 0 hold buffers added
   kcf trim: 1808 of 3897 hold buffers removed, 370 on SRAM inputs, 1438 others, 0 forced
   kcf trim: kept 111 that feed logic, 167 for setup or between the clocks, 1811 for hold
   kcf trim: 1731 nets routed again, 0 router violations
                                      before      after
   func setup at SS (ps)              -27.24     -27.23
   func hold at FF (ps)                10.01       6.32
   shift setup at SS (ps)            2591.76    2591.77
   shift hold at FF (ps)               10.01       6.32

The functional setup figure is that of the flow's reset budget, 40 ps
tighter than the specification's, so the check takes it as it stood before
the removal. ``make trim-refusal`` runs the stage again on the routed
design with one hold buffer forced out and, as the bad input, the shift
constraints given a larger hold uncertainty at the clock pin of that
buffer's register, chosen so that the removal keeps functional hold and
breaks shift hold. On run 57's routed design:

.. code-block:: text

   kcf refusal: forcing hold7590 before u_control.feature_word[0][98]$_DFF_P_/SI, hold 31.01 ps, loss 22.52 ps, shift hold uncertainty +14.75 ps at u_control.feature_word[0][98]$_DFF_P_/CLK
   func hold at FF (ps)                 6.32       6.32
   shift hold at FF (ps)                6.32      -5.91
   Error: trim_refusal.tcl, 76 kcf trim: refused, shift hold -5.91 ps at FF is below the 5.0 ps margin

A first version of the case, on run 54's design, picked a path between the
two clocks, where the functional mode's 28 ps uncertainty stays the larger,
and the stage rightly did not refuse; the case now takes a path within one
clock, and on run 54's design it refused at -5.78 ps.

6 Feeds
=======

``make ir-feeds`` ran on the release layout in the closing run's build
folder, beside its sign-off run, on two threads.

=============================================  ===============  ===============
Feed, drop on VDD / VSS                        Release 1.4      Release 1.6
=============================================  ===============  ===============
every M9 pin at both ends (sign-off, run 58)   1.24% / 1.25%    1.25% / 1.25%
only the pins of release 1.0, at both ends     1.28% / 1.28%    1.28% / 1.28%
Pad straps 40 um apart over every M9 pin       0.41% / 0.35%    0.43% / 0.40%
=============================================  ===============  ===============

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1497 s
         note: static, with ideal supplies: VDD at the 335 points of power.sources; VSS at the 335 points of power.sources
   PASS  ir           2 of 2 items passed, 1510 s
         note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 68 points of power.sources

A first run of the Pad feed on run 56's layout was stopped when that
layout was given up.

7 Release 1.6
=============

The closing run (run 58) started from a fresh clone of commit 280f62f with
an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` in
128 minutes. It rebuilt run 57's layout exactly (the same removal counts
and DEF), and every own check, the hold and schedule reports and the
timing correlation passed.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 2785 s
   OPEN  mutants      1 of 2 items passed, 6846 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures: ... cell_area_um2=12868 ... power_mw=69.501 period_ns=0.842 setup_slack_ns=0.009166 hold_slack_ns=0.006987
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   kcf skew SS: 63.4 ps over 16045 sinks of clk (10 SRAMs), limit 80 ps; propagated clocks, parasitics kcf.spef
   kcf hold: 622 on SRAM inputs (limit 1208), 2089 in all (limit 5491)
   timing correlation: PASS, no endpoint read more than 3 ps above sign-off

The survivors are those of release 1.5 (3, 6, 11, 15 and 26 of the draw
over all modules, 97 and 98 of the control draw). The correlation of the
release layout against the closing run's own reports is the following.

.. code-block:: text

   mode   check        ends     mean  spread    least     most  most above sign-off at
   func   setup SS    34550    -1.13    6.64   -42.29    +0.71  u_spectral.rd_q[36]$_DFFE_PP_/D
   func   hold  FF    34550    -0.07    1.01   -21.50    +0.82  u_turn_ram[0].u_sram.g_256x128.u_macro/wd_in[18]
   shift  setup SS    32068    -0.18    1.85   -36.61    +0.27  u_csr.event_seen[0]$_SDFFE_PP0P_/D
   shift  hold  FF    32068    -0.08    1.04   -21.50    +0.17  u_spectral.t_re_q[4][0][14]$_DFFE_PP_/D

Of its 1,260 differences beyond 10 ps, 816 are the reset's setup paths
(-42.0 to -42.3 ps), 22 registers whose worst path in the flow's reading
starts at ``rst_n``, and 123 setup and 88 hold endpoints at output ports in
each mode, the two classes of section 3.

The release run (run 59) then ran ``signoff run signoff/kcf.toml
--release`` at commit 6b7619a on the same layout, in a clone of that commit
whose build folder was the closing run's, and ended in ``SIGNOFF FAIL`` on
the mutant bar alone, with 29 checks passed and the record check among them,
in 119 minutes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 7112 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kcf (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

``make handoff``, run
on the same layout at commit 6b7619a, passed 18 of 18 rows of its view
comparison, and the views that it built equal those in ``views/``.

The main figures of the release are given below beside release 1.5's.

====================================  ===================  ==========================  ==========================
Figure                                Limit                Release 1.5 (run 50)        Release 1.6 (run 58)
====================================  ===================  ==========================  ==========================
carry chain into change_q[0][15],     within 10 ps         -102.8 against +57.1 ps     +48.40 against +48.31 ps
layout tool against sign-off
flow above sign-off, any endpoint     3 ps                 +13.0 ps setup, +9.5 ps     +0.71 ps setup, +0.82 ps
                                                           hold                        hold
hold buffers on SRAM inputs, in all   1,208, 5,491         375, 2,502                  622, 2,089
setup at SS, both modes               >= 0                 +12.2 ps                    +9.2 ps
hold at FF, both modes                >= 0                 +9.3 ps                     +7.0 ps
shift-mode hold at FF                 >= 0                 +9.6 ps                     +7.4 ps
worst path from rst_n, SS             >= 0                 +41.5 ps                    +14.9 ps
skew of clk, SS and FF                80 ps                69.7, 59.3 ps               63.4, 51.2 ps
views against flat timing             18 of 18 rows        18 of 18                    18 of 18
stall setup, hold, transition, SS     >= 0, pin limits     +136.0, +86.6, 195.9 ps     +164.4, +54.8, 147.8 ps
stall setup, hold, transition, FF     >= 0, pin limits     +399.0, +37.6, 108.3 ps     +431.2, +30.5, 99.8 ps
paths between the clocks, SS and FF   >= 0                 +43.9, +18.7 ps             +35.6, +17.1 ps
SRAM read data to readers, hold, FF   >= 0                 +130.5 ps                   +129.7 ps
drop at the M9 pin ends, VDD and VSS  2%                   1.27%, 1.25% (estimate)     1.25%, 1.25% (estimate)
SLVT share                            32%                  12.8%                       10.4%
logic power on the workload, TT       40.9 mW              22.4 mW                     22.2 mW
idle power, logic and SRAM macros     5.0 mW               3.54 mW (estimate)          3.44 mW (estimate)
placed cells, cell area               recorded             80,576, 12,917 um2          79,798, 12,868 um2
mutants caught                        26 of 30, 14 of 20   25 of 30, 18 of 20          25 of 30, 18 of 20
coverage, lines and branches          90%                  99.3%, 98.5%                99.3%, 98.5%
CI, 16 steps                          1,200 s              1,496 s (beside a release   1,528 s (alone, miss)
                                                           run)
====================================  ===================  ==========================  ==========================

The worst setup path is ``g_lane[0].u_lane.g_stage[3].line_im[1][0]`` to
``candidate_im_q[15]`` (+9.2 ps), the worst hold path
``u_spectral.tb_wdata[40]`` to ``u_template_bank[1]`` (+7.0 ps), and the
worst shift-mode hold path ``u_kernel.norm_win_q[31]`` to ``offset_q[32]``
(+7.4 ps). The carry chain row gives release 1.5's layout read afresh
(section 2) and release 1.6's layout in the flow's reading (the
correlation's); over all 68 endpoints of ``u_kernel.change_q`` the two
readings of release 1.6 lie within -2.2 and +0.1 ps.

The reset's margin fell from +41.5 to +14.9 ps. Its budget counts from the
mean clock arrival at the registers, about 15 ps later at SS in release 1.6
(integration notes, section 1), while the clock gate enables that it
reaches are clocked early in the tree, and under the flow's budget, 40 ps
tighter, the repairs did not close it (-27.2 ps in the flow's reading after
routing). The idle power was measured on the release layout with the
closing run's parasitics.

8 Not checked
=============

- The slew and load of each driver after each hold buffer insertion were
  not traced (section 4).
- The kit's delay cells could not be offered to the repair, so a finer step
  was not tried.
- The flow's timing in the repairs before routing was not correlated with
  sign-off; the correlation judges the routed layout alone.
- The correlation compares each endpoint's worst slack, not its path; two
  endpoints whose worst paths start at different points (the reset class)
  compare different paths.
- CI was timed once alone; its time was not measured with the mutant check
  on fewer threads.
- CI was also run at commit 3fa5751 beside the release run (16 of 16 in
  1,396 s); that figure is not the alone figure of the targets.
