#!/usr/bin/env python3
# Cell count of a synthesized netlist
import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if match:
        counts[match.group(3)] = counts.get(match.group(3), 0) + int(match.group(1))
if not counts:
    sys.exit(f"cell_count: no cell lines in {sys.argv[1]}")

# Split by kind
standard = {name: count for name, count in counts.items() if name.startswith("sg13g2_") and not name.startswith("sg13g2_IOPad")}
buffers = sum(count for name, count in standard.items() if re.match(r"sg13g2_buf_\d+$", name))
ties = sum(count for name, count in standard.items() if name in ("sg13g2_tiehi", "sg13g2_tielo"))
registers = sum(count for name, count in standard.items() if re.match(r"sg13g2_s?df", name))
total = sum(standard.values())
print(f"standard cells {total}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"registers {registers}")
print(f"logic cells {total - buffers - ties}")
print(f"pads {sum(count for name, count in counts.items() if name.startswith('sg13g2_IOPad'))}")
print(f"macros {sum(count for name, count in counts.items() if name.startswith('RM_IHPSG13'))}")
