# ============================================================================
# kcf_model.py : bit-exact reference model of the tracker
# ============================================================================

import math
from fractions import Fraction

import numpy as np

# ----------------------------------------------------------------------------
# Scaling constants
# ----------------------------------------------------------------------------

FEAT_SHIFT   = 7
FWD_MASK     = 0b11111
INV1_MASK    = 0b01111
INV2_MASK    = 0b00011
PROD_SHIFT   = 4
ACC_SHIFT    = 6
NORM_SHIFT   = ACC_SHIFT + bin(INV1_MASK).count("1") + bin(INV2_MASK).count("1")
ALPHA_FRAC   = 5
SIGMA_Y      = 2.0

ETA_RESET    = 0x051F
LAMBDA_RESET = 0x0010
KW_RESET     = 0x0800

GRID         = 32
CHANNELS     = 8
STRIPES      = 32
STRIPE_BEATS = 130

# ----------------------------------------------------------------------------
# Common arithmetic
# ----------------------------------------------------------------------------

def rne(v, n):
    # Works on Python integers and on int64 arrays alike. A negative n is a
    # left shift, as the dual coefficient formula allows.
    if n <= 0:
        return v << (-n)
    q = v >> n
    r = v & ((1 << n) - 1)
    half = 1 << (n - 1)
    return q + ((r > half) | ((r == half) & ((q & 1) == 1)))


def sat(v, low, high):
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return min(max(v, low), high)


def sat16(v):
    return sat(v, -32768, 32767)


def sat32(v):
    return sat(v, -(1 << 31), (1 << 31) - 1)


def usat8(v):
    return sat(v, 0, 255)


def usat16(v):
    return sat(v, 0, 65535)


def bitrev5(i):
    return int(f"{i:05b}"[::-1], 2)


def popcount(v):
    return bin(v).count("1")


def floor_log2(v):
    # Exact for positive integers, where a float logarithm can round up
    return np.frexp(np.asarray(v, dtype=np.float64))[1].astype(np.int64) - 1


def round_fraction(value):
    # Half to even on an exact quotient
    return round(Fraction(value))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def twiddle_table():
    # Cosine 0 and sine 8 would be 32768 and are clamped to 32767 to fit the
    # signed table. Neither reaches a multiplier, because k = 0 and k = 8 are
    # exact cases of the butterfly.
    cos_k = [sat16(round(32768 * math.cos(2 * math.pi * k / 32))) for k in range(16)]
    sin_k = [sat16(round(32768 * math.sin(2 * math.pi * k / 32))) for k in range(16)]
    return cos_k, sin_k


def hann_table():
    return [min(255, round(256 * 0.5 * (1 - math.cos(2 * math.pi * (i + 0.5) / 32))))
            for i in range(32)]


def recip_cell_table():
    return [round_fraction(Fraction(1 << 14, 32 + j)) for j in range(32)]


def colour_name_tables():
    cn0 = []
    cn1 = []
    for index in range(64):
        r, g, b = index >> 4, (index >> 2) & 3, index & 3
        cn0.append(17 * max(0, 3 * r - g - b))
        cn1.append(17 * max(0, 3 * b - r - g))
    return cn0, cn1


def exp_table():
    return [round(65535 * math.exp(-i / 16)) for i in range(256)]


def recip_table():
    return [round_fraction(Fraction(1 << 21, 64 + j)) for j in range(64)]


def gauss_table(sigma=None):
    sigma = SIGMA_Y if sigma is None else sigma
    table = []
    for f in range(32):
        folded = min(f, 32 - f)
        table.append(round(32767 * math.exp(-2 * math.pi ** 2 * sigma ** 2 * (folded / 32) ** 2)))
    return table


TW_COS, TW_SIN = twiddle_table()
HANN = hann_table()
RECIP_CELL = recip_cell_table()
CN0, CN1 = colour_name_tables()
EXP_TABLE = exp_table()
RECIP_TABLE = recip_table()
GAUSS = gauss_table()
BITREV5 = [bitrev5(i) for i in range(32)]

# ----------------------------------------------------------------------------
# FFT lane
# ----------------------------------------------------------------------------

