.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=======================================
Gibbons-KCF tracker: design review
=======================================

1 Findings
==========

The plan was reviewed against the requirements by readers who had no part in
it, working concrete cases through it. Each finding below gives the failing
case, its severity, the fix that the specification now holds and the test or
run that covers it. No requirement was eased. Bench runs are named by their
plusargs (see the testbench description).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's macro models write the OR of new and old data and start
       unknown, so an initialising frame leaves unknown bits in every
       template word and no response can be bit-exact.
     - high
     - The project models each of the four macros itself, with the LEF's
       pins, plain overwrite, unknown contents at power-up and an unknown
       output after a cycle with the enable low, and names these models for
       every simulation and for sign-off.
     - The memory model test (write 1, write 2, read 2) and every bit-exact
       bench run.
   * - 2
     - A stall that is only the registered inverse of tready deadlocks with a
       receiver that waits for TVALID, and an idle receiver freezes the
       input and costs latency.
     - high
     - The stall is set only when tready is low and the output skid buffer
       holds a beat after the edge.
     - ``test=wait_valid``; ``test=workload`` latency figures; the stall
       network check of the routed layout.
   * - 3
     - With tready 1, 0, 1 a read issued in the stalled cycle returns while
       the capture register is frozen, and the model drives an unknown
       value when the pipeline moves on.
     - high
     - Each SRAM wrapper has ``ce_q`` and a hold register that loads the
       macro output whenever ``ce_q`` is 1, both on the free clock; the
       output selects the hold register when ``ce_q`` is 0. Release 1.4
       replaces this by a clock gate for each SRAM (finding 28).
     - ``test=single_stalls``, bit-exact.
   * - 4
     - A second stall register at the template wall freezes the west side one
       cycle late, so three beats reach the two-beat output skid buffer.
     - high
     - One stall register; the stall crosses the wall inside its one
       buffered tree and is never registered again.
     - ``test=single_stalls``; the stall-tree report of the layout.
   * - 5
     - Training on the detection window moves the template's reference point
       by the learning factor times the motion in every frame, and the error
       reaches half the window in about 13 s of steady motion.
     - medium
     - A frame is a detection window, its response and a training window cut
       at the new position.
     - The model's tracking run over many frames; ``test=workload``.
   * - 6
     - The first update after power-up reads and decodes 8,192 undefined
       template words and counts thousands of false errors.
     - medium
     - An initialising frame writes the template and the dual coefficients
       without reading them, with checks and counters off; channel 0 of
       every accumulation writes without reading.
     - ``test=workload`` from random memory contents, zero error counts.
   * - 7
     - A core reset during a response with tready low withdraws TVALID with
       no TLAST, and the receiver joins the next response to the open one.
     - medium
     - rst_n resets both stream interfaces (integration notes), and
       ``m_axis_tuser`` marks the first beat of every response.
     - ``test=reset_in_response``.
   * - 8
     - Four banks and an 8 um channel need 89.3 um against 85 um planned,
       side-by-side 84 um memories do not fit a 20 um band, and about 280
       nets cross the wall on M6.
     - medium
     - A 90 um wall, stacked 84 um memories in a core of at least 168.3 um,
       crossing nets registered on both sides of the wall.
     - The floorplan check of the flow and the placed design's congestion.
   * - 9
     - A detection window sent before initialisation has no defined
       outcome; holding tready low blocks the initialising window, and a
       silent discard leaves the fetcher waiting for a peak record.
     - high
     - The window is taken in full and answered by one record beat with
       ``VALID`` clear; the next training window initialises. Validity is
       decided when the window is complete and any earlier update kernel
       has ended.
     - ``test=refused``.
   * - 10
     - The two clock pins may arrive with skew from the SoC's divider and
       routing; a path between the clocks repaired to zero hold slack fails
       in silicon with 40 ps of skew.
     - medium
     - The integration notes allow at most 20 ps between the pins, and the
       constraints add it to the uncertainty of every path between the
       clocks in both directions.
     - Run 3 (paths between the clocks at placement, +46 ps of hold with
       the skew included) and the sign-off timing of run 7.
   * - 11
     - A parameter write during an update kernel mixes old and new settings
       across the 1,024 dual coefficients, and an AXI4-Lite reset alone can
       load reset values mid-frame.
     - medium
     - The core copies the parameters once a frame at the decision point and
       holds the copy to the end of the frame's update kernel, through an
       AXI4-Lite reset too.
     - ``test=params`` (parameter writes during frames and an AXI4-Lite
       reset in mid-frame, bit-exact).

