#!/usr/bin/env python3
# ============================================================================
# check_clock_spacing.py : clock routing rule spacing on the routed layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUCKET = 2000
WORST = 20
FAULT_LINES = 20

SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES",
                    "SLOTS", "STYLES")
READ_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                 "NETS", "FILLS")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT")


class ParseFault(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def rotate(orient, x, y):
    # About the origin, as a via or a block pin is turned
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def turn_rect(orient, rect, dx, dy):
    ax, ay = rotate(orient, rect[0], rect[1])
    bx, by = rotate(orient, rect[2], rect[3])
    return normal(ax + dx, ay + dy, bx + dx, by + dy)


def place_rect(orient, rect, width, height, x, y):
    # A component is turned, then its bounding box is moved to its location.
    ax, ay = rotate(orient, rect[0], rect[1])
    bx, by = rotate(orient, rect[2], rect[3])
    cx, cy = rotate(orient, width, height)
    shift_x = x - min(0, cx)
    shift_y = y - min(0, cy)
    return normal(ax + shift_x, ay + shift_y, bx + shift_x, by + shift_y)


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx * dx + dy * dy


def segment_rect(first, second, width, first_ext, second_ext):
    (x1, y1), (x2, y2) = first, second
    low = width // 2
    high = width - low
    if (x1, y1) == (x2, y2):
        reach = max(low, first_ext, second_ext)
        return (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    if y1 == y2:
        if x1 > x2:
            (x1, first_ext), (x2, second_ext) = (x2, second_ext), (x1, first_ext)
        return (x1 - first_ext, y1 - low, x2 + second_ext, y1 + high)
    if x1 == x2:
        if y1 > y2:
            (y1, first_ext), (y2, second_ext) = (y2, second_ext), (y1, first_ext)
        return (x1 - low, y1 - first_ext, x1 + high, y2 + second_ext)
    raise ParseFault(f"diagonal segment ({x1} {y1}) ({x2} {y2})")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')


class Via:
    def __init__(self, name):
        self.name = name
        self.shapes = defaultdict(list)
        self.metals = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0, 0)
        self.origin = (0, 0)
        self.pins = defaultdict(list)
        self.obstructions = []
        self.polygons = []


class Lef:
    def __init__(self, units):
        self.units = units
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def dbu(self, value):
        return round(float(value) * self.units)

    def read(self, path):
        with open(path) as handle:
            self.tokens = [word for word in LEF_TOKEN.findall(handle.read()) if not word.startswith("#")]
        self.path = path
        tokens = self.tokens
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER":
                index = self.read_layer(index + 1)
            elif word == "VIA":
                index = self.read_via(index + 1)
            elif word == "MACRO":
                index = self.read_macro(index + 1)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
                index = self.skip_block(index + 2, tokens[index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE",
                          "IRDROP", "BEGINEXT"):
                index = self.skip_block(index + 1, "ENDEXT" if word == "BEGINEXT" else word)
            elif word == "END":
                index += 2
            else:
                index = self.statement(index)[1]

    def statement(self, index):
        end = index
        tokens = self.tokens
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise ParseFault(f"{self.path}: statement without ';' from '{' '.join(tokens[index:index + 6])}'")
        return tokens[index:end], end + 1

    def skip_block(self, index, name):
        tokens = self.tokens
        while index < len(tokens) - 1:
            if (tokens[index] == "END" and tokens[index + 1] == name) or \
                    (name == "ENDEXT" and tokens[index] == "ENDEXT"):
                return index + (1 if name == "ENDEXT" else 2)
            index += 1
        raise ParseFault(f"{self.path}: block {name} has no END")

    def read_layer(self, index):
        name = self.tokens[index]
        index += 1
        layer = {"type": None, "width": None}
        while not (self.tokens[index] == "END" and self.tokens[index + 1] == name):
            words, index = self.statement(index)
            if words[0] == "TYPE" and layer["type"] is None:
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and layer["width"] is None:
                layer["width"] = self.dbu(words[1])
        self.layers[name] = layer
        return index + 2

    def read_via(self, index):
        tokens = self.tokens
        via = Via(tokens[index])
        index += 1
        if tokens[index].upper() in ("DEFAULT", "GENERATED"):
            index += 1
        layer = None
        generated = {}
        while not (tokens[index] == "END" and tokens[index + 1] == via.name):
            words, index = self.statement(index)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                via.shapes[layer].append(normal(*(self.dbu(value) for value in values)))
            elif words[0] == "POLYGON":
                via.shapes[layer].append(None)
            elif words[0] in ("VIARULE", "PATTERN", "LAYERS"):
                generated[words[0]] = words[1:]
            elif words[0] == "ROWCOL":
                generated[words[0]] = [int(value) for value in words[1:]]
            elif words[0] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                generated[words[0]] = [self.dbu(value) for value in words[1:]]
        if generated:
            generate_via(via, generated)
        self.vias[via.name] = via
        return index + 2

    def read_geometry(self, index, target, polygons):
        # PORT or OBS body, up to its bare END
        tokens = self.tokens
        layer = None
        while tokens[index] != "END":
            words, index = self.statement(index)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    raise ParseFault(f"{self.path}: RECT with {len(values)} values")
                target.append((layer, normal(*(self.dbu(value) for value in values))))
            elif words[0] in ("POLYGON", "PATH"):
                polygons.append(str(layer))
            elif words[0] == "VIA":
                polygons.append(f"via {words[-1]}")
        return index + 1

    def read_macro(self, index):
        tokens = self.tokens
        macro = Macro(tokens[index])
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
            if tokens[index] == "PIN":
                pin = tokens[index + 1]
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == pin):
                    if tokens[index] == "PORT":
                        index = self.read_geometry(index + 1, macro.pins[pin], macro.polygons)
                    else:
                        index = self.statement(index)[1]
                index += 2
            elif tokens[index] == "OBS":
                index = self.read_geometry(index + 1, macro.obstructions, macro.polygons)
            else:
                words, index = self.statement(index)
                if words[0] == "SIZE":
                    macro.size = (self.dbu(words[1]), self.dbu(words[3]))
                elif words[0] == "ORIGIN":
                    macro.origin = (self.dbu(words[1]), self.dbu(words[2]))
        self.macros[macro.name] = macro
        return index + 2


def generate_via(via, rule):
    # Cut array centred on the origin, each metal grown by its enclosure
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in rule:
            raise ParseFault(f"via {via.name} has VIARULE parameters without {key}")
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = rule.get("ROWCOL", [1, 1])
    origin_x, origin_y = rule.get("ORIGIN", [0, 0])
    offset = rule.get("OFFSET", [0, 0, 0, 0])
    enclosure = rule["ENCLOSURE"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = rule["LAYERS"]
    for layer, grow_x, grow_y, shift_x, shift_y in (
            (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
            (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        rect = (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)
        if any(value != int(value) for value in rect):
            raise ParseFault(f"via {via.name} has a metal edge off the database grid")
        via.shapes[layer].append(tuple(int(value) for value in rect))
    via.shapes[cut].append((0, 0, 0, 0))


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def def_statements(path):
    # Statements that end in ';', with their section and first line
    section = None
    words = []
    first = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if not words:
                if fields[0] == "END" and len(fields) == 2:
                    if fields[1] == section:
                        yield section, number, ["END"]
                        section = None
                        continue
                    if fields[1] == "DESIGN" and section is None:
                        yield None, number, ["END", "DESIGN"]
                        continue
                    raise ParseFault(f"line {number}: unexpected '{line.strip()}'")
                if section is None and fields[0] in READ_SECTIONS + SKIPPED_SECTIONS:
                    section = fields[0]
                    yield section, number, fields
                    if fields[-1] != ";" and section != "PROPERTYDEFINITIONS":
                        raise ParseFault(f"line {number}: section header '{line.strip()}'")
                    continue
                first = number
            if fields[-1] != ";" and fields[-1].endswith(";"):
                fields[-1] = fields[-1][:-1]
                fields.append(";")
            words.extend(fields)
            if words[-1] == ";":
                yield section, first, words[:-1]
                words = []
    if words:
        raise ParseFault(f"line {first}: statement without ';' at the end of the file")


class Layout:
    def __init__(self, lef):
        self.lef = lef
        self.units = None
        self.vias = dict(lef.vias)
        self.rules = {}
        self.rule_lines = {}
        self.covered = {}
        self.components = []
        self.pin_nets = {}
        self.wild_nets = {}
        # Per layer: rect, owner, kind, clock class, line
        self.shapes = defaultdict(list)
        self.clock_nets = {}
        self.unruled = []
        self.faults = []
        self.statements = Counter()

    def fault(self, line, text):
        self.faults.append(f"line {line}: {text}")

    def add(self, layer, rect, owner, kind, clock=None, line=0):
        if layer in self.covered:
            self.shapes[layer].append((rect, owner, kind, clock, line))

    def layer_width(self, layer, line):
        entry = self.lef.layers.get(layer)
        if entry is None or entry["type"] != "ROUTING":
            raise ParseFault(f"unknown routing layer {layer}")
        if entry["width"] is None:
            raise ParseFault(f"layer {layer} has no WIDTH in the LEF")
        return entry["width"]

    # ------------------------------------------------------------------------
    # Sections
    # ------------------------------------------------------------------------

    def read(self, path, rule_name):
        self.rule_name = rule_name
        saw = set()
        for section, line, words in def_statements(path):
            if words == ["END"]:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "END":
                    saw.add("END DESIGN")
                elif words[0] not in HEADER_STATEMENTS:
                    self.fault(line, f"unknown statement {words[0]}")
                continue
            if words[0] == section:
                saw.add(section)
                continue
            if section in SKIPPED_SECTIONS:
                continue
            self.statements[section] += 1
            try:
                if words[0] != "-":
                    raise ParseFault(f"{section} statement does not start with '-'")
                getattr(self, "read_" + section.lower())(words, line)
            except (ParseFault, IndexError, ValueError, KeyError) as error:
                reason = error if isinstance(error, ParseFault) else f"{type(error).__name__} {error}"
                self.fault(line, f"{section} {words[1] if len(words) > 1 else ''}: {reason}")
        missing = [f"the DEF has no {needed} section" for needed in ("NONDEFAULTRULES", "NETS")
                   if needed not in saw]
        if "END DESIGN" not in saw:
            missing.append("the DEF ends before END DESIGN")
        self.faults[:0] = missing
        self.place_components()

    def read_vias(self, words, line):
        via = Via(words[1])
        index = 2
        rule = {}
        while index < len(words):
            if words[index] != "+":
                raise ParseFault(f"unread word {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                values, index = read_numbers(words, index, 2)
                via.shapes[layer].append(normal(*values))
            elif key == "POLYGON":
                layer = words[index]
                via.shapes[layer].append(None)
                index += 1
                while index < len(words) and words[index] != "+":
                    index += 1
            elif key in ("VIARULE", "PATTERN"):
                rule[key] = [words[index]]
                index += 1
            elif key == "LAYERS":
                rule[key] = words[index:index + 3]
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = [int(value) for value in words[index:index + 2]]
                index += 2
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(value) for value in words[index:index + 4]]
                index += 4
            else:
                raise ParseFault(f"unknown via keyword {key}")
        if rule:
            generate_via(via, rule)
        self.vias[via.name] = via

    def read_nondefaultrules(self, words, line):
        name = words[1]
        layers = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ParseFault(f"unread word {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "LAYER":
                layer = {"name": words[index], "line": line}
                index += 1
                while index < len(words) and words[index] != "+":
                    field = words[index]
                    if field not in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                        raise ParseFault(f"unknown rule layer keyword {field}")
                    layer[field] = int(words[index + 1])
                    index += 2
                if "WIDTH" not in layer:
                    raise ParseFault(f"rule layer {layer['name']} has no WIDTH")
                layers[layer["name"]] = layer
            elif key in ("VIA", "VIARULE"):
                index += 1
            elif key == "MINCUTS":
                index += 2
            elif key == "HARDSPACING":
                pass
            elif key == "PROPERTY":
                index += 2
            else:
                raise ParseFault(f"unknown rule keyword {key}")
        self.rules[name] = layers
        self.rule_lines[name] = line
        if name == self.rule_name:
            self.settle_rules()

    def settle_rules(self):
        # Covered layers are those to which the named rule gives a spacing.
        rule = self.rules.get(self.rule_name)
        if rule is None:
            return
        for layer, entry in rule.items():
            if "SPACING" in entry:
                self.covered[layer] = entry["SPACING"]

    def read_components(self, words, line):
        name, master = words[1], words[2]
        index = 3
        place = None
        while index < len(words):
            if words[index] != "+":
                raise ParseFault(f"unread word {words[index]}")
            key = words[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER"):
                values, index = read_numbers(words, index, 1)
                place = (values[0], values[1], words[index])
                if words[index] not in ORIENTS:
                    raise ParseFault(f"unknown orientation {words[index]}")
                index += 1
            elif key == "UNPLACED":
                pass
            elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT"):
                index += 1
            elif key == "REGION":
                index += 1
            elif key == "PROPERTY":
                index += 2
            elif key == "HALO":
                index += 5 if words[index] == "SOFT" else 4
            elif key == "ROUTEHALO":
                index += 3
            else:
                raise ParseFault(f"unknown component keyword {key}")
        if master not in self.lef.macros:
            raise ParseFault(f"master {master} of {name} is in none of the LEF files")
        self.components.append((name, master, place, line))

    def read_pins(self, words, line):
        name = words[1]
        net = name
        index = 2
        ports = []
        shapes = []
        place = None
        while index < len(words):
            if words[index] != "+":
                raise ParseFault(f"unread word {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "NET":
                net = words[index]
                index += 1
            elif key in ("SPECIAL", "PORT"):
                if key == "PORT" and (shapes or place):
                    ports.append((shapes, place))
                    shapes, place = [], None
            elif key in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 1
            elif key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] != "(":
                    if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    else:
                        raise ParseFault(f"unknown pin layer keyword {words[index]}")
                values, index = read_numbers(words, index, 2)
                shapes.append((layer, normal(*values)))
            elif key == "POLYGON":
                layer = words[index]
                if layer in self.covered:
                    raise ParseFault(f"pin polygon on {layer} is not read")
                index += 1
                while index < len(words) and words[index] != "+":
                    index += 1
            elif key == "VIA":
                via = self.vias.get(words[index])
                if via is None:
                    raise ParseFault(f"unknown via {words[index]}")
                values, index = read_numbers(words, index + 1, 1)
                for layer, rects in via.shapes.items():
                    for rect in rects:
                        if rect is None and layer in self.covered:
                            raise ParseFault(f"via {via.name} has a polygon on {layer}")
                        if rect is not None:
                            shapes.append((layer, (rect[0] + values[0], rect[1] + values[1],
                                                   rect[2] + values[0], rect[3] + values[1])))
            elif key in ("PLACED", "FIXED", "COVER"):
                values, index = read_numbers(words, index, 1)
                if words[index] not in ORIENTS:
                    raise ParseFault(f"unknown orientation {words[index]}")
                place = (values[0], values[1], words[index])
                index += 1
            elif key.startswith("ANTENNA"):
                index += 1
                if index < len(words) and words[index] == "LAYER":
                    index += 2
            else:
                raise ParseFault(f"unknown pin keyword {key}")
        ports.append((shapes, place))
        for shapes, place in ports:
            if shapes and place is None:
                raise ParseFault(f"pin {name} has shapes but no location")
            for layer, rect in shapes:
                self.add(layer, turn_rect(place[2], rect, place[0], place[1]), net, "pin", line=line)

    def read_blockages(self, words, line):
        if words[1] == "PLACEMENT":
            return
        if words[1] != "LAYER":
            raise ParseFault(f"unknown blockage {words[1]}")
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "+":
                index += 3 if words[index + 1] in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK") else 2
            elif words[index] == "RECT":
                values, index = read_numbers(words, index + 1, 2)
                self.add(layer, normal(*values), f"BLOCKAGES line {line}", "blockage", line=line)
            elif words[index] == "POLYGON":
                if layer in self.covered:
                    raise ParseFault(f"blockage polygon on {layer} is not read")
                index += 1
                while index < len(words) and words[index] not in ("RECT", "POLYGON", "+"):
                    index += 1
            else:
                raise ParseFault(f"unread word {words[index]}")

    def read_fills(self, words, line):
        if words[1] == "VIA":
            raise ParseFault("via fill is not read")
        if words[1] != "LAYER":
            raise ParseFault(f"unknown fill {words[1]}")
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "+":
                index += 3 if words[index + 1] == "MASK" else 2
            elif words[index] == "RECT":
                values, index = read_numbers(words, index + 1, 2)
                self.add(layer, normal(*values), f"FILLS line {line}", "fill", line=line)
            else:
                raise ParseFault(f"fill {words[index]} is not read")

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------

    def read_specialnets(self, words, line):
        self.read_net(words, line, special=True)

    def read_nets(self, words, line):
        self.read_net(words, line, special=False)

    def read_net(self, words, line, special):
        name = words[1]
        index = 2
        connections = []
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            inner = words[index + 1:close]
            if len(inner) < 2 or (len(inner) > 2 and inner[2:] != ["+", "SYNTHESIZED"]):
                raise ParseFault(f"connection '{' '.join(inner)}'")
            connections.append((inner[0], inner[1]))
            index = close + 1
        rule = None
        use = None
        wiring = []
        while index < len(words):
            if words[index] != "+":
                raise ParseFault(f"unread word {words[index]}")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and key == "SHIELD"):
                if key == "SHIELD":
                    index += 1
                start = index
                index = skip_wiring(words, index, special)
                wiring.append((start, index))
            elif key == "NONDEFAULTRULE":
                rule = words[index]
                index += 1
            elif key == "USE":
                use = words[index]
                index += 1
            elif key in ("SOURCE", "WEIGHT", "XTALK", "ESTCAP", "FREQUENCY", "ORIGINAL", "PATTERN",
                         "VOLTAGE", "SHIELDNET"):
                index += 1
            elif key == "FIXEDBUMP":
                pass
            elif key == "PROPERTY":
                index += 2
            elif special and key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                values, index = read_numbers(words, index, 2)
                self.add(layer, normal(*values), name, "supply wire", line=line)
            elif special and key == "POLYGON":
                layer = words[index]
                if layer in self.covered:
                    raise ParseFault(f"supply polygon on {layer} is not read")
                index += 1
                while index < len(words) and words[index] != "+":
                    index += 1
            elif special and key == "VIA":
                via = self.find_via(words[index])
                index += 1
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    values, index = read_numbers(words, index, 1)
                    self.add_via(via, orient, values[0], values[1], name, "supply via", None, line)
            else:
                raise ParseFault(f"unknown net keyword {key}")

        for instance, pin in connections:
            if instance == "*":
                self.wild_nets[pin] = name
            elif instance != "PIN":
                self.pin_nets[(instance, pin)] = name

        if rule is not None and rule not in self.rules:
            raise ParseFault(f"rule {rule} is not in NONDEFAULTRULES")
        clock = rule == self.rule_name
        if clock:
            self.clock_nets[name] = line
        elif use == "CLOCK" and not special:
            self.unruled.append(name)
        for start, end in wiring:
            if special:
                self.read_special_wiring(words, start, end, name, line)
            else:
                self.read_regular_wiring(words, start, end, name, self.rules.get(rule), clock, line)

    def find_via(self, name):
        via = self.vias.get(name)
        if via is None:
            raise ParseFault(f"unknown via {name}")
        if not via.metals:
            metals = [layer for layer in via.shapes
                      if self.lef.layers.get(layer, {}).get("type") == "ROUTING"]
            unknown = [layer for layer in via.shapes if layer not in self.lef.layers]
            if unknown:
                raise ParseFault(f"via {name} has the unknown layer {unknown[0]}")
            if len(metals) != 2:
                raise ParseFault(f"via {name} joins {len(metals)} routing layers")
            via.metals = metals
        return via

    def add_via(self, via, orient, x, y, owner, kind, clock, line):
        for layer in via.metals:
            if layer not in self.covered:
                continue
            for rect in via.shapes[layer]:
                if rect is None:
                    raise ParseFault(f"via {via.name} has a polygon on {layer}")
                self.add(layer, turn_rect(orient, rect, x, y), owner, kind, clock, line)

    def next_layer(self, via, layer):
        if layer not in via.metals:
            raise ParseFault(f"via {via.name} does not land on {layer}")
        return via.metals[1] if via.metals[0] == layer else via.metals[0]

    def read_regular_wiring(self, words, index, end, name, rule, clock, line):
        while index < end:
            layer = words[index]
            index += 1
            sizes = rule
            taper = rule is None
            if words[index] == "TAPER":
                sizes = None
                taper = True
                index += 1
            elif words[index] == "TAPERRULE":
                sizes = self.rules.get(words[index + 1])
                if sizes is None:
                    raise ParseFault(f"unknown taper rule {words[index + 1]}")
                taper = True
                index += 2
            if words[index] == "STYLE":
                raise ParseFault("STYLE wiring is not read")

            def wire_size(layer, sizes=sizes):
                # Width from the rule or the layer, ends extended by half of it
                width = self.layer_width(layer, line)
                entry = sizes.get(layer) if sizes is not None else None
                if entry is not None:
                    width = entry["WIDTH"]
                return width, entry["WIREEXT"] if entry is not None and "WIREEXT" in entry else width // 2

            shape_class = None if not clock else ("taper" if taper else "rule")
            index = self.read_points(words, index, end, layer, wire_size, name, shape_class, line,
                                     special=False)
            if index < end and words[index] == "NEW":
                index += 1

    def read_special_wiring(self, words, index, end, name, line):
        while index < end:
            layer = words[index]
            self.layer_width(layer, line)
            width = int(words[index + 1])
            index += 2
            while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "STYLE":
                    raise ParseFault("STYLE wiring is not read")
                index += 3

            # Special wires end flush with their points, as the flow's DEF
            # reader draws them.
            def wire_size(layer, width=width):
                return width, 0

            index = self.read_points(words, index, end, layer, wire_size, name, None, line, special=True)
            if index < end and words[index] == "NEW":
                index += 1

    def read_points(self, words, index, end, layer, wire_size, name, shape_class, line, special):
        previous = None
        width, extension = wire_size(layer)
        previous_ext = extension
        wire_kind = "supply wire" if special else "wire"
        via_kind = "supply via" if special else "via"
        covered = layer in self.covered
        while index < end and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                    raise ParseFault(f"point '( {' '.join(values)} )'")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point_ext = int(values[2]) if len(values) == 3 else extension
                if previous is not None and covered:
                    rect = segment_rect(previous, (x, y), width, previous_ext, point_ext)
                    self.add(layer, rect, name, wire_kind, shape_class, line)
                previous = (x, y)
                previous_ext = point_ext
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise ParseFault("RECT without a point before it")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                if covered:
                    rect = normal(previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)
                    self.add(layer, rect, name, "patch", shape_class, line)
                index += 7
            elif word == "VIRTUAL":
                # A gap: the next wire starts at the virtual point.
                values, index = read_numbers(words, index + 1, 1)
                previous = (values[0], values[1])
                previous_ext = extension
            else:
                if word not in self.vias:
                    raise ParseFault(f"unread word {word}, which is no via")
                via = self.find_via(word)
                if previous is None:
                    raise ParseFault(f"via {word} without a point before it")
                index += 1
                orient = "N"
                if index < end and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if special and index < end and words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise ParseFault(f"via array '{' '.join(words[index:index + 7])}'")
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.add_via(via, orient, previous[0] + column * step_x, previous[1] + row * step_y,
                                     name, via_kind, shape_class, line)
                layer = self.next_layer(via, layer)
                covered = layer in self.covered
                width, extension = wire_size(layer)
                previous_ext = extension
        return index

    # ------------------------------------------------------------------------
    # Cell and macro shapes
    # ------------------------------------------------------------------------

    def place_components(self):
        # Obstructions count as neighbours, because the router holds a rule's
        # spacing to them as to another net. Each belongs to its instance alone.
        unread = set()
        for name, master_name, place, line in self.components:
            master = self.lef.macros[master_name]
            layers = [layer for layer, _ in master.obstructions if layer in self.covered] + \
                [layer for shapes in master.pins.values() for layer, _ in shapes if layer in self.covered]
            if any(layer in self.covered or layer.startswith("via ") for layer in master.polygons):
                if master_name not in unread:
                    self.fault(line, f"{master_name} has a polygon or via that may reach a checked layer")
                unread.add(master_name)
                continue
            if not layers:
                continue
            if place is None:
                self.fault(line, f"{name} has shapes on {layers[0]} but is not placed")
                continue
            width, height = master.size
            x, y, orient = place
            ox, oy = master.origin
            for pin, shapes in master.pins.items():
                owner = self.pin_nets.get((name, pin)) or self.wild_nets.get(pin) or f"{name}/{pin}"
                for layer, rect in shapes:
                    rect = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                    self.add(layer, place_rect(orient, rect, width, height, x, y), owner, "cell pin", line=line)
            for layer, rect in master.obstructions:
                rect = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                self.add(layer, place_rect(orient, rect, width, height, x, y), f"{name}/OBS",
                         "obstruction", line=line)


def read_numbers(words, index, count):
    # Points of '( x y )', returned flat
    values = []
    for _ in range(count):
        if words[index] != "(" or words[index + 3] != ")":
            raise ParseFault(f"point expected at '{' '.join(words[index:index + 4])}'")
        values.extend((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return values, index


def skip_wiring(words, index, special):
    # A wiring statement ends at the next '+' that is no SHAPE, STYLE or MASK.
    while index < len(words):
        if words[index] == "+" and not (special and words[index + 1] in ("SHAPE", "STYLE", "MASK")):
            return index
        index += 1
    return index


# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------

def measure(layout, radius):
    # Tapered shapes are held to the rule like the rest and counted apart, so
    # that a taper which breaks the rule is seen.
    results = {}
    for layer, spacing in layout.covered.items():
        shapes = layout.shapes.get(layer, [])
        buckets = defaultdict(list)
        for number, (rect, *_) in enumerate(shapes):
            for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    buckets[(bx, by)].append(number)
        reach = radius * radius
        checked = []
        for number, (rect, owner, kind, clock, line) in enumerate(shapes):
            if clock is None:
                continue
            best = None
            seen = set()
            for bx in range((rect[0] - radius) // BUCKET, (rect[2] + radius) // BUCKET + 1):
                for by in range((rect[1] - radius) // BUCKET, (rect[3] + radius) // BUCKET + 1):
                    for other in buckets.get((bx, by), ()):
                        if other in seen:
                            continue
                        seen.add(other)
                        neighbour = shapes[other]
                        if neighbour[1] == owner:
                            continue
                        distance = gap(rect, neighbour[0])
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, other)
            checked.append((rect, owner, kind, clock, line, best))
        neighbours = Counter({"cell pin": 0, "obstruction": 0})
        neighbours.update("clock " + kind if owner in layout.clock_nets else kind
                          for _, owner, kind, _, _ in shapes)
        results[layer] = (spacing, checked, neighbours, shapes)
    return results


def um(value, units, places=3):
    return f"{value / units:.{places}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--rule", default="kcf_clock", help="non-default rule of the clock nets")
    parser.add_argument("--radius", type=float, default=0.2, help="search radius in um")
    arguments = parser.parse_args()
    prefix = "kcf clock spacing:"

    # ------------------------------------------------------------------------
    # Read
    # ------------------------------------------------------------------------

    try:
        units = read_def_units(arguments.def_file)
        lef = Lef(units)
        for path in arguments.lef_files:
            lef.read(path)
        layout = Layout(lef)
        layout.read(arguments.def_file, arguments.rule)
    except (OSError, ParseFault, IndexError, ValueError, KeyError) as error:
        print(f"{prefix} FAIL, the layout could not be read: {error}")
        return 1

    faults = list(layout.faults)
    if arguments.rule not in layout.rules:
        faults.append(f"NONDEFAULTRULES has no rule {arguments.rule}")
    elif not layout.covered:
        faults.append(f"rule {arguments.rule} gives no spacing on any layer")
    if not layout.clock_nets:
        faults.append(f"no net carries rule {arguments.rule}")
    if faults:
        for fault in faults[:FAULT_LINES]:
            print(f"{prefix} {fault}")
        if len(faults) > FAULT_LINES:
            print(f"{prefix} ... and {len(faults) - FAULT_LINES} more")
        print(f"{prefix} FAIL, {len(faults)} statements or sections could not be read or are missing")
        return 1

    rule_line = layout.rule_lines[arguments.rule]
    spacings = ", ".join(f"{layer} {um(value, units)} um" for layer, value in layout.covered.items())
    print(f"{prefix} rule {arguments.rule} from NONDEFAULTRULES of {arguments.def_file} "
          f"(statement at line {rule_line}): spacing {spacings}")
    print(f"{prefix} {len(layout.clock_nets)} nets carry the rule, {len(layout.unruled)} clock nets lack it, "
          f"{sum(layout.statements.values())} DEF statements read")
    for name in layout.unruled[:WORST]:
        print(f"{prefix}   clock net without the rule: {name}")

    # ------------------------------------------------------------------------
    # Measure
    # ------------------------------------------------------------------------

    radius = round(arguments.radius * units)
    results = measure(layout, radius)
    offenders = []
    total = 0
    print(f"{prefix} {'layer':<6}{'rule_um':>9}{'shapes':>8}{'wires':>7}{'patches':>9}{'vias':>6}"
          f"{'taper':>7}{'least_um':>10}{'least_rule_um':>15}{'below':>7}")
    for layer, (spacing, checked, neighbours, shapes) in results.items():
        kinds = Counter(kind for _, _, kind, _, _, _ in checked)
        tapers = sum(1 for item in checked if item[3] == "taper")
        least = [item[5][0] for item in checked if item[5] is not None]
        least_rule = [item[5][0] for item in checked if item[5] is not None and item[3] == "rule"]
        below = [item for item in checked if item[5] is not None and item[5][0] < spacing * spacing]
        total += len(checked)
        for item in below:
            offenders.append((layer, spacing, item, shapes[item[5][1]]))
        text_least = um(min(least) ** 0.5, units, 4) if least else "none"
        text_rule = um(min(least_rule) ** 0.5, units, 4) if least_rule else "none"
        print(f"{prefix} {layer:<6}{um(spacing, units):>9}{len(checked):>8}{kinds['wire']:>7}"
              f"{kinds['patch']:>9}{kinds['via']:>6}{tapers:>7}{text_least:>10}{text_rule:>15}{len(below):>7}")
        others = ", ".join(f"{count} {kind}" for kind, count in sorted(neighbours.items()))
        print(f"{prefix} {layer} shapes by kind: {others}")

    if total == 0:
        print(f"{prefix} FAIL, no shape of a net with rule {arguments.rule} lies on {', '.join(layout.covered)}")
        return 1

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    if not offenders and not layout.unruled:
        print(f"{prefix} PASS, {total} shapes within {arguments.radius:g} um searched, none below the rule")
        return 0
    if not offenders:
        print(f"{prefix} FAIL, {len(layout.unruled)} nets of USE CLOCK are routed without rule {arguments.rule}")
        return 1

    classes = Counter((layer, item[3], item[2], neighbour[2]) for layer, _, item, neighbour in offenders)
    for (layer, shape_class, kind, neighbour_kind), count in sorted(classes.items()):
        print(f"{prefix} below on {layer}: {count} {shape_class} {kind} shapes, nearest to {neighbour_kind} shapes")
    offenders.sort(key=lambda entry: entry[2][5][0])
    print(f"{prefix} worst {min(WORST, len(offenders))} of {len(offenders)}:")
    for layer, spacing, (rect, owner, kind, shape_class, line, best), neighbour in offenders[:WORST]:
        location = f"({um(rect[0], units)} {um(rect[1], units)}) ({um(rect[2], units)} {um(rect[3], units)})"
        other = neighbour[0]
        near = f"({um(other[0], units)} {um(other[1], units)}) ({um(other[2], units)} {um(other[3], units)})"
        print(f"{prefix}   {owner} (net at line {line}) {layer} {shape_class} {kind} {location}: "
              f"{um(best[0] ** 0.5, units, 4)} um < {um(spacing, units)} um to {neighbour[1]} {neighbour[2]} {near}")
    print(f"{prefix} FAIL, {len(offenders)} of {total} shapes are closer than the rule's spacing to another net"
          f"{f', {len(layout.unruled)} clock nets lack the rule' if layout.unruled else ''}")
    return 1


def read_def_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith(("COMPONENTS", "NETS")):
                break
    raise ParseFault(f"{path} has no UNITS DISTANCE MICRONS")


if __name__ == "__main__":
    sys.exit(main())
