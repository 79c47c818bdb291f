.. ===========================================================================
.. release_notes.rst : release notes of the kcf block
.. ===========================================================================

=====================================
Gibbons-KCF tracker: release notes
=====================================

1 Release 1.0
=============

Release 1.0 is commit 71b977c. It holds the kcf hard macro for ASAP7
at 1.188 GHz with two FFT lanes, signed off by the sign-off command with
``--release``. The RTL is that of commit a38ac0f. The release holds the
following.

========================================  =================================================
Part                                      Where
========================================  =================================================
RTL and SRAM simulation models            ``rtl/``, ``rtl/models/``
reference model and test vectors          ``model/``, ``tests/cases/``
testbench, unit benches, counter proof    ``tb/``
constraints by mode                       ``constraints/kcf_func.sdc``, ``kcf_shift.sdc``
synthesis, layout and ECO scripts         ``tools/``, ``flow/``
sign-off configuration and limits         ``signoff/``
LEF abstract and Liberty views            ``views/`` (SS, TT, FF)
specification, interface, integration     ``doc/``
run records                               ``runs/``
========================================  =================================================

The GDS, the gate-level netlist, the SPEF, the constraints of each mode and
the SRAM power table are not committed. ``make handoff`` builds them, with
the views, from a clean checkout into ``build/handoff`` (integration notes,
section 8).

2 Release run
=============

The release run started from a fresh clone with an empty build folder. It
ran ``make signoff``, which rebuilt the layout and ended in ``SIGNOFF
PASS``, then ``signoff run signoff/kcf.toml --release``, which ended in
``SIGNOFF PASS``, and then ``make handoff``. The run record gives every
step with its wall time (``runs/13_release.rst``). The main figures are
given below.

====================================  ===================  ==========================
Figure                                Limit                Release 1.0
====================================  ===================  ==========================
frame, detect and update              44,000 cycles        36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles
setup slack, SS, both modes           >= 0                 +11.9 ps
hold slack, FF, both modes            >= 0                 +10.5 ps
skew of clk, SRAM pins included       80 ps                46.7 ps SS, 37.6 ps FF
stall network, SS                     slack >= 0           setup +208.2 ps, hold
                                                           +117.0 ps, 132.2 ps slew
stall network, FF                     slack >= 0           setup +491.9 ps, hold
                                                           +55.4 ps, 82.5 ps slew
static IR drop, VDD and VSS           2%                   1.61%, 1.33% (estimate)
power on the workload, TT             recorded             125.0 mW (estimate)
SLVT share                            32%                  12.5%
die                                   2:1, 67,250 um2      366.66 x 183.33 um
placed cells, cell area               recorded             90,191, 13,898 um2
synthesized cells                     1.5 x 100,000        77,187 (with the macros)
mutants caught                        26 of 30, 14 of 20   29 of 30, 19 of 20
coverage, lines and branches          90%                  99.8%, 98.8%
====================================  ===================  ==========================

3 Changes since run 11
======================

The following changes lead from the last layout before this release to
release 1.0.

- The scan chains are reordered by clock leaf after the tree. The layout
  lost 10,300 cells, most of them hold buffers on scan paths.
- The locked limits give the functional ports a shift-mode budget, which
  the constraints already held, so sign-off has nothing open.
- The abstract and the three timing views are committed in ``views/`` and
  compared with the built ones by sign-off.
- Unit benches catch the two mutants that survive the top-level bench.
- The specification gives the measured size and the cells of each unit.
- The integration notes give clocks, resets, streams, pins, scan, power and
  the port arcs of the views.

4 Open items
============

The following items stay open. None is a sign-off item.

- The IR drop rests on assumed feed points, Pad straps 40 um apart that
  cross every M9 pin. Fed only at the two ends of each pin, the drop is
  3.42% on VDD and 3.79% on VSS, above the 2% limit. The SoC grid must
  therefore provide the Pad straps, or the block's grid must be revised.
- The SRAM views are typical only, so timing, power and drop that touch the
  SRAMs are estimates.
- The DRC deck ran on 141 of the die's 703 windows, and the kit has no LVS
  deck, so LVS traced metal and vias to the cell pins.
