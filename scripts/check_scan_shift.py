#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : scan chain trace for the shift simulation
# ============================================================================

import argparse
import re
import sys

CHAINS = 17
REGISTER_CHAIN = 16
LINK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^(){},\s]+)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    cells = {}
    loads = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text.split(";")
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "module", "endmodule", "assign")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def driver_map(cells):
    drivers = {}
    for name, (cell, connections) in cells.items():
        for pin in ("Y", "QN", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = name
    return drivers


def clock_port(cells, drivers, net):
    for _ in range(64):
        if net not in drivers:
            return net
        cell, connections = cells[drivers[net]]
        if cell.startswith("ICG"):
            net = connections.get("CLK")
        elif LINK_CELL.match(cell):
            net = connections.get("A")
        else:
            return None
    return None


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A link runs from a scan input or a flop's QN through buffers and inverters
# to one SI pin, or to the chain's scan output.
def follow_link(cells, loads, net, scan_output):
    flops = []
    ends = []
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current == scan_output:
            ends.append(inversions)
        for name, pin in loads.get(current, []):
            cell, connections = cells[name]
            if pin == "A" and LINK_CELL.match(cell):
                inverting = 1 if cell.startswith(("INV", "CKINV")) else 0
                if "Y" in connections:
                    pending.append((connections["Y"], inversions + inverting))
            elif pin == "SI" and cell.startswith("SDF"):
                flops.append((name, inversions))
    return flops, ends


def trace(cells, loads, drivers, chain):
    scan_output = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    wanted = "s_axil_aclk" if chain == REGISTER_CHAIN else "clk"
    flops = []
    inversions = 0
    faults = []
    seen = set()
    while True:
        nexts, ends = follow_link(cells, loads, net, scan_output)
        if len(nexts) + len(ends) != 1:
            faults.append(f"chain {chain}: link at net {net} after {len(flops)} flops reaches "
                          f"{len(nexts)} SI pins and {len(ends)} outputs")
            break
        if ends:
            inversions += ends[0]
            break
        name, link_inversions = nexts[0]
        if name in seen:
            faults.append(f"chain {chain}: loops back to {name}")
            break
        seen.add(name)
        cell, connections = cells[name]
        if connections.get("SE") is None:
            faults.append(f"chain {chain}: {name} has no scan enable")
        source = clock_port(cells, drivers, connections.get("CLK"))
        if source != wanted:
            faults.append(f"chain {chain}: {name} is clocked from {source}, not {wanted}")
        flops.append(name)

        # SDFH has only QN, so every flop inverts once.
        inversions += link_inversions + 1
        net = connections.get("QN")
        if net is None:
            faults.append(f"chain {chain}: {name} has no QN net")
            break
    return flops, inversions % 2, faults


# ----------------------------------------------------------------------------
# Bench parameters
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("header", help="SystemVerilog include with the chain lengths")
    arguments = parser.parse_args()

    cells, loads = read_netlist(arguments.netlist)
    drivers = driver_map(cells)
    scan_flops = {name for name, (cell, _) in cells.items() if cell.startswith("SDF")}

    lengths = []
    inverts = []
    faults = []
    chained = set()
    for chain in range(CHAINS):
        flops, invert, chain_faults = trace(cells, loads, drivers, chain)
        faults += chain_faults
        doubled = chained.intersection(flops)
        if doubled:
            faults.append(f"chain {chain}: {len(doubled)} flops already on another chain")
        chained.update(flops)
        lengths.append(len(flops))
        inverts.append(invert)
    # Chains on clk are cut into equal runs along one path, so all but the
    # last have one length and the last is no longer.
    core = lengths[:REGISTER_CHAIN]
    if len(set(core[:-1])) != 1 or core[-1] > core[0]:
        faults.append(f"chains on clk are uneven: {core}")
    if not scan_flops:
        faults.append("no scan flops in the netlist")
    missing = scan_flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")

    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit CHAIN_INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")

    for fault in faults[:20]:
        print(f"scan trace: {fault}")
    print(f"scan trace: {len(chained)} of {len(scan_flops)} flops in {CHAINS} chains, "
          f"lengths {min(lengths)} to {max(lengths)}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
