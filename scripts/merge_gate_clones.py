#!/usr/bin/env python3
# ============================================================================
# merge_gate_clones.py : netlist copy with the unit gate clones merged
# ============================================================================

import gzip
import re
import sys

GATE = re.compile(r"^ICG")
CLONE = re.compile(r"^(.*u_icg)_clone\d+$")
CLOCK_CELL = re.compile(r"^(BUF|HB)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    return name.replace("\\", "").strip()


def read_functions(libraries):
    """Boolean function of each combinational cell output, from Liberty."""
    functions = {}
    cell = None
    pin = None
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and not GATE.match(cell):
                    expression = match.group(1)
                    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    functions[(cell, pin)] = (compile(python.strip(), cell, "eval"), inputs)
    if not functions:
        sys.exit("kcf clones: no cell function read from the libraries")
    return functions


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_gate_clones.py NETLIST OUT LIBERTY...")
    text = open(sys.argv[1]).read()

    cells = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[clean(name)] = (master, dict(PIN.findall(body)))
        spans[clean(name)] = match.span()

    drivers = {}
    for name, (master, pins) in cells.items():
        if CLOCK_CELL.match(master) and "Y" in pins:
            drivers[pins["Y"]] = name

    def from_clock_port(net):
        for _ in range(64):
            if clean(net) == "clk":
                return True
            driver = drivers.get(net)
            if driver is None:
                return False
            net = cells[driver][1].get("A", "")
        return False

    functions = read_functions(sys.argv[3:])
    outputs = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if (master, pin) in functions:
                outputs[net] = (name, pin)

    # The repair also copies and remaps the gates of an enable, so two enable
    # nets are compared as functions of the nets where their cones end:
    # ports, register outputs, or nets deeper than the cones go.
    def cone(net, depth, leaves, nodes):
        if net in nodes or net in leaves:
            return
        if depth == 0 or net not in outputs:
            leaves.add(net)
            return
        cell, pin = outputs[net]
        master, pins = cells[cell]
        if (master, pin) not in functions or not set(functions[(master, pin)][1]) <= pins.keys():
            leaves.add(net)
            return
        nodes[net] = (functions[(master, pin)], pins)
        for input_pin, input_net in pins.items():
            if input_pin != pin and input_pin in functions[(master, pin)][1]:
                cone(input_net, depth - 1, leaves, nodes)

    def value(net, nodes, assignment):
        if net in assignment:
            return assignment[net]
        expression, inputs = nodes[net][0]
        pins = nodes[net][1]
        result = eval(expression, {}, {name: value(pins[name], nodes, assignment) for name in inputs})
        assignment[net] = result
        return result

    def equal(first, second):
        if first == second:
            return True
        leaves = set()
        nodes = {}
        cone(first, 12, leaves, nodes)
        cone(second, 12, leaves, nodes)
        if len(leaves) > 16:
            return False
        order = sorted(leaves)
        for code in range(1 << len(order)):
            assignment = {net: bool(code >> index & 1) for index, net in enumerate(order)}
            if value(first, nodes, dict(assignment)) != value(second, nodes, dict(assignment)):
                return False
        return True

    # Each clone must equal its gate in every input but the clock, and be
    # clocked from the clock port through buffers alone, as its gate is.
    faults = []
    merged = {}
    removed = []
    gates = set()
    for name, (master, pins) in cells.items():
        match = CLONE.match(name)
        if not match or not GATE.match(master):
            continue
        gate = match.group(1)
        if gate not in cells:
            faults.append(f"{name} has no gate {gate}")
            continue
        gate_pins = cells[gate][1]
        for pin in ("ENA", "SE"):
            if not equal(pins.get(pin, ""), gate_pins.get(pin, "")):
                faults.append(f"{name} takes {pin} from {pins.get(pin)}, its gate from {gate_pins.get(pin)}")
        for cell, cell_pins in ((name, pins), (gate, gate_pins)):
            if not from_clock_port(cell_pins.get("CLK", "")):
                faults.append(f"{cell} is not clocked from clk through buffers alone")
        merged[pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(name)
        gates.add(gate)
    if faults:
        for fault in faults[:20]:
            print(f"kcf clones: {fault}")
        sys.exit(f"kcf clones: {len(faults)} faults")
    if not removed:
        sys.exit("kcf clones: no clone of a unit gate in the netlist")

    # The clones go, and their loads take the gate's own output.
    for name in sorted(removed, key=lambda n: spans[n][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + text[end:]

    def relink(match):
        pin, net = match.groups()
        return f".{pin}({merged[net]})" if net in merged else match.group(0)

    text = PIN.sub(relink, text)
    open(sys.argv[2], "w").write(text)
    print(f"kcf clones: {len(removed)} clones of {len(gates)} unit gates merged, "
          f"each with its gate's enable and test enable, all clocked from clk")


if __name__ == "__main__":
    main()