- The bench weaknesses that the testbench description lists stand, and the
  sign-off mutant check counts two survivors that only unit benches catch.
- No SoC-level timing was run with the views.
- The schedule with four lanes was not built.

5 Release 1.1
=============

Release 1.1 is commit aee9f12. It holds the same hard macro as
release 1.0, with the same ports, registers, function, cycle timing at the
ports, clock, outline and limits, and cuts the power by clock gating by
register bank. The RTL is that of commit 38d181f. Its parts lie where
section 1 gives them, and ``make handoff`` builds the same hand-off files.

The changes are the following.

- Each unit gate stops while its unit has no work, and every register bank
  behind it loads only on its own enable, which synthesis turns into a bank
  gate (specification section 12.2). The block has 988 clock gates
  against 13.
- The layout splits each unit gate into clones placed among their
  registers, hangs each SRAM clock near the arrival of the SRAM's writers,
  and repairs hold at the tree and on the extracted routed wires but not
  after global routing.
- The floorplan holds the outline of release 1.0 by its row count.
- The pins lie on the same edges and layers, at positions that the pin
  placer chose again: the committed LEF abstract gives them.
- New own checks: the idle power run (``make idle-power``), the gating
  report (``make gating-report``), the hold buffer trace (``make
  hold-classes``) and the proofs of the mutant survivors (``make
  mutant-equiv``). The stall check counts the gates behind the unit gates.
- The hand-off's SRAM power table gives, for each instance, the
  specification's figure, the Liberty power and their sum, which the
  sign-off power counts.

6 Release 1.1 run
=================

The release run started from a fresh clone with an empty build folder. It
ran ``make signoff``, which rebuilt the layout and ended in ``SIGNOFF OPEN``,
then ``signoff run signoff/kcf.toml --release``, which ended in
``SIGNOFF FAIL``, and then ``make handoff``. The run record gives each
step with its wall time (``runs/21_release_1_1.rst``). The main figures are
given below beside those of release 1.0.

====================================  ===================  ===================  ==========================
Figure                                Limit                Release 1.0          Release 1.1
====================================  ===================  ===================  ==========================
logic power on the workload, TT       40.9 mW (goal)       51.1 mW              23.7 mW
idle logic power                      5.1 mW               38.40 mW             2.73 mW
power on the workload, TT             recorded             125.0 mW             97.6 mW (estimate)
frame, detect and update              44,000 cycles        36,218 cycles        36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles        12,356 cycles
setup slack, SS, both modes           >= 0                 +11.9 ps             +10.1 ps
hold slack, FF, both modes            >= 0                 +10.5 ps             +9.8 ps
skew of clk, SS and FF                80 ps                46.7, 37.6 ps        45.7, 31.6 ps
static IR drop, VDD and VSS           2%                   1.61%, 1.33%         1.39% VDD, 1.22% VSS (estimate)
SLVT share                            32%                  12.5%                13.9%
placed cells, cell area               recorded             90,191, 13,898 um2   89,029, 13,859 um2
mutants caught                        26 of 30, 14 of 20   29 of 30, 19 of 20   25 of 30, 18 of 20
coverage, lines and branches          90%                  99.8%, 98.8%         99.8%, 99.0%
====================================  ===================  ===================  ==========================

7 Open items of release 1.1
===========================

The mutant bar is missed, so release 1.1 is not signed off. The bench
catches 25 of 30 mutants against the bar of 26, and the five new
survivors change no output (testbench description, section 8.1). The
other open items of release 1.0 stand, with the drop fed at the ends of
the M9 pins now 2.37% on VDD and 2.74% on VSS.

8 Release 1.2
=============

Release 1.2 is commit 0fefed3. It holds the hard macro of release 1.1,
with the same RTL (commit 38d181f), function, cycle timing at the ports,
clock, outline and limits, on the pins of release 1.0. An SoC that was
routed to release 1.0 can take release 1.2 in its place, which it cannot do
with release 1.1. Its parts lie where section 1 gives them, and ``make
handoff`` builds the same hand-off files.

The changes are the following.

