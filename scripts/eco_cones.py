#!/usr/bin/env python3
# Functional patch for a routed design

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
DRIVE = re.compile(r"_\d+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
# Physical cells that load a net but carry no logic
PASSIVE = re.compile(r"^sg13g2_antennanp$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Read cell pins and classes from LEF
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macro["class"]:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro["pins"].pop(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in cells and cells[words[1]] is macro:
                        macro = None
    return cells


# Name the sequential cells of the Liberty files
def read_sequential(paths):
    sequential = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                if cell and re.search(r"clock_gating_integrated_cell", line):
                    sequential.add(cell)
    return sequential


# Read the output functions of the Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if re.search(r"[^\w\s!*+^()]", text) or "IQ" in text:
                        continue
                    body = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)
                    body = re.sub(r"\b1\b", "mask", body)
                    body = body.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = eval(f"lambda values, mask: ({body}) & mask")
                    functions[(cell, pin)].text = text
    return functions


# Tokenize a structural netlist
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    """One flat module: ports, instances and the nets on their pins."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))
        self.index()

    def parse(self, stream):
        position = 0
        modules = 0

        def take():
            nonlocal position
            item = stream[position]
            position += 1
            return item

        def peek():
            return stream[position] if position < len(stream) else ("eof", "")

        def expression():
            kind, value = take()
            if kind == "sym" and value == "{":
                items = []
                while True:
                    items.extend(expression())
                    kind, value = take()
                    if value == "}":
                        return items
                    if value != ",":
                        fail(f"{self.path}: unexpected {value} in a concatenation")
            if kind == "const":
                bits = value.split("'")[1][1:].replace("_", "")
                if value.split("'")[1][0].lower() != "b" or set(bits) - {"0", "1"}:
                    fail(f"{self.path}: unread constant {value}")
                return [f"'{bit}" for bit in bits]
            if kind != "id":
                fail(f"{self.path}: unexpected {value} in a connection")
            if peek() == ("sym", "["):
                take()
                index = take()[1]
                if take()[1] != "]":
                    fail(f"{self.path}: part select on {value} is not read")
                return [f"{value}[{index}]"]
            if value in self.ports and self.ports[value][1] > 1:
                width = self.ports[value][1]
                return [f"{value}[{bit}]" for bit in range(width - 1, -1, -1)]
            return [value]

        while position < len(stream):
            kind, value = take()
            if value == "module":
                modules += 1
                while take()[1] != ";":
                    pass
            elif value == "endmodule":
                continue
            elif value in ("input", "output", "inout", "wire"):
                width = 1
                if peek() == ("sym", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = high - low + 1
                while True:
                    name = take()[1]
                    if value != "wire":
                        self.ports[name] = (value, width)
                    if take()[1] == ";":
                        break
            elif value == "assign":
                fail(f"{self.path}: assign statements are not read")
            elif kind == "id":
                cell = value
                name = take()[1]
                if take()[1] != "(":
                    fail(f"{self.path}: instance {name} is not read")
                pins = {}
                while peek()[1] != ")":
                    if take()[1] != ".":
                        fail(f"{self.path}: positional connection in {name}")
                    pin = take()[1]
                    take()
                    nets = [] if peek()[1] == ")" else expression()
                    take()
                    if cell not in self.cells:
                        fail(f"{self.path}: cell {cell} of {name} is in no LEF")
                    if len(nets) == 1 and pin in self.cells[cell]["pins"]:
                        pins[pin] = nets[0]
                    elif nets:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    if peek()[1] == ",":
                        take()
                take()
                if take()[1] != ";":
                    fail(f"{self.path}: instance {name} does not end")
                self.instances[name] = (cell, pins)
        if modules != 1:
            fail(f"{self.path}: {modules} modules, one flat module expected")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, width) in self.ports.items():
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if net.startswith("'"):
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def direction(self, cell, pin):
        return self.cells[cell]["pins"].get(pin, "INPUT")

    def inputs(self, name):
        cell, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(cell, pin) == "INPUT")


class Design:
    """Random-pattern values of one netlist."""

    def __init__(self, netlist, sequential, functions, width):
        self.netlist = netlist
        self.sequential = sequential
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}
        self.shapes = {}

    def anchor(self, name):
        cell = self.netlist.instances[name][0]
        info = self.netlist.cells[cell]
        return cell in self.sequential or info["class"] in ("BLOCK", "PAD", "RING") or cell.startswith("sg13g2_IOPad")

    # Draw the same patterns for a leaf in both netlists
    # Quarters of the patterns lean to 1 or 0 by different amounts, so that wide decodes are hit too.
    def pattern(self, leaf):
        if leaf in ("'0", "undriven"):
            return 0
        if leaf == "'1":
            return self.mask
        generator = random.Random(leaf)
        quarter = self.width // 4
        words = []
        for combine in (2, -2, 3, 1):
            word = generator.getrandbits(quarter)
            for _ in range(abs(combine) - 1):
                other = generator.getrandbits(quarter)
                word = word & other if combine > 0 else word | other
            words.append(word)
        return sum(word << (quarter * index) for index, word in enumerate(words))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.pattern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell = self.netlist.instances[name][0]
            inputs = self.netlist.inputs(name)
            pending = [source for _, source in inputs if not source.startswith("'") and source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if (cell, pin) not in self.functions:
                fail(f"{self.netlist.path}: no function for {cell}/{pin}")
            arguments = {port: self.pattern(source) if source.startswith("'") else self.memo[source]
                         for port, source in inputs}
            self.memo[current] = self.functions[(cell, pin)](arguments, self.mask)
            stack.pop()
        return self.memo[net]

    def structure(self, net):
        if net in self.shapes:
            return self.shapes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            leaf = current if current.startswith("'") else self.leaf(current)
            if leaf is not None:
                self.shapes[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs(name)
            pending = [source for _, source in inputs if source not in self.shapes]
            if pending:
                stack.extend(pending)
                continue
            cell = self.netlist.instances[name][0]
            parts = [self.shapes[source] for _, source in inputs]
            if TRANSPARENT.match(cell):
                self.shapes[current] = parts[0]
            else:
                text = DRIVE.sub("", cell) + "." + pin + "(" + ",".join(parts) + ")"
                self.shapes[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.shapes[net]

    def leaf(self, net):
        if net.startswith("'"):
            return net
        if net not in self.netlist.driver:
            return "undriven"
        name, pin = self.netlist.driver[net]
        if name == "port":
            return "port:" + pin
        cell = self.netlist.instances[name][0]
        if cell in TIE:
            return "'" + TIE[cell]
        if self.anchor(name):
            return "pin:" + name + "/" + pin
        return None

    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if not self.anchor(name):
                continue
            for pin, net in pins.items():
                if self.netlist.direction(cell, pin) == "INPUT":
                    value = self.value(net) if not net.startswith("'") else self.pattern(net)
                    points[(name, pin)] = (value, self.structure(net))
        return points


# Turn a Liberty function into an SMT-LIB term
def smt_term(text, arguments):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def primary():
        nonlocal position
        item = items[position]
        position += 1
        if item == "!":
            return f"(not {primary()})"
        if item == "(":
            term = disjunction()
            position += 1
            return term
        if item in ("0", "1"):
            return "true" if item == "1" else "false"
        return arguments[item]

    def binary(operator, lower, name):
        nonlocal position
        terms = [lower()]
        while position < len(items) and items[position] == operator:
            position += 1
            terms.append(lower())
        return terms[0] if len(terms) == 1 else f"({name} {' '.join(terms)})"

    def conjunction():
        return binary("*", primary, "and")

    def exclusive():
        return binary("^", conjunction, "xor")

    def disjunction():
        return binary("+", exclusive, "or")

    return disjunction()


# Prove equal endpoints with the SMT solver
# Random patterns miss rare decodes, so every endpoint whose value agrees but whose structure differs goes to
# the solver. Its effort is bounded in steps, not seconds, so that the answers repeat on any machine. An
# endpoint that it can't settle within the bound agreed on every random pattern, which in practice is wide
# arithmetic, and is kept as released. This is no proof: the equivalence checks of the final netlist with
# the patched RTL must prove it.
def prove(points, old, new, work, resource_limit, jobs):
    leaves = {}
    lines = ["(set-option :rlimit %d)" % resource_limit]
    names = {}

    def define(design, tag, net):
        key = (tag, net)
        if key in names:
            return names[key]
        order = []
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in names:
                stack.pop()
                continue
            if current.startswith("'") or design.leaf(current) is not None:
                leaf = current if current.startswith("'") else design.leaf(current)
                if leaf in ("'0", "undriven"):
                    names[(tag, current)] = "false"
                elif leaf == "'1":
                    names[(tag, current)] = "true"
                else:
                    if leaf not in leaves:
                        leaves[leaf] = f"l{len(leaves)}"
                        lines.append(f"(declare-const {leaves[leaf]} Bool)")
                    names[(tag, current)] = leaves[leaf]
                stack.pop()
                continue
            name, pin = design.netlist.driver[current]
            inputs = design.netlist.inputs(name)
            pending = [source for _, source in inputs if (tag, source) not in names]
            if pending:
                stack.extend(pending)
                continue
            cell = design.netlist.instances[name][0]
            term = smt_term(design.functions[(cell, pin)].text, {port: names[(tag, source)] for port, source in inputs})
            symbol = f"{tag}{len(names)}"
            lines.append(f"(define-fun {symbol} () Bool {term})")
            names[(tag, current)] = symbol
            stack.pop()
        return names[key]

    for name, pin in points:
        first = define(old, "o", old.netlist.instances[name][1][pin])
        second = define(new, "n", new.netlist.instances[name][1][pin])
        lines.append(f"(push 1)(assert (distinct {first} {second}))(check-sat)(pop 1)")
    # Split the queries over parallel solver runs
    header = [line for line in lines if not line.startswith("(push")]
    queries = [line for line in lines if line.startswith("(push")]
    runs = []
    for part in range(jobs):
        path = f"{work}/prove_{part}.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(header + queries[part::jobs]) + "\n")
        runs.append(subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True))
    answers = [None] * len(points)
    for part, run in enumerate(runs):
        output, errors = run.communicate()
        words = output.split()
        if len(words) != len(queries[part::jobs]) or set(words) - {"sat", "unsat", "unknown"}:
            fail(f"solver run {part} gave {len(words)} answers for {len(queries[part::jobs])} endpoints: {errors.strip()[:200]}")
        answers[part::jobs] = words
    return {point: answer for point, answer in zip(points, answers)}


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--resource-limit", type=int, default=5000000, help="solver steps for each endpoint")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the solver's input")
    parser.add_argument("--edits", required=True, help="Tcl list of edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    arguments = parser.parse_args()

    # Read the three netlists
    cells = read_lefs(arguments.lef)
    sequential = read_sequential(arguments.lib)
    print(f"eco_cones: {len(cells)} cells in LEF, {len(sequential)} sequential in Liberty")
    functions = read_functions(arguments.lib)
    old = Design(Netlist(arguments.old, cells), sequential, functions, arguments.patterns)
    new = Design(Netlist(arguments.new, cells), sequential, functions, arguments.patterns)
    layout = Netlist(arguments.layout, cells)
    print(f"eco_cones: {len(old.netlist.instances)} old, {len(new.netlist.instances)} new, "
          f"{len(layout.instances)} layout instances")

    # Compare the anchors of both netlists
    old_anchors = {name for name in old.netlist.instances if old.anchor(name)}
    new_anchors = {name for name in new.netlist.instances if new.anchor(name)}
    if old_anchors != new_anchors:
        added = sorted(new_anchors - old_anchors)
        removed = sorted(old_anchors - new_anchors)
        fail(f"registers, memories or pads differ: added {added[:10]}, removed {removed[:10]}")
    missing = sorted(name for name in new_anchors if name not in layout.instances)
    if missing:
        fail(f"{len(missing)} registers, memories or pads are not in the layout, first {missing[:5]}")

    # Find the changed endpoints
    # Registers, memories and pads bound the cones, and their input pins are the endpoints. Random patterns
    # show most changes, and the solver decides the endpoints whose structure differs although their values
    # agree. Buffers are looked through and drive strengths ignored, so a cone that was only sized differently
    # needs no proof.
    old_points = old.endpoints()
    new_points = new.endpoints()
    differ = sorted(point for point, (value, _) in new_points.items() if old_points[point][0] != value)
    unproved = sorted(point for point, (value, shape) in new_points.items()
                      if old_points[point][0] == value and old_points[point][1] != shape)
    print(f"eco_cones: {len(new_points)} endpoints, {len(differ)} differ on random patterns, "
          f"{len(unproved)} agree with another structure")
    answers = prove(unproved, old, new, arguments.work, arguments.resource_limit, arguments.jobs) if unproved else {}
    settled = defaultdict(int)
    for answer in answers.values():
        settled[answer] += 1
    print(f"eco_cones: solver answers {dict(settled)}")
    changed = sorted(differ + [point for point, answer in answers.items() if answer == "sat"])
    for point, answer in sorted(answers.items()):
        if answer == "unknown":
            print(f"eco_cones: undecided, kept as released: {point[0]}/{point[1]}")
    print(f"eco_cones: {len(changed)} endpoints changed")
    for name, pin in changed:
        print(f"eco_cones: changed {name}/{pin}")

    # Collect the new cones
    cone = set()
    stack = [new.netlist.instances[name][1][pin] for name, pin in changed]
    leaves = set()
    while stack:
        net = stack.pop()
        if net.startswith("'"):
            leaves.add(net)
            continue
        if new.leaf(net) is not None:
            leaves.add(net)
            continue
        name = new.netlist.driver[net][0]
        if name in cone:
            continue
        cone.add(name)
        stack.extend(source for _, source in new.netlist.inputs(name))
    print(f"eco_cones: {len(cone)} gates in the new cones, {len(leaves)} leaf nets")

    # Join leaves to layout nets
    edits = []
    net_map = {}
    created_nets = []
    ties = {}

    def new_net():
        name = f"{arguments.prefix}_n{len(created_nets)}"
        created_nets.append(name)
        edits.append(["net", name])
        return name

    def layout_net(net):
        if net in net_map:
            return net_map[net]
        leaf = new.leaf(net) if not net.startswith("'") else net
        if leaf is None:
            mapped = new_net()
        elif leaf.startswith("'") or leaf == "undriven":
            value = "0" if leaf == "undriven" else leaf[1]
            if value not in ties:
                tie = f"{arguments.prefix}_tie{value}"
                ties[value] = new_net()
                edits.append(["cell", tie, "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"])
                edits.append(["connect", tie, "L_HI" if value == "1" else "L_LO", ties[value]])
            mapped = ties[value]
        elif leaf.startswith("port:"):
            mapped = odb_name(leaf[5:])
            if leaf[5:] not in layout.ports and leaf[5:].split("[")[0] not in layout.ports:
                fail(f"port {leaf[5:]} is not in the layout")
        elif leaf.startswith("pin:"):
            name, pin = leaf[4:].rsplit("/", 1)
            found = layout.instances[name][1].get(pin)
            if found is None:
                found = new_net()
                edits.append(["connect", odb_name(name), pin, found])
                layout.instances[name][1][pin] = found
                mapped = found
            else:
                mapped = odb_name(found)
        else:
            mapped = new_net()
        net_map[net] = mapped
        return mapped

    # Create the cone's gates
    added = []
    for number, name in enumerate(sorted(cone)):
        cell, pins = new.netlist.instances[name]
        gate = f"{arguments.prefix}_g{number}"
        added.append((gate, cell))
        edits.append(["cell", gate, cell])
        for pin, net in sorted(pins.items()):
            edits.append(["connect", gate, pin, layout_net(net)])

    # Move the endpoints to the new logic
    loads = defaultdict(int)
    for net, pins in layout.loads.items():
        loads[net] = sum(1 for name, _ in pins if name == "port" or not PASSIVE.match(layout.instances[name][0]))
    for name, pin in changed:
        net = new.netlist.instances[name][1][pin]
        old_net = layout.instances[name][1].get(pin)
        if old_net is not None and not old_net.startswith("'"):
            loads[old_net] -= 1
        edits.append(["disconnect", odb_name(name), pin])
        edits.append(["connect", odb_name(name), pin, layout_net(net)])

    # Sweep the layout gates that drive nothing
    removed = []
    gone = set()
    queue = [net for name, pin in changed for net in [layout.instances[name][1].get(pin)] if net]
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in layout.driver:
            continue
        name, pin = layout.driver[net]
        if name == "port" or name in gone:
            continue
        cell, pins = layout.instances[name]
        if cell in sequential or cells[cell]["class"] not in ("CORE",) or cell.startswith("sg13g2_IOPad"):
            continue
        outputs = [net for pin, net in pins.items() if layout.direction(cell, pin) == "OUTPUT"]
        if any(loads[output] > 0 for output in outputs):
            continue
        gone.add(name)
        removed.append((name, cell))
        for pin, source in pins.items():
            if layout.direction(cell, pin) == "INPUT" and not source.startswith("'"):
                loads[source] -= 1
                queue.append(source)
        for output in outputs:
            for load, _ in layout.loads[output]:
                if load != "port" and PASSIVE.match(layout.instances[load][0]) and load not in gone:
                    gone.add(load)
                    removed.append((load, layout.instances[load][0]))
    for name, cell in removed:
        edits.append(["remove", odb_name(name)])

    # Write the edits and the summary
    with open(arguments.edits, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py\n")
        handle.write("set eco_edits {\n")
        for edit in edits:
            handle.write("    {" + " ".join("{" + word + "}" for word in edit) + "}\n")
        handle.write("}\n")
    counts_added = defaultdict(int)
    for _, cell in added:
        counts_added[cell] += 1
    counts_removed = defaultdict(int)
    for _, cell in removed:
        counts_removed[cell] += 1
    summary = {
        "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
        "solver_answers": dict(settled),
        "undecided_kept": [f"{name}/{pin}" for (name, pin), answer in sorted(answers.items()) if answer == "unknown"],
        "gates_added": len(added) + len(ties),
        "gates_removed": len(removed),
        "nets_created": len(created_nets),
        "added_by_cell": dict(sorted(counts_added.items())),
        "removed_by_cell": dict(sorted(counts_removed.items())),
        "removed": [name for name, _ in removed],
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_cones: {len(added)} gates and {len(ties)} tie cells added, {len(removed)} layout cells swept, "
          f"{len(created_nets)} nets created")


if __name__ == "__main__":
    main()
