#!/usr/bin/env python3
# ============================================================================
# eco_hold.py : held wiring for the ECO route, splice and comparison
# ============================================================================

import argparse
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEPT_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT"}
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_WORDS = {"SHAPE", "STYLE", "MASK"}


def fail(message):
    sys.exit(f"kcf eco: {message}")

# ----------------------------------------------------------------------------
# DEF sections and statements
# ----------------------------------------------------------------------------


class Def:
    """Lines of a DEF, kept byte for byte, with its net sections indexed."""

    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as text:
            self.lines = text.readlines()
        self.units = None
        self.sections = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and self.units is None:
                self.units = int(words[3])
            elif words[0] in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES") and len(words) == 3:
                self.sections[words[0]] = [index, None]
            elif words[0] == "END" and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = index
        for name in ("NETS", "SPECIALNETS"):
            if name not in self.sections or self.sections[name][1] is None:
                fail(f"{path} has no {name} section")
        self.nets = self.statements("NETS")
        self.special = self.statements("SPECIALNETS")

    def statements(self, section):
        """First line of each statement and the line after it, by name."""
        first, last = self.sections[section]
        found = {}
        index = first + 1
        while index < last:
            if not self.lines[index].lstrip().startswith("- "):
                index += 1
                continue
            start = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= last:
                    fail(f"{self.path}: statement at line {start + 1} is not closed")
            index += 1
            name = self.lines[start].split()[1]
            if name in found:
                fail(f"{self.path}: {section} names {name} twice")
            found[name] = (start, index)
        return found

    def tokens(self, span):
        return "".join(self.lines[span[0]:span[1]]).split()

    def section_text(self, name):
        if name not in self.sections:
            return ""
        first, last = self.sections[name]
        return "".join(self.lines[first:last + 1])

    def outside_nets(self):
        """Every line outside the two net sections, comments left out."""
        skipped = set()
        for name in ("NETS", "SPECIALNETS"):
            first, last = self.sections[name]
            skipped.update(range(first, last + 1))
        return [line for index, line in enumerate(self.lines)
                if index not in skipped and not line.lstrip().startswith("#")]

    def ndr_widths(self):
        """Width of each layer under each non-default rule."""
        rules = {}
        words = self.section_text("NONDEFAULTRULES").split()
        rule = None
        for index, word in enumerate(words):
            if word == "-":
                rule = rules.setdefault(words[index + 1], {})
            elif word == "LAYER" and rule is not None and words[index + 2] == "WIDTH":
                rule[words[index + 1]] = int(words[index + 3])
            elif word == "WIREEXT":
                fail("a non-default rule with WIREEXT is not handled")
        return rules


def split_net(tokens):
    """Connections and attributes of a net statement."""
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:close]))
        index = close + 1
    return connections, tokens[index:]


def attribute_groups(words):
    """The '+' groups of a statement, as lists of words without the '+'."""
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif word == ";":
            break
        elif groups:
            groups[-1].append(word)
        else:
            fail(f"unexpected word {word} before the first attribute")
    return groups


def same_connections(before, after):
    """Connections alike, where '*' in a special net stands for every instance."""
    if sorted(before) == sorted(after):
        return True
    wild = {pin[1] for pin in before + after if pin[0] == "*"}
    if not wild:
        return False

    def named(pins):
        return sorted(pin for pin in pins if pin[1] not in wild)

    return named(before) == named(after)

# ----------------------------------------------------------------------------
# Wiring paths
# ----------------------------------------------------------------------------


def wiring_words(groups, special):
    """Words of every wiring group. In special wiring a SHAPE, STYLE or MASK
    begins a '+' group of its own, which belongs to the wire before it."""
    words = []
    wiring = False
    for group in groups:
        if not group:
            continue
        if group[0] in WIRE_STARTS:
            wiring = True
            if words:
                words.append("NEW")
            words.extend(group[1:])
        elif special and wiring and group[0] in SPECIAL_WIRE_WORDS:
            words.extend(group[2:])
        elif special and group[0] in ("RECT", "POLYGON", "VIA"):
            fail(f"special wiring given as + {group[0]} is not handled")
        else:
            wiring = False
    return words


