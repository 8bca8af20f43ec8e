#!/usr/bin/env python3
# Spare cluster marks on the layout picture
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, sys.path[0])
from check_spares import SPARE, read_def  # noqa: E402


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--resolution", type=float, default=4.5)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    width, height, channels, rows = read_png(args.image)
    components = read_def(args.def_path)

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
        column = round(sum(x for x, _ in points) / len(points) / args.resolution)
        row = height - 1 - round(sum(y for _, y in points) / len(points) / args.resolution)
        for offset_y in range(-size - 1, size + 2):
            for offset_x in range(-size - 1, size + 2):
                x, y = column + offset_x, row + offset_y
                if not (0 <= x < width and 0 <= y < height):
                    continue
                edge = max(abs(offset_x), abs(offset_y))
                if edge < size - 1:
                    continue
                colour = (255, 255, 255) if edge in (size - 1, size) else (0, 0, 0)
                rows[y][x * channels:x * channels + 3] = bytes(colour)
                if channels == 4:
                    rows[y][x * channels + 3] = 255
    write_png(args.output, width, height, channels, rows)
    print(f"mark: {len(clusters)} spare clusters marked on {args.output}")


if __name__ == "__main__":
    main()
