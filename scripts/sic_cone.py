#!/usr/bin/env python3
# SIC_WORD load cone of a final netlist

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat final netlist")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for pin directions and sequential cells")
parser.add_argument("--output", required=True, help="cone module to write")
parser.add_argument("--report", required=True, help="inputs and cell counts of the cone")
arguments = parser.parse_args()

LDPC = "u_core.u_ldpc."
FLOP = LDPC + "res_sic_word[%d]$_DFFE_PP0P_"
WIDTH = 32

# Registers the cone may start from, as module input bits
EXPECTED_INPUTS = {LDPC + "check_p3": "check_p3"}
EXPECTED_INPUTS.update({LDPC + "check_word_p3[%d]" % bit: "check_word_p3[%d]" % bit for bit in range(7)})
EXPECTED_INPUTS.update({LDPC + "check_bits[%d]" % bit: "check_bits[%d]" % bit for bit in range(8)})
OWN_REGISTERS = {LDPC + "res_sic_word[%d]" % bit: bit for bit in range(WIDTH)}


def fail(message):
    print(f"sic_cone: FAIL, {message}")
    sys.exit(1)


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# Read the Liberty cells
directions = collections.defaultdict(dict)
sequential = set()
cell = pin = None
for line in open(arguments.liberty):
    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
    if match:
        cell, pin = match.group(1), None
        continue
    match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
    if match and cell:
        pin = match.group(1)
        continue
    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
    if match and cell and pin:
        directions[cell][pin] = match.group(1)
        continue
    if cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell\s*:", line):
        sequential.add(cell)
if not directions:
    fail(f"no cells read from {arguments.liberty}")
print(f"sic_cone: {len(directions)} cells in the Liberty, {len(sequential)} of them sequential")

# Read the netlist instances
text = open(arguments.netlist).read()
instance_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pin_pattern.findall(body) if net.strip()})
if re.search(r"^\s*assign\b", text, re.M):
    fail("the netlist has assign statements, which this reader does not follow")
ports = set()
for match in re.finditer(r"^\s*(input|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
    if match.group(2):
        high, low = int(match.group(2)), int(match.group(3))
        ports.update("%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1))
    else:
        ports.add(match.group(4))
print(f"sic_cone: {len(cells)} instances and {len(ports)} input port bits in {arguments.netlist}")

driver = {}
foreign = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if master not in directions:
            foreign[net].append(f"{master} {name}.{pin}")
        elif directions[master].get(pin) == "output":
            if net in driver:
                fail(f"net {net} has two drivers, {driver[net][0]} and {name}")
            driver[net] = (name, pin)

# Find the flip-flops
flops = []
for bit in range(WIDTH):
    name = FLOP % bit
    if name not in cells:
        fail(f"flip-flop {name} not found")
    master, pins = cells[name]
    if not master.startswith("sg13g2_sdfrbpq"):
        fail(f"flip-flop {name} is a {master}, not a scan flip-flop")
    for pin in ("CLK", "D", "Q", "RESET_B", "SCD", "SCE"):
        if pin not in pins:
            fail(f"flip-flop {name} has no {pin} connection")
    flops.append(name)

# Trace each D cone back to register outputs, tie cells and ports
cone = set()
inputs = {}
ties = set()
unexpected = []
seen = set()
pending = [cells[name][1]["D"] for name in flops]
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in driver:
        where = "input port" if net in ports else ", ".join(foreign[net]) or "no driver"
        unexpected.append(f"net {net} ({where})")
        continue
    source, pin = driver[net]
    master, pins = cells[source]
    if master in sequential:
        register = register_name(source)
        if pin != "Q" or not (register in EXPECTED_INPUTS or register in OWN_REGISTERS):
            unexpected.append(f"net {net} from {master} {source}.{pin}")
        inputs[net] = (register, master, source)
    elif not any(directions[master].get(other) == "input" for other in pins):
        ties.add(source)
    else:
        cone.add(source)
        pending.extend(net for other, net in pins.items() if directions[master].get(other) == "input")

# List what the cone reached
own = sum(register in OWN_REGISTERS for register, _, _ in inputs.values())
for net, (register, master, source) in sorted(inputs.items(), key=lambda item: item[1][0]):
    if register not in OWN_REGISTERS:
        print(f"sic_cone: input {register} from {master} {source}, net {net}")
print(f"sic_cone: own Q of {own} of the {WIDTH} res_sic_word flip-flops")
for source in sorted(ties):
    print(f"sic_cone: tie {cells[source][0]} {source}")
if unexpected:
    for item in unexpected:
        print(f"sic_cone: unexpected cone input {item}")
    fail(f"{len(unexpected)} unexpected cone inputs")
missing = sorted(set(EXPECTED_INPUTS) - {register for register, _, _ in inputs.values()})
if missing:
    print(f"sic_cone: note, registers the cone does not read: {' '.join(missing)}")
duplicates = collections.Counter(register for register, _, _ in inputs.values())
if any(count > 1 for count in duplicates.values()):
    fail(f"one register reached through several flip-flops: {[name for name, count in duplicates.items() if count > 1]}")

counts = collections.Counter(cells[name][0] for name in cone)
print(f"sic_cone: {len(cone)} combinational cells, {len(ties)} tie cells, {len(flops)} flip-flops, "
      f"{len(inputs)} register outputs reached")

# Write the module
nets = set(seen)
for name in cone | ties:
    nets.update(cells[name][1].values())
for name in flops:
    nets.update(cells[name][1][pin] for pin in ("D", "Q"))
lines = [f"// SIC_WORD load cone, generated by scripts/sic_cone.py from {arguments.netlist}",
         "module sic_cone (CLK, RESET_B, SCE, SCD, check_p3, check_word_p3, check_bits, res_sic_word);",
         "    input CLK;", "    input RESET_B;", "    input SCE;", "    input SCD;", "    input check_p3;",
         "    input [6:0] check_word_p3;", "    input [7:0] check_bits;", "    output [31:0] res_sic_word;", ""]
lines += [f"    wire {verilog_name(net)};" for net in sorted(nets)]
lines.append("")
for net, (register, _, _) in sorted(inputs.items()):
    if register in EXPECTED_INPUTS:
        lines.append(f"    assign {verilog_name(net)} = {EXPECTED_INPUTS[register]};")
for bit, name in enumerate(flops):
    lines.append(f"    assign res_sic_word[{bit}] = {verilog_name(cells[name][1]['Q'])};")
lines.append("")
for name in sorted(cone | ties):
    master, pins = cells[name]
    connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
    lines.append(f"    {master} {verilog_name(name)} ({connections});")
for name in flops:
    master, pins = cells[name]
    lines.append(f"    {master} {verilog_name(name)} (.CLK(CLK), .RESET_B(RESET_B), .SCE(SCE), .SCD(SCD), "
                 f".D({verilog_name(pins['D'])}), .Q({verilog_name(pins['Q'])}));")
lines.append("endmodule")
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"sic_cone: wrote {arguments.output}")

# Write the report
with open(arguments.report, "w") as handle:
    handle.write(f"netlist {arguments.netlist}\n")
    for net, (register, master, source) in sorted(inputs.items(), key=lambda item: item[1][0]):
        handle.write(f"{'own' if register in OWN_REGISTERS else 'input'} {register} {master} {net}\n")
    for source in sorted(ties):
        handle.write(f"tie {cells[source][0]} {source}\n")
    for master, count in sorted(counts.items()):
        handle.write(f"cells {master} {count}\n")
    handle.write(f"total combinational {len(cone)} tie {len(ties)} flops {len(flops)}\n")
