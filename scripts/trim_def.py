#!/usr/bin/env python3
# Cut the branches to lost pins out of a DEF's wiring

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--trim", required=True, help="lines of net, cell and pin that the net has lost")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, for cell sizes")
parser.add_argument("--output", required=True)
parser.add_argument("--reroute", required=True, help="nets whose cut was not clean, left unrouted for the router")
parser.add_argument("--top-layer", required=True, help="top layer of the ECO's routing; only nets with wiring above it are cut")
arguments = parser.parse_args()

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"trim_def: FAIL, {message}")
    sys.exit(1)


# Read cell sizes and pin shapes
sizes = {}
blocks = set()
pin_shapes = collections.defaultdict(list)
for path in arguments.lef:
    macro = pin = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro, pin = words[1], None
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] in ("BLOCK", "PAD"):
            blocks.add(macro)
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif macro and pin and len(words) >= 5 and words[0] == "RECT":
            pin_shapes[(macro, pin)].append((layer, tuple(float(word) for word in words[1:5])))
        elif macro and pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None

trim = collections.defaultdict(list)
for line in open(arguments.trim):
    words = line.split()
    if words:
        trim[words[0]].append((words[1], words[2]))

lines = open(arguments.def_file).readlines()
units = 1000
components = {}
index = 0
while index < len(lines):
    line = lines[index]
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.startswith("COMPONENTS"):
        index += 1
        while not lines[index].startswith("END COMPONENTS"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", lines[index])
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x), int(y)
                components[name.replace("\\", "")] = (master, (x, y, x + round(width * units), y + round(height * units)), orient)
            index += 1
        break
    index += 1


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Place a cell's pin shapes
def placed_pin(cell, pin):
    master, box, orient = components[cell]
    width, height = box[2] - box[0], box[3] - box[1]
    shapes = []
    for layer, (x0, y0, x1, y1) in pin_shapes[(master, pin)]:
        x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
        if orient == "N":
            rect = (x0, y0, x1, y1)
        elif orient == "S":
            rect = (width - x1, height - y1, width - x0, height - y0)
        elif orient == "FN":
            rect = (width - x1, y0, width - x0, y1)
        elif orient == "FS":
            rect = (x0, height - y1, x1, height - y0)
        else:
            fail(f"cell {cell}: orientation {orient} is not handled")
        shapes.append((layer, (box[0] + rect[0], box[1] + rect[1], box[0] + rect[2], box[1] + rect[3])))
    if not shapes:
        fail(f"no shapes for pin {pin} of {master}")
    return shapes


def on_shapes(point, layer, shapes):
    return any(shape_layer == layer and inside(point, rect) for shape_layer, rect in shapes)


# Parse one net's routing into pieces
# The writer puts one segment, via or patch on each line, which keeps a piece and its line together.
def parse_piece(text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] == "+":
        words = words[2:]
    elif words[0] == "NEW":
        words = words[1:]
    else:
        return None
    layer = words[0]
    numbers = []
    rest = []
    position = 1
    while position < len(words):
        if words[position] == "(":
            end = words.index(")", position)
            numbers.append(words[position + 1:end])
            position = end + 1
        else:
            rest.append(words[position])
            position += 1
    if rest == [] and len(numbers) == 2:
        first = (int(numbers[0][0]), int(numbers[0][1]))
        second = (first[0] if numbers[1][0] == "*" else int(numbers[1][0]),
                  first[1] if numbers[1][1] == "*" else int(numbers[1][1]))
        return ("segment", layer, first, second)
    if len(rest) == 1 and len(numbers) == 1 and rest[0] != "RECT":
        return ("via", layer, (int(numbers[0][0]), int(numbers[0][1])), rest[0])
    if rest == ["RECT"] and len(numbers) == 2:
        return ("patch", layer, (int(numbers[0][0]), int(numbers[0][1])))
    return None


def via_layers(piece):
    bottom = LAYERS.index(piece[1])
    return {piece[1], LAYERS[bottom + 1]}


