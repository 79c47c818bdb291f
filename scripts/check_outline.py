#!/usr/bin/env python3
# ============================================================================
# check_outline.py : die shape, starting utilization and core height
# ============================================================================

import argparse
import re
import sys

ASPECT = 2.0
GRID_UM = 0.001
TARGET_PCT = 54.0
WINDOW_PCT = 1.0
BANK = "fakeram7_2048x39"


def read_def_header(path):
    die = None
    units = None
    rows = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                break
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"kcf outline: DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("ROW "):
                fields = line.split()
                x, y = float(fields[3]), float(fields[4])
                count, step = int(fields[7]), float(fields[11])
                rows.append((x, y, x + count * step))
    if units is None or die is None or not rows:
        raise SystemExit(f"kcf outline: {path} has no units, die area or rows")
    return units, die, rows


def read_record(path):
    record = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 2:
                record[fields[0]] = fields[1:]
    for key in ("cell_area_um2", "macro_area_um2", "tap_area_um2", "core_um", "utilization_pct"):
        if key not in record:
            raise SystemExit(f"kcf outline: the floorplan record has no {key}")
    return record


def bank_height(path):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"MACRO\s+{BANK}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"kcf outline: no size of {BANK} in {path}")
    return float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("record", help="floorplan record written by the flow")
    parser.add_argument("bank_lef", help="LEF of the template bank")
    arguments = parser.parse_args()

    units, die, rows = read_def_header(arguments.def_file)
    record = read_record(arguments.record)
    faults = []

    # ------------------------------------------------------------------------
    # Die
    # ------------------------------------------------------------------------

    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    if die_width <= die_height:
        faults.append(f"long side is north-south ({die_width:.3f} x {die_height:.3f} um)")
    if abs(die_width - ASPECT * die_height) > GRID_UM:
        faults.append(f"die {die_width:.3f} x {die_height:.3f} um is not {ASPECT:.0f}:1")

    # ------------------------------------------------------------------------
    # Core
    # ------------------------------------------------------------------------

    row_ys = sorted({y for _, y, _ in rows})
    row_height = (row_ys[1] - row_ys[0]) / units if len(row_ys) > 1 else 0.0
    core_x0 = min(x for x, _, _ in rows) / units
    core_x1 = max(end for _, _, end in rows) / units
    core_y0 = row_ys[0] / units
    core_y1 = row_ys[-1] / units + row_height
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    banks = bank_height(arguments.bank_lef)
    if row_height <= 0:
        faults.append("row height cannot be read from the rows")
    elif core_height < banks + row_height - GRID_UM:
        faults.append(f"core height {core_height:.3f} um is under {banks:.3f} um of bank and one row")

    # ------------------------------------------------------------------------
    # Starting utilization
    # ------------------------------------------------------------------------

    # The record is taken only if its core is the core of this layout.
    record_core = [float(value) for value in record["core_um"] if value != "x"]
    if len(record_core) != 2 or abs(record_core[0] - core_width) > GRID_UM or \
            abs(record_core[1] - core_height) > GRID_UM:
        faults.append(f"floorplan record core {' '.join(record['core_um'])} um is not the layout's "
                      f"{core_width:.3f} x {core_height:.3f} um")
    used = sum(float(record[key][0]) for key in ("cell_area_um2", "macro_area_um2", "tap_area_um2"))
    utilization = 100.0 * used / (core_width * core_height)
    if abs(utilization - float(record["utilization_pct"][0])) > 0.1:
        faults.append(f"record gives {record['utilization_pct'][0]}% against {utilization:.2f}% recomputed")
    if abs(utilization - TARGET_PCT) > WINDOW_PCT:
        faults.append(f"starting utilization {utilization:.2f}% misses {TARGET_PCT:.0f}%")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    for fault in faults:
        print(f"kcf outline: {fault}")
    print(f"kcf outline: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um "
          f"(banks {banks:.1f} um, row {row_height:.3f} um), starting utilization {utilization:.2f}%, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