def wiring_paths(tokens, special):
    """Each path of a net's wiring as its layer, width, taper and items.

    Items are points (x, y, extension or None), patches (RECT offsets from
    the last point) and vias at the last point.
    """
    _, rest = split_net(tokens)
    words = wiring_words(attribute_groups(rest), special)
    paths = []
    index = 0
    while index < len(words):
        path = {"layer": words[index], "width": None, "taper": False, "items": []}
        index += 1
        if special:
            path["width"] = int(words[index])
            index += 1
        last = None
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                last = (x, y)
                path["items"].append(("point", x, y, extension))
                index = close + 1
            elif word == "TAPER" and not path["items"]:
                path["taper"] = True
                index += 1
            elif word == "RECT" and not special:
                offsets = tuple(int(value) for value in words[index + 2:index + 6])
                path["items"].append(("rect",) + offsets)
                index += 7
            elif word in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL", "DO"):
                fail(f"wiring with {word} is not handled")
            elif word in ORIENTS:
                if not special:
                    fail("a via with an orientation is not handled")
                index += 1
            else:
                path["items"].append(("via", word))
                index += 1
        paths.append(path)
        index += 1
    return paths


def path_shapes(path, width, extension):
    """Rectangles and vias of one path, its ends reaching past each point by
    the point's own extension or the given one."""
    shapes = []
    points = []
    layer = path["layer"]
    half = width // 2
    for item in path["items"]:
        if item[0] == "point":
            if points and points[-1][3]:
                fail("a path that goes on after its via is not handled")
            points.append([item[1], item[2], extension if item[3] is None else item[3], False])
        elif not points:
            fail(f"{item[0]} without a point before it")
        elif item[0] == "rect":
            x, y = points[-1][:2]
            shapes.append(("rect", layer, x + item[1], y + item[2], x + item[3], y + item[4]))
        else:
            shapes.append(("via", item[1], points[-1][0], points[-1][1]))
            points[-1][3] = True
    for (x0, y0, e0, _), (x1, y1, e1, _) in zip(points, points[1:]):
        if y0 == y1:
            if x1 < x0:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            shapes.append(("rect", layer, x0 - e0, y0 - half, x1 + e1, y0 + half))
        elif x0 == x1:
            if y1 < y0:
                (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
            shapes.append(("rect", layer, x0 - half, y0 - e0, x0 + half, y1 + e1))
        else:
            fail("a diagonal path is not handled")
    if len(points) == 1 and len(path["items"]) == 1:
        fail("a path of one point alone is not handled")
    return shapes


def net_shapes(layout, name, special, tech, rules):
    """Rectangles and vias of a net, as the database draws them.

    Regular wire ends reach half the width past each point, special ones stop
    at it. A TAPER path takes the layer's default width, every other regular
    path the width of the net's rule.
    """
    tokens = layout.tokens((layout.special if special else layout.nets)[name])
    shapes = []
    if special:
        for path in wiring_paths(tokens, True):
            shapes.extend(path_shapes(path, path["width"], 0))
        return sorted(shapes)
    _, rest = split_net(tokens)
    rule = next((group[1] for group in attribute_groups(rest) if group[0] == "NONDEFAULTRULE"), None)
    widths = rules.get(rule, {}) if rule else {}
    if rule and not widths:
        fail(f"net {name} names rule {rule}, which the DEF does not define")
    for path in wiring_paths(tokens, False):
        if path["layer"] not in tech:
            fail(f"net {name} is wired on unknown layer {path['layer']}")
        default = tech[path["layer"]]["width"]
        width = default if path["taper"] else widths.get(path["layer"], default)
        shapes.extend(path_shapes(path, width, width // 2))
    return sorted(shapes)


def wiring_summary(tokens):
    """Centre-line length of each layer and count of each via, in DEF units."""
    lengths = {}
    vias = {}
    for path in wiring_paths(tokens, False):
        last = None
        for item in path["items"]:
            if item[0] == "point":
                if last:
                    step = abs(item[1] - last[0]) + abs(item[2] - last[1])
                    lengths[path["layer"]] = lengths.get(path["layer"], 0) + step
                last = item[1:3]
            elif item[0] == "via":
                vias[item[1]] = vias.get(item[1], 0) + 1
    return lengths, vias


def has_wiring(tokens):
    _, rest = split_net(tokens)
    return any(group and group[0] in WIRE_STARTS for group in attribute_groups(rest))

# ----------------------------------------------------------------------------
# Technology values from the LEF
# ----------------------------------------------------------------------------


def lef_words(path):
    with open(path, encoding="latin-1") as text:
        for line in text:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield words


def read_tech(path, units):
    """Default width and direction of each routing layer, in their order."""
    layers = {}
    layer = None
    for words in lef_words(path):
        if words[0] == "LAYER" and len(words) == 2:
            layer = {"name": words[1], "routing": False, "width": None, "direction": None}
        elif layer is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
            if layer["routing"]:
                layers[layer["name"]] = layer
            layer = None
        elif words[:2] == ["TYPE", "ROUTING"]:
            layer["routing"] = True
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "WIREEXTENSION":
            fail(f"layer {layer['name']} has a WIREEXTENSION, which is not handled")
        elif words[0] == "WIDTH" and len(words) == 3 and layer["width"] is None:
            layer["width"] = round(float(words[1]) * units)
    for name, layer in layers.items():
        if layer["width"] is None or layer["width"] % 2:
            fail(f"layer {name} has no even default width in {path}")
    return layers


def via_bottoms(lef_paths, layout, tech):
    """Lowest routing layer of every via that the LEF or the DEF defines."""
    order = list(tech)
    bottoms = {}
    for path in lef_paths:
        via = None
        for words in lef_words(path):
            if words[0] == "VIA" and len(words) >= 2:
                via = (words[1], [])
            elif via and words[0] == "LAYER" and words[1] in tech:
                via[1].append(words[1])
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via[0]:
                if via[1]:
                    bottoms[via[0]] = min(via[1], key=order.index)
                via = None
    name = None
    words = layout.section_text("VIAS").split()
    for index, word in enumerate(words):
        if word == "-":
            name, metals = words[index + 1], []
        elif name and word in tech:
            metals.append(word)
        elif name and word == ";":
            if metals:
                bottoms[name] = min(metals, key=order.index)
            name = None
    return bottoms

# ----------------------------------------------------------------------------
# Scratch layout with every other net held as special wiring
# ----------------------------------------------------------------------------


def read_names(path):
    names = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if len(set(names)) != len(names):
        fail(f"{path} names a net twice")
    return names


def special_path(shape, tech):
    """One rectangle or via as a special path, with no extension past its
    points."""
    if shape[0] == "via":
        return shape
    _, layer, x0, y0, x1, y1 = shape
    across_x = x1 - x0
    across_y = y1 - y0
    horizontal = across_x > across_y or (across_x == across_y and tech[layer]["direction"] == "HORIZONTAL")

    # A path may be wider than it is long, which places a patch of odd
    # height, such as 24 x 13 on M5, on a whole centre line.
    for along_x in (horizontal, not horizontal):
        if along_x and across_y % 2 == 0:
            return layer, across_y, (x0, (y0 + y1) // 2), (x1, (y0 + y1) // 2)
        if not along_x and across_x % 2 == 0:
            return layer, across_x, ((x0 + x1) // 2, y0), ((x0 + x1) // 2, y1)
    fail(f"shape {shape} has no whole centre line")


def held_statement(layout, name, tech, rules, bottoms):
    """A net's statement for SPECIALNETS, its wires as special wiring."""
    connections, rest = split_net(layout.tokens(layout.nets[name]))
    groups = attribute_groups(rest)
    for group in groups:
        if group[0] not in KEPT_ATTRIBUTES | WIRE_STARTS | {"NONDEFAULTRULE"}:
            fail(f"net {name} has attribute {group[0]}, which is not handled")
    head = f"    - {name}" + "".join(f" ( {' '.join(pin)} )" for pin in connections)
    head += "".join(" + " + " ".join(group) for group in groups if group[0] in KEPT_ATTRIBUTES)
    paths = [special_path(shape, tech) for shape in net_shapes(layout, name, False, tech, rules)]
    if not paths:
        return [head + " ;\n"]

    lines = [head + "\n"]
    for count, path in enumerate(paths):
        lead = "      + ROUTED" if count == 0 else "      NEW"
        if path[0] == "via":
            _, via, x, y = path
            if via not in bottoms:
                fail(f"via {via} of net {name} is defined neither in the LEF nor in the DEF")
            lines.append(f"{lead} {bottoms[via]} 0 ( {x} {y} ) {via}\n")
        else:
            layer, width, (x0, y0), (x1, y1) = path
            lines.append(f"{lead} {layer} {width} ( {x0} {y0} ) ( {x1} {y1} )\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def hold(arguments):
    layout = Def(arguments.patched)
    tech = read_tech(arguments.lef[0], layout.units)
    bottoms = via_bottoms(arguments.lef, layout, tech)
    rules = layout.ndr_widths()
    changed = read_names(arguments.nets)
    missing = [name for name in changed if name not in layout.nets]
    if missing:
        fail(f"nets not in {arguments.patched}: {' '.join(missing)}")

    changed_set = set(changed)
    held = [name for name in layout.nets if name not in changed_set]
    held_set = set(held)
    held_lines = []
    wired = 0
    for name in held:
        statement = held_statement(layout, name, tech, rules, bottoms)
        wired += len(statement) > 1
        held_lines.extend(statement)

    nets_first, nets_last = layout.sections["NETS"]
    special_first, special_last = layout.sections["SPECIALNETS"]
    if special_first > nets_first:
        fail("SPECIALNETS must come before NETS")

    # Pins of held nets are marked special, as the database writes them
    lines = list(layout.lines)
    for index, line in enumerate(lines[:special_first]):
        words = line.split()
        if len(words) > 4 and words[0] == "-" and words[2:4] == ["+", "NET"] and words[4] in held_set \
                and "SPECIAL" not in words:
            lines[index] = line.replace(f" + NET {words[4]} ", f" + NET {words[4]} + SPECIAL ", 1)

    out = lines[:special_first]
    out.append(f"SPECIALNETS {len(layout.special) + len(held)} ;\n")
    out.extend(lines[special_first + 1:special_last])
    out.extend(held_lines)
    out.extend(lines[special_last:nets_first])
    out.append(f"NETS {len(changed)} ;\n")
    for name, (first, last) in layout.nets.items():
        if name in changed_set:
            out.extend(lines[first:last])
    out.extend(lines[nets_last:])
    with open(arguments.out, "w", encoding="latin-1", newline="") as text:
        text.writelines(out)
    print(f"kcf eco hold: {len(held)} nets held as special wiring ({wired} with wires), "
          f"{len(changed)} left to route, written to {arguments.out}")

# ----------------------------------------------------------------------------
# Splice of the routed nets into the patched layout
# ----------------------------------------------------------------------------


def splice(arguments):
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
    changed = read_names(arguments.nets)
    for section in ("VIAS", "NONDEFAULTRULES"):
        if patched.section_text(section) != routed.section_text(section):
            fail(f"the {section} section of the routed layout differs from the patched one")

    replaced = {}
    for name in changed:
        if name not in patched.nets or name not in routed.nets:
            where = "patched" if name not in patched.nets else "routed"
            fail(f"net {name} is not in the NETS of the {where} layout")
        before = split_net(patched.tokens(patched.nets[name]))[0]
        after = split_net(routed.tokens(routed.nets[name]))[0]
        if sorted(before) != sorted(after):
            fail(f"net {name} has other connections in the routed layout")
        first, last = routed.nets[name]
        replaced[patched.nets[name][0]] = (patched.nets[name][1], routed.lines[first:last])

    out = []
    index = 0
    while index < len(patched.lines):
        if index in replaced:
            end, lines = replaced[index]
            out.extend(lines)
            index = end
        else:
            out.append(patched.lines[index])
            index += 1
    with open(arguments.out, "w", encoding="latin-1", newline="") as text:
        text.writelines(out)

    unrouted = [name for name in changed if not has_wiring(routed.tokens(routed.nets[name]))]
    print(f"kcf eco splice: {len(changed)} nets spliced into {arguments.out}, "
          f"{len(unrouted)} of them without wires{': ' + ' '.join(unrouted) if unrouted else ''}")
    for name in changed:
        lengths, vias = wiring_summary(routed.tokens(routed.nets[name]))
        layers = " ".join(f"{layer} {length / routed.units:.2f}" for layer, length in sorted(lengths.items()))
        cuts = " ".join(f"{via} {count}" for via, count in sorted(vias.items()))
        print(f"  {name:24s} um: {layers or '-'}  vias: {cuts or '-'}")

# ----------------------------------------------------------------------------
# Comparison of the wiring of two layouts
# ----------------------------------------------------------------------------


def compare(arguments):
    before = Def(arguments.before)
    after = Def(arguments.after)
    tech = read_tech(arguments.lef, before.units) if arguments.lef else None
    rules = {**before.ndr_widths(), **after.ndr_widths()}

    def entry(layout, name):
        if name in layout.nets:
            return False, layout.tokens(layout.nets[name])
        if name in layout.special:
            return True, layout.tokens(layout.special[name])
        return None, None

    names = list(before.special) + list(before.nets)
    names += [name for name in list(after.special) + list(after.nets)
              if name not in before.nets and name not in before.special]
    wiring = []
    shapes = []
    connections = []
    only = []
    unrouted = []
    for name in names:
        special_before, tokens_before = entry(before, name)
        special_after, tokens_after = entry(after, name)
        if tokens_before is None or tokens_after is None:
            only.append(name)
            continue
        pins_before, rest_before = split_net(tokens_before)
        pins_after, rest_after = split_net(tokens_after)
        if not same_connections(pins_before, pins_after):
            connections.append(name)
        if len(pins_after) > 1 and not has_wiring(tokens_after) and has_wiring(tokens_before):
            unrouted.append(name)
        if special_before == special_after and rest_before == rest_after:
            continue
        wiring.append(name)
        if tech is not None and net_shapes(before, name, special_before, tech, rules) != \
                net_shapes(after, name, special_after, tech, rules):
            shapes.append(name)

    outside_before = before.outside_nets()
    outside_after = after.outside_nets()
    other = sum(1 for one, two in zip(outside_before, outside_after) if one != two)
    other += abs(len(outside_before) - len(outside_after))

    print(f"kcf eco compare: {arguments.before} against {arguments.after}")
    print(f"  nets compared           {len(names)}")
    print(f"  wiring text differs     {len(wiring)}")
    if tech is not None:
        print(f"  shapes differ           {len(shapes)}")
    print(f"  connections differ      {len(connections)}")
    print(f"  in one layout only      {len(only)}")
    print(f"  wires lost              {len(unrouted)}")
    print(f"  other lines differ      {other}")
    listed = shapes if tech is not None else wiring
    for label, group in (("differs", listed), ("connections", connections),
                         ("only", only), ("unrouted", unrouted)):
        for name in group[:arguments.list]:
            print(f"  {label:12s} {name}")
        if len(group) > arguments.list:
            print(f"  {label:12s} ... {len(group) - arguments.list} more")
    if arguments.expect is None:
        return 0

    # A listed net may come back exactly as it was, so only the nets outside
    # the list are held to their old wiring.
    expected = set(read_names(arguments.expect))
    faults = []
    outside = sorted(set(listed) - expected)
    if outside:
        faults.append(f"{len(outside)} nets outside the list differ")
    if set(connections) - expected:
        faults.append("connections differ outside the list")
    # The change list's new nets exist in the ECO layout alone.
    only_outside = sorted(set(only) - expected)
    if unrouted or only_outside:
        faults.append(f"{len(unrouted)} nets lost their wires, {len(only_outside)} outside the list "
                      f"are in one layout only")
    unwired = []
    for name in sorted(expected):
        _, tokens = entry(after, name)
        if tokens is None or (len(split_net(tokens)[0]) > 1 and not has_wiring(tokens)):
            unwired.append(name)
    if unwired:
        faults.append(f"listed nets without wires: {' '.join(unwired)}")
    if other:
        faults.append(f"{other} lines outside the net sections differ")
    for fault in faults:
        print(f"kcf eco compare: FAIL {fault}")
    if not faults:
        same = len(expected - set(listed))
        print(f"kcf eco compare: PASS no net outside the {len(expected)} listed differs, "
              f"and none lost its wires ({same} listed came back unchanged)")
    return 1 if faults else 0

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(prog="eco_hold.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="scratch layout with every other net as special wiring")
    command.add_argument("patched")
    command.add_argument("nets")
    command.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    command.add_argument("-o", "--out", required=True)

    command = commands.add_parser("splice", help="routed nets back into the patched layout")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("-o", "--out", required=True)

    command = commands.add_parser("compare", help="nets whose wiring differs")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--lef", help="technology LEF, to compare shapes where the text differs")
    command.add_argument("--expect", help="file of the nets that alone may differ")
    command.add_argument("--list", type=int, default=20)

    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    elif arguments.command == "splice":
        splice(arguments)
    else:
        sys.exit(compare(arguments))


if __name__ == "__main__":
    main()
