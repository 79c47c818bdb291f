.. ===========================================================================
.. 25_release_1_3.rst : power grid, checks and runs of release 1.3
.. ===========================================================================

==============================================
Runs 25 to 32: power grid and release 1.3
==============================================

1 Power grid
============

Fed at the two ends of each M9 pin alone, the grid of release 1.2 dropped
2.51% on VDD and 2.76% on VSS against 2% (``make ir-ends`` on the layout of
run 23). The drop map of that run, the worst drop in mV of each 20 um region
with north at the top, shows where it lay.

.. code-block:: text

   y \ x     0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300   320   340   360
    180   2.0   2.8   3.5   3.5   3.7   4.5   5.0   5.0   2.4   1.9   2.2   2.2   2.1   2.5   2.6   2.6   2.6   2.5   2.2
    100  13.8  13.1  16.8  17.1  17.2  17.6  17.5  17.5  13.9  12.8  13.8  11.9  11.4  10.8     -   9.4     -   8.9   8.9
     80  13.3  13.7  17.9  17.7  17.9  17.3  19.3  19.3  17.4  13.2  12.3  12.7  11.5  10.9   9.5   9.4   9.4   9.2   9.0
      0   4.2   5.2   5.5   5.5   4.9   5.4   6.6   7.4   7.4     -     -   5.2   4.6   4.7     -   8.2     -   4.5   4.5

This is the VSS map (``scripts/drop_map.py`` on the sign-off voltages of
``make ir-ends``, rows 180, 100, 80 and 0 of ten). The drop rises from the
pin ends to mid-height, and it is highest from x = 40 to 160 um, where the
feature and corner-turn memories stand in columns of two beside the lanes.
The worst cell was ``clkbuf_sram5071`` at (139.6, 98.8) um, beside
``u_turn_ram[1]``. From the ends of a pin the current runs north or south
on M9, down the V8 cuts to M8 at each crossing, east or west on M8 to the
stacks that join M8 to M5, and on M5 to the rails and the SRAMs' M4 supply
pins.

The grid was changed in four steps, each judged by the sign-off drop at the
pin ends on a full layout of its own. Slacks are the flow's own, on its
extracted wires, and the overflow is the number of tracks over capacity
that global routing left.

=====  ==================================================  ==============  ========  ========  ===========================
Run    Grid                                                Drop, VDD/VSS   Slack     Overflow  Clock rule spacing
=====  ==================================================  ==============  ========  ========  ===========================
23     release 1.2: M9 and M8 1.6 um at 10.8 um, M5        2.51% / 2.76%   +9.3 ps   4         2 vias at 63 nm
       every 5.4 um
26     M9 2.0 um on the release 1.0 centres and a pair     2.18% / 2.04%   +11.9 ps  4         1 via at 63 nm
       of 0.75 um in each gap, M8 2.0 um
27     run 26 and a second M8 pair of 0.75 um, with its    1.74% / 1.84%   -11.9 ps  24        1 via at 63 nm
       own M5 to M8 stacks
28     run 26 and M5 straps every 2.7 um                   1.39% / 1.36%   +7.0 ps   15        none, least 64.0 nm
29     run 26 and M8 on a pitch of 168 M6 tracks           not run         +12.1 ps  8         none, least 68.0 nm
30     runs 28 and 29                                      1.60% / 1.53%   +7.5 ps   3         none, least 64.0 nm
=====  ==================================================  ==============  ========  ========  ===========================

Widening M9 gave less than its 1.7 times the metal, because the M5 straps
and their stacks carried much of the drop. Halving the M5 pitch removed
more than any change on M8 or M9, while the second M8 pair, with as many
new stacks, cost 24 ps of setup slack in its run. Run 30 is the grid of
release 1.3, and its layout is that of the closing run 31: the figure in
its row is the closing run's. Its drop is 0.2 points higher than that of
run 28, whose layout differs in placement, and its worst cell moved to the
feature memory column (``clkbuf_sram5065`` at (59.5, 99.1) um).

The strap widths and pitches, and the reason for each, are given in the
specification (section 14). Each M9 strap of release 1.0 is widened to the
deck's 2 um on its own centre, so it covers the release 1.0 rectangle, and
the second pair lies 1.55 um from its neighbours because the grid tool drops
a strap of a second pattern that comes within 1.5 um of the first. That
rule was found by placing single test straps at gaps of 1.1 to 2.0 um: 1.45 um
and less were dropped, 1.55 um and more kept. Each rail has 2.75 um of M9 in
every 10.8 um, against 1.6 um in release 1.2. The V8 arrays went from
1,156 to 2,278 for each rail, and the M5 to M8 stacks doubled with the M5
straps.

