.. ===========================================================================
.. 81_sram_gates.rst : SRAM gates off the tree until scheduled
.. ===========================================================================

======================================================
Runs 81 to 85: SRAM gates off the tree until scheduled
======================================================

The layout of the mended RTL (run 80) carried 3,227 hold buffers on SRAM
inputs, against the limit of 1,208 and 1,246 on the release 1.7 layout of
run 73. The runs below lay out the same netlist (RTL 54a6116) with the
SRAM clock gates kept off the clock tree until the schedule takes each of
them. Run 84 at commit 168eb54 gives the layout, and run 85 is the whole
``make signoff`` with ``--record`` from a clean clone of commit 4c41d1b.

1 Cause
=======

The clock tree stage hung each SRAM gate, placed at its SRAM's pin edge,
on the net that feeds the leaf buffer nearest to the pin, as soon as the
tree was built. The late-sink stage, the latest-register figure that
bounds the schedule, and the schedule itself then ran with all ten gates
in place. Five gates (the accumulator, both feature memories and both
corner-turn memories) hung on one net, ``clknet_5_1__f_clk``, and the
wires to their pins made its two leaves the latest of the block. The gate
of the dual-coefficient memory did the same to ``clknet_5_6__f_clk``. The
late-sink stage could not mend them, because one level up put their sinks
ahead of the earliest register.

.. code-block:: text

   kcf tree: clkbuf_leaf_53_clk kept on clknet_5_1__f_clk, 2 sinks at 291.4 ps, 207.2 ps if moved
   kcf tree: clkbuf_leaf_81_clk kept on clknet_5_6__f_clk, 6 sinks at 288.7 ps, 234.3 ps if moved
   kcf tree: late sink u_control.select_up_im[1]$_DFFE_PP_/CLK at 294.1 ps
   kcf tree: latest register 294.1 ps at SS, 176.8 ps at FF

With the latest register at 294.1 ps, the 70 ps bound kept every SRAM pin
at 224.1 ps or later at SS, and the gates still waiting kept their nets
loaded while the first SRAMs chose. Each SRAM went to a net two or three
levels above its leaf feed, which the bound allowed but which left most
inputs short, and two template banks took the least spread over the bound.
The netlist of run 73 went through the same stage with its latest register
at 280.0 ps.

2 Gates off the tree (runs 81 to 84)
====================================

The gates now stay off the tree until the schedule takes each in turn, and
the order step hangs each alone at its leaf feed to count its inputs short.
The skew figure of each choice counts the SRAMs hung so far, and no others.
Measured on the registers alone, the latest register is 258.2 ps at SS,
no sink is more than 15 ps after the register mean, and the late-sink
stage moves nothing.

Runs 81 and 82 also hung each gate beside the driver of its feed, so that
the feed carried only the gate's pin and the wire to the SRAM lay behind the
gate. Run 81 stopped at the first feed above the clock buffers, which has
the clock pin for its driver. In run 82 the wire behind the gate broke the
160 ps transition bound at the template banks for every feed that kept the
skew bound, and the stage left bank 3 at 298.2 ps with a spread of 104.5 ps.
Run 83 offered both places as candidates and was routed, with 351 hold
buffers on SRAM inputs and 1,822 in all, and +14.5 ps of setup at SS and
+6.7 ps of hold at FF in sign-off's slack group. Every SRAM chose its pin
edge, because beside the driver the SRAM came about 10 ps later at FF for
the same arrival at SS, which is the wrong way for hold. Run 84 keeps the
pin edge alone, and the clock tree stage took 4 min 8 s in run 85, against 4
min 53 s in run 83 and 2 min 51 s in run 80. Its choices are those of run
83, with estimates that differ by up to 21 inputs short at the accumulator,
and its layout carries 388 and 1,813 hold buffers at +13.1 ps and +6.0 ps.
The cause of that difference was not traced.

The table gives each SRAM's choice, its inputs short of the 10 ps hold
margin at FF after the schedule, and its pin's arrival (SS / FF, ps), on
the estimates of the clock tree stage.

==================  ===================================  =====  =============  ===================================  =====  =============
SRAM                Run 80 feed and gate                 Short  Pin            Run 84 feed and gate                 Short  Pin
==================  ===================================  =====  =============  ===================================  =====  =============
u_accum_ram         2 above the nearest leaf's, ICGx5    266    249.5 / 161.9  writers' leaf, ICGx2                 147    216.4 / 129.0
u_feature_ram[0]    3 above the nearest leaf's, ICGx2    67     243.0 / 143.3  writers' leaf, ICGx2                 0      213.4 / 129.0
u_feature_ram[1]    3 above the nearest leaf's, ICGx2    30     252.1 / 148.5  3 above the nearest leaf's, ICGx4    0      222.0 / 136.9
u_turn_ram[0]       2 above the nearest leaf's, ICGx5    127    273.9 / 174.6  writers' leaf, ICGx2                 0      214.9 / 127.7
u_turn_ram[1]       2 above the nearest leaf's, ICGx5    138    281.7 / 181.8  writers' leaf, ICGx2                 0      211.3 / 125.3
u_dual_ram          3 above the nearest leaf's, ICGx5    74     259.3 / 160.3  writers' leaf, ICGx2                 58     221.8 / 133.6
u_template_bank[0]  3 above the nearest leaf's, ICGx5    51     259.5 / 156.6  writers' leaf, ICGx2                 8      217.1 / 129.2
u_template_bank[1]  3 above the nearest leaf's, ICGx4    52     283.3 / 172.9  writers' leaf, ICGx3                 0      211.4 / 131.9
u_template_bank[2]  writers' leaf, ICGx2                 4      242.5 / 147.8  writers' leaf, ICGx5                 2      217.2 / 143.0
u_template_bank[3]  writers' leaf, ICGx2                 5      241.2 / 146.6  writers' leaf, ICGx5                 1      217.3 / 142.9
all                                                      814                                                        216
==================  ===================================  =====  =============  ===================================  =====  =============

