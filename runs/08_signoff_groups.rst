.. ===========================================================================
.. 08_signoff_groups.rst : sign-off groups on the final layout, DRC aside
.. ===========================================================================

===================================================
Run 8: sign-off groups on the final layout
===================================================

1 What was run
==============

The final layout of run 7 was judged by ``signoff run signoff/kcf.toml
--only routing,lvs,power,ir,clocks,corners,parasitics,macros,sdc,constrained,exceptions,goals,rtl,gatesim``
(commit 3b78514, RTL of a38ac0f), leaving out DRC, whose deck takes over
an hour and a half at this size, and the groups that run 6 and CI had
already judged.

2 Result
========

The verdict of each group is given below.

===========  ========  =====================================================
Group        Verdict   Figures and notes
===========  ========  =====================================================
routing      pass      0 router violations, wire length 562,800 um
lvs          pass      no opens, shorts or unlabelled ports
power        pass      126.1 mW on the workload, 73.9 mW of it in the macros
ir           pass      1.39% (9.7 mV) at the assumed feed points
clocks       pass      skew 27.9 ps, clock-pin slew 28.8 ps at TT
corners      pass      one set of RC rules for the slow and fast corner
parasitics   pass
macros       pass
rtl          pass      final netlist against the RTL
gatesim      pass      24 of 24 runs on the synthesized and final netlists
constrained  pass
exceptions   pass
sdc          open      the shift-mode delays of the functional ports
goals        fail      the bench did not run in this call, so the two
                       cycle figures were missing
===========  ========  =====================================================

The goals failure belongs to the choice of groups: the bench figures come
from the bench runs, which CI judges (36,218 and 12,356 cycles). The drop
of 1.39% rests on the feed points of ``[power]`` in the configuration, which
assume that the SoC grid crosses every M9 pin on straps 40 um apart, so it
is an estimate until the SoC grid is known. The flow's own analysis without
the workload had read 9% (run 7).

3 Not checked
=============

DRC did not run in this call. Its open rules stand in ``signoff/pending``
from run 6.
