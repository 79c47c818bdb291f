.. ===========================================================================
.. README.rst : layout and sign-off runs of the kcf block
.. ===========================================================================

==========
Run table
==========

Every run that decided something is listed below, failed ones too. Slacks
are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for
hold, with 5% derates and the specification's uncertainty. Before the clock
tree, clocks are ideal and hold is only indicative. "n/r" means that the
stage was not reached by that run, and "n/k" that the figure was not
kept.

=====  ========  ==================  =========  =========  ========  ========  ===  ============  ==========================
Run    Commit    Stage reached       WNS (ps)   TNS (ps)   Hold      Overflow  DRC  Cell area     Record
                                                           (ps)                     (um2)
=====  ========  ==================  =========  =========  ========  ========  ===  ============  ==========================
1      02053e7   detailed placement  -91.0      -182.1     -15.4     n/r       n/r  12,641        `01_first_placement.rst`_
2      b94871c   detailed placement  -6.4       -16.0      -15.4     n/r       n/r  12,686        `02_template_select.rst`_
3      b94871c   detailed placement  +54.4      0          +45.9     n/r       n/r  12,686        `03_clock_pin_skew.rst`_
4      860d709   clock tree          -86.1      -11,452.7  +1.5      n/r       n/r  13,431        `04_clock_tree.rst`_
5      860d709   GDS                 +28.1      0          +4.4      0         0    14,589        `05_first_route.rst`_
6      860d709   GDS, sign-off       +12.6      0          +3.5      0         0    14,584        `06_signoff.rst`_
7      a38ac0f   GDS, sign-off       +14.5      0          +6.2      0         0    14,682        `07_final_layout.rst`_
8      a38ac0f   sign-off groups     +14.5      0          +6.2      0         0    14,682        `08_signoff_groups.rst`_
9      a38ac0f   GDS, slack only     +15.5      0          -10.1     0         0    n/k           `09_grid_vias.rst`_
10     a38ac0f   GDS, sign-off       +4.9       0          +9.7      0         0    14,596        `10_routed_repair.rst`_
11     a38ac0f   GDS, sign-off       +18.0      0          +9.7      0         0    14,698        `11_sram_clock_buffers.rst`_
12     a38ac0f   GDS, sign-off       +11.9      0          +10.5     0         0    13,898        `12_scan_restitch.rst`_
13     a38ac0f   release sign-off    +11.9      0          +10.5     0         0    13,898        `13_release.rst`_
14     a38ac0f   GDS, power only     n/k        n/k        n/k       n/k       n/k  n/k           `14_power_recovery.rst`_
15     52cfa2b   GDS, power only     n/k        n/k        n/k       n/k       n/k  n/k           `14_power_recovery.rst`_
16     38d181f   GDS, slack, power   -1.7       -1.7       +10.3     n/k       n/k  n/k           `14_power_recovery.rst`_
17     38d181f   GDS, slack, power   -5.1       -6.6       +10.2     n/k       n/k  n/k           `14_power_recovery.rst`_
18     38d181f   GDS, flow only      -17.2      -17.2      +5.6      n/k       n/k  n/k           `14_power_recovery.rst`_
19     38d181f   GDS, flow only      +2.2       0          +10.4     n/k       n/k  n/k           `14_power_recovery.rst`_
20     38d181f   GDS, slack, power   +10.1      0          +9.8      n/k       n/k  n/k           `14_power_recovery.rst`_
21     38d181f   GDS, sign-off       +10.1      0          +9.8      0         0    13,859        `21_release_1_1.rst`_
22     38d181f   release sign-off    +10.1      0          +9.8      0         0    13,859        `21_release_1_1.rst`_
23     38d181f   GDS, sign-off       +11.7      0          +10.2     0         0    13,820        `23_release_1_2.rst`_
24     38d181f   release sign-off    +11.7      0          +10.2     0         0    13,820        `23_release_1_2.rst`_
25     38d181f   mutants only        n/r        n/r        n/r       n/r       n/r  n/r           `25_release_1_3.rst`_
26     38d181f   GDS, drop only      +11.9      0          n/k       0         0    n/k           `25_release_1_3.rst`_
27     38d181f   GDS, drop only      -11.9      n/k        n/k       n/k       0    n/k           `25_release_1_3.rst`_
28     38d181f   GDS, drop only      +7.0       0          n/k       0         0    n/k           `25_release_1_3.rst`_
29     38d181f   GDS, flow only      +12.1      0          n/k       0         0    n/k           `25_release_1_3.rst`_
30     38d181f   GDS, slack only     +16.1      0          +9.7      0         0    13,670        `25_release_1_3.rst`_
31     38d181f   GDS, sign-off       +16.1      0          +9.7      0         0    13,670        `25_release_1_3.rst`_
32     38d181f   release sign-off    +16.1      0          +9.7      0         0    13,670        `25_release_1_3.rst`_
33     cd4f667   bench only          n/r        n/r        n/r       n/r       n/r  n/r           `33_release_1_4.rst`_
34     cd4f667   mutants only        n/r        n/r        n/r       n/r       n/r  n/r           `33_release_1_4.rst`_
35     cd4f667   GDS, slack only     +6.2       0          +10.2     n/k       n/k  n/k           `33_release_1_4.rst`_
36     cd4f667   clock tree          -231.0     n/k        n/k       n/r       n/r  n/k           `33_release_1_4.rst`_
37     cd4f667   GDS, slack only     +15.3      0          +10.7     15        0    13,324        `33_release_1_4.rst`_
38     cd4f667   GDS, flow only      -17.2      -82.0      +10.6     n/k       n/k  n/k           `33_release_1_4.rst`_
39     cd4f667   GDS, slack only     +15.1      0          +9.1      n/k       n/k  n/k           `33_release_1_4.rst`_
40     cd4f667   GDS, slack only     +11.9      0          +10.1     n/k       n/k  n/k           `33_release_1_4.rst`_
41     cd4f667   GDS, sign-off       +15.3      0          +10.7     15        0    13,324        `33_release_1_4.rst`_
42     cd4f667   release sign-off    +15.3      0          +10.7     15        0    13,324        `33_release_1_4.rst`_
43     cd4f667   GDS, views only     +6.8       n/k        +10.6     n/k       n/k  n/k           `33_release_1_4.rst`_
44     cd4f667   GDS, slack only     +13.0      0          +10.2     n/k       n/k  n/k           `44_release_1_5.rst`_
45     cd4f667   GDS, own checks     n/k        n/k        n/k       n/k       0    n/k           `44_release_1_5.rst`_
46     cd4f667   GDS, own checks     n/k        n/k        n/k       n/k       n/k  n/k           `44_release_1_5.rst`_
47     cd4f667   GDS, own checks     n/k        n/k        n/k       n/k       0    n/k           `44_release_1_5.rst`_
48     cd4f667   GDS, slack only     +12.2      0          +9.3      5         0    12,917        `44_release_1_5.rst`_
49     cd4f667   GDS, own checks     n/k        n/k        n/k       n/k       0    n/k           `44_release_1_5.rst`_
50     aea1b1c   GDS, sign-off       +12.2      0          +9.3      5         0    12,917        `44_release_1_5.rst`_
51     1a362e1   release sign-off    +12.2      0          +9.3      5         0    12,917        `44_release_1_5.rst`_
52     cd4f667   detailed route,     -78.5      n/k        -1.2      n/k       n/k  n/k           `52_release_1_6.rst`_
                 refused