- The pins of release 1.0 are the block's contract. ``flow/kcf_pins.csv``
  holds each port's layer and rectangle, written by ``make pin-contract``
  from the abstract of commit 71b977c, and the flow places every signal pin
  from it. The committed abstract equals that of release 1.0.
- A new own check compares the built abstract and the placed DEF with the
  contract pin by pin, in ``make own-checks`` and in CI.
- Survivors 3, 26 and 97 of the mutant draw are proved to change no output
  by unit proofs (``make survivor-proofs``, in CI), each of which also
  reports a counterexample on a patch of the same unit that the testbench
  catches.
- New reports give the worst port path of each edge (``make port-paths``)
  and the routing track usage near the west edge (``make edge-usage``).
- ``make read-views`` prints the pin tables of the integration notes from
  the contract.

9 Release 1.2 run
=================

The closing run started from a fresh clone with an empty build folder and
ran ``make signoff``, which rebuilt the layout and ended in ``SIGNOFF
OPEN``. The release run then ran ``signoff run signoff/kcf.toml --release``
on the same layout, which ended in ``SIGNOFF FAIL`` on the mutant bar alone,
and ``make handoff`` followed. The run record gives each step
(``runs/23_release_1_2.rst``). The main figures are given below beside
those of release 1.1.

====================================  ===================  ==========================  ==========================
Figure                                Limit                Release 1.1                 Release 1.2
====================================  ===================  ==========================  ==========================
logic power on the workload, TT       40.9 mW (goal)       23.7 mW                     23.9 mW
idle logic power                      5.1 mW               2.73 mW                     2.69 mW
power on the workload, TT             recorded             97.6 mW                     97.8 mW (estimate)
signal pins at release 1.0's place    all 369              11                          369
frame, detect and update              44,000 cycles        36,218 cycles               36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles               12,356 cycles
setup slack, SS, both modes           >= 0                 +10.1 ps                    +11.7 ps
hold slack, FF, both modes            >= 0                 +9.8 ps                     +10.2 ps
skew of clk, SS and FF                80 ps                45.7, 31.6 ps               46.2, 30.3 ps
static IR drop, VDD and VSS           2%                   1.39%, 1.22%                1.38%, 1.22% (estimate)
SLVT share                            32%                  13.9%                       12.1%
placed cells, cell area               recorded             89,029, 13,859 um2          88,347, 13,820 um2
mutants caught                        26 of 30, 14 of 20   25 of 30, 18 of 20          25 of 30, 18 of 20
survivors proved to change no output  5 of 5               2 of 5                      5 of 5
coverage, lines and branches          90%                  99.8%, 99.0%                99.8%, 99.0%
====================================  ===================  ==========================  ==========================

10 Open items of release 1.2
============================

The mutant bar is missed, so release 1.2 is not signed off. The bench
catches 25 of 30 mutants against the bar of 26. All five new survivors are
proved to change no output (survivor 97 from the first reset on), but the
sign-off command's own proof does not set them aside at this size
(testbench description, section 8.1). The other open items of release 1.1
stand, with the drop fed at the ends of the M9 pins now 2.51% on VDD and
2.76% on VSS.

11 Release 1.3
==============

Release 1.3 is commit 6855894. It holds the hard macro of release
1.2, with the same RTL (commit 38d181f), function, cycle timing at the
ports, clock, outline, limits, bench and signal pins, and a power grid that
meets the drop limit when the SoC joins each M9 pin at its two ends alone.
An SoC routed to release 1.0 or 1.2 can take it in their place, and it no
longer needs Pad straps over the block.

The changes are the following.

- The M9 straps are 2 um wide on the centres of the release 1.0 pins, with
  a second pair of 0.75 um in each gap, the M8 straps 2 um wide on a pitch
  of 168 M6 tracks, and the M5 straps 2.7 um apart (specification, section
  14). Sign-off feeds the grid at the two ends of every M9 pin.
- Every supply rectangle of release 1.0 lies inside a supply pin of its
  net, and the pin check enforces it. A new own check holds the sign-off
  feed points to the pin ends of the routed DEF.
