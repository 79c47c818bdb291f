.. ===========================================================================
.. 04_clock_tree.rst : first clock tree with the SRAMs on its leaves
.. ===========================================================================

=================================================
Run 4: first clock tree with the SRAMs on leaves
=================================================

1 What was run
==============

``make cts`` on the placement of run 2. The SRAM clock pins were taken off
``clk`` before the tree was built and each was then joined to the leaf net
of ``clk`` whose buffer stood nearest to it. The tree was bounded to 60 ps
of skew, and timing was repaired at both corners after the constraints were
read again.

2 Result
========

The tree itself was balanced, but the SRAMs came out late and the register
clock came out early. The tree builder reported the following trees.

.. code-block:: text

   [INFO CTS-0901]  Latency 277.9 - 293.1 ps, skew 15.2 ps, largest slew at a register 33.0 ps
   [INFO CTS-0901]  Latency 87.2 - 88.2 ps, skew 1.0 ps, largest slew at a register 25.1 ps

After the SRAMs were joined, the skew report of ``clk`` read as follows.

.. code-block:: text

    239.30 source latency u_spectral.tb_wdata[138]$_DFF_P_/CLK ^
   -484.17 target latency u_template_bank[3].u_sram.g_2048x39.u_macro/clk ^
   -242.80 hold skew

Repair then left WNS at -86.1 ps and TNS at -11,452.7 ps at SS.

3 Diagnosis
===========

An SRAM clock pin loads 25 fF, about as much as fifty flops, and three
template banks had landed on the same leaf, 40 to 89 um from its buffer.
Those leaves arrived about 190 ps after the rest of the tree, so every read
path out of the SRAMs started late. Separately, ``s_axil_aclk`` clocks only
202 registers, so its tree was 200 ps shorter than that of ``clk``, and
every path between the two clocks carried that skew.

4 Fix
=====

Each SRAM clock pin now gets a buffer of its own, of the same cell as the
nearest leaf buffer and fed from the same net, placed just outside the
macro's pin edge. The SRAM then sits at the depth of the registers. The
root of ``s_axil_aclk`` gets BUFx4 cells, one at a time, until its mean
arrival at SS is within 12 ps of that of ``clk``. The tree is evened out
once more after both changes (``repair_clock_tree -max_skew 60``).

The following table compares the tree step before and after the fix.

===========================================  =========  =========
Figure                                       Run 4      Run 5
===========================================  =========  =========
skew of clk, macros included (ps)            100.3      66.9
register clock ahead of clk (ps)             190.7      5.4
buffers on the register clock root           0          8
WNS at SS after repair (ps)                  -86.1      -2.8
TNS at SS after repair (ps)                  -11,452.7  -2.8
worst hold slack after repair (ps)           1.5        5.3
===========================================  =========  =========

5 Not checked
=============

The skews above are the tree builder's estimates on placement parasitics.
The skew of run 4 comes from a second attempt, with one SRAM a leaf and the
tree evened out, which still read 100.3 ps and then stopped on a report
that named no corner (STA-0103) before repair.
