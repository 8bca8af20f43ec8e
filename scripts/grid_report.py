#!/usr/bin/env python3
# Supply grid report
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib
import traceback
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402

NETS = ("VDD", "VSS")
SIDES = {"n": "north", "e": "east", "s": "south", "w": "west"}
STACK_ROLES = {("Metal1", "TopMetal1"): "cell rails to the TopMetal1 mesh and rings",
               ("Metal4", "TopMetal1"): "SRAM pins through the straps to the mesh",
               ("Metal4", "Metal5"): "SRAM pins to the Metal5 straps",
               ("Metal5", "TopMetal1"): "Metal5 straps and pad ring sides to TopMetal1",
               ("Metal5", "TopMetal2"): "SRAM straps under a mesh crossing",
               ("TopMetal1", "TopMetal2"): "mesh crossings, ring corners and pad straps"}


def progress(text):
    print(f"grid report: {text}", flush=True)


def fail(text):
    raise SystemExit(f"grid report: {text}")


# Read the flow's settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name):
    if name not in settings:
        fail(f"no {name} in the settings")
    return float(settings[name])


def number(value):
    return f"{value:,.2f}".rstrip("0").rstrip(".")


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def point(x, y):
    return f"({x:.2f}, {y:.2f})"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


# Read sign-off's report of the run
def read_signoff(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"no sign-off report in {folder}")
    report = json.load(open(path))
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks or checks[name].get("status") not in ("pass", "fail"):
            fail(f"the sign-off run in {folder} has no result of its {name} check")
    return report


def item_text(check, name):
    for item in check.get("items") or []:
        if item.get("name") == name:
            return item.get("text", "")
    fail(f"sign-off reports no item {name}")


def figure(check, name):
    entry = check.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(value, (int, float)):
        fail(f"sign-off reports no figure {name}")
    return float(value)


# Read the workload that gave the activity
def read_workload(report):
    power = report["checks"]["power"]
    total = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item_text(power, "total"))
    annotated = re.search(r"([\d.]+) %.*of (\d+) pins", item_text(power, "annotated"))
    window = None
    for note in power.get("notes", []):
        window = window or re.search(r"from ([\d.e+]+) to ([\d.e+]+) ns of the run's ([\d.e+]+)", note)
    if not (total and annotated and window):
        fail("the power check does not give the run, the annotated pins and the window")
    return {"run": total.group(1).rstrip(","), "mode": total.group(2).rstrip(","), "corner": total.group(3),
            "annotated_pct": float(annotated.group(1)), "pins": int(annotated.group(2)),
            "from_ns": float(window.group(1)), "to_ns": float(window.group(2)), "length_ns": float(window.group(3)),
            "power_mw": figure(power, "power_mw"), "pad_power_mw": figure(power, "pad_power_mw"),
            "parts": {name: figure(power, f"{name}_power_mw") for name in
                      ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")}}


# Read the static drop of each rail
def read_drops(report, folder, scale):
    drops = {}
    supply = None
    for line in open(os.path.join(folder, "ir", "VDD.log")):
        match = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
        if match:
            supply = float(match.group(1))
    if not supply:
        fail("the VDD log of the ir check gives no supply voltage")
    for net in NETS:
        text = item_text(report["checks"]["ir"], f"drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
        if not match:
            fail(f"unreadable drop of {net}: {text}")
        drops[net] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)), "mv": float(match.group(3)),
                      "instance": match.group(4), "where": (float(match.group(5)), float(match.group(6)))}

        # Take each pin's drop from the solver's voltages
        points = []
        reader = csv.reader(open(os.path.join(folder, "ir", f"{net}.voltage.csv")))
        header = next(reader, [])
        if [column.strip() for column in header] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unknown columns in the {net} voltages: {header}")
        for row in reader:
            volts = float(row[5])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row[3]), float(row[4]), 1000.0 * drop * scale, row[0]))
        if not points:
            fail(f"no voltages of {net}")
        worst = max(points, key=lambda point: point[2])
        if abs(worst[2] / scale - drops[net]["mv"]) > 0.01:
            fail(f"the {net} voltages give {worst[2] / scale:.3f} mV, sign-off {drops[net]['mv']} mV")
        drops[net]["points"] = points
        progress(f"{net} drop {drops[net]['mv']} mV at the workload's power, {len(points)} pins read")
    return drops, supply


