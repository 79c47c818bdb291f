#!/usr/bin/env python3
# ============================================================================
# gen_cases_extra.py : parameter timing case for the top-level testbench
# ============================================================================

import argparse
import pathlib
import shutil
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kcf_model as model
import kcf_scene as scene

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SEED = 5151
START = (320, 320)
STEP = (8, -4)

ADDRESS = {"CTRL": 0x004, "STATUS": 0x008, "LEARN_RATE": 0x010, "LAMBDA": 0x014, "KERNEL_WIDTH": 0x018,
           "PEAK_LO": 0x020, "PEAK_HI": 0x024, "FRAME_COUNT": 0x028, "ECC_CORRECTED": 0x030,
           "ECC_UNCORRECTABLE": 0x034, "REFUSED_COUNT": 0x038, "ECC_INJECT": 0x03C}
PARAMETERS = {"LEARN_RATE": "eta", "LAMBDA": "lam", "KERNEL_WIDTH": "kw"}
RESET_VALUES = {"LEARN_RATE": model.ETA_RESET, "LAMBDA": model.LAMBDA_RESET, "KERNEL_WIDTH": model.KW_RESET}
STATUS_BUSY = 0x2

# ----------------------------------------------------------------------------
# High-contrast target
# ----------------------------------------------------------------------------

