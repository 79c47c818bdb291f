#!/usr/bin/env python3
# ============================================================================
# eco_reference.py : release netlist with the changed cones spliced in
# ============================================================================

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.S | re.X)

LIBERTY_GROUP = re.compile(r"\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(([^)]*)\)\s*\{")
LIBERTY_DIRECTION = re.compile(r"\s*direction\s*:\s*(\w+)")
LIBERTY_FUNCTION = re.compile(r"\s*(state_)?function\s*:\s*\"([^\"]*)\"")
LIBERTY_GATE = re.compile(r"\s*clock_gating_integrated_cell\s*:")


class Refusal(Exception):
    pass


PLAIN = re.compile(r"[A-Za-z_][\w$]*")


def base_name(instance):
    """Register name without the kind that synthesis appends after '$'."""
    return instance.lstrip("\\").split("$", 1)[0]


def escaped(name):
    return name if PLAIN.fullmatch(name) else "\\" + name


def net_text(net):
    return net + " " if net.startswith("\\") else net


def is_constant(net):
    return net[0].isdigit()


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def tie_value(self):
        """The constant of a cell with no inputs, or None."""
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        values = {self.functions.get(pin) for pin in self.outputs()}
        if inputs or len(values) != 1 or values.pop() not in ("0", "1"):
            return None
        return self.functions[self.outputs()[0]]


def read_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        with opener(path, "rt") as text:
            for line in text:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, argument = group.groups()
                    argument = argument.replace('"', "").strip()
                    if kind == "cell":
                        cell = cells.setdefault(argument.strip(), Cell(argument.strip()))
                        cell_depth = depth
                    elif cell and kind in ("pin", "bus"):
                        pin = argument.strip().split("[", 1)[0]
                        cell.directions.setdefault(pin, "input")
                    elif cell and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                    elif cell and kind == "memory":
                        cell.sequential = True
                        cell.macro = True
                elif cell and pin:
                    direction = LIBERTY_DIRECTION.match(line)
                    if direction:
                        cell.directions[pin] = direction.group(1)
                    function = LIBERTY_FUNCTION.match(line)
                    if function:
                        cell.functions[pin] = function.group(2).strip()
                if cell and LIBERTY_GATE.match(line):
                    cell.clock_gate = True
                    cell.sequential = True
                depth += line.count("{") - line.count("}")
                if cell and depth <= cell_depth:
                    cell = None
                    pin = None
    for cell in cells.values():
        for pin in list(cell.directions):
            if cell.directions[pin] not in ("input", "output", "inout"):
                del cell.directions[pin]
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, master, name, pins, span, written=None):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span
        self.written = written or net_text(name)