53     cd4f667   GDS, slack only     +19.6      0          +6.2      n/k       0    n/k           `52_release_1_6.rst`_
54     cd4f667   GDS, slack only     +11.6      0          +6.6      n/k       0    n/k           `52_release_1_6.rst`_
55     cd4f667   detailed route,     -24.6      n/k        +6.9      n/k       n/k  n/k           `52_release_1_6.rst`_
                 stopped
56     ac1d4fa   GDS, own skew       n/k        n/k        n/k       n/k       0    n/k           `52_release_1_6.rst`_
                 check failed
57     cd4f667   GDS, slack only     +9.2       0          +7.0      2         0    12,868        `52_release_1_6.rst`_
58     280f62f   GDS, sign-off       +9.2       0          +7.0      2         0    12,868        `52_release_1_6.rst`_
59     6b7619a   release sign-off    +9.2       0          +7.0      2         0    12,868        `52_release_1_6.rst`_
60     ad4a2f9   GDS, slack only     +11.2      0          +6.8      n/k       0    n/k           `60_release_1_7.rst`_
61     b9fe479   GDS, flow only      n/k        n/k        n/k       n/k       0    n/k           `60_release_1_7.rst`_
62     b9fe479   clock tree          n/k        n/k        n/k       n/r       n/r  n/k           `60_release_1_7.rst`_
63     trial     clock tree          n/k        n/k        n/k       n/r       n/r  n/k           `60_release_1_7.rst`_
64     trial     GDS, flow only      n/k        n/k        n/k       n/k       0    n/k           `60_release_1_7.rst`_
65     b9fe479   GDS, slack only     +3.6       0          +6.0      29        0    13,009        `60_release_1_7.rst`_
66     604b6af   ECO route trial     n/r        n/r        n/r       n/r       0    n/k           `60_release_1_7.rst`_
67     432d69a   ECO, frozen, slack  +3.6       0          +6.0      n/r       0    13,009        `60_release_1_7.rst`_
68     432d69a   ECO, frozen, slack  +3.6       0          +6.0      n/r       0    13,009        `60_release_1_7.rst`_
69     7975433   GDS, own skew       +3.6       0          +6.0      29        0    13,009        `60_release_1_7.rst`_
70     d031a17   GDS, slack only     -11.1      -62.0      +6.0      n/k       0    n/k           `60_release_1_7.rst`_
71     trial     GDS, flow only      n/k        n/k        n/k       n/k       0    n/k           `60_release_1_7.rst`_
72     trial     GDS, flow only      n/k        n/k        n/k       n/k       0    n/k           `60_release_1_7.rst`_
73     3db778b   GDS, slack only     +6.4       0          +6.8      n/k       0    12,990        `60_release_1_7.rst`_
74     efe8904   ECO, sign-off       -11.1      -62.0      +6.0      n/r       0    n/k           `60_release_1_7.rst`_
75     3db778b   ECO, frozen, slack  +6.4       0          +6.8      n/r       0    12,990        `60_release_1_7.rst`_
76     3db778b   ECO, sign-off       +6.4       0          +6.8      n/r       0    12,990        `60_release_1_7.rst`_
77     d683b13   ECO, sign-off       +6.4       0          +6.8      n/r       0    12,990        `60_release_1_7.rst`_
78     54a6116   GDS, slack only     -1.1       -3.1       +6.6      n/k       0    n/k           `78_register_events.rst`_
79     54a6116   GDS, slack, own     +6.8       0          +5.8      n/k       0    13,388        `78_register_events.rst`_
80     54a6116   GDS, sign-off       +6.8       0          +5.8      n/k       0    13,388        `78_register_events.rst`_
81     54a6116   clock tree, failed  n/r        n/r        n/r       n/r       n/r  n/r           `81_sram_gates.rst`_
82     54a6116   clock tree          n/k        n/k        n/k       n/r       n/r  n/k           `81_sram_gates.rst`_
83     54a6116   GDS, slack only     +14.5      0          +6.7      n/k       0    n/k           `81_sram_gates.rst`_
84     54a6116   GDS, slack, views   +13.1      0          +6.0      n/k       0    13,153        `81_sram_gates.rst`_
85     54a6116   GDS, sign-off       +13.1      0          +6.0      n/k       0    13,153        `81_sram_gates.rst`_
=====  ========  ==================  =========  =========  ========  ========  ===  ============  ==========================

