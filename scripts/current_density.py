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


# Read layer order and current limits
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
            cut_between[frozenset((layers[index - 1], layers[index + 1]))] = name
    return metals, cut_between, limits


# Read the net's wires and vias from the DEF
def read_def(path, net):
    units = 1000.0
    vias = {}
    wires = defaultdict(list)
    placed = []
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        if words[0] in ("VIAS", "SPECIALNETS") and section is None:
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
            name = text.split()[1]
            cuts = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if not (size and layers):
                raise SystemExit(f"current: unreadable via {name}")
            rows, columns = (int(cuts.group(1)), int(cuts.group(2))) if cuts else (1, 1)
            spacing_x, spacing_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
            width = (columns * int(size.group(1)) + (columns - 1) * spacing_x) / units
            height = (rows * int(size.group(2)) + (rows - 1) * spacing_y) / units
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
            enclosure = [int(value) / units for value in enclosure.groups()] if enclosure else [0.0] * 4
            vias[name] = {"cuts": rows * columns, "cut": layers.group(2), "size": (width, height),
                          "metals": ((layers.group(1), enclosure[0], enclosure[1]), (layers.group(3), enclosure[2], enclosure[3]))}
        elif section == "SPECIALNETS" and text.split()[1] == net:
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                match = re.match(r"\s*(\S+)\s+(\d+)\s*(?:\+ SHAPE \S+\s*)?(.*)", part)
                if not match:
                    raise SystemExit(f"current: unreadable wire of {net}: {part[:60]}")
                layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(3)
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                via = re.sub(r"\([^)]*\)", "", rest).replace(";", "").split()
                via = [word for word in via if not word.startswith("+")]
                previous = None
                coordinates = []
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / units
                    y = previous[1] if y == "*" else int(y) / units
                    previous = (x, y)
                    coordinates.append(previous)
                if via and via[0] in vias:
                    placed.append((via[0], coordinates[-1]))

                    # add the via's own metal on both layers
                    x, y = coordinates[-1]
                    via_width, via_height = vias[via[0]]["size"]
                    for metal, extra_x, extra_y in vias[via[0]]["metals"]:
                        box = (x - via_width / 2 - extra_x, y - via_height / 2 - extra_y,
                               x + via_width / 2 + extra_x, y + via_height / 2 + extra_y)
                        wires[metal].append((box, min(box[2] - box[0], box[3] - box[1])))
                    continue
                if via:
                    raise SystemExit(f"current: unknown via {via[0]} on {net}")
                for start, end in zip(coordinates, coordinates[1:]):
                    half = width / 2
                    if start[1] == end[1]:
                        box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                    elif start[0] == end[0]:
                        box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                    else:
                        raise SystemExit(f"current: diagonal wire of {net} on {layer}")
                    wires[layer].append((box, width))
    return wires, vias, placed


# Read the supply pin shapes of every cell
def read_pin_shapes(paths, metals):
    shapes = defaultdict(list)
    ring = False
    sizes = {}
    macro = pin = layer = None
    supply = False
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
            elif macro and not pin and words[0] == "CLASS":
                ring = words[1] in ("PAD", "COVER")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                # take a pad or bond pad whole, since the solver joins it to the ring through its own metal
                if ring:
                    shapes[macro].extend((layer, (0.0, 0.0, sizes[macro][0], sizes[macro][1])) for layer in metals)
            elif macro and words[0] == "PIN":
                pin, supply = words[1], False
            elif pin and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and supply and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                xs, ys = values[0::2], values[1::2]
                shapes[macro].append((layer, (min(xs), min(ys), max(xs), max(ys))))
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


