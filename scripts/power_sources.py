#!/usr/bin/env python3
# ============================================================================
# power_sources.py : supply feed points on the M9 pins
# ============================================================================

import argparse
import re
import sys

STRAP_PITCH_UM = 40.0

# ----------------------------------------------------------------------------
# M9 straps of each supply net in the routed DEF
# ----------------------------------------------------------------------------

def m9_straps(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n    - ", special)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 != x1:
                continue
            straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
    return straps

# ----------------------------------------------------------------------------
# SoC straps 40 um apart, centred on the die, crossing every pin
# ----------------------------------------------------------------------------

def crossings(bottom, top):
    middle = (bottom + top) / 2
    reach = int((top - middle) // STRAP_PITCH_UM)
    return [middle + STRAP_PITCH_UM * step for step in range(-reach, reach + 1)]


def ends(bottom, top):
    return [bottom, top]


def contract_centres(path):
    centres = {}
    for line in open(path):
        fields = line.strip().split(",")
        if len(fields) == 8 and fields[2] == "grid" and fields[3] == "M9":
            x0, x1 = float(fields[4]), float(fields[6])
            centres.setdefault(fields[0], set()).add(round((x0 + x1) / 2, 3))
    if not centres:
        sys.exit(f"power sources: {path} holds no M9 supply rectangles")
    return centres


def sources_text(straps, points):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, bottom, top in sorted(straps[net]):
            for y in points(bottom, top):
                lines.append(f'    ["M9", {x:7.3f}, {y:7.3f}],')
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--pads", action="store_true",
                        help="feed each pin where SoC straps 40 um apart cross it")
    parser.add_argument("--contract",
                        help="feed only the pins that hold a supply rectangle of this pin contract")
    parser.add_argument("--config",
                        help="write this configuration with its sources replaced")
    arguments = parser.parse_args()

    straps = m9_straps(arguments.def_path)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"power sources: {arguments.def_path} has no M9 strap of {net}")
    if arguments.contract:
        centres = contract_centres(arguments.contract)
        for net in ("VDD", "VSS"):
            kept = [strap for strap in straps[net] if round(strap[0], 3) in centres.get(net, set())]
            if len(kept) != len(centres.get(net, set())):
                sys.exit(f"power sources: {len(kept)} M9 straps of {net} hold the "
                         f"{len(centres.get(net, set()))} contract centres")
            straps[net] = kept
    points = crossings if arguments.pads else ends
    header = "# Written by scripts/power_sources.py from the routed DEF."
    text = header + "\n" + sources_text(straps, points)
    if not arguments.config:
        print(text)
        return

    # Copy of a configuration, with the sources from the header to the end
    config = open(arguments.config).read()
    start = config.find(header)
    if start < 0:
        sys.exit(f"power sources: no generated sources in {arguments.config}")
    print(config[:start] + text)


if __name__ == "__main__":
    main()
