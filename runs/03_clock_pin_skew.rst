.. ===========================================================================
.. 03_clock_pin_skew.rst : paths between the clocks with the pin skew
.. ===========================================================================

================================================
Run 3: paths between the two clocks, pin skew
================================================

1 What was run
==============

The placed design of run 2 (commit b94871c) was timed with the functional
constraints, which add the 20 ps of pin skew that the integration notes
allow to the uncertainty of every path between ``clk`` and ``s_axil_aclk``
(45 ps setup, 28 ps hold, both directions). Clocks are ideal and only the SS
views were loaded, so the hold figures are indicative until the clock tree
and the fast corner are in.

2 Result
========

The worst path in each direction is given below.

==========================  =========  ==============================================
Direction and check         Slack      Path
==========================  =========  ==============================================
clk to s_axil_aclk, setup   +54.4 ps   rst_n to u_csr.rdata_q[20]
s_axil_aclk to clk, setup   +114.6 ps  u_csr.register_reset_n to a core-side counter
clk to s_axil_aclk, hold    +45.9 ps   u_csr.u_core.record_hold[17] to u_csr.peak_q[17]
s_axil_aclk to clk, hold    +55.8 ps   u_csr.register_tick to u_csr.u_core.tick_q
==========================  =========  ==============================================

.. code-block:: text

   Startpoint: u_csr.u_core.record_hold[17]$_DFFE_PP_
   Endpoint: u_csr.peak_q[17]$_SDFFE_PP0P_
     28.00   28.00   inter-clock uncertainty
             45.89   slack (MET)

3 Not checked
=============

The same paths after the clock tree, with propagated clocks at SS and FF,
are judged by the sign-off timing of the routed layout.
