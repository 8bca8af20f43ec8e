#!/usr/bin/env python3
# Scan chain tracer
import argparse
import math
import re
import sys
import traceback

CHAINS = 6
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;\s*$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# Read cells and their scalar connections
def read_netlist(path):
    cells = {}
    alias = {}
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip() + ";"
        match = ASSIGN.match(statement)
        if match:
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net and not net.lstrip().startswith("{"):
                pins[pin] = net_name(net)
        cells[net_name(name)] = (master, pins)
    return cells, alias


def resolve(alias, net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


SCAN_MODE_NETS = set()


# Index the loads of every net
def index_loads(cells, alias):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD", "c2p"):
                loads.setdefault(resolve(alias, net), []).append((name, pin))
    return loads


# Follow one net through buffers to the next scan input
def next_stop(cells, alias, loads, net):
    stops = []
    pending = [(resolve(alias, net), 0)]
    while pending:
        net, inversions = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD":
                stops.append(("flop", name, inversions))
            elif pin == "c2p" and pins.get("pad", "").startswith("scan_out["):
                stops.append(("port", name, inversions))
            elif pin == "A" and master.startswith("sg13g2_and2_") and "X" in pins and resolve(alias, pins.get("B", "")) in SCAN_MODE_NETS:
                pending.append((resolve(alias, pins["X"]), inversions))
            elif pin == "A" and BUFFER.match(master) and "X" in pins:
                pending.append((resolve(alias, pins["X"]), inversions))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((resolve(alias, pins["Y"]), inversions + 1))
    return stops


# Find whether a flip-flop's clock is inverted
def clock_inverted(cells, alias, drivers, name):
    net = resolve(alias, cells[name][1].get("CLK", ""))
    inversions = 0
    for _ in range(200):
        if net not in drivers:
            raise SystemExit(f"scan: clock of {name} has no driver at {net}")
        driver = drivers[net]
        master, pins = cells[driver]
        if master.startswith(("sg13g2_IOPadIn", "sg13g2_mux2_")):
            return inversions % 2 == 1
        if INVERTER.match(master):
            inversions += 1
            net = resolve(alias, pins["A"])
        elif BUFFER.match(master):
            net = resolve(alias, pins["A"])
        elif master.startswith("sg13g2_slgcp_"):
            net = resolve(alias, pins["CLK"])
        else:
            raise SystemExit(f"scan: clock of {name} passes through {master} {driver}")
    raise SystemExit(f"scan: clock of {name} is too deep to trace")


# Count the shift cycles from scan_in to scan_out
# A falling-edge flip-flop passes its bit on in the same cycle, so the shift takes fewer cycles than the chain has flip-flops.
def shift_cycles(edges):
    time = 0.25
    for falling in edges:
        time = math.floor(time - 0.5) + 1.5 if falling else math.floor(time) + 1
    return math.floor(time - 0.75) + 1


def pad_on_port(cells, port, pin):
    for name, (master, pins) in cells.items():
        if pins.get("pad") == port and pin in pins:
            return name, pins[pin]
    raise SystemExit(f"scan: no pad on port {port}")


# Trace every chain from its scan_in pad
def trace(path):
    cells, alias = read_netlist(path)
    loads = index_loads(cells, alias)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK", "p2c"):
            if pin in pins:
                drivers[resolve(alias, pins[pin])] = name
    print(f"scan: read {len(cells)} cells from {path}", flush=True)

    # Pass the scan_out gates, which scan_mode holds open during shift
    pending = [(resolve(alias, pad_on_port(cells, "scan_mode", "p2c")[1]), 0)]
    while pending:
        net, inversions = pending.pop()
        if inversions % 2 == 0:
            SCAN_MODE_NETS.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "A" and BUFFER.match(master) and "X" in pins:
                pending.append((resolve(alias, pins["X"]), inversions))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((resolve(alias, pins["Y"]), inversions + 1))
    chains = []
    for chain in range(CHAINS):
        _, net = pad_on_port(cells, f"scan_in[{chain}]", "p2c")
        out_pad, _ = pad_on_port(cells, f"scan_out[{chain}]", "c2p")
        members = []
        inversions = 0
        visited = set()
        while True:
            stops = next_stop(cells, alias, loads, net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                raise SystemExit(f"scan: chain {chain} after {len(members)} flip-flops reaches {found}")
            kind, name, steps = stops[0]
            inversions += steps
            if kind == "port":
                if name != out_pad:
                    raise SystemExit(f"scan: chain {chain} ends on {name}, not {out_pad}")
                break
            if name in visited:
                raise SystemExit(f"scan: chain {chain} loops at {name}")
            visited.add(name)
            members.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                raise SystemExit(f"scan: {name} has no Q connection")
        edges = [clock_inverted(cells, alias, drivers, name) for name in members]
        cycles = shift_cycles(edges)
        chains.append({"length": len(members), "cycles": cycles, "inversions": inversions % 2, "members": members})
        print(f"scan: chain {chain} has {len(members)} flip-flops ({sum(edges)} on the falling edge), "
              f"shifts in {cycles} cycles, {inversions} inversions, "
              f"{members[0] if members else '-'} to {members[-1] if members else '-'}", flush=True)
    # Leave out the spare flip-flops, which the spare cell check holds to their tie cells
    scan_flops = sum(1 for name, (master, pins) in cells.items() if "SCD" in pins and not name.startswith("spare_"))
    spares = sum(1 for name, (master, pins) in cells.items() if "SCD" in pins and name.startswith("spare_"))
    print(f"scan: {spares} spare flip-flops left out of the count", flush=True)
    return chains, scan_flops


# Compare with the chain list that the flow wrote
def cross_check(chains, path):
    problems = 0
    listed = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or not words[0].isdigit() or not words[1].isdigit():
            raise SystemExit(f"scan: unreadable line in {path}: {line[:60]}")
        listed[int(words[0])] = [word.replace("\\", "") for word in words[2:]]
    for chain, traced in enumerate(chains):
        members = listed.get(chain)
        if members != traced["members"]:
            print(f"FAIL  chain {chain} differs from {path}", flush=True)
            problems += 1
        else:
            print(f"PASS  chain {chain} matches {path}", flush=True)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chain-file")
    parser.add_argument("--plusargs")
    args = parser.parse_args()
    chains, scan_flops = trace(args.netlist)
    in_chains = sum(chain["length"] for chain in chains)
    failed = 0
    if in_chains != scan_flops:
        print(f"FAIL  {in_chains} flip-flops in chains, {scan_flops} scan flip-flops in the netlist", flush=True)
        failed += 1
    else:
        print(f"PASS  all {scan_flops} scan flip-flops are in a chain", flush=True)
    if args.chain_file:
        failed += cross_check(chains, args.chain_file)
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain, traced in enumerate(chains):
                out.write(f"+cycles{chain}={traced['cycles']} +invert{chain}={traced['inversions']}\n")
    checks = 1 + (CHAINS if args.chain_file else 0)
    print(f"{checks - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # A check that cannot finish is a failure
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("0 passed, 1 failed")
            sys.exit(1)
        raise
    except Exception:
        traceback.print_exc()
        print("0 passed, 1 failed")
        sys.exit(1)
