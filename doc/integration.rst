.. ===========================================================================
.. integration.rst : what the SoC provides to the kcf macro
.. ===========================================================================

========================================
Gibbons-KCF tracker: integration notes
========================================

Gibbons-KCF is the kernelized correlation filter tracker of the drone camera
SoC, delivered as one flat hard macro on ASAP7 with a die of 366.66 x
183.33 um. It takes patch windows from the fetcher on its west edge, returns
each response and its peak record to the gimbal controller on its east edge,
and is configured through AXI4-Lite on its north edge, which also carries
the interrupt, the clocks, the resets and the scan pins. The south edge has
no pins.

1 Clocks
========

The SoC provides ``clk`` at 1.188 GHz and ``s_axil_aclk`` at 594 MHz,
divided from it, with the rising edges of ``s_axil_aclk`` on every other
rising edge of ``clk``. The skew between the two pins must not exceed
20 ps in either direction at any corner. The block's constraints add this
skew to the uncertainty of every path between the two clocks, so a larger
skew can break hold on those paths, which no clock frequency mends.

The clock pins and their periods are listed below.

===============  ==============  ==========  ===========================
Pin              Domain          Period      Period in scan shift
===============  ==============  ==========  ===========================
``clk``          core            842 ps      5.0 ns
``s_axil_aclk``  AXI4-Lite       1,684 ps    5.0 ns, in phase with clk
===============  ==============  ==========  ===========================

The timing views count from the clock pins and include the block's clock
tree. The SoC registers that exchange data with the block must therefore be
clocked later than the block's clock pins by the insertion delay of the
block's port registers. These are the registers that capture from a
stream, AXI4-Lite or interrupt port or launch to one, 367 on ``clk`` and 67
on ``s_axil_aclk``. The registers reached only from the two resets or the
scan ports are not counted, because ``rst_n`` reaches registers across the
whole block, from the earliest sink of the tree to the latest, and the scan
ports carry only the shift. The SRAM clock pins time against no port. The
31 clock gates whose enables capture from a port are not counted either,
because they are part of the tree rather than its sinks, as in the
reference rule of the constraints.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin give the earliest early and the latest late arrival at the port
registers, without derates, as measured on the routed layout in the session
that writes the view. Their values at an ideal clock ramp on the release
1.6 layout are given below, beside the spread over every register and SRAM
clock pin of the same layout. The SRAMs are clocked ahead of their writers
(Gibbons-KCF tracker: specification, section 14), so the earliest pin of
``clk`` is an SRAM's. The midpoint stands in for the arrival at the port
registers in section 8.2.

===========  ======  =============  ===========  =============  =============================
Clock        Corner  Earliest (ps)  Latest (ps)  Midpoint (ps)  Every register and SRAM (ps)
===========  ======  =============  ===========  =============  =============================
clk          SS      239.7          275.5        257.6          217.7 to 283.9
s_axil_aclk  SS      251.4          264.5        258.0          251.4 to 264.8
clk          TT      184.3          211.6        197.9          159.7 to 216.7
s_axil_aclk  TT      188.2          197.6        192.9          188.2 to 198.0
clk          FF      154.3          176.9        165.6          128.6 to 180.8
s_axil_aclk  FF      151.0          159.5        155.2          151.0 to 159.9
===========  ======  =============  ===========  =============  =============================

The earliest port register of ``clk`` is the patch input's
``u_input.entry[0][111]`` and the latest its ``u_input.entry[0][77]``, at
every corner. On ``s_axil_aclk`` they are ``u_csr.bvalid_q`` at SS and
``u_csr.w_data_q[13]`` at TT and FF, and ``u_csr.rdata_q[12]`` at SS and
``u_csr.irq_q`` at TT and FF. Release 1.6 moves the port registers of
``clk`` about 15 ps later at SS and 11 ps later at FF than release 1.5,
and those of ``s_axil_aclk`` by under 7 ps, so an SoC balanced to release
1.5 must take these figures. The tables are indexed by the transition at
the clock pin, and every entry is measured at its own transition. A slower
ramp delays the port registers by the same amount as every other register,
within 0.05 ps from 0 to 320 ps on the release 1.4 layout, because it acts
on the first stage of the tree alone.

2 Resets
========

Both resets are synchronous and active low. Each is a timed input of its own
clock and must be driven from a register on that clock. Their minimum
lengths are given below, and their effects in the interface specification
(Gibbons-KCF tracker: interface, section 6).

==================  ===============  ======================================
Reset               Clock            Minimum length
==================  ===============  ======================================
``rst_n``           ``clk``          4 clk cycles (2 s_axil_aclk cycles)
``s_axil_aresetn``  ``s_axil_aclk``  2 s_axil_aclk cycles (4 clk cycles)
both                                 the longer of the two
==================  ===============  ======================================

``rst_n`` is also the reset of both stream interfaces, so the patch
fetcher's master port and the gimbal controller's slave port must be reset
with it. A response that a core reset cuts short is not completed, and
``m_axis_tuser`` marks the first beat of the next response.
``s_axil_aresetn`` holds the five ready and valid outputs of the AXI4-Lite
port low through logic alone, without a register, and section 8.2 gives the
margin of that path.

3 Streams
=========

Both streams are AXI4-Stream on ``clk``. Their handshakes are summarized
below and specified in the interface specification (Gibbons-KCF tracker:
interface, sections 2 and 3).

===========  =====  ==================================================================
Stream       Edge   Handshake
===========  =====  ==================================================================
patch        west   ``s_axis_tready`` is a register output behind a two-beat skid
                    buffer. The block takes at most one beat every two cycles on
                    average, and a new window only when its feature memories are
                    free. The fetcher may present beats at any rate.
