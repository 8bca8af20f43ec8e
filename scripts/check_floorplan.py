#!/usr/bin/env python3
# Floorplan and scan check of the placed design
import argparse
import re
import sys
from collections import defaultdict

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


# Read flow settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)(?:\(([^)]+)\))?\s+(.*?)\s*$", line)
        if not match:
            continue
        name, key, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        if key is None:
            settings[name] = value
        else:
            settings.setdefault(name, {})[key] = value
    return settings


# Read macro sizes, classes and signal pins
sites = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        use = None
        layer = None
        site = None
        in_properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif words[0] == "SIZE" and name is None and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                masters[name]["pins"].append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# Read the placed DEF
def read_def(path):
    design = {"rows": [], "components": {}, "blockages": [], "nets": {}, "special_layers": defaultdict(set), "net_layers": defaultdict(set), "pins": {}}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"-?\d+$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                count = int(words[7])
                step = float(words[11])
                design["rows"].append((float(words[3]), float(words[4]), float(words[3]) + count * step, words[2]))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES", "PINS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        text = statement
        statement = []
        if section == "COMPONENTS" and text[0] == "-":
            place = None
            for index, word in enumerate(text):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(text[index + 2]), float(text[index + 3]), text[index + 5], word)
            design["components"][text[1]] = {"master": text[2], "place": place}
        elif section == "BLOCKAGES" and text[0] == "-" and text[1] == "PLACEMENT":
            soft = "+" in text and "SOFT" in text
            index = text.index("RECT")
            numbers = [float(word) for word in text[index + 1:index + 9] if re.match(r"-?\d+$", word)]
            design["blockages"].append((soft, numbers))
        elif section == "NETS" and text[0] == "-":
            connections = []
            index = 2
            while index < len(text) and text[index] == "(":
                connections.append((text[index + 1], text[index + 2]))
                index += 4
            design["nets"][text[1]] = connections
            for word_index, word in enumerate(text):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and word_index + 1 < len(text):
                    design["net_layers"][text[1]].add(text[word_index + 1])
        elif section == "SPECIALNETS" and text[0] == "-":
            index = 2
            while index < len(text) and text[index] == "(":
                design["nets"].setdefault(text[1], []).append((text[index + 1], text[index + 2]))
                index += 4
            for word_index, word in enumerate(text):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and word_index + 1 < len(text):
                    design["special_layers"][text[1]].add(text[word_index + 1])
        elif section == "PINS" and text[0] == "-":
            design["pins"][text[1]] = text[text.index("NET") + 1]
    return design


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", default=[])
arguments = parser.parse_args()

print(f"check_floorplan: reading {arguments.settings}", flush=True)
settings = read_settings(arguments.settings)
masters = read_lef([arguments.tech_lef] + arguments.lef)
print(f"check_floorplan: reading {arguments.def_file}", flush=True)
design = read_def(arguments.def_file)
units = design["units"]
tolerance = 0.01


def box_of(name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y, orientation, _ = component["place"]
    x /= units
    y /= units
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - tolerance and second[0] < first[2] - tolerance and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance


# Check die and core
die = [value / units for value in design["die"]]
die_width = die[2] - die[0]
die_height = die[3] - die[1]
report("die", abs(die_width - die_height) < tolerance, f"{die_width:.2f} x {die_height:.2f} um")
site_height = sites["CoreSite"][1]
core_x0 = min(row[0] for row in design["rows"]) / units
core_y0 = min(row[1] for row in design["rows"]) / units
core_x1 = max(row[2] for row in design["rows"]) / units
core_y1 = max(row[1] for row in design["rows"]) / units + site_height
core_side = float(settings["core_side"])
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0
report("core", abs(core_width - core_side) < 1.0 and abs(core_height - core_side) < 5.0, f"({core_x0:.2f} {core_y0:.2f}) to ({core_x1:.2f} {core_y1:.2f}), {core_width:.2f} x {core_height:.2f} um against {core_side} um")

# Sort components by kind
macros = {}
pads = {}
cells = {}
for name, component in design["components"].items():
    master = masters.get(component["master"])
    if master is None:
        report("views", False, f"{name} has no LEF view of {component['master']}")
        continue
    kind = master["class"]
    if kind.startswith("BLOCK"):
        macros[name] = component
    elif kind.startswith("PAD") and kind.split()[-1] in ("INPUT", "OUTPUT", "INOUT", "POWER"):
        pads[name] = component
    elif kind.startswith("CORE"):
        cells[name] = component

# Check every cell is placed
unplaced = [name for name, component in design["components"].items() if component["place"] is None]
report("placed", not unplaced, f"{len(design['components'])} components, {len(unplaced)} unplaced {unplaced[:3]}")

# Check utilization
cell_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1] for component in cells.values() if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
macro_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1] for component in macros.values())
utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
target = float(settings["utilization_target"])
tolerance = float(settings["utilization_tolerance"])
inside = target - tolerance <= utilization <= target + tolerance
report("utilization", inside, f"{utilization:.1f}% of the core ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), {target} +- {tolerance}%")


