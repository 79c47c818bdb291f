.. ===========================================================================
.. specification.rst : Gibbons-KCF block specification
.. ===========================================================================

=====================================
Gibbons-KCF tracker: specification
=====================================

1 Design
========

Gibbons-KCF is the kernelized correlation filter tracker of a drone camera
SoC. It is hardened as one flat ASAP7 macro, level and top module ``kcf``,
with a core clock of 1.188 GHz (842 ps) and an AXI4-Lite clock of 594 MHz
divided from it. For each frame the block takes a detection window of
128 x 128 RGB pixels, forms an eight-channel 32 x 32 feature map, correlates
it in the frequency domain with a stored template through a Gaussian kernel,
and returns the 32 x 32 response with its peak. It then updates the template
and the dual coefficients from a training window, which the fetcher cuts at
the new position once the peak record has left.

The block has four edges. The west edge takes the patch stream, the east
edge returns the response, the north edge carries the register interface,
the interrupt, the clocks, the resets and the scan pins, and the south edge
has no pins. The ports, the registers, the resets and every outcome that a
user can see are specified in the interface specification (Gibbons-KCF
interface, all sections). The integration notes (Gibbons-KCF integration
notes) give what the SoC must provide.

The number of FFT lanes is the parameter ``LANES``. The block is built with
``LANES`` = 2; the choice is recorded with the first synthesis in the run
records.

Release 1.0 was built from the RTL of commit a38ac0f. Release 1.1 adds the
clock gating of section 12.2 and is built from the RTL of commit 38d181f,
with the same ports, registers, function and cycle timing at the ports.

2 Units
=======

The block contains the units listed in the following table. Every memory,
clock gate and synchronizer sits behind a wrapper (``kcf_sram``,
``kcf_clock_gate``); the block has no synchronizer because its two clocks
are synchronous.

=================  =====================================================  ==========================
Unit               Function                                               Rate
=================  =====================================================  ==========================
kcf_input          input skid buffer (two beats)                          one beat per cycle
kcf_feature        gradients, orientation bins, colour names, cell        one beat per two cycles
                   sums, normalization, Hann window, feature writes
kcf_lane           32-point radix-2 single-path delay feedback FFT        one complex sample per cycle
kcf_twiddle        twiddle table, registered and broadcast to the lanes
kcf_turn           corner-turn addressing of the two turn banks           two samples per cycle each way
kcf_spectral       cross-spectrum and auto-spectrum accumulation,         two bins per cycle
                   template interpolation, SECDED
kcf_kernel         Gaussian kernel, regularized reciprocal, dual          two bins per cycle
                   coefficients, product with the kernel spectrum
kcf_peak           response buffer, maximum search, raster read-out,      one beat per two cycles
                   peak record
kcf_output         output skid buffer (two beats), tready register,       one beat per cycle
                   root of the stall tree
kcf_control        frame sequencer, pass engine, lane input selection
kcf_csr            AXI4-Lite registers, interrupt, counters, toggles      s_axil_aclk
=================  =====================================================  ==========================

3 Number formats
================

The formats of the quantities that pass between units are given below.

=======================  ===============================================
Quantity                 Format
=======================  ===============================================
pixel                    8-bit unsigned per colour
feature                  8-bit unsigned
twiddle                  16-bit signed, Q1.15
spectrum                 16-bit signed real and imaginary parts
accumulation             32-bit signed real and imaginary parts
norm                     48-bit unsigned
kernel value             16-bit unsigned
dual coefficient         16-bit signed, real
response                 16-bit signed
template word            16-bit real and imaginary parts, 7 check bits
=======================  ===============================================

The dual coefficients are real because the label is a centred Gaussian and
the training kernel is an autocorrelation, so both have real spectra.

4 Arithmetic conventions
========================

Every right shift of a signed or unsigned integer rounds half to even unless
it is marked as a floor. ``rne(v, n)`` is the shift of ``v`` by ``n`` bits
with that rounding, and ``rne(v, 0)`` is ``v``. A negative ``n`` is a left
shift. ``sat16`` and ``sat32`` clamp to the signed range of that width,
``usat8`` and ``usat16`` to the unsigned range. Products are formed exactly
and rounded once, at the shift that follows them.

The scaling constants of the following table fix the schedule. The RTL holds
them in ``kcf_pkg`` and the reference model under the same names.

==============  ==========  ==================================================
Name            Value       Use
==============  ==========  ==================================================
FEAT_SHIFT      7           feature to lane input, ``re = z * 2^7``
FWD_MASK        11111b      stages that halve, every forward pass
INV1_MASK       01111b      stages that halve, first inverse pass
INV2_MASK       00011b      stages that halve, second inverse pass
PROD_SHIFT      4           spectral products before accumulation
ACC_SHIFT       6           accumulator to lane input
NORM_SHIFT      12          norms to correlation units
ALPHA_FRAC      5           fraction bits of the dual coefficients
==============  ==========  ==================================================

``NORM_SHIFT`` equals ``ACC_SHIFT`` plus the number of halving stages of the
two inverse passes, so that the norms and the correlation share one scale.
The inverse masks divide by 16 in the first pass and by 4 in the second,
because the label spectrum summed over all bins would otherwise saturate the
response. ``ALPHA_FRAC`` leaves room for dual coefficients of up to about
1,000 in real terms, and ``ACC_SHIFT`` keeps the accumulator's largest bins
within a quarter of the 16-bit range.