response     east   ``m_axis_tready`` is registered at the port and freezes the
                    datapath from the cycle after it falls. The receiver may wait
                    for ``m_axis_tvalid`` before it raises tready, and a receiver
                    that holds tready low while no beat is pending stalls nothing.
===========  =====  ==================================================================

A window is 32 stripes of 130 beats. The response to a detection window is
257 beats, of which the last carries the peak record with ``m_axis_tlast``.
The patch fetcher sends each training window once the peak record of the
detection window has left, cut at the position that the record gives.

The block answers every detection window with a peak record, also when it
refuses the window because no template is valid. A refused window is
answered by a single beat with both ``m_axis_tuser`` and ``m_axis_tlast``
set and the record's ``VALID`` bit clear. The fetcher can therefore always
wait for a record, and the training window that it sends next initializes
the template. Without back-pressure the peak record leaves within
14,000 cycles of the last detection beat, the limit of the specification
(Gibbons-KCF tracker: specification, section 11.2).

4 Registers
===========

The AXI4-Lite port is a 32-bit slave on ``s_axil_aclk`` with 12 address
bits. Its register map, reset values and access rules, the cycle behaviour
of its channels and the outcome of requests that meet on one register are
specified in the interface specification (Gibbons-KCF tracker: interface,
sections 4 and 5). ``irq`` is an active-high level on ``s_axil_aclk`` and
falls when the status bits that raised it are cleared. ``bresp`` and
``rresp`` are always OKAY. ``awprot``, ``arprot`` and the address bits 1
and 0 are ignored, and no register bit is written from ``wdata[31:16]``.
The timing views have no arcs on these pins.

5 Power
=======

The block's supply pins VDD and VSS are straps on M9 that run north-south
over the full height of the core. Each rail has 34 straps of 2.0 um on the
centres of the release 1.0 pins, at a pitch of 10.8 um, and 33 straps of
0.75 um between them, so every supply rectangle of the release 1.0
abstract lies inside a pin of its net. The static IR drop of the block is
held to 2% per rail of the supply.

The SoC may join the grid in any of the ways of the following table. Sign-off
feeds each M9 pin at its two ends on the north and south edges and nothing
else, which is the least that an SoC can offer, and the other two figures
come from ``make ir-feeds``. All figures are estimates, because the feed
points are assumed and the SRAM views are typical only.

=============================================  ===============  ===============
SoC connection, drop on VDD / VSS              Release 1.4      Release 1.6
=============================================  ===============  ===============
M9 (or M8 and M9) straps that end at the       1.24% / 1.25%    1.25% / 1.25%
block's edge and join every M9 pin at both
ends (sign-off)
the same, but only at the pins of release      1.28% / 1.28%    1.28% / 1.28%
1.0 (an SoC routed to release 1.0)
Pad straps 40 um apart, centred on the die,    0.41% / 0.35%    0.43% / 0.40%
crossing every M9 pin (five feeds a pin)
limit                                          2%               2%
=============================================  ===============  ===============

Release 1.2 needed the Pad straps, and releases 1.3 to 1.6 do not. The
grid of release 1.6 is that of release 1.3. The two other feeds were run
on the release 1.6 layout (``make ir-feeds``, beside its closing run), and
were not run on release 1.5. The drops of the block and of the SoC grid
add, so the SoC's own drop up to the pin ends must stay within what the
table leaves of the 2%.

The drop is computed at the power of the sign-off workload at TT. That power
adds the specification's figure of each SRAM to the SRAM's own Liberty power,
so each SRAM is counted twice, and the drop is pessimistic by the Liberty
share. The split of the release 1.6 closing run (run 58) is given in the
following table. The hand-off file ``kcf_sram_power.csv`` gives each instance. Since
release 1.4 each SRAM is clocked only in the cycles that read or write it,
so its Liberty power follows its share of accesses.

==================  =====  ==============  ==============  ==============
Macro               Count  Specification   Liberty         Counted, each
                           (mW each)       (mW each)       (mW)
==================  =====  ==============  ==============  ==============
fakeram7_2048x39    4      4.0             0.65            4.65
fakeram7_256x256    1      6.0             0.92            6.92
fakeram_256x128     4      4.0             0.54 to 1.01    4.54 to 5.01
fakeram_256x64      1      2.5             0.19            2.69
==================  =====  ==============  ==============  ==============

Of the workload's 69.5 mW, 22.2 mW are the logic, 40.5 mW the SRAM
figures and 6.8 mW the SRAMs' Liberty power.

The block runs one detect-and-update a video frame, 36,218 cycles or
30.5 us at 1.188 GHz, and is idle for the rest of each 16.67 ms frame at 60
frames a second. Its average power is therefore its idle power. The
following table gives the Liberty power of the logic and the SRAM macros at
TT on the final layout, without the specification's SRAM figures. The
average assumes one workload frame a video frame.

==========================================  ===========  ===========
Power at TT                                 Release 1.5  Release 1.6
==========================================  ===========  ===========
idle, logic (``make idle-power``)           2.25 mW      2.15 mW
idle, SRAM macros                           1.29 mW      1.29 mW
idle, total (limit 5.0 mW)                  3.54 mW      3.44 mW
workload, logic and SRAM Liberty power      29.18 mW     29.00 mW
average at 60 frames a second               3.59 mW      3.49 mW
==========================================  ===========  ===========

