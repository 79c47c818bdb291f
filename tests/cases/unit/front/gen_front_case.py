#!/usr/bin/env python3
# ============================================================================
# gen_front_case.py : windows and feature memories for the front bench
# ============================================================================

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[4]
sys.path.insert(0, str(ROOT / "model"))

import kcf_model as model
import kcf_scene as scene

OUTPUT = pathlib.Path(__file__).resolve().parent
SEED = 7321
BLOCK = 8


def scene_window(rng):
    background = scene.make_background(rng)
    target = scene.make_target(rng)
    image = scene.render(background, target, 300, 280)
    return scene.cut_window(image, 296, 284)


def noise_window(rng):
    return rng.integers(0, 256, (130, 130, 3))


def pattern_window(rng):
    # Blocks of 8 x 8 pixels, each a flat colour, a ramp, an edge, noise or a
    # stripe, so that empty cells, folded gradients, every bin and saturated
    # features all occur.
    rows, columns = np.mgrid[0:BLOCK, 0:BLOCK]
    pixels = np.zeros((136, 136, 3), dtype=np.int64)
    for top in range(0, 136, BLOCK):
        for left in range(0, 136, BLOCK):
            kind = rng.integers(0, 6)
            base = rng.integers(0, 256, 3)
            if kind == 0:
                block = np.broadcast_to(base, (BLOCK, BLOCK, 3))
            elif kind == 1:
                slope_x, slope_y = rng.integers(-24, 25, 2)
                ramp = slope_x * columns + slope_y * rows
                block = base + ramp[..., None]
            elif kind == 2:
                angle = rng.uniform(0, np.pi)
                side = np.cos(angle) * (columns - 3.5) + np.sin(angle) * (rows - 3.5) > 0
                block = np.where(side[..., None], 255, 0) * np.ones(3, dtype=np.int64)
            elif kind == 3:
                block = rng.integers(0, 256, (BLOCK, BLOCK, 3))
            elif kind == 4:
                stripe = ((columns + rows * rng.integers(0, 3)) // 2) % 2
                block = np.where(stripe[..., None], base, 255 - base)
            else:
                block = np.where(((rows + columns) % 2)[..., None], base, base // 2)
            pixels[top:top + BLOCK, left:left + BLOCK] = block
    return np.clip(pixels[:130, :130], 0, 255)


def write_case():
    rng = np.random.default_rng(SEED)
    windows = [(scene_window(rng), False), (noise_window(rng), True), (pattern_window(rng), False)]

    beat_lines = []
    word_lines = []
    for pixels, training in windows:
        for tdata, tuser, tlast in model.window_beats(pixels, training):
            beat_lines.append(f"{(tlast << 2) | tuser:01x}{tdata:036x}")
        features = model.hann_window(model.cell_features(pixels))
        for memory in model.feature_ram_words(features):
            word_lines.extend(f"{word:032x}" for word in memory)

    (OUTPUT / "beats.hex").write_text("\n".join(beat_lines) + "\n")
    (OUTPUT / "features.hex").write_text("\n".join(word_lines) + "\n")
    training_flags = " ".join(str(int(training)) for _, training in windows)
    (OUTPUT / "README").write_text(
        "Written by gen_front_case.py; do not edit.\n"
        f"{len(windows)} windows: a scene, uniform noise and a block pattern, "
        f"training flags {training_flags}.\n"
        "beats.hex has 4,160 lines a window, 37 hex digits each: bit 146 tlast,\n"
        "bits 145:144 tuser, bits 143:0 tdata.\n"
        "features.hex has 512 lines a window, 32 hex digits each: words 0 to 255\n"
        "of u_feature_ram[0], then words 0 to 255 of u_feature_ram[1].\n")


if __name__ == "__main__":
    write_case()
