#!/usr/bin/env python3
# ============================================================================
# gen_unit_vectors.py : 32-point lane vectors for the lane testbench
# ============================================================================

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kcf_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "unit" / "lane"
SEED = 20240531


def pack(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def structured_blocks(rng):
    n = np.arange(32)
    blocks = []

    # Edges of the number range
    blocks.append((np.zeros(32), np.zeros(32)))
    blocks.append((np.where(n == 0, 32767, 0), np.zeros(32)))
    blocks.append((np.where(n == 5, -32768, 0), np.where(n == 5, 32767, 0)))
    blocks.append((np.full(32, 32767), np.full(32, 32767)))
    blocks.append((np.full(32, -32768), np.full(32, -32768)))
    blocks.append((np.where(n % 2 == 0, 32767, -32768), np.zeros(32)))

    # Tones and a ramp
    for frequency, amplitude in ((3, 20000), (13, 32767), (16, 32767)):
        phase = 2 * np.pi * frequency * n / 32
        blocks.append((np.round(amplitude * np.cos(phase)), np.round(amplitude * np.sin(phase))))
    blocks.append((n * 2048 - 32768, 32767 - n * 2048))

    # Small values, where rounding ties are frequent
    blocks.append((rng.integers(-8, 8, 32), rng.integers(-8, 8, 32)))
    blocks.append((rng.integers(-1024, 1024, 32), rng.integers(-1024, 1024, 32)))
    blocks.append((rng.integers(-32768, 32768, 32), rng.integers(-32768, 32768, 32)))
    return [(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)) for re, im in blocks]


def main():
    rng = np.random.default_rng(SEED)
    kinds = [
        (False, model.FWD_MASK),
        (True, model.INV1_MASK),
        (True, model.INV2_MASK),
        (False, 0b00000),
        (True, 0b00000),
        (False, 0b10101),
        (True, 0b01010),
        (True, 0b11111),
    ]

    blocks = []
    for inverse, mask in kinds:
        for re, im in structured_blocks(rng):
            blocks.append((inverse, mask, re, im))

    # Random kinds, so that mask and direction change from block to block
    for _ in range(32):
        inverse = bool(rng.integers(0, 2))
        mask = int(rng.integers(0, 32))
        scale = int(rng.choice([64, 4096, 32768]))
        blocks.append((inverse, mask, rng.integers(-scale, scale, 32), rng.integers(-scale, scale, 32)))

    OUTPUT.mkdir(parents=True, exist_ok=True)
    ctrl_lines = []
    in_lines = []
    out_lines = []
    for inverse, mask, re, im in blocks:
        out_re, out_im = model.fft32((re, im), inverse, mask)
        ctrl_lines.append(f"{(int(inverse) << 5) | mask:02x}")
        in_lines.extend(f"{pack(r, i):08x}" for r, i in zip(re, im))
        out_lines.extend(f"{pack(r, i):08x}" for r, i in zip(out_re, out_im))

    (OUTPUT / "ctrl.hex").write_text("\n".join(ctrl_lines) + "\n")
    (OUTPUT / "in.hex").write_text("\n".join(in_lines) + "\n")
    (OUTPUT / "out.hex").write_text("\n".join(out_lines) + "\n")
    (OUTPUT / "README").write_text(
        "Written by model/gen_unit_vectors.py; do not edit.\n"
        f"{len(blocks)} blocks of 32 samples. ctrl.hex has one line a block,\n"
        "bit 5 the inverse flag and bits 4:0 the scale mask. in.hex has the\n"
        "32 input samples of each block in natural order, out.hex the 32\n"
        "outputs in output order (line i of a block is index bitrev5(i)).\n"
        "A sample is 8 hex digits {im[15:0], re[15:0]}, two's complement.\n")
    print(f"wrote {len(blocks)} blocks to {OUTPUT.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
