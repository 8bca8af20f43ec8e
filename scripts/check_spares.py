#!/usr/bin/env python3
# Spare cell check
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, sys.path[0])
from scan_chains import read_netlist, resolve  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)")
THROUGH = {re.compile(r"sg13g2_buf_\d+$"): ("A", "X", 0), re.compile(r"sg13g2_inv_\d+$"): ("A", "Y", 1)}
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


# Read flow settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            name, value = match.groups()
            settings[name] = value[1:-1].split() if value.startswith("{") else value
    return settings


# Read cell sizes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": None, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and masters.get(words[1]) is master:
                master = None
    return masters


# Read the rows of an ECO plan's cell table
def read_plan(path, kind, use=None):
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        missing = {"cell", "master", "kind", "use"} - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"spares: {path} has no column {', '.join(sorted(missing))}")
        return {row["cell"]: row for row in reader if row["kind"] == kind and (use is None or row["use"] == use)}


# Read placed components
def read_def(path):
    components = {}
    units = 1000.0
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"spares: no COMPONENTS section in {path}")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        status = None
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        components[name] = {"master": words[2], "status": status, "location": location}
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="cell table of an ECO plan, whose spare rows are the spares it took")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    fanout_limit = int(settings["spare_tie_fanout"])
    high_pins = set(settings["spare_high_pins"])
    tie_high = settings["spare_tie_high"]
    tie_low = settings["spare_tie_low"]
    flops = set(settings["spare_flops"])
    logic = settings["spare_gates"] + settings["spare_flops"]
    print(f"spares: reading {args.netlist} and {args.def_path}", flush=True)
    cells, alias = read_netlist(args.netlist)
    components = read_def(args.def_path)
    used = read_plan(args.used, "spare") if args.used else {}
    if args.used:
        print(f"spares: {len(used)} spares used by the ECO in {args.used}", flush=True)
        for name, row in sorted(used.items()):
            print(f"spares:   {name} ({row['master']}, {row['use']})", flush=True)

    # Derive a cluster's cells
    def inputs(master):
        return [pin for pin, info in masters[master]["pins"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND", "CLOCK") and pin != "CLK"]

    def outputs(master):
        return [pin for pin, info in masters[master]["pins"].items()
                if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND")]

    high_count = sum(1 for master in logic for pin in inputs(master) if pin in high_pins)
    low_count = sum(1 for master in logic for pin in inputs(master) if pin not in high_pins)
    expected = Counter(logic + settings["spare_diodes"])
    expected[tie_high] += max(1, -(-high_count // fanout_limit))
    expected[tie_low] += max(1, -(-low_count // fanout_limit))
    print(f"spares: a cluster holds {sum(expected.values())} cells, {low_count} pins tied low and {high_count} high", flush=True)

    # Group spares by cluster
    clusters = defaultdict(dict)
    placed = defaultdict(dict)
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][name] = master
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            placed[int(match.group(1))][name] = component
    wanted = int(settings["spare_clusters"])
    report("clusters", len(clusters) == wanted and sorted(clusters) == list(range(wanted)),
           f"{len(clusters)} clusters in the netlist, {wanted} planned")
    report("clusters", sorted(placed) == sorted(clusters), f"{len(placed)} clusters in the DEF")
    short = [index for index, members in clusters.items() if Counter(members.values()) != expected]
    report("cells", not short, f"{sum(len(members) for members in clusters.values())} spare cells, "
           f"{len(short)} clusters with other cells than planned {short[:4]}")
    unplaced = [name for members in clusters.values() for name in members
                if components.get(name, {}).get("status") not in ("PLACED", "FIXED")
                or components[name]["master"] != cells[name][0]]
    report("placement", not unplaced, f"{len(unplaced)} spares missing from the DEF, unplaced or of another cell {unplaced[:4]}")
    area = sum(masters[master]["size"][0] * masters[master]["size"][1] for members in clusters.values() for master in members.values())
    print(f"spares: {area:.1f} um2 of spare cells", flush=True)

    # Index drivers and loads
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        directions = masters.get(master, {}).get("pins", {})
        for pin, net in pins.items():
            net = resolve(alias, net)
            if directions.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))

    # Check tied inputs
    floating = []
    wrong = []
    for index, members in clusters.items():
        for name, master in members.items():
            if master not in logic:
                continue
            pins = cells[name][1]
            for pin in inputs(master):
                net = resolve(alias, pins.get(pin, ""))
                source = drivers.get(net, []) if net else []
                if len(source) != 1:
                    floating.append(f"{name}/{pin}")
                    continue
                if name in used:
                    continue
                driver = source[0][0]
                want = tie_high if pin in high_pins else tie_low
                if clusters[index].get(driver) != want:
                    wrong.append(f"{name}/{pin}")
    report("ties", not floating and not wrong, f"{len(floating)} inputs not driven by one cell {floating[:4]}, "
           f"{len(wrong)} driven by other than the cluster's tie cell of the right value {wrong[:4]}")
    overloaded = []
    for members in clusters.values():
        for name, master in members.items():
            if master in (tie_high, tie_low):
                for pin in outputs(master):
                    net = resolve(alias, cells[name][1].get(pin, ""))
                    foreign = [load for load in loads.get(net, []) if SPARE.match(load[0]) is None]
                    if len(loads.get(net, [])) > fanout_limit or foreign:
                        overloaded.append(name)
    report("ties", not overloaded, f"{len(overloaded)} tie cells over {fanout_limit} loads or driving other cells {overloaded[:4]}")

    # Check open outputs
    driving = []
    for members in clusters.values():
        for name, master in members.items():
            if master not in logic or name in used:
                continue
            for pin in outputs(master):
                net = cells[name][1].get(pin)
                if net and loads.get(resolve(alias, net)):
                    driving.append(f"{name}/{pin}")
    report("outputs", not driving, f"{len(driving)} spare outputs of unused spares drive a load {driving[:4]}"
           if args.used else f"{len(driving)} spare outputs drive a load {driving[:4]}")

    # Check the spares that the ECO took
    # Each must take a signal off its cluster's ties on one input at least and drive a load.
    if args.used:
        wrong_cell = []
        idle = []
        for name, row in sorted(used.items()):
            match = SPARE.match(name)
            member = clusters.get(int(match.group(1)), {}).get(name) if match else None
            if member is None or member != row["master"] or member not in logic:
                wrong_cell.append(name)
                continue
            ties = {cell for cell, kind in clusters[int(match.group(1))].items() if kind in (tie_high, tie_low)}
            pins = cells[name][1]
            taken = [pin for pin in inputs(member) if len(drivers.get(resolve(alias, pins.get(pin, "")), [])) == 1
                     and drivers[resolve(alias, pins[pin])][0][0] not in ties]
            driven = [pin for pin in outputs(member) if pins.get(pin) and loads.get(resolve(alias, pins[pin]))]
            if not taken or not driven:
                idle.append(name)
        report("used", not wrong_cell and not idle, f"{len(used)} spares listed as used, {len(wrong_cell)} not spare "
               f"gates or flip-flops of the listed cell {wrong_cell[:4]}, {len(idle)} still on their ties or driving "
               f"nothing {idle[:4]}")

    # Trace flip-flop clocks to the ungated core clock
    clock_inst, clock_pin = settings["spare_clock_pin"].split("/")
    root = resolve(alias, cells[clock_inst][1][clock_pin]) if clock_inst in cells else None
    unclocked = []
    depths = []
    for members in clusters.values():
        for name, master in members.items():
            if master not in flops:
                continue
            net = resolve(alias, cells[name][1].get("CLK", ""))
            depth = 0
            inversions = 0
            while net and net != root and depth < 32:
                source = drivers.get(net, [])
                step = None
                if len(source) == 1:
                    driver_master, driver_pins = cells[source[0][0]]
                    for pattern, (pin_in, pin_out, inverts) in THROUGH.items():
                        if pattern.match(driver_master) and source[0][1] == pin_out:
                            step = (resolve(alias, driver_pins.get(pin_in, "")), inverts)
                if step is None:
                    break
                net, inverts = step
                inversions += inverts
                depth += 1
            if root is None or net != root or inversions % 2:
                unclocked.append(name)
            else:
                depths.append(depth)
    report("clock", not unclocked and bool(depths), f"{len(depths)} spare flip-flops reach {settings['spare_clock_pin']} through "
           f"{min(depths, default=0)} to {max(depths, default=0)} buffers, {len(unclocked)} do not {unclocked[:4]}")

    # Check chains
    if args.chains:
        listed = set(re.findall(r"spare_\w+", open(args.chains).read()))
        report("chains", not listed, f"{len(listed)} spares listed in {args.chains}")

    # Measure reach
    # Reach is how far a later fix must go for a spare, so a cluster's centre is taken over the spares that are left,
    # a cluster with no spare gate or flip-flop left does not count, and the spares taken count as placed cells.
    centres = []
    for index, members in placed.items():
        if all(name in used for name, component in members.items() if component["master"] in logic):
            continue
        points = []
        for name, component in members.items():
            width, height = masters[component["master"]]["size"]
            if component["location"] and name not in used:
                points.append((component["location"][0] + width / 2, component["location"][1] + height / 2))
        if points:
            centres.append((index, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    reach = float(settings["spare_reach"])
    measured = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or (SPARE.match(name) and name not in used) or PHYSICAL.match(component["master"]) \
                or not component["location"] or master["size"][1] > 4.0:
            continue
        measured.append((name, component["location"][0] + master["size"][0] / 2,
                         component["location"][1] + master["size"][1] / 2))
    farthest = (0.0, None, None)
    for name, x, y in measured:
        nearest = min(((abs(x - cx) + abs(y - cy)), index) for index, cx, cy in centres) if centres else (float("inf"), None)
        if nearest[0] > farthest[0]:
            farthest = (nearest[0], name, nearest[1])
    report("reach", len(measured) > 0 and farthest[0] <= reach, f"{len(measured)} placed cells, the farthest "
           f"({farthest[1]}) {farthest[0]:.1f} um from cluster {farthest[2]}, limit {reach:.1f} um")

    # Measure reach of each kind the ECO took
    for kind in sorted({row["master"] for row in used.values()}):
        width, height = masters[kind]["size"]
        left = [(component["location"][0] + width / 2, component["location"][1] + height / 2)
                for name, component in components.items()
                if SPARE.match(name) and name not in used and component["master"] == kind and component["location"]]
        worst = (0.0, None)
        for name, x, y in measured:
            nearest = min((abs(x - sx) + abs(y - sy) for sx, sy in left), default=float("inf"))
            if nearest > worst[0]:
                worst = (nearest, name)
        print(f"spares: {len(left)} unused {kind} left, the farthest placed cell ({worst[1]}) {worst[0]:.1f} um "
              f"from one", flush=True)

    passed = sum(results)
    print(f"spares: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) and results else 1)


if __name__ == "__main__":
    main()
