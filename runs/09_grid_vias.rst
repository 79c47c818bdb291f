.. ===========================================================================
.. 09_grid_vias.rst : grid via stacks, hold between the clocks
.. ===========================================================================

==================================================
Run 9: grid via stacks and hold between the clocks
==================================================

1 Cause
=======

The DRC windows of runs 6 and 7 held markers of six rules that stock
blocks do not break. Counting only the markers that touch a window itself,
as the sign-off command does, left two rules: M6.W.2 in all seven windows
and V7.M7.EN.1 in the window at x 228 to 238 um, y 39 to 48 um of run 7.
Both lie in the M5 to M8 via stacks of the grid.

.. code-block:: text

   M6.W.2      4   Max. vertical width of M6 : 640nm
   V7.M7.EN.1  2   Min. enclosure of V7 by M7 on at least two opposite sides : 11nm

pdngen drew each stack with as many cut rows as the 1.6 um M8 strap holds,
so its M6 pad was 1.536 um tall, across the direction of M6. The
GCUT.AUX.1, M2.A.1 and V1.M2.EN.2 markers of run 6 all lay in the 0.6 um
margin that the command adds around each window, where a cell's gate cut
is kept without the gate beside it. They do not count.

2 Fix
=====

``add_pdn_connect -layers {M5 M8}`` got ``-max_rows 6``. Each stack now has
six rows of cuts, and its M6 and M7 pads are 0.444 um tall. The deck, run
on the same window of the new GDS and on three others (over a template
bank, at the north pins and in the lanes), found no marker of a rule
outside the stock set in the windows themselves.

3 Hold between the clocks
=========================

The layout with the new grid met setup, but sign-off's hold failed at every
corner (``signoff run --only slack,electrical``):

.. code-block:: text

   fail hold/func/FF: -0.010136 ns (at least 0), u_csr.u_core.request_ack[3]$_SDFF_PP0_/QN
        to u_csr.request_toggle[3]$_SDFF_PP0_/D; 4 of 35479 endpoints miss

Every failing path runs from ``clk`` to ``s_axil_aclk``, with the 28 ps of
hold uncertainty between the clocks. At SS the launching register sees
``clk`` at 239 ps and the capturing one sees ``s_axil_aclk`` at 308 ps. On
the flow's own extraction the register clock is 33 ps later than ``clk``
at the core side of the register interface, where the tree step had left it
11 ps later on placement estimates. The flow's repair after global routing
had left these paths met with its 10 ps margin, so detailed routing of the
clock wires (twice the spacing, M5 to M7, with via stacks to every pin)
cost them about 20 ps.

The tree step now balances the register clock to the mean arrival of
``clk`` at the core side of the register interface (``u_csr``), as the
specification asks, rather than at all sinks. On placement estimates the
two means lie within 0.2 ps, so the step placed the same nine delay buffers.
The misses were then mended by a repair on the extracted routed wires, in
the router stage before fill (run 10).

4 Figures
=========

The table gives the figures of the two layouts that this run compared, from
the flow's reports and from ``signoff run --only slack,electrical``.

======================================  ==========  ==========
Figure                                  Run 7       Run 9
======================================  ==========  ==========
sign-off setup slack, SS (ps)           +14.5       +15.5
sign-off hold slack, FF (ps)            +6.2        -10.1
hold endpoints that miss                0           4
router violations                       0           0
======================================  ==========  ==========
