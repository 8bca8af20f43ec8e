#!/usr/bin/env python3
# Antenna report of the strict deck
import argparse
import json
import os
import re
import sys

import klayout.db  # noqa: F401, gives the report's shapes their classes
import klayout.rdb as rdb

# Sign-off's notes on closing let a ratio up to 220 stand against the kit's 200 on this deck. Release 2.2 holds
# every ratio to the deck's own limit instead, so a marker between the limit and 220 fails here like any other,
# and is named as such so that it can be told from a larger one.
NOTES_LIMIT = 200.0
NOTES_TOLERANCE = 220.0
RULES = {"Ant.a": "Ant_a", "Ant.b": "Ant_b", "Ant.c": "Ant_c", "Ant.d": "Ant_d", "Ant.e": "Ant_e", "Ant.f": "Ant_f"}


# Read the categories, the ratio behind each and the limits from the deck
# The cumulative checks are written per step, as "Ant.b_#{met_name}" with the step's ratio held in a value named
# like sum_m1_m3; the single checks are written by name with no ratio.
def read_deck(path):
    text = open(path).read()
    ratios = {}
    for kind, rules in (("met_name", ("Ant.b", "Ant.e")), ("via_name", ("Ant.d", "Ant.f"))):
        steps = re.findall(r"\{ " + kind + r": '(\w+)',\s+ratio: \"(\w+)\"", text)
        if not steps:
            raise SystemExit(f"FAIL  deck: no {kind} steps found in {path}")
        for rule in rules:
            if f'output("{rule}_#{{{kind}}}"' not in text:
                raise SystemExit(f"FAIL  deck: no output of {rule} per step in {path}")
            for name, ratio in steps:
                ratios[f"{rule}_{name}"] = ratio
    single = re.findall(r"output\('(Ant\.\w+)'", text)
    directory = re.search(r"^\s*script_dir = '([^']+)'", text, re.M)
    if not single or not directory:
        raise SystemExit(f"FAIL  deck: no single rules or no script_dir in {path}")
    defaults = json.load(open(os.path.join(directory.group(1), "sg13g2_tech_default.json")))["drc_rules"]
    limits = {rule: float(defaults[key]) for rule, key in RULES.items()}
    return ratios, single, limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--deck", required=True, help="the deck that wrote the report")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    ratios, single, limits = read_deck(args.deck)
    print("antenna: limits from the deck: " + ", ".join(f"{rule} {limit:g}" for rule, limit in limits.items()))

    # Read the report whole
    database = rdb.ReportDatabase()
    try:
        database.load(args.report)
    except Exception as error:
        print(f"FAIL  report: {args.report} unreadable: {error}")
        sys.exit(2)
    if database.top_cell_name != args.top:
        print(f"FAIL  report: top cell '{database.top_cell_name}', expected '{args.top}'")
        sys.exit(2)
    categories = {category.name(): category for category in database.each_category()}
    missing = sorted((set(ratios) | set(single)) - set(categories))
    if missing:
        print(f"FAIL  report: categories missing, the deck did not finish: {' '.join(missing)}")
        sys.exit(2)
    print(f"antenna: {args.report}, top {args.top}, categories {len(categories)}, markers {database.num_items()}")

    # Hold each limit against the one that the deck wrote into its category
    for name, category in categories.items():
        rule = name.split("_")[0]
        written = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.description)
        if rule in limits and (not written or float(written.group(1)) != limits[rule]):
            print(f"FAIL  report: {name} reads '{category.description}', the deck's rules give {limits[rule]:g}")
            sys.exit(2)

    # Judge each marker by its ratio against its rule's limit
    # Every marker of a ratio rule is checked against the limit, since the deck marks ratios at the limit too;
    # a marker with no ratio breaks its rule outright.
    failed = 0
    worst = {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        values = {database.tag_name(value.tag_id): value.float() for value in item.each_value() if value.is_float()}
        shapes = [value.polygon() if value.is_polygon() else value.box() if value.is_box() else
                  value.path() if value.is_path() else value.edge() for value in item.each_value()
                  if value.is_polygon() or value.is_box() or value.is_path() or value.is_edge()]
        if not shapes:
            print(f"FAIL  {category}: marker without a shape in cell {cell.name()}")
            failed += 1
            continue
        # Place the marker
        # A marker of a net that lies within one cell is kept in that cell in deep mode, and the report's
        # reference to it is not the placement, so such a marker is given in the cell's own coordinates.
        box = shapes[0].bbox()
        where = f"({box.center().x:.3f}, {box.center().y:.3f})"
        if cell.name() != args.top:
            where += f" in cell {cell.name()}, its own coordinates"
        rule = category.split("_")[0]
        limit = limits.get(rule)
        ratio_name = ratios.get(category)
        if ratio_name is None:
            print(f"FAIL  {category} at {where}: marker, the report gives no ratio")
            failed += 1
        elif ratio_name not in values:
            print(f"FAIL  {category} at {where}: marker without its ratio {ratio_name}")
            failed += 1
        else:
            ratio = values[ratio_name]
            key = (round(box.center().x, 3), round(box.center().y, 3), cell.name())
            worst[key] = max(worst.get(key, 0.0), ratio)
            if ratio <= limit:
                print(f"note  {category} at {where}: ratio {ratio:.1f}, within the limit of {limit:g}")
            elif limit == NOTES_LIMIT and ratio <= NOTES_TOLERANCE:
                print(f"FAIL  {category} at {where}: ratio {ratio:.1f} over the limit of {limit:g}, "
                      f"within the notes' {NOTES_TOLERANCE:g}, which release 2.2 does not take")
                failed += 1
            else:
                print(f"FAIL  {category} at {where}: ratio {ratio:.1f} over the limit of {limit:g}")
                failed += 1

    # Sum up by category and by gate
    for name, category in categories.items():
        if category.num_items():
            print(f"antenna: {name}: markers {category.num_items()}")
    if worst:
        print(f"antenna: gates marked {len(worst)}, worst ratio {max(worst.values()):.1f}")
    print(f"antenna: {'PASS' if failed == 0 else 'FAIL'}, markers over the limit or without a ratio {failed} "
          f"of {database.num_items()}")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
