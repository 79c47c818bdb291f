#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import itertools
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables
import kcf_model as model

# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

RNE_CASES = [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
    (1, 1, 0), (-1, 1, 0), (3, 1, 2), (-3, 1, -2),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (3, 2, 1), (-3, 2, -1), (5, 2, 1), (-5, 2, -1),
    (12345, 0, 12345), (-12345, 0, -12345), (3, -2, 12),
]


def check_rne(cases):
    for value, shift, expected in cases:
        assert model.rne(value, shift) == expected, (value, shift, model.rne(value, shift), expected)
    values = np.array([c[0] for c in cases if c[1] == 1], dtype=np.int64)
    expected = np.array([c[2] for c in cases if c[1] == 1], dtype=np.int64)
    assert np.array_equal(model.rne(values, 1), expected)


def test_rne_half_to_even():
    check_rne(RNE_CASES)


def test_saturation():
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768
    assert model.sat32(1 << 31) == (1 << 31) - 1 and model.sat32(-(1 << 32)) == -(1 << 31)
    assert model.usat8(-3) == 0 and model.usat8(300) == 255

# ----------------------------------------------------------------------------
# FFT lane against floating point
# ----------------------------------------------------------------------------

def fft_error_bound(mask):
    # Each stage adds at most one LSB of rounding and one of twiddle error per
    # component. An unscaled stage can double the error carried into it.
    bound = 0.0
    for s in range(5):
        growth = 1.0
        for t in range(s + 1, 5):
            growth *= 2.0 if not (mask >> t) & 1 else 1.0
        bound += 2.0 * growth
    return bound * np.sqrt(2.0)


def check_fft(inverse, mask, blocks=64, seed=1, model_mask=None):
    # Inputs are kept small enough that no stage saturates
    model_mask = mask if model_mask is None else model_mask
    rng = np.random.default_rng(seed)
    limit = 23000 >> (5 - model.popcount(mask))
    radius = rng.uniform(0, limit, (32, blocks))
    angle = rng.uniform(0, 2 * np.pi, (32, blocks))
    re = np.round(radius * np.cos(angle)).astype(np.int64)
    im = np.round(radius * np.sin(angle)).astype(np.int64)

    out_re, out_im = model.fft32((re, im), inverse, model_mask)
    result = np.empty((32, blocks), dtype=complex)
    result[model.BITREV5] = out_re + 1j * out_im

    signal = re + 1j * im
    exact = np.fft.ifft(signal, axis=0) * 32 if inverse else np.fft.fft(signal, axis=0)
    exact = exact / 2 ** model.popcount(mask)
    error = np.abs(result - exact).max()
    assert error <= fft_error_bound(mask), (inverse, mask, error, fft_error_bound(mask))

    # Many lines at once must equal one line at a time
    for line in range(0, blocks, 13):
        single = model.fft32((re[:, line], im[:, line]), inverse, model_mask)
        assert np.array_equal(single[0], out_re[:, line]) and np.array_equal(single[1], out_im[:, line])


def test_fft_forward_masks():
    for mask in (model.FWD_MASK, 0b00000, 0b10101):
        check_fft(False, mask)


def test_fft_inverse_masks():
    for mask in (model.INV1_MASK, model.INV2_MASK, 0b00000, 0b11111):
        check_fft(True, mask)


def test_fft_exact_twiddle_cases():
    # An impulse at sample 1 passes through every twiddle of the first stage
    re = np.zeros(32, dtype=np.int64)
    re[1] = 1 << 14
    out_re, out_im = model.fft32((re, np.zeros(32, dtype=np.int64)), False, 0b00000)
    natural = np.empty(32, dtype=complex)
    natural[model.BITREV5] = out_re + 1j * out_im
    assert natural[8] == -1j * (1 << 14) and natural[0] == (1 << 14)


def test_transform2d_forward():
    rng = np.random.default_rng(5)
    z = rng.integers(0, 256, (32, 32))
    _, (re, im) = model.transform2d(z << model.FEAT_SHIFT, np.zeros_like(z), False,
                                    model.FWD_MASK, model.FWD_MASK)
    exact = np.fft.fft2(z << model.FEAT_SHIFT) / 1024
    assert np.abs(re + 1j * im - exact).max() <= 2 * fft_error_bound(model.FWD_MASK)

# ----------------------------------------------------------------------------
# Feature and kernel units against a pixel-by-pixel reading
# ----------------------------------------------------------------------------

