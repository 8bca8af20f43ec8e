#!/usr/bin/env python3
# Spare cluster marks on the layout picture
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, sys.path[0])
from check_spares import SPARE, read_def, read_lef, read_plan  # noqa: E402

CLUSTER = (255, 255, 255)
USED = (255, 128, 0)
REUSED = (255, 0, 255)
IDLE = (0, 255, 255)
NET = (255, 255, 0)
RIM = (0, 0, 0)

# Legend letters, five by seven
FONT = {
    "A": ".###. #...# #...# ##### #...# #...# #...#", "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.", "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####", "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####", "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.", "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#", "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#", "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.", "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#", "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.", "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.", "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.", "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..", "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.", "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####", "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.", "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": ".###. #.... #.... ####. #...# #...# .###.", "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.", "9": ".###. #...# #...# .#### ....# ....# .###.",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...", ".": "..... ..... ..... ..... ..... .##.. .##..",
    "-": "..... ..... ..... ##### ..... ..... .....", "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...", "/": "....# ....# ...#. ..#.. .#... #.... #....",
    " ": "..... ..... ..... ..... ..... ..... .....",
}


# Read an 8-bit RGB or RGBA picture
def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"mark: {path} is not a PNG")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"mark: {path} is not an 8-bit RGB or RGBA picture")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = left if distances[0] <= distances[1] and distances[0] <= distances[2] else up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + predictor) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    colour = 6 if channels == 4 else 2
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height, channels, rows, resolution, origin):
        self.width, self.height, self.channels, self.rows = width, height, channels, rows
        self.resolution, self.origin = resolution, origin

    def pixel(self, x, y):
        return (round((x - self.origin[0]) / self.resolution),
                self.height - 1 - round((y - self.origin[1]) / self.resolution))

    def put(self, column, row, colour):
        if 0 <= column < self.width and 0 <= row < len(self.rows):
            self.rows[row][column * self.channels:column * self.channels + 3] = bytes(colour)
            if self.channels == 4:
                self.rows[row][column * self.channels + 3] = 255

    def fill(self, left, top, right, bottom, colour):
        for row in range(max(0, min(top, bottom)), min(len(self.rows), max(top, bottom) + 1)):
            for column in range(max(0, min(left, right)), min(self.width, max(left, right) + 1)):
                self.put(column, row, colour)

    # Draw a filled square or disc with a black rim
    def mark(self, column, row, size, colour, shape):
        for offset_y in range(-size - 1, size + 2):
            for offset_x in range(-size - 1, size + 2):
                distance = max(abs(offset_x), abs(offset_y)) if shape == "square" else \
                    round((offset_x ** 2 + offset_y ** 2) ** 0.5)
                if distance <= size:
                    self.put(column + offset_x, row + offset_y, colour)
                elif distance == size + 1:
                    self.put(column + offset_x, row + offset_y, RIM)

    def text(self, column, row, words, scale, colour):
        for character in words.upper():
            if character not in FONT:
                raise SystemExit(f"mark: no letter for {character!r}")
            for line, bits in enumerate(FONT[character].split()):
                for position, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(column + position * scale, row + line * scale,
                                  column + (position + 1) * scale - 1, row + (line + 1) * scale - 1, colour)
            column += 6 * scale


# Read the wiring of some nets in um
# Each piece gives its points in order, with "*" for a repeated coordinate; a RECT patch is kept as a box.
def read_wiring(path, names, units):
    wiring = {}
    inside = False
    statement = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            statement = [line] if line.split()[1].replace("\\", "") in names else []
        elif statement:
            statement.append(line)
        if statement and line.rstrip().endswith(";"):
            text = " ".join(statement)
            name = text.split()[1].replace("\\", "")
            routed = text.split("+ ROUTED", 1)[1].split(" + ")[0].rstrip(" ;\n") if "+ ROUTED" in text else ""
            wiring[name] = [piece_shapes(piece.split(), units) for piece in re.split(r"\sNEW\s", routed)]
            statement = []
    return wiring


