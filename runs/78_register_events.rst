.. ===========================================================================
.. 78_register_events.rst : register events mended, layout and sign-off
.. ===========================================================================

=====================================================
Runs 78 to 80: register events on the 1.7 layout
=====================================================

The RTL of commit 54a6116 mends four faults between the core's events and
requests and the register interface, which the ports showed on the RTL of
commit 7eef1d6. Run 78 laid the mended RTL out with the scripts of release
1.7 and failed sign-off's slack group on the reset path. Run 79 adds a
stage that takes the clock gates that the reset reaches late in SLVT.
Run 80 is the whole ``make signoff`` with ``--record`` from a clean clone
of commit f970644, whose layout is byte for byte that of run 79.

1 Faults and tests
==================

The faults and their mends are listed below. Each has a test in the
top-level testbench (``tb/README.rst``, section 6) that fails on the RTL of
commit 7eef1d6 and passes on the mended RTL.

=====================================  ==================================================  ==================================
Fault on 7eef1d6                       Mend                                                Test, and its failure on 7eef1d6
=====================================  ==================================================  ==================================
With tready low as the peak record     ``kcf_output`` registers a pulse one edge after     ``record_entry`` (wait_valid run):
enters the buffer, the peak unit       the push of the beat with tlast, which the stall    DONE 0 at a read two s_axil_aclk
froze with ``peak_done`` high, and     does not freeze, and the register side counts it    edges after an entry with tready
DONE, FRAME_COUNT, PEAK_LO/HI and      without the stall. The sequencer ends a frame       low
BUSY waited until the record left      without an update on the push itself.
irq rose one s_axil_aclk cycle after   irq is formed from ``status_q`` and the arrivals    ``irq_edge`` (registers and secded
the first read that returned a bit     in flight, the value that a read returns            runs): irq 0 after the edge of the
                                                                                           first read that returned REFUSED,
                                                                                           FRAMING, UNCORRECTABLE
A W1C at the edge of that read left    the W1C clears ``status_q`` and the arrivals of     ``w1c_edge``: the bit still set
the bit set                            its edge                                            after a W1C at that read
A second detection window dropped an   ``copy_init`` is kept while a frame copy stands     ``init_request`` (refused run):
INIT request that the first took                                                           the training window updated
                                                                                           instead of initialising
=====================================  ==================================================  ==================================

The unit benches of the register interface, the peak unit and the output
buffer follow the same rules, and ``make test-output`` joins CI. The
bench's 12 runs take 2.2 s more in all, and the frame and latency figures
are unchanged (section 3).

2 Reset path (runs 78 and 79)
=============================

Sign-off's slack group failed on run 78 at three clock gate enables.

.. code-block:: text

   fail setup/func/SS: -0.001098 ns (at least 0), rst_n to u_peak.u_gate.u_icg_clone1/ENA;
        3 of 34416 endpoints miss, by 0.003072 ns in all

The port budget of ``rst_n`` refers to the latest register that it
reaches (``u_kernel.norm_win_in_q[22]``, 278.9 ps at SS), and the gate's
clock pin lies at 122.1 ps, so the reset has 188 ps from the pin on the
north edge to the enable. Its tree, built by repair, reaches this gate,
68 um from the pin, through nine buffers and inverters and an OR2, all
SLVT, and the repair on routed wires stopped at +0.9 ps on its
own parasitics with no further step worth its cost. The flow read the
path 1.7 ps above sign-off. Run 79 adds ``flow/reset_gates.tcl`` after the
removal of hold buffers. It times every ICG enable from ``rst_n`` at the
specification's budget on sign-off's parasitics, takes each gate under
6 ps in SLVT, whose enable setup at SS is about 8 ps shorter on the same
footprint, and times hold in both modes again.

.. code-block:: text

   kcf reset gates: u_peak.u_gate.u_icg_clone1 ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, reset setup 0.56 to 8.03 ps at SS
   kcf reset gates: 8 gates taken in SLVT
   kcf reset gates: func setup 6.91 ps at SS at u_peak.u_gate.u_icg/ENA, hold 5.92 ps at FF at u_output.spare_q[64]$_DFFE_PP_/SI

==================================  ==============  ==============
Figure                              Run 78          Run 79
==================================  ==============  ==============
setup SS, hold FF (sign-off)        -1.1, +6.6 ps   +6.8, +5.8 ps
endpoints short of setup            3               0
gates in SLVT                       0               8 of 924
==================================  ==============  ==============