def fft32(x, inverse, mask):
    # x is (re, im), each an integer array whose first axis is the 32 samples
    # in natural order; further axes are independent lines. The result is in
    # bit-reversed order: element i holds frequency bitrev5(i).
    re = np.array(x[0], dtype=np.int64)
    im = np.array(x[1], dtype=np.int64)
    for s in range(5):
        half_span = 16 >> s
        h = (mask >> s) & 1
        for j in range(0, 32, 2 * half_span):
            for n in range(half_span):
                top = j + n
                bottom = j + n + half_span
                k = n << s
                ar, ai = re[top].copy(), im[top].copy()
                br, bi = re[bottom].copy(), im[bottom].copy()

                re[top] = sat16(rne(ar + br, h))
                im[top] = sat16(rne(ai + bi, h))

                dr = ar - br
                di = ai - bi
                if k == 0:
                    re[bottom] = sat16(rne(dr, h))
                    im[bottom] = sat16(rne(di, h))
                elif k == 8:
                    if inverse:
                        re[bottom] = sat16(rne(-di, h))
                        im[bottom] = sat16(rne(dr, h))
                    else:
                        re[bottom] = sat16(rne(di, h))
                        im[bottom] = sat16(rne(-dr, h))
                else:
                    wr = TW_COS[k]
                    wi = TW_SIN[k] if inverse else -TW_SIN[k]
                    pr = dr * wr - di * wi
                    pi = dr * wi + di * wr
                    re[bottom] = sat16(rne(pr, 15 + h))
                    im[bottom] = sat16(rne(pi, 15 + h))
    return re, im


def fft_pass(re, im, axis, inverse, mask):
    # One pass of 32-point transforms along the given axis of a (..., 32, 32)
    # array. The lanes emit bit-reversed order, which the tile addressing
    # undoes, so the result is returned in natural order.
    re = np.moveaxis(np.asarray(re, dtype=np.int64), axis, 0)
    im = np.moveaxis(np.asarray(im, dtype=np.int64), axis, 0)
    out_re, out_im = fft32((re, im), inverse, mask)
    natural_re = np.empty_like(out_re)
    natural_im = np.empty_like(out_im)
    natural_re[BITREV5] = out_re
    natural_im[BITREV5] = out_im
    return np.moveaxis(natural_re, 0, axis), np.moveaxis(natural_im, 0, axis)


def transform2d(re, im, inverse, mask1, mask2):
    # Pass 1 along the first index for every second index, then pass 2 along
    # the second index. Both results are returned for comparison.
    first = fft_pass(re, im, -2, inverse, mask1)
    second = fft_pass(first[0], first[1], -1, inverse, mask2)
    return first, second

# ----------------------------------------------------------------------------
# Window format
# ----------------------------------------------------------------------------

def window_beats(pixels, training):
    # pixels[row + 1, column + 1, colour] for rows and columns -1 .. 128.
    # Returns (tdata, tuser, tlast) for each of the 4,160 beats.
    pixels = np.asarray(pixels, dtype=np.int64)
    packed = pixels[..., 0] | (pixels[..., 1] << 8) | (pixels[..., 2] << 16)
    beats = []
    for stripe in range(STRIPES):
        for beat in range(STRIPE_BEATS):
            tdata = 0
            for k in range(6):
                tdata |= int(packed[4 * stripe + k, beat]) << (24 * k)
            first = stripe == 0 and beat == 0
            tuser = (int(training) << 1) | int(first)
            tlast = int(beat == STRIPE_BEATS - 1)
            beats.append((tdata, tuser, tlast))
    return beats


def pixels_from_beats(beats):
    pixels = np.zeros((130, 130, 3), dtype=np.int64)
    for number, (tdata, _, _) in enumerate(beats):
        stripe, beat = divmod(number, STRIPE_BEATS)
        for k in range(6):
            field = (tdata >> (24 * k)) & 0xFFFFFF
            row = 4 * stripe + k
            pixels[row, beat] = (field & 0xFF, (field >> 8) & 0xFF, field >> 16)
    return pixels

# ----------------------------------------------------------------------------
# Feature unit
# ----------------------------------------------------------------------------