2 Findings on the layout and its verification
=============================================

The runs up to run 11 were reviewed in the same way. The findings are
listed below with the change that they led to and the test or run that
shows it. No requirement was eased and the RTL was not changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Two mutants survived the top-level bench with no better test: the
       accumulator memory model's enable stuck at 1, and the peak unit's
       read count stuck counting.
     - low
     - The memory model test now requires that a cycle with the enable low
       writes nothing and leaves the output unknown, and the peak unit
       bench pins the read count in and outside a read-out. The testbench
       description lists both, since the sign-off mutant check runs the
       top-level bench alone, at whose ports neither shows.
     - ``make test-memory-mutants`` (4 of 4 caught) and
       ``make test-peak-mutants`` (2 of 2 caught), both in CI.
   * - 13
     - Run 11's repair on the routed wires added 1,270 hold buffers, and
       the whole layout held 16,420. Most of them lay on scan paths, where
       neighbours in a chain hung on different clock leaves.
     - medium
     - The chains are reordered after the tree so that flops on one clock
       net follow each other (clock changes along the chains 10,114 to
       1,020).
     - Run 12: routed repair 455 buffers, all hold buffers 8,138, cells
       90,096 against 100,400.
   * - 14
     - The README gave the stall network's setup and hold but not its
       transition, which exit criterion 2 asks for at SS and FF.
     - low
     - The README gives all six figures of the final run.
     - ``make own-checks`` (stall check) on the closing layout.
   * - 15
     - The specification still planned about 50,000 cells, while the first
       synthesis gave about 77,000 with two lanes.
     - low
     - The planned size is the measured one, 77,187 cells, with the cells
       of each unit.
     - ``make synth`` and ``make synth-units``.
   * - 16
     - CI was expected to take about 30 minutes against an aim of 20.
     - low
     - The layout and bench groups run side by side, the bench builds and
       mutants on eight threads of their own, and every CI run starts from
       an empty build folder.
     - The CI run recorded in the README.

3 Findings on release 1.0
=========================

