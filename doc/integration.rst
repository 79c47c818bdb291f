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

The port budgets count from the mean clock arrival at the block's port
registers, while the timing views count from the clock pins and include the
block's clock tree. The SoC registers that exchange data with the block must
therefore be clocked later than the block's clock pins by the block's
insertion delay. The insertion delays of the current views are given below,
from the earliest to the latest register, at an ideal clock ramp. The mean
stands in for the arrival at the port registers in section 8.2.

===========  ======  =============  ===========  =========
Clock        Corner  Earliest (ps)  Latest (ps)  Mean (ps)
===========  ======  =============  ===========  =========
clk          SS      266.0          322.2        294.1
s_axil_aclk  SS      294.3          306.5        300.4
clk          TT      199.1          236.7        217.9
s_axil_aclk  TT      216.8          225.8        221.3
clk          FF      159.3          193.1        176.2
s_axil_aclk  FF      170.7          178.7        174.7
===========  ======  =============  ===========  =========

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

The block's supply pins VDD and VSS are 34 straps each on M9, 1.6 um wide
at a pitch of 10.8 um for each rail, which run north-south over the full
height of the core. The static IR drop of the block is held to 2% per rail
of the 0.63 V supply at SS.

The SoC grid must join the M9 pins from the Pad layer, the kit's routing
layer above M9, whose preferred direction is east-west, through V9 cuts.
Its straps must lie at most 40 um apart and cross every M9 pin. Sign-off
assumes exactly that: Pad straps 40 um apart, centred on the die, that feed
each M9 pin where they cross it (five points on each pin). The drop with
these feeds, and with feeds at the two ends of each M9 pin alone, is given
in the following table. Both figures are estimates, because the feed
points are assumed and the SRAM views are typical only.

=========================================  ========  ========  ===============
SoC connection                             VDD drop  VSS drop  Run
=========================================  ========  ========  ===============
Pad straps 40 um apart, five feeds a pin   1.38%     1.22%     sign-off ir
feeds at both ends of each pin only        2.51%     2.76%     ``make ir-ends``
limit                                      2%        2%
=========================================  ========  ========  ===============

A grid that joins the M9 pins only at the north and south edges of the die
therefore breaks the limit, and the block's grid was not strengthened for
it. Where the SoC can offer no Pad straps over the block, the block's grid
must be revised before integration.

The drop is computed at the power of the sign-off workload at TT. That power
adds the specification's figure of each SRAM to the SRAM's own Liberty power,
so each SRAM is counted twice, and the drop is pessimistic by the Liberty
share. The split of the release 1.2 closing run (run 23) is given in the following
table. The hand-off file ``kcf_sram_power.csv`` gives each instance.

==================  =====  ==============  ===========  ==============
Macro               Count  Specification   Liberty      Counted, each
                           (mW each)       (mW each)    (mW)
==================  =====  ==============  ===========  ==============
fakeram7_2048x39    4      4.0             3.33         7.33
fakeram7_256x256    1      6.0             3.35         9.35
fakeram_256x128     4      4.0             3.34         7.34
fakeram_256x64      1      2.5             3.33         5.83
==================  =====  ==============  ===========  ==============

Of the workload's 97.8 mW, 23.9 mW are the logic, 40.5 mW the SRAM
figures and 33.4 mW the SRAMs' Liberty power.

6 Pins
======

The signal pins lie on the north, west and east edges, on M5 along the north
edge and on M4 along the west and east edges. The supply pins are the M9
straps of section 5, which lie over the die rather than on an edge (edge
``area`` in the tables).

The pins of release 1.2 are those of release 1.0. Every signal pin keeps
the layer and rectangle of the release 1.0 abstract, which the pin contract
``flow/kcf_pins.csv`` holds, and the flow places each pin from it. The pins
of release 1.1 are not those of release 1.0: 358 of its 371 pins lie
elsewhere, by up to 53.3 um, so an SoC routed to release 1.0 can take
release 1.2 in its place but not release 1.1. ``make own-checks`` holds the
built abstract to the contract pin by pin. The tables of this section were
printed by ``make read-views`` from the contract, with the views and the
routed DEF of run 23 (DEF SHA-256 beginning 8c5a99db74ed, 245,167
components).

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

For a shift, ``scan_en`` is held high throughout and both clocks run in
phase at 200 MHz (5.0 ns). ``scan_en`` must be held low in functional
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
tree launches data and the early one (0.95) where it captures. The arcs
carry the derates of the constraints but not their clock uncertainty. A view
written with the uncertainty at 0 and at 100 ps differed only in the
minimum period of ``clk``. The checks therefore add the uncertainty of the
constraints (25 ps for setup and 8 ps for hold, 45 ps and 28 ps between the
clocks). Each table is read at 0 ps transitions, and outputs at their pin
capacitance plus the 10 fF load of the constraints. The rules are given in
the following table.

