#!/usr/bin/env python3
# Stream a routed DEF to GDS

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Load technology with absolute view paths
    # The technology file names its LEFs relative to the DEF, so a DEF from another folder would lose its vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), os.path.basename(config.map_file))
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False
    options.lefdef_config = config

    # Read routed design
    print(f"stream: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: top cell {top.name}, {layout.cells()} cells")

    # Check that every placed cell has a layout
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.add(cell.name)
    for name in sorted(empty):
        print(f"stream: cell {name} has no layout")

    # Check that vias came through
    via_cells = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA")]
    via_layers = [layout.find_layer(number, 0) for number in (19, 29, 49, 66, 125)]
    via_shapes = 0
    for layer in via_layers:
        if layer is not None:
            via_shapes += sum(1 for _ in top.begin_shapes_rec(layer))
    print(f"stream: {len(via_cells)} via cells, {via_shapes} cuts on Via1 to TopVia1")
    if empty or via_shapes == 0:
        print("stream: failed")
        return 1

    layout.write(args.output)
    print(f"stream: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