Release 1.0 (commit 71b977c) was reviewed in the same way after its sign-off.
The findings are listed below with the change that they led to in release
1.1 and the run that shows it. The RTL was changed after its freeze for
finding 19, because the power of the block could not be cut at its cause
otherwise. No requirement and no limit was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The sign-off notes were not written down: the netlist checks compare
       with ``scan_en`` at 0 and leave the 17 scan outputs out, part of the
       RTL check rests on random cycles rather than a proof, non-default
       rule nets are held to the LEF's spacing, and one set of RC rules
       serves both corners.
     - low
     - The README lists each note with the own check that stands in for it,
       or says that none does.
     - README, open items.
   * - 18
     - The sign-off power adds the specification's SRAM figures to the SRAMs'
       own Liberty power, so each fakeram7_2048x39 counts about 7.3 mW, not
       4 mW, and the total power and the IR drop are pessimistic by that
       much.
     - low
     - The README, the integration notes and the hand-off SRAM power table
       give the split into logic, SRAM Liberty power and SRAM figures.
     - ``make handoff`` (``kcf_sram_power.csv``), integration notes
       section 5.
   * - 19
     - The block had 13 clock gates for 17,230 flops, one per unit with the
       stall as its only term, so nearly every flop was clocked in every
       cycle: 28.5 mW of the 51.1 mW of logic power on the workload went to
       flops whose inputs changed in 5.7% of their cycles, and an idle
       block drew 38.4 mW.
     - medium
     - Each unit gate also stops while the unit has no work, and every
       register bank behind it loads only on its own enable, which
       synthesis turns into a bank gate (specification section 12.2).
     - Run 21: logic power 23.7 mW on the workload, 2.73 mW idle;
       12 of 12 bench runs bit-exact; the stall check counts every gate.
       The new survivors of the mutant check stay open (testbench
       description, section 8.1).
   * - 20
     - Only the routed repair's hold buffers had been traced. Of the 8,138
       hold buffers of the whole layout, 5,129 protected SRAM inputs, whose
       views ask for 50 ps of hold, while each SRAM was clocked 23 to 46 ps
       after the registers that write it.
     - medium
     - Each SRAM clock buffer moves up the register tree and is sized so
       that the SRAM is clocked near the mean arrival of its writers, never
       ahead of the earliest register (``flow/cts_post.tcl``). Hold is no
       longer repaired after global routing, whose estimates put the SRAM
       clocks 30 to 35 ps late.
     - Run 21: ``make hold-classes``, 2,755 SRAM input buffers of
       6,135.
   * - 21
     - Fed only at the two ends of each M9 pin, the grid dropped 3.42% on
       VDD and 3.79% on VSS against the 2% limit.
     - medium
     - ``make ir-ends`` was run again on the release 1.1 layout, and the
       integration notes give its figure.
     - Run 21 (2.37% on VDD and 2.74% on VSS), integration notes section 5.

4 Findings on release 1.1
=========================

Release 1.1 (commit aee9f12) was reviewed in the same way after its release
run. The findings are listed below with the change that they led to in
release 1.2 and the run that shows it. Neither changed the RTL, a
requirement or a limit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Between the abstracts of release 1.0 and 1.1, 358 of the 371 pins
       moved, by up to 53.3 um (``s_axis_tdata[131]``). The pin script gave
       each group of ports an edge region only, so the IO placer set the
       positions from each run's placement. An SoC routed to release 1.0
       could not take release 1.1 in its place.
     - high
     - The pins of release 1.0 are the block's contract
       (``flow/kcf_pins.csv``, written by ``make pin-contract`` from the
       abstract of commit 71b977c), and the flow places every signal pin
       from it by port name.
     - ``make own-checks`` and ``make place`` compare the built abstract
       and the placed DEF with the contract pin by pin. Run 23: the
       abstract equals release 1.0's, setup +11.7 ps and hold +10.2 ps.
   * - 23
     - The mutant bar's pending row rested on survivors that change no
       output, but ``make mutant-equiv`` left 3 (``feature_stripe_hold``),
       26 (``spectral_cross_hold``) and 97 (``turn_read_im_load``)
       undecided after 300 s each, and its check mutant was undecided too,
       so for three survivors the claim rested on reasoning alone and the
       stand-in check had never been seen to fail.
     - medium
     - Each of the three is proved at the unit that reads the mutated
       register, by k-induction on a miter of the unit as written and the
       patched unit with shared free inputs, with the relation of the valid
       to its data asserted as a lemma (``make survivor-proofs``, testbench
       description section 8.1). The mutant bar itself stays open.
     - CI (``survivor-proofs``): 3 proofs, and 3 counterexamples on patches
       of the same units that change an output. For 97 the sequencer's
       lane 1 output is proved equal from the first reset on.

5 Findings on release 1.2
=========================

