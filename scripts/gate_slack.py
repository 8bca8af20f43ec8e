#!/usr/bin/env python3
# Clock gate enable slack by mode and corner
import argparse
import os
import re
import subprocess
import sys
import time

FIELDS = ["instance", "cell", "clock", "setup_slack_ns", "enable_arrival_ns", "hold_slack_ns", "launch"]
FIGURES = {"setup_slack_ns": "setup check", "enable_arrival_ns": "enable arrival", "hold_slack_ns": "hold check"}
WORST_LISTED = 10


def progress(text):
    print(f"gate slack: {text}", flush=True)


def need(path, what, missing):
    if not path or not os.path.isfile(path):
        missing.append(f"missing {what}: {path}")
    return path


def pairs(values, option):
    result = []
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            raise SystemExit(f"gate slack: FAIL {option} takes NAME=PATH, not {value!r}")
        result.append((name, path))
    return result


# Name the gate cells from the Liberty
def gate_cells(libraries):
    cells = set()
    for path in libraries:
        cell = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line) and cell:
                cells.add(cell)
    return cells


# List the gate instances of the netlist
def netlist_gates(path, cells):
    gates = set()
    pattern = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in cells:
            gates.add(match.group(2).lstrip("\\"))
    return gates


# Time one mode and corner
def run_scene(args, mode, sdc, corner, spef, libraries, table, log):
    environment = dict(os.environ, GATE_SLACK_LIBERTY=" ".join(libraries), GATE_SLACK_LEF=" ".join(args.lef),
                       GATE_SLACK_DEF=args.def_file, GATE_SLACK_PARASITICS=spef, GATE_SLACK_SDC=sdc,
                       GATE_SLACK_TABLE=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_slack.tcl")
    command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads), script]
    if os.path.exists(table):
        os.remove(table)
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    problems = []
    if result.returncode != 0 or "gates written" not in text:
        problems.append(f"{mode}/{corner}: the timing run failed (exit {result.returncode}), see {log}")
    for kind in ("Error", "[ERROR", "[WARNING"):
        lines = [line.strip() for line in text.splitlines() if line.startswith(kind)]
        if lines:
            problems.append(f"{mode}/{corner}: {len(lines)} lines with {kind.strip('[')} in {log}, first: {lines[0]}")
    return problems, time.time() - start


# Read one table
def read_table(path, scene, problems):
    rows = {}
    lines = open(path).read().split("\n")
    if lines[0] != "\t".join(FIELDS) or lines[-1] != "":
        problems.append(f"{scene}: {path} has an unexpected header or a cut-off last line")
        return rows
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            problems.append(f"{scene}: {path}:{number}: cannot read {line[:80]!r}")
            continue
        row = dict(zip(FIELDS, fields))
        for field in FIGURES:
            if row[field] == "untimed":
                row[field] = None
                continue
            try:
                row[field] = float(row[field])
            except ValueError:
                problems.append(f"{scene}: {path}:{number}: cannot read {field} {row[field]!r}")
                row[field] = None
        if row["instance"] in rows:
            problems.append(f"{scene}: {path}:{number}: {row['instance']} is listed twice")
        rows[row["instance"]] = row
    return rows


def listing(names):
    names = sorted(names)
    if not names:
        return "none"
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def worst(rows, field):
    timed = [row for row in rows.values() if row[field] is not None]
    if not timed:
        return None
    return min(timed, key=lambda row: row[field])


