#!/usr/bin/env python3
# ============================================================================
# gen_arith_vectors.py : spectral, kernel and SECDED unit vectors
# ============================================================================

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "..", "model"))

import kcf_model as m  # noqa: E402

SEED = 20260101

# ----------------------------------------------------------------------------
# Output helpers
# ----------------------------------------------------------------------------


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def complex_words(re, im):
    # Natural order, index i * 32 + j, {im, re}
    re = np.asarray(re, dtype=np.int64).reshape(-1)
    im = np.asarray(im, dtype=np.int64).reshape(-1)
    return [((int(b) & 0xFFFF) << 16) | (int(a) & 0xFFFF) for a, b in zip(re, im)]


def spectrum(rng, shape, spread):
    # Mostly moderate values with a few at the rails
    values = rng.integers(-spread, spread + 1, size=shape)
    rails = rng.random(shape) < 0.02
    values[rails] = rng.choice([-32768, 32767], size=int(rails.sum()))
    return values.astype(np.int64)

# ----------------------------------------------------------------------------
# SECDED
# ----------------------------------------------------------------------------


def secded_vectors(rng, folder):
    data = [0, 0xFFFFFFFF, 0x0000FFFF, 0xFFFF0000, 0x55555555, 0xAAAAAAAA]
    data += [int(v) for v in rng.integers(0, 1 << 32, size=26, dtype=np.uint64)]
    codewords = [int(w) for w in m.secded_encode(np.array(data, dtype=np.uint64))]
    write_hex(os.path.join(folder, "encode.hex"), [(c << 32) | d for d, c in zip(data, codewords)], 18)

    # Every single and double error of the first words, triples of all
    patterns = [0]
    patterns += [1 << p for p in range(39)]
    patterns += [(1 << p) | (1 << r) for p in range(39) for r in range(p + 1, 39)]
    triples = rng.choice(39, size=(64, 3), replace=True)
    patterns += [(1 << int(a)) ^ (1 << int(b)) ^ (1 << int(c)) for a, b, c in triples if len({a, b, c}) == 3]

    inputs = []
    for n, word in enumerate(codewords):
        chosen = patterns if n < 3 else patterns[:40] + patterns[40::37] + patterns[-20:]
        inputs += [word ^ p for p in chosen]
    inputs = np.array(inputs, dtype=np.uint64)
    decoded, corrected, uncorrectable = m.secded_decode(inputs)
    lines = []
    for word, value, good, bad in zip(inputs, decoded, corrected, uncorrectable):
        lines.append((int(bad) << 73) | (int(good) << 72) | (int(value) << 40) | int(word))
    write_hex(os.path.join(folder, "decode.hex"), lines, 19)
    write_hex(os.path.join(folder, "counts.hex"), [len(data), len(lines)], 8)
    return len(data), len(lines)

# ----------------------------------------------------------------------------
# Spectral unit
# ----------------------------------------------------------------------------

MODE_DETECT = 0
MODE_UPDATE = 1
MODE_INIT = 2


def template_with_errors(rng, tr, ti):
    # Clean codewords, then one single error at each of the 39 positions,
    # a run of bit-38 errors and a few double errors at random words
    words = m.secded_encode(m.pack_template(tr, ti).astype(np.uint64))
    flat = words.reshape(-1)
    places = rng.permutation(flat.size)
    for n in range(39):
        flat[places[n]] ^= np.uint64(1 << n)
    for n in range(39, 45):
        flat[places[n]] ^= np.uint64(1 << 38)
    for n in range(45, 53):
        first, second = rng.choice(39, size=2, replace=False)
        flat[places[n]] ^= np.uint64((1 << int(first)) | (1 << int(second)))
    return words


def spectral_case(rng, folder, name, mode, eta, inject):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    shape = (m.CHANNELS, 32, 32)
    xr = spectrum(rng, shape, 12000)
    xi = spectrum(rng, shape, 12000)

    core = m.KcfCore()
    core.template = template_with_errors(rng, spectrum(rng, shape, 12000), spectrum(rng, shape, 12000))
    template_in = m.template_bank_words(core.template)
    core.inject_arm, core.inject_double, core.inject_pos = inject

    corrected = uncorrectable = 0
    norm_tpl = 0
    if mode == MODE_DETECT:
        tr, ti, corrected, uncorrectable = core.read_template()
        acc_re, acc_im, norm_win, norm_tpl = m.accumulate_detect(xr, xi, tr, ti)
    elif mode == MODE_UPDATE:
        tr, ti, corrected, uncorrectable = core.read_template()
        acc_re, acc_im, norm_win = m.accumulate_update(xr, xi)
        core.write_template(m.interpolate(tr, xr, eta), m.interpolate(ti, xi, eta))
    else:
        acc_re, acc_im, norm_win = m.accumulate_update(xr, xi)
        core.write_template(xr, xi)
    taken = int(inject[0] and mode != MODE_DETECT)

    write_hex(os.path.join(path, "window.hex"), complex_words(xr, xi), 8)
    write_hex(os.path.join(path, "template_in.hex"), sum(template_in, []), 10)
    write_hex(os.path.join(path, "template_out.hex"), sum(m.template_bank_words(core.template), []), 10)
    write_hex(os.path.join(path, "accum_out.hex"), m.accum_words(acc_re, acc_im), 64)
    scalars = [mode, eta, inject[0], inject[1], inject[2], norm_win, norm_tpl,
               corrected, uncorrectable, taken]
    write_hex(os.path.join(path, "scalars.hex"), scalars, 12)

