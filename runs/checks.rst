.. ===========================================================================
.. checks.rst : own sign-off checks on the routed layout
.. ===========================================================================

===================================
Own sign-off checks: routed layout
===================================

1 Checks
========

Six checks cover the targets that the sign-off command does not measure.
``make own-checks`` runs them all on ``build/flow/final`` (DEF, netlist and
SPEF) and writes its logs to ``build/checks``. Each check exits non-zero on
a miss, and also when an input, a report line or a simulation summary is
missing. The checks and their limits are listed below.

==================  ==================================================  ==========================
Target              Measured                                            Limit
==================  ==================================================  ==========================
check-outline       die shape, core height, starting utilization        2:1 with the long side
                                                                        east-west, core 166.6 um
                                                                        and one row, 54% within
                                                                        1 point
check-slvt          SLVT cells over all standard cells of the netlist   32%
check-scan-shift    shift through the 17 chains traced in the netlist   no mismatch
check-netlist-x     control outputs after both resets, from X           none unknown
check-stall-SS/FF   stall network setup and hold slack, transition      slack >= 0, Liberty limit
check-skew-SS/FF    spread of clk arrival over all its sinks            80 ps
==================  ==================================================  ==========================

The stall network is the buffered tree from ``u_output.stall_q`` and the
enable logic behind it, up to the registers, clock gates and SRAM enables
that it freezes. Its slack is that of every path launched at the stall
register, and its transition is read at every pin of the network. The timer
applies no limit to the SRAM input pins, so the default of the SRAM views
(227 ps) is applied there. The check also fails if any clock gate or SRAM
``ce_in`` lies outside the network.

Skew is the spread of the late rising arrival over every register and SRAM
clock pin of ``clk``, with the clock gates counted as part of the tree.

The scan shift runs both clocks at 5 ns in phase with ``scan_en`` high. Each
chain gets its own LFSR sequence of three chain lengths, and every bit out is
compared after the first chain length, so at least twice the chain length
is compared on each chain. Chain lengths and inversions come from a trace of
the netlist from each ``scan_in`` through buffers, inverters and SI pins.
The cell models are written from the Liberty functions with registered flop
outputs, which keeps the result independent of the depth of the clock tree.

The four-state simulation uses the kit's cell models with timing off. Both
resets are held low together for their minimum length (4 ``clk`` and
2 ``s_axil_aclk`` cycles). The ten control outputs are then sampled at every
falling edge of ``clk`` over 32 idle cycles, a read of ID, a write and read
back of LAMBDA, and 32 more idle cycles. ``scan_out`` is not judged with
``scan_en`` low, because it shows the last flop of each chain, which can be
a data register that no reset clears. Its unknown samples are counted only.

2 Results on the routed layout
==============================

The figures below come from one ``make own-checks`` on the final layout of
run 7 (RTL of commit a38ac0f, layout scripts of commit 3b78514). Each log is
in ``build/checks``.

======================  ========================================================  =======  ==================
Check                   Figure                                                    Verdict  Log
======================  ========================================================  =======  ==================
outline                 die 366.660 x 183.330 um, core 364.500 x 181.170 um,      pass     own-checks.log
                        starting utilization 53.95%
SLVT                    9.7% (9,325 of 96,083 cells)                              pass     own-checks.log
scan shift              17 chains of 202 to 1,064 flops, 17,220 flops traced,     pass     scan_shift/sim.log
                        37,044 bits, 0 mismatches
control outputs         10 outputs, 77 samples, 0 unknown                         pass     netlist_x/sim.log
stall setup, SS         +194.0 ps                                                 pass     stall_SS.log
stall hold, SS          +121.0 ps                                                 pass     stall_SS.log
stall transition, SS    178.4 ps, least margin 141.6 ps                           pass     stall_SS.log
stall setup, FF         +475.8 ps                                                 pass     stall_FF.log
stall hold, FF          +41.9 ps                                                  pass     stall_FF.log
stall transition, FF    102.7 ps, least margin 185.7 ps                           pass     stall_FF.log
skew of clk, SS         34.0 ps over 17,028 sinks                                 pass     skew_SS.log
skew of clk, FF         32.4 ps over 17,028 sinks                                 pass     skew_FF.log
======================  ========================================================  =======  ==================