- A new own check measures the clock rule's doubled spacing on the routed
  layout (``check-clock-spacing``), and the M8 pitch keeps the router from
  dropping the rule beside the supply stacks.
- ``make compare-views``, run by ``make handoff``, compares the timing
  views with flat timing of the same ports. ``make read-views`` now checks
  every bus bit and derates the clock-to-output and through arcs, so the
  port margins of the integration notes changed (section 8.2 there).
- All five survivors of the clock gating are proved to change no output by
  unit proofs, survivor 97 also from a start of zeros. The mutant check was
  run at ``patience = 30`` (``make mutants-patience``), and the command's
  proof still decided none.
- The interface specification gives the outputs before the first reset of
  each domain (section 6.1).

12 Release 1.3 run
==================

The closing run started from a fresh clone with an empty build folder and
ran ``make signoff``, which rebuilt the layout and ended in ``SIGNOFF
OPEN``. The release run then ran ``signoff run signoff/kcf.toml --release``
on the same layout, which ended in ``SIGNOFF FAIL`` on the mutant bar alone,
and ``make handoff``
followed. The run record gives each step (``runs/25_release_1_3.rst``). The
main figures are given below beside those of release 1.2.

====================================  ===================  ==========================  ==========================
Figure                                Limit                Release 1.2                 Release 1.3
====================================  ===================  ==========================  ==========================
logic power on the workload, TT       40.9 mW (goal)       23.9 mW                     23.9 mW
idle logic power                      5.1 mW               2.69 mW                     2.76 mW
power on the workload, TT             recorded             97.8 mW                     97.9 mW (estimate)
drop at the M9 pin ends, VDD and VSS  2%                   2.51%, 2.76%                1.60%, 1.53% (estimate)
frame, detect and update              44,000 cycles        36,218 cycles               36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles               12,356 cycles
setup slack, SS, both modes           >= 0                 +11.7 ps                    +16.1 ps
hold slack, FF, both modes            >= 0                 +10.2 ps                    +9.7 ps
skew of clk, SS and FF                80 ps                46.2, 30.3 ps               37.5, 29.8 ps
SLVT share                            32%                  12.1%                       13.2%
placed cells, cell area               recorded             88,347, 13,820 um2          86,060, 13,670 um2
mutants caught                        26 of 30, 14 of 20   25 of 30, 18 of 20          25 of 30, 18 of 20
coverage, lines and branches          90%                  99.8%, 99.0%                99.8%, 99.0%
====================================  ===================  ==========================  ==========================

13 Open items of release 1.3
============================

The mutant bar is missed, so release 1.3 is not signed off. The bench
catches 25 of 30 mutants against the bar of 26. Every survivor of the clock
gating is proved to change no output, but the sign-off command's own proof
does not set them aside at this size, and more patience does not reach it.
The other open items of release 1.2 stand, except the drop fed at the pin
ends, which is now within the limit, and the clock rule's spacing, which an
own check now measures.

14 Release 1.4
==============

Release 1.4 is commit b3f587b. It changes the RTL after the freeze of
release 1.0, because the idle run of release 1.3 gave 35.99 mW, of which
33.24 mW were the SRAM macros, whose views charge every edge of ``clk``
whatever their enable does. The block is busy for 0.18% of each 4K60 frame,
so its average power is its idle power. The function, the cycle timing at
the ports, the clock, the outline, the limits, the bench and the pins are
those of release 1.3, and an SoC routed to release 1.0, 1.2 or 1.3 can take
it in their place.

The changes are the following.

- Each SRAM wrapper drives its macro's clock through a clock gate of its
  own, enabled by the macro's enable of the same cycle, with its test
  enable tied low. The hold register, ``ce_q`` and the output multiplexer
  of the wrappers (998 flops) are removed, and the wrapper's read data is
  the macro output, which holds from one access to the next (RTL commit
  cd4f667; specification, sections 7.2 and 12).
- A unit bench of the wrapper checks that the macro gets a clock edge in
  exactly the cycles with its enable high and that the read data holds,
  and fails on the gate enable stuck at 1 and stuck at 0. Both run in CI
  (``make test-sram``, ``make test-sram-mutants``).
