#!/usr/bin/env python3
# Signal wire length and vias per layer of DEFs

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", help="DEF files, as LABEL=PATH")
arguments = parser.parse_args()


def measure(path):
    lengths = collections.Counter()
    vias = collections.Counter()
    units = 1000
    in_nets = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if re.match(r"^NETS\s+\d+", line):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip().rstrip(";").strip()
        if not (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")):
            continue
        words = stripped.replace("(", " ( ").replace(")", " ) ").split()
        words = words[2:] if words[0] == "+" else words[1:]
        layer = words[0]
        points = []
        position = 1
        names = []
        while position < len(words):
            if words[position] == "(":
                end = words.index(")", position)
                points.append(words[position + 1:end])
                position = end + 1
            else:
                names.append(words[position])
                position += 1
        if "RECT" in names:
            continue
        if names:
            vias[names[0].split("_")[0]] += 1
        previous = None
        for point in points:
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return {layer: value / units for layer, value in lengths.items()}, vias


results = {}
for entry in arguments.defs:
    label, path = entry.split("=", 1)
    results[label] = measure(path)
    print(f"wire_layers: read {path}", file=sys.stderr)
labels = list(results)
layers = sorted({layer for lengths, vias in results.values() for layer in lengths},
                key=lambda name: (name.startswith("Top"), name))
cuts = sorted({name for lengths, vias in results.values() for name in vias},
              key=lambda name: (name.startswith("Top"), name))
print("layer," + ",".join(f"{label}_um" for label in labels))
for layer in layers:
    print(layer + "," + ",".join(f"{results[label][0].get(layer, 0.0):.1f}" for label in labels))
print("via," + ",".join(labels))
for name in cuts:
    print(name + "," + ",".join(str(results[label][1].get(name, 0)) for label in labels))
