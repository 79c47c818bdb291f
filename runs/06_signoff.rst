.. ===========================================================================
.. 06_signoff.rst : routed layout with the spacing rule, whole sign-off
.. ===========================================================================

==================================================
Run 6: routed layout and the first whole sign-off
==================================================

1 What was run
==============

``make layout`` with the clock rule of twice the spacing (run 5's fix),
rerunning the stages from the clock tree on, then ``make final-equiv`` and
one whole ``signoff run signoff/kcf.toml --out build/signoff/kcf -j 4`` on
the final DEF and GDS. A second run of the structure check alone
(``--only structure``) followed the new ``[[allow]]`` entries.

2 Layout
========

The following table gives the main figures of the layout. Skew counts every
sink of ``clk``, the ten SRAM clock pins included, as the spread of their
mean arrival on the flow's extracted parasitics.

=====================================  ================
Figure                                 Run 6
=====================================  ================
standard cells (no taps or fill)       95,267
SLVT share                             11.0%
cell area (um2)                        14,584
edges over adjusted capacity           8, all with free tracks
router violations                      0
wire length, global routes (um)        720,374
skew of clk at SS / FF (ps)            51.8 / 29.6
latest sink of clk                     ``u_template_bank[0]`` SRAM, 288.6 ps at SS
=====================================  ================

3 Sign-off
==========

The sign-off timing, with parasitics extracted afresh for each corner, had
written its reports before the run was stopped. Their worst slacks in ps
are given below. Setup is given at SS in the functional mode alone, because
the run ended before it had gathered the other setup figures.

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      12.6    15.3
func    TT              10.4
func    FF              3.5
shift   SS              15.3
shift   FF              3.5
======  ======  ======  ======

The run was stopped after 47 minutes, because the RTL of the output unit
had changed under it (commit ad4b7c4) and the layout was built again (run
7). The checks that had ended by then are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 43 s
   FAIL  structure    4 of 6 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 1167 s
   PASS  grid         7 of 7 items passed, 1242 s
   PASS  lvs          7 of 7 items passed, 1304 s
   PASS  placement    4 of 4 items passed, 1733 s

Structure failed on four outputs that are tied (``bresp`` and ``rresp``,
always OKAY) and 26 inputs that the interface ignores (``awprot``,
``arprot``, address bits 1 and 0, and ``wdata[31:16]``). They are listed
under ``[[allow]]`` with those reasons, and the structure check then passed
alone.

The DRC deck runs on 141 windows of the die, one at a time beside the other
checks. The first six windows held markers of rules that stock blocks do
not break.

========================  =======  ==========================================
Rule                      Markers  Place
========================  =======  ==========================================
M6.W.2                    24       M6 pads of the M5 to M8 via stacks
GCUT.AUX.1                35       standard-cell rows
M2.A.1                    1        standard-cell rows
V1.M2.EN.2                1        standard-cell rows
========================  =======  ==========================================

The deck's category without a name holds M1.S.2 (473 markers), which stock
blocks break too, as they do the via-width rules under the straps.

The M6.W.2 markers are 54 nm by 1.536 um, under the M8 straps. M6 may be
at most 640 nm wide across its direction, and pdngen draws the M6 pad of
each M5 to M8 stack as tall as the 1.6 um strap. The fix is in the grid
script (narrower M8 straps, or M6 stripes under them), which reruns the
flow from the floorplan.

4 Not checked
=============

The run was stopped before DRC had passed over the remaining 135 windows,
so power, drop, clocks, electrical, crossings, the bench on the netlists and
the project checks have no verdict from it. The causes of the
GCUT.AUX.1, M2.A.1 and V1.M2.EN.2 markers were not traced.
