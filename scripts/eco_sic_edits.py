#!/usr/bin/env python3
# Edit list of the SIC_WORD load order ECO

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="release 2.1's final netlist")
parser.add_argument("--def", dest="def_file", required=True, help="release 2.1's final DEF")
parser.add_argument("--edits", required=True, help="edit list for the layout stage")
parser.add_argument("--table", required=True, help="cells taken and freed, as CSV")
parser.add_argument("--route", required=True, help="nets that gain a pin, to be routed again")
parser.add_argument("--trim", required=True, help="pins that nets only lose, whose branches are cut")
parser.add_argument("--removed", required=True, help="nets that the edits remove")
arguments = parser.parse_args()

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
LDPC = "u_core.u_ldpc."
FLOP = LDPC + "res_sic_word[%d]$_DFFE_PP0P_"
CHECK_BIT = LDPC + "check_bits[%d]$_DFF_PP0_"
SPARE_SOURCE_KINDS = ["sg13g2_inv_2", "sg13g2_buf_4"]


def fail(message):
    print(f"eco_sic_edits: FAIL, {message}")
    sys.exit(1)


# Read the netlist
text = open(arguments.netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pin_pattern.findall(body) if net.strip()})
driver = {}
loads = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
print(f"eco_sic_edits: {len(cells)} cells in the netlist")