The commit column gives the RTL. Runs 4 to 7 ran the layout scripts that
commit 3b78514 holds, run 9 those of commit 868652d, run 10 those of
commit 8299e12, run 11 those of commit d129462 and run 12 those of
commit 941caed, built from a clean checkout. Run 13 is the release run on
the layout of run 12, at commit 71b977c. Run 3 times only the paths between the two clocks.
Runs 14 to 20 changed the RTL and the layout scripts for the clock gating
of release 1.1. Runs 18 and 19 give the flow's own slack on extracted
wires after its routed repair, and the other runs give sign-off's where
they give one. Run 21 is the
closing run of release 1.1 from a clean checkout of commit 1210b1e, and
run 22 the release run on its layout at commit aee9f12. Run 23 is the
closing run of release 1.2, with the pins of release 1.0, from a clean
checkout of commit 18d435c, and run 24 the release run on its layout at
commit 0fefed3. Run 25 ran the mutant check alone at ``patience = 30``.
Runs 26 to 30 tried power grids for a feed at the M9 pin ends, each a full
layout from the scripts of its row in the run record, with the flow's own
slack for runs 26 to 29. Runs 26 to 28 give the drop of sign-off's ``ir``
check alone. Run 31 is the closing run of release 1.3 from a clean checkout of
commit 552778f, whose layout equals that of run 30, and run 32 the release
run on its layout at commit 6855894. Runs 33 to 42 are those of release
1.4, whose RTL (commit cd4f667) clocks each SRAM through a gate of its own.
Run 33 ran the bench alone with a register at the reset pin on top of that
RTL, and run 34 the mutant check alone. Runs 35 to 40 are full layouts,
each from the scripts of its row in the run record, except run 36, which
went to the clock tree and gives the flow's own slack there, and run 38,
which gives the flow's own slack on its extracted wires. Run 41 is the
closing run of release 1.4 from a clean checkout of commit 8d7aa38, whose
layout equals that of run 37, and run 42 the release run on its layout at
commit b3f587b. Run 43 tried a tighter clock tree repair for the views and
gives the flow's own slack on its extracted wires. Runs 63 and 64 were
trials of the SRAM schedule in the working tree, taken out again, and run
66 rerouted six nets of release 1.6's layout with every other net held.
Runs 67 and 68 are the rehearsal ECOs on the layout of run 65, with the
cell area of that layout, and the ECO stage does not change it. Runs 71 and
72 were trials of the routed repair, taken out again. Run 74 is the whole
sign-off of the ``revision_2`` rehearsal on the layout of run 70, run 75
both rehearsals on the layout of run 73, and runs 76 and 77 the whole
sign-offs of ``irq_pulse`` and ``revision_2`` on it. Runs 78 to 80 lay out
the RTL of commit 54a6116: run 78 with the scripts of commit 7eef1d6, run
79 with those of commit 206d72d, and run 80 is the closing run from a clean
clone of commit f970644, whose layout equals that of run 79. Runs 81 to 85
lay out the same RTL with the SRAM gates kept off the tree until the
schedule takes them: runs 81 and 82 stopped after the clock tree, run 83
gives sign-off's slack group alone, run 84 (commit 168eb54) the slack
group, the skew, stall and hold buffer checks and the committed views, and
run 85 is the closing run from a clean clone
of commit 4c41d1b, whose layout equals that of run 84.
From run 5 on, slacks
are sign-off's, on parasitics extracted for each corner, and the DRC column
counts the router's markers.

