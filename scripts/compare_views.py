#!/usr/bin/env python3
# ============================================================================
# compare_views.py : port timing of the views against flat timing
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from read_views import parse_liberty, read_sdc, read_view, rst_table, tree_range

CORNERS = (("SS", "setup"), ("FF", "hold"))
TIMINGS = ("view", "flat")

# Port groups of the timing sessions, with the side of the block they face
GROUPS = (
    ("west_in", "west input", "input"),
    ("west_out", "west output", "output"),
    ("east_in", "east input", "input"),
    ("east_out", "east output", "output"),
    ("axil_in", "AXI4-Lite input", "input"),
    ("axil_out", "AXI4-Lite output", "output"),
    ("irq", "irq", "output"),
    ("resets", "resets", "input"),
)

DIRECTIONS = {group: direction for group, _, direction in GROUPS}

# Table lookups between the load points of the view's output tables
INTERPOLATION_PS = 1.0

# The view's tree arcs are written to two decimals.
TREE_MATCH_PS = 0.05

faults = []


def fault(text):
    faults.append(text)


def require(path):
    if not Path(path).is_file():
        raise SystemExit(f"compare views: FAIL, {path} is missing")
    return Path(path)


# ----------------------------------------------------------------------------
# Top netlist around the view
# ----------------------------------------------------------------------------

def view_ports(path):
    cell = parse_liberty(require(path)).children("cell")
    if len(cell) != 1:
        raise SystemExit(f"compare views: FAIL, {path} holds {len(cell)} cells, not one")
    ports = []
    for group in cell[0].groups:
        if group.kind == "pin":
            ports.append((group.arguments[0], group.first("direction"), None))
        elif group.kind == "bus":
            bits = sorted(int(re.search(r"\[(\d+)\]$", pin.arguments[0]).group(1)) for pin in group.children("pin"))
            if not bits:
                raise SystemExit(f"compare views: FAIL, bus {group.arguments[0]} of {path} has no pins")
            ports.append((group.arguments[0], group.first("direction"), (bits[-1], bits[0])))
    return cell[0].arguments[0], ports


def write_top(views):
    name, ports = view_ports(views[0])
    for other in views[1:]:
        if view_ports(other) != (name, ports):
            raise SystemExit(f"compare views: FAIL, the ports of {other} differ from those of {views[0]}")
    for port, direction, _ in ports:
        if direction not in ("input", "output"):
            raise SystemExit(f"compare views: FAIL, port {port} of {views[0]} has direction {direction}")

    lines = ["module kcf_top ("]
    lines.append(",\n".join(f"    {port}" for port, _, _ in ports))
    lines.append(");")
    lines.append("")
    for port, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"    {direction}{width} {port};")
    lines.append("")
    lines.append(f"    {name} u_kcf (")
    lines.append(",\n".join(f"        .{port}({port})" for port, _, _ in ports))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    print("\n".join(lines))
    return 0


# ----------------------------------------------------------------------------
# Session logs
# ----------------------------------------------------------------------------

PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)")
EDGE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)?\s*(clock reconvergence pessimism|slack \(\w+\))")


# Clock edge and the pins of the clock path that opens a report section
def clock_pins(lines):
    edge = None
    pins = []
    for line in lines:
        match = EDGE_LINE.match(line)
        if match and edge is None:
            edge = float(match.group(2))
            continue
        if edge is None:
            continue
        match = PIN_LINE.match(line)
        if not match or "external delay" in line:
            if "clock source latency" in line or "clock network delay" in line:
                continue
            break
        pins.append((match.group(3), float(match.group(2)) - edge))
    return edge, pins


def read_path(text, where):
    lines = text.splitlines()
    path = {"crpr": None, "slack": None, "shared": 0.0}
    # A report can hold one path for each path group; the first is the row's.
    for line in lines:
        match = VALUE_LINE.match(line)
        if match and match.group(3).startswith("clock reconvergence"):
            path["crpr"] = float(match.group(1))
        elif match:
            path["slack"] = float(match.group(1))
            break
    arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if path["slack"] is None or path["crpr"] is None or arrival is None:
        fault(f"{where}: path report not parsed")
        return path

    # Spread between the launch and the capture clock at the last pin that
    # both clock paths share, which a full removal of reconvergence
    # pessimism would take back.
    _, launch = clock_pins(lines[:arrival])
    _, capture = clock_pins(lines[arrival + 1:])
    shared = 0.0
    for (launch_pin, launch_time), (capture_pin, capture_time) in zip(launch, capture):
        if launch_pin != capture_pin:
            break
        shared = abs(launch_time - capture_time)
    path["shared"] = shared
    return path


