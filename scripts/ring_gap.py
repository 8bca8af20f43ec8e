#!/usr/bin/env python3
# Widen the gap between facing supply ring sides on one layer of a DEF
#
# Each pair of parallel ring sides of different nets on the layer, whose facing edges run side by side and lie
# closer than the gap, is narrowed on the side of the gap, each side by half of what is missing, so that the outer
# edges stay. Vias stay where they are, so the layers below and the via layer keep their shapes: a via's own metal
# on this layer keeps the side's old width over the via's length, and stands out of the narrowed side there.
# Nothing else in the DEF changes. A ring side that would have to narrow on both edges stops the edit, as does a
# via whose metal lies outside the side it sits on.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="DEF to edit")
parser.add_argument("--layer", required=True, help="layer of the ring sides")
parser.add_argument("--gap", type=float, required=True, help="least gap between facing ring sides, um")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"ring_gap: FAIL, {message}")
    sys.exit(1)


lines = open(arguments.def_path, encoding="latin-1").read().split("\n")

units = None
for line in lines:
    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
    if match:
        units = int(match.group(1))
        break
if units is None:
    fail("no UNITS DISTANCE MICRONS line")
gap = round(arguments.gap * units)

# Via definitions
# Only generated vias (VIARULE with CUTSIZE, LAYERS, CUTSPACING, ENCLOSURE and ROWCOL) are read.
VIA_DEF = re.compile(r"\s*- (\S+) \+ VIARULE (\S+) \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+"
                     r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)\s+;")
vias = {}
section = None
for line in lines:
    words = line.split()
    if len(words) >= 2 and words[0] == "VIAS":
        section = "VIAS"
        continue
    if words[:2] == ["END", "VIAS"]:
        section = None
        continue
    if section == "VIAS" and words and words[0] == "-":
        match = VIA_DEF.match(line)
        if match:
            values = match.groups()
            vias[values[0]] = {
                "rule": values[1], "cut": (int(values[2]), int(values[3])), "layers": values[4:7],
                "spacing": (int(values[7]), int(values[8])),
                "enclosure": tuple(int(value) for value in values[9:13]), "rowcol": (int(values[13]), int(values[14])),
            }


