#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : top-level testbench cases and debug arrays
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
SEED = 4242
START = (320, 320)
STEP = (8, -4)
FRAMES = 3

ADDRESS = {"STATUS": 0x008, "LEARN_RATE": 0x010, "LAMBDA": 0x014, "KERNEL_WIDTH": 0x018,
           "PEAK_LO": 0x020, "PEAK_HI": 0x024, "FRAME_COUNT": 0x028, "ECC_CORRECTED": 0x030,
           "ECC_UNCORRECTABLE": 0x034, "REFUSED_COUNT": 0x038, "ECC_INJECT": 0x03C}

# ECC_INJECT values: a single error in bit 5, then a double error in bits 10 and 11
INJECT_SINGLE = (5 << 8) | 0b01
INJECT_DOUBLE = (10 << 8) | 0b11

# ----------------------------------------------------------------------------
# Text formats
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


def beat_line(tdata, tuser, tlast):
    return f"{tdata:036x}{tuser:01x}{tlast:01x}\n"


def write_window(path, beats):
    path.write_text("".join(beat_line(*beat) for beat in beats))


def raster(array):
    # Element (i, j) at line j * 32 + i
    return np.asarray(array).T.reshape(-1)

# ----------------------------------------------------------------------------
# Scene and frame sequence
# ----------------------------------------------------------------------------

class Sequence:
    # Runs the model over a scene and records the windows, responses and
    # register writes of one case.

    def __init__(self, name, seed):
        self.name = name
        self.folder = CASES / name
        rng = np.random.default_rng(seed)
        self.background = scene.make_background(rng)
        self.target = scene.make_target(rng)
        self.core = model.KcfCore()
        self.lines = []
        self.windows = 0
        self.traces = []

    def write_register(self, name, value):
        self.lines.append(f"write {self.windows} {ADDRESS[name]:03x} {value:08x}\n")
        if name == "ECC_INJECT":
            self.core.write_ecc_inject(value)

    def add_window(self, kind, image, position):
        pixels = scene.cut_window(image, *position)
        beats = model.window_beats(pixels, kind == "train")
        beats_name = f"w{self.windows:02d}_{kind}.hex"
        write_window(self.folder / beats_name, beats)
        if kind == "train":
            trace = self.core.train(pixels)
            response_name = "-"
        else:
            response, trace = self.core.detect(pixels)
            response_name = f"r{self.windows:02d}.hex"
            write_hex(self.folder / response_name, response, 16)
            record = response[-1]
            self.lines.append(
                f"# window {self.windows}: peak value {record & 0xFFFF}, x {(record >> 16) & 31}, "
                f"y {(record >> 24) & 31}, valid {(record >> 32) & 1}, init frame {(record >> 33) & 1}, "
                f"ecc corrected {(record >> 40) & 0xFF}, frame number {record >> 48}\n")
        self.lines.append(f"window {self.windows} {kind} {beats_name} {response_name}\n")
        self.traces.append((f"w{self.windows:02d}_{kind}", kind, trace))
        self.windows += 1
        return trace

    def frame(self, image, estimate):
        # Detect at the estimate, then train at the position the peak gives
        trace = self.add_window("detect", image, estimate)
        if "peak" in trace:
            dx, dy = model.displacement(*trace["peak"][1:])
            estimate = (estimate[0] + 4 * dx, estimate[1] + 4 * dy)
        self.add_window("train", image, estimate)
        return estimate

    def finish(self, description):
        core = self.core
        status = (int(core.template_valid) | (1 << 2) | (int(core.status_refused) << 3)
                  | (int(core.status_uncorrectable) << 4))
        inject = (int(core.inject_double) << 1) | (core.inject_pos << 8) | int(core.inject_arm)
        expected = [("STATUS", status), ("PEAK_LO", core.last_record & model.MASK32),
                    ("PEAK_HI", core.last_record >> 32), ("FRAME_COUNT", core.frame_count),
                    ("ECC_CORRECTED", core.ecc_corrected), ("ECC_UNCORRECTABLE", core.ecc_uncorrectable),
                    ("REFUSED_COUNT", core.refused_count), ("ECC_INJECT", inject)]
        header = [f"# written by model/gen_cases.py: {description}\n",
                  f"case {self.name}\n",
                  f"windows {self.windows}\n",
                  f"register {ADDRESS['LEARN_RATE']:03x} {core.eta:08x} LEARN_RATE\n",
                  f"register {ADDRESS['LAMBDA']:03x} {core.lam:08x} LAMBDA\n",
                  f"register {ADDRESS['KERNEL_WIDTH']:03x} {core.kw:08x} KERNEL_WIDTH\n"]
        footer = [f"expect {ADDRESS[name]:03x} {value:08x} {name}\n" for name, value in expected]
        (self.folder / "manifest.txt").write_text("".join(header + self.lines + footer))


def new_sequence(name):
    folder = CASES / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return Sequence(name, SEED)


def path_position(frame):
    return (START[0] + STEP[0] * frame, START[1] + STEP[1] * frame)


