#!/usr/bin/env python3
# Open outputs of freed cells in the hand-off consumer check
import argparse
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, sys.path[0])
from check_spares import read_plan  # noqa: E402
from handoff_check import open_outputs  # noqa: E402

# A cluster's spares, a spare and a freed cell that the ECO took, and two freed cells left driving nothing, one of
# them behind a cell that drives only freed cells.
NETLIST = """module freed_case (a, y);
  input a;
  output y;
  wire n1, n2, n3, n4, tie;
  sg13g2_tielo spare_00_tielo_1 (.L_LO(tie));
  sg13g2_inv_2 spare_00_inv_2_8 (.A(tie));
  sg13g2_nand2_1 spare_00_nand2_1_10 (.A(tie), .B(tie));
  sg13g2_buf_4 spare_00_buf_4_21 (.A(n1), .X(n3));
  sg13g2_buf_1 _100_ (.A(a), .X(n1));
  sg13g2_inv_1 _101_ (.A(n1));
  sg13g2_nand2_1 _102_ (.A(n1), .B(a), .Y(n2));
  sg13g2_inv_1 _103_ (.A(n2));
  sg13g2_inv_1 _104_ (.A(n3), .Y(n4));
  sg13g2_buf_1 _105_ (.A(n4), .X(y));
endmodule
"""
PLAN = [("spare_00_buf_4_21", "sg13g2_buf_4", "spare", "lane 1 driver"),
        ("_104_", "sg13g2_inv_1", "freed", "lane 2 receiver"),
        ("_101_", "sg13g2_inv_1", "freed", "drives nothing"),
        ("_103_", "sg13g2_inv_1", "freed", "drives nothing"),
        ("_102_", "sg13g2_nand2_1", "freed", "drives only freed cells")]
EXPECTED = {"spares": 2, "freed": 2}
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


# Write a wire of every net with a driver
def write_spef(path):
    nets = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\w+)\s*\((.*?)\);", NETLIST, re.M):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            nets.setdefault(net, []).append((name, pin, "O" if pin in ("X", "Y", "L_LO") else "I"))
    nets.setdefault("a", []).insert(0, ("a", None, "I"))
    nets["y"].append(("y", None, "O"))
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "freed_case"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "none"',
             '*VERSION "0"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "a I", "y O", ""]
    for net, pins in nets.items():
        lines += [f"*D_NET {net} 0.001", "*CONN"]
        lines += [f"*P {name} {kind}" if pin is None else f"*I {name}:{pin} {kind}" for name, pin, kind in pins]
        nodes = [name if pin is None else f"{name}:{pin}" for name, pin, _ in pins]
        source = next(node for node, (_, _, kind) in zip(nodes, pins) if kind == ("I" if node == "a" else "O"))
        lines += ["*CAP"] + [f"{index} {node} 0.0005" for index, node in enumerate(nodes, 1)]
        lines += ["*RES"] + [f"{index} {source} {node} 10" for index, node in enumerate(
            [node for node in nodes if node != source], 1)] + ["*END", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "freed_case.v")
    open(netlist, "w").write(NETLIST)
    plan = os.path.join(args.out, "cells.csv")
    with open(plan, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["cell", "master", "kind", "use", "x", "y", "distance"])
        writer.writerows([row + ("0", "0", "") for row in PLAN])
    spef = os.path.join(args.out, "freed_case.spef")
    write_spef(spef)

    # Count as the consumer check does
    freed = read_plan(plan, "freed", "drives nothing")
    spares, count, stale = open_outputs(netlist, args.lef, freed)
    report("count", (spares, count) == (EXPECTED["spares"], EXPECTED["freed"]) and not stale,
           f"{spares} open spare outputs and {count} of {len(freed)} freed cells, expected {EXPECTED['spares']} and "
           f"{EXPECTED['freed']}, stale {stale}")

    # Read the same netlist and wires in the timer
    script = os.path.join(args.out, "annotation.tcl")
    open(script, "w").write(f"read_liberty {args.liberty}\nread_verilog {netlist}\nlink_design freed_case\n"
                            f"read_spef {spef}\nreport_parasitic_annotation\n")
    log = os.path.join(args.out, "annotation.log")
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=output,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    found = re.search(r"Found (\d+) unannotated drivers.*?Found (\d+) partially unannotated", text, re.S)
    report("timer", status == 0 and found is not None and int(found.group(1)) == spares + count
           and int(found.group(2)) == 0,
           f"exit {status}, {found.group(1) if found else '?'} unannotated and {found.group(2) if found else '?'} "
           f"partially unannotated drivers, the count gives {spares + count}")
    report("timer", found is not None and int(found.group(1)) != spares,
           f"the spare outputs alone ({spares}) do not match the timer, so the check fails without the plan")

    # Plan rows that are not left open
    wrong = os.path.join(args.out, "stale.csv")
    with open(wrong, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["cell", "master", "kind", "use", "x", "y", "distance"])
        writer.writerows([("_104_", "sg13g2_inv_1", "freed", "drives nothing", "0", "0", ""),
                          ("_199_", "sg13g2_inv_1", "freed", "drives nothing", "0", "0", "")])
    _, _, stale = open_outputs(netlist, args.lef, read_plan(wrong, "freed", "drives nothing"))
    report("stale", stale == ["_104_ drives a net", "_199_ is missing"], f"{stale}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
