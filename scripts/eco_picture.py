#!/usr/bin/env python3
# Layout picture with the ECO cells marked

import argparse
import re
import struct
import zlib

BACKGROUND = (16, 16, 24)
CORE = (40, 44, 60)
CELL = (96, 104, 128)
MACRO = (70, 110, 160)
PAD = (150, 120, 60)
MARK = (255, 40, 40)


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit("FAIL  no DIEAREA in the DEF")
    die = [int(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL  no COMPONENTS in the DEF")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mark", required=True, help="name prefix of the cells to mark")
    parser.add_argument("--pixels", type=int, default=1000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes, classes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_path)
    scale = arguments.pixels / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    # Paint a box in die coordinates
    def paint(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * scale) - grow)
        right = min(width - 1, int((x1 - die[0]) * scale) + grow)
        top = max(0, int((die[3] - y1) * scale) - grow)
        bottom = min(height - 1, int((die[3] - y0) * scale) + grow)
        for row in range(top, bottom + 1):
            pixels[row * width + left:row * width + right + 1] = [colour] * (right - left + 1)

    # Draw pads, macros and cells, then the marks on top
    marked = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = classes.get(master, "CORE")
        if name.startswith(arguments.mark):
            marked.append((x, y, x + size_x, y + size_y))
        elif kind == "BLOCK":
            paint(x, y, x + size_x, y + size_y, MACRO)
        elif kind in ("PAD", "ENDCAP") or master.startswith("bondpad"):
            paint(x, y, x + size_x, y + size_y, PAD)
        elif "fill" not in master and "decap" not in master:
            paint(x, y, x + size_x, y + size_y, CELL)
    for box in marked:
        paint(*box, MARK, grow=1)
    write_png(arguments.output, pixels, width, height)
    print(f"eco_picture: {len(marked)} cells marked in a {width} x {height} picture")


if __name__ == "__main__":
    main()
