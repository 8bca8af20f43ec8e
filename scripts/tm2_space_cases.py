#!/usr/bin/env python3
# Bad cases of the TopMetal2 wide-line space check
#
# Each case is a GDS with two TopMetal2 lines, 100 um long unless named otherwise, and the exit status that the
# check must give on it: 1 for a marker, 0 for none, 2 for a layout that it does not handle.

import argparse
import os

import klayout.db as db

# name: (width of the first line, width of the second, space between them, run), in um, and the expected status
CASES = {
    "wide_close": ((9.0, 9.0, 3.0, 100.0), 1),
    "wide_beside_narrow": ((9.0, 2.0, 4.99, 100.0), 1),
    "wide_short_run": ((9.0, 9.0, 3.0, 50.0), 0),
    "wide_just_over_run": ((9.0, 9.0, 3.0, 50.01), 1),
    "wide_at_space": ((9.0, 9.0, 5.0, 100.0), 0),
    "five_wide_close": ((5.0, 5.0, 3.0, 100.0), 0),
    "inductor": ((9.0, 9.0, 6.0, 100.0), 2),
}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the cases")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

with open(os.path.join(arguments.out, "cases.txt"), "w") as listing:
    for name, ((first, second, space, run), expected) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("tm2_case")
        metal = layout.layer(134, 0)
        top.shapes(metal).insert(db.DBox(0, 0, run, first))
        top.shapes(metal).insert(db.DBox(0, first + space, run, first + space + second))
        if name == "inductor":
            top.shapes(layout.layer(27, 0)).insert(db.DBox(-10, -10, run + 10, 40))
        layout.write(os.path.join(arguments.out, f"{name}.gds"))
        listing.write(f"{name} {expected}\n")
