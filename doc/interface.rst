.. ===========================================================================
.. interface.rst : Gibbons-KCF ports, registers and resets
.. ===========================================================================

==================================
Gibbons-KCF tracker: interface
==================================

1 Ports
=======

The block has the ports below, grouped by edge. Every port is synchronous
to the clock given. The south edge has no pins.

===============  ================  ===  =====  ============  ===================================================
Edge             Port              Dir  Width  Clock         Use
===============  ================  ===  =====  ============  ===================================================
North            clk               in   1                    core clock, 842 ps
North            rst_n             in   1      clk           core reset, synchronous, active low
North            s_axil_aclk       in   1                    register clock, clk divided by two
North            s_axil_aresetn    in   1      s_axil_aclk   register reset, synchronous, active low
North            s_axil_aw*        in   12+3   s_axil_aclk   write address (awvalid, awaddr, awprot), awready out
North            s_axil_w*         in   32+4   s_axil_aclk   write data (wvalid, wdata, wstrb), wready out
North            s_axil_b*         out  2      s_axil_aclk   write response (bvalid, bresp), bready in
North            s_axil_ar*        in   12+3   s_axil_aclk   read address (arvalid, araddr, arprot), arready out
North            s_axil_r*         out  32+2   s_axil_aclk   read data (rvalid, rdata, rresp), rready in
North            irq               out  1      s_axil_aclk   level interrupt, active high
North            scan_en           in   1                    scan shift enable
North            scan_in           in   17                   scan chain inputs (16 on clk, bit 16 on s_axil_aclk)
North            scan_out          out  17                   scan chain outputs
West             s_axis_tvalid     in   1      clk           patch stream valid
West             s_axis_tready     out  1      clk           patch stream ready, a register output
West             s_axis_tdata      in   144    clk           one column of a stripe, six 24-bit RGB pixels
West             s_axis_tlast      in   1      clk           last beat of a stripe
West             s_axis_tuser      in   2      clk           bit 0 first beat of a window, bit 1 training window
East             m_axis_tvalid     out  1      clk           response valid
East             m_axis_tready     in   1      clk           response ready, registered at the port
East             m_axis_tdata      out  64     clk           four 16-bit response values, or the peak record
East             m_axis_tlast      out  1      clk           peak record, the last beat of a response
East             m_axis_tuser      out  1      clk           first beat of a response
===============  ================  ===  =====  ============  ===================================================

``awprot`` and ``arprot`` are accepted and ignored. ``bresp`` and ``rresp``
are always OKAY.

2 Patch stream (west)
=====================

A window is 32 stripes of 130 beats (4,160 beats). Beat ``b`` of stripe
``s`` carries pixel column ``b - 1`` of rows ``4s - 1`` to ``4s + 4``;
pixel ``k`` is ``tdata[24k+23:24k]``, with red, green and blue from the low
byte up. ``tuser[0]`` is 1 on the first beat of a window and ``tuser[1]``
is 1 on every beat of a training window (it is read on the first beat).
``tlast`` is 1 on beat 129 of every stripe.

``s_axis_tready`` is a register output behind a two-beat skid buffer. The
block takes at most one beat every two cycles on average, and a window only
when its feature memories are free. A fetcher may present beats at any
rate.

A beat with ``tuser[0]`` set always starts a new window. If it interrupts a
window, the partial window is dropped and ``STATUS.FRAMING`` is set. A
``tlast`` on any beat other than beat 129 of a stripe also sets
``STATUS.FRAMING``, and so does a beat 129 without ``tlast``. The block
counts beats and does not realign on ``tlast``.

3 Response stream (east)
========================

A response to a detection window is 257 beats. Beats 0 to 255 carry the
response in raster order: beat ``n`` holds the values at ``y = n / 8``,
``x = 4 (n mod 8) + l`` for ``l`` = 0 to 3, value ``l`` in
``tdata[16l+15:16l]`` (signed). Beat 256 is the peak record, with
``tlast`` set. ``tuser`` is set on beat 0 only. A refused detection window
is answered by a single beat, the record with ``VALID`` clear, with both
``tuser`` and ``tlast`` set.

The peak record holds the fields below.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
15:0       VALUE       peak response value, signed
20:16      X           peak position x, a cyclic lag (x - 32 for x >= 16)
28:24      Y           peak position y, a cyclic lag
32         VALID       1 for a computed response, 0 for a refused window
33         INIT_FRAME  the previous training window initialised the template
47:40      ECC         template words corrected during this frame (saturating)
63:48      FRAME       detection windows answered since the core reset, this
                       one included, modulo 2^16