The stall network has 628 nets and 371 endpoints, and it reaches all 13
clock gates and all 10 SRAM enables. Its least transition margin at SS is
at the enable of a clock gate in the corner-turn unit. The latest clock
arrival is at an SRAM clock pin at both corners.

3 Unknown stream outputs after reset
====================================

On the first routed layout (run 5) the four-state run failed on two
outputs, as the log showed.

.. code-block:: text

   netlist x: 77 samples of 10 control outputs after reset, 154 unknown, scan_out unknown in 77
   netlist x: m_axis_tlast unknown in 77 of 77 samples
   netlist x: m_axis_tuser unknown in 77 of 77 samples

``m_axis_tlast`` and ``m_axis_tuser`` came from the head entry of the
output skid buffer, which had no reset. Commit ad4b7c4 resets those two
bits with ``rst_n``, and the check passes on the layout of run 7.

4 Faults seen
=============

Each check was run once on a bad input and failed, as the table shows.

================  ==============================================================  ==============================================
Check             Bad input                                                       Result
================  ==============================================================  ==============================================
outline           DIEAREA height changed to 190 um                                not 2:1
outline           floorplan record with 17,000 um2 of cells                       60.48% misses 54%
outline           bank LEF with a height of 181 um                                core under bank and one row
SLVT              every cell of the netlist renamed to SLVT                       100.0% over 32%
scan shift        test enable of one lane clock gate tied low                     8,005 mismatches
scan shift        scan enable of one flop tied low                                1,082 mismatches
scan shift        SI nets of two flops in chains 3 and 5 swapped                  uneven chains in the trace, and 2,290
                                                                                  mismatches with the good trace
control outputs   driver of ``s_axil_arready`` disconnected                       arready unknown, no read handshake
stall             clock period cut to 400 ps                                      setup slack -226.0 ps
stall             hold uncertainty raised to 100 ps, FF                           hold slack -28.0 ps
stall             ``set_max_transition 50`` added to the constraints              transitions over the limit
stall             SPEF path that does not exist                                   error, parasitics not readable
skew              placed design without a clock tree                              17,056 ps over 80 ps
skew              trial tree built without skew repair                            99.8 ps over 80 ps
================  ==============================================================  ==============================================

The faults were made on the placed design, with ideal clocks for the stall
runs, except the undriven ``s_axil_arready`` and the transition limit, which
were made on the routed layout. The bad inputs are not kept in the
repository.

5 Not checked
=============

The SS and FF timing both read the single nominal extraction, so the
stall and skew figures do not carry the RC corners that sign-off uses.
The SRAM views are typical only, so slack and transition at the SRAM pins
are estimates. The scan shift runs at zero delay, so shift timing is left
to the shift mode of sign-off. The four-state run covers only functional
mode and one register access, with no stream traffic.

6 Checks added later
====================

Releases 1.2 and 1.3 added three checks to ``make own-checks``. Their
results on the closing layout of release 1.3 (run 31) and the bad inputs on
which each was seen to fail are given below.

=======================  =============================================  ==================================================
Check                    Result on run 31                               Bad input and result
=======================  =============================================  ==================================================
check-pins               369 signal pins equal the contract, 68         release 1.1's abstract: 358 pins differ; one VDD
                         supply rectangles lie inside supply pins       pin moved 0.5 um east: "uncovered VDD"
check-power-sources      the sign-off sources are the M9 pin ends of    the DEF of release 1.2, whose sources were the
                         the routed DEF                                 Pad-strap feed: FAIL with the difference
check-clock-spacing      18,436 shapes on M5 to M7, least 48.4, 66.0    the layout of release 1.2: 2 vias at 63 nm; one M6
                         and 64.0 nm against 48, 64 and 64 nm           clock wire moved next to a neighbour: 32 nm
=======================  =============================================  ==================================================