# Find macros by instance name
def macro_named(short):
    found = [name for name in macros if f"{short}." in name or name.endswith(short)]
    if len(found) != 1:
        report("macros", False, f"{len(found)} macros match {short}")
        return None
    return found[0]


def pin_edge(name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    orientation = component["place"][2]
    low = sum(1 for _, _, y in masters[component["master"]]["pins"] if y < height / 2)
    high = len(masters[component["master"]]["pins"]) - low
    facing = "south" if low > high else "north"
    if orientation in ("FS", "S"):
        facing = "north" if facing == "south" else "south"
    return facing


# Check macro orientation and overlaps
allowed = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
allowed_def = {allowed[name] for name in settings["macro_orientations"]}
for name, component in sorted(macros.items()):
    orientation = component["place"][2]
    report("orientation", orientation in allowed_def, f"{name} is {orientation}, allowed {sorted(allowed_def)}")
    box = box_of(name)
    inside = box[0] >= core_x0 - tolerance and box[1] >= core_y0 - tolerance and box[2] <= core_x1 + tolerance and box[3] <= core_y1 + tolerance
    report("inside", inside, f"{name} at ({box[0]:.2f} {box[1]:.2f}) to ({box[2]:.2f} {box[3]:.2f})")
names = sorted(macros)
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        if overlap(box_of(names[first]), box_of(names[second])):
            report("overlap", False, f"{names[first]} overlaps {names[second]}")

# Check macro placement from the data flow
channel = float(settings["macro_channel"])
banks = [macro_named(short) for short in settings["capture_banks"]]
if None not in banks:
    boxes = [box_of(name) for name in banks]
    report("capture banks", all(abs(box[1] - core_y0) < tolerance for box in boxes), "flush with the south core edge")
    report("capture banks", all(pin_edge(name) == "north" for name in banks), "pins face north")
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
    report("capture banks", all(abs(gap - channel) < 0.5 for gap in gaps), f"west to east in order with channels {[round(gap, 2) for gap in gaps]} um")
msg_ram0 = macro_named("u_msg_ram0")
msg_ram1 = macro_named("u_msg_ram1")
llr_ram = macro_named("u_llr_ram")
pilot_ram = macro_named("u_pilot_ram")
result_ram = macro_named("u_result_ram")
if msg_ram0 and msg_ram1:
    first, second = box_of(msg_ram0), box_of(msg_ram1)
    report("message RAMs", abs(first[3] - core_y1) < tolerance and abs(second[3] - core_y1) < tolerance, "flush with the north core edge")
    report("message RAMs", abs(first[2] - core_x1) < tolerance and abs(first[0] - second[2] - channel) < 0.5, f"u_msg_ram0 at the east edge, u_msg_ram1 {first[0] - second[2]:.2f} um west of it")
    report("message RAMs", pin_edge(msg_ram0) == "south" and pin_edge(msg_ram1) == "south", "pins face south")
if llr_ram and msg_ram0:
    box = box_of(llr_ram)
    report("LLR RAM", abs(box[2] - core_x1) < tolerance and box[3] < box_of(msg_ram0)[1] and pin_edge(llr_ram) == "north", f"at the east edge below the message RAMs, pins {pin_edge(llr_ram)}")
if pilot_ram:
    box = box_of(pilot_ram)
    middle = (box[1] + box[3]) / 2
    report("pilot RAM", abs(box[0] - core_x0) < tolerance and abs(middle - (core_y0 + core_y1) / 2) < 4.0 and pin_edge(pilot_ram) == "south", f"at the west edge, centre {middle:.2f} um, pins {pin_edge(pilot_ram)}")
if result_ram and pilot_ram and msg_ram1:
    box = box_of(result_ram)
    clearance = box_of(msg_ram1)[1] - box[3]
    report("result RAM", abs(box[0] - core_x0) < tolerance and box[1] > box_of(pilot_ram)[3] and pin_edge(result_ram) == "south", f"at the west edge above the pilot RAM, pins {pin_edge(result_ram)}")
    report("result RAM", clearance >= float(settings["result_ram_gap"]) - tolerance, f"{clearance:.2f} um below the pin edge of u_msg_ram1, at least {settings['result_ram_gap']}")

# Check keep-outs
halo = float(settings["macro_halo"])
band = float(settings["pin_edge_band"])
hard = [[value / units for value in numbers] for soft, numbers in design["blockages"] if not soft]
soft = [[value / units for value in numbers] for soft_flag, numbers in design["blockages"] if soft_flag]
for name in sorted(macros):
    box = box_of(name)
    edge = pin_edge(name)
    if edge == "south":
        halo_box = (box[0] - halo, box[1], box[2] + halo, box[3] + halo)
        band_box = (box[0], box[1] - band, box[2], box[1])
    else:
        halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3])
        band_box = (box[0], box[3], box[2], box[3] + band)
    halo_held = any(all(abs(a - b) < tolerance for a, b in zip(blockage, halo_box)) for blockage in hard)
    band_held = any(all(abs(a - b) < tolerance for a, b in zip(blockage, band_box)) for blockage in soft)
    report("keep-out", halo_held and band_held, f"{name}: hard halo of {halo} um {'held' if halo_held else 'missing'}, soft band of {band} um on the {edge} pin edge {'held' if band_held else 'missing'}")