=========  ==========  ======================================================

All other bits are 0. A refused window's record has every field but
``FRAME`` at 0.

``m_axis_tready`` is registered at the port. The stall register is set when
tready is low and the two-beat output skid buffer holds a beat after the
edge; it freezes the datapath from the next cycle. A receiver may wait for
``m_axis_tvalid`` before it raises tready, and a receiver that holds tready
low while no beat is pending stalls nothing.

4 Registers
===========

The registers are listed below. Addresses are byte addresses of 32-bit
words; an address is decoded from ``awaddr[11:2]`` and ``araddr[11:2]``.
Unmapped addresses read 0 and ignore writes. Bytes whose ``wstrb`` bit is 0
keep their value.

=======  ==================  ========  ========================  ===================================================================
Address  Name                Access    Reset                     Fields
=======  ==================  ========  ========================  ===================================================================
0x000    ID                  RO        0x4B434601                [31:8] product 0x4B4346, [7:0] revision, metal-programmable (0x01)
0x004    CTRL                RW        0                         [0] INIT, [1] IRQ_EN
0x008    STATUS              RO, W1C   0, but TEMPLATE_VALID     [0] TEMPLATE_VALID, [1] BUSY, [2] DONE, [3] REFUSED,
                                       and BUSY follow the core  [4] UNCORRECTABLE, [5] FRAMING
0x010    LEARN_RATE          RW        0x051F                    [15:0] learning factor ETA, value / 65536
0x014    LAMBDA              RW        0x0010                    [15:0] regularization
0x018    KERNEL_WIDTH        RW        0x0800                    [15:0] kernel width KW
0x020    PEAK_LO             RO        0                         bits 31:0 of the last peak record
0x024    PEAK_HI             RO        0                         bits 63:32 of the last peak record
0x028    FRAME_COUNT         RO        0                         detection windows answered since the core reset
0x030    ECC_CORRECTED       RO, WC    0                         corrected template words, saturating at 2^32 - 1
0x034    ECC_UNCORRECTABLE   RO, WC    0                         uncorrectable template words, saturating
0x038    REFUSED_COUNT       RO, WC    0                         refused detection windows, saturating
0x03C    ECC_INJECT          RW        0                         [0] ARM, [1] DOUBLE, [13:8] POS (0 to 38)
=======  ==================  ========  ========================  ===================================================================

RO bits ignore writes. W1C bits clear where a 1 is written. WC registers
clear on any write with at least one byte strobe set. The reset values of LEARN_RATE, LAMBDA and KERNEL_WIDTH
are the constants ``ETA_RESET``, ``LAMBDA_RESET`` and ``KW_RESET`` of the
design package.

- ``CTRL.INIT`` written 1 requests that a training window initialise the
  template. It reads 1 until the core takes it at the next decision point
  (Gibbons-KCF tracker: specification, section 10.3), and then reads 0. The training
  window of the frame that takes it initialises the template, or the next
  training window where that frame has none. Writing 0 does not withdraw a
  request.
- ``STATUS.TEMPLATE_VALID`` is 1 once a training window has initialised the
  template, until the next core reset. ``STATUS.BUSY`` is 1 from the first
  beat of a window until its frame has been computed, that is until its
  record has entered the output buffer (whatever tready does) or its update
  kernel has ended. It is 0 between a detection window's record and its
  training window.
- ``STATUS.DONE`` is set when a peak record enters the output buffer,
  ``REFUSED`` when a detection window was refused, ``UNCORRECTABLE`` when a
  template word had a double error and ``FRAMING`` on a framing error.
- ``ECC_INJECT.ARM`` written 1 flips bit ``POS``, and bit
  ``(POS + 1) mod 39`` too if ``DOUBLE`` is 1, at the next write of bank 0,
  channel 0, tile (0, 0), the first word that a training window writes.
  ``ARM`` reads 1 until it has been used.

``irq`` is ``IRQ_EN`` and (``DONE`` or ``REFUSED`` or ``UNCORRECTABLE`` or
``FRAMING``), a level, cleared by clearing the status bits.

5 Register access timing
========================