Release 1.2 (commit 0fefed3) was read again after its release run, without
a new layout. The findings are listed below with the change that they led
to in release 1.3 and the run that shows it. None changed the RTL, the
bench, a requirement or a limit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Fed at the two ends of each M9 pin alone, which is all that an SoC
       grid stopping at the block's edge can offer, the drop of release 1.2
       was 2.51% on VDD and 2.76% on VSS against 2%. The block met its
       limit only under Pad straps 40 um apart, which the integration notes
       therefore required, and the straps left most of M9 unused.
     - high
     - M9 straps of 2 um on the release 1.0 centres and a second pair of
       0.75 um in each gap, M8 straps of 2 um, and M5 straps every 2.7 um,
       where the drop near the SRAMs lay (specification, section 14).
       Sign-off now feeds the grid at the two ends of every M9 pin.
     - Sign-off ``ir`` at the pin ends, ``make ir-feeds`` for the Pad
       straps and for release 1.0's pins alone, ``check-power-sources``,
       and the covering rule of ``check-pins`` (run 31).
   * - 25
     - The mutant bar's 'tool:' row said that the command cannot serve the
       design, but the command had never been given more time
       (``patience``). Survivors 6 and 16 rested on ``make mutant-equiv``,
       whose check mutant stayed undecided, and survivor 97 was proved
       equal only from the first reset on, not from the start of zeros that
       the command's proof takes.
     - medium
     - ``make mutants-patience`` ran the mutant check at patience 30. The
       command's proof of each mutant kept its 20 s CPU limit and decided
       none, so the row stays, with that run in it. Survivors 6 and 16 are
       decided by unit proofs, and 97 is also proved from a start of zeros.
       The interface specification gives the outputs before the first
       reset (section 6.1).
     - CI (``survivor-proofs``): 6 proofs and 6 counterexamples on patches
       that change an output, 5 of them caught by the bench.
   * - 26
     - The timing views had never been compared with flat timing of the
       same ports. That comparison also showed that ``make read-views``
       matched no bus bit, because it read the brackets of a pattern as a
       character class, and took the clock-to-output arcs as derated,
       which they are not, so the integration notes overstated the output
       setup margins by about 5% of the arc (``m_axis_tvalid`` at SS
       114.7 ps against 89.4 ps flat).
     - medium
     - ``make compare-views``, run by ``make handoff``, times the ports
       with the view as a cell and flat, and fails where a port group
       differs by more than the stated tolerance. ``make read-views``
       matches every bus bit and derates the arcs that need it.
     - ``make handoff`` (run 32): 18 rows within tolerance; seen to fail
       with the SS view in the FF session.
   * - 27
     - Nothing checked the clock rule's doubled spacing. Once written, the
       check found two clock vias on M7 of release 1.2 63 nm from the end
       of an M5 to M8 supply stack, against the rule's 64 nm, where the
       router had kept only the LEF's spacing. At an M8 pitch of 10.8 um
       the stack ends fell at four places on the M6 track grid, and at two
       of them the first via that the LEF allows came 47 or 63 nm away.
     - low
     - ``check-clock-spacing`` in ``make own-checks``. The M8 pitch is 168
       M6 tracks and every stack ends 30 nm from an M6 track, so that the
       nearest via beside a stack end keeps 71 nm.
     - ``make own-checks`` (run 31); seen to fail on the release 1.2
       layout and on a layout with one clock wire moved next to a
       neighbour.

6 Review of the SRAM clock gates
================================

