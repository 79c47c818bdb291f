#!/usr/bin/env python3
# ============================================================================
# check_pins.py : built pins against the pin contract
# ============================================================================

import re
import sys
from collections import defaultdict

# Coordinates are compared in database units, 1 nm on ASAP7.
DBU = 1000


def to_dbu(value):
    return round(float(value) * DBU)


def read_contract(path):
    pins = defaultdict(set)
    signals = {}
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(",")
            if header is None:
                header = fields
                if header != ["pin", "direction", "edge", "layer", "x0", "y0", "x1", "y1"]:
                    sys.exit(f"check_pins: {path} has the header {line}")
                continue
            if len(fields) != 8:
                sys.exit(f"check_pins: {path}: unread line {line}")
            name, direction, edge, layer = fields[:4]
            rect = tuple(to_dbu(value) for value in fields[4:])
            pins[name].add((direction, layer) + rect)
            signals[name] = edge != "grid"
    if not pins:
        sys.exit(f"check_pins: {path} holds no pins")
    return pins, signals


def read_lef(path):
    text = open(path).read()
    pins = defaultdict(set)
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, end_name = match.groups()
        if end_name != name:
            sys.exit(f"check_pins: {path}: PIN {name} ends as {end_name}")
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        if direction is None:
            sys.exit(f"check_pins: {path}: pin {name} has no DIRECTION")
        layer = None
        for statement in re.finditer(r"(LAYER\s+(\S+)|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+))\s*;", body):
            if statement.group(2):
                layer = statement.group(2)
                continue
            if layer is None:
                sys.exit(f"check_pins: {path}: pin {name} has a rectangle before its layer")
            rect = tuple(to_dbu(value) for value in statement.group(3, 4, 5, 6))
            pins[name].add((direction.group(1), layer) + rect)
        if name not in pins:
            sys.exit(f"check_pins: {path}: pin {name} has no rectangle")
    if not pins:
        sys.exit(f"check_pins: {path} holds no pins")
    return pins


# DEF orientation of a pin shape about its placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if units is None or section is None:
        sys.exit(f"check_pins: {path} has no UNITS or PINS section")
    scale = DBU / int(units.group(1))
    pins = defaultdict(set)
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name is None or direction is None:
            sys.exit(f"check_pins: {path}: unread pin entry {entry[:60]}")
        if use is not None and use.group(1) in ("POWER", "GROUND"):
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if shape is None or place is None:
            pins[name.group(1)].add((direction.group(1), "unplaced", 0, 0, 0, 0))
            continue
        layer = shape.group(1)
        corners = [ORIENT[place.group(3)](int(shape.group(i)), int(shape.group(i + 1))) for i in (2, 4)]
        x = [int(place.group(1)) + corner[0] for corner in corners]
        y = [int(place.group(2)) + corner[1] for corner in corners]
        rect = tuple(round(value * scale) for value in (min(x), min(y), max(x), max(y)))
        pins[name.group(1)].add((direction.group(1), layer) + rect)
    if not pins:
        sys.exit(f"check_pins: {path} holds no signal pins")
    return pins


def covers(outer, inner):
    return (outer[:2] == inner[:2] and outer[2] <= inner[2] and outer[3] <= inner[3]
            and outer[4] >= inner[4] and outer[5] >= inner[5])


def describe(shapes):
    return "; ".join(f"{d} {l} {x0 / DBU:g} {y0 / DBU:g} {x1 / DBU:g} {y1 / DBU:g}"
                     for d, l, x0, y0, x1, y1 in sorted(shapes))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pins.py CONTRACT LAYOUT.lef|LAYOUT.def")
    contract, signals = read_contract(sys.argv[1])
    layout_path = sys.argv[2]
    if layout_path.endswith(".lef"):
        built = read_lef(layout_path)
    elif layout_path.endswith(".def"):
        # A placed DEF gives the signal pins only; the supply pins are the
        # abstract's straps.
        built = read_def(layout_path)
        contract = {name: shapes for name, shapes in contract.items() if signals[name]}
    else:
        sys.exit(f"check_pins: {layout_path} is neither LEF nor DEF")

    misses = []
    for name in sorted(set(contract) | set(built)):
        if name not in built:
            misses.append(f"missing  {name}: contract {describe(contract[name])}")
        elif name not in contract:
            misses.append(f"extra    {name}: built {describe(built[name])}")
        elif signals[name]:
            if built[name] != contract[name]:
                layers = {shape[1] for shape in built[name]} != {shape[1] for shape in contract[name]}
                kind = "layer   " if layers else "moved   "
                misses.append(f"{kind} {name}: built {describe(built[name])}, contract {describe(contract[name])}")
        else:
            # A supply pin may widen or be joined by new ones, but each
            # rectangle of the contract must lie inside a pin of its net.
            for shape in sorted(contract[name]):
                if not any(covers(pin, shape) for pin in built[name]):
                    misses.append(f"uncovered {name}: contract {describe([shape])} lies in no built pin")

    for line in misses:
        print(f"check_pins: {line}")
    signal_count = sum(1 for name in contract if signals[name])
    shapes = sum(len(contract[name]) for name in contract if not signals[name])
    if misses:
        noun = "difference" if len(misses) == 1 else "differences"
        print(f"check_pins: FAIL, {len(misses)} {noun} from the contract")
        sys.exit(1)
    if shapes:
        print(f"check_pins: {signal_count} signal pins of {layout_path} equal the contract, and its supply "
              f"pins cover the {shapes} supply rectangles of the contract")
    else:
        print(f"check_pins: {signal_count} signal pins of {layout_path} equal the contract")


if __name__ == "__main__":
    main()