The idle SRAM power is the macros' leakage, 0.129 mW each. These figures
are estimates, because the SRAM views are typical only.

6 Pins
======

The signal pins lie on the north, west and east edges, on M5 along the north
edge and on M4 along the west and east edges. The supply pins are the M9
straps of section 5, which lie over the die rather than on an edge (edge
``area`` in the tables).

The signal pins of release 1.3 are those of release 1.0 and 1.2. Every
signal pin keeps the layer and rectangle of the release 1.0 abstract, which
the pin contract ``flow/kcf_pins.csv`` holds, and the flow places each pin
from it. The supply pins are wider than those of release 1.0, and more,
and each supply rectangle of the contract lies inside a supply pin of its
net, so an SoC grid that joins the release 1.0 supply pins still lands on
its net. The pins of release 1.1 are not those of release 1.0: 358 of its
371 pins lie elsewhere, by up to 53.3 um. ``make own-checks`` holds the
built abstract to the contract, signal pins pin by pin and supply pins by
that covering rule. The tables of this section were printed by ``make
read-views`` from the contract, with the views and the routed DEF of run 31
(DEF SHA-256 beginning 9a1b8ed21c57, 243,537 components). The supply rows
give the release 1.0 rectangles of the contract.

The pins are counted by edge and layer in the following table.

=====  =====  ====
Edge   Layer  Pins
=====  =====  ====
north  M5     152
west   M4     149
east   M4     68
south  none   0
area   M9     2
=====  =====  ====

Each port lies on its edge within the span given below, measured at the pin
centres from the south-west corner of the die.

=====  =====  ===================  ====  ====  =========  =======
Edge   Layer  Port                 Pins  Axis  From (um)  To (um)
=====  =====  ===================  ====  ====  =========  =======
north  M5     scan_out[16:0]       17    x     122.316    244.428
north  M5     scan_in[16:0]        17    x     122.412    244.236
north  M5     scan_en              1     x     142.284    142.284
north  M5     clk                  1     x     142.860    142.860
north  M5     s_axil_bresp[1:0]    2     x     179.244    188.460
north  M5     s_axil_rresp[1:0]    2     x     180.012    180.396
north  M5     rst_n                1     x     210.828    210.828
north  M5     s_axil_rdata[31:0]   32    x     216.204    222.636
north  M5     s_axil_aclk          1     x     220.428    220.428
north  M5     s_axil_rready        1     x     220.812    220.812
north  M5     s_axil_rvalid        1     x     220.908    220.908
north  M5     s_axil_wdata[31:0]   32    x     221.004    242.892
north  M5     s_axil_arvalid       1     x     221.676    221.676
north  M5     s_axil_aresetn       1     x     221.772    221.772
north  M5     s_axil_arready       1     x     221.868    221.868
north  M5     s_axil_bvalid        1     x     222.732    222.732
north  M5     s_axil_bready        1     x     222.828    222.828
north  M5     s_axil_wready        1     x     223.020    223.020
north  M5     s_axil_awready       1     x     223.116    223.116
north  M5     s_axil_wvalid        1     x     223.308    223.308
north  M5     s_axil_araddr[11:0]  12    x     223.404    243.948
north  M5     s_axil_awvalid       1     x     223.500    223.500
north  M5     irq                  1     x     223.788    223.788
north  M5     s_axil_awaddr[11:0]  12    x     224.556    243.372
north  M5     s_axil_wstrb[3:0]    4     x     225.036    225.804
north  M5     s_axil_awprot[2:0]   3     x     242.988    243.180
north  M5     s_axil_arprot[2:0]   3     x     243.468    243.756
west   M4     s_axis_tdata[143:0]  144   y     64.332     115.884
west   M4     s_axis_tuser[1:0]    2     y     95.628     96.396
west   M4     s_axis_tready        1     y     96.588     96.588
west   M4     s_axis_tvalid        1     y     96.684     96.684
west   M4     s_axis_tlast         1     y     97.452     97.452
east   M4     m_axis_tdata[63:0]   64    y     163.788    177.420
east   M4     m_axis_tlast         1     y     166.092    166.092
east   M4     m_axis_tuser         1     y     167.724    167.724
east   M4     m_axis_tvalid        1     y     168.396    168.396
east   M4     m_axis_tready        1     y     170.700    170.700
area   M9     VSS                  34    x     3.080      359.480
area   M9     VDD                  34    x     6.280      362.680
=====  =====  ===================  ====  ====  =========  =======

The abstract obstructs all metal layers and the threshold-voltage implant
layers over the whole die, as the following table lists. No SoC wire can
therefore cross the block on M1 to M9, and the SoC grid joins the M9 supply
pins from above.

=====  ======  ==========  ==========================
Layer  Shapes  Area (um2)  Extent (um)
=====  ======  ==========  ==========================
LVTN   1       67219.8     (0, 0) to (366.66, 183.33)
LVTP   1       67219.8     (0, 0) to (366.66, 183.33)
SLVTN  1       67219.8     (0, 0) to (366.66, 183.33)
SLVTP  1       67219.8     (0, 0) to (366.66, 183.33)
M1     1       67219.8     (0, 0) to (366.66, 183.33)
M2     1       67219.8     (0, 0) to (366.66, 183.33)
M3     1       67219.8     (0, 0) to (366.66, 183.33)
M4     1       67219.8     (0, 0) to (366.66, 183.33)
M5     1       67219.8     (0, 0) to (366.66, 183.33)
M6     1       67219.8     (0, 0) to (366.66, 183.33)
M7     1       67219.8     (0, 0) to (366.66, 183.33)
M8     1       67219.8     (0, 0) to (366.66, 183.33)
M9     1       67219.8     (0, 0) to (366.66, 183.33)
=====  ======  ==========  ==========================