The AXI4-Lite slave takes one write and one read at a time. A write needs
both its address and its data, in either order or together; the response
follows in order. A read returns its data in order. The cycle behaviour of
the channels is given in section 5.1.

5.1 Channel behaviour
---------------------

Edges below are rising edges of ``s_axil_aclk``. A handshake at edge ``E``
means that valid and ready are both high in the cycle that ends at ``E``.

- ``awready`` is high while no write address is held and ``bvalid`` is low,
  ``wready`` while no write data is held and ``bvalid`` is low, and
  ``arready`` while ``rvalid`` is low. None waits for its valid.
- The write address and write data are taken independently, in either order
  or at one edge. The write is performed at the edge after the later of the
  two handshakes, and ``bvalid`` is high from that edge until the response
  handshake. The fastest write sequence is both handshakes at ``E``, the
  response at ``E + 2`` and the next write at ``E + 3``.
- A read samples the register at its address handshake ``E``; ``rvalid`` is
  high from ``E`` until the data handshake, and ``rdata`` holds until the next
  read. The fastest sequence is an address at ``E``, data at ``E + 1`` and the
  next address at ``E + 2``.
- Reads and writes are independent of each other. The address bits 1 and 0,
  ``awprot`` and ``arprot`` are ignored.
- ``s_axil_aresetn`` masks all five ready and valid outputs directly, so they
  are low in every cycle in which it is low.

A core event sets its status bit at the first ``s_axil_aclk`` edge after
the ``clk`` cycle in which it occurs. For a peak record, that is the first
``s_axil_aclk`` edge at or after the ``clk`` edge that writes the record
into the output skid buffer, whatever tready does. A read returns the bit
from the next ``s_axil_aclk`` edge, and ``irq`` is high from that edge too.
A W1C performed at the setting edge or earlier leaves the bit set. ``irq``
follows ``CTRL.IRQ_EN`` and the status bits one ``s_axil_aclk`` cycle after
they change. The counters add an event's increment at the ``clk`` edge
after it, and ``FRAME_COUNT`` adds a record at the ``clk`` edge after the
one that writes it into the buffer. The record is written into the buffer
at the edge before the first edge at which the port can take it, or, when
tready is high in the cycle before beat 255 is first offered and low in
the first cycle in which it is offered, at the end of that cycle.

5.2 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle.

========================================================  ============================================================
Requests                                                  Outcome
========================================================  ============================================================
read and write of one register                            a read taken at or before the edge that performs the write
                                                          returns the old value
W1C of a STATUS bit and the event that sets it            the bit stays set
write to a WC counter and an increment                    the counter holds the increment of the clearing cycle
CTRL.INIT written 1 while a request is pending            one request, taken once
ECC_INJECT written while armed                            fields replaced, still armed
INIT request and a training window in progress            taken at the next decision point only
parameter write during a frame                            takes effect from the next frame
a window arriving while the feature memories are busy     waits with tready low, no beat lost
========================================================  ============================================================

6 Resets
========

Both resets are synchronous and active low. Their effects are given below.

=====================  ======================  =================================================================
Reset                  Minimum length          Effect
=====================  ======================  =================================================================
rst_n alone            4 clk cycles            clears the core, both skid buffers and the stall register;
                       (2 s_axil_aclk cycles)  marks the template invalid; s_axis_tready and m_axis_tvalid are
                                               low while it is asserted; FRAME_COUNT, the counters and the
                                               last peak record clear; the AXI4-Lite registers keep their values
s_axil_aresetn alone   2 s_axil_aclk cycles    the AXI4-Lite registers take their reset values and no channel
                       (4 clk cycles)          is ready or valid while it is asserted; a frame in progress
                                               finishes with the core's copy of the parameters. PEAK_LO and
                                               PEAK_HI read 0 until the next record. FRAME_COUNT, the
                                               counters, TEMPLATE_VALID and BUSY are kept.
both                   the longer of the two   both effects, in any order or overlap
=====================  ======================  =================================================================

No port accepts a transfer while the logic behind it is in reset. An access
or a beat in the first cycle after a reset ends is accepted normally.
``s_axis_tready`` and ``m_axis_tvalid`` are register outputs, so they fall
at the first edge that samples ``rst_n`` low. A transfer that completes at
that edge is void, and the stream peer, reset by the same signal, drops it
too. The AXI4-Lite ready and valid outputs are masked by ``s_axil_aresetn``
directly and are low in every cycle of that reset.

