#!/usr/bin/env python3
# ============================================================================
# sram_power.py : SRAM power figures of the hand-off
# ============================================================================

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("limits")
    parser.add_argument("instances")
    args = parser.parse_args()

    figures = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]

    rows = []
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"sram power: unexpected header in {args.instances}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in figures:
                rows.append((fields[0], fields[1], 1e3 * float(fields[-1])))
    if len(rows) != 10:
        sys.exit(f"sram power: {len(rows)} SRAM instances in {args.instances}, expected 10")

    # The sign-off power adds the specification's figure to the Liberty power
    # of each instance, so the counted power is their sum.
    print("instance,macro,specification_mw,liberty_mw,counted_mw")
    for instance, macro, liberty in sorted(rows):
        specification = figures[macro]
        print(f"{instance},{macro},{specification:.2f},{liberty:.2f},{specification + liberty:.2f}")
    specification = sum(figures[macro] for _, macro, _ in rows)
    liberty = sum(mw for _, _, mw in rows)
    print(f"total,,{specification:.2f},{liberty:.2f},{specification + liberty:.2f}")


if __name__ == "__main__":
    main()
