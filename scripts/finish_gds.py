#!/usr/bin/env python3
# Seal ring and fill of the streamed GDS

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
ACTIV = 1
GATPOLY = 5


def die_box(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    raise SystemExit(f"finish: no DIEAREA in {def_file}")


def run_kit(script, arguments, input_file=None):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script]
    for key, value in arguments.items():
        command += ["-rd", key if value is None else f"{key}={value}"]
    if input_file:
        command.append(input_file)
    started = time.time()
    print(f"finish: {' '.join(command)}", flush=True)
    result = subprocess.run(command, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"finish: {os.path.basename(script)} exited with {result.returncode}")
    print(f"finish: {os.path.basename(script)} took {time.time() - started:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="streamed GDS of the routed design")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit-scripts", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--keep-out", type=float, default=1.5, help="um of device fill kept off every cell")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Add seal ring on the die outline
    x0, y0, x1, y1 = die_box(args.def_file)
    sealed = os.path.join(work, "sealed.gds")
    run_kit(os.path.join(args.kit_scripts, "sealring.py"),
            {"input": os.path.abspath(args.gds), "output": sealed, "width": x1 - x0, "height": y1 - y0, "offset_x": x0, "offset_y": y0})

    # Fill metals inside the seal ring
    metal_filled = os.path.join(work, "metal_filled.gds")
    run_kit(os.path.join(args.kit_scripts, "filler.py"), {"output_file": metal_filled, "no_activ": None}, sealed)

    # Mark every cell as kept free of device fill
    # Device layers must not lie over a cell, so Activ and GatPoly fill go only where no cell stands.
    # The kit's fill then runs on a sketch that holds just the seal ring and these marks, which is fast.
    design = db.Layout()
    design.read(args.gds)
    top = design.top_cell()
    dbu = design.dbu
    cells = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA"):
            cells.insert(instance.bbox())
    cells.merge()
    keep_out = cells.sized(round(args.keep_out / dbu))
    keep_out.merge()
    print(f"finish: {cells.count()} cell outlines, {cells.area() * dbu * dbu / 1e6:.3f} mm2", flush=True)

    ring = db.Layout()
    ring.read(sealed)
    ring_top = ring.top_cell()
    sketch = db.Layout()
    sketch.dbu = dbu
    sketch_top = sketch.create_cell(top.name)
    for instance in ring_top.each_inst():
        if "sealring" in instance.cell.name:
            for layer in ring.layer_indexes():
                info = ring.get_info(layer)
                shapes = db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.trans)
                sketch_top.shapes(sketch.layer(info.layer, info.datatype)).insert(shapes)
    for layer in (ACTIV, GATPOLY):
        sketch_top.shapes(sketch.layer(layer, NO_FILL_DATATYPE)).insert(keep_out)
    sketch_file = os.path.join(work, "device_sketch.gds")
    sketch.write(sketch_file)

    # Fill Activ and GatPoly outside the cells
    device_filled = os.path.join(work, "device_filled.gds")
    run_kit(os.path.join(args.kit_scripts, "filler.py"), {"output_file": device_filled, "no_metal": None, "no_topmetal": None}, sketch_file)
    device = db.Layout()
    device.read(device_filled)
    device_fill = {}
    for layer in (ACTIV, GATPOLY):
        index = device.find_layer(layer, FILL_DATATYPE)
        device_fill[layer] = db.Region(device.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
        print(f"finish: {device_fill[layer].count()} fill shapes on layer {layer}", flush=True)

    # Put seal ring and fill into the design's top cell
    # The layout is held to the database cell by cell, so the shapes of the added cells are copied into the top
    # cell and the added cells are deleted.
    final = db.Layout()
    final.read(metal_filled)
    final_top = final.cell(top.name)
    if final_top is None or len(final.top_cells()) != 1:
        raise SystemExit("finish: the design's top cell is not the only top cell")
    design_cells = {design.cell(index).name for index in top.each_child_cell()}
    added = [index for index in final_top.each_child_cell() if final.cell(index).name not in design_cells]
    added_shapes = 0
    for layer in final.layer_indexes():
        shapes = final_top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(added)
        region = db.Region(shapes)
        final_top.shapes(layer).insert(region)
        added_shapes += region.count()
    for index in added:
        final.delete_cell_rec(index)
    for layer, region in device_fill.items():
        final_top.shapes(final.layer(layer, FILL_DATATYPE)).insert(region)
    print(f"finish: {len(added)} added cells, {added_shapes} of their shapes moved into {final_top.name}", flush=True)

    # Check device fill against the cells
    for layer, region in device_fill.items():
        touching = region & cells
        if not touching.is_empty():
            raise SystemExit(f"finish: {touching.count()} fill shapes on layer {layer} lie over cells")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    final.write(args.output, options)
    print(f"finish: wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