intruders = []
for name, component in cells.items():
    box = box_of(name)
    for blockage in hard:
        if overlap(box, blockage):
            intruders.append(name)
            break
report("keep-out", not intruders, f"{len(intruders)} cells inside hard halos {intruders[:3]}")
channels = 0
for first in names:
    for second in names:
        a, b = box_of(first), box_of(second)
        if b[0] > a[2] and b[0] - a[2] <= channel + 1 and b[1] < a[3] and b[3] > a[1]:
            channels += 1
            channel_box = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            held = any(all(abs(x - y) < tolerance for x, y in zip(blockage, channel_box)) for blockage in soft)
            report("keep-out", held, f"channel between {first} and {second} {'held' if held else 'open'}")

# Check pad sides and order
port_of_net = {net: port for port, net in design["pins"].items()}
pad_port = {}
for net, connections in design["nets"].items():
    for instance, pin in connections:
        if instance in pads and pin == "pad" and net in port_of_net:
            pad_port[instance] = port_of_net[net]


def side_of(name):
    box = box_of(name)
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


supply_kind = {value: key for key, value in settings["supply_master"].items()}
for side in ("west", "north", "east", "south"):
    on_side = [name for name in pads if side_of(name) == side]
    if side in ("west", "east"):
        on_side.sort(key=lambda name: box_of(name)[1])
    else:
        on_side.sort(key=lambda name: box_of(name)[0])
    found = []
    for name in on_side:
        master = design["components"][name]["master"]
        found.append(supply_kind.get(master, pad_port.get(name, "?")))
    expected = settings["pad_order"][side]
    report("pads", found == expected, f"{side} side holds {len(found)} pads in the planned order" if found == expected else f"{side} side holds {found}, planned {expected}")
    if side in ("north", "south"):
        span = (die[2] - die[0]) - 2 * (float(settings["seal_ring_offset"]) + float(settings["bond_pad_size"]) + float(settings["pad_length"]))
        start = die[0] + float(settings["seal_ring_offset"]) + float(settings["bond_pad_size"]) + float(settings["pad_length"])
        centres = [((box_of(name)[0] + box_of(name)[2]) / 2 - start) / span for name in on_side if design["components"][name]["master"] in (settings["supply_master"]["VDD"], settings["supply_master"]["VSS"])]
        quarters = all(min(abs(centre - quarter) for quarter in (0.125, 0.375, 0.625, 0.875)) < 0.02 for centre in centres) and len(centres) == 4
        report("pads", quarters, f"{side} core supply pads at {[round(centre, 3) for centre in centres]} of the edge")

