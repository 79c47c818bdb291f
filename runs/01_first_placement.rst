.. ===========================================================================
.. 01_first_placement.rst : first synthesis and placement of the full design
.. ===========================================================================

=====================================================
Run 1: first synthesis and placement, lane count
=====================================================

1 What was run
==============

The full-size RTL at commit 02053e7 was synthesized at the slow corner and
placed on the designed floorplan with ``make place``: the 2:1 outline at 54%
starting utilization, the ten macros as the specification places them,
scan flops swapped in after the floorplan, 17 chains stitched after the first
global placement, then global and detailed placement.

2 Cell count and lane count
===========================

Synthesis gave 76,846 cells with ``LANES`` = 2 (6.6% SLVT). A lane alone
synthesizes to about 12,500 cells (its delay lines hold 1,054 flops and every
stage has a complex multiplier in four register stages), against the 9,000
of the plan's estimate, and the spectral and kernel units to about 29,500.
Four lanes would add at least two more lanes, about 25,000 cells, and the
template ports would still bind the update at two bins per cycle. ``LANES``
stays at 2, which is the nearer of the two counts to the 50,000-cell
estimate (77,000 against more than 100,000). Both are below the
specification's ceiling of 100,000 cells.

3 Result
========

The placed design missed by 91 ps on two endpoints only:

.. code-block:: text

   Startpoint: u_spectral.init$_DFF_P_
   Endpoint: u_spectral.tb_wdata[77]$_DFF_P_
     rebuffer4252/Y (INVx2_ASAP7_75t_L)        70.23  196.18
     _111877_/Y (AO32x1_ASAP7_75t_L)          117.15  321.48
     ...
     _135280_/SN (FAx1_ASAP7_75t_L)            55.11  869.67
                                                     -91.03   slack (VIOLATED)

The next endpoint had +5.7 ps. The initialising-frame flag fans out to the
select of 64 template data bits, and the SECDED parity trees came after that
select in the same cycle.

4 Fix
=====

Both template sources (the window bins of an initialising frame and the
interpolated bins of an update) are now encoded from their own registers, and
the frame mode selects between the two codewords. Run 2 has the result.

5 Not checked
=============

Hold, routing congestion and the clock tree were not run at this stage.
