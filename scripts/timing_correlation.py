#!/usr/bin/env python3
# ============================================================================
# timing_correlation.py : flow's endpoint slacks against sign-off's
# ============================================================================

import argparse
import math
import sys

CHECKS = (("func", "max", "SS", "setup"), ("func", "min", "FF", "hold"),
          ("shift", "max", "SS", "setup"), ("shift", "min", "FF", "hold"))


def read_signoff(path, side):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: short slack line")
            slack = float(fields[4])
            slacks[fields[5]] = min(slack, slacks.get(fields[5], math.inf))
    if not slacks:
        sys.exit(f"{path}: no {side} slack lines")
    return slacks


def read_flow(path, side):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: cannot read line")
            if fields[0] != side:
                continue
            slack = float(fields[2])
            slacks[fields[1]] = min(slack, slacks.get(fields[1], math.inf))
    if not slacks:
        sys.exit(f"{path}: no {side} endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off timing folder (timing/)")
    parser.add_argument("--flow", required=True, help="folder of the flow's MODE.tsv files")
    parser.add_argument("--limit", type=float, default=3.0, help="ps the flow may read above sign-off")
    parser.add_argument("--class-limit", type=float, default=10.0, help="ps beyond which differences are listed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    lines = []
    table = "%-6s %-5s %-3s %7s %8s %7s %8s %8s  %s"
    lines.append(table % ("mode", "check", "", "ends", "mean", "spread", "least", "most", "most above sign-off at"))
    listed = []
    for mode, side, corner, check in CHECKS:
        signoff = read_signoff(f"{arguments.signoff}/{mode}/{corner}/sta.tsv", side)
        flow = read_flow(f"{arguments.flow}/{mode}.tsv", side)
        missing = sorted(set(signoff) - set(flow))
        finite = [end for end in signoff if end in flow and math.isfinite(signoff[end]) and math.isfinite(flow[end])]
        for end in missing:
            faults.append(f"{mode} {check}: {end} has no path in the flow's timing")
        if not finite:
            faults.append(f"{mode} {check}: no endpoint to compare")
            continue
        differences = {end: (flow[end] - signoff[end]) * 1000.0 for end in finite}
        values = list(differences.values())
        mean = sum(values) / len(values)
        spread = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))
        worst = max(differences, key=differences.get)
        lines.append(table % (mode, check, corner, len(values), f"{mean:+.2f}", f"{spread:.2f}",
                              f"{min(values):+.2f}", f"{max(values):+.2f}", worst))
        for end, value in sorted(differences.items(), key=lambda item: -abs(item[1])):
            if abs(value) > arguments.class_limit:
                listed.append(f"{mode} {check} {value:+.2f} ps {end} (flow {flow[end] * 1000:.2f}, "
                              f"sign-off {signoff[end] * 1000:.2f})")
            if value > arguments.limit:
                faults.append(f"{mode} {check}: flow reads {end} {value:+.2f} ps above sign-off")

    lines.append("")
    lines.append(f"differences beyond {arguments.class_limit:g} ps: {len(listed)}")
    lines.extend(listed)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    print(f"differences beyond {arguments.class_limit:g} ps: {len(listed)} (listed in {arguments.out})")
    if faults:
        for fault in faults[:20]:
            print("FAIL " + fault)
        if len(faults) > 20:
            print(f"FAIL and {len(faults) - 20} more")
        print(f"timing correlation: FAIL, {len(faults)} faults")
        return 1
    print(f"timing correlation: PASS, no endpoint read more than {arguments.limit:g} ps above sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
