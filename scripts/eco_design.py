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

# Point the RTL, the model and the vector files at the copy
# The bench code stays at its own paths, because the patch leaves it as it is and the lock compares it there.
prefix = arguments.source.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["model"] = prefix + design["model"]
design["bench"]["data"] = [prefix + path for path in design["bench"]["data"]]

# Point each bench run at the copy's vector files
# The bench reads its vector files from tests/cases unless a run names another folder.
folders = sorted({path.rsplit("/", 1)[0] for path in design["bench"]["data"]})
if len(folders) != 1:
    raise SystemExit(f"eco_design: vector files lie in {len(folders)} folders")
design["bench"]["plusargs"] = [f"{plusargs} +cases={folders[0]}" for plusargs in design["bench"]["plusargs"]]

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"eco_design: {len(design['files'])} RTL files, {len(design['bench']['data'])} vector files "
      f"and {len(design['bench']['plusargs'])} bench runs in {arguments.output}")
