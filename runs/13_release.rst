.. ===========================================================================
.. 13_release.rst : release run of kcf 1.0
.. ===========================================================================

==========================
Run 13: release run of 1.0
==========================

1 Steps
=======

The release run used the clean clone of the closing run of run 12, with
the build folder that its ``make signoff`` had filled from empty. Commit
71b977c adds to commit 941caed the recorded figures of that run, the routed
picture and a change to the header line of the views, which were checked
to come out byte for byte the same. The clone was brought to 71b977c and
nothing was built again. The steps and their wall times are given below.

======================================  ===========  ===============================
Step                                    Wall time    Result
======================================  ===========  ===============================
``make signoff``, commit 941caed        48 min 55 s  SIGNOFF PASS, own checks pass
``signoff run --release``, 71b977c      44 min 58 s  SIGNOFF PASS
``make handoff``, commit 71b977c        1 s          every view written
======================================  ===========  ===============================

``make signoff`` ran with ``JOBS=8 TOOL_THREADS=8 SIGNOFF_FLAGS=--record``
(run 12), the release run was ``signoff run signoff/kcf.toml --release
--out build/signoff/release -j 8``, and ``make handoff`` ran with eight
threads.

``make handoff`` only copied the GDS, the netlist, the SPEF, the
constraints and the SRAM power table, because ``make signoff`` had already
written the abstract and the timing views from the same layout.

2 Verdict
=========

The release run read the same layout as the closing run and repeated its
figures exactly. Its record check compared them with the figures that the
closing run had recorded.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2363 s
   PASS  drc          3 of 3 items passed, 2670 s
   PASS  mutants      2 of 2 items passed, 2687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kcf: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures are given below.

=========================================  ====================================
Figure                                     Release run
=========================================  ====================================
setup slack, SS, func                      +11.9 ps
hold slack, FF, func and shift             +10.5 ps
clock skew of the registers, SS            31.4 ps
port register skew, clk at SS              16.8 ps
static IR drop, VDD / VSS                  1.61% / 1.33% (estimate, assumed
                                           feed points)
power on the workload, TT                  125.0 mW (estimate, SRAM figures)
placed cells, cell area                    90,191, 13,898 um2
utilization                                55.8%
wire length                                553,098 um
router violations, DRC markers judged      0, 0
frame, peak latency                        36,218 and 12,356 cycles
mutants caught                             29 of 30, 19 of 20
coverage, lines and branches               99.8%, 98.8%
=========================================  ====================================

The own checks, which ``make signoff`` ran on the same layout in run 12,
gave a skew of ``clk`` with the SRAM pins of 46.7 ps at SS and 37.6 ps at
FF, a stall network with setup +208.2 ps, hold +117.0 ps and transition
132.2 ps at SS and setup +491.9 ps, hold +55.4 ps and transition 82.5 ps at
FF, 12.5% SLVT and no scan shift mismatch.

3 Not checked
=============

The DRC deck ran on 141 of the die's 703 windows, the command's own draw.
LVS traced metal and vias to the cell pins, as the kit has no LVS deck, and
took the SRAMs as their LEF pins. The IR drop rests on assumed feed points
and, with power, on the SRAM figures of the specification. Timing through
the SRAMs rests on typical-only views. The own checks were not run again
after ``--release``, because the layout had not changed. No SoC-level
timing was run with the views.