def touches(piece, point, layer):
    if piece[0] == "segment":
        if piece[1] != layer:
            return False
        (x0, y0), (x1, y1) = piece[2], piece[3]
        return min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1) and \
            (x0 == x1 == point[0] or y0 == y1 == point[1])
    if piece[0] == "via":
        return piece[2] == point and layer in via_layers(piece)
    return piece[2] == point and piece[1] == layer


def ends(piece):
    if piece[0] == "segment":
        return [(piece[2], piece[1]), (piece[3], piece[1])]
    if piece[0] == "via":
        return [(piece[2], layer) for layer in sorted(via_layers(piece))]
    return [(piece[2], piece[1])]


class Uncut(Exception):
    pass


def trim_net(name, entry_lines, lost):
    head = []
    pieces = []
    for line in entry_lines:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW"):
            body = stripped.rstrip(";").strip()
            piece = parse_piece(body)
            if piece is None:
                fail(f"net {name}: unread wiring line: {stripped}")
            pieces.append([piece, body.split(None, 2)[-1] if body.startswith("+") else body.split(None, 1)[1]])
        elif pieces:
            fail(f"net {name}: unread line after its wiring: {stripped}")
        else:
            head.append(line)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(head).split("+")[0])
    kept = [(cell.replace("\\", ""), pin) for cell, pin in connections]
    for cell, pin in lost:
        if (cell, pin) in kept:
            fail(f"net {name} still connects {cell} {pin}")
    terminals = []
    for cell, pin in kept:
        if cell not in components:
            continue
        if components[cell][0] in blocks:
            terminals.append(("block", components[cell][1]))
        else:
            terminals.append(("pin", placed_pin(cell, pin)))
    alive = [True] * len(pieces)
    removed = 0

    def is_terminal(point, layer):
        for kind, shape in terminals:
            if kind == "block" and inside(point, shape):
                return True
            if kind == "pin" and on_shapes(point, layer, shape):
                return True
        return False

    def degree(point, layer, skip=None):
        return sum(1 for number, (piece, text) in enumerate(pieces)
                   if alive[number] and number != skip and piece[0] != "patch" and touches(piece, point, layer))

    for cell, pin in lost:
        if cell not in components:
            fail(f"net {name}: lost cell {cell} is not placed")
        shapes = placed_pin(cell, pin)
        # Start from the ends that sit on the lost pin
        start = sorted({end for number, (piece, text) in enumerate(pieces) if alive[number]
                        for end in ends(piece) if on_shapes(end[0], end[1], shapes)})
        if not start:
            raise Uncut(f"no wiring reaches {cell} {pin}")

        # Walk back from each open end to the nearest junction or pin
        while start:
            point, layer = start.pop()
            if degree(point, layer) != 1 or is_terminal(point, layer):
                continue
            number = next(number for number, (piece, text) in enumerate(pieces)
                          if alive[number] and pieces[number][0][0] != "patch" and touches(pieces[number][0], point, layer))
            piece = pieces[number][0]
            if piece[0] == "segment" and point not in (piece[2], piece[3]):
                raise Uncut(f"open end inside a segment at {point}")
            if piece[0] == "segment":
                far = piece[3] if point == piece[2] else piece[2]
                # Stop at a branch that joins the segment part way along
                joins = [end for other, (candidate, text) in enumerate(pieces)
                         if alive[other] and other != number and candidate[0] != "patch"
                         for end in ends(candidate) if end[1] == layer and touches(piece, end[0], layer)
                         and end[0] != point]
                inner = [end[0] for end in joins if end[0] != far]
                if inner:
                    nearest = min(inner, key=lambda spot: abs(spot[0] - point[0]) + abs(spot[1] - point[1]))
                    pieces[number][0] = ("segment", layer, nearest, far)
                    first = f"( {nearest[0]} {nearest[1]} )"
                    second = f"( {'*' if far[0] == nearest[0] else far[0]} {'*' if far[1] == nearest[1] else far[1]} )"
                    pieces[number][1] = f"{layer} {first} {second}"
                    continue
                alive[number] = False
                removed += 1
                start.append((far, layer))
            else:
                alive[number] = False
                removed += 1
                start.extend(end for end in ends(piece) if end != (point, layer))
            # Drop patches left alone at the point
            for other, (candidate, text) in enumerate(pieces):
                if alive[other] and candidate[0] == "patch" and candidate[2] == point and candidate[1] == layer \
                        and degree(point, layer) == 0:
                    alive[other] = False
                    removed += 1

        # Check that nothing of the net is left on the lost pin
        for number, (piece, text) in enumerate(pieces):
            if alive[number] and any(on_shapes(point, layer, shapes) for point, layer in ends(piece)):
                raise Uncut(f"wiring left on {cell} {pin} after the cut")

    # Cut only nets that reach above the ECO's layers
    # A cut leaves small landing pads where the router would have kept to the minimum area, so the router
    # takes every net that it can route within its layers.
    top = LAYERS.index(arguments.top_layer)
    if not any(LAYERS.index(piece[1]) >= top for piece, text in pieces if piece[0] == "via") and \
            not any(LAYERS.index(piece[1]) > top for piece, text in pieces):
        raise Uncut(f"its wiring stays within {arguments.top_layer}")

    # Check that the cut left no open end
    def open_ends():
        found = set()
        for number, (piece, text) in enumerate(pieces):
            if not alive[number] or piece[0] == "patch":
                continue
            for point, layer in ends(piece):
                if degree(point, layer) == 1 and not is_terminal(point, layer):
                    found.add((point, layer))
        return found

    left = open_ends()
    if left:
        raise Uncut(f"{len(left)} open ends after the cut, such as {sorted(left)[0]}")

    texts = [text for number, (piece, text) in enumerate(pieces) if alive[number]]
    if not texts:
        raise Uncut("no wiring left")
    body = [f"      + ROUTED {texts[0]}\n"] + [f"      NEW {text}\n" for text in texts[1:]]
    body[-1] = body[-1].rstrip("\n") + " ;\n"
    if not head[-1].rstrip().endswith(";"):
        return head + body, removed
    fail(f"net {name}: entry ends before its wiring")


