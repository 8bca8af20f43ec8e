#!/usr/bin/env python3
# Space beside wide TopMetal2 lines
#
# The kit's layout rule TM2.bR: where at least one of two TopMetal2 lines is wider than 5.0 um and they run side by
# side for more than 50.0 um, they lie at least 5.0 um apart (not checked inside inductor regions). This script
# measures that rule on the merged TopMetal2 of a GDS: every space under 5.0 um whose edges project onto each other
# for more than 50.0 um, kept where one of its two lines is wider than 5.0 um at that place. It prints each marker
# and exits 1 on any, and 2 where the layout cannot be read or holds an inductor region, which it does not handle.

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="top cell")
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"FAIL  read: {error}")
    sys.exit(2)
top = layout.cell(arguments.top)
if top is None:
    print(f"FAIL  read: no cell {arguments.top} in {arguments.gds}")
    sys.exit(2)
dbu = layout.dbu


def region(number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


inductor = region(INDUCTOR)
if not inductor.is_empty():
    print(f"FAIL  layout: {inductor.count()} inductor shapes, inside which the rule is not checked; not handled here")
    sys.exit(2)
metal = region(TOPMETAL2)
metal.merge()
if metal.is_empty():
    print(f"FAIL  layout: no TopMetal2 shapes in {arguments.top}")
    sys.exit(2)

# Parts wider than the width: what stays of the metal after shrinking and growing by half the width
half = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half).sized(half)

# Spaces under the limit whose edges project onto each other for more than the run
pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None, round(RUN_UM / dbu) + 1, None)
markers = []
for pair in pairs.each():
    # the space between the two edges, grown by two database units so that it overlaps both lines
    gap = db.Region(pair.polygon(0)).sized(2)
    if not gap.overlapping(wide).is_empty():
        markers.append(pair)

print(f"tm2_space: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM} um, "
      f"{pairs.count()} spaces under {SPACE_UM} um over more than {RUN_UM} um")
for pair in markers:
    box = pair.bbox()
    centre = box.center()
    length = max(pair.first.length(), pair.second.length()) * dbu
    print(f"FAIL  TM2.bR at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}): {pair.distance() * dbu:.3f} um apart "
          f"beside a line wider than {WIDE_UM} um, edges of up to {length:.2f} um")
if markers:
    print(f"FAIL  tm2_space: {len(markers)} spaces beside wide TopMetal2 lines under {SPACE_UM} um")
    sys.exit(1)
print(f"PASS  tm2_space: no space under {SPACE_UM} um beside a TopMetal2 line wider than {WIDE_UM} um over more "
      f"than {RUN_UM} um")
