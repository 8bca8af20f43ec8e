#!/usr/bin/env python3
# Core utilization from a DEF
import argparse
import re
import sys
import traceback


# Read class and size of every cell
def read_lef(paths):
    masters = {}
    sites = {}
    name = None
    site = None
    properties = False
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            if properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = float(words[3])
                site = None
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target-pct", type=float, default=56.0)
    parser.add_argument("--margin-pct", type=float, default=1.0)
    args = parser.parse_args()
    masters, sites = read_lef(args.lef)

    # Read rows and placed components
    units = None
    rows = []
    counts = {"cells": 0, "macros": 0, "fill": 0, "ring": 0}
    areas = {"cells": 0.0, "macros": 0.0}
    missing = set()
    unplaced = 0
    in_components = False
    statement = ""
    for line in open(args.def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            step = float(words[11]) if len(words) > 11 else 0.0
            rows.append((float(words[3]), float(words[4]), float(words[3]) + int(words[7]) * step, words[2]))
        elif words[0] == "COMPONENTS":
            in_components = True
            continue
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        if not in_components:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.split(), ""
        master = masters.get(text[2])
        if master is None or master["area"] is None:
            missing.add(text[2])
            continue
        kind = master["class"]
        if not re.search(r"\+ (PLACED|FIXED|COVER)", " ".join(text)):
            unplaced += 1
        if kind.startswith("BLOCK"):
            counts["macros"] += 1
            areas["macros"] += master["area"]
        elif kind == "CORE SPACER" or re.match(r"sg13g2_(fill|decap)", text[2]):
            counts["fill"] += 1
        elif kind.startswith("CORE"):
            counts["cells"] += 1
            areas["cells"] += master["area"]
        else:
            counts["ring"] += 1

    # Take the core from the rows
    if units is None or not rows:
        raise SystemExit(f"utilization: no units or rows in {args.def_file}")
    if missing:
        raise SystemExit(f"utilization: no LEF size for {', '.join(sorted(missing)[:5])}")
    site_height = sites.get(rows[0][3])
    if site_height is None:
        raise SystemExit(f"utilization: unknown site {rows[0][3]}")
    core_x0 = min(row[0] for row in rows) / units
    core_y0 = min(row[1] for row in rows) / units
    core_x1 = max(row[2] for row in rows) / units
    core_y1 = max(row[1] for row in rows) / units + site_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / core_area
    print(f"utilization: core ({core_x0:.2f}, {core_y0:.2f}) to ({core_x1:.2f}, {core_y1:.2f}), {core_area:.0f} um2", flush=True)
    print(f"utilization: {counts['cells']} standard cells, {areas['cells']:.0f} um2; {counts['macros']} macros, "
          f"{areas['macros']:.0f} um2; {counts['fill']} fill and decap cells and {counts['ring']} ring cells left out", flush=True)

    # Judge against the target
    passed = failed = 0
    limit = args.target_pct + args.margin_pct
    ok = utilization <= limit
    print(f"{'PASS' if ok else 'FAIL'}  utilization {utilization:.2f}% against the target of {args.target_pct}%, "
          f"at most {limit}%", flush=True)
    passed += ok
    failed += not ok
    ok = unplaced == 0
    print(f"{'PASS' if ok else 'FAIL'}  {unplaced} components unplaced", flush=True)
    passed += ok
    failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # A check that cannot finish is a failure
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("0 passed, 1 failed")
            sys.exit(1)
        raise
    except Exception:
        traceback.print_exc()
        print("0 passed, 1 failed")
        sys.exit(1)
