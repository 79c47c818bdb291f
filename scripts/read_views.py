#!/usr/bin/env python3
# ============================================================================
# read_views.py : hand-off views read as the SoC reads them
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")

# Expected edge of each port, from the port table of the interface
EDGES = (
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("s_axil_*", "north"),
    ("irq", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("scan_*", "north"),
)
SUPPLIES = ("VDD", "VSS")
EDGE_ORDER = ("north", "west", "east", "south", "area")

# Port groups of the timing report, with the clock of their budget
INPUT_GROUPS = (
    ("s_axis_tdata, tvalid, tlast, tuser", "clk",
     ("s_axis_tdata[*]", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser[*]")),
    ("m_axis_tready", "clk", ("m_axis_tready",)),
    ("s_axil_* inputs", "s_axil_aclk", ("s_axil_*",)),
    ("rst_n", "clk", ("rst_n",)),
)
OUTPUT_GROUPS = (
    ("m_axis_tdata, tvalid, tlast, tuser", "clk",
     ("m_axis_tdata[*]", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser")),
    ("s_axis_tready", "clk", ("s_axis_tready",)),
    ("s_axil_* outputs, irq", "s_axil_aclk", ("s_axil_*", "irq")),
)

faults = []


def fault(text):
    faults.append(text)


def require(path):
    if not Path(path).is_file():
        raise SystemExit(f"read views: {path} is missing; the hand-off views come from make handoff, "
                         f"the DEF from the layout flow")
    return Path(path)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_range(pins):
    bits = sorted(int(re.search(r"\[(\d+)\]$", pin).group(1)) for pin in pins if pin.endswith("]"))
    if not bits:
        return ""
    return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"


# Port patterns are read as the constraints read them. Brackets belong to the
# name, [*] stands for any bit of a bus and * for any text.
def port_pattern(pattern):
    pieces = re.split(r"(\[\*\]|\*|\?)", pattern)
    wildcards = {"[*]": r"\[\d+\]", "*": ".*", "?": "."}
    return re.compile("".join(wildcards.get(piece, re.escape(piece)) for piece in pieces))


def port_match(name, pattern):
    return port_pattern(pattern).fullmatch(name) is not None


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line) for line in [header] + [row[i] for row in rows]) for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def def_pin_shapes(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    use = "SIGNAL"
    ports = [{"shapes": [], "at": None}]
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            use = tokens[index + 1]
        elif token == "PORT":
            if ports[-1]["shapes"] or ports[-1]["at"]:
                ports.append({"shapes": [], "at": None})
        elif token == "LAYER":
            layer = tokens[index + 1]
            index = tokens.index("(", index)
            numbers = [int(tokens[index + 1]), int(tokens[index + 2]), int(tokens[index + 5]), int(tokens[index + 6])]
            ports[-1]["shapes"].append((layer, numbers))
            index += 8
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            ports[-1]["at"] = (x, y, orientation)
            index += 6
            continue
        index += 1

    shapes = []
    for port in ports:
        if port["at"] is None:
            if port["shapes"]:
                fault(f"DEF pin {name} has a shape without a placement")
            continue
        x0, y0, orientation = port["at"]
        for layer, (xl, yl, xh, yh) in port["shapes"]:
            corners = [orient(xl, yl, orientation), orient(xh, yh, orientation)]
            xs = sorted(x0 + cx for cx, _ in corners)
            ys = sorted(y0 + cy for _, cy in corners)
            shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return name, use, sorted(shapes)


def read_def(path):
    units = die = design = None
    components = 0
    pins = {}
    in_pins = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if in_pins:
                stripped = line.strip()
                if stripped.startswith("END PINS"):
                    break
                statement += " " + stripped
                if stripped.endswith(";"):
                    if statement.strip().startswith("-"):
                        name, use, shapes = def_pin_shapes(statement.strip().rstrip(";"))
                        pins[name] = (use, shapes)
                    statement = ""
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"read views: the DIEAREA of {path} is not a rectangle")
                die = tuple(numbers)
            elif line.startswith("COMPONENTS "):
                components = int(line.split()[1])
            elif line.startswith("PINS "):
                in_pins = True
    if units is None or die is None or not pins:
        raise SystemExit(f"read views: {path} has no units, die area or pins")
    return {"design": design, "units": units, "die": die, "components": components, "pins": pins}


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path, units):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    use = "SIGNAL"
    layer = None
    shapes = None
    in_obstruction = False
    with open(path) as abstract:
        for line in abstract:
            fields = line.replace(";", " ").split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if keyword == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin, use, layer, shapes = fields[1], "SIGNAL", None, []
            elif keyword == "USE" and pin:
                use = fields[1]
            elif keyword == "OBS":
                in_obstruction, layer = True, None
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                box = tuple(round(float(value) * units) for value in fields[-4:])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    shapes.append((layer, box))
            elif keyword == "POLYGON":
                fault(f"LEF has a polygon on {layer}, which this reader does not compare")
            elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                pins[pin] = (use, sorted(shapes))
                pin = None
            elif keyword == "END" and len(fields) == 1 and in_obstruction:
                in_obstruction = False
    if size is None or not pins:
        raise SystemExit(f"read views: {path} has no size or pins")
    return {"size": size, "pins": pins, "obstructions": obstructions}


# Shapes match to one database unit, since the LEF rounds to its own.
def shape_difference(layout_shapes, abstract_shapes, units):
    if len(layout_shapes) != len(abstract_shapes):
        return f"{len(abstract_shapes)} shapes in the LEF, {len(layout_shapes)} in the DEF"
    for (layer_a, box_a), (layer_b, box_b) in zip(layout_shapes, abstract_shapes):
        if layer_a != layer_b or any(abs(a - b) > 1 for a, b in zip(box_a, box_b)):
            return (f"LEF {layer_b} {[value / units for value in box_b]}, "
                    f"DEF {layer_a} {[value / units for value in box_a]}")
    return None


def edges_of(box, die):
    xl, yl, xh, yh = box
    found = set()
    if xl <= die[0]:
        found.add("west")
    if xh >= die[2]:
        found.add("east")
    if yl <= die[1]:
        found.add("south")
    if yh >= die[3]:
        found.add("north")
    return found


def expected_edge(pin):
    for pattern, edge in EDGES:
        if port_match(pin, pattern):
            return edge
    return None


def compare_pins(layout, abstract, limits):
    die = layout["die"]
    units = layout["units"]
    signal_top = layer_number(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]

    def_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if any(abs(a - b) * units > 1 for a, b in zip(def_size, abstract["size"])):
        fault(f"LEF size {abstract['size']} differs from the DEF die {def_size}")

    for name in sorted(set(abstract["pins"]) - set(layout["pins"])):
        fault(f"LEF pin {name} is not in the DEF")
    for name in sorted(set(layout["pins"]) - set(abstract["pins"])):
        fault(f"DEF pin {name} is not in the LEF")

    placed = {}
    for name, (use, shapes) in sorted(layout["pins"].items()):
        if name in abstract["pins"]:
            difference = shape_difference(shapes, abstract["pins"][name][1], units)
            if difference:
                fault(f"pin {name} differs: {difference}")
        layers = sorted({layer for layer, _ in shapes})
        if use in ("POWER", "GROUND") or name in SUPPLIES:
            if layers != [supply_layer]:
                fault(f"supply pin {name} is on {', '.join(layers)}, not {supply_layer}")
            placed[name] = ("area", layers, shapes)
            continue
        edges = set().union(*(edges_of(box, die) for _, box in shapes)) if shapes else set()
        if len(edges) != 1:
            fault(f"pin {name} touches the edges {sorted(edges) or 'none'}")
            continue
        edge = edges.pop()
        if edge == "south":
            fault(f"pin {name} is on the south edge")
        wanted = expected_edge(name)
        if wanted is None:
            fault(f"pin {name} has no expected edge")
        elif edge != wanted:
            fault(f"pin {name} is on the {edge} edge, not the {wanted} edge")
        for layer in layers:
            number = layer_number(layer)
            if number is None or number > signal_top:
                fault(f"signal pin {name} is on {layer}, above {limits['routing']['top_layer']}")
        placed[name] = (edge, layers, shapes)

    for name in SUPPLIES:
        if name not in layout["pins"]:
            fault(f"supply pin {name} is missing from the DEF")
    for pattern, _ in EDGES:
        if not any(port_match(name, pattern) for name in layout["pins"]):
            fault(f"edge pattern {pattern} matches no pin of the DEF")
    return placed


def pin_tables(placed, units):
    groups = {}
    for name, (edge, layers, shapes) in placed.items():
        key = (edge, "/".join(layers), bus_name(name))
        groups.setdefault(key, []).append((name, shapes))

    rows = []
    for (edge, layer, bus), members in groups.items():
        boxes = [box for _, shapes in members for _, box in shapes]
        along_x = edge in ("north", "south", "area")
        centres = [((box[0] + box[2]) if along_x else (box[1] + box[3])) / (2 * units) for box in boxes]
        port = bus + bit_range([name for name, _ in members])
        count = len(boxes) if edge == "area" else len(members)
        rows.append((EDGE_ORDER.index(edge), min(centres), edge, layer, port, count,
                     "x" if along_x else "y", f"{min(centres):.3f}", f"{max(centres):.3f}"))
    rows.sort()
    detail = [row[2:] for row in rows]

    summary = {}
    for edge, layers, _ in placed.values():
        key = (EDGE_ORDER.index(edge), edge, "/".join(layers))
        summary[key] = summary.get(key, 0) + 1
    if not any(key[1] == "south" for key in summary):
        summary[(EDGE_ORDER.index("south"), "south", "")] = 0
    counts = [(edge, layer or "none", count) for (_, edge, layer), count in sorted(summary.items())]
    return counts, detail


def read_contract(path, units):
    # The pin contract, in the form that compare_pins returns
    placed = {}
    for line in require(path).read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("pin,"):
            continue
        fields = line.split(",")
        if len(fields) != 8:
            raise SystemExit(f"read views: {path}: unread line {line}")
        name, _, edge, layer = fields[:4]
        box = tuple(round(float(value) * units) for value in fields[4:])
        edge = "area" if edge == "grid" else edge
        _, layers, shapes = placed.setdefault(name, (edge, [], []))
        if layer not in layers:
            layers.append(layer)
        shapes.append((layer, box))
    return placed


def obstruction_rows(obstructions, units):
    rows = []
    for layer, boxes in sorted(obstructions.items(), key=lambda item: (layer_number(item[0]) or 0, item[0])):
        area = sum((xh - xl) * (yh - yl) for xl, yl, xh, yh in boxes) / units ** 2
        extent = (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
                  max(b[2] for b in boxes) / units, max(b[3] for b in boxes) / units)
        rows.append((layer, len(boxes), f"{area:.1f}", "({:g}, {:g}) to ({:g}, {:g})".format(*extent)))
    return rows


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def first(self, name, default=None):
        return self.attributes.get(name, [default])[0]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_group(kind, arguments):
        nonlocal position
        group = Group(kind, arguments)
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, []).append(unquote(value))
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise SystemExit(f"read views: cannot parse {path} near '{name} {tokens[position]}'")
        position += 1
        return group

    while tokens[position] != "{":
        position += 1
    position += 1
    return parse_group("library", [])


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
        self.axes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            index = group.first(f"index_{number}") or template.get(f"index_{number}")
            if variable and index:
                self.axes.append((variable, numbers(index[0])))
        rows = [numbers(row) for row in group.first("values")]
        self.values = rows if len(self.axes) == 2 else [value for row in rows for value in row]

    def at(self, point):
        def interpolate(axis, value, pick):
            if len(axis) == 1:
                return pick(0)
            upper = 1
            while upper < len(axis) - 1 and axis[upper] < value:
                upper += 1
            low, high = axis[upper - 1], axis[upper]
            weight = (value - low) / (high - low)
            return pick(upper - 1) * (1 - weight) + pick(upper) * weight

        if not self.axes:
            return self.values[0]
        first = point[self.axes[0][0]]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], first, lambda i: self.values[i])
        second = point[self.axes[1][0]]
        return interpolate(self.axes[0][1], first,
                           lambda i: interpolate(self.axes[1][1], second, lambda j: self.values[i][j]))