def run_frames(sequence, injections=None):
    # An injection is written after the detection window of its frame and
    # before the training window, so that the update of that frame takes it
    injections = injections or {}
    image = scene.render(sequence.background, sequence.target, *path_position(0))
    sequence.add_window("train", image, path_position(0))
    estimate = path_position(0)
    for frame in range(1, 1 + FRAMES):
        image = scene.render(sequence.background, sequence.target, *path_position(frame))
        trace = sequence.add_window("detect", image, estimate)
        dx, dy = model.displacement(*trace["peak"][1:])
        estimate = (estimate[0] + 4 * dx, estimate[1] + 4 * dy)
        if frame in injections:
            sequence.write_register("ECC_INJECT", injections[frame])
        sequence.add_window("train", image, estimate)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    sequence = new_sequence("workload")
    run_frames(sequence)
    sequence.finish("initialising window, then three frames")
    return sequence


def case_secded():
    sequence = new_sequence("secded")
    run_frames(sequence, {1: INJECT_SINGLE, 2: INJECT_DOUBLE})
    sequence.finish("workload with a single error injected in the first update and a double error in the second")
    return sequence


def case_refused():
    sequence = new_sequence("refused")
    image = scene.render(sequence.background, sequence.target, *path_position(0))
    sequence.add_window("detect", image, path_position(0))
    sequence.add_window("train", image, path_position(0))
    image = scene.render(sequence.background, sequence.target, *path_position(1))
    sequence.frame(image, path_position(0))
    sequence.finish("detection window before initialisation, initialising window, one frame")
    return sequence

# ----------------------------------------------------------------------------
# Debug arrays of the first frames
# ----------------------------------------------------------------------------

def write_debug(traces, core_constants):
    folder = CASES / "debug"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name, kind, trace in traces:
        out = folder / name
        out.mkdir()

        # Feature unit
        write_hex(out / "features.hex", np.concatenate([raster(f) for f in trace["features"]]), 2)
        write_hex(out / "z.hex", np.concatenate([raster(z) for z in trace["z"]]), 2)
        for index, words in enumerate(model.feature_ram_words(trace["z"])):
            write_hex(out / f"feature_ram{index}.hex", words, 32)

        # Forward passes per channel
        for c in range(model.CHANNELS):
            write_hex(out / f"f1_c{c}.hex", model.turn_words(trace["f1"][0][c], trace["f1"][1][c]), 32)
            write_hex(out / f"f2_c{c}.hex", model.turn_words(trace["f2"][0][c], trace["f2"][1][c]), 32)

        # Spectral unit
        if "template" in trace:
            tr, ti = trace["template"]
            words = np.concatenate([model.turn_words(tr[c], ti[c]) for c in range(model.CHANNELS)])
            write_hex(out / "template_read.hex", words, 32)
        if "template_words" in trace:
            for q, bank in enumerate(model.template_bank_words(trace["template_words"])):
                write_hex(out / f"template_bank{q}.hex", bank, 10)
        write_hex(out / "accum.hex", model.accum_words(*trace["accum"]), 64)
        norms = f"norm_win {trace['norm_win']:012x}\n"
        if kind == "detect":
            norms += f"norm_tpl {trace['norm_tpl']:012x}\n"
        (out / "norms.txt").write_text(norms)

        # Kernel unit
        write_hex(out / "a16.hex", model.turn_words(*trace["a16"]), 32)
        write_hex(out / "k1.hex", model.turn_words(*trace["k1"]), 32)
        write_hex(out / "correlation.hex", raster(trace["correlation"]), 4)
        write_hex(out / "distance.hex", raster(trace["distance"]), 5)
        write_hex(out / "kv.hex", raster(trace["kv"]), 4)
        write_hex(out / "k2.hex", model.turn_words(trace["kv"] >> 1, np.zeros_like(trace["kv"])), 32)
        write_hex(out / "k3.hex", model.turn_words(*trace["k3"]), 32)
        write_hex(out / "k4.hex", model.turn_words(*trace["k4"]), 32)
        if kind == "detect":
            write_hex(out / "dual.hex", model.dual_words(trace["alpha"]), 16)
            write_hex(out / "q.hex", model.turn_words(*trace["q"]), 32)
            write_hex(out / "k5.hex", model.turn_words(*trace["k5"]), 32)
            write_hex(out / "response.hex", raster(trace["response"]), 4)
            value, x, y = trace["peak"]
            (out / "peak.txt").write_text(f"value {value & 0xFFFF:04x}\nx {x}\ny {y}\n")
        else:
            write_hex(out / "anew.hex", raster(trace["anew"]), 4)
            write_hex(out / "dual.hex", model.dual_words(trace["alpha"]), 16)
    write_hex(folder / "label.hex", raster(model.label_table()), 4)
    (folder / "README").write_text("Written by model/gen_cases.py. The files are described in ../README.rst, section 6.\n")
    (folder / "constants.txt").write_text(core_constants)


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the cases")
    CASES = parser.parse_args().out.resolve()

    workload = case_workload()
    case_secded()
    case_refused()
    constants = "".join(f"{name} {getattr(model, name)}\n" for name in
                        ("FEAT_SHIFT", "FWD_MASK", "INV1_MASK", "INV2_MASK", "PROD_SHIFT",
                         "ACC_SHIFT", "NORM_SHIFT", "ALPHA_FRAC", "SIGMA_Y"))
    write_debug(workload.traces[:4], constants)
    print(f"wrote cases workload, secded, refused and debug under {CASES}")


if __name__ == "__main__":
    main()