The accumulator and the dual-coefficient memory are still held by the
skew bound: one gate size larger put them at a spread of 71.4 and
73.3 ps. The others meet hold or stop within a few inputs of it.

3 Closing run (run 85)
======================

Run 85 is ``make signoff SIGNOFF_FLAGS=--record JOBS=8`` from a clean clone
of commit 4c41d1b with an empty build folder, in 76.6 minutes. Its DEF
equals that of run 84 (md5 73360f5e), and the committed views, written
from run 84, passed the rebuilt check. The sign-off run ended as follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 606 s
   PASS  bench        16 of 16 items passed, 1914 s
   PASS  slack        33 of 33 items passed, 2289 s
   PASS  gatesim      24 of 24 items passed, 3080 s
   PASS  ir           2 of 2 items passed, 3170 s
   OPEN  mutants      1 of 2 items passed, 3722 s
   PASS  drc          3 of 3 items passed, 3726 s
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutant bar is open on its ``tool:`` row with the survivors of release
1.6 (3, 6, 11, 15, 26, 97 and 98). Every own check passed, and so did the
hold and schedule reports and the timing correlation.

.. code-block:: text

   kcf hold: 388 on SRAM inputs (limit 1208), 1813 in all (limit 5491)
   kcf skew SS: 64.6 ps over 16041 sinks of clk (10 SRAMs), limit 80 ps; propagated clocks, parasitics kcf.spef
   kcf reset gates: 0 gates taken in SLVT
   timing correlation: PASS, no endpoint read more than 3 ps above sign-off

The figures below are those of the sign-off run and the own checks, with
``make reset-tree`` and ``make compare-views`` run afterwards on the files
of run 85.

=====================================  ====================  ====================
Figure                                 Run 80                Run 85
=====================================  ====================  ====================
latest register before the schedule,   294.1, 176.8 ps       258.2, 163.1 ps
SS and FF (estimate)
inputs short of hold after the         814                   216
schedule (estimate)
hold buffers, SRAM inputs and all      3,227, 4,870          388, 1,813
placed cells, cell area                86,523, 13,388 um2    83,311, 13,153 um2
SLVT share                             10.3%                 11.2%
setup SS, hold FF, both modes          +6.8, +5.8 ps         +13.1, +6.0 ps
worst setup path                       ``rst_n`` to          ``u_spectral``
                                       ``u_peak.u_gate``     (``t_re_q`` to
                                                             ``u_cross_im``)
reset's worst path, SS                 +6.8 ps               +44.9 ps
unit clock gates taken in SLVT         8                     0
skew SS, FF (own check)                72.9, 44.6 ps         64.6, 48.0 ps
SRAM offsets in timed slack, FF        not kept              +22.1 to +35.0 ps
hold from SRAM read data, FF           +150.7 ps             +139.9 ps
paths between the clocks, SS, FF       +21.9, +14.4 ps       +27.7, +15.9 ps
stall setup, hold, transition, SS      135.0, 126.3,         148.8, 161.6,
                                       161.2 ps              155.4 ps
logic power on the workload, TT        22.4 mW               22.7 mW
idle power, logic and SRAMs            3.47 mW               3.49 mW
static drop, VDD and VSS               1.25%, 1.25%          1.26%, 1.26%
frame and latency cycles               36,218, 12,356        36,218, 12,356
compare-views                          18 of 18              17 of 18, then
                                                             18 of 18
timing correlation, most above         +0.93, +1.18 ps       +0.78, +0.99 ps
sign-off, setup and hold
=====================================  ====================  ====================

The reset's worst path now ends at ``u_csr.rdata_q[19]``, and the unit
clock gate enables that it reaches keep at least 49.5 ps at SS
(``make reset-tree``), so the stage that takes such gates in SLVT swapped
none. Why the reset's margin grew by that much was not traced. The removal
of hold buffers took out 1,353 of 3,166 after routing, 123 of them on SRAM
inputs.

``make compare-views`` first failed one row of 18 on the files of run 85.

.. code-block:: text

   resets            FF      hold   -115.4        +148.8     33.3       15.6       +17.7  ...  FAIL    rst_n              s_axil_aresetn
   compare views: FAIL FF resets hold: view 33.3 ps, flat 15.6 ps, residual +17.7 ps beyond 8.8 ps

The resets group holds ``rst_n`` on ``clk`` and ``s_axil_aresetn`` on
``s_axil_aclk``. The comparison took the view's worst path before the
insertion was added and then added the insertion of that path's clock, so
it set ``rst_n`` in the view against ``s_axil_aresetn`` flat. Each port
alone agreed: ``rst_n`` read +3.4 ps above flat and ``s_axil_aresetn``
+1.5 ps, as the other inputs on their clocks did. Commit a512254 reports
the worst path of each clock and takes the view's worst after each
clock's insertion. The check then passed 18 of 18, with ``s_axil_aresetn``
on both sides at FF (+1.5 ps against 7.9 ps), and it failed, as it must,
on a copy of the FF view whose hold arcs of ``s_axil_aresetn`` were made
30 ps larger (residual -28.5 ps). On run 80 ``rst_n`` was the worst in both
timings, so the fault did not show.

``make eco-refusal`` on the layout of run 84, which equals that of run 85,
refused the twelve XOR gates near ``u_csr.irq_q`` as before: the third
lies 38.7 um away.

Not run on this layout: the release run (``--release``), whose bars allow
no open item and so would fail on the mutant bar, and the two rehearsals,
whose patches change the RTL and bench of commit 7eef1d6.
