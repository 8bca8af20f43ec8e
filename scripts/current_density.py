#!/usr/bin/env python3
# Supply current density check
import argparse
import csv
import re
import sys
import traceback
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
TOLERANCE = 0.01
ORIENTATIONS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")


# Read layer order and current limits
# A cut layer's limit is taken per cut: the kit's 0.4 mA for a Via1 cut matches the 2 mA/um of Metal2 at the cut's
# width of 0.19 um. The LEF standard gives the keyword per um2 of cut, so that reading is printed as well.
def read_tech_lef(path):
    layers = []
    kinds = {}
    limits = {}
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            layers.append(layer)
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise SystemExit(f"current: unreadable limit of {layer}: {line.strip()}")
            limits[layer] = float(words[2].rstrip(";"))
        elif layer and words[:2] == ["END", layer]:
            layer = None
    metals = [name for name in layers if kinds.get(name) == "ROUTING"]
    cut_between = {}
    for index, name in enumerate(layers):
        if kinds.get(name) == "CUT" and 0 < index < len(layers) - 1:
            cut_between[(layers[index - 1], layers[index + 1])] = name
    return metals, cut_between, limits


def numbers(match, units):
    return [int(value) / units for value in match.groups()]


# Read one generated via of the VIAS section
# A generated via's metal reaches past its cuts by the enclosures, and the grid solver may join the via
# anywhere on that metal, so each via keeps the box of its metal on both layers besides its cuts.
def read_via(text, units):
    name = text.split()[1]
    if "+ VIARULE" not in text or "+ PATTERN" in text:
        return None
    size = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if not (size and layers):
        raise SystemExit(f"current: unreadable via {name}")
    cuts = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
    offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
    rows, columns = (int(cuts.group(1)), int(cuts.group(2))) if cuts else (1, 1)
    cut_x, cut_y = numbers(size, units)
    spacing_x, spacing_y = numbers(spacing, units) if spacing else (0.0, 0.0)
    enclosure = numbers(enclosure, units) if enclosure else [0.0] * 4
    origin = numbers(origin, units) if origin else [0.0, 0.0]
    offset = numbers(offset, units) if offset else [0.0] * 4
    half_x = (columns * cut_x + (columns - 1) * spacing_x) / 2
    half_y = (rows * cut_y + (rows - 1) * spacing_y) / 2
    boxes = {}
    for layer, extra_x, extra_y, shift_x, shift_y in ((layers.group(1), enclosure[0], enclosure[1], offset[0], offset[1]),
                                                       (layers.group(3), enclosure[2], enclosure[3], offset[2], offset[3])):
        boxes[layer] = (origin[0] + shift_x - half_x - extra_x, origin[1] + shift_y - half_y - extra_y,
                        origin[0] + shift_x + half_x + extra_x, origin[1] + shift_y + half_y + extra_y)
    return {"cut": layers.group(2), "cuts": rows * columns, "rows": rows, "columns": columns, "cut_area": cut_x * cut_y,
            "bottom": layers.group(1), "top": layers.group(3), "boxes": boxes}