def grey(intensity):
    # RGB with R + 2G + B equal to the given intensity
    intensity = np.asarray(intensity, dtype=np.int64)
    green = intensity // 4
    rest = intensity - 4 * green
    return np.stack([green + rest // 2 + rest % 2, green, green + rest // 2], axis=-1)


def make_contrast_target(rng, size=64):
    # Four quadrants: a ramp at 60 degrees, 45-degree stripes, a black and
    # white checkerboard and a mirrored ramp over colour blocks.
    rows, columns = np.mgrid[0:size, 0:size]
    half = size // 2

    # A ramp of 30 per column and 52 per row gives |gx| = 60 and gy = 104,
    # just past the 60-degree sector edge.
    ramp = grey(100 + (30 * columns + 52 * rows) % 780)

    # Stripes of period 4 along the diagonal with an intensity step of 517
    # give every pixel a magnitude of 129 in one bin, which saturates the
    # normalized feature.
    stripe = ((rows + columns) // 2) % 2
    stripes = grey(np.where(stripe == 0, 717, 200))

    checker = ((rows // 8) + (columns // 8)) % 2
    checkerboard = np.where(checker[..., None] == 1, 255, 0) * np.ones(3, dtype=np.int64)

    mirrored = grey(100 + (30 * (size - columns) + 52 * rows) % 780)
    blocks = ((rows // 10) + (columns // 10)) % 2
    tint = np.where(blocks[..., None] == 1, np.array([60, -20, -20]), np.array([-20, -20, 60]))
    coloured = np.clip(mirrored + tint + rng.integers(-3, 4, (size, size, 1)), 0, 255)

    target = np.empty((size, size, 3), dtype=np.int64)
    target[:half, :half] = ramp[:half, :half]
    target[:half, half:] = stripes[:half, half:]
    target[half:, :half] = checkerboard[half:, :half]
    target[half:, half:] = coloured[half:, half:]
    return target

# ----------------------------------------------------------------------------
# Window statistics
# ----------------------------------------------------------------------------

def fourth_row_edges(pixels):
    # Fourth-row pixels just past the 60-degree edge (0 <= 1024 ay - 1774 ax
    # < 1024) whose ax leaves bit 10 of -18 ax clear. A fault in that bit of
    # the sector test moves them across the edge.
    pixels = np.asarray(pixels, dtype=np.int64)
    intensity = pixels[..., 0] + 2 * pixels[..., 1] + pixels[..., 2]
    gx = intensity[1:129, 2:130] - intensity[1:129, 0:128]
    gy = intensity[2:130, 1:129] - intensity[0:128, 1:129]
    fold = (gy < 0) | ((gy == 0) & (gx < 0))
    ax = np.abs(np.where(fold, -gx, gx))
    ay = np.where(fold, -gy, gy)
    magnitude = (np.abs(gx) + np.abs(gy)) >> 3
    margin = 1024 * ay - 1774 * ax
    bit_clear = (((-18 * ax) & 0xFFFF) & 0x400) == 0
    moved = (margin >= 0) & (margin < 1024) & bit_clear & (magnitude > 0)
    return int(moved[3::4, :].sum())


def saturated_features(pixels):
    # Orientation features whose normalized value exceeds 255 before usat8
    pixels = np.asarray(pixels, dtype=np.int64)
    intensity = pixels[..., 0] + 2 * pixels[..., 1] + pixels[..., 2]
    gx = intensity[1:129, 2:130] - intensity[1:129, 0:128]
    gy = intensity[2:130, 1:129] - intensity[0:128, 1:129]
    magnitude = (np.abs(gx) + np.abs(gy)) >> 3
    fold = (gy < 0) | ((gy == 0) & (gx < 0))
    gx = np.where(fold, -gx, gx)
    gy = np.where(fold, -gy, gy)
    ax = np.abs(gx)
    t1 = 1024 * gy < 591 * ax
    t2 = 1024 * gy < 1774 * ax
    orientation = np.where(gx >= 0, np.where(t1, 0, np.where(t2, 1, 2)), np.where(t1, 5, np.where(t2, 4, 3)))
    sums = np.stack([np.where(orientation == b, magnitude, 0).reshape(32, 4, 32, 4).sum(axis=(1, 3))
                     for b in range(6)])
    energy = sums.sum(axis=0) + 32
    shift = model.floor_log2(energy) - 5
    reciprocal = np.asarray(model.RECIP_CELL, dtype=np.int64)[(energy >> shift) - 32]
    return int((((sums * reciprocal) >> (6 + shift)) > 255).sum())


class LaneCounter:
    # Counts saturations inside the 32-point transforms of one model call

    def __init__(self):
        self.high = 0
        self.low = 0
        self.inside = False
        self.fft32 = model.fft32
        self.sat16 = model.sat16

    def __enter__(self):
        def counted_sat16(value):
            if self.inside:
                value_array = np.asarray(value)
                self.high += int((value_array > 32767).sum())
                self.low += int((value_array < -32768).sum())
            return self.sat16(value)

        def counted_fft32(x, inverse, mask):
            self.inside = True
            try:
                return self.fft32(x, inverse, mask)
            finally:
                self.inside = False

        model.sat16 = counted_sat16
        model.fft32 = counted_fft32
        return self

    def __exit__(self, *args):
        model.sat16 = self.sat16
        model.fft32 = self.fft32

# ----------------------------------------------------------------------------
# Timeline
# ----------------------------------------------------------------------------

# Each step is a window or a timed register action. A timed action names the
# window that it follows: "beat W N" once N beats of window W have been
# taken, "after W N" N cycles after the last beat of window W. Registers
# written while a window enters apply at its decision point; writes after
# the decision point apply from the next frame on.

def window(kind):
    return ("window", kind)


def write(when, index, count, name, value, strobe=0xF):
    return ("write", when, index, count, name, value, strobe)


def read(when, index, count, name, value, mask=0xFFFFFFFF):
    return ("read", when, index, count, name, value, mask)


def axil_reset(when, index, count):
    return ("axil_reset", when, index, count)


INITIAL = {"LEARN_RATE": 0x0CCD, "LAMBDA": 0x0040, "KERNEL_WIDTH": 0x0C00}

TIMELINE = [
    # Frame 0, an initialising window; writes during its update are for frame 1
    window("train"),
    write("after", 0, 300, "LAMBDA", 0x0100),
    write("after", 0, 300, "KERNEL_WIDTH", 0x0400),
    write("after", 0, 8700, "KERNEL_WIDTH", 0x1800),
    write("after", 0, 8700, "LAMBDA", 0x0008),
    write("after", 0, 9600, "LAMBDA", 0x0200),
    write("after", 0, 9600, "KERNEL_WIDTH", 0x0200),
    write("after", 0, 10200, "LAMBDA", 0x0004),

    # Frame 1, set while its detection window enters
    read("beat", 1, 1500, "STATUS", STATUS_BUSY, STATUS_BUSY),
    write("beat", 1, 3800, "LEARN_RATE", 0x1800),
    write("beat", 1, 3800, "LAMBDA", 0x0030),
    write("beat", 1, 3800, "KERNEL_WIDTH", 0x1000),
    window("detect"),
    write("after", 1, 600, "KERNEL_WIDTH", 0x0300),
    write("after", 1, 600, "LAMBDA", 0x0300),
    write("after", 1, 600, "LEARN_RATE", 0x0100),
    read("after", 1, 4000, "STATUS", STATUS_BUSY, STATUS_BUSY),
    write("after", 1, 8800, "KERNEL_WIDTH", 0x2000),
    write("beat", 2, 2000, "LEARN_RATE", 0x4000),
    window("train"),
    write("after", 2, 400, "LEARN_RATE", 0x7000),
    write("after", 2, 400, "LAMBDA", 0x0500),
    axil_reset("after", 2, 8700),
    read("after", 2, 8800, "LEARN_RATE", model.ETA_RESET),
    read("after", 2, 8800, "LAMBDA", model.LAMBDA_RESET),
    read("after", 2, 8800, "KERNEL_WIDTH", model.KW_RESET),

    # Frame 2, reset values with single bytes written
    write("beat", 3, 3800, "LAMBDA", 0x000002EF, 0b0010),
    write("beat", 3, 3800, "KERNEL_WIDTH", 0x00001A55, 0b0010),
    write("beat", 3, 3800, "LEARN_RATE", 0x000012AB, 0b0001),
    window("detect"),
    write("after", 3, 600, "CTRL", 0x1),
    read("after", 3, 700, "CTRL", 0x1),
    write("beat", 4, 1000, "ECC_INJECT", (33 << 8) | 0b01),
    window("train"),
    read("after", 4, 300, "CTRL", 0x1),

    # Frame 3 takes the INIT request and initialises with extreme values
    write("beat", 5, 3800, "LAMBDA", 0x0000),
    write("beat", 5, 3800, "KERNEL_WIDTH", 0x0100),
    window("detect"),
    read("after", 5, 600, "CTRL", 0x0),
    read("after", 5, 700, "ECC_INJECT", 33 << 8),
    write("beat", 6, 1000, "ECC_INJECT", (38 << 8) | 0b01),
    window("train"),
    write("after", 6, 400, "LAMBDA", 0x0020),
    write("after", 6, 400, "KERNEL_WIDTH", 0x0400),

    # Frame 4, detection only, reads the error in bit 38
    window("detect"),
]

# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

def apply_write(core, registers, name, value, strobe):
    old = registers.get(name, 0)
    mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe & (1 << byte))
    value = (old & ~mask) | (value & mask)
    registers[name] = value
    if name in PARAMETERS:
        value &= 0xFFFF
        registers[name] = value
        setattr(core, PARAMETERS[name], value)
    elif name == "CTRL":
        core.write_ctrl(value)
    elif name == "ECC_INJECT":
        core.write_ecc_inject(value)


def apply_axil_reset(core, registers):
    # The model has no register reset of its own: the AXI4-Lite registers
    # take their reset values and a pending INIT request or injection is
    # dropped, while the core keeps its copy of the current frame.
    for name, value in RESET_VALUES.items():
        registers[name] = value
        setattr(core, PARAMETERS[name], value)
    registers["CTRL"] = 0
    registers["ECC_INJECT"] = 0
    core.init_request = False
    core.inject_arm = False
    core.inject_double = False
    core.inject_pos = 0


def run_timeline(timeline, pixels):
    # Returns the core and the responses of the detection windows
    core = model.KcfCore()
    registers = {}
    for name, value in INITIAL.items():
        apply_write(core, registers, name, value, 0xF)
    responses = []
    index = 0
    for step in timeline:
        if step[0] == "window":
            if step[1] == "train":
                core.train(pixels[index])
            else:
                beats, _ = core.detect(pixels[index])
                responses.append(beats)
            index += 1
        elif step[0] == "write":
            apply_write(core, registers, step[4], step[5], step[6])
        elif step[0] == "axil_reset":
            apply_axil_reset(core, registers)
    return core, responses


def moved_across(timeline, position):
    # The same timeline with one action on the wrong side of a decision
    # point. A write while a detection window enters moves after it, into
    # the next frame. Any other action moves ahead of the decision point of
    # its own frame, which is the detection window or else the initialising
    # window itself.
    changed = list(timeline)
    step = changed.pop(position)
    windows = [n for n, item in enumerate(changed) if item[0] == "window"]
    if step[1] == "beat":
        own = [n for n in windows if n >= position][0]
    else:
        own = [n for n in windows if n < position][-1]
    if step[1] == "beat" and changed[own][1] == "detect":
        changed.insert(own + 1, step)
        return changed
    earlier = [n for n in windows if n < own]
    if changed[own][1] == "train" and earlier and changed[earlier[-1]][1] == "detect":
        own = earlier[-1]
    changed.insert(own, step)
    return changed

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


def write_window(path, beats):
    path.write_text("".join(f"{tdata:036x}{tuser:01x}{tlast:01x}\n" for tdata, tuser, tlast in beats))


def case_params():
    folder = CASES / "params"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Windows cut along the tracked path
    rng = np.random.default_rng(SEED)
    background = scene.make_background(rng)
    target = make_contrast_target(rng)
    kinds = [step[1] for step in TIMELINE if step[0] == "window"]
    pixels = []
    core = model.KcfCore()
    registers = {}
    for name, value in INITIAL.items():
        apply_write(core, registers, name, value, 0xF)
    estimate = START
    frame = 0
    responses = []
    records = []
    lanes = LaneCounter()
    for step in TIMELINE:
        if step[0] == "window":
            truth = (START[0] + STEP[0] * frame, START[1] + STEP[1] * frame)
            window_pixels = scene.cut_window(scene.render(background, target, *truth), *estimate)
            if step[1] == "train":
                with lanes:
                    core.train(window_pixels)
                frame += 1
            else:
                with lanes:
                    beats, trace = core.detect(window_pixels)
                responses.append(beats)
                records.append(beats[-1])
                dx, dy = model.displacement(*trace["peak"][1:])
                estimate = (estimate[0] + 4 * dx, estimate[1] + 4 * dy)
            pixels.append(window_pixels)
        elif step[0] == "write":
            apply_write(core, registers, step[4], step[5], step[6])
        elif step[0] == "axil_reset":
            apply_axil_reset(core, registers)

    # The timeline must give the responses that the model gave above
    _, replay = run_timeline(TIMELINE, pixels)
    assert replay == responses

    # Every parameter write and the reset must matter on the side of its
    # decision point where the rule puts it.
    for position, step in enumerate(TIMELINE):
        if step[0] == "axil_reset" or (step[0] == "write" and step[4] in PARAMETERS):
            _, other = run_timeline(moved_across(TIMELINE, position), pixels)
            assert other != responses, f"step {position} {step} does not change any response when moved"

    # Contrast statistics of the detection windows
    detections = [pixels[n] for n, kind in enumerate(kinds) if kind == "detect"]
    edges = [fourth_row_edges(p) for p in detections]
    saturated = [saturated_features(p) for p in detections]
    assert min(edges) > 0 and min(saturated) > 0

    # Window, response and manifest files
    lines = ["# written by model/gen_cases_extra.py: parameter writes during frames and a register reset\n",
             "case params\n", f"windows {len(kinds)}\n"]
    for name, value in INITIAL.items():
        lines.append(f"register {ADDRESS[name]:03x} {value:08x} {name}\n")
    detection = 0
    index = 0
    for step in TIMELINE:
        if step[0] == "window":
            kind = step[1]
            beats_name = f"w{index:02d}_{kind}.hex"
            write_window(folder / beats_name, model.window_beats(pixels[index], kind == "train"))
            response_name = "-"
            if kind == "detect":
                response_name = f"r{index:02d}.hex"
                write_hex(folder / response_name, responses[detection], 16)
                record = records[detection]
                lines.append(f"# window {index}: peak value {record & 0xFFFF}, x {(record >> 16) & 31}, "
                             f"y {(record >> 24) & 31}, init frame {(record >> 33) & 1}, "
                             f"ecc corrected {(record >> 40) & 0xFF}, frame number {record >> 48}\n")
                detection += 1
            lines.append(f"window {index} {kind} {beats_name} {response_name}\n")
            index += 1
        elif step[0] == "write":
            _, when, after, count, name, value, strobe = step
            lines.append(f"timed {after} {when} {count} write {ADDRESS[name]:03x} {value:08x} {strobe:x} {name}\n")
        elif step[0] == "read":
            _, when, after, count, name, value, mask = step
            lines.append(f"timed {after} {when} {count} read {ADDRESS[name]:03x} {value:08x} {mask:08x} {name}\n")
        else:
            _, when, after, count = step
            lines.append(f"timed {after} {when} {count} axil_reset 000 00000000 0 -\n")

    status = int(core.template_valid) | (1 << 2) | (int(core.status_refused) << 3) | (
        int(core.status_uncorrectable) << 4)
    inject = (int(core.inject_double) << 1) | (core.inject_pos << 8) | int(core.inject_arm)
    expected = [("STATUS", status), ("CTRL", 0), ("PEAK_LO", core.last_record & model.MASK32),
                ("PEAK_HI", core.last_record >> 32), ("FRAME_COUNT", core.frame_count),
                ("ECC_CORRECTED", core.ecc_corrected), ("ECC_UNCORRECTABLE", core.ecc_uncorrectable),
                ("ECC_INJECT", inject)]
    expected += [(name, registers[name]) for name in PARAMETERS]
    lines += [f"expect {ADDRESS[name]:03x} {value:08x} {name}\n" for name, value in expected]
    (folder / "manifest.txt").write_text("".join(lines))

    print(f"params: {len(kinds)} windows, fourth-row edge pixels {edges}, saturated features {saturated}, "
          f"lane saturations {lanes.high} high and {lanes.low} low")
    for record in records:
        print(f"  record {record:016x}")


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Write the parameter timing case from the model.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the cases")
    CASES = parser.parse_args().out.resolve()
    case_params()
    print(f"wrote case params under {CASES}")


if __name__ == "__main__":
    main()