7 Scan
======

The block has full scan in 17 chains of muxed-D flops, stitched by
placement. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The
chains, their clocks and their lengths are listed below, from a trace of
the final netlist of the layout in section 6.

========  ===============  ==================
Chains    Clock            Flops
========  ===============  ==================
0 to 14   ``clk``          1,065 in each
15        ``clk``          1,058
16        ``s_axil_aclk``  202
all                        17,235
========  ===============  ==================

The 172 spare flops of release 1.7 (section 10) are plain flops on no
chain, with their data and clock tied low. For a shift, ``scan_en`` is held
high throughout and both clocks run in phase at 200 MHz (5.0 ns). ``scan_en`` must be held low in functional
operation. The scan flops have only an inverted output, so the data is
inverted at each flop of a chain, and test patterns must allow for the
inversion at each flop position. Because each chain has an even number of
inversions from its input to its output, ``scan_out[n]`` repeats
``scan_in[n]`` after as many shift cycles as chain ``n`` has flops.

8 Views
=======

8.1 Files
---------

``make handoff`` writes the hand-off views of the routed layout into
``build/handoff``, as the following table lists.

==========================  ======================================================
File                        Contents
==========================  ======================================================
``kcf.gds``                 layout, with the SRAM macros as empty cells of their
                            names, to be merged with the SRAM layouts
``kcf.lef``                 abstract, pins on M4 (east and west) and M5 (north),
                            supply pins on M9, M1 to M9 and the implant layers
                            obstructed over the die
``kcf.v``                   gate-level netlist of the routed layout
``kcf.spef``                parasitics extracted from the routed layout
``kcf_SS.lib``              timing view at SS, 0.63 V, 100 C
``kcf_TT.lib``              timing view at TT, 0.70 V, 25 C
``kcf_FF.lib``              timing view at FF, 0.77 V, 0 C
``kcf_func.sdc``            functional constraints
``kcf_shift.sdc``           scan shift constraints
``kcf_sram_power.csv``      SRAM power figures used for the static IR drop
==========================  ======================================================

Each timing view is written in a session that loads one corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The views are written from
the functional constraints without their driving cells, so that no input
driver is counted into the arcs. The Liberty of the SRAM macros is typical
only, so the block's timing includes a 10% derate on them, and figures that
rest on them are estimates. The abstract and the three timing views are also
kept under version control in ``views``, and ``make read-views
VIEWS_DIR=views`` reads that copy.

8.2 Port timing
---------------

``make read-views`` holds the arcs of the three timing views to the port
budgets of the specification (Gibbons-KCF tracker: specification,
section 15). Because the arcs include the clock tree and the budgets count
from the port registers, each check adds the mean insertion delay of
section 1, with the late cell derate of the constraints (1.05) where the
tree launches data and the early one (0.95) where it captures.

The setup and hold arcs of the inputs carry the derates of the constraints.
The clock-to-output arcs, the arcs of the through paths and the clock tree
arcs do not, and the checks scale them by the late derate for setup and by
the early one for hold. A view written with every derate at 1 differed from
the hand-off view only in its setup, hold, pulse width and period checks.
No arc carries the clock uncertainty, since a view written with the
uncertainty at 0 and at 100 ps differed only in the minimum period of
``clk``. The checks therefore add the uncertainty of the constraints (25 ps
for setup and 8 ps for hold, 45 ps and 28 ps between the clocks). Each table
is read at 0 ps transitions, and outputs at their pin capacitance plus the
10 fF load of the constraints. The rules are given in the following table.

=============  ==================================================================
Check          Rule
=============  ==================================================================
input setup    budget + setup arc + tree + uncertainty <= period
input hold     hold arc + uncertainty <= tree + minimum budget
output setup   clock-to-output + budget + uncertainty <= period + tree
output hold    tree + uncertainty <= minimum clock-to-output + minimum budget
through setup  input budget + arc + output budget + tree + uncertainty <= period
through hold   tree + uncertainty <= minimum budgets + minimum arc
=============  ==================================================================

The period is that of the budget's clock. Both budgets of a through path
count from the arrival at one register, so its tree is the latest insertion
delay with the late derate less the earliest with the early derate.
``rst_n`` is timed on ``clk`` and also reaches registers on
``s_axil_aclk``, whose arcs are held to the period of ``clk``. Each group
includes every bit of its buses. The worst arc of each input group at each
corner is given below.