# Read the net's wires, vias, pins and connections from the DEF
def read_def(path, net):
    units = 1000.0
    vias = {}
    wires = defaultdict(list)
    paths = []
    placed = []
    components = {}
    connections = []
    ports = defaultdict(list)
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        if words[0] in ("VIAS", "SPECIALNETS", "COMPONENTS", "PINS") and section is None:
            section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "VIAS":
            vias[text.split()[1]] = read_via(text, units)
        elif section == "COMPONENTS":
            match = re.search(r"^-\s+(\S+)\s+(\S+).*\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
            if match:
                components[match.group(1)] = (match.group(2), (int(match.group(3)) / units, int(match.group(4)) / units),
                                              match.group(5))
        elif section == "PINS" and re.search(rf"\+ NET {re.escape(net)}\b", text):
            for port in re.split(r"\+ PORT", text):
                for layer, x0, y0, x1, y1, x, y, orient in re.findall(
                        r"\+ LAYER (\S+)(?: \+ MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)"
                        r".*?\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port):
                    if orient != "N":
                        raise SystemExit(f"current: pin of {net} turned {orient} is not read")
                    x, y = int(x) / units, int(y) / units
                    ports[layer].append((x + int(x0) / units, y + int(y0) / units, x + int(x1) / units, y + int(y1) / units))
        elif section == "SPECIALNETS" and text.split()[1] == net:
            head = re.split(r"\+ ", text, maxsplit=1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
                match = re.match(r"\s*(\S+)\s+(\d+)\s*(?:\+ SHAPE (\S+)\s*)?(?:\+ MASK \d+\s*)?(.*)", part)
                if not match:
                    raise SystemExit(f"current: unreadable wire of {net}: {part[:60]}")
                layer, width, shape, rest = match.group(1), int(match.group(2)) / units, match.group(3), match.group(4)
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                via = re.sub(r"\([^)]*\)", "", rest).replace(";", "").split()
                via = [word for word in via if not word.startswith("+") and word not in ("DO", "BY", "STEP")
                       and not word.lstrip("-").isdigit()]
                previous = None
                coordinates = []
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / units
                    y = previous[1] if y == "*" else int(y) / units
                    previous = (x, y)
                    coordinates.append(previous)
                if via:
                    if via[0] not in vias:
                        raise SystemExit(f"current: unknown via {via[0]} on {net}")
                    if vias[via[0]] is None:
                        raise SystemExit(f"current: via {via[0]} on {net} is not a plain generated via and is not read")
                    if "DO" in rest:
                        raise SystemExit(f"current: via array of {via[0]} on {net} is not read")
                    placed.append((via[0], coordinates[-1]))
                    continue
                for start, end in zip(coordinates, coordinates[1:]):
                    half = width / 2
                    if start[1] == end[1]:
                        box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                    elif start[0] == end[0]:
                        box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                    else:
                        raise SystemExit(f"current: diagonal wire of {net} on {layer}")
                    wires[layer].append(box)
                    paths.append((layer, width, shape, box))
    if not connections and not wires:
        raise SystemExit(f"current: no special net {net} in {path}")
    return {"wires": wires, "paths": paths, "vias": vias, "placed": placed, "components": components,
            "connections": connections, "ports": ports}


# Read every pin shape of every cell
def read_pin_shapes(paths):
    shapes = defaultdict(lambda: defaultdict(list))
    sizes = {}
    macro = pin = layer = None
    in_port = False
    properties = False
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            if properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                shapes[macro][pin].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                   max(values[0], values[2]), max(values[1], values[3]))))
            elif in_port and words[0] in ("POLYGON", "VIA"):
                raise SystemExit(f"current: {words[0]} in pin {pin} of {macro} is not read")
            elif in_port and words[0] == "END":
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return shapes, sizes


# Place a cell's box by its orientation
def place_box(box, origin, orient, size):
    width, height = size
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
        corners.append((origin[0] + x, origin[1] + y))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


# Place the pin shapes that the net joins
# The net's connections name pins of every cell (* VSS) or of one instance (IO_BOND_u_pad_e_vss0 pad).
def net_pins(layout, shapes, sizes):
    pins = defaultdict(list)
    every = {pin for instance, pin in layout["connections"] if instance == "*"}
    named = {(instance, pin) for instance, pin in layout["connections"] if instance not in ("*", "PIN")}
    for instance, (master, origin, orient) in layout["components"].items():
        if master not in shapes:
            continue
        if orient not in ORIENTATIONS:
            raise SystemExit(f"current: unknown orientation {orient} of {instance}")
        for pin, rectangles in shapes[master].items():
            if pin in every or (instance, pin) in named:
                for layer, box in rectangles:
                    pins[layer].append((place_box(box, origin, orient, sizes[master]), master))
    missing = {instance for instance, pin in named if instance not in layout["components"]}
    if missing:
        raise SystemExit(f"current: the net joins unplaced or unknown instances: {', '.join(sorted(missing))}")
    return pins


# Index boxes by grid bucket
def index_boxes(boxes):
    grid = defaultdict(list)
    for entry in boxes:
        box = entry[0]
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                grid[(column, row)].append(entry)
    return grid