Because ``rst_n`` also resets the stream interfaces, the fetcher and the
receiver must be reset with it. A response that a core reset cuts short is
not completed; ``m_axis_tuser`` marks the first beat of the next one, so a
receiver can drop the cut packet.

6.1 Outputs before the first reset
----------------------------------

No flip-flop of the block is initialised at power-up, so every register
holds an unknown value until the first reset of its clock domain, and the
SRAM contents stay undefined after it. An output driven by a register or by
logic on registers is therefore unknown until that reset. The two domains
also read each other: the core takes its parameters and requests from the
AXI4-Lite registers, and the registers report the core's status, events,
counters and peak record. No output can be trusted until both ``rst_n`` and
``s_axil_aresetn`` have been asserted for their minimum lengths, so the SoC
must assert both resets after power-up, in any order or overlap, before it
uses the block.

The table below gives each output before and after the first reset of its
domain.

=====================================  ===============  ======================  ========================================
Output                                 Domain           Before the first reset  From the first reset on
=====================================  ===============  ======================  ========================================
``s_axis_tready``                      ``clk``          unknown                 0 from the first edge that samples
                                                                                ``rst_n`` low
``m_axis_tvalid``                      ``clk``          unknown                 0 from the first edge that samples
                                                                                ``rst_n`` low
``m_axis_tlast``, ``m_axis_tuser``     ``clk``          unknown                 0 from that edge until the first beat
``m_axis_tdata``                       ``clk``          unknown                 unknown until the first beat, not reset,
                                                                                meaningful only with ``m_axis_tvalid``
``s_axil_awready``, ``s_axil_wready``  ``s_axil_aclk``  unknown while           0 in every cycle with ``s_axil_aresetn``
``s_axil_arready``, ``s_axil_bvalid``                   ``s_axil_aresetn`` is   low, before any edge
``s_axil_rvalid``                                       high
``s_axil_bresp``, ``s_axil_rresp``     ``s_axil_aclk``  0 (OKAY)                0 (OKAY)
``s_axil_rdata``                       ``s_axil_aclk``  unknown                 unknown until the first read, not reset,
                                                                                meaningful only with ``s_axil_rvalid``
``irq``                                ``s_axil_aclk``  unknown                 0 from the first edge that samples
                                                                                ``s_axil_aresetn`` low, and 0 until
                                                                                ``CTRL.IRQ_EN`` is set
``scan_out``                           both             the last flop of each   the last flop of each chain, with no
                                                        chain in the netlist    function outside shift mode
=====================================  ===============  ======================  ========================================

A reset of one domain alone does not define what that domain reads from the
other. After ``s_axil_aresetn`` alone, ``STATUS``, ``PEAK_LO``, ``PEAK_HI``,
``FRAME_COUNT``, ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and
``REFUSED_COUNT`` read values that depend on core registers not yet reset,
and so does ``irq`` once ``IRQ_EN`` is set. After
``rst_n`` alone the stream ports follow the table and no ``INIT`` or ``ARM``
request is open, because the register side copies the cleared acknowledges
during that reset. ``LEARN_RATE``, ``LAMBDA``, ``KERNEL_WIDTH`` and
``CTRL.IRQ_EN`` are still unknown, however, so a frame computes with unknown
parameters until ``s_axil_aresetn`` has also been asserted.

7 Transfers between the clocks
==============================

``s_axil_aclk`` is ``clk`` divided by two, and its rising edges coincide
with every other rising edge of ``clk``. Paths between the clocks are timed
and need no synchronizer. A one-cycle ``clk`` pulse would be missed by a
``s_axil_aclk`` register, so events and requests cross as toggles:

- core to register side: DONE (with the peak record), REFUSED,
  UNCORRECTABLE and FRAMING;
- register side to core: the INIT request, the ECC injection and the
  counter clears.

The sender flips its toggle and holds the data until the receiver's
acknowledge toggle equals it. Values that change only at known times (the
parameters, the peak record, the counters) are read across directly.

After a one-sided reset the toggles are restored so that no false event
appears. While ``rst_n`` is low, the register side loads its copy of every
core toggle from the core's reset value, and a pending INIT request or ECC
injection is dropped (``CTRL.INIT`` and ``ECC_INJECT.ARM`` read 0). While
``s_axil_aresetn`` is low, the core loads its copy of every register-side
toggle likewise, and an event that the register side has not yet taken is
dropped.
