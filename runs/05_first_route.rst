.. ===========================================================================
.. 05_first_route.rst : first routed layout and the clock wire rule
.. ===========================================================================

================================================
Run 5: first routed layout and the clock rule
================================================

1 What was run
==============

``make layout`` with the clock tree of run 4's fix, from the placement of
run 2 to the GDS, and then ``signoff run --only slack,electrical`` on the
final DEF. The clock nets carried a rule of twice the width and twice the
spacing on M5 to M7, the clock layers of the router.

2 Result
========

Global routing left no edge over its real capacity. The congestion report
named 13 edges over the adjusted capacity, the tightest at (160.7, 66.1)
um, between the lanes and the spectral unit.

.. code-block:: text

   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (160.7, 66.1) (163.0, 68.4) um: 95% of what detailed routing can fill

Repair on the global routes found 1,142 hold ends within the 10 ps margin,
the worst a scan input of the twiddle unit, and added 3,414 hold buffers. Setup was met. The
router finished with no violation, and both sign-off groups passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 483 s
   PASS  slack        36 of 36 items passed, 485 s
   figures: period_ns=0.842 setup_slack_ns=0.028077 hold_slack_ns=0.004443

The router kept little of the clock rule, though.

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M5 M6 M7 keep the least width and are written as taper,
   without the rule's spacing, since the cuts under them have to be as wide as the metal
   [INFO DRT-9922] 14165 um of the wire of nets with a non-default rule are written as TAPER.

3 Diagnosis and fix
===================

The vias from M4 to M7 cannot widen with a doubled wire, so the router drew
about half of the clock wiring at the least width and without the extra
spacing. The rule now doubles the spacing alone, which the router can keep.
Run 6 has the result.

=================================  =========  =========
Figure                             Run 5      Run 6
=================================  =========  =========
clock wire drawn as taper (um)     14,165     2,045
edges over adjusted capacity       13         8
hold buffers at global route       3,414      2,844
router violations                  0          0
worst setup slack, flow (ps)       17.5       15.3
=================================  =========  =========

4 Not checked
=============

The flow's own final timing reads one extracted corner. Only sign-off's
timing counts both corners with their own parasitics.