def read_components(path, shapes, sizes):
    units = 1000.0
    pins = defaultdict(list)
    in_components = False
    statement = ""
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        if words[:1] == ["COMPONENTS"]:
            in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not in_components:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        match = re.search(r"-\s+(\S+)\s+(\S+).*\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if not match or match.group(2) not in shapes:
            continue
        master = match.group(2)
        origin = (int(match.group(3)) / units, int(match.group(4)) / units)
        for layer, box in shapes[master]:
            pins[layer].append((place_box(box, origin, match.group(5), sizes[master]), master))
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


# Accept a segment that joins a cell's own supply pin
# The grid solver also models the metal of pads, macros and cell pins, whose current is the cell's own design.
def in_cell_pins(pin_grid, wire_grid, layer, x0, y0, x1, y1):
    ends = 0
    in_pin = False
    for x, y in ((x0, y0), (x1, y1)):
        key = (int(x // BUCKET), int(y // BUCKET))
        pin = any(inside(box, x, y) for box, _ in pin_grid.get(layer, {}).get(key, []))
        wire = any(inside(box, x, y) for box, _ in wire_grid.get(layer, {}).get(key, []))
        in_pin = in_pin or pin
        ends += pin or wire
    return ends == 2 and in_pin


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def overlaps(box, other):
    return not (box[2] < other[0] - TOLERANCE or other[2] < box[0] - TOLERANCE or
                box[3] < other[1] - TOLERANCE or other[3] < box[1] - TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True, help="per-segment currents in amperes")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cells' own supply pins")
    parser.add_argument("--net", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70)
    args = parser.parse_args()

    metals, cut_between, limits = read_tech_lef(args.tech_lef)
    wires, vias, placed = read_def(args.def_file, args.net)
    print(f"current: {args.net} has {sum(len(boxes) for boxes in wires.values())} wire pieces and "
          f"{len(placed)} vias in {args.def_file}", flush=True)
    wire_grid = {layer: index_boxes(boxes) for layer, boxes in wires.items()}
    shapes, sizes = read_pin_shapes(args.lef, metals)
    pin_grid = {layer: index_boxes(boxes) for layer, boxes in read_components(args.def_file, shapes, sizes).items()}
    via_boxes = defaultdict(list)
    for name, (x, y) in placed:
        width, height = vias[name]["size"]
        via_boxes[vias[name]["cut"]].append(((x - width / 2, y - height / 2, x + width / 2, y + height / 2), name))
    via_grid = {cut: index_boxes(boxes) for cut, boxes in via_boxes.items()}

    # Compare every segment with its limit
    worst = {}
    unmatched = []
    segments = 0
    in_cells = 0
    reader = csv.reader(open(args.current))
    header = [column.strip() for column in next(reader, [])]
    if header != COLUMNS:
        raise SystemExit(f"current: unknown columns in {args.current}: {header}")
    for row in reader:
        if not row:
            continue
        if len(row) != len(COLUMNS):
            raise SystemExit(f"current: unreadable line {reader.line_num} of {args.current}")
        layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
        segments += 1
        milliamps = abs(current) * 1000.0 * args.scale
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if layer0 == layer1:
            layer = layer0
            candidates = wire_grid.get(layer, {}).get((int(x0 // BUCKET), int(y0 // BUCKET)), [])
            widths = [width for box, width in candidates if inside(box, x0, y0) and inside(box, x1, y1)]
            if not widths and in_cell_pins(pin_grid, wire_grid, layer, x0, y0, x1, y1):
                in_cells += 1
                continue
            if not widths:
                unmatched.append(f"{layer} ({x0}, {y0}) to ({x1}, {y1}), {current:g} A")
                continue
            size = min(widths)
            unit = "um of width"
        else:
            layer = cut_between.get(frozenset((layer0, layer1)))
            grid = via_grid.get(layer, {})
            found = set()
            for column in range(int(span[0] // BUCKET), int(span[2] // BUCKET) + 1):
                for grid_row in range(int(span[1] // BUCKET), int(span[3] // BUCKET) + 1):
                    for box, name in grid.get((column, grid_row), []):
                        if overlaps(box, span):
                            found.add(vias[name]["cuts"])
            if layer is None or not found:
                unmatched.append(f"{layer0} to {layer1} at ({x0}, {y0}), {current:g} A")
                continue
            size = min(found)
            unit = "cut"
        if layer not in limits:
            raise SystemExit(f"current: no DCCURRENTDENSITY for {layer} in {args.tech_lef}")
        density = milliamps / size
        ratio = density / (args.share * limits[layer])
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, density, size, unit, f"({x0}, {y0}) to ({x1}, {y1})")

    # Report each layer
    passed = failed = 0
    print(f"current: {segments} segments of {args.net} at {args.scale} times the workload's current, "
          f"{in_cells} of them inside cells' own supply pins and not judged", flush=True)
    for layer in sorted(worst, key=lambda name: list(limits).index(name) if name in limits else 0):
        ratio, density, size, unit, where = worst[layer]
        limit = args.share * limits[layer]
        verdict = "PASS" if ratio <= 1.0 else "FAIL"
        passed += ratio <= 1.0
        failed += ratio > 1.0
        amount = f"{size:g} um wide" if unit != "cut" else f"{size} cuts"
        print(f"{verdict}  {args.net} {layer}: worst {density:.4f} mA per {unit} ({amount}) at {where}, "
              f"limit {limit:.3f} ({100 * ratio:.1f}% of it)", flush=True)
    if unmatched:
        print(f"FAIL  {args.net}: {len(unmatched)} segments lie on no wire or via of the net in the DEF", flush=True)
        for text in unmatched[:5]:
            print(f"current: unmatched {text}", flush=True)
        failed += 1
    if segments == 0:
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