Release 1.4 made two of the checks stricter and added one figure. The
results on the closing layout of release 1.4 (run 41) and the bad inputs
on which each was seen to fail are given below.

=======================  =============================================  ==================================================
Check                    Result on run 41                               Bad input and result
=======================  =============================================  ==================================================
idle-power               3.54 mW of logic and SRAM macros together,     the release 1.3 layout: 35.99 mW over 5.00 mW
                         against 5.0 mW
check-stall-SS/FF        each of the 10 SRAMs clocked by a gate of its  the release 1.3 layout, whose SRAMs hang on
                         own on the stall; slack at those enables       buffers: 83 faults, 0 of 10 SRAM gate enables
                         +315.8 and +512.1 ps setup, +302.7 and
                         +174.2 ps hold
gating-report            each SRAM's share of clocked cycles, 2.0% to   the release 1.3 layout: 100% for every SRAM
                         27.1%, and its Liberty power, 6.81 mW in all
=======================  =============================================  ==================================================

The gating report has no limit of its own and records the figures.

Release 1.5 added a limit and a report. The results on the closing layout
of release 1.5 (run 50) and the bad inputs on which each was seen to fail
are given below.

=======================  =============================================  ==================================================
Check                    Result on run 50                               Bad input and result
=======================  =============================================  ==================================================
hold-classes             375 hold buffers on SRAM inputs against        the release 1.4 layout: 4,138 and 7,289, "2
                         1,208, 2,502 in all against 5,491              limits missed"
sram-schedule-SS/FF      read-out hold at least +130.5 ps at FF; paths  the constraints with 200 ps of hold uncertainty
                         between the clocks +43.9 ps setup at SS and    on every clock: 10 faults at FF, every SRAM's
                         +18.7 ps hold at FF                            read-out hold failing
=======================  =============================================  ==================================================

The SRAM offsets that the report gives are differences of arrivals and
carry no limit of their own. ``make sram-schedule`` was run after the
closing run on its layout, since the make file of that commit did not yet
call it.

Release 1.6 added two checks and changed one. The results on the release
layout (run 57, which the closing run 58 rebuilt) and the bad inputs on
which each was seen to fail are given below.

=======================  =============================================  ==================================================
Check                    Result on the release layout                   Bad input and result
=======================  =============================================  ==================================================
timing-correlation       no endpoint more than 0.82 ps above            the release 1.5 layout timed without derates:
                         sign-off's slack, in either mode or check      99,623 faults, up to +56.8 ps; release 1.5's own
                                                                        reading of its layout: 1,203 faults, up to
                                                                        +13.0 ps
trim-refusal             the removal stage refused a forced removal     the shift constraints with 14.75 ps more hold
                         that broke shift hold alone (-5.91 ps) and     uncertainty at one register, so that only its
                         kept functional hold at 6.32 ps                shift hold breaks without its buffer
compare-views            18 of 18 rows within tolerance                 its own check that each row's report is the
                                                                        row's path failed on the first 1.6 views,
                                                                        whose report showed the other clock's group
check-skew               63.4 ps at SS, 51.2 ps at FF                   run 56's layout: 106.4 ps at SS, "1 faults"
=======================  =============================================  ==================================================

The correlation compares the flow's reading with the reports of the sign-off
run that ``make signoff`` has just made, so it measures the flow's timer,
not the sign-off command.

Release 1.7 adds two checks and the ECO stage's own comparison, and its
skew check found a fault of the schedule. The results on the release
layout (run 73) and the bad inputs on which each was seen to fail are given
below.

=======================  =============================================  ==================================================
Check                    Result on the release layout                   Bad input and result
=======================  =============================================  ==================================================
check-spares             86 groups whole, farthest site 28.90 um from   check-spares-faults: a spare deleted, one moved a
                         a whole group, against 30 um                   site, one resized, one output on a function net,
                                                                        and the east band's groups left out, each failed
                                                                        with its own fault (72.37 um for the last)
eco-refusal              the stage refused twelve XOR gates near        a change list within reach (both rehearsals)
                         ``u_csr.irq_q``: the third was 41.0 um away    passed the step that refuses
