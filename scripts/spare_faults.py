#!/usr/bin/env python3
# ============================================================================
# spare_faults.py : damaged layouts that the spare check must fail
# ============================================================================

import argparse
import os
import re


def components_of(text):
    return re.findall(r"^\s*- (spare_\d+_\w+) (\S+) .*$", text, re.M)


def drop_instances(text, names):
    """The DEF without these instances and their pins on nets"""
    pattern = "|".join(re.escape(name) for name in names)
    text = re.sub(rf"^\s*- (?:{pattern}) \S+ .*;\n", "", text, flags=re.M)
    text = re.sub(rf"\(\s*(?:{pattern})\s+\S+\s*\)\s*", "", text)
    count = len(re.findall(r"^\s*- \S+ \S+ .*;$", re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS",
                                                           text, re.M | re.S).group(1), re.M))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("final")
    parser.add_argument("out")
    args = parser.parse_args()
    placed = open(args.placed).read()
    final = open(args.final).read()
    os.makedirs(args.out, exist_ok=True)

    spares = components_of(final)
    groups = sorted({re.match(r"(spare_\d+)_", name).group(1) for name, _ in spares})
    group = groups[len(groups) // 2]

    def write(kind, placed_text, final_text):
        open(os.path.join(args.out, f"{kind}_placed.def"), "w").write(placed_text)
        open(os.path.join(args.out, f"{kind}_final.def"), "w").write(final_text)

    # One gate deleted
    write("missing", placed, drop_instances(final, [f"{group}_nand0"]))

    # One gate a site to the right
    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + 54} {match.group(3)} )"
    moved = re.sub(rf"^(\s*- {group}_inv0 \S+ .*?)\(\s*(-?\d+)\s+(-?\d+)\s*\)", shift, final, count=1, flags=re.M)
    write("moved", placed, moved)

    # One gate a size up
    resized = re.sub(rf"^(\s*- {group}_nor0 )NOR2x1_", r"\1NOR2x2_", final, count=1, flags=re.M)
    write("resized", placed, resized)

    # One output on a net of the design
    head, nets = final.split("\nNETS ", 1)
    net = re.search(r"^\s*- (\S+) \(\s*(?!spare_)\S+\s+\S+\s*\)", nets, re.M).group(1)
    nets = re.sub(rf"^(\s*- {re.escape(net)} )", rf"\1( {group}_xor Y ) ", nets, count=1, flags=re.M)
    write("function", placed, head + "\nNETS " + nets)

    # The groups of the east band never placed
    xs = {}
    for name, x in re.findall(r"^\s*- (spare_\d+)_tiehi \S+ .*?\(\s*(-?\d+)\s+-?\d+\s*\)", final, re.M):
        xs[name] = int(x)
    east = [name for name, x in xs.items() if x > max(xs.values()) - 5000]
    dropped = [spare for spare, _ in spares if re.match(r"(spare_\d+)_", spare).group(1) in east]
    write("far", drop_instances(placed, dropped), drop_instances(final, dropped))

    print(f"spare faults: group {group}, function net {net}, east band groups {' '.join(sorted(east))}")


if __name__ == "__main__":
    main()
