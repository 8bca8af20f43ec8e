#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="patched DEF, with the touched nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the scratch session")
parser.add_argument("--nets", action="append", required=True, help="file of net names to take from the routed DEF")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

names = set()
for path in arguments.nets:
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line)


def fail(message):
    print(f"splice_def: FAIL, {message}")
    sys.exit(1)


def net_name(entry):
    return entry.split()[1].replace("\\", "")


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


# Read the nets section of a DEF as whole entries
def read_nets(path):
    before, entries, after = [], [], []
    part = before
    current = None
    with open(path) as handle:
        for line in handle:
            if part is before:
                before.append(line)
                if re.match(r"^NETS\s+\d+\s*;", line):
                    part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    if current is not None:
                        fail(f"{path}: net entry cut off by END NETS")
                    part = after
                    after.append(line)
                    continue
                if current is None:
                    if not line.lstrip().startswith("- "):
                        fail(f"{path}: unread line in NETS: {line.strip()}")
                    current = [line]
                else:
                    current.append(line)
                if line.rstrip().endswith(";"):
                    entries.append("".join(current))
                    current = None
                continue
            after.append(line)
    if part is not after:
        fail(f"{path}: no complete NETS section")
    return before, entries, after


base_before, base_entries, base_after = read_nets(arguments.base)
_, routed_entries, _ = read_nets(arguments.routed)
routed = {net_name(entry): entry for entry in routed_entries}
spliced = 0
output = []
for entry in base_entries:
    name = net_name(entry)
    if name in names:
        if name not in routed:
            fail(f"net {name} is not in the routed DEF")
        if connections(routed[name]) != connections(entry):
            fail(f"net {name} connects other pins in the routed DEF")
        if "ROUTED" not in routed[name]:
            fail(f"net {name} is not routed in the routed DEF")
        output.append(routed[name])
        spliced += 1
    else:
        output.append(entry)
missing = names - {net_name(entry) for entry in base_entries}
if missing:
    fail(f"{len(missing)} nets not in the patched DEF, such as {sorted(missing)[0]}")
with open(arguments.output, "w") as handle:
    handle.writelines(base_before)
    handle.writelines(output)
    handle.writelines(base_after)
print(f"splice_def: {spliced} routed nets spliced into {len(base_entries)} nets")