The change of release 1.4, which clocks each SRAM through a gate of its own
so that the idle block stops spending power on the SRAM clock pins, was
reviewed in the same way before its RTL was written, together with the
reset input path of release 1.3. The findings are listed below with the
change that they led to and the test or run that shows it. Finding 28
replaces the fix of finding 3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - A read at edge t, the stall high at t+1 and released n cycles later.
       With the gate the macro gets no edge at t+1, so its output keeps the
       word, and mutants that select the macro output always or load the
       hold register every cycle pass every run. A gate enable stuck high
       clocks the macro with ``ce`` low and its output goes unknown, but
       the wrapper then selects the hold register and hides it. The 998
       flops of ``ce_q`` and the hold registers would serve no function and
       clock in every idle cycle.
     - medium
     - One mechanism: the wrapper's read data is the macro output, and
       ``ce_q``, the hold register and the multiplexer are removed. The
       gate's test enable is tied low, so shift gives no edge either
       (specification, sections 7.2 and 12).
     - ``make test-sram`` and ``make test-sram-mutants`` in CI, which fail
       on the gate enable stuck at 1 and stuck at 0; the top-level bench,
       12 of 12 runs bit-exact; the mutant check of the release, with the
       same survivors as release 1.3.
   * - 29
     - Idle logic of 4.0 mW passes the 5.1 mW limit of release 1.1, but
       with the 1.29 mW of the macros' leakage the block draws 5.29 mW
       against 5.0 mW.
     - low
     - One limit of 5.0 mW on the logic and the SRAM macros together
       replaces the limit on idle logic, which is recorded.
     - ``make idle-power``, seen to fail on the release 1.3 layout
       (35.99 mW).
   * - 30
     - The block's worst setup path of release 1.3 started at ``rst_n``
       and was not traced. The reset enters every unit gate enable across
       the die within its 421 ps input budget, and the gates' clock pins
       arrive 120 to 150 ps before the mean of the registers to which the
       budget refers. In the first layout with the SRAM gates the reset
       became the worst path, +6.2 ps into the corner turn's unit gate.
     - medium
     - ``make reset-tree`` traces the tree, its spread and its worst paths.
       Repair grows the reset's tree one path at a time and stops at its
       own margin, so the reset kept the least margin of the block. The
       layout now repairs to a reset budget 40 ps tighter than the
       specification's. A register at the reset pin was tried and dropped,
       because the bench requires ``s_axis_tready`` low in the first cycle
       of a reset.
     - The run record of release 1.4: the reset's worst path in sign-off
       before and after, and the trials.

7 Review of the SRAM clock schedule
===================================

The change of release 1.5, which clocks each SRAM ahead of the registers
that write it so that its inputs need few hold buffers, and gives the views
the insertion of the port registers, was reviewed in the same way before
the layout scripts were written. The findings are listed below with the
change that they led to and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The plan took 48 ps of SRAM offset at SS against late sinks at the
       mean plus 25 ps, quoting ``u_csr.u_core`` at 329.7 ps and the SRAMs
       from 256 ps, 73.7 ps apart, while the skew check gave 53.2 ps. The
       two figures came from different reports (the clock tree stage's
       estimate and extraction) and different means, so the 7 ps left in
       the arithmetic could hide a tree over 80 ps.
     - medium
     - One convention, that of ``make check-skew``: the latest less the
       earliest late arrival over every register and SRAM clock pin of
       ``clk``, on extracted wires, at SS and at FF. The offsets are bound
       from the earliest SRAM pin (no sink later than it plus 75 ps), and
       the clock tree stage keeps its choice 10 ps inside that bound for the
       error of its estimate.
     - ``make check-skew`` at SS and FF on the release 1.5 layout, with
       its earliest and latest pins, and the release 1.4 figures in the
       same convention in the run record of release 1.5.
   * - 32
     - The views gave the earliest and latest insertion over every clocked
       pin. With the SRAMs 30 ps early at FF and the late sinks pulled in,
       the midpoint would move from 7.6 ps above the mean to about 20 ps
       below it, and ``make compare-views`` would fail the other way.
       Centring it would need a spread over 80 ps.
     - high
     - The views give the insertion of the port registers, to which the
       port budgets are referred, and the comparison places the budgets at
       the port register nearest its midpoint in the flat timing as well.
     - ``make compare-views`` with 18 of 18 rows on the release 1.5 views,
       and its failure with the tree arcs moved 20 ps; the integration
       notes' insertion table and the registers it covers.
   * - 33
     - With an SRAM clocked 30 ps before its reader, a netlist run with
       delays would capture ``rd_out`` a cycle early, because the SRAM
       models carry no clock-to-output delay. The netlist runs of the
       project are zero-delay, so the bench does not see it.
     - low
     - None to the design. The class is named, and static timing judges
       it with the SRAM's 218 ps clock-to-output.
     - ``make sram-schedule`` at FF: the worst hold slack from each SRAM's
       outputs to its readers, which fails if one is negative.
   * - 34
     - The ``s_axil_aclk`` tree is balanced to ``u_csr.u_core``. Moving
       those registers 25 ps earlier at FF with the ``s_axil_aclk`` side in
       place makes every core-to-interface bit short on hold, and the other
       direction loses about 41 ps of setup at SS.
     - medium
     - The delay at the root of ``s_axil_aclk`` is set after the late sinks
       have moved, to the arrival of ``clk`` at the register interface, so
       the exchange registers move with them.
     - ``make sram-schedule``: setup at SS and hold at FF of every path
       between the two clocks, beside release 1.4's in the run record.
   * - 35
     - With about 170 ps of insertion at FF and a branch leaving the trunk
       40 ps from the root, about 230 ps of clock path is unshared under
       the 5% derate. That costs about 11 ps of hold and 18 ps of setup at
       SS, so a nominal offset of 30 ps gives about 22 ps.
     - medium
     - Each gate is fed from its writers' own subtree, and the offset and
       its bounds are chosen and stated as timed slack after derates and
       common-path credit.
     - The offset table of the run record of release 1.5, from the clock
       tree stage's log and ``make sram-schedule``.