def cell_features(pixels):
    # Returns f[c, x, y] before the Hann window
    pixels = np.asarray(pixels, dtype=np.int64)
    red, green, blue = pixels[..., 0], pixels[..., 1], pixels[..., 2]
    intensity = red + 2 * green + blue

    # Gradients of the 128 x 128 inner pixels, indexed [row, column]
    gx = intensity[1:129, 2:130] - intensity[1:129, 0:128]
    gy = intensity[2:130, 1:129] - intensity[0:128, 1:129]
    magnitude = (np.abs(gx) + np.abs(gy)) >> 3

    # Orientation bins over 0 to 180 degrees
    fold = (gy < 0) | ((gy == 0) & (gx < 0))
    gx = np.where(fold, -gx, gx)
    gy = np.where(fold, -gy, gy)
    ax = np.abs(gx)
    t1 = 1024 * gy < 591 * ax
    t2 = 1024 * gy < 1774 * ax
    bin_right = np.where(t1, 0, np.where(t2, 1, 2))
    bin_left = np.where(t1, 5, np.where(t2, 4, 3))
    orientation = np.where(gx >= 0, bin_right, bin_left)

    # Colour names
    index = ((red[1:129, 1:129] >> 6) << 4) | ((green[1:129, 1:129] >> 6) << 2) | (blue[1:129, 1:129] >> 6)
    cn0 = np.asarray(CN0, dtype=np.int64)[index]
    cn1 = np.asarray(CN1, dtype=np.int64)[index]

    # Cell sums, indexed [y, x]
    def cell_sum(values):
        return values.reshape(32, 4, 32, 4).sum(axis=(1, 3))

    sums = np.stack([cell_sum(np.where(orientation == b, magnitude, 0)) for b in range(6)])
    colour0 = cell_sum(cn0)
    colour1 = cell_sum(cn1)

    # Normalization by the cell energy
    energy = sums.sum(axis=0) + 32
    shift = floor_log2(energy) - 5
    mantissa = energy >> shift
    reciprocal = np.asarray(RECIP_CELL, dtype=np.int64)[mantissa - 32]
    features = np.empty((CHANNELS, 32, 32), dtype=np.int64)
    features[0:6] = usat8((sums * reciprocal) >> (6 + shift))
    features[6] = colour0 >> 4
    features[7] = colour1 >> 4
    return np.transpose(features, (0, 2, 1))


def hann_window(features):
    hann = np.asarray(HANN, dtype=np.int64)
    return (features * hann[None, :, None] * hann[None, None, :]) >> 16