5 Window format and features
============================

5.1 Stripes
-----------

A window is sent as 32 stripes of 130 beats, 4,160 beats in all. Beat ``b``
of stripe ``s`` carries pixel column ``x = b - 1`` (columns -1 to 128) of
the six pixel rows ``4s - 1`` to ``4s + 4``. Pixel ``k`` of a beat (row
``4s - 1 + k``) occupies ``s_axis_tdata[24k+23:24k]`` with red in the low
byte, green in the middle byte and blue in the high byte. The fetcher
supplies the halo pixels (column -1, column 128, and the rows above and
below the window). A stripe therefore gives one row of 32 cells of 4 x 4
pixels.

5.2 Gradients and bins
----------------------

The intensity of a pixel is ``I = R + 2G + B``. For each of the four inner
pixels of a column (rows ``4s`` to ``4s + 3``) the central differences are
``gx = I(x+1) - I(x-1)`` along the row and ``gy = I(row+1) - I(row-1)``
along the column, and the magnitude is ``m = floor((|gx| + |gy|) / 8)``.

The orientation is unsigned over 0 to 180 degrees in six bins of 30
degrees. When ``gy < 0``, or ``gy = 0`` and ``gx < 0``, both differences
are negated. With ``ax = |gx|`` and ``ay = gy`` the two tests are
``t1 = 1024 ay < 591 ax`` (below 30 degrees) and ``t2 = 1024 ay < 1774 ax``
(below 60 degrees). A pixel with ``gx >= 0`` falls in bin 0 if ``t1``, else
bin 1 if ``t2``, else bin 2. A pixel with ``gx < 0`` falls in bin 5 if
``t1``, else bin 4 if ``t2``, else bin 3.

5.3 Colour names
----------------

The top two bits of each colour (``r = R >> 6``, ``g = G >> 6``,
``b = B >> 6``) index a 64-entry table at ``16r + 4g + b``. The table holds
two components, ``CN0 = 17 max(0, 3r - g - b)`` and
``CN1 = 17 max(0, 3b - r - g)``.

5.4 Cells, normalization and window
-----------------------------------

Cell ``x`` (0 to 31) of a stripe covers pixel columns ``4x`` to ``4x + 3``.
Its sums are ``S0`` to ``S5`` (the magnitudes of the pixels in each bin),
``C0`` and ``C1`` (the colour-name components) and ``E = S0 + ... + S5``.

The orientation channels are normalized by the cell's energy through a
32-entry reciprocal table. With ``e = E + 32``, ``s = floor(log2 e) - 5``
and ``mant = floor(e / 2^s)`` (32 to 63), the table holds
``RECIP_CELL[j] = round(2^14 / (32 + j))`` and the feature is
``f_b = usat8(floor(S_b * RECIP_CELL[mant - 32] / 2^(6 + s)))``. The colour
channels are ``f6 = floor(C0 / 16)`` and ``f7 = floor(C1 / 16)``.

The Hann window is ``HANN[i] = min(255, round(128 (1 - cos(2 pi (i + 0.5)
/ 32))))`` and the windowed feature of channel ``c`` at cell ``(x, y)`` is
``z = floor(f_c * HANN[x] * HANN[y] / 2^16)``.

6 Transform lanes
=================

6.1 One 32-point transform
--------------------------

Each lane computes a 32-point radix-2 decimation-in-frequency transform
with natural-order input and bit-reversed output in five stages
``s = 0 .. 4`` of half span ``L = 16 >> s``. Bit ``s`` of the pass's scale
mask is ``h``. For each pair ``a = x[j + n]``, ``b = x[j + n + L]`` with
twiddle index ``k = n * 2^s``:

- the sum is ``sat16(rne(a + b, h))``;
- the difference ``d = a - b`` is kept at 17 bits;
- for ``k = 0`` the lower output is ``sat16(rne(d, h))``;
- for ``k = 8`` the difference is turned by a quarter, ``(d.im, -d.re)``
  forward and ``(-d.im, d.re)`` inverse, then ``sat16(rne(., h))``;
- for every other ``k`` it is ``sat16(rne(d * W, 15 + h))`` with the exact
  complex product and ``W = (C_k, -S_k)`` forward or ``(C_k, S_k)``
  inverse.

The twiddle table holds ``C_k = round(32768 cos(2 pi k / 32))`` and
``S_k = round(32768 sin(2 pi k / 32))`` for ``k = 1 .. 15``. After the last
stage, output number ``i`` of a block is frequency (or position)
``bitrev5(i)``.

6.2 Two-dimensional transforms
------------------------------

A 32 x 32 array ``A[i][j]`` is transformed along ``i`` for every ``j``
(pass 1), then along ``j`` for every ``i`` (pass 2). ``A[i][j]`` is the
value of cell ``(x, y) = (i, j)``, so pass 1 runs along each cell row. In a
pass the lanes work in step on line pairs: in line pair ``q`` lane 0 takes
line ``q`` and lane 1 line ``q + 16``, 32 samples each. Because output
numbers ``2m`` and ``2m + 1`` are indices ``r = bitrev5(2m)`` and
``r + 16``, one whole memory tile (section 7.1) is complete every two
cycles.

7 Memory organisation
=====================

