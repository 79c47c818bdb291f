.. ===========================================================================
.. integration.rst : what the SoC provides to the kcf macro
.. ===========================================================================

========================================
Gibbons-KCF tracker: integration notes
========================================

1 Clocks
========

The SoC provides ``clk`` at 1.188 GHz and ``s_axil_aclk`` at 594 MHz,
divided from it, with the rising edges of ``s_axil_aclk`` on every other
rising edge of ``clk``. The skew between the two pins must not exceed
20 ps in either direction at any corner. The block's constraints add this
skew to the uncertainty of every path between the two clocks, so a larger
skew can break hold on those paths, which no clock frequency mends. In scan
shift both clocks run in phase at 200 MHz.

2 Resets
========

Both resets are synchronous and active low, with the minimum lengths of the
interface specification (section 6). ``rst_n`` is also the reset of both
stream interfaces, so the patch fetcher's master port and the gimbal
controller's slave port must be reset with it. A response that a core reset
cuts short is not completed, and ``m_axis_tuser`` marks the first beat of
the next response.

3 Streams
=========

The patch fetcher sends each training window once the peak record of the
detection window has left, cut at the position that the record gives. The
block answers every detection window with a peak record, also when it
refuses the window, so the fetcher can always wait for one.

4 Power
=======

The block's supply pins VDD and VSS are straps on M9, 1.6 um wide at a
pitch of 10.8 um for each rail. The static IR drop of the block is held at
2% per rail with the SoC grid joined at the M9 pins. Until the SoC grid is
fixed, sign-off assumes east-west SoC straps above M9, 40 um apart and
centred on the die, that join every M9 pin where they cross it (five
points on each pin).
A coarser SoC grid raises the drop, so the SoC grid must join each M9 pin
at least as often. The drop counts the SRAM power figures in the following
table.

==================  =====  ========
Macro               Count  mW each
==================  =====  ========
fakeram7_2048x39    4      4.0
fakeram7_256x256    1      6.0
fakeram_256x128     4      4.0
fakeram_256x64      1      2.5
==================  =====  ========

5 Views
=======

``make handoff`` writes the hand-off views of the routed layout into
``build/handoff``, as the following table lists.

==========================  ======================================================
File                        Contents
==========================  ======================================================
``kcf.gds``                 layout, with the SRAM macros as empty cells of their
                            names, to be merged with the SRAM layouts
``kcf.lef``                 abstract, pins on M4 (east and west) and M5 (north),
                            supply pins on M9, M1 to M9 obstructed over the die
``kcf.v``                   gate-level netlist of the routed layout
``kcf.spef``                parasitics extracted from the routed layout
``kcf_SS.lib``              timing view at SS, 0.63 V, 100 C
``kcf_TT.lib``              timing view at TT
``kcf_FF.lib``              timing view at FF
``kcf_func.sdc``            functional constraints
``kcf_shift.sdc``           scan shift constraints
``kcf_sram_power.csv``      SRAM power figures used for the static IR drop
==========================  ======================================================

Each timing view is written in a session that loads one corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The views are written from
the functional constraints without their driving cells, so that no input
driver is counted into the arcs. The Liberty of the SRAM macros is typical
only, so the block's timing includes a 10% derate on them, and figures that
rest on them are estimates.
