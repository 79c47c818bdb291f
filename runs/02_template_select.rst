.. ===========================================================================
.. 02_template_select.rst : placement after the template select fix
.. ===========================================================================

====================================================
Run 2: placement after the template select fix
====================================================

1 What was run
==============

``make place`` at commit b94871c, the same flow as run 1 with the spectral
unit's select moved behind the SECDED encoders.

2 Result
========

The following table compares the two runs.

=========================  =========  =========
Figure                     Run 1      Run 2
=========================  =========  =========
cells after synthesis      76,846     77,130
SLVT share                 6.6%       7.4%
WNS at SS (ps)             -91.0      -6.4
TNS at SS (ps)             -182.1     -16.0
cell area placed (um2)     12,641     12,686
starting utilization       54.0%      53.9%
die (um)                   366.1 x    366.7 x
                           183.1      183.3
=========================  =========  =========

The worst setup slack is within 1% of the period, inside the 5% (42 ps)
that the trial netlist allows before the clock tree and repair. The worst
hold slack, with ideal clocks, is -15.4 ps into the write data of
``u_turn_ram[0]``, whose Liberty asks for 50 ps of hold; hold repair after
the clock tree is expected to close it. The target check passed: outline,
utilization, halos, macro orientations and pin channels, pin sides, M9
supply pins, the top routing layer M7, and 17 chains (sixteen of 1,056 to
1,064 flops on ``clk``, one of 202 on ``s_axil_aclk``).

3 Not checked
=============

Global routing, the clock tree and sign-off timing were not run.