- ``make idle-power`` holds the logic and the SRAM macros together to
  5.0 mW, in place of the limit of 5.1 mW on idle logic alone. ``make
  gating-report`` gives each SRAM's Liberty power and its share of clocked
  cycles. The stall check counts the ten SRAM gate enables.
- The layout hangs each SRAM gate on the register tree in place of the
  SRAM clock buffer, and repairs to a reset input budget 40 ps tighter than
  the specification's. ``make reset-tree`` traces the reset's tree and its
  worst paths.

15 Release 1.4 run
==================

The closing run started from a fresh clone of commit 8d7aa38 with an empty
build folder and ran ``make signoff``, which rebuilt the layout and ended in
``SIGNOFF OPEN``, with every own check passed. The release run then ran
``signoff run signoff/kcf.toml --release`` on the same layout at commit
b3f587b, which ended in ``SIGNOFF FAIL`` on the mutant bar alone, with 29
checks passed and the record check among them, and ``make handoff``
followed, whose view comparison failed on two of its 18 rows. The run
record gives each step
(``runs/33_release_1_4.rst``). The main figures are given below beside
those of release 1.3.

====================================  ===================  ==========================  ==========================
Figure                                Limit                Release 1.3                 Release 1.4
====================================  ===================  ==========================  ==========================
idle power, logic and SRAM macros     5.0 mW               35.99 mW                    3.54 mW (estimate)
idle logic power                      recorded             2.76 mW                     2.25 mW
logic power on the workload, TT       40.9 mW (goal)       23.9 mW                     22.6 mW
SRAM Liberty power on the workload    recorded             33.4 mW                     6.8 mW (estimate)
power on the workload, TT             recorded             97.9 mW                     69.9 mW (estimate)
drop at the M9 pin ends, VDD and VSS  2%                   1.60%, 1.53%                1.24%, 1.25% (estimate)
frame, detect and update              44,000 cycles        36,218 cycles               36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles               12,356 cycles
setup slack, SS, both modes           >= 0                 +16.1 ps                    +15.3 ps
hold slack, FF, both modes            >= 0                 +9.7 ps                     +10.7 ps
worst path from rst_n, SS             >= 0                 +17.8 ps                    +45.6 ps
skew of clk, SS and FF                80 ps                37.5, 29.8 ps               53.2, 38.0 ps
SLVT share                            32%                  13.2%                       11.9%
placed cells, cell area               recorded             86,060, 13,670 um2          85,703, 13,324 um2
hold buffers, SRAM inputs             2,416 (release 1.3)  2,416                       4,138 (miss)
views against flat timing             18 of 18 rows        18 of 18                    16 of 18 (miss)
mutants caught                        26 of 30, 14 of 20   25 of 30, 18 of 20          25 of 30, 18 of 20
coverage, lines and branches          90%                  99.8%, 99.0%                99.3%, 98.5%
====================================  ===================  ==========================  ==========================

16 Open items of release 1.4
============================

The mutant bar is missed as in release 1.3, so release 1.4 is not signed
off. The survivors are those of release 1.3, and none is new. The SRAM
input hold buffers grew from 2,416 to 4,138, and three layouts that tried
to bring them back did not. ``make compare-views`` fails on the hold of the
inputs on ``clk`` at FF, where the views read 10.5 ps above flat timing
against a tolerance of 9.5 ps, and the integration notes tell the SoC to
take the flat figure (section 8.4 there). The reset's margin of +45.6 ps
comes from the layout's repair budget, not from a change of its structure.
The other open items of release 1.3 stand.

17 Release 1.5
==============

Release 1.5 is commit 1a362e1. It changes no RTL, constraints or bench. It
schedules the SRAM clocks for hold, because release 1.4 held 7,289 hold
buffers, 4,138 of them on SRAM inputs, while those inputs had hundreds of
ps of setup to spare, and it gives the views the insertion of the port
registers, because two rows of the view comparison failed on release 1.4.
The function, the cycle timing at the ports, the outline, the limits and
the pins are those of release 1.4, and an SoC routed to an earlier release
can take it in their place, with the insertion figures of the integration
notes (section 1 there).