# Rewrite the nets section
output = []
index = 0
in_nets = False
done = set()
rerouted = []
total_removed = 0
while index < len(lines):
    line = lines[index]
    if re.match(r"^NETS\s+\d+\s*;", line):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    elif in_nets and line.lstrip().startswith("- "):
        name = line.split()[1].replace("\\", "")
        entry = [line]
        while not entry[-1].rstrip().endswith(";"):
            index += 1
            entry.append(lines[index])
        if name in trim:
            # A lost pin that the wiring passes through to reach another pin cannot be cut out, so such a
            # net loses its wiring and is routed again whole.
            try:
                entry, removed = trim_net(name, entry, trim[name])
                total_removed += removed
                print(f"trim_def: {name}: {removed} pieces cut for {len(trim[name])} lost pins")
            except Uncut as reason:
                head = [line for line in entry if not line.strip().startswith(("+ ROUTED", "NEW"))]
                if head[-1].rstrip().endswith(";"):
                    fail(f"net {name}: entry ends before its wiring")
                head[-1] = head[-1].rstrip("\n") + " ;\n"
                entry = head
                rerouted.append(name)
                print(f"trim_def: {name}: routed again whole, {reason}")
            done.add(name)
        output.extend(entry)
        index += 1
        continue
    output.append(line)
    index += 1
missing = set(trim) - done
if missing:
    fail(f"{len(missing)} nets to cut are not in the DEF, such as {sorted(missing)[0]}")
with open(arguments.output, "w") as handle:
    handle.writelines(output)
with open(arguments.reroute, "w") as handle:
    handle.writelines(name + "\n" for name in rerouted)
print(f"trim_def: {total_removed} pieces cut on {len(done) - len(rerouted)} nets, {len(rerouted)} nets left to route whole")
