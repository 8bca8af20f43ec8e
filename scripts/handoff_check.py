#!/usr/bin/env python3
# Hand-off views read by their consumers
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, sys.path[0])
from check_spares import SPARE, read_lef, read_plan  # noqa: E402
from scan_chains import read_netlist  # noqa: E402

MODES = ("func", "scan_shift", "bist")
PORT_LINE = re.compile(r"^(input|output|inout) (\S+)(?: clock (\S+))? setup (\S+) hold (\S+)$")
SUPPLIES = ("IOVDD", "IOVSS", "VDD", "VSS")

# Tolerance of a model against flat timing
# Ports without a latency-free bound agreed within 0.026 ns in every mode and corner, a difference that comes from the
# model's tables and from timing the model and the netlist in two tools. Twice that is allowed, which is 0.5% of the
# core period, and a model that reads more optimistic than this fails.
TOLERANCE_NS = 0.05


def progress(text):
    print(f"handoff check: {text}", flush=True)


def run(command, environment, log):
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as source:
        text = source.read()
    return status, text


# Read the DEF's die and ports
def def_ports(path):
    die = None
    ports = {}
    with open(path) as source:
        in_pins = False
        current = None
        shape = None
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET \S+.*DIRECTION (\w+) \+ USE (\w+)", line)
                if match:
                    current = match.group(1)
                    ports[current] = {"direction": match.group(2), "use": match.group(3), "centres": []}
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    shape = [int(value) for value in match.groups()[1:]]
                    layer = match.group(1)
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", line)
                if match and current:
                    x = int(match.group(1)) + (shape[0] + shape[2]) / 2
                    y = int(match.group(2)) + (shape[1] + shape[3]) / 2
                    ports[current]["centres"].append((layer, round(x / 1000, 3), round(y / 1000, 3)))
    return die, ports