The changes are the following.

- Each SRAM gate is fed from its writers' own subtree, so that the SRAM is
  clocked ahead of its writers, at the feed and gate size chosen on timed
  slack within three bounds: the hold need of its inputs, 25 ps of setup at
  SS and no sink later than the earliest SRAM pin plus 75 ps, which the
  clock tree stage holds at 70 ps (specification, section 14). Sinks more
  than 15 ps after the register mean move one level up the tree first
  where that helps, and the register clock's delay is set after them.
- The layout tool's tree repair runs before the schedule, and its
  estimates come from the extraction rules, which brought the estimated
  SRAM clock pins from 14 to 2 ps of extraction.
- After the repair on the routed wires, a stage removes the hold buffers
  that the routed design does not need and checks the result on extracted
  wires (``flow/hold_trim.tcl``); it refused a removal that broke hold.
- The views give the earliest and latest insertion of the port registers,
  and ``make compare-views`` places the budgets at the port register
  nearest their midpoint in the flat timing as well (specification,
  section 15).
- ``make hold-classes`` holds the SRAM-input class to 1,208 buffers and the
  total to 5,491, and ``make sram-schedule`` reports each SRAM's offset,
  its read-out hold and the paths between the clocks.

18 Release 1.5 run
==================

The closing run started from a fresh clone of commit aea1b1c with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt
the layout and ended in ``SIGNOFF OPEN`` on the mutant bar alone, with 28
checks passed and every own check passed. The release run then ran ``signoff run signoff/kcf.toml --release`` on the
same layout at commit 1a362e1, which ended in ``SIGNOFF FAIL`` on the
mutant bar alone, with 29 checks passed and the record check among
them, and ``make handoff``, run beside it on the same layout, passed 18 of
18 rows of its view comparison. The run record gives each
step (``runs/44_release_1_5.rst``). The main figures are given below beside
those of release 1.4.

====================================  ===================  ==========================  ==========================
Figure                                Limit                Release 1.4                 Release 1.5
====================================  ===================  ==========================  ==========================
hold buffers on SRAM inputs           1,208                4,138                       375
hold buffers in all                   5,491                7,289                       2,502
skew of clk, SS and FF                80 ps                53.2, 38.0 ps               69.7, 59.3 ps
views against flat timing             18 of 18 rows        16 of 18                    18 of 18
setup slack, SS, both modes           >= 0                 +15.3 ps                    +12.2 ps
hold slack, FF, both modes            >= 0                 +10.7 ps                    +9.3 ps
paths between the clocks, SS and FF   >= 0                 +19.1, +21.0 ps             +43.9, +18.7 ps
SRAM read data to readers, hold, FF   >= 0                 +163.1 ps                   +130.5 ps
worst path from rst_n, SS             >= 0                 +45.6 ps                    +41.5 ps
idle power, logic and SRAM macros     5.0 mW               3.54 mW (estimate)          3.54 mW (estimate)
logic power on the workload, TT       40.9 mW (goal)       22.6 mW                     22.4 mW
power on the workload, TT             recorded             69.9 mW (estimate)          69.7 mW (estimate)
drop at the M9 pin ends, VDD and VSS  2%                   1.24%, 1.25% (estimate)     1.27%, 1.25% (estimate)
frame, detect and update              44,000 cycles        36,218 cycles               36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles               12,356 cycles
SLVT share                            32%                  11.9%                       12.8%
placed cells, cell area               recorded             85,703, 13,324 um2          80,576, 12,917 um2
mutants caught                        26 of 30, 14 of 20   25 of 30, 18 of 20          25 of 30, 18 of 20
coverage, lines and branches          90%                  99.3%, 98.5%                99.3%, 98.5%
====================================  ===================  ==========================  ==========================

19 Open items of release 1.5
============================

The mutant bar is missed as in release 1.4, with the same survivors, so
release 1.5 is not signed off. Three SRAMs keep inputs short of hold,
because the skew bound stops their offset, and the hold repair on estimates
still lands about 13 ps above its margin for a reason not found, which the
removal stage after routing takes back in part. The block's worst hold path
now ends at an SRAM input (+9.3 ps at FF). The other open items of release
1.4 stand, apart from the view comparison, which now passes.

