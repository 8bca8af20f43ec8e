#!/usr/bin/env python3
# Planted faults for the spare cell check of an ECO
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, sys.path[0])
from check_spares import read_settings  # noqa: E402
from spare_bad_case import statement_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True, help="cell table of the ECO plan")
    parser.add_argument("--empty-cluster", type=int, required=True, help="cluster whose every spare is listed as used")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = open(args.netlist).read()
    with open(args.used, newline="") as source:
        reader = csv.DictReader(source)
        fields = reader.fieldnames
        rows = list(reader)
    spares = [row for row in rows if row["kind"] == "spare"]
    if not spares:
        raise SystemExit(f"spare eco case: no spare rows in {args.used}")
    settings = read_settings(args.settings)
    logic = set(settings["spare_gates"] + settings["spare_flops"])

    # Drop one used spare from the list
    dropped = spares[0]
    write(args.out, "unlisted", fields, [row for row in rows if row is not dropped])
    print(f"planted: {dropped['cell']} left off the list")

    # Connect an unused spare's output to a freed cell's input
    cluster = re.match(r"spare_(\d+)_", dropped["cell"]).group(1)
    idle = re.search(rf"^\s*sg13g2_nand2_1\s+(spare_{cluster}_\w+)\s*\(", netlist, re.M).group(1)
    freed = next(row for row in rows if row["use"] == "drives nothing")
    load = statement_of(netlist, "\\" + freed["cell"] if "." in freed["cell"] else freed["cell"]).group(0)
    pin, net = next((pin, net) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", load) if pin not in ("X", "Y"))
    connected = netlist.replace(load, load.replace(f".{pin}({net})", f".{pin}(spare_planted)", 1))
    statement = statement_of(connected, idle).group(0)
    connected = connected.replace(statement, statement.replace(f"{idle} (", f"{idle} (.Y(spare_planted),\n    ", 1))
    connected = re.sub(r"^(\s*wire\s)", r"\1spare_planted;\n wire ", connected, count=1, flags=re.M)
    write(args.out, "connected", fields, rows, connected)
    print(f"planted: {idle}/Y drives {freed['cell']}/{pin}, unlisted")

    # List a spare that is still tied and open
    extra = dict(spares[0], cell=idle, master="sg13g2_nand2_1", use="planted")
    write(args.out, "idle", fields, rows + [extra])
    print(f"planted: {idle} listed as used, still tied and open")

    # Leave a used spare's input floating
    statement = statement_of(netlist, dropped["cell"]).group(0)
    floating = re.sub(r"\.A\([^)]*\)", ".A()", statement, count=1)
    write(args.out, "floating", fields, rows, netlist.replace(statement, floating))
    print(f"planted: {dropped['cell']} input A floating")

    # List every spare of one cluster as used
    pattern = rf"^\s*(\w+)\s+(spare_{args.empty_cluster}_\w+)\s*\("
    members = [match.groups() for match in re.finditer(pattern, netlist, re.M)]
    emptied = [dict(spares[0], cell=name, master=master, use="planted") for master, name in members if master in logic]
    if not emptied:
        raise SystemExit(f"spare eco case: no spare gates in cluster {args.empty_cluster}")
    listed = {spare["cell"] for spare in spares}
    write(args.out, "emptied", fields, rows + [row for row in emptied if row["cell"] not in listed])
    print(f"planted: the {len(emptied)} spare gates and flip-flops of cluster {args.empty_cluster} listed as used")


def write(folder, case, fields, rows, netlist=None):
    os.makedirs(os.path.join(folder, case), exist_ok=True)
    with open(os.path.join(folder, case, "used.csv"), "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    path = os.path.join(folder, case, "netlist.v")
    if netlist is not None:
        open(path, "w").write(netlist)
    elif os.path.exists(path):
        os.remove(path)


if __name__ == "__main__":
    main()