# Check routing layers
layer_max = settings["signal_layer_max"]
power_only = settings["power_only_layer"]
report("routing layers", layer_max == "TopMetal1" and power_only == "TopMetal2", f"signals {settings['signal_layer_min']} to {layer_max}, {power_only} for supplies only")
signal_on_power = [net for net, layers in design["net_layers"].items() if power_only in layers]
report("routing layers", not signal_on_power, f"{len(signal_on_power)} signal nets on {power_only} {signal_on_power[:3]}")
strange = [net for net, layers in design["special_layers"].items() if power_only in layers and net not in ("VDD", "VSS")]
report("routing layers", not strange, f"special nets on {power_only}: {sorted(net for net, layers in design['special_layers'].items() if power_only in layers)}")

# Index pins of nets
net_of_pin = {}
loads = defaultdict(list)
for net, connections in design["nets"].items():
    for instance, pin in connections:
        net_of_pin[(instance, pin)] = net
        loads[net].append((instance, pin))


def pad_on_port(port):
    net = design["pins"].get(port)
    for instance, pin in design["nets"].get(net, []):
        if instance in pads and pin == "pad":
            return instance
    return None


def driver_of(net):
    for instance, pin in loads[net]:
        if instance in cells and pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
            return instance, pin
        if instance in pads and pin == "p2c":
            return instance, pin
    return None, None


def buffered_from(net):
    inversions = 0
    for _ in range(100):
        instance, pin = driver_of(net)
        master = cells[instance]["master"] if instance in cells else ""
        if master.startswith("sg13g2_buf_"):
            net = net_of_pin.get((instance, "A"))
        elif master.startswith("sg13g2_inv_"):
            net = net_of_pin.get((instance, "A"))
            inversions += 1
        else:
            break
    return net if inversions % 2 == 0 else None


def is_falling(flop):
    net = net_of_pin.get((flop, "CLK"))
    inversions = 0
    for _ in range(64):
        instance, pin = driver_of(net)
        if instance is None or instance in pads:
            break
        master = design["components"][instance]["master"]
        if master.startswith("sg13g2_inv_"):
            inversions += 1
            net = net_of_pin.get((instance, "A"))
        elif master.startswith("sg13g2_buf_"):
            net = net_of_pin.get((instance, "A"))
        elif master.startswith("sg13g2_mux2"):
            net = net_of_pin.get((instance, "A0"))
        else:
            break
    return inversions % 2 == 1


def feeds_one_flop(flop):
    net = net_of_pin.get((flop, "Q"))
    if net is None:
        return False
    others = [(instance, pin) for instance, pin in loads[net] if (instance, pin) != (flop, "Q")]
    return len(others) == 1 and others[0][1] == "D" and design["components"][others[0][0]]["master"].startswith("sg13g2_sdf")