def piece_shapes(words, units):
    shapes = []
    last = None
    index = 1
    rect = virtual = False
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            index = end + 1
            if rect:
                dx1, dy1, dx2, dy2 = (float(value) / units for value in values)
                shapes.append(("box", (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)))
                rect = False
                continue
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and not virtual:
                shapes.append(("wire", last, (x, y)))
            else:
                shapes.append(("point", (x, y), (x, y)))
            last = (x, y)
            virtual = False
            continue
        rect = rect or word == "RECT"
        virtual = virtual or word == "VIRTUAL"
        index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--resolution", type=float, default=4.5)
    parser.add_argument("--output", required=True)
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area of the picture in um, if not the die from the origin")
    parser.add_argument("--used", help="cell table of an ECO plan, whose spare rows are marked")
    parser.add_argument("--freed", help="cell table of an ECO plan, whose freed rows are marked")
    parser.add_argument("--nets", help="list of changed nets, whose wiring is drawn from the DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, to mark each cell at its centre")
    args = parser.parse_args()
    width, height, channels, rows = read_png(args.image)
    components = read_def(args.def_path)
    origin = tuple(args.area[:2]) if args.area else (0.0, 0.0)
    if args.area and (round((args.area[2] - args.area[0]) / args.resolution) != width
                      or round((args.area[3] - args.area[1]) / args.resolution) != height):
        raise SystemExit(f"mark: {args.image} is {width} x {height} pixels, not the area {args.area} "
                         f"at {args.resolution} um a pixel")
    canvas = Canvas(width, height, channels, rows, args.resolution, origin)
    masters = read_lef(args.lef) if args.lef else {}
    legend = []

    # Draw the changed nets under the marks
    if args.nets:
        names = {line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")}
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_path).read(4000)).group(1))
        wiring = read_wiring(args.def_path, names, units)
        half = min(1, round(0.4 / args.resolution))
        boxes = []
        for pieces in wiring.values():
            for piece in pieces:
                for kind, first, second in piece:
                    (left, top), (right, bottom) = canvas.pixel(*first), canvas.pixel(*second)
                    grow = 0 if kind == "box" else half
                    boxes.append((min(left, right) - grow, min(top, bottom) - grow, max(left, right) + grow,
                                  max(top, bottom) + grow))
        for left, top, right, bottom in boxes:
            canvas.fill(left - 1, top - 1, right + 1, bottom + 1, RIM)
        for box in boxes:
            canvas.fill(*box, NET)
        legend.append((NET, "line", f"changed net ({len(wiring)} of {len(names)} in the layout)"))
        print(f"mark: {len(wiring)} changed nets drawn, {len(names) - len(wiring)} listed nets are not in the DEF")

    # Find cluster centres
    clusters = defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if match and component["location"]:
            clusters[int(match.group(1))].append(component["location"])
    if not clusters:
        raise SystemExit(f"mark: no spare cells in {args.def_path}")

    # Draw a white square with a black rim around each cluster
    size = max(4, round(22 / args.resolution))
    for points in clusters.values():
        column, row = canvas.pixel(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for offset_y in range(-size - 1, size + 2):
            for offset_x in range(-size - 1, size + 2):
                edge = max(abs(offset_x), abs(offset_y))
                if edge < size - 1:
                    continue
                canvas.put(column + offset_x, row + offset_y, CLUSTER if edge in (size - 1, size) else RIM)
    legend.insert(0, (CLUSTER, "frame", f"spare cluster ({len(clusters)})"))

    # Mark the cells of the ECO plan
    def centre(name):
        component = components.get(name)
        if component is None or not component["location"]:
            raise SystemExit(f"mark: {name} of the plan is not placed in {args.def_path}")
        x, y = component["location"]
        if component["master"] in masters:
            x, y = x + masters[component["master"]]["size"][0] / 2, y + masters[component["master"]]["size"][1] / 2
        return canvas.pixel(x, y)

    cell_size = max(1, round(1.0 / args.resolution))
    if args.freed:
        freed = read_plan(args.freed, "freed")
        idle = {name for name, row in freed.items() if row["use"] in ("drives nothing", "drives only freed cells")}
        for name in sorted(freed, key=lambda name: name not in idle):
            canvas.mark(*centre(name), cell_size, IDLE if name in idle else REUSED, "disc")
        legend.append((REUSED, "disc", f"freed cell, reused ({len(freed) - len(idle)})"))
        legend.append((IDLE, "disc", f"freed cell, left unused ({len(idle)})"))
    if args.used:
        used = read_plan(args.used, "spare")
        for name in sorted(used):
            canvas.mark(*centre(name), cell_size + 1, USED, "square")
        legend.append((USED, "square", f"spare taken by the ECO ({len(used)})"))

    # Add a legend below the picture
    if args.used or args.freed or args.nets:
        scale = 2 if width >= 1000 else 1
        line = 11 * scale
        for _ in range((len(legend) + 1) * line):
            canvas.rows.append(bytearray(bytes(RIM + ((255,) if channels == 4 else ())) * width))
        for index, (colour, shape, words) in enumerate(legend):
            top = height + line // 2 + index * line
            middle = top + 7 * scale // 2
            if shape == "line":
                canvas.fill(line // 2, middle - scale, line // 2 + 6 * scale, middle + scale, colour)
            elif shape == "frame":
                canvas.fill(line // 2, top, line // 2 + 6 * scale, top + 6 * scale, colour)
                canvas.fill(line // 2 + scale, top + scale, line // 2 + 5 * scale, top + 5 * scale, RIM)
            else:
                canvas.mark(line // 2 + 3 * scale, middle, 3 * scale, colour, shape)
            canvas.text(line // 2 + 10 * scale, top, words, scale, (255, 255, 255))
        height = len(canvas.rows)
    write_png(args.output, width, height, channels, canvas.rows)
    marked = [f"{len(clusters)} spare clusters"] + [words for _, _, words in legend[1:]]
    print(f"mark: {'; '.join(marked)} marked on {args.output}")


if __name__ == "__main__":
    main()
