#!/usr/bin/env python3
# ============================================================================
# gating_report.py : clock gating and flop power by unit
# ============================================================================

import argparse
import collections
import re
import sys

GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)")
UNIT_GATE = re.compile(r"u_icg(_clone\d+)?$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "top"


def clean(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Cells with their pins and nets, from a flat structural netlist."""
    text = open(path).read()
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {p: clean(n) for p, n in pin.findall(body)}
        cells[clean(name).strip()] = (master, pins)
    if not cells:
        sys.exit(f"gating: no cells read from {path}")
    return cells


# Output pins of the cells that can lie on a clock path
OUTPUTS = {"GCLK", "Y", "QN", "Q"}


def clock_drivers(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        if GATE_CELL.match(master) or CLOCK_BUFFER.match(master):
            for pin_name, net in pins.items():
                if pin_name in OUTPUTS:
                    drivers[net] = name
    return drivers


def gates_above(cells, drivers, flop):
    """Clock gates between a flop and its clock port, nearest first."""
    gates = []
    net = cells[flop][1].get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return gates, net
        master, pins = cells[driver]
        if GATE_CELL.match(master):
            gates.append(driver)
            net = pins.get("CLK")
        else:
            net = pins.get("A")
    sys.exit(f"gating: clock path of {flop} does not end")


# ----------------------------------------------------------------------------
# Activity and power of the sign-off workload run
# ----------------------------------------------------------------------------

def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            activity[clean(match.group(1))] = float(match.group(2))
    if "clk" not in activity:
        sys.exit(f"gating: no activity of clk in {path}")
    return activity


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"gating: unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[-1])
    return power


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("power")
    parser.add_argument("--title", default="kcf gating")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    drivers = clock_drivers(cells)
    activity = read_activity(args.activity)
    power = read_power(args.power)

    # The spare flops have their clock on a tie cell, and no clock reaches them.
    tied = {net for master, pins in cells.values() if TIE_CELL.match(master)
            for pin_name, net in pins.items() if pin_name in ("H", "L")}

    rows = collections.defaultdict(lambda: collections.Counter())
    missing = 0
    tied_flops = 0
    for name, (master, pins) in cells.items():
        if not FLOP_CELL.match(master):
            continue
        unit = unit_of(name)
        gates, root = gates_above(cells, drivers, name)
        if root in tied:
            tied_flops += 1
            continue
        toggles = activity.get(name + ".CLK")
        if toggles is None or name not in power or root not in activity:
            missing += 1
            continue
        row = rows[unit]
        row["flops"] += 1
        row["behind_unit_gate"] += any(UNIT_GATE.search(gate) for gate in gates)
        row["behind_bank_gate"] += any(not UNIT_GATE.search(gate) for gate in gates)
        row["ungated"] += len(gates) == 0
        row["clocked"] += min(1.0, toggles / activity[root])
        row["flop_power"] += power[name]
    if missing:
        sys.exit(f"gating: {missing} flops have no activity or power")

    # Clock network: every buffer and gate reached from a clock port
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if GATE_CELL.match(master) or CLOCK_BUFFER.match(master):
            for pin_name in ("A", "CLK"):
                if pin_name in pins:
                    loads[pins[pin_name]].append(name)
    clock_cells = set()
    pending = ["clk", "s_axil_aclk"]
    while pending:
        for name in loads.get(pending.pop(), []):
            if name in clock_cells:
                continue
            clock_cells.add(name)
            pending.extend(net for pin_name, net in cells[name][1].items() if pin_name in OUTPUTS)

    groups = collections.Counter()
    for name, watts in power.items():
        master = cells.get(name, ("",))[0]
        if master.startswith("fakeram"):
            continue
        if FLOP_CELL.match(master):
            groups["flops"] += watts
        elif GATE_CELL.match(master):
            groups["clock gates"] += watts
        elif name in clock_cells:
            groups["clock buffers"] += watts
        else:
            groups["other cells"] += watts
    gate_count = sum(1 for master, pins in cells.values() if GATE_CELL.match(master))

    # Each flop is measured against the clock port at the root of its tree.
    print(f"{args.title}: {sum(r['flops'] for r in rows.values())} flops, {gate_count} clock gates, "
          f"{tied_flops} flops with a tied clock left out")
    # Unit gates are the RTL's gate wrappers and their clones in the layout,
    # bank gates those of synthesis.
    print(f"{'unit':24s} {'flops':>6s} {'unit gate':>10s} {'bank gate':>10s} {'ungated':>8s} "
          f"{'gate closed':>12s} {'flop mW':>8s}")
    totals = collections.Counter()
    for unit in sorted(rows, key=lambda u: -rows[u]["flop_power"]):
        row = rows[unit]
        closed = 100.0 * (1.0 - row["clocked"] / row["flops"])
        print(f"{unit:24s} {row['flops']:6d} {row['behind_unit_gate']:10d} {row['behind_bank_gate']:10d} {row['ungated']:8d} "
              f"{closed:11.1f}% {1e3 * row['flop_power']:8.2f}")
        totals.update(row)
    closed = 100.0 * (1.0 - totals["clocked"] / totals["flops"])
    print(f"{'total':24s} {totals['flops']:6d} {totals['behind_unit_gate']:10d} {totals['behind_bank_gate']:10d} {totals['ungated']:8d} "
          f"{closed:11.1f}% {1e3 * totals['flop_power']:8.2f}")
    print(f"{args.title}: logic {1e3 * sum(groups.values()):.2f} mW = " +
          ", ".join(f"{group} {1e3 * watts:.2f}" for group, watts in groups.items()) +
          f" ({len(clock_cells) - gate_count} clock buffers)")

    # SRAM macros: Liberty power and the share of clk edges that reach each
    srams = sorted(name for name, (master, pins) in cells.items() if master.startswith("fakeram"))
    if len(srams) != 10:
        sys.exit(f"gating: {len(srams)} SRAM macros in {args.netlist}, expected 10")
    print(f"{'SRAM macro':48s} {'cell':18s} {'clocked':>8s} {'mW':>8s}")
    sram_mw = 0.0
    for name in srams:
        toggles = activity.get(name + ".clk")
        if toggles is None or name not in power:
            sys.exit(f"gating: SRAM {name} has no clock activity or power")
        share = 100.0 * toggles / activity["clk"]
        sram_mw += 1e3 * power[name]
        print(f"{name:48s} {cells[name][0]:18s} {share:7.2f}% {1e3 * power[name]:8.3f}")
    print(f"{args.title}: SRAM macros {sram_mw:.2f} mW")


if __name__ == "__main__":
    main()