def via_rects(name, x, y):
    # bottom and top metal of a generated via at (x, y), as (x0, y0, x1, y1)
    via = vias[name]
    rows, columns = via["rowcol"]
    width = columns * via["cut"][0] + (columns - 1) * via["spacing"][0]
    height = rows * via["cut"][1] + (rows - 1) * via["spacing"][1]
    bottom_x, bottom_y, top_x, top_y = via["enclosure"]
    bottom = (x - width // 2 - bottom_x, y - height // 2 - bottom_y, x + width // 2 + bottom_x, y + height // 2 + bottom_y)
    top = (x - width // 2 - top_x, y - height // 2 - top_y, x + width // 2 + top_x, y + height // 2 + top_y)
    return bottom, top, width, height


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# Special wiring
# A wire is 'ROUTED|NEW layer width [+ SHAPE s] ( x y ) ( x y )' and a via 'NEW layer 0 [+ SHAPE s] ( x y ) name',
# each on one line, as the layout tool writes them. Special wires end where their points lie.
WIRE = re.compile(r"(\s*(?:\+ ROUTED|NEW) )(\S+) (\d+)( \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$")
VIA = re.compile(r"(\s*(?:\+ ROUTED|NEW) )(\S+) 0( \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) (\S+)\s*$")
wires = []
placed = []
net = None
section = None
for index, line in enumerate(lines):
    words = line.split()
    if len(words) >= 2 and words[0] == "SPECIALNETS":
        section = "SPECIALNETS"
        continue
    if words[:2] == ["END", "SPECIALNETS"]:
        section = None
        continue
    if section != "SPECIALNETS":
        continue
    if words and words[0] == "-":
        net = words[1]
    match = WIRE.match(line)
    if match:
        prefix, layer, width, shape, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1, width = int(x0), int(y0), int(x1), int(y1), int(width)
        if x0 != x1 and y0 != y1:
            fail(f"line {index + 1}: a diagonal special wire")
        half = width // 2
        if y0 == y1:
            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        wires.append({"index": index, "net": net, "layer": layer, "width": width, "shape": (shape or "").split()[-1:],
                      "rect": rect, "horizontal": y0 == y1, "prefix": prefix, "shape_text": shape or ""})
        continue
    match = VIA.match(line)
    if match:
        prefix, layer, shape, x, y, name = match.groups()
        placed.append({"index": index, "net": net, "x": int(x), "y": int(y), "name": name, "prefix": prefix,
                       "layer": layer, "shape_text": shape or ""})

rings = [wire for wire in wires if wire["layer"] == arguments.layer and wire["shape"] == ["RING"]]
if not rings:
    fail(f"no ring wire on {arguments.layer}")


def across(wire):
    # low and high edge across the wire, and its span along it
    x0, y0, x1, y1 = wire["rect"]
    return ((y0, y1), (x0, x1)) if wire["horizontal"] else ((x0, x1), (y0, y1))


# Find facing sides that lie too close
# cut[wire index] = (amount taken from the low edge, amount taken from the high edge)
cuts = {}
pairs = 0
for first in range(len(rings)):
    for second in range(first + 1, len(rings)):
        a, b = rings[first], rings[second]
        if a["net"] == b["net"] or a["horizontal"] != b["horizontal"]:
            continue
        (a_low, a_high), (a_start, a_end) = across(a)
        (b_low, b_high), (b_start, b_end) = across(b)
        if min(a_end, b_end) <= max(a_start, b_start):
            continue
        if a_high <= b_low:
            space, lower, upper = b_low - a_high, a, b
        elif b_high <= a_low:
            space, lower, upper = a_low - b_high, b, a
        else:
            fail(f"ring sides of {a['net']} and {b['net']} overlap")
        if space >= gap:
            continue
        missing = gap - space
        take = (missing + 1) // 2
        # keep the manufacturing grid of 5 database units
        take = (take + 4) // 5 * 5
        pairs += 1
        low_cut = cuts.setdefault(lower["index"], [0, 0])
        high_cut = cuts.setdefault(upper["index"], [0, 0])
        low_cut[1] = max(low_cut[1], take)
        high_cut[0] = max(high_cut[0], take)
        print(f"ring_gap: {lower['net']} and {upper['net']} ring sides on {arguments.layer} lie {space / units:.3f} um "
              f"apart over {(min(a_end, b_end) - max(a_start, b_start)) / units:.2f} um; each narrowed by {take / units:.3f} um")

if not cuts:
    print(f"ring_gap: every facing pair of ring sides on {arguments.layer} lies {arguments.gap} um apart or more")

by_index = {wire["index"]: wire for wire in wires}
kept_vias = 0
longest_out = 0
for index, (low_take, high_take) in sorted(cuts.items()):
    wire = by_index[index]
    if low_take and high_take:
        fail(f"line {index + 1}: a ring side of {wire['net']} is too close on both edges")
    (low, high), (start, end) = across(wire)
    new_low, new_high = low + low_take, high - high_take
    new_width = new_high - new_low
    if new_width % 2:
        fail(f"line {index + 1}: the narrowed side is {new_width} units wide, which has no centre on the grid")
    old_centre = (low + high) // 2
    centre = (new_low + new_high) // 2
    shift = centre - old_centre
    if wire["horizontal"]:
        new_rect = (start, new_low, end, new_high)
        text = f"{wire['prefix']}{wire['layer']} {new_width}{wire['shape_text']} ( {start} {centre} ) ( {end} {centre} )"
    else:
        new_rect = (new_low, start, new_high, end)
        text = f"{wire['prefix']}{wire['layer']} {new_width}{wire['shape_text']} ( {centre} {start} ) ( {centre} {end} )"
    lines[index] = text
    print(f"ring_gap: {wire['net']} ring side at {old_centre / units:.3f} um now {new_width / units:.3f} um wide at "
          f"{centre / units:.3f} um")

    # Vias on this side keep their place
    # Each keeps its own metal on this layer, which stands out of the narrowed side towards the gap only over
    # the via's length along the side. A via whose cuts would leave its own metal is not expected and stops.
    for via in placed:
        if via["net"] != wire["net"] or via["name"] not in vias:
            continue
        definition = vias[via["name"]]
        if arguments.layer not in (definition["layers"][0], definition["layers"][2]):
            continue
        position = via["y"] if wire["horizontal"] else via["x"]
        along = via["x"] if wire["horizontal"] else via["y"]
        if not low <= position <= high or not start <= along <= end:
            continue
        bottom, top, width, height = via_rects(via["name"], via["x"], via["y"])
        metal = top if definition["layers"][2] == arguments.layer else bottom
        if not inside(metal, wire["rect"]):
            fail(f"line {via['index'] + 1}: via {via['name']} at ({via['x']}, {via['y']}) leaves the ring side")
        out = (metal[1] < new_rect[1] or metal[3] > new_rect[3]) if wire["horizontal"] else \
            (metal[0] < new_rect[0] or metal[2] > new_rect[2])
        if out:
            length = (metal[2] - metal[0]) if wire["horizontal"] else (metal[3] - metal[1])
            longest_out = max(longest_out, length)
            kept_vias += 1

# Check the result
for first in range(len(rings)):
    for second in range(first + 1, len(rings)):
        a, b = rings[first], rings[second]
        if a["net"] == b["net"] or a["horizontal"] != b["horizontal"]:
            continue

        def edges(wire):
            (low, high), span = across(wire)
            low_take, high_take = cuts.get(wire["index"], (0, 0))
            return (low + low_take, high - high_take), span
        (a_low, a_high), (a_start, a_end) = edges(a)
        (b_low, b_high), (b_start, b_end) = edges(b)
        if min(a_end, b_end) <= max(a_start, b_start):
            continue
        if max(b_low - a_high, a_low - b_high) < gap:
            fail(f"ring sides of {a['net']} and {b['net']} still lie closer than {arguments.gap} um")

with open(arguments.output, "w", encoding="latin-1") as handle:
    handle.write("\n".join(lines))
print(f"ring_gap: {pairs} pairs of ring sides apart, {len(cuts)} sides narrowed; {kept_vias} vias on them keep their "
      f"place, their own {arguments.layer} standing out of the narrowed sides over at most {longest_out / units:.2f} um")