def check_lef(args, folder, report):
    lef = os.path.join(folder, "lef", f"{args.cell}.lef")
    status, text = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/handoff_check_lef.tcl"],
                       {"CHECK_TECH_LEF": args.tech_lef, "CHECK_LEF": lef, "CHECK_CELL": args.cell},
                       os.path.join(args.checks, "lef.log"))
    failures = []
    size = re.search(r"^check lef: macro \S+ class (\S+) size (\S+) (\S+)$", text, re.M)
    if status != 0 or not size:
        return [f"LEF: OpenROAD did not read {lef} (exit {status})"]
    die, ports = def_ports(os.path.join(args.final, "final.def"))
    width, height = float(size.group(2)), float(size.group(3))
    if abs(width - die[0] / 1000) > 0.001 or abs(height - die[1] / 1000) > 0.001:
        failures.append(f"LEF: size {width} x {height} um, die {die[0] / 1000} x {die[1] / 1000} um")
    pins = {}
    for match in re.finditer(r"^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        name, direction, use, layer, x, y = match.groups()
        pins.setdefault(name, {"direction": direction, "use": use, "centres": []})
        pins[name]["centres"].append((layer, round(float(x), 3), round(float(y), 3)))
    for name in sorted(set(ports) | set(pins)):
        if name not in pins or name not in ports:
            failures.append(f"LEF: pin {name} is only in the {'DEF' if name in ports else 'LEF'}")
            continue
        if pins[name]["direction"] != ports[name]["direction"] or pins[name]["use"] != ports[name]["use"]:
            failures.append(f"LEF: pin {name} is {pins[name]['direction']} {pins[name]['use']}, "
                            f"the DEF port {ports[name]['direction']} {ports[name]['use']}")
        if sorted(pins[name]["centres"]) != sorted(ports[name]["centres"]):
            failures.append(f"LEF: pin {name} shapes {sorted(pins[name]['centres'])}, "
                            f"DEF {sorted(ports[name]['centres'])}")
    obstructions = re.findall(r"^obstruction (\S+) (\d+)$", text, re.M)
    shapes = sum(len(pin["centres"]) for pin in pins.values())
    report += [f"LEF: OpenROAD read macro {args.cell}, class {size.group(1)}, {width} x {height} um "
               f"(die {die[0] / 1000} x {die[1] / 1000} um); {len(pins)} pins with {shapes} shapes against "
               f"{len(ports)} DEF ports; obstructions on {', '.join(f'{layer} ({count})' for layer, count in obstructions)}"]
    return failures


def check_gds(args, folder, report):
    path = os.path.join(folder, "gds", f"{args.cell}.gds")
    try:
        import klayout.db as db
    except ImportError:
        return ["GDS: the klayout module is missing, so the GDS was not read"]
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [args.cell]:
        failures.append(f"GDS: top cells {tops}, expected {args.cell} alone")
        return failures
    box = layout.top_cell().dbbox()
    die, _ = def_ports(os.path.join(args.final, "final.def"))
    report += [f"GDS: KLayout read {len(list(layout.each_cell()))} cells and {layout.layers()} layers, top cell "
               f"{tops[0]} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um "
               f"against a die of {die[0] / 1000} x {die[1] / 1000} um"]
    if box.left < -0.001 or box.bottom < -0.001 or box.right > die[0] / 1000 + 0.001 or box.top > die[1] / 1000 + 0.001:
        failures.append("GDS: the top cell reaches outside the die")
    return failures


def open_outputs(netlist, lefs, freed):
    masters = read_lef(lefs)
    cells, _ = read_netlist(netlist)
    spares = 0
    for name, (master, pins) in cells.items():
        if SPARE.match(name):
            spares += sum(1 for pin in outputs_of(masters, master) if not pins.get(pin))
    count = 0
    stale = []
    for name in sorted(freed):
        if name not in cells:
            stale.append(f"{name} is missing")
            continue
        master, pins = cells[name]
        found = sum(1 for pin in outputs_of(masters, master) if not pins.get(pin))
        if not found:
            stale.append(f"{name} drives a net")
        count += found
    return spares, count, stale


def outputs_of(masters, master):
    return [pin for pin, info in masters[master]["pins"].items()
            if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND")]


def board_wrapper(netlist, cell, output):
    with open(netlist) as source:
        head = source.read(400000)
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", head, re.M)
    lines = [f"module {cell}_board ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines += [f"  {cell} u_chip ({', '.join(f'.{name}({name})' for _, _, name in ports)});", "endmodule"]
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")
    return len(ports)


# Read the slack of each port, and of each port and clock
def read_ports(path):
    ports = {}
    with open(path) as source:
        for line in source:
            match = PORT_LINE.match(line.strip())
            if not match:
                raise ValueError(f"{path}: unread line {line.strip()}")
            ports[(match.group(2), match.group(3) or "")] = (match.group(4), match.group(5))
    return ports


def port_timing(args, folder, corner, libraries, mode, kind):
    name = f"{kind}_{mode}_{corner}"
    if kind == "flat":
        environment = {"CHECK_LIBS": libraries, "CHECK_NETLIST": os.path.join(folder, "netlist", f"{args.cell}.v"),
                       "CHECK_TOP": args.cell, "CHECK_SPEF": os.path.join(folder, "spef", f"{args.cell}_{corner}.spef")}
    else:
        environment = {"CHECK_LIBS": os.path.join(folder, "lib", f"{args.cell}_{mode}_{corner}.lib"),
                       "CHECK_NETLIST": os.path.join(args.checks, "board.v"), "CHECK_TOP": f"{args.cell}_board",
                       "CHECK_SPEF": ""}
    environment["CHECK_SDC"] = os.path.join(folder, "sdc", "model", f"{mode}.sdc")
    environment["CHECK_REPORT"] = os.path.join(args.checks, f"{name}.txt")
    status, text = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/handoff_check_timing.tcl"],
                       environment, os.path.join(args.checks, f"{name}.log"))
    progress(f"{name} timed (exit {status})")
    return name, status, text


def compare_timing(args, results, report):
    failures = []
    report += ["", "Timing models against flat timing (slack in ns, model minus flat; "
               f"differences over {TOLERANCE_NS} ns listed, optimistic ones fail)"]
    for corner, _ in args.corner:
        for mode in args.modes:
            flat_name, model_name = f"flat_{mode}_{corner}", f"model_{mode}_{corner}"
            bad = [name for name in (flat_name, model_name) if results[name][0] != 0 or "port slacks written" not in results[name][1]]
            if bad:
                failures.append(f"timing: {', '.join(bad)} did not finish, see {args.checks}")
                continue

            # Every driver but the board nets must have parasitics
            annotation = re.search(r"Found (\d+) unannotated drivers.*?Found (\d+) partially unannotated", results[flat_name][1], re.S)
            if not annotation:
                failures.append(f"timing: {flat_name} gave no parasitic annotation report")
            elif int(annotation.group(1)) != args.board_nets + args.open_outputs + args.freed_outputs \
                    or int(annotation.group(2)) != 0:
                freed = f", the {args.freed_outputs} open outputs of freed cells" if args.freed else ""
                failures.append(f"timing: {flat_name} has {annotation.group(1)} unannotated and {annotation.group(2)} "
                                f"partially unannotated drivers, expected the {args.board_nets} board nets{freed} and the "
                                f"{args.open_outputs} open spare outputs only")
            flat = read_ports(os.path.join(args.checks, f"{flat_name}.txt"))
            model = read_ports(os.path.join(args.checks, f"{model_name}.txt"))
            ports = {port for port, clock in flat if not clock}
            if ports != {port for port, clock in model if not clock}:
                failures.append(f"timing: {mode} at {corner}, ports differ: "
                                f"{sorted(ports ^ {port for port, clock in model if not clock})}")
                continue

            # Compare each port, then each port against each clock
            # A check that only flat timing makes is one the model misses, so it counts as optimistic.
            worst = {"setup": 0.0, "hold": 0.0}
            notes = []
            optimistic = {}
            timed = 0
            for key in sorted(set(flat) | set(model)):
                port, clock = key
                where = f"{port}{' to ' + clock if clock else ''}"
                for index, side in enumerate(("setup", "hold")):
                    a = flat.get(key, ("none", "none"))[index]
                    b = model.get(key, ("none", "none"))[index]
                    if a == "none" and b == "none":
                        continue
                    if a == "none" and not clock:
                        failures.append(f"timing: {mode} at {corner}, {where} {side} is timed in the model ({b}) alone")
                        continue
                    if b == "none":
                        notes.append(f"  {where} {side}: flat {a}, not timed in the model")
                        optimistic.setdefault(port, []).append(f"{where} {side} not timed in the model")
                        continue
                    if a == "none":
                        notes.append(f"  {where} {side}: model {b}, not timed flat")
                        continue
                    timed += 1
                    difference = float(b) - float(a)
                    if abs(difference) > abs(worst[side]):
                        worst[side] = difference
                    if abs(difference) > TOLERANCE_NS:
                        notes.append(f"  {where} {side}: flat {a}, model {b} ({difference:+.3f})")
                    if difference > TOLERANCE_NS:
                        optimistic.setdefault(port, []).append(f"{where} {side} {difference:+.3f}")
            for port, found in sorted(optimistic.items()):
                failures.append(f"timing: {mode} at {corner}, the model reads {port} optimistic beyond {TOLERANCE_NS} ns: "
                                f"{', '.join(found)}")
            counted = "board nets, open spare outputs and freed cells" if args.freed else "board nets and open spare outputs"
            report += [f"{mode} at {corner}: {timed} port and clock checks, largest difference setup {worst['setup']:+.3f}, "
                       f"hold {worst['hold']:+.3f}; annotation: {annotation.group(1) if annotation else '?'} "
                       f"unannotated drivers ({counted})"] + notes
    return failures


# Read the supply voltages of a Liberty file
def voltage_map(path):
    with open(path) as source:
        head = source.read(20000)
    return {name.upper(): float(value) for name, value in
            re.findall(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.]+)\s*\)', head)}


# Check each model's supplies against the pad cells' Liberty of its corner
def check_voltages(args, folder, report):
    failures = []
    report += ["", "Supply voltages of the models"]
    for corner, libraries in args.corner:
        pads = [path for path in libraries.split() if "/sg13g2_io_" in path]
        if len(pads) != 1:
            failures.append(f"voltage: {corner} names {len(pads)} pad Liberty files, expected one")
            continue
        kit = voltage_map(pads[0])
        expected = {"IOVDD": kit.get("IOVDD"), "IOVSS": 0.0, "VDD": kit.get("VDD"), "VSS": 0.0}
        if None in expected.values():
            failures.append(f"voltage: {pads[0]} gives no vdd or iovdd")
            continue
        for mode in args.modes:
            path = os.path.join(folder, "lib", f"{args.cell}_{mode}_{corner}.lib")
            if not os.path.isfile(path):
                failures.append(f"voltage: {path} is missing")
                continue
            found = voltage_map(path)
            wrong = [f"{name} {found.get(name)} V, the kit {expected[name]} V" for name in SUPPLIES
                     if found.get(name) is None or abs(found[name] - expected[name]) > 0.001]
            report += [f"{mode} at {corner}: " + ", ".join(f"{name} {found.get(name)} V" for name in SUPPLIES)]
            if wrong:
                failures.append(f"voltage: {os.path.basename(path)} gives {'; '.join(wrong)}")
    return failures


# Compare the pad list with the committed one
def check_pads(args, folder, report):
    built = os.path.join(folder, "pads", "pad_list.csv")
    lists = []
    for path in (built, args.committed_pads):
        if not os.path.isfile(path):
            return [f"pads: {path} is missing"]
        with open(path) as source:
            lists.append([line.rstrip("\n") for line in source if not line.startswith("#")])
    changed = [f"{line}" for line in lists[0] if line not in lists[1]] + \
              [f"missing {line}" for line in lists[1] if line not in lists[0]]
    report += ["", "Pad list", f"{built}: {len(lists[0]) - 1} pads against {len(lists[1]) - 1} in {args.committed_pads}, "
               f"{len(changed)} rows differ"]
    if lists[0] != lists[1]:
        return [f"pads: {built} differs from {args.committed_pads}: {changed[:3] or 'the rows are in another order'}"]
    return []


def check_constraints(args, folder, corner, libraries, mode):
    name = f"sdc_{mode}_{corner}"
    environment = {"CHECK_LIBS": libraries, "CHECK_NETLIST": os.path.join(folder, "netlist", f"{args.cell}.v"),
                   "CHECK_TOP": args.cell, "CHECK_SPEF": os.path.join(folder, "spef", f"{args.cell}_{corner}.spef"),
                   "CHECK_SDC": os.path.join(folder, "sdc", f"{mode}.sdc"),
                   "CHECK_REPORT": os.path.join(args.checks, f"{name}.txt")}
    status, text = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/handoff_check_sdc.tcl"],
                       environment, os.path.join(args.checks, f"{name}.log"))
    progress(f"{name} read (exit {status})")
    return name, status, text