# Follow a net through buffers and inverters
# Repair drives long nets through buffers and inverter pairs, so a sink counts where an even number of inversions reaches it.
def sinks_of(net):
    found = []
    fanouts = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        sinks = [(instance, pin) for instance, pin in loads[current] if pin not in ("X", "Y", "Q", "p2c", "GCLK") and instance != "PIN"]
        fanouts.append(len(sinks))
        for instance, pin in sinks:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and master.startswith("sg13g2_buf_"):
                pending.append((net_of_pin.get((instance, "X")), inversions))
            elif pin == "A" and master.startswith("sg13g2_inv_"):
                pending.append((net_of_pin.get((instance, "Y")), inversions + 1))
            elif inversions % 2 == 0:
                found.append((instance, pin))
    return found, fanouts


# Trace scan chains from scan_in to scan_out
chain_count = int(settings["scan_chains"])
scan_mode_pad = pad_on_port("scan_mode")
scan_mode_net = net_of_pin.get((scan_mode_pad, "p2c")) if scan_mode_pad else None
# Spare flip-flops belong to no chain, and the spare cell check holds their scan pins to tie cells.
scan_flops = {name for name, component in cells.items() if component["master"].startswith("sg13g2_sdf") and not name.startswith("spare_")}
chained = set()
lengths = []
for chain in range(chain_count):
    in_pad = pad_on_port(f"scan_in[{chain}]")
    out_pad = pad_on_port(f"scan_out[{chain}]")
    if in_pad is None or out_pad is None:
        report("scan chains", False, f"chain {chain} has no scan_in or scan_out pad")
        continue
    net = net_of_pin.get((in_pad, "p2c"))
    members = []
    ended = False
    held = False
    while net is not None and len(members) <= len(scan_flops):
        sinks, _ = sinks_of(net)
        if (out_pad, "c2p") in sinks:
            ended = True
            break
        for instance, pin in sinks:
            master = cells.get(instance, {}).get("master", "")
            if master.startswith("sg13g2_and2_") and buffered_from(net_of_pin.get((instance, "B"))) == scan_mode_net:
                if (out_pad, "c2p") in sinks_of(net_of_pin.get((instance, "X")))[0]:
                    ended = held = True
        if ended:
            break
        following = [instance for instance, pin in sinks if pin == "SCD"]
        if len(following) != 1:
            break
        members.append(following[0])
        net = net_of_pin.get((following[0], "Q"))
    report("scan chains", ended and bool(members), f"chain {chain}: {len(members)} flip-flops from scan_in[{chain}] {'to' if ended else 'never reaching'} scan_out[{chain}]")
    report("scan chains", held, f"chain {chain}: scan_out[{chain}] {'held low by scan_mode outside scan mode' if held else 'not held low outside scan mode'}")
    if not members:
        continue
    lengths.append(len(members))
    chained.update(members)
    falling = [index for index, flop in enumerate(members) if is_falling(flop)]
    report("scan chains", all(index < len(falling) for index in falling), f"chain {chain}: falling-edge flip-flops at positions {falling}")
    report("scan chains", not feeds_one_flop(members[-1]) and "first_stage" not in members[-1], f"chain {chain} ends on {members[-1]}")
if lengths:
    report("scan chains", len(lengths) == chain_count and max(lengths) - min(lengths) <= 1, f"lengths {lengths}, balanced within one flip-flop")
missing = scan_flops - chained
report("scan chains", not missing, f"{len(scan_flops)} scan flip-flops, {len(missing)} outside every chain {sorted(missing)[:3]}")

# Check scan enable tree
enable_pad = pad_on_port("scan_en")
enable_net = net_of_pin.get((enable_pad, "p2c")) if enable_pad else None
enable_sinks, fanouts = sinks_of(enable_net) if enable_net else ([], [])
reached = sum(1 for instance, pin in enable_sinks if pin == "SCE")
enable_pins = sum(1 for name, component in cells.items() if component["master"].startswith(("sg13g2_sdf", "sg13g2_slgcp")) and not name.startswith("spare_"))
largest = max(fanouts) if fanouts else 0
report("scan enable", reached == enable_pins and largest <= 16 and len(fanouts) > 1, f"{len(fanouts)} nets in the scan_en tree, largest fanout {largest}, {reached} of {enable_pins} enable pins reached")

# Summary
passed = sum(1 for result in results if result)
failed = len(results) - passed
print(f"check_floorplan: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