def read_log(path, timing, corner, check):
    text = require(path).read_text()
    session = {"rows": {}, "means": {}, "view": None, "timed": {}, "references": {}, "registers": {},
               "ranked": {}, "budgets": {}}
    if f"kcf views: session {timing} {corner}" not in text:
        fault(f"{path}: not a {timing} session at {corner}")
    done = re.search(rf"^kcf views: done {timing} {corner} (\d+) rows$", text, re.M)
    if not done:
        fault(f"{path}: the session did not finish")

    pattern = re.compile(r"^kcf views: row (\S+) (register|through) (\S+) (-?[\d.]+) (\S+) (\S+) (\S+) (\S+)\n"
                         r"kcf views: path begin\n(.*?)^kcf views: path end$", re.M | re.S)
    for match in pattern.finditer(text):
        group, kind, row_check, slack, launch, capture, start, end, report = match.groups()
        where = f"{timing} {corner} {group} {kind}"
        if row_check != check:
            fault(f"{where}: {row_check} where {check} was expected")
        clock = launch if DIRECTIONS.get(group) == "input" else capture
        rows = session["rows"].setdefault((group, kind), {})
        if clock in rows:
            fault(f"{where} {clock}: reported twice")
        row = read_path(report, where)
        if row["slack"] is not None and abs(row["slack"] - float(slack)) > 0.01:
            fault(f"{where}: the report gives slack {row['slack']}, the path {slack}")
        row.update({"slack": float(slack), "launch": launch, "capture": capture, "start": start, "end": end})
        rows[clock] = row
    count = sum(len(rows) for rows in session["rows"].values())
    if done and int(done.group(1)) != count:
        fault(f"{path}: {done.group(1)} rows announced, {count} read")

    for line in text.splitlines():
        if re.match(r"kcf views: (port|group|unclassified) ", line):
            fault(f"{path}: {line[len('kcf views: '):]}")
        match = re.match(r"kcf views: mean arrival (\S+) (-?[\d.]+)$", line)
        if match:
            session["means"][match.group(1)] = float(match.group(2))
        match = re.match(r"kcf views: timed (\S+) (none|-?[\d.]+)$", line)
        if match:
            session["timed"][match.group(1)] = match.group(2) != "none"
        match = re.match(r"kcf views: view (\S+)$", line)
        if match:
            session["view"] = match.group(1)
        match = re.match(r"kcf views: reference (\S+) (-?[\d.]+) (-?[\d.]+) (\S+)$", line)
        if match:
            session["references"][match.group(1)] = ((float(match.group(2)) + float(match.group(3))) / 2,
                                                     match.group(4))
        match = re.match(r"kcf views: budget reference (\S+) (-?[\d.]+) (-?[\d.]+) (\S+)$", line)
        if match:
            session["budgets"][match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
        match = re.match(r"kcf views: insertion (\S+) (\d+) (-?[\d.]+) (-?[\d.]+)$", line)
        if match:
            session["registers"][match.group(1)] = (int(match.group(2)), float(match.group(3)),
                                                    float(match.group(4)))
        match = re.match(r"kcf views: insertion register (\S+) (earliest|latest) (-?[\d.]+) (\S+)$", line)
        if match:
            session["ranked"].setdefault((match.group(1), match.group(2)), []).append(
                (float(match.group(3)), match.group(4)))
    return session


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The view's arcs start at its clock pins, while the budgets count from the
# mean clock arrival at the port registers. The midpoint of the view's
# earliest and latest insertion stands in for that arrival, derated late
# where it launches data and early where it captures, as in the integration
# notes. A through path has both budgets on one register, and the tree drops
# out.
def tree_shift(kind, direction, check, clock, midpoints, derate):
    if kind == "through":
        return 0.0
    late = midpoints[clock] * derate["late"]
    early = midpoints[clock] * derate["early"]
    if direction == "input":
        return -late if check == "setup" else early
    return early if check == "setup" else -late


def compare(folder, sdc_path):
    sdc = read_sdc(require(sdc_path))
    derate = sdc["derate"]
    derate_share = max(derate["late"] - 1.0, 1.0 - derate["early"])
    rows = []
    insertion = []
    registers = []
    untimed = {}
    for corner, check in CORNERS:
        view = read_log(Path(folder) / f"view_{corner}.log", "view", corner, check)
        flat = read_log(Path(folder) / f"flat_{corner}.log", "flat", corner, check)
        if view["view"] is None:
            fault(f"view {corner}: the log names no view")
            continue
        timing_view = read_view(require(view["view"]))
        # The view's tree arcs must give the insertion of the port registers
        # that the flat timing finds and measures.
        midpoints = {}
        for clock, mean in flat["means"].items():
            earliest, latest = tree_range(timing_view, clock)
            midpoints[clock] = (earliest + latest) / 2
            if clock not in flat["registers"] or clock not in flat["references"] or clock not in flat["budgets"]:
                fault(f"flat {corner}: no port registers, reference or budget register of {clock} in the log")
                continue
            count, first, last = flat["registers"][clock]
            if abs(first - earliest) > TREE_MATCH_PS or abs(last - latest) > TREE_MATCH_PS:
                fault(f"{corner} {clock}: the view's tree arcs give {earliest:.2f} to {latest:.2f} ps, "
                      f"the {count} port registers {first:.2f} to {last:.2f} ps")
            reference, _ = flat["references"][clock]
            _, gap, budget = flat["budgets"][clock]
            insertion.append((clock, corner, count, f"{earliest:.1f}", f"{latest:.1f}", f"{midpoints[clock]:.1f}",
                              f"{mean:.1f}", f"{reference:.1f}", f"{midpoints[clock] - mean:+.1f}",
                              f"{gap:.1f}", budget))
            for label in ("earliest", "latest"):
                ranked = flat["ranked"].get((clock, label), [])
                if not ranked:
                    fault(f"flat {corner}: no {label} port registers of {clock} in the log")
                for time, name in ranked:
                    registers.append((clock, corner, label, f"{time:.1f}", name))
        if not midpoints:
            fault(f"flat {corner}: no mean clock arrival in the log")
            continue

        # Ports that one timing times and the other does not
        if not view["timed"] or set(view["timed"]) != set(flat["timed"]):
            fault(f"{corner}: the two timings list different ports")
        for port in sorted(set(view["timed"]) & set(flat["timed"])):
            if view["timed"][port] != flat["timed"][port]:
                side = "view" if view["timed"][port] else "flat"
                fault(f"{corner} {port}: only the {side} timing has a path")
        untimed[corner] = sorted(port for port, timed in flat["timed"].items()
                                 if not timed and not view["timed"].get(port, True))

        for key in sorted(set(view["rows"]) ^ set(flat["rows"])):
            side = "view" if key in view["rows"] else "flat"
            fault(f"{corner} {key[0]} {key[1]}: only the {side} timing has a path")
        for group, label, direction in GROUPS:
            if (group, "register") not in view["rows"] or (group, "register") not in flat["rows"]:
                fault(f"{corner} {label}: a register path is missing from one timing or both")
            for kind in ("register", "through"):
                if (group, kind) not in view["rows"] or (group, kind) not in flat["rows"]:
                    continue
                view_rows, flat_rows = view["rows"][(group, kind)], flat["rows"][(group, kind)]
                if set(view_rows) != set(flat_rows):
                    fault(f"{corner} {label} {kind}: the view times clocks {sorted(view_rows)}, "
                          f"the flat timing {sorted(flat_rows)}")
                    continue
                if any(row["slack"] is None or row["crpr"] is None for row in flat_rows.values()):
                    continue
                if kind == "through" and any(row["launch"] != row["capture"] for row in view_rows.values()):
                    fault(f"{corner} {label} through: the path runs between two clocks")
                    continue
                missing = [clock for clock in view_rows if clock not in midpoints]
                if missing:
                    fault(f"{corner} {label}: no insertion delay of {', '.join(missing)}")
                    continue

                # The view's worst is taken after each clock's tree shift,
                # and the flat timing's worst as it stands.
                shifts = {clock: tree_shift(kind, direction, check, clock, midpoints, derate) for clock in view_rows}
                clock = min(view_rows, key=lambda name: view_rows[name]["slack"] + shifts[name])
                seen = view_rows[clock]
                flat_row = min(flat_rows.values(), key=lambda row: row["slack"])

                # The flat timing takes back the reconvergence pessimism of
                # register-launched paths, which the view cannot share with
                # its surroundings, and keeps it on paths that an input
                # delay launches, which the view drops on a through path.
                # The report adds the credit at setup and subtracts it at
                # hold, so only its size is taken.
                shift = shifts[clock]
                slack = seen["slack"] + shift
                difference = slack - flat_row["slack"]
                expected = 0.0 - abs(flat_row["crpr"])
                if kind == "through":
                    expected += flat_row["shared"]
                residual = difference - expected
                tolerance = derate_share * midpoints[clock] + INTERPOLATION_PS
                result = "pass" if abs(residual) <= tolerance else "FAIL"
                name = label if kind == "register" else f"{label}, through"
                if result == "FAIL":
                    fault(f"{corner} {name} {check}: view {slack:.1f} ps, flat {flat_row['slack']:.1f} ps, "
                          f"residual {residual:+.1f} ps beyond {tolerance:.1f} ps")
                port = "start" if direction == "input" else "end"
                rows.append((name, corner, check, f"{seen['slack']:.1f}", f"{shift:+.1f}", f"{slack:.1f}",
                             f"{flat_row['slack']:.1f}", f"{difference:+.1f}", f"{expected:+.1f}",
                             f"{residual:+.1f}", f"{tolerance:.1f}", result, seen[port], flat_row[port]))

    print("Insertion delay of each clock: the view's earliest and latest, which are those of the port")
    print("registers, their midpoint, the flat timing's mean arrival over all registers, and the arrival")
    print("at the register nearest that mean, to which the constraints refer the budgets. Offset is the")
    print("midpoint less the flat mean. The flat timing here places the budgets at the port register")
    print("nearest the midpoint instead, which lies the gap away from it.\n")
    print(rst_table(["Clock", "Corner", "Port registers", "Earliest (ps)", "Latest (ps)", "Midpoint (ps)",
                     "Flat mean (ps)", "Reference (ps)", "Offset (ps)", "Gap (ps)", "Budget register"],
                    insertion))
    print("\nEarliest and latest port registers of each clock in the flat timing, without derates.\n")
    print(rst_table(["Clock", "Corner", "End", "Arrival (ps)", "Clock pin"], registers))
    print("\nWorst slack of each port group, with the view as a cell and flat. View is the session's slack")
    print("plus the tree shift. Expected is the reconvergence pessimism that the flat timing removes, less")
    print("what it keeps on a through path. The residual must lie within the tolerance.\n")
    print(rst_table(["Group", "Corner", "Check", "Session (ps)", "Tree (ps)", "View (ps)", "Flat (ps)",
                     "Difference (ps)", "Expected (ps)", "Residual (ps)", "Tolerance (ps)", "Result",
                     "View port", "Flat port"], rows))
    for corner, ports in untimed.items():
        print(f"\nPorts with no {dict(CORNERS)[corner]} path at {corner} in either timing: "
              f"{', '.join(ports) if ports else 'none'}")
    print()
    for text in faults:
        print(f"compare views: FAIL {text}")
    if faults:
        print(f"compare views: FAIL, {len(faults)} faults in {len(rows)} rows")
        return 1
    print(f"compare views: PASS, {len(rows)} rows")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("views", nargs="+")
    check = commands.add_parser("compare")
    check.add_argument("folder")
    check.add_argument("--sdc", required=True)
    arguments = parser.parse_args()
    if arguments.command == "top":
        return write_top(arguments.views)
    return compare(arguments.folder, arguments.sdc)


if __name__ == "__main__":
    sys.exit(main())
