#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(f"{arguments.source}/design.json") as handle:
    design = json.load(handle)

# Point the RTL and the bench at the copy
# Documents and the model stay where they are, because the patch changes neither.
prefix = arguments.source.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [prefix + path for path in design["bench"][key]]

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"eco_design: {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs in {arguments.output}")