def feature_ram_words(z):
    # Two memories of 256 words, two cells of eight channels a word
    memories = [[0] * 256, [0] * 256]
    for y in range(32):
        for x in range(32):
            address = (y % 16) * 16 + x // 2
            for c in range(CHANNELS):
                memories[y // 16][address] |= int(z[c, x, y]) << (64 * (x % 2) + 8 * c)
    return memories

# ----------------------------------------------------------------------------
# Tile format of the 2D memories
# ----------------------------------------------------------------------------

def tile_words(elements, width):
    # elements[i][j] of one 32 x 32 array, already as unsigned fields of the
    # given width. Word a * 16 + b packs (a, b), (a+16, b), (a, b+16),
    # (a+16, b+16) from the least significant end.
    words = []
    for a in range(16):
        for b in range(16):
            word = 0
            for e, (i, j) in enumerate(((a, b), (a + 16, b), (a, b + 16), (a + 16, b + 16))):
                word |= int(elements[i][j]) << (width * e)
            words.append(word)
    return words


def complex_field(re, im, width):
    mask = (1 << width) - 1
    return ((np.asarray(im, dtype=object) & mask) << width) | (np.asarray(re, dtype=object) & mask)


def turn_words(re, im):
    return tile_words(complex_field(re, im, 16), 32)


def accum_words(re, im):
    return tile_words(complex_field(re, im, 32), 64)


def dual_words(alpha):
    return tile_words(np.asarray(alpha, dtype=object) & 0xFFFF, 16)


def template_bank_words(codewords):
    # Bank q holds element q of every tile, at c * 256 + a * 16 + b
    banks = [[0] * 2048 for _ in range(4)]
    for c in range(CHANNELS):
        for a in range(16):
            for b in range(16):
                for q, (i, j) in enumerate(((a, b), (a + 16, b), (a, b + 16), (a + 16, b + 16))):
                    banks[q][c * 256 + a * 16 + b] = int(codewords[c, i, j])
    return banks

# ----------------------------------------------------------------------------
# SECDED on template words
# ----------------------------------------------------------------------------

DATA_POSITIONS = [p for p in range(1, 39) if p & (p - 1) != 0]
CHECK_MASKS = [sum(1 << n for n, p in enumerate(DATA_POSITIONS) if p & (1 << i)) for i in range(6)]
SYNDROME_FLIP = np.zeros(64, dtype=np.uint64)
for _n, _p in enumerate(DATA_POSITIONS):
    SYNDROME_FLIP[_p] = np.uint64(1 << _n)


def parity(v):
    v = np.asarray(v, dtype=np.uint64)
    for shift in (32, 16, 8, 4, 2, 1):
        v = v ^ (v >> np.uint64(shift))
    return v & np.uint64(1)


def secded_encode(data):
    data = np.asarray(data, dtype=np.uint64) & np.uint64(0xFFFFFFFF)
    word = data.copy()
    for i in range(6):
        word |= parity(data & np.uint64(CHECK_MASKS[i])) << np.uint64(32 + i)
    return word | (parity(word) << np.uint64(38))


def secded_decode(word):
    # Returns the data and the masks of corrected and uncorrectable words
    word = np.asarray(word, dtype=np.uint64)
    data = word & np.uint64(0xFFFFFFFF)
    syndrome = np.zeros(word.shape, dtype=np.uint64)
    for i in range(6):
        check = (word >> np.uint64(32 + i)) & np.uint64(1)
        syndrome |= (parity(data & np.uint64(CHECK_MASKS[i])) ^ check) << np.uint64(i)
    overall = parity(word & np.uint64((1 << 39) - 1))
    single = (syndrome != 0) & (overall == 1)
    double = (syndrome != 0) & (overall == 0)
    top_bit = (syndrome == 0) & (overall == 1)
    corrected = np.where(single, data ^ SYNDROME_FLIP[syndrome.astype(np.int64)], data)
    return corrected, single | top_bit, double


def pack_template(re, im):
    return ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def unpack_template(data):
    data = np.asarray(data, dtype=np.int64)
    re = data & 0xFFFF
    im = (data >> 16) & 0xFFFF
    return re - ((re & 0x8000) << 1), im - ((im & 0x8000) << 1)

# ----------------------------------------------------------------------------
# Spectral unit
# ----------------------------------------------------------------------------

def accumulate_detect(zr, zi, tr, ti):
    # Conjugate cross-spectrum over the channels and both norms
    acc_re = np.zeros((32, 32), dtype=np.int64)
    acc_im = np.zeros((32, 32), dtype=np.int64)
    norm_win = 0
    norm_tpl = 0
    for c in range(CHANNELS):
        term_re = rne(zr[c] * tr[c] + zi[c] * ti[c], PROD_SHIFT)
        term_im = rne(zi[c] * tr[c] - zr[c] * ti[c], PROD_SHIFT)
        acc_re = sat32(acc_re + term_re) if c else term_re
        acc_im = sat32(acc_im + term_im) if c else term_im
        norm_win += int(rne(zr[c] * zr[c] + zi[c] * zi[c], PROD_SHIFT).sum())
        norm_tpl += int(rne(tr[c] * tr[c] + ti[c] * ti[c], PROD_SHIFT).sum())
    return acc_re, acc_im, norm_win, norm_tpl


def accumulate_update(xr, xi):
    # Auto-spectrum over the channels and its norm
    acc_re = np.zeros((32, 32), dtype=np.int64)
    norm_win = 0
    for c in range(CHANNELS):
        term = rne(xr[c] * xr[c] + xi[c] * xi[c], PROD_SHIFT)
        acc_re = sat32(acc_re + term) if c else term
        norm_win += int(term.sum())
    return acc_re, np.zeros((32, 32), dtype=np.int64), norm_win


def interpolate(old, new, eta):
    return sat16(old + rne((new - old) * eta, 16))

# ----------------------------------------------------------------------------
# Kernel unit
# ----------------------------------------------------------------------------

def kernel_map(acc_re, acc_im, distance_offset, kw):
    # Inverse transform of the accumulator and the Gaussian kernel per lag.
    # distance_offset is NT' + NZ' on detect and 2 NX' on update.
    a16_re = sat16(rne(acc_re, ACC_SHIFT))
    a16_im = sat16(rne(acc_im, ACC_SHIFT))
    first, second = transform2d(a16_re, a16_im, True, INV1_MASK, INV2_MASK)
    correlation = second[0]
    distance = np.clip(distance_offset - 2 * correlation, 0, (1 << 20) - 1)
    index = np.minimum((distance * kw) >> 16, 255)
    kv = np.asarray(EXP_TABLE, dtype=np.int64)[index]
    return {"a16": (a16_re, a16_im), "k1": first, "correlation": correlation,
            "distance": distance, "kv": kv}


def kernel_spectrum(kv):
    first, second = transform2d(kv >> 1, np.zeros_like(kv), False, FWD_MASK, FWD_MASK)
    return {"k3": first, "k4": second}


def label_table():
    gauss = np.asarray(GAUSS, dtype=np.int64)
    return rne(gauss[:, None] * gauss[None, :], 15)


def dual_coefficients(kernel_re, lam):
    # Regularized reciprocal of the kernel spectrum times the label
    v = np.maximum(kernel_re + lam, 1)
    exponent = floor_log2(v)
    mantissa = (v << 6) >> exponent
    reciprocal = np.asarray(RECIP_TABLE, dtype=np.int64)[mantissa - 64]
    product = label_table() * reciprocal
    shift = 15 + exponent - ALPHA_FRAC
    result = np.empty_like(product)
    for n in np.unique(shift):
        result[shift == n] = rne(product[shift == n], int(n))
    return sat16(result)


def response_map(kernel_re, kernel_im, alpha):
    q_re = sat16(rne(kernel_re * alpha, ALPHA_FRAC))
    q_im = sat16(rne(kernel_im * alpha, ALPHA_FRAC))
    first, second = transform2d(q_re, q_im, True, INV1_MASK, INV2_MASK)
    return {"q": (q_re, q_im), "k5": first, "response": second[0]}

# ----------------------------------------------------------------------------
# Peak unit
# ----------------------------------------------------------------------------

def find_peak(response):
    # Raster order is y * 32 + x, and argmax keeps the first maximum
    raster = np.asarray(response).T.reshape(-1)
    position = int(np.argmax(raster))
    y, x = divmod(position, 32)
    return int(raster[position]), x, y


def peak_record(value, x, y, valid, init_frame, ecc_corrected, frame_number):
    return ((value & 0xFFFF) | (x << 16) | (y << 24) | (int(valid) << 32)
            | (int(init_frame) << 33) | (min(ecc_corrected, 255) << 40)
            | ((frame_number & 0xFFFF) << 48))


def response_beats(response, record):
    beats = []
    for n in range(256):
        y, group = divmod(n, 8)
        word = 0
        for lane in range(4):
            word |= (int(response[4 * group + lane, y]) & 0xFFFF) << (16 * lane)
        beats.append(word)
    beats.append(record)
    return beats


def displacement(x, y):
    return (x - 32 if x >= 16 else x), (y - 32 if y >= 16 else y)

# ----------------------------------------------------------------------------
# Frame sequencer and state between frames
# ----------------------------------------------------------------------------

MASK32 = (1 << 32) - 1


class KcfCore:
    # Registers as the AXI4-Lite side holds them, and the core state that a
    # core reset clears. The error and refusal counters saturate at 32 bits
    # and the frame count wraps.

    def __init__(self):
        self.eta = ETA_RESET
        self.lam = LAMBDA_RESET
        self.kw = KW_RESET
        self.init_request = False
        self.inject_arm = False
        self.inject_double = False
        self.inject_pos = 0
        self.reset_core()

    def reset_core(self):
        self.template = np.zeros((CHANNELS, 32, 32), dtype=np.uint64)
        self.alpha = np.zeros((32, 32), dtype=np.int64)
        self.template_valid = False
        self.init_frame = False
        self.frame_copy = None
        self.frame_count = 0
        self.init_request = False
        self.inject_arm = False
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.refused_count = 0
        self.status_refused = False
        self.status_uncorrectable = False
        self.last_record = 0

    # Register writes
    def write_ctrl(self, value):
        if value & 1:
            self.init_request = True

    def write_ecc_inject(self, value):
        self.inject_arm = bool(value & 1)
        self.inject_double = bool(value & 2)
        self.inject_pos = (value >> 8) & 0x3F

    def take_frame_copy(self):
        self.frame_copy = {"eta": self.eta, "lam": self.lam, "kw": self.kw,
                           "init": self.init_request}
        self.init_request = False

    # Template bank access
    def read_template(self):
        data, corrected, uncorrectable = secded_decode(self.template)
        corrected_count = int(corrected.sum())
        uncorrectable_count = int(uncorrectable.sum())
        self.ecc_corrected = min(self.ecc_corrected + corrected_count, MASK32)
        self.ecc_uncorrectable = min(self.ecc_uncorrectable + uncorrectable_count, MASK32)
        if uncorrectable_count:
            self.status_uncorrectable = True
        tr, ti = unpack_template(data.astype(np.int64))
        return tr, ti, corrected_count, uncorrectable_count

    def write_template(self, tr, ti):
        words = secded_encode(pack_template(tr, ti).astype(np.uint64))
        if self.inject_arm:
            flip = 1 << self.inject_pos
            if self.inject_double:
                flip |= 1 << ((self.inject_pos + 1) % 39)
            words[0, 0, 0] ^= np.uint64(flip)
            self.inject_arm = False
        self.template = words

    # Windows
    def forward_features(self, pixels):
        features = cell_features(pixels)
        z = hann_window(features)
        first, second = transform2d(z << FEAT_SHIFT, np.zeros_like(z), False, FWD_MASK, FWD_MASK)
        return {"features": features, "z": z, "f1": first, "f2": second}

    def detect(self, pixels):
        # Returns the response beats and the intermediate arrays
        self.frame_count = (self.frame_count + 1) & MASK32
        self.take_frame_copy()
        trace = {}
        if not self.template_valid:
            self.refused_count = min(self.refused_count + 1, MASK32)
            self.status_refused = True
            record = peak_record(0, 0, 0, False, False, 0, self.frame_count)
            self.last_record = record
            return [record], trace

        trace.update(self.forward_features(pixels))
        zr, zi = trace["f2"]
        tr, ti, corrected, _ = self.read_template()
        trace["template"] = (tr, ti)
        acc_re, acc_im, norm_win, norm_tpl = accumulate_detect(zr, zi, tr, ti)
        trace.update(accum=(acc_re, acc_im), norm_win=norm_win, norm_tpl=norm_tpl)

        offset = rne(norm_tpl, NORM_SHIFT) + rne(norm_win, NORM_SHIFT)
        trace.update(kernel_map(acc_re, acc_im, offset, self.frame_copy["kw"]))
        trace.update(kernel_spectrum(trace["kv"]))
        kernel_re, kernel_im = trace["k4"]
        trace.update(response_map(kernel_re, kernel_im, self.alpha))
        trace["alpha"] = self.alpha.copy()

        value, x, y = find_peak(trace["response"])
        record = peak_record(value, x, y, True, self.init_frame, corrected, self.frame_count)
        self.last_record = record
        trace["peak"] = (value, x, y)
        return response_beats(trace["response"], record), trace

    def train(self, pixels, after_detection=True):
        if not after_detection or self.frame_copy is None:
            self.take_frame_copy()
        copy = self.frame_copy
        self.frame_copy = None
        initialise = copy["init"] or not self.template_valid
        trace = {"initialise": initialise}

        trace.update(self.forward_features(pixels))
        xr, xi = trace["f2"]
        acc_re, acc_im, norm_win = accumulate_update(xr, xi)
        trace.update(accum=(acc_re, acc_im), norm_win=norm_win)
        if initialise:
            self.write_template(xr, xi)
        else:
            tr, ti, _, _ = self.read_template()
            trace["template"] = (tr, ti)
            self.write_template(interpolate(tr, xr, copy["eta"]), interpolate(ti, xi, copy["eta"]))
        trace["template_words"] = self.template.copy()

        offset = 2 * rne(norm_win, NORM_SHIFT)
        trace.update(kernel_map(acc_re, acc_im, offset, copy["kw"]))
        trace.update(kernel_spectrum(trace["kv"]))
        anew = dual_coefficients(trace["k4"][0], copy["lam"])
        trace["anew"] = anew
        if initialise:
            self.alpha = anew
        else:
            self.alpha = interpolate(self.alpha, anew, copy["eta"])
        trace["alpha"] = self.alpha.copy()

        self.template_valid = True
        self.init_frame = initialise
        return trace
