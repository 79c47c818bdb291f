#!/usr/bin/env python3
# ============================================================================
# cell_models.py : zero-delay cell models from the Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys

CELL = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
GROUP = re.compile(r"\b(pin|ff|latch)\s*\(\s*\"?([\w, ]+?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced group")


def own_attributes(body):
    # Attributes of this group, nested groups cut out
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return dict(ATTRIBUTE.findall("".join(flat)))


def expression(function):
    function = function.strip()
    if function in ("0", "1"):
        return "1'b" + function
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s+\(", ") & (", text)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def cells_of(text):
    for match in CELL.finditer(text):
        start = match.end() - 1
        end = group_end(text, start)
        yield match.group(1), text[start + 1:end]


def model(name, body):
    attributes = own_attributes(body)
    pins = []
    storage = []
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            break
        start = match.end() - 1
        end = group_end(body, start)
        inner = own_attributes(body[start + 1:end])
        if match.group(1) == "pin":
            pins.append((match.group(2).strip(), inner))
        else:
            storage.append((match.group(1), [n.strip() for n in match.group(2).split(",")], inner))
        position = end + 1

    inputs = [pin for pin, inner in pins if inner.get("direction") == "input"]
    outputs = [pin for pin, inner in pins if inner.get("direction") == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    # The clock gate latches its enable while the clock is low.
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        clock = next(pin for pin, inner in pins if inner.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, inner in pins
                   if inner.get("clock_gate_enable_pin") == "true" or inner.get("clock_gate_test_pin") == "true"]
        output = next(pin for pin, inner in pins if inner.get("clock_gate_out_pin") == "true")
        lines.append("  reg enable_latch;")
        lines.append(f"  always @* if (!{clock}) enable_latch = {' | '.join(enables)};")
        lines.append(f"  assign {output} = {clock} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    for kind, names, inner in storage:
        state = names[0]
        inverse = names[1] if len(names) > 1 else None
        lines.append(f"  reg {state};")
        if kind == "ff":
            clock = inner["clocked_on"].strip()
            edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
            lines.append(f"  always @({edge}) {state} <= {expression(inner['next_state'])};")
        else:
            enable = inner["enable"].strip()
            lines.append(f"  always @* if ({expression(enable)}) {state} = {expression(inner['data_in'])};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")

    for pin, inner in pins:
        if inner.get("direction") == "output" and "function" in inner:
            lines.append(f"  assign {pin} = {expression(inner['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    written = set()
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ps/1ps\n")
        for path in arguments.liberty:
            for name, body in cells_of(read(path)):
                if name in written:
                    continue
                written.add(name)
                output.write(model(name, body) + "\n\n")
    print(f"cell models: {len(written)} cells")
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