8 Findings on release 1.5
=========================

Release 1.5 (commit 1a362e1) was read again after its release run, with
the layout tool's timing held against sign-off's reports of the same
layout. The findings are listed below with the change that they led to in
release 1.6 and the test or run that shows it. None changed the RTL, the
bench, a constraint, a requirement or a limit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - Under the functional constraints read afresh, the layout tool read
       the kernel's carry chain into ``u_kernel.change_q[0][15]`` at
       -102.8 ps of setup slack on the release 1.5 layout, where sign-off
       read +57.1 ps, and 414 endpoints more than 10 ps slower. The
       documents gave 150 ps and 98 ps for the same effect, on other
       layouts and readings.
     - high
     - The cause is the layout tool's timing of gate inputs that follow one
       signal as switching together, which it applies only where a case
       analysis holds a constant (tools description, section 7.1). Every
       stage now times each arc alone. The flow's functional constraints
       are the specification's with the stated reset budget and nothing
       else: the scan enable stays at 0 by case analysis, and shift mode is
       timed in a mode of its own.
     - The side-by-side path table of the release 1.6 run record (+57.11 ps
       in the layout tool, +57.09 ps in sign-off), and
       ``make timing-correlation``.
   * - 37
     - The flow read hold optimistic against sign-off: on a trial of
       release 1.4 sign-off's extraction read hold paths up to 5 ps
       shorter, and on the release 1.5 layout the layout tool read hold up
       to 9.5 ps above sign-off.
     - medium
     - The layout tool's extraction reads about 11% more capacitance on
       signal nets than the extractor that sign-off runs, on the same
       rules. The removal stage and the correlation take their parasitics
       from that extractor (``flow/extract.tcl``), and the removal stage
       first repairs hold that is short on them.
     - ``make timing-correlation`` on hold at FF in both modes: at most
       1.0 ps above sign-off on the release layout; seen to fail with the
       derates left out.
   * - 38
     - Hold repair left the SRAM inputs of the release 1.4 tree stage at a
       mean of 28.5 ps against its 10 ps margin, and a margin of 0 ps moved
       the mean by under 1 ps.
     - low
     - The cause is named: the repair also pads ends that already meet the
       margin, and its smallest step is one BUFx2, 9 to 23 ps at FF, since
       it does not take the kit's delay cells. Without the padding the tree
       stage needed 1,775 buffers in place of 2,173, but the routed repair
       added them back and the routed layout kept 124 more, with 8 ps less
       setup slack, so the tree stage pads as before. The removal stage's
       own repair pads nothing.
     - The repair trace of the release 1.6 run record, with the buffer
       counts of runs 53 and 54 at the tree stage and at the end.
   * - 39
     - The removal stage timed no shift mode, so a buffer whose removal
       broke only shift-mode hold would pass it, and only sign-off would
       find it.
     - medium
     - The stage times both modes at both corners, and each removal keeps
       its margin in both.
     - ``make trim-refusal``: the stage refuses a forced removal that
       breaks shift hold alone.
   * - 40
     - The drop figures of the SoC's feed options came from release 1.4's
       layout.
     - low
     - ``make ir-feeds`` was run on the release 1.6 layout, and the
       integration notes give its figures.
     - The feed table of the integration notes, section 5.
   * - 41
     - CI was timed only beside a release run.
     - low
     - CI was timed alone on a clean clone.
     - The CI figure in the README and the run record.