# Read cell places
places = {}
in_components = False
for line in open(arguments.def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if in_components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
print(f"eco_sic_edits: {len(places)} placed components in the DEF")


def source_of(net):
    if net not in driver:
        fail(f"net {net} has no driver")
    return driver[net][0]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(names):
    points = [places[name] for name in names]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Trace each SIC_WORD bit's load multiplexer
# Synthesis built each bit as an a22oi with its own Q on A2, the data on B1, the enable on B2 and its complement on
# A1, behind an inverter. One bit is built as a nand2 of an o21ai (hold) and a nand3 (load) instead.
bits = []
for index in range(32):
    flop = FLOP % index
    if flop not in cells:
        fail(f"flip-flop {flop} not found")
    q_net = cells[flop][1]["Q"]
    output_cell = source_of(cells[flop][1]["D"])
    output_master, output_pins = cells[output_cell]
    bit = dict(index=index, flop=flop, word=index // 8, lane=index % 8)
    if output_master.startswith("sg13g2_inv"):
        mux = source_of(output_pins["A"])
        mux_master, mux_pins = cells[mux]
        if mux_master != "sg13g2_a22oi_1" or mux_pins["A2"] != q_net:
            fail(f"bit {index}: unexpected load multiplexer {mux_master}")
        enable, complement = mux_pins["B2"], mux_pins["A1"]
        bit.update(data_pins=[(mux, "B1")], enable_pins=[(mux, "B2")], complement_pins=[(mux, "A1")],
                   data_net=mux_pins["B1"], enable_net=enable, complement_net=complement, mux=mux)
        # Find the decode gate and its inverter
        enable_cell, complement_cell = source_of(enable), source_of(complement)
        if cells[enable_cell][0].startswith("sg13g2_inv") and cells[enable_cell][1]["A"] == complement:
            bit.update(root=complement_cell, root_polarity="complement", inverter=enable_cell)
        elif cells[complement_cell][0].startswith("sg13g2_inv") and cells[complement_cell][1]["A"] == enable:
            bit.update(root=enable_cell, root_polarity="enable", inverter=complement_cell)
        else:
            fail(f"bit {index}: enable and complement are not a gate and its inverter")
    elif output_master == "sg13g2_nand2_1":
        hold_cell, load_cell = source_of(output_pins["A"]), source_of(output_pins["B"])
        if cells[hold_cell][0] != "sg13g2_o21ai_1":
            hold_cell, load_cell = load_cell, hold_cell
        hold_pins, load_pins = cells[hold_cell][1], cells[load_cell][1]
        if cells[hold_cell][0] != "sg13g2_o21ai_1" or hold_pins["B1"] != q_net or cells[load_cell][0] != "sg13g2_nand3_1":
            fail(f"bit {index}: unexpected hold and load gates")
        bit.update(nand_pins=load_pins, hold_cell=hold_cell, load_cell=load_cell, mux=load_cell)
    else:
        fail(f"bit {index}: unexpected output gate {output_master}")
    bits.append(bit)

# Find the data tree of check bit 0
data_nets = {bit["data_net"] for bit in bits if "data_net" in bit}
tree_inputs = {cells[source_of(net)][1]["A"] for net in data_nets}
if len(tree_inputs) != 1:
    fail(f"the data nets {sorted(data_nets)} do not share one inverter input")
tree_input = tree_inputs.pop()
first_inverter = source_of(tree_input)
if cells[first_inverter][1]["A"] != cells[CHECK_BIT % 0][1]["Q"]:
    fail("the data tree does not start at check bit 0")
tree_nets = {cells[name][1]["Y"] for name, pin in loads[tree_input]}
for bit in bits:
    if "nand_pins" in bit:
        pins = bit["nand_pins"]
        data = [pin for pin in ("A", "B", "C") if pins[pin] in tree_nets]
        if len(data) != 1:
            fail(f"bit {bit['index']}: no single data pin on the check bit tree")
        others = [pin for pin in ("A", "B", "C") if pin not in data]
        hold_pins = cells[bit["hold_cell"]][1]
        bit.update(data_pins=[(bit["load_cell"], data[0])], data_net=pins[data[0]],
                   enable_pins=[(bit["load_cell"], pin) for pin in others],
                   complement_pins=[(bit["hold_cell"], "A1"), (bit["hold_cell"], "A2")])
print(f"eco_sic_edits: 32 load multiplexers traced, check bit 0 reaches them through {first_inverter} and "
      f"{len(tree_nets)} inverters")

# Plan the edits
edits = []
taken = []
new_nets = []


def new_net(name):
    new_nets.append(name)
    edits.append(("net", name))
    return name


lost = collections.defaultdict(list)
gained = set()


def move(instance, pin, net, why):
    old = cells[instance][1].get(pin, "")
    edits.append(("move", instance, pin, old, net))
    if old:
        lost[old].append((instance, pin))
    gained.add(net)
    cells[instance][1][pin] = net
    if old:
        loads[old] = [load for load in loads[old] if load != (instance, pin)] if pin not in OUTPUTS else loads[old]
        if pin in OUTPUTS and driver.get(old) == (instance, pin):
            del driver[old]
    if pin in OUTPUTS:
        driver[net] = (instance, pin)
    else:
        loads[net].append((instance, pin))


# Free the decode gates and inverters of words 4 to 31
# Bit m's decode gate of release 2.1 decodes check word m, which is word m's enable now.
roots = {bit["index"]: (bit["root"], bit["root_polarity"], bit["inverter"]) for bit in bits if bit["index"] < 4}
# The tree of check bit 0 keeps its four inverters on its long net, whose Metal5 wiring stays as it is, and
# keeps bits 0, 8, 16 and 24 on their tree nets.
free_inverters = [bit["inverter"] for bit in bits if bit["index"] >= 4 and "inverter" in bit]
used = set()


def take_free_inverter(near, why):
    name = min((name for name in free_inverters if name not in used), key=lambda name: distance(places[name], near))
    used.add(name)
    taken.append(dict(cell=name, master=cells[name][0], kind="freed", use=why,
                      x=places[name][0], y=places[name][1], distance=round(distance(places[name], near), 1)))
    return name


# Enables: four words of eight bits
for word in range(4):
    root, polarity, inverter = roots[word]
    members = [bit for bit in bits if bit["word"] == word]
    target_pins = {"enable": [pin for bit in members for pin in bit["enable_pins"]],
                   "complement": [pin for bit in members for pin in bit["complement_pins"]]}
    root_net = cells[root][1]["Y"]
    inverter_net = cells[inverter][1]["Y"]
    other = "complement" if polarity == "enable" else "enable"
    near = centroid([bit["flop"] for bit in members])
    # The root drives its inverter, one more inverter and six of its own polarity; the inverter drives seven of the
    # other polarity and a third inverter, which gives the rest of the root's polarity.
    extra_other = take_free_inverter(near, f"word {word} {other}")
    extra_same = take_free_inverter(near, f"word {word} {polarity}")
    same_pins, other_pins = target_pins[polarity], target_pins[other]
    extra_other_net = new_net(f"eco22_word{word}_{other}")
    extra_same_net = new_net(f"eco22_word{word}_{polarity}")
    move(extra_other, "A", root_net, "")
    move(extra_other, "Y", extra_other_net, "")
    move(extra_same, "A", inverter_net, "")
    move(extra_same, "Y", extra_same_net, "")
    for count, (instance, pin) in enumerate(same_pins):
        move(instance, pin, root_net if count < 6 else extra_same_net, "")
    for count, (instance, pin) in enumerate(other_pins):
        move(instance, pin, inverter_net if count < 7 else extra_other_net, "")

# Data: lanes 1 to 7 from check bits 1 to 7
source_point = centroid([CHECK_BIT % lane for lane in range(8)])
spares = sorted((name for name in places if name.startswith("spare_") and name in cells
                 and cells[name][0] in SPARE_SOURCE_KINDS), key=lambda name: distance(places[name], source_point))
spare_queue = list(spares)
for lane in range(8):
    members = [bit for bit in bits if bit["lane"] == lane]
    pins = [pin for bit in members for pin in bit["data_pins"]]
    if lane == 0:
        continue
    check_net = cells[CHECK_BIT % lane][1]["Q"]
    near_source = places[CHECK_BIT % lane]
    spare = min(spare_queue, key=lambda name: distance(places[name], near_source))
    spare_queue.remove(spare)
    taken.append(dict(cell=spare, master=cells[spare][0], kind="spare", use=f"lane {lane} driver",
                      x=places[spare][0], y=places[spare][1], distance=round(distance(places[spare], near_source), 1)))
    lane_net = new_net(f"eco22_lane{lane}")
    move(spare, "A", check_net, "")

    # An inverting driver gets an inverter near the loads, a buffer drives them itself
    if cells[spare][0].startswith("sg13g2_inv"):
        near_loads = centroid([bit["flop"] for bit in members])
        receiver = take_free_inverter(near_loads, f"lane {lane} receiver")
        long_net = new_net(f"eco22_lane{lane}_long")
        move(spare, "Y", long_net, "")
        move(receiver, "A", long_net, "")
        move(receiver, "Y", lane_net, "")
    else:
        move(spare, "X", lane_net, "")
    for instance, pin in pins:
        move(instance, pin, lane_net, "")

# Sweep nets left without loads
# A cell whose output lost every load is unconnected there and its net removed. Cells that then drive only such
# cells are listed as freed too, with their wiring kept, so that no input is left floating.
freed = []
changed = {edit[3] for edit in edits if edit[0] == "move" and edit[3]} | set(new_nets)
for net in sorted(changed):
    if net in new_nets:
        continue
    if not loads[net] and net in driver:
        instance, pin = driver[net]
        edits.append(("unconnect", instance, pin, net))
        edits.append(("destroy", net))
        freed.append(dict(cell=instance, master=cells[instance][0], kind="freed", use="drives nothing",
                          x=places[instance][0], y=places[instance][1], distance=""))
    elif not loads[net] and net not in driver:
        edits.append(("destroy", net))
    elif net not in driver:
        fail(f"net {net} keeps loads but loses its driver")
dead = {row["cell"] for row in freed}
growing = True
while growing:
    growing = False
    for name, (master, pins) in cells.items():
        if name in dead or name.startswith("spare_"):
            continue
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
        if outputs and all(loads[net] and all(load[0] in dead for load in loads[net]) for net in outputs):
            dead.add(name)
            growing = True
            freed.append(dict(cell=name, master=master, kind="freed", use="drives only freed cells",
                              x=places[name][0], y=places[name][1], distance=""))

# Check fanout
for net in sorted(changed):
    count = len(loads[net])
    if count > 8:
        fail(f"net {net} would have {count} loads")

# Sort the touched nets
# A net that gains a pin is routed again whole. A net that only loses pins keeps its wiring, less the branches
# to those pins.
removed = sorted({edit[1] for edit in edits if edit[0] == "destroy"})
route = sorted(net for net in gained | set(new_nets) if net not in removed)
trim = [(net, instance, pin) for net in sorted(lost) if net not in gained and net not in removed
        for instance, pin in lost[net]]
for net, instance, pin in trim:
    if any(load[0] == instance for load in loads[net]) or driver[net][0] == instance:
        fail(f"net {net} keeps another pin of {instance}, so its branch to {pin} cannot be told apart")

# Write the edit list
with open(arguments.edits, "w") as handle:
    for edit in edits:
        handle.write(" ".join(str(field) if field else "-" for field in edit) + "\n")
with open(arguments.table, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["cell", "master", "kind", "use", "x", "y", "distance"])
    writer.writeheader()
    for row in taken + freed:
        writer.writerow(row)
with open(arguments.route, "w") as handle:
    handle.writelines(net + "\n" for net in route)
with open(arguments.trim, "w") as handle:
    handle.writelines(f"{net} {instance} {pin}\n" for net, instance, pin in trim)
with open(arguments.removed, "w") as handle:
    handle.writelines(net + "\n" for net in removed)
moves = sum(1 for edit in edits if edit[0] == "move")
print(f"eco_sic_edits: {moves} pin moves, {len(new_nets)} new nets, "
      f"{sum(1 for row in taken if row['kind'] == 'spare')} spares and "
      f"{sum(1 for row in taken if row['kind'] == 'freed')} freed cells taken, "
      f"{sum(1 for row in freed if row['use'] == 'drives nothing')} freed cells left driving nothing and "
      f"{sum(1 for row in freed if row['use'] != 'drives nothing')} driving only those")
print(f"eco_sic_edits: {len(route)} nets to route, {len(trim)} branches to cut on "
      f"{len({entry[0] for entry in trim})} nets, {len(removed)} nets removed")