==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  =================
Ports                               Corner  Check  Clock        Arc (ps)  Tree (ps)  Uncertainty (ps)  Budget (ps)  Margin (ps)  Worst pin
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  =================
s_axis_tdata, tvalid, tlast, tuser  SS      setup  clk          -6.0      270.5      25                337          215.5        s_axis_tvalid
s_axis_tdata, tvalid, tlast, tuser  SS      hold   clk          207.6     244.7      8                 0            29.1         s_axis_tdata[139]
m_axis_tready                       SS      setup  clk          8.6       270.5      25                421          116.9        m_axis_tready
m_axis_tready                       SS      hold   clk          165.2     244.7      8                 0            71.6         m_axis_tready
s_axil_* inputs                     SS      setup  s_axil_aclk  363.5     270.9      25                758          266.6        s_axil_araddr[9]
s_axil_* inputs                     SS      hold   s_axil_aclk  207.6     245.1      8                 0            29.4         s_axil_wvalid
rst_n                               SS      setup  clk          77.8      270.5      25                421          47.7         rst_n
rst_n                               SS      hold   s_axil_aclk  182.8     244.7      28                0            33.9         rst_n
s_axis_tdata, tvalid, tlast, tuser  TT      setup  clk          -20.9     207.8      25                337          293.1        s_axis_tvalid
s_axis_tdata, tvalid, tlast, tuser  TT      hold   clk          166.5     188.0      8                 0            13.5         s_axis_tdata[121]
m_axis_tready                       TT      setup  clk          -7.8      207.8      25                421          196.0        m_axis_tready
m_axis_tready                       TT      hold   clk          130.6     188.0      8                 0            49.4         m_axis_tready
s_axil_* inputs                     TT      setup  s_axil_aclk  241.0     202.5      25                758          457.5        s_axil_araddr[9]
s_axil_* inputs                     TT      hold   s_axil_aclk  158.3     183.2      8                 0            16.9         s_axil_wvalid
rst_n                               TT      setup  clk          54.4      207.8      25                421          133.8        rst_n
rst_n                               TT      hold   s_axil_aclk  136.3     188.0      28                0            23.7         rst_n
s_axis_tdata, tvalid, tlast, tuser  FF      setup  clk          -29.4     173.9      25                337          335.5        s_axis_tvalid
s_axis_tdata, tvalid, tlast, tuser  FF      hold   clk          144.8     157.3      8                 0            4.5          s_axis_tdata[121]
m_axis_tready                       FF      setup  clk          -17.9     173.9      25                421          240.0        m_axis_tready
m_axis_tready                       FF      hold   clk          113.8     157.3      8                 0            35.5         m_axis_tready
s_axil_* inputs                     FF      setup  s_axil_aclk  174.4     163.0      25                758          563.6        s_axil_araddr[9]
s_axil_* inputs                     FF      hold   s_axil_aclk  133.0     147.5      8                 0            6.5          s_axil_wvalid
rst_n                               FF      setup  clk          43.3      173.9      25                421          178.9        rst_n
rst_n                               FF      hold   s_axil_aclk  110.0     157.3      28                0            19.3         rst_n
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  =================

The worst arc of each output group, and of the path from
``s_axil_aresetn`` to the AXI4-Lite ready and valid outputs, is given below.
The arcs of outputs and through paths are given with their derate.

==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ===============
Ports                               Corner  Check  Clock        Arc (ps)  Tree (ps)  Uncertainty (ps)  Budget (ps)  Margin (ps)  Worst pin
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ===============
m_axis_tdata, tvalid, tlast, tuser  SS      setup  clk          575.9     244.7      25                421          64.9         m_axis_tvalid
m_axis_tdata, tvalid, tlast, tuser  SS      hold   clk          413.1     270.5      8                 0            134.6        m_axis_tdata[3]
s_axis_tready                       SS      setup  clk          463.5     244.7      25                421          177.3        s_axis_tready
s_axis_tready                       SS      hold   clk          396.2     270.5      8                 0            117.7        s_axis_tready
s_axil_* outputs, irq               SS      setup  s_axil_aclk  485.2     245.1      25                758          660.9        s_axil_wready
s_axil_* outputs, irq               SS      hold   s_axil_aclk  367.6     270.9      8                 0            88.7         s_axil_rvalid
s_axil_aresetn to outputs           SS      setup  s_axil_aclk  81.4      38.9       25                1516         22.7         s_axil_rvalid
s_axil_aresetn to outputs           SS      hold   s_axil_aclk  66.8      38.9       8                 0            19.9         s_axil_rvalid
m_axis_tdata, tvalid, tlast, tuser  TT      setup  clk          422.5     188.0      25                421          161.5        m_axis_tvalid
m_axis_tdata, tvalid, tlast, tuser  TT      hold   clk          308.6     207.8      8                 0            92.8         m_axis_tdata[3]
s_axis_tready                       TT      setup  clk          340.6     188.0      25                421          243.4        s_axis_tready
s_axis_tready                       TT      hold   clk          294.4     207.8      8                 0            78.6         s_axis_tready
s_axil_* outputs, irq               TT      setup  s_axil_aclk  350.6     183.2      25                758          733.7        s_axil_wready
s_axil_* outputs, irq               TT      hold   s_axil_aclk  270.9     202.5      8                 0            60.3         s_axil_bvalid
s_axil_aresetn to outputs           TT      setup  s_axil_aclk  57.7      28.6       25                1516         56.6         s_axil_rvalid
s_axil_aresetn to outputs           TT      hold   s_axil_aclk  47.6      28.6       8                 0            10.9         s_axil_rvalid
m_axis_tdata, tvalid, tlast, tuser  FF      setup  clk          336.4     157.3      25                421          216.9        m_axis_tvalid
m_axis_tdata, tvalid, tlast, tuser  FF      hold   clk          250.5     173.9      8                 0            68.6         m_axis_tdata[3]
s_axis_tready                       FF      setup  clk          271.1     157.3      25                421          282.2        s_axis_tready
s_axis_tready                       FF      hold   clk          236.5     173.9      8                 0            54.7         s_axis_tready
s_axil_* outputs, irq               FF      setup  s_axil_aclk  273.3     147.5      25                758          775.2        s_axil_wready
s_axil_* outputs, irq               FF      hold   s_axil_aclk  213.9     163.0      8                 0            42.9         s_axil_bvalid
s_axil_aresetn to outputs           FF      setup  s_axil_aclk  44.7      24.0       25                1516         74.3         s_axil_rvalid
s_axil_aresetn to outputs           FF      hold   s_axil_aclk  36.9      24.0       8                 0            4.9          s_axil_arready
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ===============

