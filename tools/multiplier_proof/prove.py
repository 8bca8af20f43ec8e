#!/usr/bin/env python3
# Multiplier register proof
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


# Run a tool into its log
def run(command, log, cwd=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode
        except OSError as error:
            output.write(f"{command[0]}: {error}\n")
            return 127


# Find the flip-flop cells of the libraries
def flop_cells(libraries):
    cells = set()
    for path in libraries:
        cell = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*ff\s*\(", line):
                cells.add(cell)
    return sorted(cells)


# Find the integrated clock-gate cells of the libraries
def clock_gate_cells(libraries):
    cells = set()
    for path in libraries:
        cell = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cells.add(cell)
    return cells


# Count the instances of some cells in a cone
def count_instances(path, cells):
    return sum(1 for name in re.findall(r"^\s*([\w$]+)\s+\\?\S+\s*\(", open(path).read(), re.M) if name in cells)


# Escape the brackets that Yosys reads as sets
def pattern(word):
    return re.sub(r"([\[\]])", r"\\\1", word)


# Cut the cone of each word out of a design
# Every other register becomes an input named by its output net, which the netlist keeps from the RTL. Buses
# are split into bits so that the reference's ports carry the same names as the netlist's.
def cut_script(design, icells, libraries, top, flop_select, words, work, side):
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += [f"read_verilog {'-icells ' if icells else ''}{design}", f"hierarchy -top {top}", "design -save full"]
    for index, word in enumerate(words):
        folder = os.path.join(work, f"word{index:02d}")
        lines += [
            "design -load full",
            f"select -set registers {flop_select} %co1:+[Q] w:* %i",
            f"select -set targets @registers w:{pattern(word)} w:{pattern(word)}\\[*\\] %u %i",
            f"tee -q -o {folder}/{side}.targets select -list @targets",
            "expose -input @registers @targets %d",
            "expose @targets",
            "select -set cone @targets %ci*",
            f"delete {top}/* @cone %d",
            "select -clear",
            "opt_clean",
            "splitnets -ports",
            f"write_verilog -noattr -noexpr {folder}/in/{side}.v",
        ]
    return "\n".join(lines) + "\n"


# Read the ports of a cone
def read_ports(path, top):
    text = open(path).read()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module {top}")
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {"input": set(), "output": set()}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        if width or direction == "inout":
            raise ValueError(f"{path}: port {name} is {direction} {width}".strip())
        ports[direction].add(name.lstrip("\\"))
    return text, header, ports


# Declare the inputs that only the other design reads
def add_inputs(path, top, names):
    text, header, _ = read_ports(path, top)
    escaped = [f"\\{name} " for name in sorted(names)]
    port_list = header.group(1) + "".join(f" , {name}" for name in escaped)
    declarations = "".join(f"\n  input {name};" for name in escaped)
    text = text[:header.start(1)] + port_list + ");" + declarations + text[header.end():]
    open(path, "w").write(text)


# Turn outputs into plain wires
def drop_outputs(path, top, names):
    text, header, _ = read_ports(path, top)
    escaped = {f"\\{name}" for name in names}
    port_list = ",".join(port for port in header.group(1).split(",") if port.strip() not in escaped)
    body = text[header.end():]
    for name in escaped:
        body = body.replace(f"  output {name} ;\n", "", 1)
    open(path, "w").write(text[:header.start(1)] + port_list + ");" + body)


# Name each register's output net after its register
# The chip synthesis reads the core's netlist and keeps register cell names, but not the names of the nets
# that their Q pins drive, and the cut finds a word and its inputs by those net names.
def name_register_outputs(source, target):
    text = open(source).read()
    renames = {}
    for match in re.finditer(r"\\(\S+?)\$_[A-Z0-9_]+_\s*\((?:[^;]*?)\.Q\(\s*([\w$]+)\s*\)", text):
        renames[match.group(2)] = match.group(1)
    text = re.sub(r"(?<![\w$\\.])([A-Za-z_][\w$]*)(?![\w$])",
                  lambda token: f"\\{renames[token.group(1)]} " if token.group(1) in renames else token.group(1), text)
    open(target, "w").write(text)
    return len(renames)


# Count the cells of a cone
def count_cells(path):
    return len(re.findall(r"^  (?!input|output|wire|assign)[\w$\\]+\s+(?:#\(|\\?\S+\s*\()", open(path).read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Proves the registers loaded by multipliers against the RTL, word by word")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell and macro Liberty, read by both tools")
    parser.add_argument("--pad-lib", action="append", default=[], help="pad Liberty, for pin directions only")
    parser.add_argument("--pads", required=True, help="pad models for the checker")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at 0")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds for each word")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Read the register words
    start = time.time()
    words = []
    unread = {}
    for line in open(args.registers):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            words.append(fields[0])
            if fields[1:2] == ["unread"]:
                unread[fields[0]] = {f"{fields[0]}[{bit}]" for bit in fields[2].split(",")}
    work = os.path.realpath(args.work)
    if os.path.exists(work):
        shutil.rmtree(work)
    for index in range(len(words)):
        os.makedirs(os.path.join(work, f"word{index:02d}", "in"))

    # Write the reference of the RTL
    print(f"multipliers: writing the reference of {len(args.rtl)} RTL files", flush=True)
    reference = os.path.join(work, "reference.v")
    command = ["gatesyn", "ref", "--top", args.top] + [word for lib in args.lib + args.pad_lib for word in ("--lib", lib)]
    command += ["--all-boxes", "--findings", os.path.join(work, "reference.findings"), "-o", reference] + args.rtl
    if run(command, os.path.join(work, "reference.log")) != 0:
        print(f"multipliers: gatesyn ref failed, see {work}/reference.log")
        print(f"0 passed, {len(words)} failed")
        return 1

    # Cut the cones of both designs
    libraries = args.lib + args.pad_lib
    flop_names = flop_cells(args.lib)
    gate_names = clock_gate_cells(args.lib)
    flops = " ".join([f"t:{cell}" for cell in flop_names] + ["%u"] * (len(flop_names) - 1))
    candidate = os.path.join(work, "candidate.v")
    named = name_register_outputs(os.path.realpath(args.netlist), candidate)
    print(f"multipliers: {named} register outputs of the netlist named after their registers", flush=True)
    sides = [("golden", reference, True, "t:$*dff*"), ("candidate", candidate, False, flops)]
    for side, design, icells, flop_select in sides:
        print(f"multipliers: cutting {len(words)} cones from the {side} {design}", flush=True)
        script = os.path.join(work, f"{side}.ys")
        open(script, "w").write(cut_script(design, icells, libraries, args.top, flop_select, words, work, side))
        if run(["yosys", "-q", "-l", os.path.join(work, f"{side}.log"), script], os.path.join(work, f"{side}.out")) != 0:
            print(f"multipliers: yosys failed on the {side}, see {work}/{side}.log")
            print(f"0 passed, {len(words)} failed")
            return 1

    # Prove each word
    passed = failed = bits = 0
    rows = []
    for index, word in enumerate(words):
        folder = os.path.join(work, f"word{index:02d}")
        word_start = time.time()
        # Match the ports of both cones
        try:
            ports = {}
            for side in ("golden", "candidate"):
                _, _, ports[side] = read_ports(os.path.join(folder, "in", f"{side}.v"), args.top)
            target = re.compile(rf"{re.escape(word)}(\[\d+\])?")
            outputs = ports["golden"]["output"]
            if not outputs:
                raise ValueError("no such register in the RTL")
            absent = outputs - ports["candidate"]["output"]
            if absent and absent == unread.get(word):
                print(f"multipliers: not compared: {', '.join(sorted(absent))}, listed as unread and absent from the netlist")
                drop_outputs(os.path.join(folder, "in", "golden.v"), args.top, absent)
                outputs = outputs - absent
            elif unread.get(word):
                raise ValueError(f"the bits listed as unread are not exactly those absent from the netlist: {sorted(absent)}")
            if outputs != ports["candidate"]["output"]:
                raise ValueError(f"register bits differ: {sorted(outputs ^ ports['candidate']['output'])[:4]}")
            if not all(target.fullmatch(name) for name in outputs):
                raise ValueError(f"outputs other than the word: {sorted(outputs)[:4]}")
            for side, other in (("golden", "candidate"), ("candidate", "golden")):
                missing = ports[other]["input"] - ports[side]["input"]
                if missing:
                    add_inputs(os.path.join(folder, "in", f"{side}.v"), args.top, missing)
        except (OSError, ValueError) as error:
            print(f"multipliers: FAIL {word}: {error}")
            failed += 1
            continue
        # Write the job
        inputs = ports["golden"]["input"] | ports["candidate"]["input"]
        shutil.copy(args.pads, os.path.join(folder, "in", "pads.v"))
        clocks = [clock for clock in args.clock if clock in inputs]
        holds = [hold for hold in args.hold if hold in inputs]
        # A word behind clock gates that synthesis inferred (gates of the candidate beyond those that the RTL
        # instantiates) is compared with each gate read as the enable of its flip-flops; the gates' own behaviour
        # is left to the equivalence check of the whole netlist
        gates = count_instances(os.path.join(folder, "in", "candidate.v"), gate_names)
        gates -= count_instances(os.path.join(folder, "in", "golden.v"), gate_names)
        job = [
            "input_paths:",
            "  - ['in/golden.v', 'in/pads.v']",
            "  - ['in/candidate.v', 'in/pads.v']",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
            "mode: strict",
            "coarse_cells: true",
            "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
            "control_rule: off",
        ] + (["clock_gates: as_enables"] if gates > 0 else []) + [
            "constants: {" + ", ".join(f"{hold}: 0" for hold in holds) + "}",
            f"threads: {args.threads}",
            f"budget_wall_s: {args.budget}",
            "report_json: 'report.json'",
        ]
        open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")

        # Run the checker in the real folder, with its inputs one level down
        status = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "log.txt"), cwd=folder)
        try:
            report = json.load(open(os.path.join(folder, "report.json")))
            verdict = report["verdict"]
        except (OSError, ValueError, KeyError):
            report, verdict = {}, "no report"
        seconds = time.time() - word_start
        width = len(outputs)
        if status == 0 and verdict == "EQUIVALENT":
            passed += 1
            bits += width
            result = "PASS"
        else:
            failed += 1
            result = "FAIL"
        stores = report.get("counted", {}).get("stores", ["-", "-"])
        cells = [count_cells(os.path.join(folder, "in", f"{side}.v")) for side in ("golden", "candidate")]
        rows.append((word, width, len(inputs), cells, stores, gates, verdict, status, seconds))
        print(f"multipliers: {result} {word}: {width} bits, {len(inputs)} inputs, cells {cells[0]}/{cells[1]}, "
              f"registers {stores[0]}/{stores[1]}, inferred clock gates {gates}{' read as enables' if gates > 0 else ''}, "
              f"{verdict} (exit {status}), {seconds:.1f} s", flush=True)
        if result == "FAIL":
            for line in open(os.path.join(folder, "log.txt")):
                if "Verdict" in line or "diagnosis" in line:
                    print("    " + line.strip()[:400])

    # Write the summary
    with open(os.path.join(work, "summary.tsv"), "w") as summary:
        summary.write("register\tbits\tinputs\tcells\tregisters\tclock_gates\tverdict\texit\tseconds\n")
        for word, width, inputs, cells, stores, gates, verdict, status, seconds in rows:
            summary.write(f"{word}\t{width}\t{inputs}\t{cells[0]}/{cells[1]}\t{stores[0]}/{stores[1]}\t{gates}\t{verdict}\t{status}\t{seconds:.1f}\n")
    print(f"multipliers: {bits} register bits proved in {passed} words, {time.time() - start:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
