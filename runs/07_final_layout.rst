.. ===========================================================================
.. 07_final_layout.rst : layout of the current RTL, sign-off timing
.. ===========================================================================

=================================================
Run 7: layout of the current RTL and its timing
=================================================

1 What was run
==============

The output unit's RTL now resets TLAST and TUSER of its head entry, so
synthesis, placement and every later stage ran again with ``make layout``.
The stamps of the stages' scripts were unchanged, so only the new netlist
restarted the flow. Then ``make final-equiv``, ``signoff run --only
slack,electrical`` and a whole sign-off run followed on the new final DEF
and GDS.

2 Result
========

The flow took three and a half minutes from the RTL to the GDS on eight
threads. The following table compares the layout with run 6.

=====================================  ============  ============
Figure                                 Run 6         Run 7
=====================================  ============  ============
cells after synthesis                  77,130        77,187
standard cells in the final netlist    95,267        96,083
SLVT share                             11.0%         9.7%
cell area (um2)                        14,584        14,682
edges over adjusted capacity           8             20
router violations                      0             0
clock wire drawn as taper (um)         2,045         1,610
skew of clk at SS / FF (ps)            51.8 / 29.6   33.4 / 30.9
=====================================  ============  ============

Every edge that the global router named still had free tracks, and the
tightest spot, at (57.0, 79.8) um, was at 96% of what detailed routing can
fill. The skew counts all 17,028 sinks of ``clk``, the ten SRAM clock pins
included.

Sign-off's timing gave the following worst slacks in ps, with parasitics
extracted for each corner.

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      14.5    19.7
func    TT      76.8    12.3
func    FF      91.6    6.2
shift   SS      882.2   19.7
shift   TT      908.8   12.3
shift   FF      923.6   6.2
======  ======  ======  ======

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 545 s
   PASS  slack        36 of 36 items passed, 547 s
   figures: period_ns=0.842 setup_slack_ns=0.014547 hold_slack_ns=0.006179

The worst setup path lies in the eighth-turn rotation of lane 0, stage 2
(``operand_im_q[3]`` to ``scaled_im_q[31]``). The worst hold path runs from
the input skid buffer into the feature unit. The final netlist was proved
equal to the RTL in 50 seconds.

The whole sign-off run on this layout had given these verdicts after 30
minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 559 s
   PASS  crossings    2 of 2 items passed, 580 s
   PASS  grid         7 of 7 items passed, 671 s
   PASS  placement    4 of 4 items passed, 1660 s

3 Not checked
=============

The whole sign-off run on this layout had not ended when this record was
written, so DRC, LVS, routing, power, drop, clocks and the bench on the
netlists have no verdict on it yet. The grid is that of run 6, so its M6.W.2 markers stand here too.

The flow's own drop analysis, without a workload, at SS and with every M9
pin fed, read far over the 2% limit.

.. code-block:: text

   Net              : VDD
   Total power      : 3.36e-01 W
   Worstcase IR drop: 5.67e-02 V
   Percentage drop  : 9.01 %

Sign-off judges the drop at the workload's power and at the feed points of
the SoC grid, and had not reached that check.