All margins are positive. The smallest are the hold of the patch input at
FF (4.5 ps, ``s_axis_tdata[121]``), the hold of the path from
``s_axil_aresetn`` to the AXI4-Lite outputs at FF (4.9 ps,
``s_axil_arready``) and the hold of the AXI4-Lite inputs at FF (6.5 ps,
``s_axil_wvalid``). Flat timing of the routed layout gives 2.9 ps for the
patch input, 4.0 ps for the AXI4-Lite inputs and 7.9 ps for the reset path
at FF (section 8.4). The input checks come out up to about 3 ps above flat
timing, and the output checks up to about 15 ps below it, on both clocks,
because the checks take no credit for clock reconvergence pessimism. The hold
margin of the patch input is smaller than release 1.5's 16.1 ps, because its
hold arc at FF grew by 22.1 ps and the insertion of the port registers by
10.5 ps. An SoC that launches these inputs at the block's port registers'
insertion, as the budgets assume, keeps it.

8.3 Not in the views
--------------------

The views leave out the following, which the SoC must add or take from
elsewhere:

- the clock uncertainty, which its own constraints must add;
- the derates of the clock-to-output and through arcs, which its own
  constraints must add, while the setup and hold arcs of the inputs already
  carry them;
- its input drivers and their ramps, since the views were written without
  driving cells;
- timing in scan shift, which ``kcf_shift.sdc`` constrains, since the views
  hold functional timing only;
- power figures, since the views carry no leakage or switching power (the
  SRAM figures used for the IR drop are in ``kcf_sram_power.csv``);
- antenna figures, without which an antenna check at the top does not count
  the gate area behind the block's input pins;
- the outline, which must be taken from the abstract, because the area of
  the timing views is the cell area, about half the die.

8.4 Views against flat timing
-----------------------------

``make compare-views``, which ``make handoff`` runs, times the block's ports
in the functional mode twice under the constraints that the views were
written from (``kcf_views.sdc``). The first timing places ``kcf`` as a cell
of its view in a top whose ports carry the block's port names one to one.
This top is written from the view at run time. The second timing is flat,
from the routed netlist and its SPEF with propagated clocks. Setup is
compared at SS and hold at FF. Each of the four sessions loads one corner
alone and runs on the same number of threads. Scan ports, the clock pins and
the shift mode are not compared.

The ports are compared in the groups below. A group's worst path is taken
from its inputs to registers or from registers to its outputs, and a clock
gate enable counts as a register. A path from an input straight to an
output is compared on a row of its own. The two resets lie on different
clocks, so each timing reports the worst path of each clock, and the
view's worst is taken after each clock's insertion is added (next paragraph).

=================  =====================================================================
Group              Ports
=================  =====================================================================
west input         ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tuser``
west output        ``s_axis_tready``
east input         ``m_axis_tready``
east output        ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
AXI4-Lite input    ``s_axil_*`` inputs other than ``s_axil_aclk`` and ``s_axil_aresetn``
AXI4-Lite output   ``s_axil_*`` outputs
irq                ``irq``
resets             ``rst_n``, ``s_axil_aresetn``
=================  =====================================================================

The arcs of the view start at its clock pins, while the budgets count from
the clock arrival at the port registers. The view's slack is therefore
moved by the midpoint of the port registers' insertion delays of section 1,
derated late where the budget's register launches data and early where it
captures, as in section 8.2. On a path from an input to an output both
budgets refer to the same register, so no insertion is added.

The constraints refer the budgets to the register nearest the mean arrival
over every register of the clock, SRAMs and clock gates left out. The flat
timing here places them at the port register nearest the midpoint of the
port registers' insertion instead, where the view's tree arcs place them, so
both timings refer the budgets to the same registers. The flat timing also
finds the port registers by the rule of section 1 and measures their
earliest and latest insertion without derates, and the view's tree arcs must
agree with that measurement within 0.05 ps, or the check fails.

The insertion delays are given below with the flat mean over every register
and the arrival at the register nearest it, both midpoints of the early and
late arrivals with derates, and the gap between the midpoint and the port
register that the flat timing takes for the budgets.