ECO comparison           no net outside the change list differs, in     one changed net left out of the router's list
                         both rehearsals                                (run 66): the comparison failed, and the opens
                                                                        check found the net
check-skew               73.5 ps at SS, 52.0 ps at FF                   runs 60 to 69, a template bank at its leaf
                                                                        feed: 114.0 ps at SS, "1 faults"
hold-classes             1,246 on SRAM inputs against 1,208, a miss     the layout itself fails it (signoff/pending)
=======================  =============================================  ==================================================

The frozen check of each rehearsal's sign-off is the command's, and its
fault (one cell resized) failed it as the configuration asks.

The own checks of the closing run of the mended RTL (run 80,
``78_register_events.rst``) gave the results below.

=======================  ==================================================  ======
Check                    Result on the layout of run 80                      Status
=======================  ==================================================  ======
check-outline            366.66 x 183.33 um, starting utilization 53.50%     pass
check-pins               369 signal pins and 68 supply rectangles of the     pass
                         contract
check-power-sources      the configuration's sources are the M9 pin ends     pass
check-clock-spacing      48.4, 66.0, 64.0 nm on M5 to M7                     pass
check-slvt               10.3% (8,900 of 86,523 cells)                       pass
check-spares             86 groups whole, farthest site 29.03 um             pass
check-scan-shift         17 chains, 34,869 bits compared, 0 mismatches       pass
check-netlist-x          77 samples of 10 control outputs, 0 unknown         pass
check-stall-SS/FF        setup 135.0 / 451.0 ps, hold 126.3 / 66.1 ps,       pass
                         transition 161.2 / 81.8 ps
check-skew-SS/FF         72.9 / 44.6 ps                                      pass
idle-power               3.47 mW (logic 2.19, SRAM macros 1.29)              pass
eco-refusal              twelve XOR gates near ``u_csr.irq_q`` refused: the   pass
                         third was 38.7 um away (run after run 80 on its
                         layout)
hold-classes             3,227 on SRAM inputs against 1,208, 4,870 in all    miss
timing-correlation       at most +0.93 ps setup and +1.18 ps hold above      pass
                         sign-off
=======================  ==================================================  ======

The own checks of the closing run with the SRAM gates kept off the tree
until scheduled (run 85, ``81_sram_gates.rst``) gave the results below.

=======================  ==================================================  ======
Check                    Result on the layout of run 85                      Status
=======================  ==================================================  ======
check-outline            366.66 x 183.33 um, starting utilization 53.50%     pass
check-pins               369 signal pins and 68 supply rectangles of the     pass
                         contract
check-power-sources      the configuration's sources are the M9 pin ends     pass
check-clock-spacing      48.4, 66.0, 64.0 nm on M5 to M7                     pass
check-slvt               11.2% (9,302 of 83,311 cells)                       pass
check-spares             86 groups whole, farthest site 29.03 um             pass
check-scan-shift         17 chains, 34,869 bits compared, 0 mismatches       pass
check-netlist-x          77 samples of 10 control outputs, 0 unknown         pass
check-stall-SS/FF        setup 148.8 / 421.5 ps, hold 161.6 / 76.0 ps,       pass
                         transition 155.4 / 82.0 ps
check-skew-SS/FF         64.6 / 48.0 ps                                      pass
idle-power               3.49 mW (logic 2.20, SRAM macros 1.29)              pass
hold-classes             388 on SRAM inputs against 1,208, 1,813 in all      pass
sram-schedule            0 faults at SS and FF, offsets +22.1 to +35.0 ps    pass
timing-correlation       at most +0.78 ps setup and +0.99 ps hold above      pass
                         sign-off
compare-views            17 of 18 rows, then 18 of 18 with the resets        fail,
                         compared by clock (commit a512254), run after       then
                         run 85 on its files                                 pass
eco-refusal              twelve XOR gates near ``u_csr.irq_q`` refused: the   pass
                         third was 38.7 um away (run 84, whose layout
                         equals that of run 85)
=======================  ==================================================  ======