def link_netlist(args, folder, libraries):
    status, text = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/handoff_check_netlist.tcl"],
                       {"CHECK_LIBS": libraries, "CHECK_TOP": args.cell,
                        "CHECK_NETLISTS": os.path.join(folder, "netlist", f"{args.cell}.v")},
                       os.path.join(args.checks, "netlist.log"))
    progress(f"netlist linked (exit {status})")
    return status, text


# Supply pins of each master
def supply_pins(lefs):
    pins = {}
    for lef in lefs:
        master = pin = None
        with open(lef) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    pins.setdefault(master, {})
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and master and pin:
                    pins[master][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return pins


# Check that every supply pin of every instance is on its own supply net
# Pad pins named IO* belong to the I/O supply, every other power or ground pin to the core supply.
def check_pg_netlist(args, folder, report):
    path = os.path.join(folder, "netlist", f"{args.cell}.pg.v")
    masters = supply_pins(args.lef)
    with open(path) as source:
        body = source.read()
    instances = 0
    unknown = set()
    missing = []
    supplies = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        master, name = match.groups()
        instances += 1
        if master not in masters:
            unknown.add(master)
            continue
        connections = {pin.lstrip("\\"): net for pin, net in
                       re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", statement)}
        for pin, use in masters[master].items():
            net = connections.get(pin, "")
            supplies[net] = supplies.get(net, 0) + 1
            expected = ("IO" if pin.upper().startswith("IO") else "") + ("VDD" if use == "POWER" else "VSS")
            if net != expected:
                missing.append(f"{name}/{pin} on '{net}', not {expected}")
    report += [f"{os.path.basename(path)}: {instances} instances, supply pins on "
               + ", ".join(f"{net or 'nothing'} ({count})" for net, count in sorted(supplies.items()))]
    failures = []
    if unknown:
        failures.append(f"netlists: masters missing from the LEFs: {sorted(unknown)}")
    if missing:
        failures.append(f"netlists: {len(missing)} supply pins off their supply nets, first {missing[:3]}")
    return failures, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the supply pins of each master")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--modes", default=",".join(MODES), help="modes whose models are timed and read")
    parser.add_argument("--committed-pads", default="handoff/pad_list.csv")
    parser.add_argument("--parts", default="lef,gds,timing,voltage,pads,sdc,netlists", help="checks to run, by name")
    parser.add_argument("--freed", help="cell table of an ECO plan, whose freed cells that drive nothing have open outputs")
    args = parser.parse_args()
    args.checks = os.path.join(args.folder, "checks")
    args.modes = args.modes.split(",")
    if set(args.modes) - set(MODES):
        parser.error(f"unknown modes {sorted(set(args.modes) - set(MODES))}")
    os.makedirs(args.checks, exist_ok=True)
    folder = args.folder
    parts = args.parts.split(",")
    report = [f"Consumer checks of {folder}: {', '.join(parts)}", ""]
    failures = []

    # Read the abstract and the layout
    if "lef" in parts:
        progress("reading the LEF in OpenROAD")
        failures += check_lef(args, folder, report)
    if "gds" in parts:
        progress("reading the GDS in KLayout")
        failures += check_gds(args, folder, report)

    # Time the models and the flat netlist
    ports = board_wrapper(os.path.join(folder, "netlist", f"{args.cell}.v"), args.cell, os.path.join(args.checks, "board.v"))
    _, def_pins = def_ports(os.path.join(args.final, "final.def"))
    args.board_nets = sum(1 for pin in def_pins.values() if pin["use"] == "SIGNAL")
    progress(f"board wrapper with {ports} port groups, {args.board_nets} board nets")

    # Count the open outputs of the spare cells and of the cells that an ECO freed
    # They drive no net and so carry no parasitics, like the board nets.
    freed = read_plan(args.freed, "freed", "drives nothing") if args.freed else {}
    args.open_outputs, args.freed_outputs, stale = open_outputs(os.path.join(folder, "netlist", f"{args.cell}.v"),
                                                                args.lef, freed)
    progress(f"{args.open_outputs} open outputs of spare cells")
    if args.freed:
        progress(f"{args.freed_outputs} open outputs of the {len(freed)} freed cells that drive nothing in {args.freed}")
    if stale:
        failures.append(f"netlists: {len(stale)} freed cells of {args.freed} are not left open: {stale[:3]}")
    jobs = []
    sdc_jobs = []
    netlist_job = None
    slow = args.corner[0]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if "timing" in parts:
            for corner, libraries in args.corner:
                for mode in args.modes:
                    for kind in ("flat", "model"):
                        jobs.append(pool.submit(port_timing, args, folder, corner, libraries, mode, kind))
        if "sdc" in parts:
            sdc_jobs = [pool.submit(check_constraints, args, folder, slow[0], slow[1], mode) for mode in MODES]
        if "netlists" in parts:
            netlist_job = pool.submit(link_netlist, args, folder, slow[1])
    if jobs:
        results = {name: (status, text) for name, status, text in (job.result() for job in jobs)}
        failures += compare_timing(args, results, report)

    # Read the models' supplies and compare the pad list
    if "voltage" in parts:
        failures += check_voltages(args, folder, report)
    if "pads" in parts:
        failures += check_pads(args, folder, report)

    # Read each mode's whole constraints
    if sdc_jobs:
        report += ["", f"Constraints as shipped, flat at {slow[0]}"]
    for job in sdc_jobs:
        name, status, text = job.result()
        match = re.search(r"^check sdc: (.*)$", text, re.M)
        warnings = sorted(set(re.findall(r"^Warning[^:]*: (.*)$", text, re.M)))
        if status != 0 or not match:
            failures.append(f"SDC: {name} did not finish")
            continue
        report += [f"{name}: {match.group(1)}; {len(warnings)} distinct warnings"] + [f"  {line}" for line in warnings[:10]]

    # Link the netlist and check the supplies of the other
    if netlist_job:
        status, text = netlist_job.result()
        counts = re.findall(r"^check netlist: (\S+) (\d+) instances, (\d+) nets$", text, re.M)
        report += ["", "Netlists"]
        if status != 0 or len(counts) != 1:
            failures.append("netlists: the netlist did not link")
        else:
            report += [f"{os.path.basename(counts[0][0])}: {counts[0][1]} instances and {counts[0][2]} nets linked in OpenSTA"]
        progress("checking the supply connections")
        pg_failures, pg_instances = check_pg_netlist(args, folder, report)
        failures += pg_failures
        if counts and int(counts[0][1]) != pg_instances:
            failures.append(f"netlists: {counts[0][1]} instances without supplies, {pg_instances} with")

    report += ["", "Failures" if failures else "No failures"] + [f"  {failure}" for failure in failures]
    with open(os.path.join(args.checks, "summary.txt"), "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"{0 if failures else 1} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