3 Closing run (run 80)
======================

Run 80 is ``make signoff SIGNOFF_FLAGS=--record JOBS=8`` from a clean
clone of commit f970644 with an empty build folder, in 79.1 minutes. Its
DEF equals that of run 79 (md5 0ea34281). The sign-off run ended as
follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 596 s
   PASS  bench        16 of 16 items passed, 1959 s
   PASS  slack        33 of 33 items passed, 2339 s
   PASS  coverage     3 of 3 items passed, 2596 s
   PASS  ir           2 of 2 items passed, 2806 s
   PASS  gatesim      24 of 24 items passed, 3764 s
   PASS  drc          3 of 3 items passed, 4001 s
   OPEN  mutants      1 of 2 items passed, 4044 s
   SIGNOFF OPEN kcf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutant bar is open on its ``tool:`` row with the survivors of release
1.6 (3, 6, 11, 15, 26, 97 and 98), 25 of 30 and 18 of 20 caught. Every own
check passed, and so did the timing correlation, apart from
``hold-classes`` (section 4). The gating report stopped on the 172 spare
flops, whose clock is on a tie cell and has no activity. It now counts them
and leaves them out, and its figures below come from a run of the mended
report on the files of run 80.

=====================================  ====================  ====================
Figure                                 Run 73 (release 1.7   Run 80
                                       layout so far)
=====================================  ====================  ====================
synthesized cells, synthesis log       72,534 (7eef1d6,      76,859
                                       again)
placed cells, cell area                81,315, 12,990 um2    86,523, 13,388 um2
setup SS, hold FF, both modes          +6.4, +6.8 ps         +6.8, +5.8 ps
worst setup path                       ``rst_n`` to          ``rst_n`` to
                                       ``u_control.u_gate``  ``u_peak.u_gate``
skew SS, FF (own check)                73.5, 52.0 ps         72.9, 44.6 ps
hold buffers, SRAM inputs and all      1,246, 3,031          3,227, 4,870
stall setup, hold, transition, SS      143.5, 92.5,          135.0, 126.3,
                                       145.8 ps              161.2 ps
logic power on the workload, TT        22.2 mW               22.4 mW
idle power, logic and SRAMs            not run               3.47 mW
static drop, VDD and VSS               not run               1.25%, 1.25%
frame and latency cycles               36,218, 12,356        36,218, 12,356
coverage, lines and branches           99.35%, 98.50%        99.35%, 98.51%
farthest site from a whole group       28.90 um              29.03 um
compare-views                          18 of 18              18 of 18
=====================================  ====================  ====================

The figures of run 73 are those of its slack group and own checks
(``60_release_1_7.rst``), and its power that of the ``irq_pulse``
rehearsal on it (run 76). The synthesis of the mended RTL maps the lanes'
arithmetic differently from that of commit 7eef1d6 under the same
settings: 76,859 cells of 33,568 um2, against 72,534 of 33,276 um2 when
the RTL of commit 7eef1d6 was synthesized again on this machine, with 869
fewer FAx1 and 1,208 more INVx1. The rest of the layout follows from that
netlist.

Not run on this layout: the release run (``--release``), whose bars allow
no open item and so would fail on the mutant bar, and the two rehearsals,
whose patches change the RTL and bench of commit 7eef1d6.

4 SRAM-input hold buffers
=========================

The layout of the mended RTL carries 3,227 hold buffers on SRAM inputs,
against 1,246 on the release 1.7 layout (run 73) and the limit of 1,208,
and 4,870 in all against 5,491. The SRAM schedule of the clock tree stage
stopped at its 70 ps skew bound at all ten SRAMs, because the tree put the
latest registers (``u_control.select_*``) 294.1 ps late at SS, against
280.0 ps in run 73. The late-sink stage kept eight leaf buffers at 283.8
to 291.4 ps, because moving them up a level would have put their sinks 54
to 85 ps earlier, ahead of the earliest register. Two template banks
took the least spread that the bound allows (70.2 and 71.9 ps). The
count stays a miss in ``signoff/pending``, and no attempt was made on this
layout. Runs 81 to 85 (``81_sram_gates.rst``) trace the cause to the clock
tree stage and mend it there.
