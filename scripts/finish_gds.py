#!/usr/bin/env python3
# Seal ring and fill of the streamed GDS

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
SLIT_DATATYPE = 24
ACTIV = 1
GATPOLY = 5

# Core fill rules in um
# The keep-outs are MFil.c to the layer's own shapes, MFil.d to TRANS and MFil.b to other fill, and the sides
# lie between MFil.a1 and MFil.a2. The target is a little under the 44% to 49% that the kit's grid gives in
# open areas, so the core is filled no denser than the rest of the chip.
# The SRAMs draw Metal1 to Metal4 themselves and stay free of core fill on those layers; Metal5 passes over them.
CORE_FILL_LAYERS = {
    "Metal1": {"layer": 8, "vertical": False, "over_macros": False},
    "Metal2": {"layer": 10, "vertical": True, "over_macros": False},
    "Metal3": {"layer": 30, "vertical": False, "over_macros": False},
    "Metal4": {"layer": 50, "vertical": True, "over_macros": False},
    "Metal5": {"layer": 67, "vertical": False, "over_macros": True},
}
MACRO_PREFIX = "RM_IHPSG13_"
METAL_KEEP_OUT = 0.42
TRANS_KEEP_OUT = 1.0
FILL_SPACE = 0.42
FILL_SIDE = (1.0, 5.0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
GRID = 0.005
TILE = 100.0
CORE_TARGET = 0.40

tile_job = {}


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


def core_box(def_file):
    units = None
    rows = []
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
            if match:
                rows.append([int(value) for value in match.groups()])
    if not rows or not units:
        raise SystemExit(f"finish: no rows in {def_file}")
    heights = sorted({y for _, y, _, _ in rows})
    if len(heights) < 2:
        raise SystemExit(f"finish: one row height in {def_file}, so the core's top is unknown")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    x0 = min(x for x, _, _, _ in rows)
    x1 = max(x + count * step for x, _, count, step in rows)
    return [value / units for value in (x0, heights[0], x1, heights[-1] + row_height)]


def split_span(low, high, grid, shortest, longest, gap):
    low = -(-low // grid) * grid
    high = high // grid * grid
    span = high - low
    if span < shortest:
        return []
    count = -(-(span + gap) // (longest + gap))
    size = (span - (count - 1) * gap) // count // grid * grid
    start = low + (span - count * size - (count - 1) * gap) // 2 // grid * grid
    return [(start + index * (size + gap), start + index * (size + gap) + size) for index in range(count)]


def fill_tile(corners):
    job = tile_job
    tile = db.Box(*corners)
    window = tile.enlarged(job["reach"], job["reach"])
    half = job["half"]

    # Gather the shapes that the fill keeps clear of
    blocked = db.Region()
    limits = db.Region()
    metal = db.Region()
    slits = db.Region()
    for index, keep_out, datatype in job["blockers"]:
        shapes = db.Region(job["top"].begin_shapes_rec_touching(index, window))
        if shapes.is_empty():
            continue
        blocked += shapes.sized(keep_out - half)
        limits += shapes.sized(keep_out - 1)
        if datatype in (0, FILL_DATATYPE):
            metal += shapes
        elif datatype == SLIT_DATATYPE:
            slits += shapes
    free = db.Region(tile) - blocked - job["macros"]
    limits += job["macros"].sized(-1)

    # Cut the free area into rectangles across the routing direction and split them into fill shapes
    # Every rectangle is shrunk by half the fill space, so shapes of neighbouring rectangles keep the full space.
    orientation = db.Polygon.PO_horizontal if job["vertical"] else db.Polygon.PO_vertical
    boxes = []
    for polygon in free.decompose_convex_to_region(orientation).each():
        if not polygon.is_box():
            continue
        part = polygon.bbox()
        for x0, x1 in split_span(part.left + half, part.right - half, *job["split"]):
            for y0, y1 in split_span(part.bottom + half, part.top - half, *job["split"]):
                boxes.append((x0, y0, x1, y1))

    # Thin the fill evenly down to what the tile needs to reach the target density
    # Fill beyond the target would only add load to the signal nets, which extraction from the DEF does not see.
    missing = job["target"] * tile.area() - ((metal - slits) & db.Region(tile)).area()
    offered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    if missing <= 0:
        boxes = []
    elif offered > missing:
        share = missing / offered
        seen = 0
        kept = 0
        chosen = []
        for box in sorted(boxes, key=lambda corners: (corners[1], corners[0])):
            area = (box[2] - box[0]) * (box[3] - box[1])
            seen += area
            if kept + area / 2 <= share * seen:
                chosen.append(box)
                kept += area
        boxes = chosen

    # Count fill shapes that come nearer than a keep-out
    clashes = 0
    if boxes:
        clashes = db.Region([db.Box(*box) for box in boxes]).interacting(limits).count()
    return boxes, clashes


def fill_core(layout, top, core, threads):
    dbu = layout.dbu
    x0, y0, x1, y1 = (round(value / dbu) for value in core)
    step = round(TILE / dbu)
    tiles = [(x, y, min(x + step, x1), min(y + step, y1)) for y in range(y0, y1, step) for x in range(x0, x1, step)]
    half = round(FILL_SPACE / dbu) // 2
    if 2 * half != round(FILL_SPACE / dbu):
        raise SystemExit("finish: the fill space is not an even number of database units")
    grid = round(GRID / dbu)
    shortest, longest = (round(side / dbu) for side in FILL_SIDE)
    core_area = (x1 - x0) * (y1 - y0)

    # Outlines of the SRAMs, widened by the keep-out
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            macros.insert(instance.bbox())
    if macros.is_empty():
        raise SystemExit(f"finish: no {MACRO_PREFIX}* instances in the top cell")
    macro_keep_out = macros.sized(round(METAL_KEEP_OUT / dbu))
    print(f"finish: {macros.count()} SRAM outlines kept free of core fill on the layers that they draw", flush=True)

    def indexes(layer, datatype=None):
        return [index for index in layout.layer_indexes()
                if layout.get_info(index).layer == layer and datatype in (None, layout.get_info(index).datatype)]

    for name, rule in CORE_FILL_LAYERS.items():
        started = time.time()

        # Take the kit's fill out of the core
        # Its squares sit on a fixed grid and break up the routing channels, so the core pass fills the core alone.
        kit_shapes = top.shapes(layout.layer(rule["layer"], FILL_DATATYPE))
        kit_fill = db.Region(kit_shapes)
        kept = kit_fill.not_inside(db.Region(db.Box(x0, y0, x1, y1)))
        kit_shapes.clear()
        kit_shapes.insert(kept)

        # List the shapes to keep clear of
        blockers = []
        for index in indexes(rule["layer"]):
            datatype = layout.get_info(index).datatype
            keep_out = FILL_SPACE if datatype == FILL_DATATYPE else METAL_KEEP_OUT
            blockers.append((index, round(keep_out / dbu), datatype))
        blockers += [(index, round(TRANS_KEEP_OUT / dbu), None) for index in indexes(*TRANS)]
        blockers += [(index, round(METAL_KEEP_OUT / dbu), None) for index in indexes(*NO_METAL_FILL)]
        tile_job.clear()
        tile_job.update(top=top, blockers=blockers, half=half, vertical=rule["vertical"], target=CORE_TARGET,
                        macros=db.Region() if rule["over_macros"] else macro_keep_out,
                        reach=max(keep_out for _, keep_out, _ in blockers) + 1, split=(grid, shortest, longest, 2 * half))

        # Fill the tiles in parallel
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = pool.map(fill_tile, tiles, chunksize=4)
        clashes = sum(count for _, count in results)
        if clashes:
            raise SystemExit(f"finish: {clashes} core fill shapes on {name} break a keep-out")

        # Add the fill to the top cell
        shapes = top.shapes(layout.layer(rule["layer"], FILL_DATATYPE))
        count = 0
        area = 0
        for boxes, _ in results:
            for box in boxes:
                shapes.insert(db.Box(*box))
                area += (box[2] - box[0]) * (box[3] - box[1])
            count += len(boxes)
        print(f"finish: {name} core fill of {count} shapes covers {100 * area / core_area:.2f}% of the core "
              f"in place of {kit_fill.count() - kept.count()} kit fill shapes, {time.time() - started:.0f} s", flush=True)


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
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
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

    # Fill metals in the routed core
    # The kit's squares fit only into wide gaps between routes, which leaves the routed core below the minimum
    # density. Rectangles cut along the routing channels fill the narrow gaps as well.
    fill_core(final, final_top, core_box(args.def_file), args.threads)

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