def scalar_cell_features(pixels):
    def intensity(row, column):
        r, g, b = (int(v) for v in pixels[row + 1, column + 1])
        return r + 2 * g + b

    sums = np.zeros((8, 32, 32), dtype=np.int64)
    for row in range(128):
        for column in range(128):
            gx = intensity(row, column + 1) - intensity(row, column - 1)
            gy = intensity(row + 1, column) - intensity(row - 1, column)
            magnitude = (abs(gx) + abs(gy)) // 8
            if gy < 0 or (gy == 0 and gx < 0):
                gx, gy = -gx, -gy
            t1 = 1024 * gy < 591 * abs(gx)
            t2 = 1024 * gy < 1774 * abs(gx)
            if gx >= 0:
                orientation = 0 if t1 else 1 if t2 else 2
            else:
                orientation = 5 if t1 else 4 if t2 else 3
            r, g, b = (int(v) >> 6 for v in pixels[row + 1, column + 1])
            x, y = column // 4, row // 4
            sums[orientation, x, y] += magnitude
            sums[6, x, y] += model.CN0[16 * r + 4 * g + b]
            sums[7, x, y] += model.CN1[16 * r + 4 * g + b]

    features = np.zeros_like(sums)
    for x in range(32):
        for y in range(32):
            energy = int(sums[0:6, x, y].sum()) + 32
            shift = energy.bit_length() - 1 - 5
            reciprocal = model.RECIP_CELL[(energy >> shift) - 32]
            for b in range(6):
                features[b, x, y] = min(255, int(sums[b, x, y]) * reciprocal >> (6 + shift))
            features[6, x, y] = sums[6, x, y] // 16
            features[7, x, y] = sums[7, x, y] // 16
    return features


def test_cell_features_scalar():
    rng = np.random.default_rng(17)
    pixels = rng.integers(0, 256, (130, 130, 3))
    pixels[40:90, 40:90] = 128
    assert np.array_equal(model.cell_features(pixels), scalar_cell_features(pixels))


def test_dual_coefficients_scalar():
    rng = np.random.default_rng(23)
    kernel = rng.integers(-40, 32768, (32, 32))
    alpha = model.dual_coefficients(kernel, 16)
    for kx, ky in ((0, 0), (1, 0), (3, 5), (31, 30), (16, 16), (7, 29)):
        v = max(int(kernel[kx, ky]) + 16, 1)
        e = v.bit_length() - 1
        label = model.rne(model.GAUSS[kx] * model.GAUSS[ky], 15)
        product = label * model.RECIP_TABLE[(v * 64 >> e) - 64]
        assert alpha[kx, ky] == model.sat16(model.rne(product, 15 + e - model.ALPHA_FRAC)), (kx, ky)

# ----------------------------------------------------------------------------
# SECDED
# ----------------------------------------------------------------------------

def check_secded(data):
    words = model.secded_encode(data)
    decoded, corrected, uncorrectable = model.secded_decode(words)
    assert np.array_equal(decoded, data) and not corrected.any() and not uncorrectable.any()

    for bit in range(39):
        decoded, corrected, uncorrectable = model.secded_decode(words ^ np.uint64(1 << bit))
        assert np.array_equal(decoded, data), bit
        assert corrected.all() and not uncorrectable.any(), bit

    for first, second in itertools.combinations(range(39), 2):
        flip = np.uint64((1 << first) | (1 << second))
        _, corrected, uncorrectable = model.secded_decode(words ^ flip)
        assert uncorrectable.all() and not corrected.any(), (first, second)


def test_secded_single_and_double():
    rng = np.random.default_rng(9)
    data = rng.integers(0, 1 << 32, 64, dtype=np.uint64)
    data[:3] = [0, 0xFFFFFFFF, 0x80000001]
    check_secded(data)


def test_secded_layout():
    # d0 sits at Hamming position 3, so it feeds check bits c0 and c1
    word = int(model.secded_encode(np.array([1], dtype=np.uint64))[0])
    assert word == 1 | (0b000011 << 32) | (1 << 38)

# ----------------------------------------------------------------------------
# Tables, formats and the peak rule
# ----------------------------------------------------------------------------

def test_tables_package_current():
    text = gen_tables.OUTPUT.read_text()
    assert gen_tables.render() == text, "rtl/kcf_tables_pkg.sv is out of date"


def test_table_values():
    assert model.RECIP_TABLE[0] == 32768 and model.RECIP_CELL[0] == 512
    assert model.EXP_TABLE[0] == 65535 and model.GAUSS[0] == 32767
    assert all(model.bitrev5(model.bitrev5(i)) == i for i in range(32))


def test_window_round_trip():
    rng = np.random.default_rng(3)
    pixels = rng.integers(0, 256, (130, 130, 3))
    beats = model.window_beats(pixels, True)
    assert len(beats) == 4160
    assert beats[0][1] == 3 and beats[1][1] == 2 and beats[129][2] == 1 and beats[130][2] == 0
    assert np.array_equal(model.pixels_from_beats(beats), pixels)


def test_peak_tie_takes_lowest_raster_index():
    response = np.zeros((32, 32), dtype=np.int64)
    response[5, 3] = 100
    response[2, 4] = 100
    response[9, 2] = 99
    assert model.find_peak(response) == (100, 5, 3)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