.. _01_first_placement.rst: 01_first_placement.rst
.. _02_template_select.rst: 02_template_select.rst
.. _03_clock_pin_skew.rst: 03_clock_pin_skew.rst
.. _04_clock_tree.rst: 04_clock_tree.rst
.. _05_first_route.rst: 05_first_route.rst
.. _06_signoff.rst: 06_signoff.rst
.. _07_final_layout.rst: 07_final_layout.rst
.. _08_signoff_groups.rst: 08_signoff_groups.rst
.. _09_grid_vias.rst: 09_grid_vias.rst
.. _10_routed_repair.rst: 10_routed_repair.rst
.. _11_sram_clock_buffers.rst: 11_sram_clock_buffers.rst
.. _12_scan_restitch.rst: 12_scan_restitch.rst
.. _13_release.rst: 13_release.rst
.. _14_power_recovery.rst: 14_power_recovery.rst
.. _21_release_1_1.rst: 21_release_1_1.rst
.. _23_release_1_2.rst: 23_release_1_2.rst
.. _25_release_1_3.rst: 25_release_1_3.rst
.. _33_release_1_4.rst: 33_release_1_4.rst
.. _44_release_1_5.rst: 44_release_1_5.rst
.. _52_release_1_6.rst: 52_release_1_6.rst
.. _60_release_1_7.rst: 60_release_1_7.rst
.. _78_register_events.rst: 78_register_events.rst
.. _81_sram_gates.rst: 81_sram_gates.rst
