#!/usr/bin/env python3
# Hand-off views with planted faults
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_liberty import groups, shift_table  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="built hand-off views")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin", default="spi_miso")
    parser.add_argument("--model", default="func_slow_1p08V_125C", help="mode and corner of the planted model")
    parser.add_argument("--input", default="spi_cs_n")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--optimism", type=float, default=0.1, help="ns taken off the input's setup arcs")
    args = parser.parse_args()

    shutil.rmtree(args.output, ignore_errors=True)
    for view in ("lef", "netlist", "sdc", "lib"):
        shutil.copytree(os.path.join(args.folder, view), os.path.join(args.output, view))
    os.makedirs(os.path.join(args.output, "spef"))
    for name in os.listdir(os.path.join(args.folder, "spef")):
        os.symlink(os.path.abspath(os.path.join(args.folder, "spef", name)), os.path.join(args.output, "spef", name))

    # Move one bond pad pin of the abstract by 10 um
    lef = os.path.join(args.output, "lef", f"{args.cell}.lef")
    with open(lef) as source:
        text = source.read()
    start = text.index(f"PIN {args.pin}\n")
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;").search(text, start)
    left, bottom, right, top = (float(value) for value in rect.groups())
    text = text[:rect.start()] + f"RECT  {left + 10:g} {bottom:g} {right + 10:g} {top:g} ;" + text[rect.end():]
    with open(lef, "w") as output:
        output.write(text)
    print(f"bad case: pin {args.pin} of {lef} moved 10 um east")

    # Tie the first core supply pin of the netlist to ground
    netlist = os.path.join(args.output, "netlist", f"{args.cell}.pg.v")
    with open(netlist) as source:
        text = source.read()
    position = text.index(".VDD(VDD)")
    text = text[:position] + ".VDD(VSS)" + text[position + len(".VDD(VDD)"):]
    with open(netlist, "w") as output:
        output.write(text)
    print(f"bad case: one VDD pin of {netlist} tied to VSS")

    # Make one input's setup arcs read optimistic
    model = os.path.join(args.output, "lib", f"{args.cell}_{args.model}.lib")
    with open(model) as source:
        text = source.read()
    pins = groups(text, rf'pin\("{re.escape(args.input)}"\)\s*\{{')
    if len(pins) != 1:
        raise SystemExit(f"bad case: {model} has {len(pins)} pins {args.input}")
    _, brace, close = pins[0]
    edits = []
    for _, start, stop in groups(text, r'timing\(\)\s*\{', brace + 1, close - 1):
        body = text[start:stop]
        if f'related_pin : "{args.clock_pin}";' not in body or "timing_type : setup_" not in body:
            continue
        for _, table_start, table_stop in reversed(groups(body, r'(rise|fall)_constraint\([^)]*\)\s*\{')):
            body = body[:table_start] + shift_table(body[table_start:table_stop], lambda value: value - args.optimism) \
                + body[table_stop:]
        edits.append((start, stop, body))
    if not edits:
        raise SystemExit(f"bad case: {args.input} has no setup arc of {args.clock_pin} in {model}")
    for start, stop, body in reversed(edits):
        text = text[:start] + body + text[stop:]
    print(f"bad case: setup arcs of {args.input} to {args.clock_pin} in {model} made {args.optimism} ns optimistic")

    # Give IOVDD the core voltage, as the layout tool writes it
    core = re.search(r'voltage_map\("VDD",\s*([\d.]+)\);', text).group(1)
    text, count = re.subn(r'voltage_map\("IOVDD",\s*[\d.]+\);', f'voltage_map("IOVDD", {core});', text)
    if count != 1:
        raise SystemExit(f"bad case: {model} holds {count} voltage_map lines of IOVDD")
    with open(model, "w") as output:
        output.write(text)
    print(f"bad case: IOVDD of {model} set to the core's {core} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
