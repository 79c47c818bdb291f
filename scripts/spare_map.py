#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare groups by region, as a table and a picture
# ============================================================================

import argparse
import collections
import re

SPARE = re.compile(r"^(spare_\d+)_")
MACRO = re.compile(r"^\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--pitch", type=float, default=26.0)
    parser.add_argument("--groups", required=True, help="record of the groups, written by the insertion")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--marks", help="ImageMagick draw file of rings on a picture of the die")
    parser.add_argument("--picture-width", type=int, default=2700, help="pixels of that picture")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = macro_sizes(args.lef)
    macros = []
    for name, master, x, y, orient in MACRO.findall(text):
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((name.replace("\\", ""), int(x) / units, int(y) / units, w, h))

    rows = collections.defaultdict(list)
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows[int(y)].append((int(x) / units, (int(x) + int(count) * int(step)) / units))
    levels = sorted(rows)
    height = (levels[1] - levels[0]) / units

    groups = collections.defaultdict(list)
    for name, x, y in re.findall(r"^\s*- (spare_\d+_\w+) \S+ .*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        groups[SPARE.match(name).group(1)].append((int(x) / units, int(y) / units))

    # Kind and span of each group, as the insertion wrote them
    region_of = {}
    for line in open(args.groups):
        fields = line.split()
        group, x, y, kind = fields[0], float(fields[1]), float(fields[2]), fields[3]
        if kind == "grid":
            region_of[group] = f"grid of {args.pitch:.0f} um"
            continue
        low, high = float(fields[4]), float(fields[5])
        if kind == "column":
            left = [m for m in macros if abs(m[1] + m[3] - low) < 2.0]
            right = [m for m in macros if abs(m[1] - high) < 2.0]
            if not right:
                label = "east band"
            elif left and all("template" in m[0] for m in left + right):
                label = "channel in the template wall"
            else:
                names = sorted({re.sub(r"\[\d+\]", "", m[0].split(".")[0]) for m in left + right})
                label = "strip between " + " and ".join(names)
            region_of[group] = f"column: {label}, x {low:.1f} to {high:.1f} um"
        else:
            below = [m for m in macros if m[1] <= x <= m[1] + m[3] and m[2] + m[4] <= low + 2.0]
            if below and all("template" in m[0] for m in below):
                label = "above the template wall"
            elif below:
                label = "between stacked memories"
            else:
                label = "beside a gap between stacked memories"
            region_of[group] = f"row: {label}, y {low:.1f} to {high:.1f} um"
    if set(region_of) != set(groups):
        raise SystemExit("kcf spare map: the record and the DEF hold different groups")

    table = collections.Counter(region_of.values())
    print("kcf spare map: groups by region")
    for region, count in sorted(table.items(), key=lambda item: (item[0] != "grid of 26 um", item[0])):
        print(f"  {count:4d}  {region}")
    print(f"  {len(groups):4d}  all")

    scale = 4.0
    width, high = die[2] * scale, die[3] * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{high:.0f}">',
           f'<rect x="0" y="0" width="{width:.0f}" height="{high:.0f}" fill="#101010"/>']
    for level in levels:
        for low, top in rows[level]:
            out.append(f'<rect x="{low * scale:.1f}" y="{high - (level / units + height) * scale:.1f}" '
                       f'width="{(top - low) * scale:.1f}" height="{height * scale:.2f}" fill="#2a2a2a"/>')
    for name, x, y, w, h in macros:
        out.append(f'<rect x="{x * scale:.1f}" y="{high - (y + h) * scale:.1f}" width="{w * scale:.1f}" '
                   f'height="{h * scale:.1f}" fill="#8fbf5f"/>')
    for group, places in groups.items():
        x = sum(p[0] for p in places) / len(places)
        y = sum(p[1] for p in places) / len(places)
        colour = "#ffd000" if region_of[group].startswith("grid") else "#ff4040"
        out.append(f'<circle cx="{x * scale:.1f}" cy="{high - y * scale:.1f}" r="{2.2 * scale:.1f}" fill="{colour}"/>')
    out.append("</svg>")
    open(args.svg, "w").write("\n".join(out) + "\n")

    # Rings for a picture that shows the die alone, as wide as given
    if args.marks:
        factor = args.picture_width / die[2]
        radius = 3.0 * factor
        marks = ["fill none stroke #ff3030 stroke-width 5"]
        for group, places in sorted(groups.items()):
            x = sum(p[0] for p in places) / len(places) * factor
            y = (die[3] - sum(p[1] for p in places) / len(places)) * factor
            marks.append(f"circle {x:.0f},{y:.0f} {x + radius:.0f},{y:.0f}")
        open(args.marks, "w").write("\n".join(marks) + "\n")


if __name__ == "__main__":
    main()
