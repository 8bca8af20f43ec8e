#!/usr/bin/env python3
# SPI data input timing by mode and corner
import argparse
import concurrent.futures
import os
import re
import subprocess
import tomllib

TOLERANCE_NS = 0.0005


def progress(text):
    print(f"mosi path: {text}", flush=True)


def pairs(values, option):
    result = []
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            raise SystemExit(f"mosi path: FAIL {option} takes NAME=PATH, not {value!r}")
        result.append((name, path))
    return result


# Take the pin's input budget from the limits
def input_budget(path, port, modes):
    limits = tomllib.load(open(path, "rb"))
    budgets = {}
    for entry in limits.get("timing", {}).get("port", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if port in names and "input_ns" in entry:
            for mode in entry.get("modes", []):
                budgets[mode] = tuple(entry["input_ns"])
    missing = [mode for mode in modes if mode not in budgets]
    if missing:
        raise SystemExit(f"mosi path: FAIL {path} gives {port} no input budget in {', '.join(missing)}")
    return budgets


# Time one mode and corner
def run_scene(args, root, mode, sdc, corner, spef, libraries, log):
    environment = dict(os.environ, MOSI_PATH_LIBERTY=" ".join(libraries), MOSI_PATH_LEF=" ".join(args.lef),
                       MOSI_PATH_DEF=args.def_file, MOSI_PATH_PARASITICS=spef, MOSI_PATH_SDC=sdc)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mosi_path.tcl")
    command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads), script]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, cwd=root, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


# Read one path of the report
def read_path(lines, check, scene, expected_delay, problems):
    path = {"check": check}
    clocks = []

    # Join a point's kind that the report wraps onto the next line
    joined = []
    for line in lines:
        if joined and re.match(r"(Startpoint|Endpoint): \S+$", joined[-1]) and re.match(r"\s+\(.*\)$", line):
            joined[-1] += " " + line.strip()
        else:
            joined.append(line)
    for line in joined:
        match = re.match(r"Startpoint: (\S+) \((.*)\)", line)
        if match:
            path["startpoint"], path["start_kind"] = match.groups()
        match = re.match(r"Endpoint: (\S+) \((.*)\)", line)
        if match:
            path["endpoint"], path["end_kind"] = match.groups()
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if match:
            clocks.append((match.group(3), match.group(4), float(match.group(2))))
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay", line)
        if match:
            path["external_ns"] = float(match.group(1))
        match = re.match(r"\s*(-?[\d.]+)\s+data arrival time", line)
        if match and "arrival_ns" not in path:
            path["arrival_ns"] = float(match.group(1))
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            path["slack_ns"] = float(match.group(1))
    for field in ("startpoint", "endpoint", "external_ns", "arrival_ns", "slack_ns"):
        if field not in path:
            problems.append(f"{scene} {check}: the report gives no {field.replace('_ns', '')}")
            return None
    if len(clocks) < 2:
        problems.append(f"{scene} {check}: the report names {len(clocks)} clock edges, not a launch and a capture")
        return None
    path["launch"], path["capture"] = clocks[0], clocks[1]

    # Judge the path against the pin's budget
    if path["startpoint"] != "spi_mosi" or "clocked by clk_spi" not in path["start_kind"]:
        problems.append(f"{scene} {check}: the path starts at {path['startpoint']} ({path['start_kind']})")
    clock, edge, time = path["launch"]
    if clock != "clk_spi" or edge != "fall":
        problems.append(f"{scene} {check}: the path is launched by the {edge} edge of {clock} at {time:.3f} ns, "
                        "not by the falling edge of clk_spi")
    if abs(path["external_ns"] - expected_delay) > TOLERANCE_NS:
        problems.append(f"{scene} {check}: the input delay is {path['external_ns']:.3f} ns, not {expected_delay:.3f}")
    if "flip-flop" not in path["end_kind"] or "clocked by clk_spi" not in path["end_kind"]:
        problems.append(f"{scene} {check}: the path ends at {path['endpoint']} ({path['end_kind']}), "
                        "not at a flip-flop of clk_spi")
    if path["slack_ns"] < 0:
        problems.append(f"{scene} {check}: slack {path['slack_ns']:+.3f} ns")
    return path