20 Release 1.6
==============

Release 1.6 is commit 6b7619a. It changes no RTL, constraints file or bench.
It brings the layout tool's timing into agreement with sign-off's, because
release 1.5 timed its routed design on constraints of its own after the
layout tool had read the kernel's carry chains far slower than sign-off
under the functional constraints, and read hold up to 9.5 ps optimistic.
The function, the cycle timing at the ports, the outline, the limits and
the pins are those of release 1.5, and an SoC routed to an earlier release
can take it in their place, with the insertion figures of the integration
notes (section 1 there).

The changes are the following.

- Every layout stage times each arc of a gate alone, as sign-off does. The
  layout tool had timed inputs of one gate that follow one signal as
  switching together wherever a case analysis held a constant, which read
  the carry chains up to 153 ps slower (tools description, section 7.1).
- The flow reads the functional constraints with nothing added but the
  reset budget (``flow/constraints.tcl``), so the scan enable stays at 0
  by case analysis in the repairs as in sign-off.
- The clock tree is built of SLVT buffers, as release 1.5's tree was,
  because with LVT buffers its insertion grew by 60 ps and the reset
  missed the clock gate enables.
- The removal of hold buffers after routing times both modes at both
  corners, on parasitics from the extractor that sign-off runs, repairs
  first what is short there, and keeps 6 ps of hold in place of 10 ps.
  ``make trim-refusal`` shows it refusing a removal that breaks shift hold
  alone.
- The SRAM clock schedule takes the skew check's own figure again after
  every choice, because a gate hung on a clock net makes the registers
  below it later, and the first closing run's skew came out at 106.4 ps.
- ``make timing-correlation`` compares every endpoint's slack in the
  flow's reading of the final layout with sign-off's reports, and fails
  where the flow reads more than 3 ps above them. ``make signoff`` runs it.

21 Release 1.6 run
==================

The closing run started from a fresh clone of commit 280f62f with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt
the layout and ended in ``SIGNOFF OPEN`` on the mutant bar alone, with 28
checks passed, and every own check, the reports and the timing correlation
passed. The release run then ran ``signoff run signoff/kcf.toml --release``
on the same layout at commit 6b7619a, which ended in ``SIGNOFF FAIL`` on the
mutant bar alone, with 29 checks passed and the record check among them,
and ``make handoff`` passed 18 of 18 rows of its view comparison on the same
layout. The run record gives each step
(``runs/52_release_1_6.rst``). The main figures are given below beside
those of release 1.5.

====================================  ===================  ==========================  ==========================
Figure                                Limit                Release 1.5                 Release 1.6
====================================  ===================  ==========================  ==========================
flow above sign-off, any endpoint     3 ps                 +13.0, +9.5 ps              +0.71, +0.82 ps
hold buffers on SRAM inputs           1,208                375                         622
hold buffers in all                   5,491                2,502                       2,089
skew of clk, SS and FF                80 ps                69.7, 59.3 ps               63.4, 51.2 ps
views against flat timing             18 of 18 rows        18 of 18                    18 of 18
setup slack, SS, both modes           >= 0                 +12.2 ps                    +9.2 ps
hold slack, FF, both modes            >= 0                 +9.3 ps                     +7.0 ps
paths between the clocks, SS and FF   >= 0                 +43.9, +18.7 ps             +35.6, +17.1 ps
SRAM read data to readers, hold, FF   >= 0                 +130.5 ps                   +129.7 ps
worst path from rst_n, SS             >= 0                 +41.5 ps                    +14.9 ps
idle power, logic and SRAM macros     5.0 mW               3.54 mW (estimate)          3.44 mW (estimate)
logic power on the workload, TT       40.9 mW (goal)       22.4 mW                     22.2 mW
power on the workload, TT             recorded             69.7 mW (estimate)          69.5 mW (estimate)
drop at the M9 pin ends, VDD and VSS  2%                   1.27%, 1.25% (estimate)     1.25%, 1.25% (estimate)
frame, detect and update              44,000 cycles        36,218 cycles               36,218 cycles
last detection beat to peak record    14,000 cycles        12,356 cycles               12,356 cycles
SLVT share                            32%                  12.8%                       10.4%
placed cells, cell area               recorded             80,576, 12,917 um2          79,798, 12,868 um2
mutants caught                        26 of 30, 14 of 20   25 of 30, 18 of 20          25 of 30, 18 of 20
coverage, lines and branches          90%                  99.3%, 98.5%                99.3%, 98.5%
====================================  ===================  ==========================  ==========================