def read_view(path):
    library = parse_liberty(path)
    unit = library.first("time_unit", "1ps")
    scale = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}[unit]
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.arguments[0]] = {key: values[0] for key, values in template.attributes.items()}
    cell = library.children("cell")[0]
    pins = {}
    for group in cell.groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            if "direction" not in pin.attributes and "direction" in group.attributes:
                pin.attributes["direction"] = group.attributes["direction"]
            pins[pin.arguments[0]] = pin
    return {"scale": scale, "templates": templates, "pins": pins}


# ----------------------------------------------------------------------------
# Constraints and limits
# ----------------------------------------------------------------------------

def read_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    sdc = {"uncertainty": {}, "derate": {}, "load": 0.0}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "set_clock_uncertainty":
            check = "setup" if "-setup" in fields else "hold"
            value = float(fields[fields.index(f"-{check}") + 1])
            pair = (fields[fields.index("-from") + 1], fields[fields.index("-to") + 1]) if "-from" in fields else "*"
            sdc["uncertainty"][(check, pair)] = value

        # Cell and net derates, without those of the SRAM macros
        elif fields[0] == "set_timing_derate" and len(fields) == 4 and fields[2] in ("-cell_delay", "-net_delay"):
            sdc["derate"].setdefault(fields[2], {})[fields[1].lstrip("-")] = float(fields[3])
        elif fields[0] == "set_load":
            sdc["load"] = float(fields[1])
    # One factor scales each arc of cells and wires, so the two must agree.
    cells, nets = sdc["derate"].get("-cell_delay", {}), sdc["derate"].get("-net_delay", {})
    if set(cells) != {"early", "late"} or cells != nets:
        raise SystemExit(f"read views: {path} gives no early and late derate common to cells and nets")
    sdc["derate"] = cells
    return sdc