# Describe the grid from the DEF
def describe_grid(layouts, settings, core):
    rows = []
    notes = []
    ring_widths = {setting(settings, "ring_width"): "core ring", setting(settings, "pad_ring_width"): "pad ring"}
    mesh_width = setting(settings, "mesh_width")
    strap_width = setting(settings, "sram_strap_width")
    parts = defaultdict(lambda: {net: [] for net in NETS})
    for net in NETS:
        for layer, width, shape, box in layouts[net]["paths"]:
            outside_core = box[2] <= core[0] + 1 or box[0] >= core[2] - 1 or box[3] <= core[1] + 1 or box[1] >= core[3] - 1
            if shape == "RING":
                # A ring side that a later edit narrowed is told by its distance from the core: the core ring lies
                # inside the pad ring's offset.
                gap = max(core[0] - box[2], box[0] - core[2], core[1] - box[3], box[1] - core[3])
                kind = ring_widths.get(width) or ("core ring" if gap < setting(settings, "pad_ring_core_offset")
                                                  else "pad ring")
                key = (kind, layer, width)
            elif shape == "FOLLOWPIN":
                key = ("cell rails", layer, width)
            elif shape == "STRIPE" and layer.startswith("TopMetal") and width == mesh_width:
                key = ("mesh", layer, width)
            elif shape == "STRIPE" and layer == "Metal5" and width == strap_width:
                key = ("SRAM straps", layer, width)
            elif shape == "STRIPE" and outside_core:
                key = ("pad straps", layer, None)
            elif shape == "STRIPE":
                key = ("mesh pieces beside macros", layer, None)
            else:
                key = (f"{shape} patches", layer, None)
            parts[key][net].append((width, box))

    # Measure pitch and offset of repeated wires
    def spacing(boxes, vertical):
        centres = sorted({round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 3) for _, box in boxes})
        steps = Counter(round(after - before, 2) for before, after in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else None
        first = centres[0] - (core[0] if vertical else core[1]) if centres else None
        return pitch, first

    order = ["core ring", "pad ring", "mesh", "cell rails", "SRAM straps", "pad straps", "mesh pieces beside macros"]
    for key in sorted(parts, key=lambda key: (order.index(key[0]) if key[0] in order else len(order), key[1])):
        kind, layer, width = key
        found = parts[key]
        widths = sorted({number(entry[0]) for net in NETS for entry in found[net]}, key=float)
        place = ""
        if kind in ("core ring", "pad ring"):
            gaps = []
            for net in NETS:
                for _, box in found[net]:
                    gaps.append((max(core[0] - box[2], box[0] - core[2], core[1] - box[3], box[1] - core[3]), net))
            place = ", ".join(f"{net} {number(min(gap for gap, owner in gaps if owner == net))} um from the core"
                              for net in NETS if any(owner == net for _, owner in gaps))
        elif kind in ("mesh", "cell rails", "SRAM straps"):
            texts = []
            for net in NETS:
                if found[net]:
                    vertical = found[net][0][1][3] - found[net][0][1][1] > found[net][0][1][2] - found[net][0][1][0]
                    pitch, first = spacing(found[net], vertical)
                    text = f"{net} pitch {number(pitch)}" if pitch else f"{net}"
                    if kind == "mesh":
                        text += f", first {number(first)} from the core edge"
                    texts.append(text)
            place = "; ".join(texts)
        rows.append([kind, layer, ", ".join(widths), place or "not repeated"] + [str(len(found[net])) for net in NETS])
        if kind == "core ring" and width != setting(settings, "ring_width"):
            notes.append(f"The core ring's {layer} sides are {number(width)} um wide, not the setting's "
                         f"{number(setting(settings, 'ring_width'))} um: release 2.2's ECO narrows them on the side of "
                         f"the gap between VDD and VSS, so that the two lie 5 um apart, as the kit's rule TM2.bR asks "
                         f"of lines wider than 5 um over a run of more than 50 um.")

        # Name ring sides that one net lacks
        if kind in ("core ring", "pad ring"):
            sides = {net: set() for net in NETS}
            for net in NETS:
                for _, box in found[net]:
                    middle = centre(box)
                    if box[3] - box[1] > box[2] - box[0]:
                        sides[net].add("west" if middle[0] < (core[0] + core[2]) / 2 else "east")
                    else:
                        sides[net].add("south" if middle[1] < (core[1] + core[3]) / 2 else "north")
            for net, other in (NETS, NETS[::-1]):
                lacking = sorted(sides[other] - sides[net])
                if lacking:
                    notes.append(f"Note that the {kind} of {net} has no {layer} side on the {' and '.join(lacking)} "
                                 f"in this run, where {other} has one.")
    return rows, notes


# Group the vias into stacks
def describe_stacks(layouts, metals):
    stacks = defaultdict(lambda: {net: 0 for net in NETS})
    arrays = defaultdict(Counter)
    for net in NETS:
        layout = layouts[net]
        spots = defaultdict(list)
        for name, (x, y) in layout["placed"]:
            spots[(round(x, 3), round(y, 3))].append(layout["vias"][name])
        for vias in spots.values():
            vias.sort(key=lambda via: metals.index(via["bottom"]))
            runs = [[vias[0]]]
            for via in vias[1:]:
                if via["bottom"] == runs[-1][-1]["top"]:
                    runs[-1].append(via)
                else:
                    runs.append([via])
            for run in runs:
                key = (run[0]["bottom"], run[-1]["top"])
                stacks[key][net] += 1
                for via in run:
                    arrays[key][(metals.index(via["bottom"]), via["cut"], f"{via['rows']}x{via['columns']}")] += 1
    rows = []
    for key in sorted(stacks, key=lambda key: (metals.index(key[0]), metals.index(key[1]))):
        common = []
        for level in sorted({level for level, _, _ in arrays[key]}):
            counts = Counter({(cut, shape): count for (place, cut, shape), count in arrays[key].items() if place == level})
            (cut, shape), _ = counts.most_common(1)[0]
            common.append(f"{cut} {shape}")
        common = ", ".join(common)
        rows.append([f"{key[0]} to {key[1]}", STACK_ROLES.get(key, "other joins"), common] + [str(stacks[key][net]) for net in NETS])
    return rows


# Find the core supply pads and their bond pads
def find_pads(layout, settings, sizes):
    masters = {settings.get(f"supply_master({net})"): net for net in NETS}
    pads = []
    for name, (master, origin, orient) in layout["components"].items():
        if master not in masters:
            continue
        match = re.match(r"u_pad_([nesw])", name)
        if not match:
            fail(f"supply pad {name} does not name its side")
        box = current_density.place_box((0, 0) + sizes[master], origin, orient, sizes[master])
        bond_name = f"IO_BOND_{name}"
        if bond_name not in layout["components"]:
            fail(f"no bond pad {bond_name} for {name}")
        bond_master, bond_origin, bond_orient = layout["components"][bond_name]
        bond = current_density.place_box((0, 0) + sizes[bond_master], bond_origin, bond_orient, sizes[bond_master])
        pads.append({"name": name, "net": masters[master], "side": SIDES[match.group(1)], "box": box, "bond": bond})
    return sorted(pads, key=lambda pad: (list(SIDES.values()).index(pad["side"]),
                                         pad["box"][0] if pad["side"] in ("north", "south") else pad["box"][1]))


# Sum the current that enters the grid through each bond pad
def pad_currents(folder, pads):
    for net in NETS:
        mine = [pad for pad in pads if pad["net"] == net]
        for pad in mine:
            pad["amperes"] = 0.0
        reader = csv.reader(open(os.path.join(folder, "ir", f"{net}.current.csv")))
        next(reader, None)
        for row in reader:
            x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            for pad in mine:
                if current_density.inside(pad["bond"], x0, y0) != current_density.inside(pad["bond"], x1, y1):
                    pad["amperes"] += abs(current)
        progress(f"{net} enters through {len(mine)} pads, {1000 * sum(pad['amperes'] for pad in mine):.3f} mA in all")


# Read the die, and the core as the box around the DEF's rows
def read_outline(path):
    units = 1000.0
    die = None
    rows = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            values = [int(word) / units for word in words if word.lstrip("-").isdigit()]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif words[:1] == ["ROW"]:
            x, y, count, step = int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units
            rows.append((x, y, x + count * step))
        elif words[:1] in (["COMPONENTS"], ["NETS"]):
            break
    if die is None or not rows:
        fail(f"no die area or no rows in {path}")
    levels = sorted({row[1] for row in rows})
    height = min(after - before for before, after in zip(levels, levels[1:]))
    core = (min(row[0] for row in rows), levels[0], max(row[2] for row in rows), levels[-1] + height)
    return die, core


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Colour of a drop between 0 and 1 of the scale
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.25, (40, 170, 230)), (0.5, (60, 200, 90)), (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


# Draw the drop map of one rail
# The map holds the worst pin drop in each 10 um square of the core, and squares without pins stay white.
def draw_map(path, net, drop, die, core, macros, pads, run, scale):
    import klayout.db as db
    import klayout.lay as lay

    step = 10.0
    columns = int((core[2] - core[0]) // step) + 1
    rows = int((core[3] - core[1]) // step) + 1
    cells = {}
    for x, y, millivolts, _ in drop["points"]:
        key = (int((x - core[0]) // step), int((y - core[1]) // step))
        if 0 <= key[0] < columns and 0 <= key[1] < rows:
            cells[key] = max(cells.get(key, 0.0), millivolts)
    top = max(cells.values())
    red, green, blue = [], [], []
    for row in range(rows):
        for column in range(columns):
            value = cells.get((column, row))
            shade = (255, 255, 255) if value is None else colour(value / top)
            red.append(shade[0])
            green.append(shade[1])
            blue.append(shade[2])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.create_layout(False)
    cellview = view.cellview(index)
    layout = cellview.layout()
    cell = layout.create_cell("drop_map")
    cellview.cell = cell
    image = lay.Image(columns, rows, red, green, blue)
    image.min_value = 0
    image.max_value = 255
    image.trans = db.DCplxTrans(step, 0, False, db.DVector(core[0], core[1]))
    view.insert_image(image)

    # Draw outlines, pads and labels
    styles = {"outline": (1, 0x000000, 0x000000, 1), "macro": (2, 0x404040, 0x404040, 1),
              "VDD": (3, 0xc02020, 0xe08080, 0), "VSS": (4, 0x2040c0, 0x80a0e0, 0), "text": (5, 0x000000, 0x000000, 1),
              "worst": (6, 0x000000, 0x000000, 0), "bar": (7, 0x000000, 0x000000, 1)}
    layers = {name: layout.layer(number, 0) for name, (number, _, _, _) in styles.items()}
    shapes = {name: cell.shapes(layer) for name, layer in layers.items()}
    shapes["outline"].insert(db.DBox(*die))
    shapes["outline"].insert(db.DBox(*core))
    for box in macros:
        shapes["macro"].insert(db.DBox(*box))
    for pad in pads:
        shapes[pad["net"]].insert(db.DBox(*pad["box"]))
        shapes[pad["net"]].insert(db.DBox(*pad["bond"]))
        x, y = centre(pad["bond"])
        upper = all(pad["box"][1] >= other["box"][1] for other in pads if other["side"] == pad["side"])
        offset = {"north": (-40, 60), "south": (-40, -90)}.get(pad["side"], (-60, 60) if upper else (-60, -90))
        label = pad["name"].replace("u_pad_", "")
        shapes["text"].insert(db.DText(label, db.DTrans(db.DVector(x + offset[0], y + offset[1]))))
    x, y = drop["worst_xy"]
    shapes["worst"].insert(db.DBox(x - 12, y - 12, x + 12, y + 12))
    shapes["text"].insert(db.DText(f"worst {drop['instance']}, {top:.2f} mV",
                                   db.DTrans(db.DVector(x + 18, y + 6))))
    shapes["text"].insert(db.DText(f"{net} static drop at {scale:g} times the workload's power, run {run}",
                                   db.DTrans(db.DVector(die[0], die[3] + 60))))

    # Draw the colour scale beside the die
    left = die[2] + 80
    for part in range(10):
        low = core[1] + part * (core[3] - core[1]) / 10
        high = low + (core[3] - core[1]) / 10
        shade = colour((part + 0.5) / 10)
        strip = layout.layer(20 + part, 0)
        cell.shapes(strip).insert(db.DBox(left, low, left + 80, high))
        node = lay.LayerPropertiesNode()
        node.source = f"{20 + part}/0@{index + 1}"
        node.fill_color = node.frame_color = (shade[0] << 16) | (shade[1] << 8) | shade[2]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for part in range(6):
        y = core[1] + part * (core[3] - core[1]) / 5
        shapes["bar"].insert(db.DBox(left + 80, y - 1, left + 100, y + 1))
        shapes["text"].insert(db.DText(f"{top * part / 5:.2f} mV", db.DTrans(db.DVector(left + 110, y - 10))))
    shapes["text"].insert(db.DText("white: no pins", db.DTrans(db.DVector(left, core[1] - 80))))

    for name, (number, frame, fill, pattern) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die[0] - 60, die[1] - 60, die[2] + 460, die[3] + 140)
    width = 1000
    height = int(width * area.height() / area.width())
    view.save_image_with_options(path, width, height, 1, 1, 0, area, False)
    progress(f"wrote {path}")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run, as the document gives it")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of a run with power and ir")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for the workload's window")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--images", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70)
    parser.add_argument("--drop-limit", type=float, default=2.0, help="static drop target in percent of the supply")
    args = parser.parse_args()

    # Read the run
    settings = read_settings(args.settings)
    report = read_signoff(args.signoff)
    workload = read_workload(report)
    with open(args.config, "rb") as handle:
        window = tomllib.load(handle).get("power", {})
    drops, supply = read_drops(report, args.signoff, args.scale)
    metals, _, limits = current_density.read_tech_lef(args.tech_lef)
    layouts = {net: current_density.read_def(args.def_file, net) for net in NETS}
    _, sizes = current_density.read_pin_shapes(args.lef)
    progress(f"read {args.def_file} and {args.signoff}")

    # Place die and core
    die, core = read_outline(args.def_file)
    components = layouts["VDD"]["components"]
    macros = [current_density.place_box((0, 0) + sizes[master], origin, orient, sizes[master])
              for master, origin, orient in components.values() if master.startswith("RM_IHPSG13")]

    # Gather the grid, the pads and the current density
    grid_rows, grid_notes = describe_grid(layouts, settings, core)
    stack_rows = describe_stacks(layouts, metals)
    pads = find_pads(layouts["VDD"], settings, sizes)
    if Counter(pad["net"] for pad in pads) != Counter({"VDD": 6, "VSS": 6}):
        fail(f"expected six core supply pads of each net, found {Counter(pad['net'] for pad in pads)}")
    pad_currents(args.signoff, pads)
    densities = {}
    for net in NETS:
        progress(f"judging the current density of {net}")
        densities[net] = current_density.judge(os.path.join(args.signoff, "ir", f"{net}.current.csv"), args.def_file,
                                               args.tech_lef, args.lef, net, args.scale, args.share, report=progress)
        if densities[net]["unmatched"]:
            fail(f"{len(densities[net]['unmatched'])} segments of {net} lie on no metal or via")

    # Draw the drop maps
    os.makedirs(args.images, exist_ok=True)
    for net in NETS:
        drops[net]["worst_xy"] = max(drops[net]["points"], key=lambda point: point[2])[:2]
        draw_map(os.path.join(args.images, f"ir_{net}.png"), net, drops[net], die, core, macros, pads, args.run, args.scale)

    # Write the document
    image_folder = os.path.relpath(args.images, os.path.dirname(os.path.abspath(args.output)))
    grid_amperes = {net: sum(pad["amperes"] for pad in pads if pad["net"] == net) for net in NETS}
    cell_mw = workload["power_mw"] - workload["pad_power_mw"]
    for net in NETS:
        if abs(1000 * grid_amperes[net] - cell_mw / supply) > 0.01 * cell_mw / supply:
            fail(f"the {net} pads carry {1000 * grid_amperes[net]:.2f} mA, but the cells draw {cell_mw / supply:.2f} mA")
    worst_density = max((result["ratio"], net, result) for net in NETS for result in densities[net]["results"])
    worst_area = max(((result["ratio"], net, result) for net in NETS for result in densities[net]["area_results"]),
                     key=lambda entry: entry[0])
    worst_drop = max(drops[net]["pct"] * args.scale for net in NETS)
    share = f"{100 * args.share:.0f}%"
    lines = [f".. Generated by scripts/grid_report.py (make grid-report) from run {args.run}. Edit the script and",
             "   generate it again rather than editing this file.", "",
             "Supply grid report", "==================", ""]
    lines += paragraph(
        f"This report describes the core supply grid of the CDR seek chip as built in run {args.run}, with its "
        f"static IR drop and DC current density at the raised power that the specification sets. The grid must keep "
        f"the static drop of each rail within {number(args.drop_limit)}% of the supply, and the current density of "
        f"every supply wire and via within {share} of the technology LEF's DC limit, both at {args.scale:g} times the "
        f"power of the peak workload. You can generate the report again from any sign-off run that holds the power "
        f"and ir checks (see What was run).")
    lines += table(["Target", "Required", "Result"],
                   [[f"static drop of the worse rail at {args.scale:g} times the power",
                     f"at most {number(args.drop_limit)}% of {number(supply)} V",
                     f"{worst_drop:.3f}%, {'met' if worst_drop <= args.drop_limit else 'not met'}"],
                    [f"current density of the worst wire or via at {args.scale:g} times the power",
                     f"at most {share} of the LEF limit",
                     f"{100 * worst_density[0]:.1f}% of that share ({worst_density[1]} {worst_density[2]['layer']}), "
                     f"{'met' if worst_density[0] <= 1.0 else 'not met'}"],
                    [f"the same for the worst via with the cut limit read per um2 of cut",
                     f"at most {share} of the LEF limit",
                     f"{100 * worst_area[0]:.1f}% of that share ({worst_area[1]} {worst_area[2]['layer']}), "
                     f"{'met' if worst_area[0] <= 1.0 else 'not met'}"]])

    # Grid as built
    lines += ["Grid as built", "-------------", ""]
    lines += paragraph(
        "Core power enters through six VDD and six VSS pads and the core rails that every pad and pad filler carries "
        "by abutment. Straps join the pad rails to the rings, the TopMetal1 and TopMetal2 mesh crosses the core, and "
        "via stacks take the supply down to the Metal1 rails of the cell rows and to the Metal5 straps over the SRAMs.")
    lines += paragraph(
        f"The flow's settings ask for a core ring {number(setting(settings, 'ring_width'))} um wide and "
        f"{number(setting(settings, 'ring_core_offset'))} um from the core, a pad ring "
        f"{number(setting(settings, 'pad_ring_width'))} um wide and {number(setting(settings, 'pad_ring_core_offset'))} um "
        f"from the core, a mesh {number(setting(settings, 'mesh_width'))} um wide at a "
        f"{number(setting(settings, 'mesh_pitch'))} um pitch, cell rails {number(setting(settings, 'rail_width'))} um wide "
        f"and SRAM straps {number(setting(settings, 'sram_strap_width'))} um wide at a "
        f"{number(setting(settings, 'sram_strap_pitch'))} um pitch. The table gives what the final DEF holds. A ring's "
        f"distance is the gap between the core edge and the ring's inner edge, and a mesh's first stripe is measured "
        f"from the core's lower left corner to its centre line.")
    lines += table(["Part", "Layer", "Width (um)", "Pitch and place (um)", "VDD wires", "VSS wires"], grid_rows)
    for note in grid_notes:
        lines += paragraph(note)
    lines += paragraph(
        "Vias at one spot whose layers follow without a gap form one stack. The cut arrays are the most common "
        "array of each cut layer in the stack, in rows by columns.")
    lines += table(["Stack", "Joins", "Cut arrays", "VDD", "VSS"], stack_rows)
    lines += paragraph("The twelve core supply pads sit as follows, with centres in um from the die's lower left corner.")
    lines += table(["Pad", "Net", "Side", "Pad cell centre", "Bond pad centre"],
                   [[f"``{pad['name']}``", pad["net"], pad["side"], point(*centre(pad["box"])), point(*centre(pad["bond"]))]
                    for pad in pads])

    # Workload
    window_us = (workload["to_ns"] - workload["from_ns"]) / 1000.0
    bounds = ""
    if isinstance(window.get("from_ns"), str) and isinstance(window.get("to_ns"), str):
        bounds = f", between the figures ``{window['from_ns']}`` and ``{window['to_ns']}`` that the run prints"
    lines += ["Workload", "--------", ""]
    lines += paragraph(
        f"The activity comes from the bench run ``{workload['run']}`` on the final netlist, counted from "
        f"{workload['from_ns'] / 1e6:.4f} ms to {workload['to_ns'] / 1e6:.4f} ms of the run's "
        f"{workload['length_ns'] / 1e6:.4f} ms ({window_us:,.1f} us){bounds}. Sign-off annotated "
        f"{workload['annotated_pct']:g}% of the {workload['pins']:,} pins from it and computed the power in mode "
        f"``{workload['mode']}`` at corner ``{workload['corner']}``, with the parasitics of the final layout.")
    parts = workload["parts"]
    lines += table(["Power (mW)", "At the workload", f"At {args.scale:g} times"],
                   [[name, f"{value:.2f}", f"{value * args.scale:.2f}"] for name, value in
                    [("total", workload["power_mw"]), ("internal", parts["internal"]), ("switching", parts["switching"]),
                     ("leakage", parts["leakage"]), ("of the total, clock nets and cells", parts["clock"]),
                     ("of the total, SRAMs", parts["macro"]), ("of the total, pads", parts["pad"])]])

    # IR drop
    lines += ["IR drop", "-------", ""]
    lines += paragraph(
        f"The drop is static, with ideal supplies at the VDD and VSS pins on the bond pads, and the pads' own current "
        f"is left out. A static drop grows in proportion to the current, so the drop at the raised power is the "
        f"solver's drop times {args.scale:g}. The supply is {number(supply)} V.")
    rows = []
    for net in NETS:
        drop = drops[net]
        rows.append([net, f"{drop['mv']:.2f} mV ({drop['pct']:.3f}%)",
                     f"{drop['mv'] * args.scale:.2f} mV ({drop['pct'] * args.scale:.3f}%)",
                     f"{number(args.drop_limit)}%", f"``{drop['instance']}`` at {point(*drop['where'])}"])
    lines += table(["Rail", "At the workload", f"At {args.scale:g} times", "Target", "Worst instance and place (um)"], rows)
    for net in NETS:
        lines += [f".. figure:: {image_folder}/ir_{net}.png", "   :width: 100%", ""]
        lines += ["   " + line if line else line for line in paragraph(
            f"Static drop of {net} at {args.scale:g} times the workload's power in run {args.run}, the worst pin of "
            f"each 10 um square of the core. Outlines show the SRAMs, and boxes the core supply pads and their bond pads.")]

    # Current density
    lines += ["Current density", "---------------", ""]
    lines += paragraph(
        f"Every segment of the solver's supply network is matched to the metal or the via of the final DEF, or to "
        f"the metal of a cell's own supply pin, that carries it, and none is left out. A wire is judged by the "
        f"narrowest shape along it, and a via by all the current that it carries over its cuts. Each figure is the "
        f"worst density at {args.scale:g} times the workload's power as a share of {share} of the LEF limit, so 100% "
        f"is the target.")
    first_cut = min((result for net in NETS for result in densities[net]["area_results"]),
                    key=lambda result: result["cut_area"])
    lines += paragraph(
        "The report reads a cut layer's DCCURRENTDENSITY as milliamperes per cut, and judges a via by its current "
        "divided by its number of cuts. The kit's figures fit that reading: 0.4 mA for a Via1 cut is the 2 mA/um of "
        "Metal2 over the cut's width of 0.19 um. The LEF standard, however, gives the figure of a cut layer in "
        f"milliamperes per square micron of cut, which is far stricter for small cuts "
        f"({limits[first_cut['layer']]:g} mA/um2 allows {limits[first_cut['layer']] * first_cut['cut_area']:.4f} mA "
        f"through a {first_cut['layer']} cut of {first_cut['cut_area']:.4g} um2). Both readings are given, the second "
        f"in its own table below.")
    rows = []
    kinds = {"wire": "grid wire", "via": "via", "pin": "cell pin metal"}
    for layer in limits:
        for kind in ("wire", "via", "pin"):
            found = {net: next((result for result in densities[net]["results"]
                                if result["layer"] == layer and result["kind"] == kind), None) for net in NETS}
            if not any(found.values()):
                continue
            unit = "mA per cut" if kind == "via" else "mA/um"
            cells = []
            for net in NETS:
                result = found[net]
                if result is None:
                    cells.append("none")
                elif kind == "via":
                    cells.append(f"{100 * result['ratio']:.1f}% ({result['density']:.4f} {unit}, {result['size']} cuts "
                                 f"at {result['where']})")
                else:
                    cells.append(f"{100 * result['ratio']:.1f}% ({result['density']:.4f} {unit}, "
                                 f"{number(result['size'])} um wide, {result['where']})")
            rows.append([layer, kinds[kind], f"{args.share * limits[layer]:.3f} {unit}"] + cells)
    lines += table(["Layer", "Metal", f"{share} of the limit", "VDD", "VSS"], rows)
    lines += paragraph(
        "Cell pin metal is the metal of the pad ring, the SRAMs and the cells' supply pins that the solver models from "
        "their LEF pins.")

    # Vias under the LEF standard's unit
    lines += paragraph(
        f"Read per square micron of cut, as the LEF standard defines the keyword for a cut layer, each via's current "
        f"is divided by the area of all its cuts. The worst via of each cut layer is then as follows, again at "
        f"{args.scale:g} times the workload's power and as a share of {share} of the limit. The worst of all is "
        f"{100 * worst_area[0]:.1f}% of that share, on {worst_area[2]['layer']} ({worst_area[1]}), so the grid "
        f"{'meets the target under either reading' if worst_area[0] <= 1.0 else 'misses the target under this reading'}.")
    rows = []
    for layer in limits:
        found = {net: next((result for result in densities[net]["area_results"] if result["layer"] == layer), None)
                 for net in NETS}
        if not any(found.values()):
            continue
        cells = []
        for net in NETS:
            result = found[net]
            if result is None:
                cells.append("none")
                continue
            cells.append(f"{100 * result['ratio']:.1f}% ({result['density']:.4f} mA/um2, {result['size']} cuts of "
                         f"{result['cut_area']:.4g} um2 at {result['where']})")
        rows.append([layer, f"{args.share * limits[layer]:.3f} mA/um2"] + cells)
    lines += table(["Layer", f"{share} of the limit", "VDD", "VSS"], rows)
    lines += paragraph(
        f"A pad's current is the current that leaves its bond pad into the pad cell. The six pads of each rail carry "
        f"{1000 * grid_amperes['VDD']:.2f} mA (VDD) and {1000 * grid_amperes['VSS']:.2f} mA (VSS) at the workload's "
        f"power, which is the {cell_mw / supply:.2f} mA that the cells' {cell_mw:.2f} mW draw at {number(supply)} V.")
    rows = []
    for pad in pads:
        rows.append([f"``{pad['name']}``", pad["net"], f"{1000 * pad['amperes']:.2f}",
                     f"{1000 * pad['amperes'] * args.scale:.2f}", f"{100 * pad['amperes'] / grid_amperes[pad['net']]:.1f}%"])
    lines += table(["Pad", "Net", "At the workload (mA)", f"At {args.scale:g} times (mA)", "Share of the rail"], rows)

    # What was run
    left_out = report.get("not_run", [])
    lines += ["What was run", "------------", ""]
    lines += paragraph(
        f"Sign-off {report.get('version', '')} ran its power and ir checks on ``{os.path.relpath(args.def_file)}`` "
        f"(SHA-256 beginning {file_hash(args.def_file)[:16]}) with the configuration ``{os.path.relpath(args.config)}``, "
        f"and the power check ended in {report['checks']['power']['status']} and the ir check in "
        f"{report['checks']['ir']['status']}. "
        f"``scripts/grid_report.py`` then wrote this report from that run's ``report.json``, its ``ir/VDD.log`` and the "
        f"per-pin voltages and per-segment currents in its ``ir`` folder, together with the same DEF and "
        f"``{os.path.relpath(args.settings)}``. The current density comes from the code of ``make check-current`` "
        f"(``scripts/current_density.py``), and the drop at the raised power from the scaling of ``make check-ir``.")
    if left_out:
        lines += paragraph(f"The sign-off run left out {len(left_out)} of its checks: {', '.join(left_out)}.")
    lines += paragraph("The report does not cover the following:")
    lines += ["* dynamic drop and the supply noise at clock edges, since the analysis is static;",
              "* the pads' own current and the IOVDD and IOVSS rails, which the ir check leaves out;",
              "* metal inside the cells beyond their LEF pins, and the current inside the pad cells;",
              "* signal nets, whose current density no check of this report judges.", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    # A report that cannot be made is a failure
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            sys.exit(1)
        raise
    except Exception:
        traceback.print_exc()
        sys.exit(1)