The drop under each feed of the closing layout is given below beside
release 1.2 (``make ir-feeds`` for the second and third rows).

=========================================  ===============  ===============
Feed                                       Release 1.2      Release 1.3
=========================================  ===============  ===============
both ends of every M9 pin (sign-off)       2.51% / 2.76%    1.60% / 1.53%
both ends of the release 1.0 pins alone    2.51% / 2.76%    1.64% / 1.58%
Pad straps 40 um apart, five feeds a pin   1.38% / 1.22%    0.73% / 0.69%
=========================================  ===============  ===============

The drop map of the closing run on VDD, rows 180, 100, 80 and 0, is given
below.

.. code-block:: text

   y \ x     0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300   320   340   360
    180   0.6   1.0   1.1   1.2   1.1   1.5   1.8   1.7   0.9   0.6   0.8   0.8   0.7   0.9   1.0   0.9   0.9   0.9   0.7
    100   7.1   7.5   9.5  10.1   9.9   9.9   9.9   9.7   8.1   7.9   7.6   7.1   6.8   6.5     -   5.8     -   5.4   5.4
     80   8.0   7.9  11.2  10.4  10.1   9.9  10.5  10.5   9.4   8.1   7.9   7.3   6.9   6.6   6.0   5.8   5.9   5.7   5.4
      0   2.5   3.3   3.3   3.3   2.8   3.1   4.1   4.6   4.7     -     -   3.3   2.8   2.9     -   4.6     -   2.7   2.6