9 Review of spare cells and metal-only ECOs
===========================================

The plan for release 1.7 (spare groups, a metal-programmable revision and
an ECO stage that changes metal and vias only) was reviewed as the plan of
release 1.0 was. Five faults were shown, each with its failing case, and
all five are fixed in the plan. The spare count was also raised to about
70 groups, from the real die rather than from the estimate of the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - Spare flops of the registers' kind fail the scan shift check. After
       the scan swap the registers are SDFH cells, and the check counts an
       SDF cell on no chain as a fault. About 140 spare SDFH cells would
       fail it, with their SE and SI pins untied.
     - high
     - The spare flops are the plain DFFHQNx1, inserted after the scan
       swap and after global placement, with data and clock tied low.
       No later stage swaps them or puts them on a chain.
     - ``make check-scan-shift`` on the release 1.7 layout, and the
       spares' count by cell type from ``make check-spares``.
   * - 43
     - An incremental ECO route moves wires outside the change, clock
       trunks included. With +7.0 ps of hold at FF, +9.2 ps of setup at SS
       and the SRAM schedule held to its skew bound, a rerouted trunk can
       break all three, the changed-layer figure shows far more than the
       change, and an antenna diode would fail the frozen check.
     - high
     - Every net outside the change list is held as it is, and only the
       changed nets are routed. An antenna break is fixed by the route,
       never by a diode.
     - Each rehearsal's rerouted nets against its change list, and its
       slack before and after.
   * - 44
     - ``equiv`` against a full synthesis of the patched RTL may not
       decide the lane multipliers. A new flat synthesis can restructure
       the lanes, and about 1,712 multiplier registers must then be proved
       across two structures. An undecided point fails.
     - medium
     - The ECO's reference netlist is the release's synthesized netlist
       with only the changed registers' and outputs' fan-in cones taken
       from a synthesis of the patched RTL (``scripts/eco_reference.py``).
       The ECO stage proves it against the patched RTL first.
     - ``equiv`` in each rehearsal's sign-off, with nothing left unproved.
   * - 45
     - A regular grid leaves the narrow logic strips without a near spare
       group. The bank wall's 8 um channel and the 12 um east band sit
       about 41 um and 90 um from the nearest grid group. The east band
       holds the stall register, the skid buffer and the ``m_axis`` port
       registers, and about 280 nets already cross the wall on M6.
     - medium
     - A column of groups runs along every strip of rows narrower or lower
       than the pitch, and the 30 um rule is an own check.
     - ``make check-spares`` on the release 1.7 layout, with its farthest
       site named, and ``make check-spares-faults``, in which the check
       fails on each of five damaged copies.
   * - 46
     - The revision unit's constant bits can fail the toggle coverage bar.
       ``kcf_revision`` has no branch, so sign-off may hold it to toggles,
       and its eight bits never toggle.
     - low
     - If the bar counts the unit, it is excluded from coverage, with the
       reason that its bits are constant by design.
     - Sign-off coverage on the release 1.7 RTL.
