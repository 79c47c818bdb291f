#!/usr/bin/env python3
# ============================================================================
# drop_map.py : worst static drop by region of the die
# ============================================================================

import argparse
import csv
import sys
from collections import defaultdict


def read_drops(path, supply_volts, ground):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                sys.exit(f"drop_map: {path}: unread row {row}")
            drop = volts if ground else supply_volts - volts
            drops.append((drop, x, y, row["Instance"]))
    if not drops:
        sys.exit(f"drop_map: {path} holds no pin voltages")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=20.0, help="region size in um")
    arguments = parser.parse_args()

    for path in arguments.voltages:
        ground = "VSS" in path.rsplit("/", 1)[-1]
        drops = read_drops(path, arguments.volts, ground)
        worst = max(drops)
        print(f"{path}: worst {1000 * worst[0]:.2f} mV ({100 * worst[0] / arguments.volts:.2f}%) "
              f"at {worst[1]:.1f} {worst[2]:.1f} um, {worst[3]}")

        # Worst drop in mV of each region, north at the top
        regions = defaultdict(float)
        for drop, x, y, _ in drops:
            key = (int(x // arguments.bin), int(y // arguments.bin))
            regions[key] = max(regions[key], drop)
        columns = max(key[0] for key in regions) + 1
        rows = max(key[1] for key in regions) + 1
        print("  y \\ x " + " ".join(f"{arguments.bin * column:5.0f}" for column in range(columns)))
        for row in reversed(range(rows)):
            cells = " ".join(f"{1000 * regions[(column, row)]:5.1f}" if (column, row) in regions else "    -"
                             for column in range(columns))
            print(f"  {arguments.bin * row:5.0f} {cells}")


if __name__ == "__main__":
    main()