# ----------------------------------------------------------------------------
# Kernel unit
# ----------------------------------------------------------------------------

PASS_K2 = 4
PASS_K4 = 6


def kernel_case(rng, folder, name, scalars, stream, dual_in, out, out_digits):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    write_hex(os.path.join(path, "stream.hex"), complex_words(*stream), 8)
    write_hex(os.path.join(path, "dual_in.hex"), m.dual_words(dual_in), 16)
    write_hex(os.path.join(path, "out.hex"), out, out_digits)
    write_hex(os.path.join(path, "scalars.hex"), scalars, 12)


def k2_case(rng, folder, name, mode, offset, kw, acc_range):
    # The accumulator goes through the model's own inverse transform, so the
    # stream holds lane outputs that a frame can produce. The norms are set
    # so that the distance offset lands near the given value, with random
    # bits below NORM_SHIFT to exercise the rounding.
    acc_re = rng.integers(-acc_range, acc_range, size=(32, 32))
    acc_im = rng.integers(-acc_range, acc_range, size=(32, 32))
    low = int(rng.integers(0, 1 << m.NORM_SHIFT))
    if mode == MODE_DETECT:
        norm_win = ((offset // 3) << m.NORM_SHIFT) + low
        norm_tpl = ((offset - offset // 3) << m.NORM_SHIFT) + (low ^ 0x5A5)
        offset = m.rne(norm_tpl, m.NORM_SHIFT) + m.rne(norm_win, m.NORM_SHIFT)
    else:
        norm_win = ((offset // 2) << m.NORM_SHIFT) + low
        norm_tpl = 0
        offset = 2 * m.rne(norm_win, m.NORM_SHIFT)
    result = m.kernel_map(acc_re, acc_im, offset, kw)
    first, second = m.transform2d(result["a16"][0], result["a16"][1], True, m.INV1_MASK, m.INV2_MASK)
    kv = result["kv"]
    out = m.turn_words(kv >> 1, np.zeros_like(kv))
    scalars = [PASS_K2, mode, 0, 0, kw, norm_win, norm_tpl]
    kernel_case(rng, folder, name, scalars, second, np.zeros((32, 32), dtype=np.int64), out, 32)
    index = np.minimum((result["distance"] * kw) >> 16, 255)
    print(f"{name}: correlation {result['correlation'].min()} .. {result['correlation'].max()}, "
          f"distance {result['distance'].min()} .. {result['distance'].max()}, "
          f"index {index.min()} .. {index.max()}, {int((index == 255).sum())} at 255")


def k4_detect_case(rng, folder, name):
    # Spreads chosen so that about one product in ten saturates
    kre = spectrum(rng, (32, 32), 4000)
    kim = spectrum(rng, (32, 32), 4000)
    alpha = spectrum(rng, (32, 32), 400)
    q_re, q_im = m.response_map(kre, kim, alpha)["q"]
    scalars = [PASS_K4, MODE_DETECT, 0, 0, 0, 0, 0]
    kernel_case(rng, folder, name, scalars, (kre, kim), alpha, m.turn_words(q_re, q_im), 32)


def k4_train_case(rng, folder, name, mode, eta, lam):
    kre = spectrum(rng, (32, 32), 32767)
    # Denominators at 1 and at the ends of an exponent, where they fit 16 bits
    edges = np.array([-lam, 1 - lam, 64 - lam, 32767, -32768, 2 - lam, 127 - lam, 128 - lam])
    kre[0, 0:8] = m.sat16(edges)
    kim = spectrum(rng, (32, 32), 32767)
    alpha = spectrum(rng, (32, 32), 32767)
    anew = m.dual_coefficients(kre, lam)
    result = anew if mode == MODE_INIT else m.interpolate(alpha, anew, eta)
    scalars = [PASS_K4, mode, eta, lam, 0, 0, 0]
    kernel_case(rng, folder, name, scalars, (kre, kim), alpha, m.dual_words(result), 16)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def main():
    rng = np.random.default_rng(SEED)
    root = HERE

    secded = os.path.join(root, "secded")
    os.makedirs(secded, exist_ok=True)
    encodes, decodes = secded_vectors(rng, secded)

    spectral = os.path.join(root, "spectral")
    spectral_case(rng, spectral, "detect", MODE_DETECT, m.ETA_RESET, (1, 0, 5))
    spectral_case(rng, spectral, "update", MODE_UPDATE, 0x2A3B, (1, 0, 38))
    spectral_case(rng, spectral, "init", MODE_INIT, m.ETA_RESET, (1, 1, 38))

    kernel = os.path.join(root, "kernel")
    k2_case(rng, kernel, "k2_detect", MODE_DETECT, 4000, m.KW_RESET, 1 << 18)
    k2_case(rng, kernel, "k2_clamp", MODE_DETECT, (1 << 20) - 3000, 0x7123, 1 << 18)
    k2_case(rng, kernel, "k2_update", MODE_UPDATE, 1200, 0xFFFF, 1 << 18)
    k4_detect_case(rng, kernel, "k4_detect")
    k4_train_case(rng, kernel, "k4_update", MODE_UPDATE, 0x3333, m.LAMBDA_RESET)
    k4_train_case(rng, kernel, "k4_init", MODE_INIT, m.ETA_RESET, 0x1234)
    k4_train_case(rng, kernel, "k4_update_wide", MODE_UPDATE, 0xFFFF, 0xFFFF)

    print(f"secded: {encodes} encodes, {decodes} decodes; spectral: 3 cases; kernel: 7 cases")


if __name__ == "__main__":
    main()
