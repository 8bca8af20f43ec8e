#!/usr/bin/env python3
# Planted faults for the spare cell check
import argparse
import os
import re


def statement_of(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\);\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"spare bad case: {name} not found")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = open(args.netlist).read()
    layout = open(args.def_path).read()

    # Remove one spare gate from both views
    gate = re.search(r"^\s*sg13g2_nand2_1\s+(spare_00_\w+)", netlist, re.M).group(1)
    removed_netlist = netlist.replace(statement_of(netlist, gate).group(0), "")
    removed_def = re.sub(r"^\s*- " + gate + r" .*?;\n", "", layout, flags=re.S | re.M)
    write(args.out, "removed", removed_netlist, removed_def)
    print(f"planted: {gate} removed")

    # Leave one input of a spare gate floating
    statement = statement_of(netlist, gate).group(0)
    floating = re.sub(r"\.B\([^)]*\)", ".B()", statement, count=1)
    write(args.out, "floating", netlist.replace(statement, floating), layout)
    print(f"planted: {gate} input B floating")

    # Stitch a spare flip-flop into a chain
    # The spare takes the scan input of a chain flip-flop, and that flip-flop then shifts from the spare's output.
    spare = re.search(r"^\s*sg13g2_sdfrbpq_1\s+(spare_00_\w+)", netlist, re.M).group(1)
    host = None
    for match in re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);\n", netlist, re.S | re.M):
        if not match.group(1).startswith("spare_") and re.search(r"\.SCD\(([^)]+)\)", match.group(2)):
            host = match
            break
    link = re.search(r"\.SCD\(([^)]+)\)", host.group(2)).group(1)
    stitched = netlist.replace(host.group(0), host.group(0).replace(f".SCD({link})", ".SCD(spare_stitch)"))
    spare_statement = statement_of(stitched, spare).group(0)
    new_spare = re.sub(r"\.SCD\([^)]*\)", f".SCD({link})", spare_statement)
    new_spare = new_spare.replace(f"{spare} (", f"{spare} (.Q(spare_stitch),\n    ", 1)
    stitched = stitched.replace(spare_statement, new_spare)
    stitched = re.sub(r"^(\s*wire\s)", r"\1spare_stitch;\n wire ", stitched, count=1, flags=re.M)
    write(args.out, "chained", stitched, layout)
    print(f"planted: {spare} stitched in front of {host.group(1).strip()}")


def write(folder, case, netlist, layout):
    os.makedirs(os.path.join(folder, case), exist_ok=True)
    open(os.path.join(folder, case, "netlist.v"), "w").write(netlist)
    open(os.path.join(folder, case, "layout.def"), "w").write(layout)


if __name__ == "__main__":
    main()