=============  ==================================================================
Check          Rule
=============  ==================================================================
input setup    budget + setup arc + tree + uncertainty <= period
input hold     hold arc + uncertainty <= tree + minimum budget
output setup   clock-to-output + budget + uncertainty <= period + tree
output hold    tree + uncertainty <= minimum clock-to-output + minimum budget
through path   input budget + arc + output budget + uncertainty <= period
=============  ==================================================================

The period is that of the budget's clock. ``rst_n`` is timed on ``clk``
and also reaches registers on ``s_axil_aclk``, whose arcs are held to the
period of ``clk``. The worst arc of each input group at each corner is
given below.

==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ================
Ports                               Corner  Check  Clock        Arc (ps)  Tree (ps)  Uncertainty (ps)  Budget (ps)  Margin (ps)  Worst pin
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ================
s_axis_tdata, tvalid, tlast, tuser  SS      setup  clk          20.5      308.8      25                337          150.6        s_axis_tvalid
s_axis_tdata, tvalid, tlast, tuser  SS      hold   clk          206.8     279.4      8                 0            64.6         s_axis_tvalid
m_axis_tready                       SS      setup  clk          -15.0     308.8      25                421          102.2        m_axis_tready
m_axis_tready                       SS      hold   clk          225.0     279.4      8                 0            46.4         m_axis_tready
s_axil_* inputs                     SS      setup  s_axil_aclk  394.1     315.4      25                758          191.5        s_axil_araddr[9]
s_axil_* inputs                     SS      hold   s_axil_aclk  241.3     285.4      8                 0            36.1         s_axil_wdata[13]
rst_n                               SS      setup  s_axil_aclk  29.9      308.8      45                421          37.3         rst_n
rst_n                               SS      hold   s_axil_aclk  196.8     279.4      28                0            54.6         rst_n
s_axis_tdata, tvalid, tlast, tuser  TT      setup  clk          3.8       228.8      25                337          247.5        s_axis_tvalid
s_axis_tdata, tvalid, tlast, tuser  TT      hold   clk          159.5     207.0      8                 0            39.5         s_axis_tlast
m_axis_tready                       TT      setup  clk          -12.7     228.8      25                421          179.9        m_axis_tready
m_axis_tready                       TT      hold   clk          165.7     207.0      8                 0            33.3         m_axis_tready
s_axil_* inputs                     TT      setup  s_axil_aclk  268.3     232.3      25                758          400.4        s_axil_araddr[9]
s_axil_* inputs                     TT      hold   s_axil_aclk  180.1     210.2      8                 0            22.1         s_axil_wdata[13]
rst_n                               TT      setup  s_axil_aclk  18.6      228.8      45                421          128.7        rst_n
rst_n                               TT      hold   s_axil_aclk  146.1     207.0      28                0            32.9         rst_n
s_axis_tdata, tvalid, tlast, tuser  FF      setup  clk          -5.4      185.0      25                337          300.5        s_axis_tvalid
s_axis_tdata, tvalid, tlast, tuser  FF      hold   clk          136.2     167.4      8                 0            23.1         s_axis_tlast
m_axis_tready                       FF      setup  clk          -10.4     185.0      25                421          221.4        m_axis_tready
m_axis_tready                       FF      hold   clk          135.1     167.4      8                 0            24.3         m_axis_tready
s_axil_* inputs                     FF      setup  s_axil_aclk  197.4     183.4      25                758          520.2        s_axil_araddr[9]
s_axil_* inputs                     FF      hold   s_axil_aclk  146.4     166.0      8                 0            11.6         s_axil_wdata[13]
rst_n                               FF      setup  s_axil_aclk  16.6      185.0      45                421          174.4        rst_n
rst_n                               FF      hold   s_axil_aclk  112.6     167.4      28                0            26.8         rst_n
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ================

The worst arc of each output group, and of the path from
``s_axil_aresetn`` to the AXI4-Lite ready and valid outputs, is given below.

