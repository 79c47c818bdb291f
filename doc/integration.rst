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

The block's supply pins VDD and VSS are straps on M9. The static IR drop of
the block is held at 2% per rail with the SoC grid joined at the M9 pins,
counting the SRAM power figures in the following table.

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

The hand-off views are the GDS, the LEF abstract, the gate-level netlist,
the Liberty timing views at the slow and fast corners, the SPEF and the
constraints by mode (``constraints/``). ``make layout`` writes the GDS, the
netlist and the SPEF of the routed layout into ``build/flow/final``; the LEF
abstract and the Liberty views of the block are not built yet. The Liberty
of the SRAM macros is typical only, so the block's timing includes a 10%
derate on them, and figures that rest on them are estimates.