===========  ======  ==============  =============  ===========  =============  ==============  ==============  ===========  ========
Clock        Corner  Port registers  Earliest (ps)  Latest (ps)  Midpoint (ps)  Flat mean (ps)  Reference (ps)  Offset (ps)  Gap (ps
===========  ======  ==============  =============  ===========  =============  ==============  ==============  ===========  ========
clk          SS      367             239.7          275.5        257.6          259.5           259.5           -1.9         1.4
s_axil_aclk  SS      67              251.4          264.5        258.0          259.1           259.1           -1.1         0.0
clk          FF      367             154.3          176.9        165.6          164.5           164.5           +1.1         0.4
s_axil_aclk  FF      67              151.0          159.5        155.2          156.0           156.0           -0.8         0.0
===========  ======  ==============  =============  ===========  =============  ==============  ==============  ===========  ========

Two differences are expected from the timer and are taken out before the
tolerance is applied. The flat timing removes the reconvergence pessimism
that a launching register shares with the budgets' reference register, and
the view cannot share its clock with anything, so the view reads lower by
that credit. The layout tool's timer removes no reconvergence pessimism on
a path that an input delay launches. On a path from an input to an output
the flat slack therefore keeps the early-to-late spread of the reference
register's clock, which the view drops, so the view reads higher by that
spread. Both figures are read from the flat path's report. What remains is
the residual.

The residual must stay within 5% of the midpoint insertion delay of the
budget's clock plus 1 ps, which gives 13.9 ps at SS and 9.3 ps at FF for
``clk`` and 13.9 ps and 8.8 ps for ``s_axil_aclk`` on the views of the
release 1.6 layout. The view gives only the earliest and latest insertion
delay, so the budgets are placed at their midpoint and derated as a whole.
The flat timing places them at the port register nearest that midpoint and
derates each stage of its clock path,
whose derated slews add to the spread. Both approximations are of the size
of the 5% derate on the insertion, and the tolerance allows that much. The
1 ps covers the interpolation of the output tables between their load
points, since every input table is read at its 0 ps index. A larger residual
is a fault of the view or of the reference rule and fails the check.

The results on the release 1.6 layout (run 58, ``make handoff``) are given
below. All 18 rows pass. The largest residuals are +8.2 ps on the inputs
and the resets on ``clk`` at SS against a tolerance of 13.9 ps and +4.7 ps
on the resets at FF against 9.3 ps. Placed at the mean over every register
as in release 1.4, the budgets on ``clk`` at FF would sit 1.1 ps before the
port registers' midpoint, and the spread over every pin would put its
midpoint 10.9 ps before it.

================  ======  =====  =========  =========  ===============  =============  =============  ==============  ======
Group             Corner  Check  View (ps)  Flat (ps)  Difference (ps)  Expected (ps)  Residual (ps)  Tolerance (ps)  Result
================  ======  =====  =========  =========  ===============  =============  =============  ==============  ======
west input        SS      setup  215.5      207.4      +8.2             +0.0           +8.2           13.9            pass
west output       SS      setup  177.3      211.2      -33.9            -37.3          +3.4           13.9            pass
east input        SS      setup  116.9      109.0      +8.0             +0.0           +8.0           13.9            pass
east output       SS      setup  64.9       68.2       -3.3             -6.7           +3.4           13.9            pass
AXI4-Lite input   SS      setup  266.6      261.7      +4.9             +0.0           +4.9           13.9            pass
AXI4-Lite output  SS      setup  660.9      682.5      -21.7            -25.6          +4.0           13.9            pass
irq               SS      setup  692.8      714.3      -21.5            -25.6          +4.1           13.9            pass
resets            SS      setup  47.7       39.5       +8.2             +0.0           +8.2           13.9            pass
resets, through   SS      setup  61.6       26.7       +34.9            +35.0          -0.1           13.9            pass
west input        FF      hold   4.5        2.9        +1.6             +0.0           +1.6           9.3             pass
west output       FF      hold   54.7       55.7       -1.0             -4.4           +3.4           9.3             pass
east input        FF      hold   35.5       33.9       +1.5             +0.0           +1.5           9.3             pass
east output       FF      hold   68.7       80.4       -11.7            -15.2          +3.5           9.3             pass
AXI4-Lite input   FF      hold   6.5        4.0        +2.5             +0.0           +2.5           8.8             pass
AXI4-Lite output  FF      hold   42.9       54.3       -11.5            -14.4          +2.9           8.8             pass
irq               FF      hold   52.5       64.1       -11.6            -14.4          +2.8           8.8             pass
resets            FF      hold   19.3       14.6       +4.7             +0.0           +4.7           9.3             pass
resets, through   FF      hold   28.9       7.9        +20.9            +20.9          +0.0           8.8             pass
================  ======  =====  =========  =========  ===============  =============  =============  ==============  ======

On the release 1.4 layout, with the registers behind the resets counted as
port registers, the set on ``clk`` grew to 880 registers, whose spread was
that of every register, and the inputs on ``clk`` at FF failed by 1.0 ps as
in release 1.4, so the resets name no port registers.

The through row is the path from ``s_axil_aresetn`` to the AXI4-Lite ready
and valid outputs. Its flat slack (26.7 ps at SS and 7.9 ps at FF) is
pessimistic by the spread of the reference register, 35.0 ps and 20.9 ps,
which the timer leaves in. The worst east input path ends at the enable of
a clock gate, which the view's setup arc of ``m_axis_tready`` includes.

Every grouped port is also timed alone in both timings, and a port with a
path in one timing and none in the other fails the check. The 30 ports
without a path in either timing are the address bits 1 and 0, ``awprot``,
``arprot``, ``wdata[31:16]``, ``bresp`` and ``rresp`` of section 4.

The check failed, as it must, with copies of the release 1.5 SS and FF
views whose tree arcs were moved 20 ps later: 13 of the 16 rows that take
the tree failed with residuals of 16.7 ps to 24.9 ps, and the tree arcs of
both clocks at both corners disagreed with the port registers' measured
insertion (17 faults). On the release 1.4 layout it also failed with the SS
view read in the FF session, and on the release 1.3 views all nine FF rows
failed, with the view optimistic for hold by 27 ps to 56 ps. It also failed
with a copy of the FF view without the arcs of ``s_axis_tvalid``, whose port
then had a flat path and no view path. With the hold arcs of
``s_axil_aresetn`` made 30 ps larger in a copy of the FF view of run 85,
the resets row at FF failed with a residual of -28.5 ps against 7.9 ps.

The check compares only the worst path of each group, at SS for setup and
at FF for hold, and the presence of a path at each port. It does not
compare TT, hold at SS, setup at FF, the shift mode or the SoC's own input
ramps, since the views are read at a 0 ps transition as they were written.

9 Checks
========

The following checks were run on the layout of run 58. Its abstract and
timing views were written after its DEF.

==========================================  ========================================  ===============================
Check                                       Command                                   Result
==========================================  ========================================  ===============================
abstract against the routed DEF, pin edges  ``make read-views``                       371 pins, 0 faults
port arcs against the budgets, SS, TT, FF   ``make read-views``                       48 rows, 0 faults
views against flat timing, SS and FF        ``make compare-views``                    18 of 18 rows within tolerance
                                                                                      (section 8.4)
abstract against the pin contract           ``make own-checks``                       369 signal pins equal, 68
                                                                                      supply rectangles covered
committed views against the built ones      sign-off, rebuilt check                   4 of 4 equal
scan shift through the 17 chains            ``make own-checks``                       0 of 34,916 bits wrong
static drop, every M9 pin fed at its ends   sign-off, ir check                        1.25% on VDD, 1.25% on VSS
whole sign-off of the block                 ``make signoff``                          SIGNOFF OPEN
==========================================  ========================================  ===============================

The check of the views failed, as it must, on a copy of the abstract with
``m_axis_tready`` moved from M4 to M5 and on a copy of the SS view with one
setup arc of ``s_axis_tvalid`` made 200 ps slower. No SoC-level timing or
drop analysis was run with these views beyond the small top of section 8.4.

10 Spare cells and ECOs
=======================

This section describes the layout of release 1.7 as run 85 built it, at
commit 4c41d1b. That layout is not signed off, and sections 1 to 9 still
give the figures of release 1.6.

10.1 Spare groups
-----------------

The layout carries 86 spare groups of 14 cells each, 1,204 cells in all:
1.4% of the 83,311 standard cells without taps and fill, and 148.0 um2 of
their 13,153 um2. The kit and the rules of their placement are given in
Gibbons-KCF tracker: specification, section 17.1. The groups lie in the
regions below, as ``make routed-picture`` lists them from the record that the
insertion writes.

=====================================================================  ======
Region                                                                 Groups
=====================================================================  ======
grid of 26 um                                                              63
column: channel in the template wall, x 305.3 to 311.9 um                   6
column: east band, x 354.6 to 365.6 um                                      6
column: strip between u_accum_ram and u_turn_ram, x 158.8 to 170.0 um       3
row: above the template wall, y 169.8 to 182.2 um                           4
row: beside a gap between stacked memories, y 87.2 to 96.1 um               4
all                                                                        86
=====================================================================  ======

The map below shows each group as a dot, yellow on the grid and red on a
strip, over the standard-cell rows (grey) and the memories (green). The
routed picture of ``doc/kcf_layout.png`` rings each group.

.. image:: kcf_spares.png
   :width: 100%

Every standard-cell site lies within 29.03 um (Manhattan) of the centre of
a whole group, against 30 um. The farthest is at (262.52, 1.22) um, at the
foot of the first template bank. The spare flops are on no scan chain and
have no clock. Their Liberty leakage, averaged over the input states, is
1.6 uW at TT and 15.0 uW at SS for all 86 groups, an estimate that leaves
out the tied states.

10.2 Revision cells
-------------------

``ID[7:0]`` comes from eight tie cells,
``u_csr.u_revision.g_bit[N].g_tie.u_tie``, each placed beside a spare tie
of the other value in one of the eight groups nearest to it. A respin sets
a bit by moving the load of its net to the spare tie beside it. The
rehearsal ``revision_2`` did so for bits 0 and 1 on the layout of run 73,
at commit 7eef1d6, whose RTL and bench its patches change.

10.3 Running an ECO
-------------------

``make eco ECO=NAME`` takes ``eco/NAME/`` and the routed layout of the
release, which make builds from the committed files. The folder holds the
change list ``changes.txt`` and the RTL and bench changes as patches for
``patch -p1``. The change list has one statement a line.

=====================================  ==========================================================
Statement                              Effect
=====================================  ==========================================================
``spare NAME KIND``                    the free spare of ``KIND`` (a kind of ``flow/kcf_spares.csv``)
                                       nearest to the design cells that its lines name
``connect PIN NET``                    ``PIN`` leaves its net and joins ``NET``
``connect loads(PIN) NET``             every load of the net on ``PIN`` joins ``NET``
``disconnect PIN``                     ``PIN`` leaves its net
``endpoint register NAME [SPARE]``     a register whose cone the reference takes from the new
                                       synthesis, with the spare that implements a new one
``endpoint port NAME``                 an output whose cone the reference takes from it
=====================================  ==========================================================

A pin is ``INSTANCE/PIN``, ``NAME/PIN`` of a spare, or ``driver(PORT)/PIN``,
the cell that drives an output. A net is ``of(PIN)``, the net on that pin
before the change (a new net for an open spare output), ``leaf(CLOCK)``,
the leaf net of that clock nearest to the pin, or ``net(NAME)``. A spare
that lies more than 30 um from the cells it joins is refused, and the stage
stops. The stage then routes the changed nets with every other net held,
checks that no other net's wiring differs from the release, writes the
final database, DEF, netlist, parasitics and GDS into
``build/eco/NAME/final`` and the timing views into ``build/eco/NAME/views``,
and runs ``signoff/kcf_eco_NAME.toml``. Its reference netlist is the
release's synthesis with the cones of the endpoints taken from a synthesis
of the patched RTL, proved against that RTL before use.

The folders ``eco/revision_2`` and ``eco/irq_pulse`` hold the two
rehearsals of the stage. Their patches change the RTL and bench of commit
7eef1d6, and they were built and signed off on the layout of run 73 at that
commit. Neither ``make signoff`` nor CI builds them.