==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ================
Ports                               Corner  Check  Clock        Arc (ps)  Tree (ps)  Uncertainty (ps)  Budget (ps)  Margin (ps)  Worst pin
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ================
m_axis_tdata, tvalid, tlast, tuser  SS      setup  clk          560.7     279.4      25                421          114.7        m_axis_tvalid
m_axis_tdata, tvalid, tlast, tuser  SS      hold   clk          459.8     308.8      8                 0            143.0        m_axis_tlast
s_axis_tready                       SS      setup  clk          441.9     279.4      25                421          233.5        s_axis_tready
s_axis_tready                       SS      hold   clk          419.9     308.8      8                 0            103.0        s_axis_tready
s_axil_* outputs, irq               SS      setup  s_axil_aclk  471.3     285.4      25                758          715.1        s_axil_awready
s_axil_* outputs, irq               SS      hold   s_axil_aclk  415.3     315.4      8                 0            91.9         s_axil_rdata[31]
s_axil_aresetn to outputs           SS      setup  s_axil_aclk  76.0                 25                1516         67.0         s_axil_rvalid
s_axil_aresetn to outputs           SS      hold   s_axil_aclk  72.0                 8                 0            64.0         s_axil_bvalid
m_axis_tdata, tvalid, tlast, tuser  TT      setup  clk          403.9     207.0      25                421          199.1        m_axis_tvalid
m_axis_tdata, tvalid, tlast, tuser  TT      hold   clk          340.6     228.8      8                 0            103.8        m_axis_tlast
s_axis_tready                       TT      setup  clk          322.0     207.0      25                421          281.0        s_axis_tready
s_axis_tready                       TT      hold   clk          307.2     228.8      8                 0            70.4         s_axis_tready
s_axil_* outputs, irq               TT      setup  s_axil_aclk  340.9     210.2      25                758          770.3        s_axil_awready
s_axil_* outputs, irq               TT      hold   s_axil_aclk  303.6     232.3      8                 0            63.2         s_axil_rdata[18]
s_axil_aresetn to outputs           TT      setup  s_axil_aclk  54.3                 25                1516         88.7         s_axil_rvalid
s_axil_aresetn to outputs           TT      hold   s_axil_aclk  51.3                 8                 0            43.3         s_axil_bvalid
m_axis_tdata, tvalid, tlast, tuser  FF      setup  clk          315.3     167.4      25                421          248.0        m_axis_tvalid
m_axis_tdata, tvalid, tlast, tuser  FF      hold   clk          271.9     185.0      8                 0            78.9         m_axis_tlast
s_axis_tready                       FF      setup  clk          253.7     167.4      25                421          309.7        s_axis_tready
s_axis_tready                       FF      hold   clk          242.9     185.0      8                 0            50.0         s_axis_tready
s_axil_* outputs, irq               FF      setup  s_axil_aclk  264.8     166.0      25                758          802.1        s_axil_awready
s_axil_* outputs, irq               FF      hold   s_axil_aclk  238.0     183.4      8                 0            46.6         s_axil_rdata[18]
s_axil_aresetn to outputs           FF      setup  s_axil_aclk  42.1                 25                1516         100.9        s_axil_rvalid
s_axil_aresetn to outputs           FF      hold   s_axil_aclk  39.7                 8                 0            31.7         s_axil_bvalid
==================================  ======  =====  ===========  ========  =========  ================  ===========  ===========  ================

All margins are positive. The smallest are the hold of the AXI4-Lite
inputs at FF (14.0 ps, ``s_axil_bready``) and the setup of ``rst_n`` into
the ``s_axil_aclk`` registers at SS (35.6 ps).

8.3 Not in the views
--------------------

The views leave out the following, which the SoC must add or take from
elsewhere:

- the clock uncertainty, which its own constraints must add;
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

9 Checks
========

The following checks were run on the layout of section 6, which is the
layout of run 12 in the run records. Its abstract and timing views were
written after its DEF.

==========================================  ========================================  ===========================
Check                                       Command                                   Result
==========================================  ========================================  ===========================
abstract against the routed DEF, pin edges  ``make read-views``                       371 pins, 0 faults
port arcs against the budgets, SS, TT, FF   ``make read-views``                       48 rows, 0 faults
committed views against the built ones      sign-off, rebuilt check                   4 of 4 equal
scan shift through the 17 chains            ``make own-checks``                       0 of 37,080 bits wrong
static drop, pins fed at their ends only    ``make ir-ends``                          2.37% on VDD and 2.74% on VSS
whole sign-off of the block                 ``make signoff``                          SIGNOFF OPEN
==========================================  ========================================  ===========================

The check of the views failed, as it must, on a copy of the abstract with
``m_axis_tready`` moved from M4 to M5 and on a copy of the SS view with one
setup arc of ``s_axis_tvalid`` made 200 ps slower. No SoC-level timing or
drop analysis was run with these views.
