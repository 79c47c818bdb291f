#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare groups kept, unconnected and within reach
# ============================================================================

import argparse
import collections
import csv
import re
import sys

import numpy

SPARE = re.compile(r"^(spare_\d+)_(\w+?)(\d*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_kit(path):
    kit = {}
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(rows):
        kit[row["kind"]] = (row["cell"], int(row["count"]), row["tie"])
    return kit


def read_def(path):
    """Rows, components and net connections of a DEF"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append(tuple(int(value) for value in match.groups()))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
    return units, rows, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="legalized DEF that the spares are held to")
    parser.add_argument("final", help="routed DEF")
    parser.add_argument("--kit", default="flow/kcf_spares.csv")
    parser.add_argument("--radius", type=float, default=30.0, help="um, Manhattan")
    args = parser.parse_args()

    kit = read_kit(args.kit)
    kind_of = {}
    for kind, (cell, count, tie) in kit.items():
        for index in range(count):
            kind_of[f"{kind}{index}" if count > 1 else kind] = kind

    _, _, reference, _ = read_def(args.placed)
    units, rows, components, nets = read_def(args.final)

    faults = []
    groups = collections.defaultdict(dict)
    for name, placement in reference.items():
        match = SPARE.match(name)
        if match and match.group(2) + match.group(3) in kind_of:
            groups[match.group(1)][match.group(2) + match.group(3)] = placement
    if not groups:
        print("kcf spares: FAIL, the placed design holds no spare group")
        return 1

    # Kit, places and sizes
    broken = set()
    for group, members in sorted(groups.items()):
        for slot, kind in kind_of.items():
            if slot not in members:
                faults.append(f"{group} lacks its {slot} in the placed design")
                broken.add(group)
                continue
            name = f"{group}_{slot}"
            expected = members[slot]
            if expected[0] != kit[kind][0]:
                faults.append(f"{name} is {expected[0]} in the placed design, not {kit[kind][0]}")
                broken.add(group)
            if name not in components:
                faults.append(f"{name} is missing")
                broken.add(group)
                continue
            found = components[name]
            if found[0] != expected[0]:
                faults.append(f"{name} was resized from {expected[0]} to {found[0]}")
                broken.add(group)
            if found[1:] != expected[1:]:
                faults.append(f"{name} moved from {expected[1:]} to {found[1:]}")
                broken.add(group)

    # Connections: inputs on the group's own ties, outputs open
    pins_of = collections.defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    for net, connections in nets.items():
        spare_groups = {SPARE.match(inst).group(1) for inst, _ in connections if SPARE.match(inst)}
        others = [f"{inst}/{pin}" for inst, pin in connections if not SPARE.match(inst)]
        for group in spare_groups & set(groups):
            if others or len(spare_groups) > 1:
                faults.append(f"{group} is connected to the function net {net} ({', '.join(others[:3])})")
                broken.add(group)
    for group, members in groups.items():
        for slot, kind in kind_of.items():
            name = f"{group}_{slot}"
            if name not in components:
                continue
            tie = kit[kind][2]
            for pin, net in pins_of.get(name, {}).items():
                if kind in ("tiehi", "tielo"):
                    expected = f"{group}_{kind[3:]}"
                elif tie:
                    expected = f"{group}_{tie}"
                else:
                    expected = None
                if net != expected and not (kind not in ("tiehi", "tielo") and pin in ("Y", "QN")
                                            and nets[net] == [(name, pin)]):
                    faults.append(f"{name}/{pin} is on {net}, not on {expected or 'no net'}")
                    broken.add(group)
            inputs = 4 if kind in ("aoi", "oai") else 2 if kind in ("nand", "nor", "xor", "dff") else 1
            tied = sum(1 for pin, net in pins_of.get(name, {}).items() if tie and net == f"{group}_{tie}")
            if kind not in ("tiehi", "tielo") and tied != inputs:
                faults.append(f"{name} has {tied} of its {inputs} inputs tied")
                broken.add(group)

    # Reach of whole groups
    whole = sorted(set(groups) - broken)
    centres = []
    for group in whole:
        places = [components[f"{group}_{slot}"][1:3] for slot in kind_of]
        centres.append((sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)))
    levels = sorted({row[1] for row in rows})
    height = min(b - a for a, b in zip(levels, levels[1:]))
    farthest = (0.0, None)
    sites = 0
    if centres:
        gx = numpy.array([c[0] for c in centres])
        gy = numpy.array([c[1] + height / 2 for c in centres])
        for x, y, count, step in rows:
            xs = x + (numpy.arange(count) + 0.5) * step
            yc = y + height / 2
            distance = (numpy.abs(xs[:, None] - gx[None, :]) + numpy.abs(yc - gy)[None, :]).min(axis=1)
            index = int(distance.argmax())
            sites += count
            if distance[index] > farthest[0]:
                farthest = (float(distance[index]), (xs[index] / units, yc / units))
    reach = farthest[0] / units
    if not centres:
        faults.append("no whole spare group is left")
    elif reach > args.radius:
        faults.append(f"site at ({farthest[1][0]:.2f}, {farthest[1][1]:.2f}) um lies {reach:.2f} um from "
                      f"the nearest whole group, over {args.radius:.0f} um")

    # Record
    by_cell = collections.Counter(components[f"{group}_{slot}"][0] for group in whole for slot in kind_of)
    print(f"kcf spares: {len(groups)} groups, {len(whole)} whole, {sum(by_cell.values())} cells")
    for cell, count in sorted(by_cell.items()):
        print(f"kcf spares:   {cell:<24} {count:5d}")
    if centres:
        print(f"kcf spares: {sites} sites, farthest at ({farthest[1][0]:.2f}, {farthest[1][1]:.2f}) um, "
              f"{reach:.2f} um from a whole group (limit {args.radius:.0f} um)")
    for fault in faults[:40]:
        print(f"kcf spares: fault: {fault}")
    print(f"kcf spares: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