``check-power-sources`` holds the sources of ``signoff/kcf.toml`` to the
pin ends of the routed DEF, and it failed, as it must, on the DEF of release
1.2. ``check-pins`` now holds each supply rectangle of release 1.0 to lie
inside a supply pin of its net. It passed on the 68 rectangles of the
closing run's abstract, and failed on a copy with one VDD pin moved 0.5 um
east off its release 1.0 rectangle ("uncovered VDD: contract INOUT M9
361.88 1.071 363.48 182.259 lies in no built pin").

2 Clock rule spacing
====================

``check-clock-spacing`` (``scripts/check_clock_spacing.py``, in ``make
own-checks``) reads the rule's spacing from the DEF's NONDEFAULTRULES
section, 48 nm on M5 and 64 nm on M6 and M7, and measures every wire, patch
and via landing of the 2,585 nets with the rule to the nearest shape of
another net on the same layer, cell and macro shapes included. On the
layout of release 1.2 it failed: two clock vias on M7 stood 63 nm from the
end of an M5 to M8 supply stack.

.. code-block:: text

   clknet_0__018256_ M7 taper via (222.976 125.365) (223.008 125.419): 0.0630 um < 0.064 um to VDD supply via (222.956 124.858) (222.988 125.302)
   clknet_0__018456_ M7 taper via (249.792 122.165) (249.824 122.219): 0.0630 um < 0.064 um to VSS supply via (249.764 121.658) (249.796 122.102)
   kcf clock spacing: FAIL, 2 of 18384 shapes are closer than the rule's spacing to another net

The router marks both vias as tapers, written under the default rule,
although neither lies near a pin. Each stack's M7 pad ends at a fixed
distance from its M8 strap, and the M8 pitch of 10.8 um is 168.75 M6
tracks, so the stack ends fell at four places on the track grid. At two of
them the first via position that the LEF allows beyond the stack end was
47 or 63 nm from it, and the router took it as a taper rather than go one
track farther. An ECO that rerouted the net alone mended the via of run 26
in a scratch session, but on the layout of run 27 the reroute gave the same
via three times, so it was not kept. The M8 pitch is now 10.752 um, 168
tracks, with every stack ending 30 nm from a track, so the nearest legal
via lies 71 nm from a stack end. The check then passed on every later
layout. On the closing layout it gave the figures below.

=====  =========  ======  ==============  =============  ===========
Layer  Rule (nm)  Shapes  Of them tapers  Least (nm)     Below rule
=====  =========  ======  ==============  =============  ===========
M5     48         11,553  1,762           48.4           0
M6     64         4,810   49              66.0           0
M7     64         2,073   0               64.0           0
=====  =========  ======  ==============  =============  ===========

It failed, as it must, on a copy of the release 1.2 DEF with one M6 wire of
``_018229__clone38`` moved 64 nm, to the LEF's 32 nm from ``_066679_``, and
on copies without the NONDEFAULTRULES section, with an unknown via, and
with the rule taken off one clock net.

3 Mutants
=========

Run 25 ran the mutant check alone at ``patience = 30`` (``make
mutants-patience``) on a clean clone. Thirty times the 20 s that its proof
of each mutant had in release 1.2 is 10 minutes, more than twice the 222 s
of the slowest unit proof of a survivor, and the whole check would still
end within about an hour at six jobs. It ended in 622 s, where the mutant check of the
closing runs took 2,533 s (release 1.2) and 2,824 s (release 1.3) beside
the other checks.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 622 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The command's line for the proof of each mutant still held it to 20 s of
processor time (``prlimit --cpu=20``), as at patience 1, so patience did not
reach the proof. Survivors 3, 6, 11, 16 and 26 of the first draw and 97
and 98 of the control draw survived again, none was proved equivalent,
and the note "survivors were not tried for differences that no output uses:
the design is too large" stood. The 'tool:' row of ``signoff/pending``
stays, with this run in it, and ``patience`` is not kept in the
configuration.

``make survivor-proofs`` now decides all five survivors of the clock
gating. Survivor 6 is proved at ``kcf_input`` and 16 at ``kcf_kernel``,
whose product bit 33 reaches only bits 19 and 18 of the label rounding,
which the label register drops. Survivor 97 is also proved from a start of
zeros with no reset. The job that had assumed every bit of the pair's
state zero had unsatisfiable assumptions, because that state includes
``busy``, which is logic on ``accept_enable`` and is 1 when that bit is 0.
The new job sets every flop of both copies to 0 and leaves the clock gate
latches free. The target ran 12 of 12 jobs as expected in 284 s, and the
bench caught the differs patches of 6 and 16 (12 and 11 of 12 runs
failed).

4 Views against flat timing
===========================

``make compare-views`` times the ports with each view as a cell of a small
top and flat on the routed netlist and its SPEF, setup at SS and hold at FF,
one corner a session, and fails where a port group's residual exceeds 5% of
the midpoint insertion delay plus 1 ps (integration notes, section 8.4). On
the closing layout all 18 rows passed, with a worst residual of +8.7 ps
against 14.4 ps. With the SS view read in the FF session, all nine FF rows
failed, by 27 to 56 ps.

The first comparison, on the views of release 1.2, showed two faults of
``make read-views``. Its bus patterns (``s_axis_tdata[*]``) met no bus bit,
because the brackets were read as a character class, and it took the
clock-to-output and through arcs as derated, which they are not: a view
written with every derate at 1 had the same arcs. Section 8.2 of the
integration notes therefore gave 114.7 ps for the output setup at SS where
flat timing gave 89.4 ps. Both are mended, and the check failed, as it
must, on a view with one bus bit's arc made 400 ps worse and on constraints
with the late derate at 1.25.

5 Closing run
=============

Run 31 started from a fresh clone of commit 552778f with an empty build
folder and the locked files beside it, and ran ``make signoff JOBS=8
TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` in 53 min 52 s. The committed views
equalled the rebuilt ones. The verdict lines are given below.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1500 s
   PASS  power        4 of 4 items passed, 1984 s
   PASS  routing      6 of 6 items passed, 2164 s
   PASS  gatesim      24 of 24 items passed, 2211 s
   PASS  ir           2 of 2 items passed, 2259 s
   PASS  drc          3 of 3 items passed, 2800 s
   OPEN  mutants      1 of 2 items passed, 2824 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The own checks printed the following lines, and the make target ended with
exit 0.

.. code-block:: text

   kcf outline: die 366.660 x 183.330 um, core 364.500 x 181.170 um (banks 166.6 um, row 0.270 um), starting utilization 53.83%, 0 faults
   check_pins: 369 signal pins of build/handoff/kcf.lef equal the contract, and its supply pins cover the 68 supply rectangles of the contract
   check-power-sources: the sources of signoff/kcf.toml are the M9 pin ends of build/flow/final/kcf.def
   kcf clock spacing: PASS, 18436 shapes within 0.2 um searched, none below the rule
   kcf slvt: 13.2% SLVT, 11394 of 86060 cells, within 32%
   scan shift: 17 chains, 202 to 1065 flops, 37080 bits compared, 0 mismatches
   kcf stall SS: setup slack 202.1 ps, hold slack 63.8 ps, transition 125.6 ps, least margin 151.1 ps of 227 ps
   kcf stall FF: setup slack 454.4 ps, hold slack 34.0 ps, transition 87.1 ps, least margin 188.0 ps of 227 ps
   kcf skew SS: 37.5 ps over 17043 sinks of clk (10 SRAMs), limit 80 ps
   kcf skew FF: 29.8 ps over 17043 sinks of clk (10 SRAMs), limit 80 ps
   kcf idle: logic 2.76 mW over 10000 cycles (total 35.99, macros 33.24), limit 5.10 mW
   kcf hold: 5491 hold buffers classified, largest class "sram input" with 2416

The figures against release 1.2 are given below. The busy figure is ``make
busy-power``, the idle bench's 10,000 cycles taken inside a frame, run on
the layout of run 31 after the release run.

=================================  ====================  ====================
Figure                             Release 1.2 (run 23)  Release 1.3 (run 31)
=================================  ====================  ====================
setup slack at SS, both modes      +11.7 ps              +16.1 ps
hold slack at FF, both modes       +10.2 ps              +9.7 ps
logic power on the workload        23.86 mW              23.94 mW
total power on the workload        97.8 mW               97.9 mW
idle logic power                   2.69 mW               2.76 mW
busy logic power                   24.39 mW              24.50 mW
drop at the pin ends, VDD / VSS    2.51% / 2.76%         1.60% / 1.53%
skew of clk, SS / FF               46.2 / 30.3 ps        37.5 / 29.8 ps
stall setup / hold at SS           +255.9 / +62.1 ps     +202.1 / +63.8 ps
stall setup / hold at FF           +490.2 / +22.3 ps     +454.4 / +34.0 ps
stall transition, SS / FF          142.7 / 92.2 ps       125.6 / 87.1 ps
SLVT share                         12.1%                 13.2%
placed cells, cell area            88,347, 13,820 um2    86,060, 13,670 um2
hold buffers, all and SRAM inputs  6,320 and 2,867       5,491 and 2,416
mutants, coverage                  25/30, 18/20,         the same
                                   99.8%, 99.0%
frame, latency                     36,218, 12,356        the same
=================================  ====================  ====================

``make port-paths`` on the sign-off SS parasitics gives +133.0 ps (west in),
+217.4 ps (west out), +70.0 ps (east in), +99.6 ps (east out), +3.4 ps
(north in) and +149.6 ps (north out), against +139.1, +212.8, +90.7, +92.4,
+24.9 and +107.1 ps in release 1.2. The north inputs fell to 3.4 ps, from
``rst_n`` to ``u_csr.u_core.request_ack[0]``, on the router's timer with
the flow's own reference for the budgets. The sign-off slack, whose budgets
count from the mean arrival at the port registers, is +16.1 ps for the
block, on a path from ``rst_n`` too. The clock tree is about 26 ps shorter at
SS than in release 1.2 (mean 267.8 against 294.1 ps), which moves the
reference of the port budgets.

6 Release run
=============

Run 32 ran ``signoff run signoff/kcf.toml --release`` in the clone of run
31, pulled to commit 6855894, which adds the figures that run 31 recorded.
It ended as follows, in 50 min 43 s.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3029 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kcf (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The release bars allow no open item, so the mutant bar fails there, as in
release 1.2. ``make handoff`` followed in 10 s. The four views that it
built equal the committed ones, its SRAM power table gives 40.50 mW of
specification figures and 33.42 mW of Liberty power, and ``make
compare-views`` passed all 18 rows.

``make ci`` on a clean clone of commit 4f000f3 with an empty home folder
ran 14 of 14 steps in 1,067 s, with the release run on the same machine,
and on commit 209da0e, with nothing else running, in 1,087 s.

7 Not checked
=============

- The drop of the other feeds is sign-off's own analysis on feed points
  that the project writes, and it rests on typical-only SRAM views.
- The grid tool's 1.5 um rule was found by trial, not read from a manual.
- ``check-clock-spacing`` takes one Euclidean distance per shape pair. It
  does not model parallel run length or end-of-line rules, and it counts
  neighbours within 0.2 um only.
- The view comparison compares the worst path of each group at SS for
  setup and FF for hold only, at 0 ps input ramps.
- The differs patch of the zero-start job of survivor 97 changes an output
  only before the first reset, which the bench cannot see. Its induction is
  that of the first job, whose differs patch the bench catches.
- DRC ran on the command's draw of 141 of 703 windows, and there is no LVS
  deck. ``LANES = 4`` was not built, and no SoC-level timing was run.