def uncertainty_of(sdc, check, launch, capture):
    table = sdc["uncertainty"]
    value = table.get((check, (launch, capture)), table.get((check, "*")))
    if value is None:
        raise SystemExit(f"read views: the constraints give no {check} uncertainty")
    return value


def budget(limits, pin, key):
    for entry in limits["timing"]["port"]:
        if "func" in entry.get("modes", ["func"]) and key in entry and port_match(pin, entry["name"]):
            return [value * 1000.0 for value in entry[key]]
    raise SystemExit(f"read views: no {key} for {pin} in the limits")


def member(pin, patterns):
    return any(port_match(pin, pattern) for pattern in patterns)


# A budget entry that matches no port would leave its ports to a later one.
def check_budget_names(limits, view, corner):
    for entry in limits["timing"]["port"]:
        if "func" in entry.get("modes", ["func"]) and not any(port_match(pin, entry["name"]) for pin in view["pins"]):
            fault(f"{corner}: budget entry {entry['name']} matches no pin of the view")


def check_group_patterns(label, corner, patterns, selected):
    for pattern in patterns:
        if not any(port_match(pin, pattern) for pin in selected):
            fault(f"{corner}: pattern {pattern} of {label} matches no pin of the view")


# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# The views were written without driving cells, so every table is read at
# a transition of 0 ps. Outputs are read at the pin's own capacitance, where
# the load index of the view starts, plus the load of the constraints.
TRANSITION_PS = 0.0