7.1 Tiles
---------

Every 32 x 32 array in a memory is kept in tiles. Word ``(a, b)`` at address
``16a + b`` (``a``, ``b`` = 0 to 15) holds the elements ``(a, b)``,
``(a + 16, b)``, ``(a, b + 16)`` and ``(a + 16, b + 16)``, in that order
from the least significant end. Pass 1 reads word ``(t mod 16, q)`` at
sample ``t`` of line pair ``q`` and pass 2 reads word ``(p, t mod 16)``, so
that both lanes find their samples in one word. A pass-1 output tile is
``(r, q)`` and a pass-2 output tile is ``(p, r)``.

7.2 Macros
----------

The ten macros and their contents are listed below. All are single-port.

=====================  =================  =================================================
Instances              Macro              Contents
=====================  =================  =================================================
u_template_bank[0:3]   fakeram7_2048x39   template spectra, bank ``n`` holds element ``n``
                                          of each tile at ``256c + 16a + b`` (channel ``c``)
u_feature_ram[0:1]     fakeram_256x128    feature map rows 0 to 15 and 16 to 31, two cells
                                          of eight features a word
u_turn_ram[0:1]        fakeram_256x128    corner turn and kernel maps, tiles of four
                                          32-bit complex elements (real part low)
u_accum_ram            fakeram7_256x256   cross-spectrum or auto-spectrum, tiles of four
                                          64-bit complex elements
u_dual_ram             fakeram_256x64     dual coefficients, tiles of four 16-bit values
=====================  =================  =================================================

Feature row ``y`` lies in ``u_feature_ram[y / 16]`` at address
``16 (y mod 16) + x / 2``; bits ``[64h + 8c + 7 : 64h + 8c]`` hold channel
``c`` of cell ``2 (x / 2) + h``.

Each wrapper drives its macro's clock from a clock gate of its own
(``kcf_clock_gate``), enabled by the macro's enable of the same cycle,
``ce && !stall && !scan_en``. The macro therefore gets a clock edge exactly
in the cycles in which it is read or written, and a macro with no edge
changes neither a stored word nor its output. The wrapper's read data is the
macro output itself, which shows the word of the last read until the next
access, through stalls and idle cycles. A write also changes the output, to
the word held at the address before the write. The gate's test enable is
tied low, unlike every other gate, because the macro holds no scan cell and
its enable is low in shift, so an edge there would only spend power. The
wrapper has no reset and no register of its own.

The macro's own simulation model, which the project supplies for each of
the four macros, overwrites plainly, starts with unknown contents and
drives an unknown output after an edge with its enable low. A gate that
passed an edge with the enable low would therefore show at the bench as an
unknown read word.

8 Frame computation
===================

8.1 Detection
-------------

The eight feature channels of the detection window are transformed
forward (``re = z * 2^7``, ``im = 0``, ``FWD_MASK`` on both passes). For
every bin ``k`` the spectral unit forms

``P[k] = sum_c rne(Z_c[k] conj(T_c[k]), PROD_SHIFT)``

with ``sat32`` after every addition, and the norms
``NZ = sum_c sum_k rne(|Z_c[k]|^2, PROD_SHIFT)`` and ``NT`` alike for the
template. Channel 0 writes the accumulator without reading it.

The kernel unit then runs three single-channel transforms. The first
inverts ``sat16(rne(P, ACC_SHIFT))`` (``INV1_MASK``, then ``INV2_MASK``)
into the correlation ``c`` (real part). With ``N' = rne(N, NORM_SHIFT)``
the distance is ``d = NT' + NZ' - 2c``, limited to 0 and 2^20 - 1, and the
kernel value is ``kv = EXP_TABLE[min(floor(d * KW / 2^16), 255)]`` with
``EXP_TABLE[i] = round(65535 exp(-i / 16))``. The second transform is
forward, of ``re = floor(kv / 2)``, and gives ``K``. The product
``Q = sat16(rne(K * ALPHA, ALPHA_FRAC))`` is inverted by the third
transform, and its real part is the 16-bit response.

8.2 Training
------------

The eight channels of the training window are transformed forward in the
same way. The spectral unit accumulates
``P[k] = sum_c rne(|X_c[k]|^2, PROD_SHIFT)`` and ``NX``, and interpolates
the template in place:
``T = sat16(T + rne((X - T) * ETA, 16))`` for the real and imaginary parts,
or ``T = X`` on an initialising frame. The kernel unit inverts ``P`` as in
detection, with ``d = 2 NX' - 2c``, transforms the kernel forward to
``K``, and forms the new dual coefficients. With ``v = max(1, K.re +
LAMBDA)``, ``e = floor(log2 v)`` and ``mant = floor(64 v / 2^e)`` (64 to
127),

``anew = sat16(rne(LABEL[k] * RECIP_TABLE[mant - 64], 15 + e - ALPHA_FRAC))``