def near(grid, x0, y0, x1, y1):
    found = {}
    for column in range(int(min(x0, x1) // BUCKET), int(max(x0, x1) // BUCKET) + 1):
        for row in range(int(min(y0, y1) // BUCKET), int(max(y0, y1) // BUCKET) + 1):
            for entry in grid.get((column, row), []):
                found[id(entry)] = entry
    return list(found.values())


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


# Part of a segment inside a box, as a range of 0 to 1 along it
def clip(box, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    dx, dy = x1 - x0, y1 - y0
    for step, room in ((-dx, x0 - box[0] + TOLERANCE), (dx, box[2] + TOLERANCE - x0),
                       (-dy, y0 - box[1] + TOLERANCE), (dy, box[3] + TOLERANCE - y0)):
        if step == 0:
            if room < 0:
                return None
        elif step < 0:
            low = max(low, room / step)
        else:
            high = min(high, room / step)
    return (low, high) if low <= high else None


# Find the metal width that carries a segment
# Each point of the segment takes the widest shape around it, and the segment the narrowest of those points.
# A shape is as wide as its shorter side, whichever way the current runs, so the density is never understated.
def carrying_width(candidates, x0, y0, x1, y1):
    whole = [entry for entry in candidates if inside(entry[0], x0, y0) and inside(entry[0], x1, y1)]
    if whole:
        return max(whole, key=lambda entry: entry[1])
    pieces = []
    for entry in candidates:
        span = clip(entry[0], x0, y0, x1, y1)
        if span:
            pieces.append((span, entry))
    length = max(abs(x1 - x0), abs(y1 - y0))
    slack = TOLERANCE / length
    marks = sorted({0.0, 1.0} | {min(max(value, 0.0), 1.0) for span, _ in pieces for value in span})
    narrowest = None
    for low, high in zip(marks, marks[1:]):
        if high - low <= slack:
            continue
        middle = (low + high) / 2
        around = [entry for span, entry in pieces if span[0] - slack <= middle <= span[1] + slack]
        if not around:
            return None
        widest = max(around, key=lambda entry: entry[1])
        if narrowest is None or widest[1] < narrowest[1]:
            narrowest = widest
    return narrowest


# Join shapes that abut end to end with the same cross section
# The pad ring's rails are drawn in every pad and filler cell, each only as long as its cell, so only the joined
# rail shows the width that carries current along the ring.
def join_abutting(entries):
    joined = []
    for along in (0, 1):
        groups = defaultdict(list)
        for box, _, owner in entries:
            across = (round(box[1 - along], 4), round(box[3 - along], 4))
            groups[across].append((box[along], box[along + 2], owner))
        for across, spans in groups.items():
            if len(spans) < 2:
                continue
            spans.sort()
            runs = []
            for low, high, owner in spans:
                if runs and low <= runs[-1][1] + TOLERANCE:
                    runs[-1][1] = max(runs[-1][1], high)
                    runs[-1][2].add(owner)
                    runs[-1][3] += 1
                else:
                    runs.append([low, high, {owner}, 1])
            for low, high, owners, count in runs:
                if count < 2:
                    continue
                box = (low, across[0], high, across[1]) if along == 0 else (across[0], low, across[1], high)
                cells = sorted(owners - {"grid"})
                owner = "grid" if not cells else ", ".join(cells[:2]) + (f" and {len(cells) - 2} more" if len(cells) > 2 else "")
                joined.append((box, min(box[2] - box[0], box[3] - box[1]), owner))
    return joined


def judge(current_path, def_path, tech_lef, lefs, net, scale=1.25, share=0.70, report=print):
    metals, cut_between, limits = read_tech_lef(tech_lef)
    layout = read_def(def_path, net)
    vias = layout["vias"]
    report(f"current: {net} has {sum(len(boxes) for boxes in layout['wires'].values())} wire pieces and "
           f"{len(layout['placed'])} vias in {def_path}")

    # Gather the net's metal on each layer
    # An entry holds its box, its width and what it belongs to (the grid, or a cell's own pin).
    metal = defaultdict(list)
    for layer, boxes in layout["wires"].items():
        metal[layer].extend((box, min(box[2] - box[0], box[3] - box[1]), "grid") for box in boxes)
    placed_vias = []
    for number, (name, (x, y)) in enumerate(layout["placed"]):
        via = vias[name]
        boxes = {layer: (x + box[0], y + box[1], x + box[2], y + box[3]) for layer, box in via["boxes"].items()}
        for layer, box in boxes.items():
            metal[layer].append((box, min(box[2] - box[0], box[3] - box[1]), "grid"))
        around = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
                  max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
        placed_vias.append((around, number, name, (x, y), boxes))
    for layer, boxes in layout["ports"].items():
        metal[layer].extend((box, min(box[2] - box[0], box[3] - box[1]), "the block") for box in boxes)
    shapes, sizes = read_pin_shapes(lefs)
    pins = net_pins(layout, shapes, sizes)
    for layer, boxes in pins.items():
        metal[layer].extend((box, min(box[2] - box[0], box[3] - box[1]), master) for box, master in boxes)
    report(f"current: {net} joins {sum(len(boxes) for boxes in pins.values())} pin shapes of its cells")
    for layer in metal:
        metal[layer].extend(join_abutting(metal[layer]))
    metal_grid = {layer: index_boxes(entries) for layer, entries in metal.items()}
    via_grid = defaultdict(lambda: defaultdict(list))
    for entry in placed_vias:
        for key, boxes in index_boxes([entry]).items():
            via_grid[vias[entry[2]]["cut"]][key].extend(boxes)

    # Judge a piece of metal on one layer
    worst = {}

    def carrying(layer, x0, y0, x1, y1):
        return carrying_width(near(metal_grid.get(layer, {}), x0, y0, x1, y1), x0, y0, x1, y1)

    def judge_run(layer, x0, y0, x1, y1, milliamps):
        if layer not in limits:
            raise SystemExit(f"current: no DCCURRENTDENSITY for {layer} in {tech_lef}")
        found = carrying(layer, x0, y0, x1, y1)
        if found is None:
            return False
        _, width, owner = found
        if width <= 0:
            raise SystemExit(f"current: shape of no width on {layer} at ({x0:g}, {y0:g})")
        density = milliamps / width
        ratio = density / (share * limits[layer])
        key = (layer, "wire" if owner == "grid" else "pin")
        if key not in worst or ratio > worst[key]["ratio"]:
            worst[key] = {"ratio": ratio, "density": density, "size": width, "owner": owner, "milliamps": milliamps,
                          "where": f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"}
        return True

    # Find the runs from a via segment's nodes to a via's metal
    # The solver joins a via to the nearest node of each layer, which can lie a little way along the wire that the
    # via lands on, so the segment is the via and, at either end, a short run of metal that is judged as a wire.
    def runs_to(via_boxes, ends):
        runs = []
        for layer, (x, y) in ends:
            box = via_boxes[layer]
            if not inside(box, x, y):
                runs.append((layer, x, y, min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3])))
        return runs

    # Judge every wire segment and sum the current of every via
    unmatched = []
    via_current = defaultdict(float)
    segments = 0
    reader = csv.reader(open(current_path))
    header = [column.strip() for column in next(reader, [])]
    if header != COLUMNS:
        raise SystemExit(f"current: unknown columns in {current_path}: {header}")
    for row in reader:
        if not row:
            continue
        if len(row) != len(COLUMNS):
            raise SystemExit(f"current: unreadable line {reader.line_num} of {current_path}")
        layer0, layer1 = row[0].strip(), row[3].strip()
        x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
        segments += 1
        milliamps = abs(current) * 1000.0 * scale
        where = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
        if layer0 == layer1:
            if not judge_run(layer0, x0, y0, x1, y1, milliamps):
                unmatched.append(f"{layer0} {where}, {current:g} A")
            continue

        # Take a via segment into the nearest via that it can reach
        cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
        if cut is None:
            unmatched.append(f"{layer0} to {layer1} {where}, {current:g} A")
            continue
        options = []
        reach = near(via_grid.get(cut, {}), min(x0, x1) - 2, min(y0, y1) - 2, max(x0, x1) + 2, max(y0, y1) + 2)
        for _, number, name, centre, boxes in reach:
            runs = runs_to(boxes, ((layer0, (x0, y0)), (layer1, (x1, y1))))
            length = sum(abs(run[3] - run[1]) + abs(run[4] - run[2]) for run in runs)
            middle = ((x0 + x1) / 2 - centre[0]) ** 2 + ((y0 + y1) / 2 - centre[1]) ** 2
            options.append((length, middle, number, runs))
        for length, middle, number, runs in sorted(options, key=lambda option: option[:3]):
            if all(carrying(*run) for run in runs):
                for run in runs:
                    judge_run(*run, milliamps)
                via_current[number] += abs(current)
                break
        else:
            unmatched.append(f"{layer0} to {layer1} {where}, {current:g} A")

    # Judge each via by its whole current over its cuts, and keep the worst under the per um2 reading apart
    by_area = {}
    for number, amperes in via_current.items():
        name, (x, y) = layout["placed"][number]
        via = vias[name]
        if via["cut"] not in limits:
            raise SystemExit(f"current: no DCCURRENTDENSITY for {via['cut']} in {tech_lef}")
        milliamps = amperes * 1000.0 * scale
        density = milliamps / via["cuts"]
        ratio = density / (share * limits[via["cut"]])
        key = (via["cut"], "via")
        if key not in worst or ratio > worst[key]["ratio"]:
            worst[key] = {"ratio": ratio, "density": density, "size": via["cuts"], "where": f"({x:g}, {y:g})",
                          "owner": name, "milliamps": milliamps, "area_ratio": ratio / via["cut_area"]}
        area_density = milliamps / (via["cuts"] * via["cut_area"])
        area_ratio = area_density / (share * limits[via["cut"]])
        if via["cut"] not in by_area or area_ratio > by_area[via["cut"]]["ratio"]:
            by_area[via["cut"]] = {"ratio": area_ratio, "density": area_density, "size": via["cuts"],
                                   "cut_area": via["cut_area"], "where": f"({x:g}, {y:g})", "owner": name,
                                   "milliamps": milliamps}
    order = {name: index for index, name in enumerate(limits)}
    results = [dict(worst[key], layer=key[0], kind=key[1], limit=share * limits[key[0]])
               for key in sorted(worst, key=lambda key: (order.get(key[0], 0), key[1]))]
    area_results = [dict(by_area[cut], layer=cut, kind="via", limit=share * limits[cut])
                    for cut in sorted(by_area, key=lambda cut: order.get(cut, 0))]
    return {"net": net, "segments": segments, "vias": len(via_current), "results": results, "unmatched": unmatched,
            "area_results": area_results, "scale": scale, "share": share}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True, help="per-segment currents in amperes")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cells' own pins")
    parser.add_argument("--net", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70)
    args = parser.parse_args()

    outcome = judge(args.current, args.def_file, args.tech_lef, args.lef, args.net, args.scale, args.share,
                    report=lambda text: print(text, flush=True))

    # Report each layer
    passed = failed = 0
    print(f"current: {outcome['segments']} segments of {args.net} at {args.scale} times the workload's current, "
          f"{outcome['vias']} vias carrying them, {len(outcome['unmatched'])} segments unmatched", flush=True)
    for result in outcome["results"]:
        verdict = "PASS" if result["ratio"] <= 1.0 else "FAIL"
        passed += result["ratio"] <= 1.0
        failed += result["ratio"] > 1.0
        if result["kind"] == "via":
            text = (f"worst via {result['density']:.4f} mA per cut ({result['size']} cuts of {result['owner']}) "
                    f"at {result['where']}, limit {result['limit']:.3f} mA per cut, {100 * result['ratio']:.1f}% of it "
                    f"({100 * result['area_ratio']:.1f}% if the limit were per um2 of cut)")
        else:
            place = "grid wire" if result["kind"] == "wire" else f"cell pin ({result['owner']})"
            text = (f"worst {place} {result['density']:.4f} mA/um ({result['size']:g} um wide) at {result['where']}, "
                    f"limit {result['limit']:.3f} mA/um, {100 * result['ratio']:.1f}% of it")
        print(f"{verdict}  {args.net} {result['layer']}: {text}", flush=True)
    if outcome["unmatched"]:
        print(f"FAIL  {args.net}: {len(outcome['unmatched'])} segments lie on no metal or via of the net", flush=True)
        for text in outcome["unmatched"][:5]:
            print(f"current: unmatched {text}", flush=True)
        failed += 1
    if outcome["segments"] == 0:
        print(f"FAIL  no segments in {args.current}", flush=True)
        failed += 1
    print(f"{passed} passed, {failed} failed")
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