def operating_point(capacitance=0.0):
    return {"related_pin_transition": TRANSITION_PS, "constrained_pin_transition": TRANSITION_PS,
            "input_net_transition": TRANSITION_PS, "total_output_net_capacitance": capacitance}


# The arcs count from the clock pin and take in the block's clock tree, while
# the budgets count from the mean clock arrival at the port registers. The
# mean of the view's earliest and latest tree delay stands in for that
# arrival, derated late where it launches data and early where it captures.
def tree_range(view, clock):
    delays = {}
    for timing in view["pins"][clock].children("timing"):
        kind = timing.first("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            table = Table(timing.children("cell_rise")[0], view["templates"])
            delays[kind] = table.at(operating_point()) * view["scale"]
    if len(delays) != 2:
        raise SystemExit(f"read views: the view has no clock tree delays on {clock}")
    return delays["min_clock_tree_path"], delays["max_clock_tree_path"]


def tree_delay(view, clock):
    return sum(tree_range(view, clock)) / 2


def keep_worst(worst, key, row):
    if key not in worst or row[0] < worst[key][0]:
        worst[key] = row


def input_checks(view, corner, periods, limits, sdc):
    rows = []
    for label, clock, patterns in INPUT_GROUPS:
        tree = tree_delay(view, clock)
        late_tree, early_tree = tree * sdc["derate"]["late"], tree * sdc["derate"]["early"]
        worst = {}
        selected = []
        for pin, group in view["pins"].items():
            if group.first("direction") != "input" or pin in periods or not member(pin, patterns):
                continue
            selected.append(pin)
            low, high = budget(limits, pin, "input_ns")
            for timing in group.children("timing"):
                related = timing.first("related_pin")
                kind = timing.first("timing_type")
                if related not in periods or kind not in ("setup_rising", "hold_rising"):
                    continue
                tables = [Table(table, view["templates"]) for table in timing.groups
                          if table.kind in ("rise_constraint", "fall_constraint")]
                arc = max(table.at(operating_point()) for table in tables) * view["scale"]
                if kind == "setup_rising":
                    skew = uncertainty_of(sdc, "setup", clock, related)
                    window = min(periods[clock], periods[related])
                    margin = window - high - arc - late_tree - skew
                    keep_worst(worst, "setup", (margin, arc, late_tree, skew, high, pin, related))
                else:
                    skew = uncertainty_of(sdc, "hold", clock, related)
                    margin = early_tree + low - arc - skew
                    keep_worst(worst, "hold", (margin, arc, early_tree, skew, low, pin, related))
        check_group_patterns(label, corner, patterns, selected)
        rows += report_rows(label, corner, worst)
    return rows


# The clock-to-output arcs, unlike the setup and hold arcs of the inputs, are
# written without the derates, so they are derated here, late for setup and
# early for hold.
def output_checks(view, corner, periods, limits, sdc):
    rows = []
    for label, clock, patterns in OUTPUT_GROUPS:
        tree = tree_delay(view, clock)
        late_tree, early_tree = tree * sdc["derate"]["late"], tree * sdc["derate"]["early"]
        worst = {}
        selected = []
        for pin, group in view["pins"].items():
            if group.first("direction") != "output" or not member(pin, patterns):
                continue
            selected.append(pin)
            low, high = budget(limits, pin, "output_ns")
            point = operating_point(float(group.first("capacitance", 0.0)) + sdc["load"])
            timings = [timing for timing in group.children("timing")
                       if timing.first("related_pin") == clock and timing.first("timing_type") == "rising_edge"]

            # Early delays stand in the groups with an sdf_cond.
            for check in ("setup", "hold"):
                early = check == "hold"
                chosen = [t for t in timings if (t.first("sdf_cond") is not None) == early] or timings
                delays = [Table(t.children(kind)[0], view["templates"]).at(point) * view["scale"]
                          for t in chosen for kind in ("cell_rise", "cell_fall")]
                if not delays:
                    continue
                skew = uncertainty_of(sdc, check, clock, clock)
                if check == "setup":
                    arc = max(delays) * sdc["derate"]["late"]
                    margin = periods[clock] + early_tree - arc - high - skew
                    keep_worst(worst, check, (margin, arc, early_tree, skew, high, pin, clock))
                else:
                    arc = min(delays) * sdc["derate"]["early"]
                    margin = arc + low - late_tree - skew
                    keep_worst(worst, check, (margin, arc, late_tree, skew, low, pin, clock))
        check_group_patterns(label, corner, patterns, selected)
        rows += report_rows(label, corner, worst)
    return rows


# An input that reaches an output without a register spends both budgets in
# one period of its clock, both counted from the arrival at one register. The
# tree is the latest arrival derated late less the earliest derated early,
# which bounds the spread that flat timing finds at that register. The mean
# would miss the part of it that comes before the derates. The arc is derated
# as a clock-to-output arc is.
def through_checks(view, corner, periods, limits, sdc):
    worst = {}
    for pin, group in view["pins"].items():
        if group.first("direction") != "output":
            continue
        point = operating_point(float(group.first("capacitance", 0.0)) + sdc["load"])
        for timing in group.children("timing"):
            if timing.first("timing_type") != "combinational":
                continue
            source = timing.first("related_pin")
            clock = next(clock for _, clock, patterns in INPUT_GROUPS if member(source, patterns))
            in_low, in_high = budget(limits, source, "input_ns")
            out_low, out_high = budget(limits, pin, "output_ns")
            delays = [Table(timing.children(kind)[0], view["templates"]).at(point) * view["scale"]
                      for kind in ("cell_rise", "cell_fall")]
            earliest, latest = tree_range(view, clock)
            spread = latest * sdc["derate"]["late"] - earliest * sdc["derate"]["early"]
            if timing.first("sdf_cond") is not None:
                arc = min(delays) * sdc["derate"]["early"]
                skew = uncertainty_of(sdc, "hold", clock, clock)
                margin = in_low + arc + out_low - spread - skew
                keep_worst(worst, (source, "hold"), (margin, arc, spread, skew, in_low + out_low, pin, clock))
            else:
                arc = max(delays) * sdc["derate"]["late"]
                skew = uncertainty_of(sdc, "setup", clock, clock)
                margin = periods[clock] - in_high - arc - out_high - spread - skew
                keep_worst(worst, (source, "setup"), (margin, arc, spread, skew, in_high + out_high, pin, clock))
    rows = []
    for source in sorted({source for source, _ in worst}):
        rows += report_rows(f"{source} to outputs", corner,
                            {check: worst[(source, check)] for check in ("setup", "hold") if (source, check) in worst})
    return rows


def report_rows(label, corner, worst):
    rows = []
    for check in ("setup", "hold"):
        if check not in worst:
            fault(f"{corner}: no {check} arc for {label}")
            continue
        margin, arc, tree, skew, used, pin, clock = worst[check]
        rows.append((label, corner, check, clock, f"{arc:.1f}", "" if tree is None else f"{tree:.1f}",
                     f"{skew:.0f}", f"{used:.0f}", f"{margin:.1f}", pin))
        if margin < 0:
            fault(f"{corner}: {check} margin of {pin} is {margin:.1f} ps")
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--def", dest="layout", default="build/flow/final/kcf.def")
    parser.add_argument("--sdc", default="constraints/kcf_func.sdc")
    parser.add_argument("--limits", default="signoff/kcf.limits.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--contract", default="flow/kcf_pins.csv")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    lef_path = require(handoff / "kcf.lef")
    view_paths = {corner: require(handoff / f"kcf_{corner}.lib") for corner in CORNERS}
    def_path = require(arguments.layout)
    sdc_path = require(arguments.sdc)
    limits = tomllib.loads(require(arguments.limits).read_text())
    design = json.loads(require(arguments.design).read_text())

    layout = read_def(def_path)
    abstract = read_lef(lef_path, layout["units"])
    die = [value / layout["units"] for value in layout["die"]]
    print(f"layout: {def_path}, design {layout['design']}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{layout['components']} components, sha256 {digest(def_path)}")

    # A view written before the layout cannot describe it.
    older = sorted(path.name for path in handoff.iterdir()
                   if path.suffix in (".lef", ".lib", ".v", ".spef", ".gds")
                   and path.stat().st_mtime < def_path.stat().st_mtime)
    if older:
        print(f"views: warning, older than the DEF: {', '.join(older)}")
    else:
        print(f"views: every view in {handoff} is newer than the DEF")

    # Pins and obstructions
    # The pin tables are printed from the contract, which the own checks hold
    # the abstract and the layout to.
    placed = compare_pins(layout, abstract, limits)
    summary, detail = pin_tables(read_contract(arguments.contract, layout["units"]), layout["units"])
    print(f"\nPin tables from the contract {arguments.contract}.")
    print("\nPins by edge and layer:\n")
    print(rst_table(["Edge", "Layer", "Pins"], summary))
    print("\nPorts by edge, with the span of their pin centres along the edge:\n")
    print(rst_table(["Edge", "Layer", "Port", "Pins", "Axis", "From (um)", "To (um)"], detail))
    print("\nObstructions of the abstract (areas summed over shapes):\n")
    print(rst_table(["Layer", "Shapes", "Area (um2)", "Extent (um)"], obstruction_rows(abstract["obstructions"],
                                                                                    layout["units"])))

    # Port timing
    sdc = read_sdc(sdc_path)
    periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}
    input_rows, output_rows, tree_rows = [], [], []
    for corner in CORNERS:
        view = read_view(view_paths[corner])
        check_budget_names(limits, view, corner)
        for clock in periods:
            earliest, latest = tree_range(view, clock)
            tree_rows.append((clock, corner, f"{earliest:.1f}", f"{latest:.1f}", f"{(earliest + latest) / 2:.1f}"))
        input_rows += input_checks(view, corner, periods, limits, sdc)
        output_rows += output_checks(view, corner, periods, limits, sdc)
        output_rows += through_checks(view, corner, periods, limits, sdc)

    # A view written with the uncertainty at 0 and at 100 ps differed only in
    # its minimum_period. One written with every derate at 1 differed in the
    # setup, hold, pulse width and period checks and in no delay arc.
    clocks = ", ".join(f"{name} {period:.0f} ps" for name, period in periods.items())
    print(f"\nPort timing against the budgets of {arguments.limits}, with {clocks}.")
    print("The setup and hold arcs carry the derates, and the clock-to-output and through arcs are derated here,")
    print(f"late ({sdc['derate']['late']:g}) for setup and early ({sdc['derate']['early']:g}) for hold. "
          "The clock uncertainty is taken from the constraints")
    print(f"and added here. Tables are read at {TRANSITION_PS:g} ps transitions, and outputs at the pin capacitance "
          f"plus {sdc['load']:g} fF.")
    print("Tree is the mean of the view's min_clock_tree_path and max_clock_tree_path of the budget's clock,")
    print(f"times the late derate ({sdc['derate']['late']:g}) where it launches and the early one "
          f"({sdc['derate']['early']:g}) where it captures.\n")
    print(rst_table(["Clock", "Corner", "Earliest (ps)", "Latest (ps)", "Mean (ps)"], tree_rows))
    print("\nInput setup: budget + setup arc + tree + uncertainty <= period.")
    print("Input hold: hold arc + uncertainty <= tree + minimum budget.\n")
    headers = ["Ports", "Corner", "Check", "Clock", "Arc (ps)", "Tree (ps)", "Uncertainty (ps)", "Budget (ps)",
               "Margin (ps)", "Worst pin"]
    print(rst_table(headers, input_rows))
    print("\nOutput setup: clock-to-output + budget + uncertainty <= period + tree.")
    print("Output hold: tree + uncertainty <= minimum clock-to-output + minimum budget.")
    print("Through setup: input budget + arc + output budget + tree + uncertainty <= period.")
    print("Through hold: tree + uncertainty <= minimum budgets + minimum arc.")
    print("The tree of a through path is the latest tree derated late less the earliest one derated early.\n")
    print(rst_table(headers, output_rows))

    print()
    for text in faults:
        print(f"read views: fault: {text}")
    print(f"read views: {len(placed)} pins, {len(input_rows) + len(output_rows)} timing rows, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
