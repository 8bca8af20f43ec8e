#!/usr/bin/env python3
# Supply grid comparison of two layouts

import argparse
import hashlib
import re
import sys


def special_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        print(f"FAIL  no SPECIALNETS section in {path}")
        sys.exit(1)
    return match.group(1)


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the released layout")
parser.add_argument("--final", required=True, help="DEF of the patched layout")
arguments = parser.parse_args()

# Compare the supply nets with their wiring, line by line
start = special_nets(arguments.start).splitlines()
final = special_nets(arguments.final).splitlines()
print(f"supply grid: {len(start)} lines in the start, {len(final)} in the final layout")
if start != final:
    differing = sum(1 for first, second in zip(start, final) if first != second) + abs(len(start) - len(final))
    first = next((index for index, (one, two) in enumerate(zip(start, final)) if one != two), min(len(start), len(final)))
    print(f"FAIL  supply grid: {differing} lines differ, the first at line {first + 1} of the section")
    sys.exit(1)
digest = hashlib.sha256("\n".join(final).encode()).hexdigest()[:12]
print(f"PASS  supply grid: the supply nets and their wiring are unchanged (SHA-256 {digest})")