def main():
    parser = argparse.ArgumentParser(description="Time the path from spi_mosi to its first flip-flop")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC")
    parser.add_argument("--corner", action="append", default=[], help="NAME=SPEF")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=LIBERTY")
    parser.add_argument("--limits", required=True, help="limits file with the pin's input budget")
    parser.add_argument("--root", default=".", help="folder that the SDC's source lines start from")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modes = pairs(args.mode, "--mode")
    corners = pairs(args.corner, "--corner")
    libraries = {}
    for corner, path in pairs(args.liberty, "--liberty"):
        libraries.setdefault(corner, []).append(os.path.abspath(path))
    if not modes or not corners:
        raise SystemExit("mosi path: FAIL no mode or no corner given")
    budgets = input_budget(args.limits, "spi_mosi", [mode for mode, _ in modes])

    # Check the inputs before timing
    args.def_file = os.path.abspath(args.def_file)
    args.lef = [os.path.abspath(lef) for lef in args.lef]
    missing = [path for path in [args.def_file] + args.lef if not os.path.isfile(path)]
    missing += [os.path.join(args.root, sdc) for _, sdc in modes if not os.path.isfile(os.path.join(args.root, sdc))]
    missing += [spef for _, spef in corners if not os.path.isfile(spef)]
    for corner, _ in corners:
        if corner not in libraries:
            missing.append(f"Liberty of {corner}")
        missing += [path for path in libraries.get(corner, []) if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"mosi path: FAIL missing {', '.join(missing)}")

    # Time every scene
    os.makedirs(args.output, exist_ok=True)
    scenes = [(mode, sdc, corner, os.path.abspath(spef)) for mode, sdc in modes for corner, spef in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads // 2)) as pool:
        jobs = {}
        for mode, sdc, corner, spef in scenes:
            log = os.path.abspath(os.path.join(args.output, f"{mode}_{corner}.log"))
            progress(f"timing {mode} at {corner}")
            jobs[(mode, corner)] = (pool.submit(run_scene, args, args.root, mode, sdc, corner, spef,
                                                libraries[corner], log), log)
        exits = {scene: (job.result(), log) for scene, (job, log) in jobs.items()}

    # Read and judge each report
    problems = []
    rows = []
    for mode, sdc, corner, spef in scenes:
        scene = f"{mode}/{corner}"
        code, log = exits[(mode, corner)]
        text = open(log).read()
        if code != 0 or "mosi path: done" not in text:
            problems.append(f"{scene}: the timing run failed (exit {code}), see {log}")
            continue
        errors = [line.strip() for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        if errors:
            problems.append(f"{scene}: {len(errors)} error lines in {log}, first: {errors[0]}")
        setup_text = text.split("mosi path: setup", 1)[1].split("mosi path: hold", 1)[0]
        hold_text = text.split("mosi path: hold", 1)[1].split("mosi path: done", 1)[0]
        minimum, maximum = budgets[mode]
        setup = read_path(setup_text.splitlines(), "setup", scene, maximum, problems)
        hold = read_path(hold_text.splitlines(), "hold", scene, minimum, problems)
        if setup is None or hold is None:
            continue
        rows.append((mode, corner, setup, hold))
        progress(f"{scene}: launched by {setup['launch'][1]} {setup['launch'][0]} at {setup['launch'][2]:.3f} ns, "
                 f"input delay {setup['external_ns']:.3f}/{hold['external_ns']:.3f} ns, to {setup['endpoint']}, "
                 f"setup slack {setup['slack_ns']:+.3f} ns, hold slack {hold['slack_ns']:+.3f} ns")

    # Write the table
    table = os.path.join(args.output, "mosi_path.txt")
    with open(table, "w") as stream:
        stream.write("mode\tcorner\tlaunch\tinput_max_ns\tinput_min_ns\tendpoint\tsetup_arrival_ns\tsetup_slack_ns"
                     "\thold_arrival_ns\thold_slack_ns\n")
        for mode, corner, setup, hold in rows:
            launch = f"{setup['launch'][0]} {setup['launch'][1]}"
            stream.write(f"{mode}\t{corner}\t{launch}\t{setup['external_ns']:.3f}\t{hold['external_ns']:.3f}"
                         f"\t{setup['endpoint']}\t{setup['arrival_ns']:.3f}\t{setup['slack_ns']:.3f}"
                         f"\t{hold['arrival_ns']:.3f}\t{hold['slack_ns']:.3f}\n")
    progress(f"table written to {table}")

    if problems:
        for problem in problems:
            progress(f"FAIL {problem}")
        raise SystemExit(f"mosi path: FAIL, {len(problems)} problems in {len(scenes)} scenes")
    progress(f"passed, {len(scenes)} scenes launched on the falling edge of clk_spi with the pin's budget, "
             "no negative slack")


if __name__ == "__main__":
    main()
