#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of the cells in a netlist
# ============================================================================

import argparse
import re
import sys

LIMIT_PCT = 32.0
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        statements = netlist.read().split(";")

    # ------------------------------------------------------------------------
    # Cells by threshold voltage
    # ------------------------------------------------------------------------

    counts = {}
    unknown = set()
    physical = 0
    macros = 0
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if MACRO.match(cell):
            macros += 1
            continue
        flavour = STANDARD.search(cell)
        if not flavour:
            unknown.add(cell)
            continue
        if PHYSICAL.match(cell):
            physical += 1
            continue
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    cells = sum(counts.values())
    if cells == 0:
        print(f"kcf slvt: no standard cells found in {arguments.netlist}")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"kcf slvt: {flavours}; {macros} macros and {physical} fill, tap and decap cells not counted")
    for cell in sorted(unknown):
        print(f"kcf slvt: cell {cell} is of no known library")
    verdict = "over" if share > LIMIT_PCT else "within"
    print(f"kcf slvt: {share:.1f}% SLVT, {counts.get('SL', 0)} of {cells} cells, {verdict} {LIMIT_PCT:.0f}%")
    return 1 if share > LIMIT_PCT or unknown else 0


if __name__ == "__main__":
    sys.exit(main())
