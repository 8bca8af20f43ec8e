#!/usr/bin/env python3
# Hand-off manifest
import argparse
import hashlib
import json
import os
import re
import struct
import sys

SKIPPED_FOLDERS = ("commands", "logs", "checks")
GDS_DATES = (0x01, 0x05)
CORNER = r"(slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C)"
MODE = r"(func|scan_shift|bist)"


def progress(text):
    print(f"handoff manifest: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Hash a GDS with the dates of the library and of each cell set to zero
def gds_content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        data = source.read()
    position = 0
    start = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: record of {length} bytes at {position}")
        if kind in GDS_DATES:
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
        if kind == 0x04:
            break
    digest.update(data[start:position])
    return digest.hexdigest()


# Hash a SPEF without its date line
def spef_content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for line in source:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def content_hash(path):
    if path.endswith(".gds"):
        return gds_content_hash(path)
    if path.endswith(".spef"):
        return spef_content_hash(path)
    return None


def describe(relative, spef_source):
    rules = [
        (r"gds/.*\.gds", lambda m: "layout with seal ring and fill, a copy of the flow's final GDS"),
        (r"lef/.*\.lef", lambda m: "abstract of the chip: pins at the bond pads, obstructions by layer"),
        (r"netlist/.*\.pg\.v", lambda m: "final netlist with supply connections"),
        (r"netlist/.*\.v", lambda m: "final netlist without supply connections"),
        (rf"spef/.*_{CORNER}\.spef", lambda m: f"parasitics at {m.group(1)}, " + (
            "sign-off's extraction" if spef_source == "signoff" else "one extraction with the flow's rules")),
        (rf"sdc/model/{MODE}\.sdc", lambda m: f"{m.group(1)} constraints without board drivers, as the models were written"),
        (rf"sdc/{MODE}\.sdc", lambda m: f"{m.group(1)} constraints, sourced files inlined"),
        (rf"lib/.*_{MODE}_{CORNER}\.lib", lambda m: f"timing model, {m.group(1)} mode at {m.group(2)}"),
        (r"pads/pad_list\.csv", lambda m: "pad list, checked against the interface and the pad ring's rules"),
        (r"pads/pad_list\.rst", lambda m: "pad list as a table"),
        (r"grid/grid_report\.rst", lambda m: "grid report, a copy of the committed document"),
        (r"spares/spare_cells\.csv", lambda m: "spare cells for metal-only fixes: cluster, instance, cell and location"),
        (r"grid/.*\.png", lambda m: "drop map of the grid report"),
    ]
    for pattern, text in rules:
        match = re.fullmatch(pattern, relative)
        if match:
            return text(match)
    return None


# Find the command noted for a file or for the nearest folder above it
def command_of(folder, relative, replacements):
    parts = relative.split("/")
    for count in range(len(parts), 0, -1):
        note = os.path.join(folder, "commands", "@".join(parts[:count]) + ".txt")
        if os.path.isfile(note):
            with open(note) as source:
                command = source.read().strip()
            for old, new in replacements:
                if old:
                    command = command.replace(old, new)
            return command
    return None


def data_lines(path):
    with open(path) as source:
        return [line for line in source if not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--spef-source", choices=("signoff", "extract"), required=True)
    parser.add_argument("--parasitics")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--layout", required=True, help="the layout command of the make files, as expanded")
    parser.add_argument("--committed-pads")
    parser.add_argument("--compare", help="manifest.json of a second build")
    args = parser.parse_args()

    replacements = [(args.layout, "$(LAYOUT)"), (os.environ.get("PDK_ROOT", ""), "$PDK_ROOT"),
                    (os.environ.get("FLOW_HOME", ""), "$FLOW_HOME")]
    failures = []

    # Hash the inputs
    inputs = []
    for name in ("final.odb", "final.def", "final.v", "final.gds"):
        path = os.path.join(args.final, name)
        if not os.path.isfile(path):
            failures.append(f"input {path} is missing")
            continue
        progress(f"hashing input {path}")
        inputs.append({"file": path, "bytes": os.path.getsize(path), "sha256": sha256(path)})

    # Hash every view
    views = []
    for root, folders, files in os.walk(args.folder):
        if os.path.samefile(root, args.folder):
            folders[:] = [name for name in folders if name not in SKIPPED_FOLDERS]
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative.startswith("manifest."):
                continue
            progress(f"hashing {relative}")
            entry = {"file": relative, "bytes": os.path.getsize(path), "sha256": sha256(path),
                     "content_sha256": content_hash(path),
                     "view": describe(relative, args.spef_source),
                     "command": command_of(args.folder, relative, replacements)}
            if entry["view"] is None:
                failures.append(f"{relative} is no known view")
            if entry["command"] is None:
                failures.append(f"{relative} has no noted command")
            views.append(entry)
    views.sort(key=lambda entry: entry["file"])
    if not views:
        failures.append(f"{args.folder} holds no view")

    # Compare with a second build
    compared = None
    if args.compare:
        with open(args.compare) as source:
            other = {entry["file"]: entry for entry in json.load(source)["views"]}
        compared = args.compare
        for entry in views:
            twin = other.get(entry["file"])
            if twin is None:
                entry["repeat"] = "missing in the second build"
            elif twin["sha256"] == entry["sha256"]:
                entry["repeat"] = "same bytes"
            elif entry["content_sha256"] and twin["content_sha256"] == entry["content_sha256"]:
                entry["repeat"] = "differs in its dates only"
            else:
                entry["repeat"] = "differs"
        for name in sorted(set(other) - {entry["file"] for entry in views}):
            failures.append(f"{name} is only in the second build")

    # Compare the pad list with the committed one
    pads = None
    built_pads = os.path.join(args.folder, "pads", "pad_list.csv")
    if args.committed_pads and os.path.isfile(built_pads):
        if not os.path.isfile(args.committed_pads):
            pads = f"{args.committed_pads} is missing"
        elif data_lines(built_pads) == data_lines(args.committed_pads):
            pads = f"same rows as {args.committed_pads}"
        else:
            pads = f"rows differ from {args.committed_pads}"
        progress(f"pad list: {pads}")

    spefs = []
    if args.spef_source == "signoff":
        for entry in views:
            if entry["file"].startswith("spef/"):
                corner = re.search(CORNER, entry["file"]).group(1)
                spefs.append(os.path.join(args.parasitics, f"{corner}.spef"))

    manifest = {"run": args.run, "final": args.final, "threads": int(args.threads), "spef_source": args.spef_source,
                "parasitics": args.parasitics if args.spef_source == "signoff" else None, "spef_files": spefs,
                "compared_with": compared, "pad_list": pads, "inputs": inputs, "views": views,
                "failures": failures}
    with open(os.path.join(args.folder, "manifest.json"), "w") as output:
        json.dump(manifest, output, indent=1)
        output.write("\n")
    with open(os.path.join(args.folder, "manifest.txt"), "w") as output:
        output.write(text_manifest(manifest))
    progress(f"{len(views)} views listed in {args.folder}/manifest.txt and manifest.json")
    for failure in failures:
        progress(f"FAIL, {failure}")
    return 1 if failures else 0


def text_manifest(manifest):
    lines = ["# Generated by scripts/handoff_manifest.py (make handoff-repeat)", "",
             f"Hand-off views of {manifest['run']}",
             f"Built from {manifest['final']} with the layout tool at {manifest['threads']} threads.",
             "Parasitics: " + (f"sign-off's extraction, copied from {manifest['parasitics']}"
                               if manifest["spef_source"] == "signoff" else
                               "extracted once with the flow's rules and written for every corner"), ""]
    if manifest["pad_list"]:
        lines += [f"Pad list: {manifest['pad_list']}", ""]

    lines += ["Inputs", ""]
    for entry in manifest["inputs"]:
        lines += [f"  {entry['sha256']}  {entry['bytes']:>11}  {entry['file']}"]

    lines += ["", "Views", ""]
    for entry in manifest["views"]:
        lines += [f"  {entry['sha256']}  {entry['bytes']:>11}  {entry['file']}",
                  f"    view: {entry['view']}"]
        if entry["content_sha256"]:
            lines += [f"    without dates: {entry['content_sha256']}"]
        if "repeat" in entry:
            lines += [f"    second build: {entry['repeat']}"]
        lines += [f"    made by: {entry['command']}"]

    lines += ["", "Repeatability", ""]
    if manifest["compared_with"] is None:
        lines += ["  No second build was compared."]
    else:
        kinds = {}
        for entry in manifest["views"]:
            kinds.setdefault(entry["repeat"], []).append(entry["file"])
        lines += [f"  A second build from the same inputs at {manifest['threads']} threads was compared file by file:"]
        for verdict in sorted(kinds):
            lines += [f"  {verdict}: {len(kinds[verdict])} views"]
            if verdict != "same bytes":
                lines += [f"    {name}" for name in kinds[verdict]]
    lines += ["",
              "  The layout tool writes its version into the abstract and the models but no date, and",
              "  the scripts write none, so those views repeat from the same inputs. The copies (GDS,",
              "  SPEF, grid report) repeat only as long as their sources do. The GDS carries the time it",
              "  was written in its library and cell headers, and sign-off's SPEF the time of its",
              "  extraction, so a new stream or a new sign-off run changes their SHA-256 even for the",
              "  same layout. Compare those views by the hash without dates."]
    if manifest["failures"]:
        lines += ["", "Failures", ""] + [f"  {failure}" for failure in manifest["failures"]]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