with ``RECIP_TABLE[j] = round(2^21 / (64 + j))``,
``LABEL = rne(GAUSS[kx] * GAUSS[ky], 15)`` and
``GAUSS[f] = round(32767 exp(-2 pi^2 sigma^2 (f' / 32)^2))``,
``f' = min(f, 32 - f)``, ``sigma = 2`` cells. The stored coefficients
become ``ALPHA = sat16(ALPHA + rne((anew - ALPHA) * ETA, 16))``, or
``anew`` on an initialising frame.

8.3 Peak
--------

The peak is the largest response value; of equal values the one with the
smallest raster index ``32y + x`` wins. The response position is the cyclic
lag, so the target moved by ``x`` cells (``x - 32`` for ``x >= 16``) and
likewise in ``y``, 4 pixels a cell.

9 SECDED
========

A template word stores ``d = {im, re}`` in bits 31 to 0, six Hamming check
bits in bits 37 to 32 and the overall parity of all 38 bits in bit 38.
In the 38-bit Hamming codeword, check bit ``i`` stands at position ``2^i``
and the data bits fill the other positions 3, 5, 6, 7, 9 and so on in
increasing order; check bit ``i`` is the XOR of the data bits whose position
has bit ``i`` set.

The decoder forms the syndrome and the overall parity. A non-zero syndrome
with odd parity is a single error and is corrected (an error in a check bit
leaves the data as read). A non-zero syndrome with even parity is a double
error: the data is used as read and the uncorrectable counter counts it.
A zero syndrome with odd parity is an error in bit 38 and counts as
corrected. Every template word read in a detection or training pass is
decoded; an initialising frame reads none.

10 Frame sequence
=================

10.1 Frames
-----------

A frame is a detection window, its response, and a training window. A
detection window may follow another detection window, and it begins a new
frame. The earlier frame then has no training window. A training window
that no detection window precedes is a frame of its own. Its decision point
is its completion, at which its parameters are copied, and it updates the
template unless section 10.2 makes it initialise. An initialising frame is
one whose training window initialises the template. ``s_axis_tuser[0]``
marks the first beat of a window and ``s_axis_tuser[1]`` a training
window.

10.2 Validity and refused windows
---------------------------------

The template is invalid after a core reset. A training window initialises
the template and the dual coefficients when the template is invalid or when
an ``INIT`` request has been taken (section 10.3) and no training window
has used it yet. Otherwise it updates them.

The decision point of a detection window is the later of two events: the
window is complete, and any earlier update kernel has ended. A window is
complete 27 ``clk`` cycles after the feature unit takes its last beat from
the input skid buffer, which is 30 cycles after the handshake of that beat
when ``s_axis_tready`` is low in the next cycle and 28 or 29 cycles after
it otherwise, not counting cycles in which the stall (section 12.1)
freezes the datapath. A register write performed at an ``s_axil_aclk``
edge before the ``clk`` edge of the decision point counts for the frame,
and one performed at that edge or later does not.

A detection window is always taken in full. If the template is invalid at
the decision point the window is refused. No transform runs, the response
is a single beat with both ``m_axis_tuser`` and ``m_axis_tlast`` set and
the record's ``VALID`` bit clear, ``STATUS.REFUSED`` is set and
``REFUSED_COUNT`` counts. A fetcher
that waits for the peak record therefore always gets one, and the training
window that it sends next initialises the template.

10.3 Parameters
---------------

The core copies ``LEARN_RATE``, ``LAMBDA``, ``KERNEL_WIDTH`` and the
``INIT`` request once a frame, at the decision point of its first window
(section 10.1). The copy holds until that frame's update kernel has ended,
also through a reset of the AXI4-Lite side alone. Register writes during a
frame therefore take effect from the next frame, and all 1,024 dual
coefficients of a frame use one setting.

11 Schedule
===========

11.1 Passes
-----------

Forward passes of channel ``c`` are F1(c), from the feature memories into
``u_turn_ram[c mod 2]``, and F2(c), from there into the spectral unit. They
run back to back in the order F1(0) F1(1) F2(0) F1(2) F2(1) ... F1(7) F2(6)
F2(7), so that every F2 reads a bank written two passes before. The kernel
passes K1 to K6 follow on detection (K1 accumulator to turn 0, inverse; K2
turn 0 to turn 1 through the kernel, inverse; K3 forward; K4 forward, with
the product by the dual coefficients; K5 and K6 inverse, K6 into the peak
unit) and K1 to K4 on training (K4 into the dual coefficients). Each kernel
pass waits until the one before it has been written. A pass is 512 cycles
and starts when the lanes' common phase counter is 0.

The feature memories are free once F1(7) has read them, so the next window
can stream in during F2(7) and the kernel passes.

11.2 Cycle budget
-----------------

The following table gives the planned phases of a frame with the fetcher
answering at once. Measured figures are in the run records.

=================================================  ============
Phase                                              Cycles
=================================================  ============
detection window (4,160 beats, one per 2 cycles)   8,320
detect transform, 16 passes                        8,250
detect kernel, six dependent passes                3,400
response and peak record                           600
training window                                    8,320
update transform, 16 passes                        8,250
update kernel (overlaps the next window)           2,300
frame, limit 44,000                                about 38,000
last detection beat to peak record, limit 14,000   about 12,300
=================================================  ============

12 Stall and clock gating
=========================

12.1 Stall
----------

``m_axis_tready`` is sampled at the east port by the stall register, which
is set when tready is low and the output skid buffer holds a beat after the
edge. Every pipeline register of the block is behind a unit clock gate whose
enable is the unit's activity and not the stall, or reset, so a synchronous
reset still reaches a frozen register. Every SRAM enable is the local
enable and not the stall and not ``scan_en``. The stall therefore freezes
the whole datapath one cycle after tready falls, and two beats of output
skid suffice. It is one register with one buffered tree from the east edge,
never registered again, with no timing exception.

The input and output skid buffers, the stall register and the AXI4-Lite
side are not frozen. The SRAM gates (section 7.2) take the stall in their
enables, so the stall ends at ten more endpoints, one gate enable for each
macro, with no reset term because a macro has no reset to miss. A
receiver that waits for TVALID never deadlocks the block, and an idle
receiver holds nothing up.

12.2 Clock gates
----------------

Each unit has one unit gate (``kcf_clock_gate``, an ICG with its test
enable on ``scan_en``). Its enable is ``(active && !stall) || !rst_n``,
where ``active`` is 1 in every cycle in which a register behind the gate
must change. The term is a register computed a cycle ahead, ORed with at
most one input valid, because the enable is timed to the gate's clock pin,
early in the tree. Between passes and between frames a unit's whole clock
subtree stops. The following table gives the term of each unit.

==================  ============================================================
Unit gate           ``active``
==================  ============================================================
kcf_lane (two),     ``lane_active`` from the sequencer, from the cycle in which
kcf_twiddle         the lane input register loads the first sample of a pass to
                    the cycle after the last bin of the pass has left the lane
kcf_turn            ``pass_active`` from the sequencer (launch of a pass to its
                    last bin), or a tile write still pending
kcf_control         any sequencer state other than idle, or a request, return,
                    capture, select, lane or bin stream stage holding a valid;
                    a second unit gate with the plain stall term keeps the
                    phase count and the hand-shake flags running
kcf_spectral        an F2 bin taken from the bin stream, or a bin in stages 1
                    to 10
kcf_kernel          a K1 to K4 bin on the bin stream, a bin in stages 1 to 14,
                    or a done flag to clear
kcf_feature         a window in flight (first beat to last feature write), a
                    beat taken in the last cycle, or a beat that may be taken
kcf_peak            a K6 bin, a refused start, or any stage of the response
                    buffer, read-out or record holding a valid
==================  ============================================================

Behind the unit gates every register bank loads only on its own enable: each
pipeline stage on that stage's valid, and each coefficient, address,
accumulator and skid register on its load. The RTL writes these as plain
register enables, and synthesis turns each into an ICG behind the unit gate,
with the enable ``load || !rst_n`` for a register with a reset. The scan
step of the layout moves the test enable of these gates to ``scan_en``.
Because the stall stops a unit's clock at the unit gate, upstream of every
bank gate, it freezes every register behind a bank gate in the same cycle
without entering the bank gate's enable.

Before the clock tree is built, the layout splits each unit gate into
clones of at most 48 loads, each placed among its loads and each with the
unit gate's enable. A single unit gate would sit near the root of the tree,
where its clock pin arrives about 230 ps before the registers at SS, and
its enable, which carries the stall and the reset input, would then have
only about 110 ps after the input delay of ``rst_n``. The stall check of the layout
counts the gates that the stall reaches, the gates behind them, and the
gates on registers that the stall never freezes, and fails on any other.
It also fails unless every SRAM is clocked by a gate of its own that drives
nothing else and whose enable the stall reaches, and it gives the setup and
hold slack of the stall at those ten enables.

Only data that is never read keeps an old value where it took a new value
before, so the ports are cycle for cycle those of the ungated design.
Registers without a reset may now hold an unknown value until their first
load, and every reader of such a register is qualified by a valid that has
a reset.

13 Floorplan
============

13.1 Outline
------------

The die is a 2:1 rectangle, long side east-west, at 54% starting
utilization (cells, taps and macros over the core, with scan flops). The
core must be at least one row (0.27 um) taller than the 166.6 um template
banks, which stand upright across its full height.

13.2 Regions
------------

The regions follow the data from west to east. The table gives them in core
coordinates as the floorplan script places them in the core of 364.5 x
181.2 um (section 16).

==================  ==============  ==========================================================
Region              x (um)          Contents
==================  ==============  ==========================================================
West band           0 to 40         input registers, skid buffer, feature unit
Feature memories    40 to 56.7      u_feature_ram[0:1] stacked, pins east
Lanes               56.7 to 140     lane 0 north, lane 1 south, twiddle table and sequencer
Corner turn         140 to 156.7    u_turn_ram[0:1] stacked, pins west
Spectral, kernel    156.7 to 262.5  spectral, kernel and peak units, u_accum_ram (170 to 203.3)
                                    and u_dual_ram (203.3 to 220) on the south edge, kcf_csr
                                    below the north pins
Template wall       262.5 to 352.5  four fakeram7_2048x39 in two back-to-back pairs around an
                                    8.7 um channel
East band           352.5 to 364.5  output skid buffer, east port registers, stall register
==================  ==============  ==========================================================

Two 84 um memories stack at one x span when the core is at least 168.3 um
tall, because their pins lie on a vertical edge and the stack needs no
channel. In a shorter core they stand side by side and the lanes region
gives up the width. The template banks stand as two back-to-back pairs with
their pin edges facing the spectral region, one shared 8 um channel and the
east band, so the wall is 90 um wide. Every macro sits flush with a core
edge, is placed R0, MY, MX or R180, and has its pin edge (M4) facing a logic
channel at least 8 um wide. The banks block M1 to M4, and M5 and M7 run
north-south, so east-west wires over the wall use M6: the response data
(registered on both sides), the address, data and enables of three banks
(about 280 nets, registered in the channel and the east band), and the
stall, which crosses as part of its one tree.

The AXI4-Lite, interrupt, clock, reset and scan pins lie on the middle third
of the north edge. Every signal pin has the layer and rectangle that the
pin contract ``flow/kcf_pins.csv`` gives, which are those of release 1.0,
so that the block's abstract stays the same from one release to the next.
The west pins span 64.3 to 115.9 um of the west edge and the east pins
163.8 to 177.4 um of the east edge.

14 Clock, scan and power
========================

Each clock has one tree from its north pin. Each SRAM clock pin is driven
by the SRAM's own gate (section 7.2), which hangs on the register tree in
place of a clock buffer and is placed beside the SRAM's pin edge. The SRAM
views ask for 50 ps of setup and 50 ps of hold on every input, against
about 6 ps of hold for a flop, while the inputs have hundreds of ps of
setup to spare. Each SRAM is therefore clocked ahead of the registers that
write it. Its gate is fed from its writers' own subtree, from the deepest
net of the tree that reaches most of them through buffers and gates, or
from a net above it, and never from a branch of its own off the trunk,
because the clock path that the SRAM shares with its writers keeps its
common-path credit under the 5% derate. The rule of release 1.4, which
clocked each SRAM near its writers' mean and never ahead of the earliest
register, is dropped for this reason, since it cost several hold buffers
on each SRAM input bit. The feed and the gate size are chosen on timed
slack at the SRAM's inputs, after the derates and the common-path credit,
as the one with the fewest inputs short of the hold margin at FF, then the
best worst hold slack up to that margin, then the most setup. Three bounds
limit the offset:

- the hold need of the inputs at FF, beyond which an earlier clock gains
  nothing;
- the worst setup slack at SS at the inputs and at the gate's enable, which
  is captured at the gate's clock pin and so earlier still by the gate's
  delay, which must keep 25 ps;
- the skew: no sink of ``clk`` may be later than the earliest SRAM clock
  pin plus 75 ps, at SS and at FF. The clock tree stage holds the choice
  5 ps inside this bound, because its estimate of that spread came out 8 to
  9 ps short of extraction. A gate hung on a clock net loads it, so the
  registers below the net arrive later; from release 1.6 the bound is
  therefore taken again after every choice, as the skew check measures it:
  the latest late arrival at SS of any register or SRAM hung so far less
  the earliest of them. Where no feed keeps the bound, the feed of least
  spread is taken, and the routed skew check holds the result to the
  specification's 80 ps.

The SRAM gates stay off the tree until the schedule takes each in turn, so
that the late sinks and the skew bound are measured on the registers
alone, not on registers that a waiting gate has made later. The SRAMs with
the most inputs short of hold at their leaf feeds, each hung there alone,
choose first, because each choice narrows the room of the later ones.

The SRAM clock pins keep the transition of release 1.4 (at most 160 ps at
SS), so the smallest gate is not used. Before the SRAMs are scheduled, the
sinks more than 15 ps after the register mean are moved up the tree by one
level where that makes them earlier without putting them ahead of the
earliest register. The offset is a schedule of the tree, not a timing
exception, and the constraints are unchanged. The read data of an early
SRAM reaches its readers earlier by the offset, which static timing covers
with the SRAM's 218 ps clock-to-output, since no netlist run of the project
is annotated with delays. The skew of ``clk`` is at most 80 ps over all its
sinks, macro clock pins included, and the ``s_axil_aclk`` tree is balanced to
``clk`` at the registers that exchange data. Clock wires run on M5 to M7
with a non-default rule. Clock gates are ICG cells with their test enable on
``scan_en``, except the ten SRAM gates, whose test enable is tied low. Full scan uses muxed-D flops in 17 chains (16 on ``clk``,
chain 16 on ``s_axil_aclk``), with ``scan_en`` on a buffer tree. The
chains are stitched by location after global placement and reordered after
the tree, so that flops on one leaf clock net follow each other and a scan
path rarely crosses between leaves, which would need hold buffers. The
cells are LVT with at most 32% SLVT. Flops and clock gates are LVT, apart
from the unit clock gates whose enable the reset reaches with less than
6 ps of setup slack on the routed wires, which are SLVT for their shorter
enable setup (none on the layout of run 85).

The grid has M1 and M2 rails, M5 straps, and M8 and M9 straps, with the
block's supply pins on M9, and a macro grid joins the macros' supply pins on
M4. No signal is routed above M7. The static IR drop is at most 2% per rail
with 4 mW for each fakeram7_2048x39, 6 mW for the fakeram7_256x256, 4 mW for
each fakeram_256x128 and 2.5 mW for the fakeram_256x64. The grid is sized
for the weakest feed that an SoC can offer: its own M9 straps, or M8 and M9
straps that stop at the block's edge, joining each M9 pin at its two ends on
the north and south edges, and nothing above the block.

From the ends of an M9 pin the current runs north or south on the pin, down
V8 cuts to the M8 straps at each crossing, east or west on M8 to the stacks
that join M8 to M5, and on the M5 straps to the M2 rails and to the SRAMs'
M4 supply pins. The worst cells lie at mid-height beside the SRAM columns,
where the current of the upper and the lower memory has come farthest. The
straps have the widths and pitches of the following table, each for one
rail. The pitch is that of one rail, and the other rail's strap lies
beside it.

=====  =========  ==========  ===========  ==============================================================
Layer  Direction  Width (um)  Pitch (um)   Reason
=====  =========  ==========  ===========  ==============================================================
M1/M2  east-west  0.018       0.54         the rails of the cell rows
M5     north-     0.12        2.7          carries the current from each M8 stack to the rails and the
       south                               SRAM pins; at 5.4 um these straps and their stacks held most of
                                           the drop at the worst cells
M8     east-west  2.0         10.752       the deck's largest width (M8.W.5); 168 M6 tracks, so that a
                                           clock via beside an M5 to M8 stack can keep the clock rule's
                                           64 nm
M9     north-     2.0 and     10.8         the deck's largest width on release 1.0's pin centres, which an
       south      0.75                     SoC routed to release 1.0 joins, and a second strap of 0.75 um
                                           in the 6 um gap between pairs, 1.55 um from its neighbours
=====  =========  ==========  ===========  ==============================================================

The deck holds every M8 and M9 shape to 2 um of width and 1 um of spacing
along its long edges. Wider straps on the same centres would therefore
have to leave the release 1.0 pins, which they must cover, so the added M9
area comes from a second pattern of straps. The grid tool drops a strap of a
second pattern within 1.5 um of the first, which sets the 1.55 um gaps and
the 0.75 um width. Each rail thus has 2.75 um of M9 in every 10.8 um, 1.7
times the 1.6 um of release 1.2. The V8 cuts stand 0.114 um apart, so a
crossing of two 2 um straps has 289 cuts, and the M5 to M8 stacks have six
cut rows, because their M6 pads may be at most 0.64 um wide across M6.

M8 and M9 carry no signal, so their straps take no signal track. The M5
straps every 2.7 um and their stacks take routing resource on M3 to M7,
which global routing counts as given below for release 1.2 (M5 straps every
5.4 um) and release 1.3 (the resource is the number of tracks summed over
the routing cells).

=====  ======================  ======================  ========  ==================================
Layer  Resource, release 1.2   Resource, release 1.3   Change    Usage, release 1.2 and 1.3
=====  ======================  ======================  ========  ==================================
M3     1,542,603               1,483,672               -3.8%     18.1% and 19.5%
M4     1,151,267               1,103,173               -4.2%     16.7% and 17.3%
M5     1,661,379               1,488,289               -10.4%    10.2% and 10.0%
M6     1,222,729               1,206,738               -1.3%     14.9% and 15.0%
M7     1,230,976               1,227,104               -0.3%     12.9% and 13.7%
=====  ======================  ======================  ========  ==================================

Global routing of release 1.3 ended with an overflow of 3 tracks on 3
routing cell edges, against 4 on 4 in release 1.2, and no edge short of
tracks. Its tightest routing cell was at 105% of what detailed routing can
fill, as in release 1.2, and no part of the die was above 100%.

15 Timing
=========

The budgets are referred to the mean clock arrival at the port registers,
at SS 0.63 V 100 C for setup and FF for hold, with 5% derates on cells and
nets (10% on the SRAM macros, whose timing view is typical only), 25 ps
setup and 8 ps hold uncertainty.

===================  ======  ============  =============  ===================
Ports                Mode    Input delay   Output delay   Clock
===================  ======  ============  =============  ===================
s_axis_*             func    337 ps        421 ps         clk
m_axis_tready        func    421 ps                       clk
m_axis_*             func                  421 ps         clk
s_axil_*, irq        func    758 ps        758 ps         s_axil_aclk
rst_n, scan_in       func    421 ps        421 ps         clk
scan_*               shift   2.0 ns        2.0 ns         5.0 ns clocks
===================  ======  ============  =============  ===================

Minimum delays are zero. Scan chain 16 and its ports belong to
``s_axil_aclk``. The pin-to-pin skew between ``clk`` and
``s_axil_aclk`` that the integration notes allow (20 ps) is added to the
setup and hold uncertainty of every path between the two clocks, in both
directions. The complex multipliers of the lanes take two register stages
for each 16 x 16 product and a third for the complex sum. SRAM read data
meets a register first, because the macros' clock-to-output is 240 ps with
the 10% derate. The stall, the
twiddles and the template words run from a register to registers.

The timing views give the insertion delay of the port registers, the
registers that capture from a stream, AXI4-Lite or interrupt port or launch
to one, as the earliest and the latest arrival at their clock pins, and not
the spread over every sink, since the SRAM clock pins are early by design
and time against no port. The views must give the same port slacks as flat
timing of the routed layout, setup at SS and hold at FF for each port group,
within 5% of the midpoint of that insertion delay plus 1 ps. The comparison
places the budgets at the port registers in both timings: the view's slack
is shifted by the midpoint, and the flat timing refers the budgets to the
port register nearest it. A view gives only the earliest and the latest
insertion delay, so a budget can be placed and derated only to about the 5%
of its derate, and the 1 ps covers the interpolation of the view's tables.
The integration notes give the comparison (section 8.4).

16 Sizes and margins
====================

The macros take 22,660 um2 (four 20.33 x 166.6 um banks, four
16.72 x 84 um memories, one 33.25 x 84 um and one 16.72 x 42 um). The block
is sized from its synthesized netlist, which has 77,187 cells with
``LANES`` = 2, the ten macros included (``make synth``, run 7 of the run
records). The placed cell area with scan flops is 12,686 um2 and the taps
277 um2, so 54% gives a core of
``(22,660 + 12,686 + 277) / 0.54 = 65,969 um2``. The floorplan script
solves the 2:1 outline for it: a die of 366.66 x 183.33 um (67,220 um2)
with a core of 364.50 x 181.17 um at 53.9%. Release 1.1 holds that outline
by its 671 core rows, because its netlist is smaller, and starts at 53.8%. The core is 14.6 um taller than
the template banks and 13.2 um taller than two stacked 84 um memories, so
both fit, and the gap between a stacked pair holds a hard placement
blockage. The template wall is ``4 x 20.33 + 8.7 = 90.0 um``.

The cells of each unit are given in the following table from ``make
synth-units``, for release 1.1. It synthesizes the same RTL with the same
settings, clock gating included, but keeps every unit instance of the top
module as a module with the ports of its text, so no logic is optimized
across a unit border and each lane is counted on its own. Its total of
75,979 cells is 745 more than the 75,234 of the flat netlist (release 1.0:
78,198 and 77,187, before the clock gates replaced the feedback
multiplexers). The top level holds the SRAM wrappers and the logic between
the units. Areas are those of the synthesized cells before the scan flops
are swapped in, and the macros count with the area of their Liberty views,
which is smaller than their footprint.

==================  ==============  ========  ==========
Instance            Module          Cells     Area (um2)
==================  ==============  ========  ==========
u_input             kcf_input            490       117.0
u_feature           kcf_feature        6,991     1,116.1
u_control           kcf_control        2,231       397.6
u_twiddle           kcf_twiddle          233        31.0
g_lane[0].u_lane    kcf_lane          13,173     1,924.9
g_lane[1].u_lane    kcf_lane          13,250     1,924.3
u_turn              kcf_turn           1,461       246.0
u_spectral          kcf_spectral      19,151     2,798.9
u_kernel            kcf_kernel        11,901     1,750.1
u_peak              kcf_peak           1,721       300.6
u_output            kcf_output           370        58.9
u_csr               kcf_csr            1,765       249.1
Top level           kcf                3,232       481.5
SRAM macros         fakeram               10    22,359.0
Total                                 75,979    33,754.9
==================  ==============  ========  ==========

17 Spare cells and metal-only changes
=====================================

17.1 Spare groups
-----------------

The block carries spare cells so that a logic fix after tape-out needs new
metal and vias only. They stand in groups of one fixed kit, in LVT, the Vt
of most of the logic, which ``flow/kcf_spares.csv`` lists with the tie of
each input.

==============  =====  ============
Cell            Count  Inputs tied
==============  =====  ============
INVx2           2      low
NAND2x1         2      high
NOR2x1          2      low
AOI22x1         1      low
OAI22x1         1      high
XOR2x1          1      low
BUFx4f          1      low
DFFHQNx1        2      low
TIEHIx1         1      (ties)
TIELOx1         1      (ties)
==============  =====  ============

Each gate input is tied, so every output is steady, and every output is
left open. The flops are the plain DFFHQNx1, not the scan flop. Their data
and clock pins are tied low, so they take no clock power, load no tree,
start no timed path and sit on no scan chain. The groups are inserted after
the scan swap and after global placement, legalized with the placement, and
held in place from the clock tree on. The gates and ties may not be
touched by any later stage. The flops may, because the tree builder stops
on a flop that may not be touched, and the spare check holds every stage to
them instead.

Groups lie on a grid of 26 um over the standard-cell rows, and a grid point
inside a memory or its halo moves to the nearest place that holds a group,
within half a pitch. A column of groups runs along every strip of rows
narrower than the pitch (the channel in the middle of the template wall,
the east band, the gap between the corner-turn and accumulator memories),
and a row of groups along every strip lower than the pitch (the strip
above the wall and the gaps between stacked memories). Every
standard-cell site must lie within 30 um (Manhattan) of the centre of a
whole group, which ``make check-spares`` checks on the routed layout.

17.2 Revision
-------------

``ID[7:0]`` is the revision, 0x01 in this release. It comes from
``kcf_revision``, whose implementation is one tie cell for each bit, kept
through synthesis so that the read multiplexer reads their nets. Each tie
cell is placed beside a spare tie of the other value, so a respin changes a
bit by moving one wire or via. A change of the revision is the first step
of every metal respin.

17.3 Metal-only changes
-----------------------

``make eco ECO=NAME`` applies ``eco/NAME/`` to a copy of the routed layout
that make builds from the committed files. The folder holds the change
list (``changes.txt``), in which each spare is named by its kind and taken
from the free spares nearest to the cells that it joins, and the RTL and
bench changes as patches (``*.patch``), which make applies to copies of
``rtl/`` and ``tb/``. The stage uses only placed cells and adds, removes,
moves and resizes none. A spare farther than 30 um from the cells it joins
is refused. Every net outside the change list keeps its wiring, and only
the changed nets are routed. The stage then extracts the layout, writes
its netlist, GDS, parasitics and timing views, and runs its sign-off
configuration (``signoff/kcf_eco_NAME.toml``), which includes the same
limits and holds the layout to the release's own by its frozen table.
