#!/usr/bin/env python3
# ============================================================================
# edge_usage.py : routing track usage in bands along the west edge
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if units is None or die is None or nets is None:
        sys.exit(f"edge_usage: {path} has no UNITS, DIEAREA or NETS section")

    return int(units.group(1)), [int(value) for value in die.groups()], nets.group(1)


def read_tech(path, units):
    # Direction and track pitch of each routing layer; a pair of pitches is
    # x then y.
    text = open(path).read()
    tracks = {}
    for layer in LAYERS:
        body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        if body is None:
            sys.exit(f"edge_usage: {path} has no layer {layer}")
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body.group(1), re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body.group(1), re.M)
        if direction is None or pitch is None:
            sys.exit(f"edge_usage: {path}: layer {layer} has no DIRECTION or PITCH")
        horizontal = direction.group(1) == "HORIZONTAL"
        value = pitch.group(2) if horizontal and pitch.group(2) else pitch.group(1)
        tracks[layer] = ("Y" if horizontal else "X", round(float(value) * units))
    return tracks


def segments(nets):
    # Each routed statement is a layer followed by points and vias.
    for statement in re.split(r"\+\s+ROUTED|\bNEW\b", nets):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in LAYERS:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                if len(coordinates) >= 2:
                    x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                    y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                    points.append((x, y))
                index = close + 1
            elif words[index] == "RECT":
                index = words.index(")", index) + 1
            elif words[index] in ("+", ";", "-"):
                break
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            yield layer, first, second


def clipped_length(first, second, x0, x1):
    (ax, ay), (bx, by) = first, second
    if ax == bx:
        return abs(by - ay) if x0 <= ax < x1 else 0
    low, high = sorted((ax, bx))
    return max(0, min(high, x1) - max(low, x0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--bands", default="0,10,20,40", help="band edges in um from the west edge")
    parser.add_argument("--congestion", help="the global router's congestion report")
    args = parser.parse_args()

    units, die, nets = read_def(args.def_file)
    tracks = read_tech(args.tech_lef, units)
    edges = [round(float(value) * units) + die[0] for value in args.bands.split(",")]
    bands = list(zip(edges, edges[1:]))
    height = die[3] - die[1]

    used = defaultdict(int)
    for layer, first, second in segments(nets):
        for band in bands:
            used[(band, layer)] += clipped_length(first, second, *band)

    for band in bands:
        width = band[1] - band[0]
        cells = []
        total_used = 0
        total_capacity = 0
        for layer in LAYERS:
            axis, step = tracks[layer]
            capacity = (height // step) * width if axis == "Y" else (width // step) * height
            total_used += used[(band, layer)]
            total_capacity += capacity
            cells.append(f"{layer} {100.0 * used[(band, layer)] / capacity:5.1f}%")
        print(f"kcf edge: west {(band[0] - die[0]) / units:5.1f}-{(band[1] - die[0]) / units:5.1f} um, "
              f"{', '.join(cells)}, all {100.0 * total_used / total_capacity:5.1f}%")

    if args.congestion:
        text = open(args.congestion).read()
        boxes = re.findall(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", text)
        limit = (edges[-1] - die[0]) / units
        near = [box for box in boxes if float(box[0]) < limit]
        print(f"kcf edge: {len(near)} of {len(boxes)} gcells in the router's congestion report "
              f"lie within {limit:g} um of the west edge")


if __name__ == "__main__":
    main()