22 Open items of release 1.6
============================

The mutant bar is missed as in release 1.5, with the same survivors, so
release 1.6 is not signed off. Six SRAMs are now held by the skew bound and
keep inputs short of hold, so 622 hold buffers stand on SRAM inputs. The
hold repair of the clock tree stage still pads ends that meet its margin,
because the routed repair took back what turning that off saved, and its
smallest step is one BUFx2. The routed repair still extracts with the
layout tool's own engine, and the removal stage mends on sign-off's
parasitics what that leaves short. The reset's margin is +14.9 ps, and CI
takes 1,528 s alone, over its 20-minute aim, mostly in the mutant check.
The other open items of release 1.5 stand.

23 Release 1.7, in progress
===========================

Release 1.7 is not closed. Main carries its changes so far, listed below,
on the layout of run 85 (commit 4c41d1b).

- ``ID[7:0]``, the revision, comes from ``kcf_revision``, one tie cell a
  bit, which metal alone can change. ID still reads 0x4B434601.
- 86 spare groups of 14 LVT cells (1,204 cells) lie on a 26 um grid and
  along every narrow strip, with every site within 29.03 um of a whole
  group (``make check-spares``, ``make check-spares-faults``).
- A peak record counts as it enters the output buffer, whatever tready
  does: DONE, ``FRAME_COUNT``, ``PEAK_LO`` and ``PEAK_HI`` take it then, and
  BUSY falls then. irq is high from the edge of the first read that returns
  a status bit, and a W1C at that edge clears the bit. An INIT request that
  a detection window took is kept until a training window uses it, also
  across a second detection window (Gibbons-KCF tracker: interface,
  sections 4 and 5.1).
- The SRAM clock schedule takes the SRAMs with the most inputs short of
  hold first, and measures the skew with the SRAM pins on both sides, as
  the skew check does. The SRAM gates join the tree only as the schedule
  takes each of them, so the late sinks and the skew bound are measured
  on the registers alone, and the SRAM inputs carry 388 hold buffers
  (1,813 in all).
- The repair on routed wires works to the specification's reset budget,
  and a unit clock gate that the reset still reaches under a 6 ps margin
  is taken in SLVT (none on the layout of run 85).
- ``make compare-views`` takes the worst path of each clock in the resets
  group, after that clock's insertion.
- The port register trace of the views passes gates that a tie cell holds
  constant.
- ``make eco ECO=NAME`` makes a metal-only change with every other net
  held, and ``make eco-refusal`` shows it refusing a change that the spares
  within reach cannot make. The two rehearsals (``eco/revision_2``,
  ``eco/irq_pulse``) patch the RTL and bench of commit 7eef1d6 and were
  built and signed off on the layout of run 73 at that commit, where both
  ended in ``SIGNOFF OPEN`` with the mutant bar alone open
  (``runs/60_release_1_7.rst``). They are not built on later layouts.
- The sign-off settings shared by the release and its ECOs stand in
  ``signoff/kcf_block.toml``.

The closing run of this state (run 85, ``runs/81_sram_gates.rst``),
``make signoff`` with ``--record`` from a clean clone of commit 4c41d1b,
ended in ``SIGNOFF OPEN`` with 28 checks passed and the mutant bar alone
open, at +13.1 ps of setup at SS and +6.0 ps of hold at FF. Every own
check and report passed, with 388 hold buffers on SRAM inputs against the
limit of 1,208, and the views passed 18 of 18 rows at commit a512254 on
its files. The release run was not made. Release 1.7 is therefore not
closed.
