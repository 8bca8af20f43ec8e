#!/usr/bin/env python3
# Planted cases of the mask comparison

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="GDS to copy")
parser.add_argument("--out", required=True, help="GDS with the planted shapes")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]

# Add one shape on a mask that may change and one on a mask that must stay
# Metal3 (30/0) may change; TopMetal1 (126/0) must not.
for layer, datatype in ((30, 0), (126, 0)):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.Box(1000000, 1000000, 1002000, 1001640))
layout.write(arguments.out)
print(f"masks_bad_case: {arguments.out} has one extra shape on 30/0 and one on 126/0")