class Netlist:
    """One flat module of cell instances with named pins."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.port_order = []
        self.wires = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def parse(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise Refusal(f"{self.path}: cannot read '{match.group(kind)}' at offset {match.start()}")
            value = match.group(kind)
            if kind == "escaped":
                value = escaped(value[1:])
            tokens.append((kind, value, match.start(), match.end()))
        position = 0
        modules = 0

        def expect(symbol):
            nonlocal position
            if tokens[position][1] != symbol:
                raise Refusal(f"{self.path}: '{symbol}' expected near offset {tokens[position][2]}")
            position += 1

        def read_range():
            nonlocal position
            if tokens[position][1] != "[":
                return None
            high = int(tokens[position + 1][1])
            low = int(tokens[position + 3][1])
            position += 5
            return high, low

        def read_net():
            nonlocal position
            kind, value, _, _ = tokens[position]
            position += 1
            if kind == "constant":
                return value
            if tokens[position][1] == "[":
                value = f"{value}[{int(tokens[position + 1][1])}]"
                position += 3
            return value

        def read_expression():
            nonlocal position
            if tokens[position][1] == ")":
                return []
            if tokens[position][1] != "{":
                return [read_net()]
            position += 1
            nets = []
            while tokens[position][1] != "}":
                nets.append(read_net())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return nets

        def declared(bits, name):
            if bits is None:
                return [name]
            high, low = bits
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        while position < len(tokens):
            kind, value, start, _ = tokens[position]
            if value == "module":
                modules += 1
                if modules > 1:
                    raise Refusal(f"{self.path}: more than one module; the netlist must be flat")
                self.module = tokens[position + 1][1]
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif value == "endmodule":
                self.end = start
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                bits = read_range()
                while True:
                    name = tokens[position][1]
                    position += 1
                    nets = declared(bits, name)
                    if value == "wire":
                        self.wires[name] = nets
                    else:
                        self.port_order.append(name)
                        for net in nets:
                            self.ports[net] = value
                    if tokens[position][1] == ";":
                        position += 1
                        break
                    expect(",")
            elif value == "assign":
                position += 1
                target = read_net()
                expect("=")
                source = read_net()
                expect(";")
                self.assigns.append((target, source, start, tokens[position - 1][3]))
            elif kind in ("name", "escaped"):
                master = value
                position += 1
                if tokens[position][1] == "#":
                    raise Refusal(f"{self.path}: parameters on instance of {master} are not read")
                name = tokens[position][1]
                written = self.text[tokens[position][2]:tokens[position][3]] + " " * (tokens[position][0] == "escaped")
                position += 1
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    pins[pin] = read_expression()
                    expect(")")
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise Refusal(f"{self.path}: instance {name} appears twice")
                self.instances[name] = Instance(master, name, pins, (start, tokens[position - 1][3]), written)
            else:
                raise Refusal(f"{self.path}: cannot read '{value}' at offset {start}")
        if not hasattr(self, "end"):
            raise Refusal(f"{self.path}: no endmodule")
        self.used_nets = {net for instance in self.instances.values() for nets in instance.pins.values()
                          for net in nets}
        self.used_nets.update(net for assign in self.assigns for net in assign[:2])

    def connect(self, cells):
        """Driver and loads of every net, from the pin directions of the libraries."""
        self.driver = {}
        self.loads = {}
        for net, direction in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", net, 0)
            else:
                self.loads.setdefault(net, []).append(("port", net, 0))
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise Refusal(f"{self.path}: no library holds cell {instance.master} ({instance.name})")
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise Refusal(f"{self.path}: cell {instance.master} has no pin {pin} ({instance.name})")
                for index, net in enumerate(nets):
                    if is_constant(net):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise Refusal(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (instance.name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin, index))
        for target, source, _, _ in self.assigns:
            self.driver[target] = ("assign", target, 0)
            if not is_constant(source):
                self.loads.setdefault(source, []).append(("assign", target, 0))

    def names(self):
        used = set(self.instances) | set(self.wires) | set(self.port_order)
        for nets in self.wires.values():
            used.update(nets)
        return used


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

class Splice:
    def __init__(self, release, new, cells, renames):
        self.release = release
        self.new = new
        self.cells = cells
        self.renames = renames
        self.taken = release.names()
        self.release_registers = self.registers(release)
        self.new_registers = self.registers(new)
        self.release_ties = {}
        for instance in release.instances.values():
            value = cells[instance.master].tie_value()
            if value is None:
                continue
            for pin in cells[instance.master].outputs():
                if instance.pins.get(pin):
                    self.release_ties.setdefault(value, instance.pins[pin][0])
        self.net_map = {}
        self.copies = {}
        self.added_registers = {}
        self.rewired = set()
        self.removed = set()
        self.new_wires = []
        self.new_assigns = []

    def reference_name(self, instance_name):
        name = base_name(instance_name)
        return self.renames.get(name, name)

    def registers(self, netlist):
        """Sequential cells with a name that both syntheses keep, by that name."""
        found = {}
        for instance in netlist.instances.values():
            cell = self.cells[instance.master]
            if not cell.sequential or self.synthesis_gate(instance):
                continue
            name = self.reference_name(instance.name) if netlist is self.new else base_name(instance.name)
            if name in found:
                raise Refusal(f"{netlist.path}: {found[name]} and {instance.name} share the name {name}")
            found[name] = instance.name
        return found

    def synthesis_gate(self, instance):
        # Clock gates that synthesis inferred carry a name of its own and not
        # of the RTL, so they are taken as logic of the cone that they clock.
        return self.cells[instance.master].clock_gate and "$" in instance.name

    def in_cone(self, netlist, driver):
        if driver[0] == "port":
            return False
        if driver[0] == "assign":
            raise Refusal(f"{netlist.path}: net {driver[1]} is driven by an assign, which cones do not take")
        instance = netlist.instances[driver[0]]
        cell = self.cells[instance.master]
        if cell.tie_value() is not None:
            return False
        return not cell.sequential or self.synthesis_gate(instance)

    def cone(self, netlist, nets):
        """Cells behind the nets, up to registers, macros, ports and ties."""
        cells = set()
        boundary = set()
        stack = [net for net in nets if not is_constant(net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or not self.in_cone(netlist, driver):
                boundary.add(net)
                continue
            cells.add(driver[0])
            instance = netlist.instances[driver[0]]
            cell = self.cells[instance.master]
            for pin, pin_nets in instance.pins.items():
                if cell.directions[pin] != "output":
                    stack.extend(pin_net for pin_net in pin_nets if not is_constant(pin_net))
        return cells, boundary

    def fresh(self, stem):
        stem = "eco_" + re.sub(r"[^\w$]+", "_", stem).strip("_")
        name = stem
        count = 0
        while name in self.taken:
            count += 1
            name = f"{stem}_{count}"
        self.taken.add(name)
        return name

    def fresh_net(self, stem):
        name = self.fresh(stem)
        self.new_wires.append(name)
        return name

    # ------------------------------------------------------------------------
    # Boundary match
    # ------------------------------------------------------------------------

    def match(self, net, endpoint):
        """The release net that stands for a boundary net of the new cone."""
        if net in self.net_map:
            return self.net_map[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise Refusal(f"{endpoint}: the new cone reads net {net}, which nothing drives")
        if driver[0] == "port":
            if self.release.ports.get(net) != "input":
                raise Refusal(f"{endpoint}: the new cone reads input {net}, which the release netlist lacks")
            return net
        instance = self.new.instances[driver[0]]
        cell = self.cells[instance.master]
        value = cell.tie_value()
        if value is not None:
            if value not in self.release_ties:
                raise Refusal(f"{endpoint}: the new cone reads a tie to {value}, which the release netlist lacks")
            return self.release_ties[value]
        name = self.reference_name(instance.name)
        kind = "macro" if cell.macro else "clock gate" if cell.clock_gate else "register"
        if name in self.added_registers:
            target = self.added_registers[name]
        elif name in self.release_registers:
            target = self.release.instances[self.release_registers[name]]
        else:
            raise Refusal(f"{endpoint}: the new cone reads {kind} {name} (pin {driver[1]}), "
                          f"which the release netlist lacks")
        if driver[1] not in self.cells[target.master].outputs():
            raise Refusal(f"{endpoint}: {kind} {name} has no output {driver[1]} in the release netlist "
                          f"({target.master})")
        width = len(instance.pins[driver[1]])
        nets = target.pins.get(driver[1], [])
        if not nets:
            nets = [self.fresh_net(f"{name}_{driver[1]}_{index}") for index in range(width)]
            target.pins[driver[1]] = nets
            if target.span is not None:
                self.rewired.add(target.name)
        if len(nets) != width:
            raise Refusal(f"{endpoint}: pin {driver[1]} of {name} is {len(nets)} bits wide in the release "
                          f"netlist and {width} in the new one")
        return nets[driver[2]]

    # ------------------------------------------------------------------------
    # Copy of the new cone
    # ------------------------------------------------------------------------

    def copy_cone(self, endpoint, nets):
        cone_cells, boundary = self.cone(self.new, nets)
        for net in sorted(boundary):
            self.net_map[net] = self.match(net, endpoint)
        for name in sorted(cone_cells):
            if name in self.copies:
                continue
            instance = self.new.instances[name]
            cell = self.cells[instance.master]
            for pin in cell.outputs():
                for net in instance.pins.get(pin, []):
                    if not is_constant(net) and net not in self.net_map:
                        self.net_map[net] = self.fresh_net(net)
            self.copies[name] = self.fresh(name)
        return cone_cells

    def mapped(self, net):
        return net if is_constant(net) else self.net_map[net]

    # ------------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------------

    def register_endpoint(self, name):
        reference = self.renames.get(name, name)
        new_name = self.new_registers.get(reference)
        if new_name is None:
            raise Refusal(f"register {name}: not found in the new netlist {self.new.path}")
        new_instance = self.new.instances[new_name]
        cell = self.cells[new_instance.master]
        inputs = {pin: nets for pin, nets in new_instance.pins.items() if cell.directions[pin] != "output"}

        if reference in self.release_registers:
            target = self.release.instances[self.release_registers[reference]]
            target_cell = self.cells[target.master]
            target_inputs = {pin for pin in target.pins if target_cell.directions[pin] != "output"}
            if target_inputs != set(inputs):
                raise Refusal(f"register {name}: inputs {sorted(target_inputs)} in the release netlist "
                              f"and {sorted(inputs)} in the new one")
            old_nets = [net for pin in target_inputs for net in target.pins[pin]]
            old_cells, _ = self.cone(self.release, old_nets)
            return target, inputs, old_cells, ""

        instance_name = escaped(reference) if name in self.renames else new_name
        if instance_name in self.taken:
            raise Refusal(f"register {name}: the name {instance_name} is taken in the release netlist")
        self.taken.add(instance_name)
        pins = {}
        for pin, nets in new_instance.pins.items():
            if cell.directions[pin] == "output":
                pins[pin] = [self.fresh_net(f"{reference}_{pin}_{index}") for index in range(len(nets))]
        written = new_instance.written if instance_name == new_name else None
        target = Instance(new_instance.master, instance_name, pins, None, written)
        self.added_registers[reference] = target
        self.release.instances[instance_name] = target
        return target, inputs, set(), "added" if instance_name == new_name else f"added as {reference}"

    def port_endpoint(self, name):
        if self.new.ports.get(name) != "output":
            raise Refusal(f"port {name}: not an output of the new netlist {self.new.path}")
        if self.release.ports.get(name) != "output":
            raise Refusal(f"port {name}: not an output of the release netlist {self.release.path}")
        old_cells, _ = self.cone(self.release, [name])
        return old_cells

    def expand(self, endpoints):
        """A register bus or a port bus stands for each of its bits."""
        expanded = []
        for kind, name in endpoints:
            if kind == "register" and self.renames.get(name, name) not in self.new_registers:
                bits = sorted(register for register in self.new_registers if register.startswith(name + "["))
                expanded.extend((kind, bit, name) for bit in bits or [name])
            elif kind == "port" and name not in self.new.ports and name in self.new.port_order:
                expanded.extend((kind, net, name) for net in self.new.ports if net.startswith(name + "["))
            else:
                expanded.append((kind, name, name))
        return expanded

    def apply(self, endpoints):
        plans = []
        endpoints = self.expand(endpoints)

        # Every endpoint is found, and new registers are placed, before any
        # cone is copied, since a cone may read a register that another
        # endpoint adds.
        for kind, name, given in endpoints:
            if kind == "register":
                plans.append((kind, name, given) + self.register_endpoint(name))
            else:
                old_cells = self.port_endpoint(name)
                driven = self.in_cone(self.new, self.new.driver[name])
                if driven:
                    self.net_map[name] = name
                plans.append((kind, name, given, None, None, old_cells, "" if driven else "driven by an assign"))

        # Old drivers of the changed outputs keep their other loads
        for plan in plans:
            if plan[0] == "port":
                self.detach_port(plan[1])

        # New cones
        report = {}
        old_all = set()
        for kind, name, given, target, inputs, old_cells, status in plans:
            endpoint = f"{kind} {name}"
            if kind == "register":
                new_cells = self.copy_cone(endpoint, [net for nets in inputs.values() for net in nets])
                for pin, nets in inputs.items():
                    target.pins[pin] = [self.mapped(net) for net in nets]
                if target.span is not None:
                    self.rewired.add(target.name)
            elif self.net_map.get(name) == name:
                new_cells = self.copy_cone(endpoint, [name])
            else:
                new_cells = set()
                self.new_assigns.append((name, self.match(name, endpoint)))
            old_all |= old_cells
            entry = report.setdefault((kind, given), {"bits": 0, "status": set(), "new": set(), "old": set()})
            entry["bits"] += 1
            entry["new"] |= new_cells
            entry["old"] |= old_cells
            if status:
                entry["status"].add(status)

        self.build_copies()
        self.remove_dead(old_all)
        return report

    def detach_port(self, name):
        """Give the old driver of an output a net of its own for its other loads."""
        release = self.release
        detached = self.fresh_net(name)
        driver = release.driver.get(name)
        loads = [load for load in release.loads.get(name, []) if load[0] != "port"]
        for owner in ([driver] if driver else []) + loads:
            if owner[0] == "assign":
                raise Refusal(f"port {name}: an assign of the release netlist drives or reads it")
            if owner[0] == "port":
                continue
            instance = release.instances[owner[0]]
            instance.pins[owner[1]][owner[2]] = detached
            self.rewired.add(instance.name)

    def build_copies(self):
        for name, copy_name in self.copies.items():
            instance = self.new.instances[name]
            cell = self.cells[instance.master]
            pins = {}
            for pin, nets in instance.pins.items():
                if cell.directions[pin] != "output":
                    pins[pin] = [self.mapped(net) for net in nets]
                elif any(net in self.net_map for net in nets):
                    pins[pin] = [self.net_map.get(net) or self.fresh_net(f"{copy_name}_{pin}") for net in nets]
                else:
                    pins[pin] = []
            self.release.instances[copy_name] = Instance(instance.master, copy_name, pins, None)

    def remove_dead(self, candidates):
        """Cells of the old cones that drive nothing any more, repeatedly."""
        release = self.release
        undriven_before = {net for net in release.loads if net not in release.driver}
        release.connect(self.cells)
        for target, source in self.new_assigns:
            release.driver[target] = ("assign", target, 0)
            release.loads.setdefault(source, []).append(("assign", target, 0))
        undriven = {net for net in release.loads if net not in release.driver} - undriven_before
        if undriven:
            raise Refusal(f"the splice leaves nets without a driver: {', '.join(sorted(undriven)[:8])}")
        while True:
            dead = []
            for name in sorted(candidates - self.removed):
                instance = release.instances[name]
                outputs = [net for pin in self.cells[instance.master].outputs()
                           for net in instance.pins.get(pin, []) if not is_constant(net)]
                if not any(release.loads.get(net) for net in outputs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                for nets in release.instances[name].pins.values():
                    for net in nets:
                        if net in release.loads:
                            release.loads[net] = [load for load in release.loads[net] if load[0] != name]
                self.removed.add(name)
        self.rewired -= self.removed


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def instance_text(instance):
    lines = []
    for pin, nets in instance.pins.items():
        if not nets:
            lines.append(f"    .{pin}()")
        elif len(nets) == 1:
            lines.append(f"    .{pin}({net_text(nets[0])})")
        else:
            lines.append(f"    .{pin}({{ {', '.join(net_text(net) for net in nets)} }})")
    return f"  {instance.master} {instance.written} (\n" + ",\n".join(lines) + "\n  );\n"


def write(splice, path):
    release = splice.release
    text = release.text
    used = set()
    for name, instance in release.instances.items():
        if name in splice.removed:
            continue
        for nets in instance.pins.values():
            used.update(nets)
    for target, source in splice.new_assigns:
        used.update((target, source))
    for target, source, _, _ in release.assigns:
        used.update((target, source))

    edits = []
    dropped_wires = 0
    for match in re.finditer(r"^  wire (\\\S+ |[\w$]+);\n", text, re.M):
        name = match.group(1).strip()
        name = escaped(name[1:]) if name.startswith("\\") else name
        if name in release.used_nets and name not in used:
            edits.append((match.start(), match.end(), ""))
            dropped_wires += 1
    for name, instance in release.instances.items():
        if instance.span is None:
            continue
        start, end = instance.span
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end) + 1
        if name in splice.removed:
            edits.append((line_start, line_end, ""))
        elif name in splice.rewired:
            edits.append((line_start, line_end, instance_text(instance)))

    last_wire = max((match.end() for match in re.finditer(r"^  wire [^\n]*\n", text, re.M)), default=None)
    if last_wire is None:
        raise Refusal(f"{release.path}: no wire declaration to follow")
    added_wires = [net for net in splice.new_wires if net in used]
    wires = "".join(f"  wire {net_text(net)};\n" for net in added_wires)
    edits.append((last_wire, last_wire, wires))
    added = []
    for name, instance in release.instances.items():
        if instance.span is None and name not in splice.removed:
            added.append(instance_text(instance))
    for target, source in splice.new_assigns:
        added.append(f"  assign {net_text(target)} = {net_text(source)};\n")
    end_line = text.rfind("\n", 0, release.end) + 1
    edits.append((end_line, end_line, "".join(added)))

    edits.sort(key=lambda edit: (edit[0], edit[1]))
    pieces = []
    cursor = 0
    for start, end, replacement in edits:
        if start < cursor:
            raise Refusal("overlapping edits of the release text")
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    with open(path, "w") as output:
        output.write("".join(pieces))
    return len(added_wires), dropped_wires


# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

def read_list(path):
    entries = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                entries.append((number, line))
    return entries


def read_endpoints(path):
    endpoints = []
    for number, line in read_list(path):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("register", "port"):
            raise Refusal(f"{path}:{number}: expected 'register NAME' or 'port NAME'")
        endpoints.append((fields[0], fields[1]))
    if not endpoints:
        raise Refusal(f"{path}: no endpoint")
    return endpoints


def read_renames(path):
    renames = {}
    for number, line in read_list(path):
        fields = [field.strip() for field in line.split("=")]
        if len(fields) != 2 or not all(fields):
            raise Refusal(f"{path}:{number}: expected 'NEW_NAME = REFERENCE_NAME'")
        renames[fields[0]] = fields[1]
    return renames


def main():
    parser = argparse.ArgumentParser(
        description="Release netlist in which the fan-in cone of each endpoint is taken from a new netlist.")
    parser.add_argument("release", help="synthesized netlist of the release")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--endpoints", required=True,
                        help="lines 'register NAME' (also a macro or a clock gate of the RTL) or 'port NAME'")
    parser.add_argument("--rename", help="lines 'NEW_NAME = REFERENCE_NAME' for added registers")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("-o", "--output", required=True, help="netlist written")
    arguments = parser.parse_args()

    try:
        endpoints = read_endpoints(arguments.endpoints)
        renames = read_renames(arguments.rename) if arguments.rename else {}
        cells = read_libraries(arguments.lib)
        release = Netlist(arguments.release)
        new = Netlist(arguments.new)
        if release.module != new.module:
            raise Refusal(f"the netlists have the tops {release.module} and {new.module}")
        release.connect(cells)
        new.connect(cells)
        release_count = len(release.instances)

        splice = Splice(release, new, cells, renames)
        report = splice.apply(endpoints)
        added_wires, dropped_wires = write(splice, arguments.output)
    except Refusal as refusal:
        sys.exit(f"eco reference: {refusal}")

    for (kind, name), entry in report.items():
        bits = f", {entry['bits']} bits" if entry["bits"] > 1 else ""
        status = "".join(f", {status}" for status in sorted(entry["status"]))
        removed = len(entry["old"] & splice.removed)
        print(f"eco reference: {kind} {name}{bits}{status}: new cone {len(entry['new'])} cells, "
              f"old cone {len(entry['old'])} cells, removed {removed}")
    added = len(splice.copies) + len(splice.added_registers)
    unchanged = release_count - len(splice.removed) - len(splice.rewired)
    print(f"eco reference: cells added {added} (registers {len(splice.added_registers)}), "
          f"removed {len(splice.removed)}, rewired {len(splice.rewired)}, "
          f"release cells unchanged {unchanged} of {release_count}")
    print(f"eco reference: nets added {added_wires}, removed {dropped_wires}; written to {arguments.output}")


if __name__ == "__main__":
    main()
