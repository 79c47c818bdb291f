.. ===========================================================================
.. 11_sram_clock_buffers.rst : SRAM clock buffers, whole sign-off
.. ===========================================================================

=================================================
Run 11: SRAM clock buffers and a whole sign-off
=================================================

1 Cause
=======

Run 10 passed its skew limit, but the skew of ``clk`` over all sinks, the
SRAM clock pins included, had risen from 34.0 ps (run 7) to 67.4 ps at SS.
The latest sink was a template bank's clock pin. The clock paths of the four
banks differ only in their last buffer:

.. code-block:: text

   clkbuf_7_40__f_clk/Y (BUFx2_ASAP7_75t_L)     1041.6
   clkbuf_sram4881/Y    (BUFx2_ASAP7_75t_SL)    67.7   1109.3   u_template_bank[0] clk
   clkbuf_7_37__f_clk/Y (BUFx4f_ASAP7_75t_SL)   1046.6
   clkbuf_sram4882/Y    (BUFx12_ASAP7_75t_SL)   38.4   1085.0   u_template_bank[1] clk
   clkbuf_sram4883/Y    (BUFx2_ASAP7_75t_SL)    74.5   1121.1   u_template_bank[2] clk

The tree step gave each SRAM clock pin a buffer of the same cell as the leaf
buffer nearest to it. Where that leaf was a BUFx2 with a few flops, the
copy drove the 25 fF of the macro pin in about 70 ps, against 38 ps for a
BUFx12.

2 Fix
=====

Every SRAM clock buffer is now a BUFx12f, sized for the macro pin
(``flow/cts_post.tcl``, commit d129462). The flow was run again from the
clock tree. Two builds of the same commit, on six and on four threads,
wrote the same DEF and netlist.

3 Sign-off
==========

``signoff run signoff/kcf.toml --out build/signoff/kcf -j 4 --record``
on the new layout took 92 minutes beside another sign-off run and a CI run.
Every check passed, and the shift-mode port delays stayed open as listed in
``signoff/pending``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5531 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kcf (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second whole run on the same layout, without ``--record``, gave the same
verdict with the record check passed (16 of 16 figures within 2% of
``runs/signoff.csv``), in 79 minutes with ``-j 4``.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

The table compares the main figures with run 10. Skew, stall and the
SLVT share come from ``make -k own-checks``, the rest from sign-off.

======================================  ==================  ==================
Figure                                  Run 10              Run 11
======================================  ==================  ==================
setup slack, SS, func                   +4.9 ps             +18.0 ps
hold slack, FF, func and shift          +9.7 ps             +9.7 ps
skew of clk with the SRAM pins, SS      67.4 ps             46.8 ps
skew of clk with the SRAM pins, FF      44.4 ps             37.6 ps
clock skew of the registers             34.8 ps             32.9 ps
port register skew, clk at SS           20.9 ps             18.2 ps
stall setup at SS, hold at FF           +188.5, +78.5 ps    +223.6, +53.8 ps
static IR drop, VDD / VSS               1.72% / 1.33%       1.64% / 1.54%
power on the workload, TT               125.9 mW            125.9 mW
placed cells                            99,386              100,495
cell area                               14,596 um2          14,698 um2
SLVT share                              10.5%               11.6%
wire length                             560,435 um          559,914 um
DRC markers beyond the stock rules      0                   0
router violations                       0                   0
final netlist proof                     36 s                43 s
======================================  ==================  ==================

The repair on routed wires found 8 hold misses in place of 35, and added
1,270 buffers. The layout holds 1,109 more cells than run 10, and 1.1
points more SLVT; which repair step added them was not traced.

4 Not checked
=============

The draw of DRC windows covers 141 of the die's 703. The flow writes the
same netlist and DEF for a given commit, but the GDS carries the time of
its writing, so two builds differ in its header.
