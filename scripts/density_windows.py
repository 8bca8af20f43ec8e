#!/usr/bin/env python3
# Metal density per layer in windows of 800 um, for the record of a run
#
# This is a report, not a check: sign-off's DRC judges density with the kit's deck, whose windows this script
# does not claim to repeat exactly. Its windows are 800 um squares stepped by 400 um across the die, with one
# more row and column flush with the top and right edges where the step leaves a rest. Metal counts drawn
# shapes and fill (datatypes 0 and 22), less the slits (datatype 24).

import argparse
import sys
import time

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WINDOW = 800.0
STEP = 400.0
MINIMUM = 0.25
MAXIMUM = 0.75


def window_starts(low, high, size, step):
    starts = list(range(low, high - size + 1, step))
    if not starts:
        raise SystemExit("density: the die is smaller than one window")
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", default=",".join(LAYERS))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"density: {args.gds} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    dbu = layout.dbu
    box = top.bbox()
    size = round(WINDOW / dbu)
    step = round(STEP / dbu)
    windows = [db.Box(x, y, x + size, y + size)
               for y in window_starts(box.bottom, box.top, size, step)
               for x in window_starts(box.left, box.right, size, step)]

    print(f"density: {args.gds}, top cell {top.name}, {len(windows)} windows of {WINDOW:.0f} um")
    print("layer,worst_percent,worst_window_x_um,worst_window_y_um,best_percent,below_25,above_75")
    for name in args.layers.split(","):
        if name not in LAYERS:
            raise SystemExit(f"density: unknown layer {name}")
        started = time.time()
        indexes = {layout.get_info(index).datatype: index for index in layout.layer_indexes()
                   if layout.get_info(index).layer == LAYERS[name]}
        if 0 not in indexes:
            raise SystemExit(f"density: no drawn {name} in {args.gds}")
        ratios = []
        for window in windows:
            metal = db.Region()
            for datatype in (0, 22):
                if datatype in indexes:
                    metal += db.Region(top.begin_shapes_rec_touching(indexes[datatype], window))
            if 24 in indexes:
                metal -= db.Region(top.begin_shapes_rec_touching(indexes[24], window))
            ratios.append(((metal & db.Region(window)).area() / window.area(), window))
        ratios.sort(key=lambda item: item[0])
        worst, where = ratios[0]
        below = sum(1 for ratio, _ in ratios if ratio < MINIMUM)
        above = sum(1 for ratio, _ in ratios if ratio > MAXIMUM)
        print(f"{name},{100 * worst:.2f},{where.left * dbu:.0f},{where.bottom * dbu:.0f},{100 * ratios[-1][0]:.2f},"
              f"{below},{above}", flush=True)
        print(f"density: {name} took {time.time() - started:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