def main():
    parser = argparse.ArgumentParser(description="Time every clock gate's enable in each mode and corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC")
    parser.add_argument("--corner", action="append", default=[], help="NAME=SPEF")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=LIBERTY")
    parser.add_argument("--budget", type=float, required=True, help="enable budget in ns")
    parser.add_argument("--budget-clock", required=True)
    parser.add_argument("--budget-mode", required=True)
    parser.add_argument("--budget-corner", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the tables of an earlier run")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modes = pairs(args.mode, "--mode")
    corners = pairs(args.corner, "--corner")
    libraries = {}
    for corner, path in pairs(args.liberty, "--liberty"):
        libraries.setdefault(corner, []).append(path)
    if not modes or not corners:
        raise SystemExit("gate slack: FAIL no mode or no corner given")
    os.makedirs(args.output, exist_ok=True)

    # Check the inputs
    missing = []
    need(args.netlist, "netlist", missing)
    for corner, spef in corners:
        if corner not in libraries:
            missing.append(f"missing Liberty of corner {corner}")
        for path in libraries.get(corner, []):
            need(path, f"Liberty of {corner}", missing)
        if not args.reuse:
            need(spef, f"parasitics of {corner}", missing)
    if args.reuse:
        for mode, sdc in modes:
            for corner, spef in corners:
                need(os.path.join(args.output, f"{mode}_{corner}.tsv"), f"table of {mode}/{corner}", missing)
    else:
        need(args.def_file, "DEF", missing)
        if not args.lef:
            missing.append("missing LEF: none given")
        for path in args.lef:
            need(path, "LEF", missing)
        for mode, sdc in modes:
            need(sdc, f"constraints of {mode}", missing)
    if (args.budget_mode, args.budget_corner) not in [(mode, corner) for mode, _ in modes for corner, _ in corners]:
        missing.append(f"missing budget scene {args.budget_mode}/{args.budget_corner} among the modes and corners")
    if missing:
        for line in missing:
            progress(f"FAIL {line}")
        sys.exit(1)

    # Count the gates of the netlist
    cells = set()
    for corner, _ in corners:
        cells |= gate_cells(libraries[corner])
    if not cells:
        progress("FAIL no Liberty cell carries clock_gating_integrated_cell")
        sys.exit(1)
    expected = netlist_gates(args.netlist, cells)
    progress(f"{len(expected)} clock gates in {args.netlist} ({', '.join(sorted(cells))} by the Liberty)")
    if not expected:
        progress("FAIL the netlist holds no clock gate")
        sys.exit(1)

    # Time every mode and corner
    problems = []
    tables = {}
    total = time.time()
    for mode, sdc in modes:
        for corner, spef in corners:
            scene = f"{mode}/{corner}"
            table = os.path.join(args.output, f"{mode}_{corner}.tsv")
            if not args.reuse:
                progress(f"{scene}: timing the enables")
                found, seconds = run_scene(args, mode, sdc, corner, spef, libraries[corner], table,
                                           os.path.join(args.output, f"{mode}_{corner}.log"))
                problems += found
                progress(f"{scene}: done in {seconds:.0f} s")
            if not os.path.isfile(table):
                problems.append(f"{scene}: no table {table}")
                continue
            rows = read_table(table, scene, problems)
            tables[(mode, corner)] = rows
            missing_gates = expected - set(rows)
            extra_gates = set(rows) - expected
            if missing_gates or extra_gates:
                problems.append(f"{scene}: {len(rows)} gates in the table against {len(expected)} in the netlist, "
                                f"missing {listing(missing_gates)}, not in the netlist {listing(extra_gates)}")
            for row in rows.values():
                if row["cell"] not in cells:
                    problems.append(f"{scene}: {row['instance']} is a {row['cell']}, which is no gate cell")
                untimed = [FIGURES[field] for field in FIGURES if row[field] is None]
                if untimed:
                    problems.append(f"{scene}: {row['instance']} on clock {row['clock']} has no timed "
                                    f"{' or '.join(untimed)}")
                for field in ("setup_slack_ns", "hold_slack_ns"):
                    if row[field] is not None and row[field] < 0:
                        problems.append(f"{scene}: {row['instance']} misses its {FIGURES[field]} by "
                                        f"{-row[field]:.4f} ns")
            progress(f"{scene}: {len(rows)} gates read")

    # Summarize the worst check of every scene
    lines = [f"Clock gate enable slack, {len(expected)} gates in {args.netlist}", "",
             f"{'mode':<11} {'corner':<16} {'gates':>5} {'setup ns':>9}  {'worst setup gate':<44} "
             f"{'hold ns':>8}  worst hold gate"]
    for mode, _ in modes:
        for corner, _ in corners:
            rows = tables.get((mode, corner))
            if rows is None:
                lines.append(f"{mode:<11} {corner:<16} {'-':>5} no table")
                continue
            setup = worst(rows, "setup_slack_ns")
            hold = worst(rows, "hold_slack_ns")
            lines.append(f"{mode:<11} {corner:<16} {len(rows):>5} "
                         f"{setup['setup_slack_ns'] if setup else float('nan'):>9.4f}  "
                         f"{setup['instance'] if setup else 'none':<44} "
                         f"{hold['hold_slack_ns'] if hold else float('nan'):>8.4f}  {hold['instance'] if hold else 'none'}")

    # Judge the enable arrivals against the budget
    rows = tables.get((args.budget_mode, args.budget_corner), {})
    budgeted = [row for row in rows.values() if row["clock"] == args.budget_clock]
    arrived = sorted((row for row in budgeted if row["enable_arrival_ns"] is not None),
                     key=lambda row: -row["enable_arrival_ns"])
    late = [row for row in arrived if row["enable_arrival_ns"] > args.budget]
    others = sorted({row["clock"] for row in rows.values() if row["clock"] != args.budget_clock})
    lines += ["", f"Enable arrival after the launching edge, {args.budget_mode}/{args.budget_corner}, "
              f"budget {args.budget:.3f} ns on {args.budget_clock}",
              f"{len(budgeted)} gates on {args.budget_clock}, {len(late)} arrive later than the budget",
              f"{len(rows) - len(budgeted)} gates on other clocks ({', '.join(others) or 'none'}) are outside the budget",
              "", f"{'arrival ns':>10} {'margin ns':>9}  {'gate':<44} launch"]
    for row in arrived[:WORST_LISTED]:
        lines.append(f"{row['enable_arrival_ns']:>10.4f} {args.budget - row['enable_arrival_ns']:>9.4f}  "
                     f"{row['instance']:<44} {row['launch']}")
    if not budgeted:
        problems.append(f"{args.budget_mode}/{args.budget_corner}: no gate on {args.budget_clock}")
    for row in late:
        problems.append(f"{args.budget_mode}/{args.budget_corner}: {row['instance']} enable arrives at "
                        f"{row['enable_arrival_ns']:.4f} ns, over the {args.budget:.3f} ns budget")

    lines += ["", f"Run time {time.time() - total:.0f} s" + (" (tables read again)" if args.reuse else "")]
    if problems:
        lines += ["", f"FAIL, {len(problems)} problems:"] + [f"  {problem}" for problem in problems]
    else:
        lines += ["", "PASS"]
    summary = os.path.join(args.output, "summary.txt")
    with open(summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"summary written to {summary}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
