#!/usr/bin/env python3
# Compare two GDS files mask by mask

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="GDS of the released layout")
parser.add_argument("--final", required=True, help="GDS of the changed layout")
parser.add_argument("--may-change", action="append", default=[], help="GDS layer number whose shapes may differ")
parser.add_argument("--names", help="layer map, for the report")
arguments = parser.parse_args()
allowed = {int(number) for number in arguments.may_change}

names = {}
if arguments.names:
    for line in open(arguments.names):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#"):
            names.setdefault((int(words[2]), int(words[3])), f"{words[0]} {words[1].split(',')[0]}")


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"compare_masks: FAIL, {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


started = time.time()
start, start_top = load(arguments.start)
final, final_top = load(arguments.final)
print(f"compare_masks: read both layouts in {time.time() - started:.0f} s", flush=True)

# Compare each layer and datatype in deep mode
# Cells that both layouts hold alike cancel in the hierarchy, so only the top cell's shapes are compared flat.
store = db.DeepShapeStore()
keys = sorted({(info.layer, info.datatype) for info in start.layer_infos()} |
              {(info.layer, info.datatype) for info in final.layer_infos()})
failed = 0
changed = 0
for layer, datatype in keys:
    def region(layout, top):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), store)
    difference = region(start, start_top) ^ region(final, final_top)
    area = difference.area() / 1e6
    name = names.get((layer, datatype), "")
    if difference.is_empty():
        continue
    changed += 1
    verdict = "changes" if layer in allowed else "FAIL"
    if layer not in allowed:
        failed += 1
    print(f"{verdict:8s} {layer}/{datatype} {name}: {difference.count()} differing shapes, {area:.2f} um2", flush=True)
print(f"compare_masks: {len(keys)} layers compared, {changed} differ, {failed} of them outside "
      f"the layers that may change, {time.time() - started:.0f} s")
if failed:
    print("compare_masks: FAIL")
    sys.exit(1)
print("compare_masks: PASS")
