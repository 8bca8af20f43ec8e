#!/usr/bin/env python3
# Power analysis of a sign-off power run
import argparse
import csv
import json
import os
import re
import statistics
import subprocess
from collections import Counter, defaultdict

import numpy

CORE_INSTANCE = "u_core"
UNIT_DEPTH = 2
WIDTHS = (1, 4, 8, 16, 32)
RATES = (0.05, 0.1, 0.25, 0.5, 1.0)
GATE_WIDTHS = (4, 8, 16)
BUFFERED_SINKS = 10
MAX_LEAVES = 16
MAX_DEPTH = 8
KINDS = ("flip-flop clock pins", "rest of flip-flops", "clock tree", "enable multiplexers", "other logic",
         "SRAMs", "pads")


def progress(text):
    print(f"power analysis: {text}", flush=True)


def fail(text):
    raise SystemExit(f"power analysis: FAIL {text}")


def need(path, what):
    if not path or not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    return path


# Liberty reading
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"((?:[^"\\]|\\.)*)"|'
                           r'([A-Za-z0-9_.]+\[\d+:\d+\]|[A-Za-z0-9_.\-+!\[\]\'*&|^$<>=@%~]+)|([(){}:;,])', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}: cannot read Liberty at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(match.group(1))
        elif match.group(2) is not None:
            tokens.append(match.group(2))
        elif match.group(3) is not None:
            tokens.append(match.group(3))
    if position != len(text):
        fail(f"{path}: cannot read the end of the Liberty file")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read(), path)
    index = 0

    def body(group):
        nonlocal index
        while True:
            if index >= len(tokens):
                fail(f"{path}: Liberty group {group.kind} not closed")
            if tokens[index] == "}":
                index += 1
                return
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                # Some kit files leave out the semicolon, so a value is one token
                group.attrs[name] = tokens[index + 1]
                index += 2
                if tokens[index] == ";":
                    index += 1
            elif tokens[index] == "(":
                index += 1
                args = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        args.append(tokens[index])
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    group.attrs.setdefault(name, args)
            else:
                fail(f"{path}: unexpected {tokens[index]!r} after {name} in the Liberty file")

    if len(tokens) < 4 or tokens[1] != "(":
        fail(f"{path}: no library group")
    library = Group(tokens[0], [tokens[2]])
    index = tokens.index("{") + 1
    body(library)
    return library


# Boolean functions of Liberty
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_expression(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text.strip()):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("operator", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def either():
        nonlocal position
        node = exclusive()
        while peek() in (("operator", "+"), ("operator", "|")):
            position += 1
            node = ("or", node, exclusive())
        return node

    def exclusive():
        nonlocal position
        node = both()
        while peek() == ("operator", "^"):
            position += 1
            node = ("xor", node, both())
        return node

    def both():
        nonlocal position
        node = single()
        while True:
            kind, value = peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                position += 1
                node = ("and", node, single())
            elif kind in ("name", "constant") or (kind, value) in (("operator", "("), ("operator", "!")):
                node = ("and", node, single())
            else:
                return node

    def single():
        nonlocal position
        kind, value = peek()
        if (kind, value) == ("operator", "!"):
            position += 1
            node = ("not", single())
        elif (kind, value) == ("operator", "("):
            position += 1
            node = either()
            if peek() != ("operator", ")"):
                fail(f"cannot read the Liberty expression {text!r}")
            position += 1
        elif kind == "name":
            position += 1
            node = ("var", value)
        elif kind == "constant":
            position += 1
            node = ("const", int(value))
        else:
            fail(f"cannot read the Liberty expression {text!r}")
        while peek() == ("operator", "'"):
            position += 1
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        fail(f"cannot read the Liberty expression {text!r}")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for part in tree[1:]:
            variables(part, found)
    return found


def evaluate(tree, values, mask):
    operation = tree[0]
    if operation == "var":
        return values[tree[1]]
    if operation == "const":
        return mask if tree[1] else 0
    if operation == "not":
        return mask & ~evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if operation == "and":
        return left & right
    if operation == "or":
        return left | right
    return left ^ right


def probability(tree, duty):
    # Treat the pins as independent, as the timing engine does
    names = sorted(variables(tree))
    total = 0.0
    for bits in range(1 << len(names)):
        values = {name: (bits >> position) & 1 for position, name in enumerate(names)}
        if evaluate(tree, values, 1):
            chance = 1.0
            for name in names:
                chance *= duty[name] if values[name] else 1.0 - duty[name]
            total += chance
    return total


def expand_pin(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    first, last = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{match.group(1)}[{bit}]" for bit in range(first, last + 1)]


def scalar(group):
    values = group.attrs.get("values")
    if group.args != ["scalar"] or not values or len(values) != 1:
        return None
    return float(values[0].strip('"'))


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.sequential = bool(group.find("ff"))
        self.latch = bool(group.find("latch"))
        self.gate = "clock_gating_integrated_cell" in group.attrs
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.powers = defaultdict(list)
        for bus in group.find("bus"):
            self.directions[bus.args[0]] = bus.attrs.get("direction", "")
            for pin in bus.find("pin"):
                self.read_pin(pin, bus.attrs.get("direction", ""))
        for pin in group.find("pin"):
            self.read_pin(pin, pin.attrs.get("direction", ""))

    def read_pin(self, pin, direction):
        for name in expand_pin(pin.args[0]):
            direction = pin.attrs.get("direction", direction)
            self.directions[name] = direction
            if pin.attrs.get("clock") == "true":
                self.clocks.add(name)
            if direction == "output" and "function" in pin.attrs:
                self.functions[name] = compile_expression(pin.attrs["function"])
            for power in pin.find("internal_power"):
                when = power.attrs.get("when")
                rise = [scalar(table) for table in power.find("rise_power")]
                fall = [scalar(table) for table in power.find("fall_power")]
                self.powers[name].append({"when": compile_expression(when) if when else None,
                                          "when_text": when or "", "related": power.attrs.get("related_pin"),
                                          "rise": rise[0] if rise else None, "fall": fall[0] if fall else None})

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0], "")

    def clock_energy(self, condition):
        for power in self.powers.get("A_CLK", []):
            if re.sub(r"\s+", "", power["when_text"]) == condition:
                return power["rise"]
        fail(f"{self.name} has no A_CLK internal power for {condition}")


def read_libraries(paths):
    cells = {}
    for path in paths:
        need(path, "Liberty file")
        library = parse_liberty(path)
        for group in library.find("cell"):
            cells[group.args[0]] = Cell(group)
    return cells


# Netlist reading
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s+(' + IDENTIFIER + r')\s*\((.*)\)\s*', re.S)
CONNECTION = re.compile(r'\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)\s*(?:,|$)', re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(need(path, "netlist")).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not module or text.count("endmodule") != 1:
        fail(f"{path}: expected one flat module")
    body = text[module.end():text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("wire", "input", "output", "inout"):
            declaration = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not declaration:
                fail(f"{path}: cannot read the declaration {statement[:80]!r}")
            if word != "wire":
                for name in re.findall(IDENTIFIER, declaration.group(3)):
                    if declaration.group(1) is None:
                        ports[plain(name)] = word
                    else:
                        first, last = sorted((int(declaration.group(1)), int(declaration.group(2))))
                        for bit in range(first, last + 1):
                            ports[f"{plain(name)}[{bit}]"] = word
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"{path}: cannot read the statement {statement[:80]!r}")
        connections = {}
        position = 0
        pins = match.group(3)
        for pin in CONNECTION.finditer(pins):
            if pin.start() != position:
                fail(f"{path}: cannot read the connections of {plain(match.group(2))}")
            position = pin.end()
            net = pin.group(2).strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [plain(part) for part in re.findall(IDENTIFIER, net[1:-1])]
                for order, part in enumerate(parts):
                    connections[f"{pin.group(1)}[{len(parts) - 1 - order}]"] = part
            else:
                connections[pin.group(1)] = plain(net)
        if position != len(pins.rstrip()) and pins.strip():
            fail(f"{path}: cannot read the connections of {plain(match.group(2))}")
        instances[plain(match.group(2))] = (match.group(1), connections)
    return instances, ports


# Sign-off results
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = re.compile(r'(foreach \{objects setter\} .*|\s+foreach object \$objects \{|\s+set name .*|'
                           r'\s+if \{\[info exists ::so::activity\(\$name\)\]\} .*|\s*\}\s*)$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(open(need(path, "activity file")), 1):
        line = line.rstrip("\n")
        match = ACTIVITY.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line[:80]!r}")
        elif not ACTIVITY_LOOP.fullmatch(line):
            fail(f"{path}:{number}: cannot read {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_instances(path):
    rows = {}
    lines = open(need(path, "instance power table")).read().split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header {lines[0]!r}")
    if lines[-1] != "":
        fail(f"{path}: the last line is cut off: {lines[-1][:80]!r}")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot read {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
            fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    return rows


# Clock pin power of every flip-flop
def clock_pin_power(args, output):
    table = os.path.join(output, "clock_pins.tsv")
    log = os.path.join(output, "clock_pins.log")
    environment = dict(os.environ, POWER_LIBERTY=" ".join(args.liberty), POWER_LEF=" ".join(args.lef),
                       POWER_DEF=args.def_file, POWER_PARASITICS=args.parasitics, POWER_ACTIVITY=args.activity,
                       POWER_PORTS_SDC=args.ports_sdc or "", POWER_CLOCK_PINS=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_analysis.tcl")
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", script]
    progress(f"running the timing engine for the clock pin power (log in {log})")
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or "clock pin power written" not in text or "Error" in text:
        fail(f"the clock pin run failed (exit {result.returncode}), see {log}")
    return read_clock_pins(table)


def read_clock_pins(path):
    rows = {}
    lines = open(need(path, "clock pin table")).read().split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tclock_pin_w" or lines[-1] != "":
        fail(f"{path}: unexpected header or a cut-off last line")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (float(fields[2]), float(fields[3]))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read {line[:80]!r}")
    return rows


# Connectivity
class Design:
    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        missing = Counter()
        for name, (cell, connections) in instances.items():
            library = cells.get(cell)
            if library is None:
                missing[cell] += 1
                continue
            for pin, net in connections.items():
                direction = library.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
                else:
                    fail(f"pin {pin} of {cell} has no direction in the Liberty files")
        self.unmodelled = missing
        for port, direction in ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("", port))
            else:
                self.loads[port].append(("", port))
        self.roots = {}
        self.fanouts = {}

    def cell(self, name):
        return self.cells.get(self.instances[name][0])

    def function(self, net):
        source = self.driver.get(net)
        if not source or not source[0]:
            return None
        library = self.cell(source[0])
        if library is None or library.sequential or library.latch or library.gate:
            return None
        return library.functions.get(source[1])

    # Follow buffers and inverters back to the net that they copy
    def root(self, net):
        if net in self.roots:
            return self.roots[net]
        inverted = 0
        chain = []
        current = net
        while len(chain) < 64:
            tree = self.function(current)
            if tree is None:
                break
            inputs = self.instances[self.driver[current][0]][1]
            if tree[0] == "var":
                chain.append(self.driver[current][0])
                current = inputs[tree[1]]
            elif tree[0] == "not" and tree[1][0] == "var":
                chain.append(self.driver[current][0])
                current = inputs[tree[1][1]]
                inverted ^= 1
            else:
                break
        self.roots[net] = (current, inverted, chain)
        return self.roots[net]

    # Count the loads of a net through its buffer tree
    def fanout(self, net):
        if net in self.fanouts:
            return self.fanouts[net]
        self.fanouts[net] = 0
        total = 0
        for load, pin in self.loads.get(net, []):
            tree = self.function(self.output(load)) if load else None
            if tree is not None and (tree[0] == "var" or (tree[0] == "not" and tree[1][0] == "var")):
                total += self.fanout(self.output(load))
            else:
                total += 1
        self.fanouts[net] = total
        return total

    def output(self, instance):
        cell, connections = self.instances[instance]
        library = self.cells.get(cell)
        outputs = [net for pin, net in connections.items() if library and library.direction(pin) == "output"]
        return outputs[0] if len(outputs) == 1 else None


def pin_activity(activity, instance, pin):
    return activity.get(f"{instance}.{pin}" if instance else pin)


def net_activity(design, activity, net):
    source = design.driver.get(net)
    if source:
        found = pin_activity(activity, *source)
        if found:
            return found
    for load in design.loads.get(net, []):
        found = pin_activity(activity, *load)
        if found:
            return found
    fail(f"no activity for net {net}")


# Clock network from the clock ports
def clock_network(design, clock_ports):
    cells = set()
    nets = set()
    pending = []
    for port in clock_ports:
        if port not in design.ports:
            fail(f"clock port {port} is not in the netlist")
        pending.append(port)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in design.loads.get(net, []):
            if not instance:
                continue
            cell, connections = design.instances[instance]
            library = design.cells[cell]
            if library.sequential or cell.startswith("RM_"):
                continue
            if library.gate and pin not in library.clocks:
                continue
            if cell.startswith("sg13g2_IOPad") and pin != "pad":
                continue
            cells.add(instance)
            for out_pin, out_net in connections.items():
                if library.direction(out_pin) == "output":
                    pending.append(out_net)
    return cells, nets


# Feedback multiplexers of the flip-flops
def bit_patterns(count):
    total = 1 << count
    mask = (1 << total) - 1
    patterns = []
    for position in range(count):
        block = 1 << position
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        while period < total:
            pattern |= pattern << period
            period *= 2
        patterns.append(pattern & mask)
    return patterns, mask


def feedback(design, flop, depth):
    connections = design.instances[flop][1]
    own = connections.get("Q")
    data = connections.get("D")
    if own is None or data is None:
        return ("none",)
    nodes = {}
    leaves = set()
    chains = defaultdict(set)
    frontier = [(data, None)]
    level = 0
    while frontier:
        following = []
        for net, user in frontier:
            root, _, chain = design.root(net)
            if user is not None:
                chains[(user, root)].update(chain)
            else:
                chains[(None, root)].update(chain)
            if root in nodes or root in leaves:
                continue
            tree = design.function(root)
            if root == own or level >= depth or tree is None:
                leaves.add(root)
                continue
            nodes[root] = tree
            inputs = design.instances[design.driver[root][0]][1]
            following.extend((inputs[name], root) for name in sorted(variables(tree)))
        frontier = following
        level += 1
    if own not in leaves:
        return ("none",)
    if len(leaves) > MAX_LEAVES:
        return ("large",)
    order = [own] + sorted(leaves - {own})
    patterns, mask = bit_patterns(len(order))
    values = dict(zip(order, patterns))

    def value(net):
        root, inverted, _ = design.root(net)
        if root not in values:
            tree = nodes[root]
            inputs = design.instances[design.driver[root][0]][1]
            values[root] = evaluate(tree, {name: value(inputs[name]) for name in variables(tree)}, mask)
        return mask & ~values[root] if inverted else values[root]

    data_value = value(data)
    even = mask & ~patterns[0]
    follows = ~(data_value ^ patterns[0]) & mask
    hold = follows & (follows >> 1) & even
    if not hold:
        return ("load",)

    # Nets that depend on the flip-flop's own output
    depends = {own: True}

    def dependent(root):
        if root not in nodes:
            return root == own
        if root not in depends:
            depends[root] = False
            inputs = design.instances[design.driver[root][0]][1]
            depends[root] = any(dependent(design.root(inputs[name])[0]) for name in variables(nodes[root]))
        return depends[root]

    for root in nodes:
        dependent(root)
    candidates = []
    for root in list(nodes) + order[1:]:
        if depends.get(root):
            continue
        for level_value in (0, 1):
            region = values[root] & even if level_value else ~values[root] & even
            if region:
                candidates.append(((root, level_value), region))
    # Take the widest hold condition, and among equal ones the net with the most loads, which is the shared enable
    count = bin(hold).count("1")
    best = None
    for literal, region in candidates:
        if region & ~hold == 0:
            score = (bin(region).count("1"), design.fanout(literal[0]))
            if best is None or score > best[1]:
                best = ((literal,), score)
    if best is None or best[1][0] < count:
        for first in range(len(candidates)):
            for second in range(first + 1, len(candidates)):
                region = candidates[first][1] & candidates[second][1]
                if region and region & ~hold == 0:
                    score = (bin(region).count("1"),
                             design.fanout(candidates[first][0][0]) + design.fanout(candidates[second][0][0]))
                    if best is None or score > best[1]:
                        best = ((candidates[first][0], candidates[second][0]), score)
    if best is None:
        return ("unresolved",)

    # Cells on the way from the output back to the data pin
    mux_cells = set()
    for root in nodes:
        if depends.get(root):
            mux_cells.add(design.driver[root][0])
    for (user, root), chain in chains.items():
        if depends.get(root) and (user is None or depends.get(user)):
            mux_cells.update(chain)
    return ("hold", tuple(sorted(best[0])), best[1][0] / count, mux_cells)


def find_feedback(design, flop):
    found = ("none",)
    for depth in range(1, MAX_DEPTH + 1):
        result = feedback(design, flop, depth)
        if result[0] == "large":
            break
        found = result
        if result[0] == "hold" and result[2] == 1.0:
            break
    return found


# Unit of each cell
def unit_of_name(name):
    if "." not in name:
        return None
    parts = name.split(".")

    # Cells that the core's own synthesis made sit directly in the core, like flat cells
    if len(parts) == 2 and parts[0] == CORE_INSTANCE and (parts[1].startswith("_") or parts[1].startswith("clockgate$")):
        return None
    if len(parts) <= UNIT_DEPTH:
        return parts[0]
    return ".".join(parts[:UNIT_DEPTH])


def assign_units(design, clock_cells):
    units = {}
    for name, (cell, _) in design.instances.items():
        if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad") or cell == "sg13g2_Corner":
            units[name] = "pads"
        elif name in clock_cells:
            units[name] = "clock tree"
        else:
            units[name] = unit_of_name(name)
    output_nets = {}
    for name, (cell, connections) in design.instances.items():
        library = design.cells.get(cell)
        output_nets[name] = [net for pin, net in connections.items()
                             if library and library.direction(pin) == "output"]

    # Give a flat cell the unit that most of its loads belong to
    for start in [name for name, unit in units.items() if unit is None]:
        stack = [start]
        open_cells = {start}
        while stack:
            name = stack[-1]
            if units[name] is not None:
                stack.pop()
                open_cells.discard(name)
                continue
            waiting = {load for net in output_nets[name] for load, _ in design.loads.get(net, [])
                       if load and units.get(load) is None and load not in open_cells}
            if waiting:
                stack.extend(sorted(waiting))
                open_cells.update(waiting)
                continue
            # Leave out the enables and selects of clock cells, which count with the unit that drives them
            votes = Counter()
            for net in output_nets[name]:
                for load, _ in design.loads.get(net, []):
                    if load not in clock_cells:
                        votes[units.get(load) if load else "pads"] += 1
            votes.pop(None, None)
            units[name] = max(sorted(votes), key=votes.get) if votes else "unloaded"
            stack.pop()
            open_cells.discard(name)

    # Give cells that drive nothing the unit of their inputs
    for name, unit in units.items():
        if unit == "unloaded":
            votes = Counter()
            for pin, net in design.instances[name][1].items():
                source = design.driver.get(net)
                if source and source[0] and units.get(source[0]) not in (None, "unloaded"):
                    votes[units[source[0]]] += 1
            units[name] = max(sorted(votes), key=votes.get) if votes else "unloaded"
    return units


def register_name(flop):
    name = flop.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


# Tables
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return f"{100 * value:.1f}%"


def write_table(output, name, header, rows):
    with open(os.path.join(output, f"{name}.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if position else str(cell).ljust(width)
                               for position, (cell, width) in enumerate(zip(row, widths))))
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power run by unit and kind, and size the levers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off run")
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--ports-sdc", default="")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--liberty", action="append", default=[], help="a Liberty file that sign-off read")
    parser.add_argument("--kit-sram", action="append", default=[], help="the kit's SRAM Liberty at the same corner")
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--clock-pins", default="", help="a clock pin table from an earlier run")
    parser.add_argument("--idle-unit", action="append", default=[], help="a unit to gate as a whole")
    parser.add_argument("--held-output", action="append", default=[], help="an output held at 0 in operation")
    parser.add_argument("--goal", type=float, required=True, help="power goal in mW")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path, what in [(args.def_file, "DEF"), (args.parasitics, "parasitics"), (args.report, "sign-off report")]:
        need(path, what)
    for path in args.lef:
        need(path, "LEF")
    if args.ports_sdc:
        need(args.ports_sdc, "port constraints")
    if not args.clock_port:
        fail("no clock port given")
    os.makedirs(args.output, exist_ok=True)
    frequency = 1e9 / args.period
    edges = 2 * frequency

    # Read the inputs
    progress("reading the Liberty files")
    cells = read_libraries(args.liberty)
    kit_cells = read_libraries(args.kit_sram)
    progress("reading the netlist")
    instances, ports = read_netlist(args.netlist)
    design = Design(instances, ports, cells)
    if any(not cell.startswith("bondpad") for cell in design.unmodelled):
        fail(f"cells without a Liberty view: {dict(design.unmodelled)}")
    if design.unmodelled:
        progress(f"cells without a Liberty view, taken as wire: {dict(design.unmodelled)}")
    progress("reading the activity and the instance power")
    activity = read_activity(args.activity)
    power = read_instances(args.instances)
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{args.report}: no figure {key}")
    signoff_total = figures["power_mw"] * 1e-3
    window_cycles = figures["workload_ns"] / args.period

    # Check the instance table against the netlist and the sign-off total
    total = sum(row["total"] for row in power.values())
    progress(f"instance table: {len(power)} cells, {total * 1e3:.3f} mW against {signoff_total * 1e3:.3f} mW "
             f"in the sign-off report")
    if abs(total - signoff_total) > 1e-3 * signoff_total:
        fail(f"the instance table adds up to {total * 1e3:.3f} mW, not the sign-off total "
             f"{signoff_total * 1e3:.3f} mW within 0.1%")
    absent = [name for name in instances if name not in power]
    if absent:
        fail(f"{len(absent)} netlist cells have no power row, such as {absent[0]}")
    physical = {name for name in power if name not in instances}
    physical_cells = Counter(power[name]["cell"] for name in physical)
    if any(not re.match(r"sg13g2_(fill|decap|antenna|Filler|Corner)|bondpad", cell) for cell in physical_cells):
        fail(f"power rows without a netlist cell that are not fill, antenna, corner or bond pad cells: "
             f"{physical_cells}")

    # Clock pin power of the flip-flops
    flops = sorted(name for name, (cell, _) in instances.items() if cells.get(cell) and cells[cell].sequential)
    clock_pins = read_clock_pins(args.clock_pins) if args.clock_pins else clock_pin_power(args, args.output)
    if set(clock_pins) != set(flops):
        fail(f"the clock pin run found {len(clock_pins)} flip-flops, the netlist {len(flops)}")
    worst = max(abs(clock_pins[flop][0] - power[flop]["internal"]) / max(power[flop]["internal"], 1e-12)
                for flop in flops)
    if worst > 1e-3:
        fail(f"the clock pin run differs from sign-off's internal power of a flip-flop by {100 * worst:.2f}%")
    progress(f"clock pin run matches sign-off's flip-flop internal power (worst difference {100 * worst:.4f}%)")

    # Clock network
    clock_cells, clock_nets = clock_network(design, args.clock_port)
    progress(f"clock network: {len(clock_cells)} cells on {len(clock_nets)} nets")

    # Feedback multiplexers and banks
    progress(f"looking for feedback multiplexers of {len(flops)} flip-flops")
    feedbacks = {flop: find_feedback(design, flop) for flop in flops}
    outcome = Counter(result[0] for result in feedbacks.values())
    progress(f"feedback: {dict(outcome)}")
    partial = sum(result[0] == "hold" and result[2] < 1.0 for result in feedbacks.values())
    progress(f"{partial} hold conditions cover only part of the values for which their flip-flop holds")
    named = [flop for flop in flops if "_DFFE_" in flop]
    progress(f"{sum(feedbacks[flop][0] == 'hold' for flop in named)} of the {len(named)} flip-flops that synthesis "
             f"named as enable registers have a hold condition")
    mux_owner = {}
    for flop in flops:
        result = feedbacks[flop]
        if result[0] == "hold":
            for cell in result[3]:
                if cell not in clock_cells:
                    mux_owner.setdefault(cell, flop)

    # Kind of each cell
    kind = {}
    for name, row in power.items():
        cell = row["cell"]
        if cell.startswith("RM_"):
            kind[name] = "SRAMs"
        elif cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad") or cell == "sg13g2_Corner":
            kind[name] = "pads"
        elif name in clock_pins:
            kind[name] = "flip-flops"
        elif name in clock_cells:
            kind[name] = "clock tree"
        elif name in mux_owner:
            kind[name] = "enable multiplexers"
        else:
            kind[name] = "other logic"
    units = assign_units(design, clock_cells)
    for name in physical:
        units[name] = "pads" if kind[name] == "pads" else "fill and antenna cells"

    # Split by kind
    parts = ("internal", "switching", "leakage")
    by_kind = {name: dict.fromkeys(parts, 0.0) for name in KINDS}
    by_unit = defaultdict(lambda: dict.fromkeys(parts + ("clock pins", "cells", "flops"), 0.0))
    for name, row in power.items():
        unit = units[name]
        by_unit[unit]["cells"] += 1
        for part in parts:
            by_unit[unit][part] += row[part]
        if kind[name] == "flip-flops":
            pin = clock_pins[name][1]
            by_unit[unit]["clock pins"] += pin
            by_unit[unit]["flops"] += 1
            by_kind["flip-flop clock pins"]["internal"] += pin
            by_kind["rest of flip-flops"]["internal"] += row["internal"] - pin
            by_kind["rest of flip-flops"]["switching"] += row["switching"]
            by_kind["rest of flip-flops"]["leakage"] += row["leakage"]
        else:
            for part in parts:
                by_kind[kind[name]][part] += row[part]
    kind_total = sum(sum(values.values()) for values in by_kind.values())
    unit_total = sum(sum(values[part] for part in parts) for values in by_unit.values())
    for label, value in (("kind", kind_total), ("unit", unit_total)):
        if abs(value - signoff_total) > 1e-3 * signoff_total:
            fail(f"the {label} table adds up to {value * 1e3:.3f} mW, not {signoff_total * 1e3:.3f} mW")
    rst = []

    header = ["Kind", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]
    rows = [[name] + [milliwatts(values[part]) for part in parts] +
            [milliwatts(sum(values.values())), percent(sum(values.values()) / kind_total)]
            for name, values in by_kind.items()]
    rows.append(["total"] + [milliwatts(sum(values[part] for values in by_kind.values())) for part in parts] +
                [milliwatts(kind_total), "100.0%"])
    print_table("Power by kind", header, rows)
    rst += ["Power by kind", "-------------", ""] + write_table(args.output, "kinds", header, rows)

    header = ["Unit", "Cells", "Flip-flops", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
              "Flip-flop clock pins (mW)"]
    ordered = sorted(by_unit.items(), key=lambda item: -sum(item[1][part] for part in parts))
    rows = [[unit, f"{values['cells']:.0f}", f"{values['flops']:.0f}"] +
            [milliwatts(values[part]) for part in parts] +
            [milliwatts(sum(values[part] for part in parts)), milliwatts(values["clock pins"])]
            for unit, values in ordered]
    rows.append(["total", f"{len(power)}", f"{len(flops)}"] +
                [milliwatts(sum(values[part] for values in by_unit.values())) for part in parts] +
                [milliwatts(unit_total), milliwatts(sum(values["clock pins"] for values in by_unit.values()))])
    print_table("Power by unit", header, rows)
    rst += ["Power by unit", "-------------", ""] + write_table(args.output, "units", header, rows)

    # Clock pin power read the way the engine adds the unconditional group
    single_group = {}
    for flop in flops:
        library = cells[instances[flop][0]]
        duties = {}
        for pin in library.directions:
            found = pin_activity(activity, flop, pin)
            duties[pin] = found[1] if found else 0.0
        conditions = sum(probability(power_group["when"], duties) for pin in library.clocks
                         for power_group in library.powers[pin] if power_group["when"] is not None)
        single_group[flop] = clock_pins[flop][1] / (1.0 + conditions)
    engine_pins = {flop: clock_pins[flop][1] for flop in flops}
    progress(f"flip-flop clock pins: {sum(engine_pins.values()) * 1e3:.3f} mW, of which about "
             f"{sum(single_group.values()) * 1e3:.3f} mW from the clock pins' unconditional groups")

    # Register banks
    clock_share = {}
    for net in clock_nets:
        source = design.driver.get(net)
        sinks = [load for load in design.loads.get(net, []) if load[0]]
        if source and source[0] and sinks:
            share = power[source[0]]["switching"] / len(sinks)
            for load, pin in sinks:
                clock_share[(load, pin)] = share
    banks = defaultdict(list)
    flop_rate = {}
    flop_clock = {}
    for flop in flops:
        library = cells[instances[flop][0]]
        clock_pin = sorted(library.clocks)[0]
        found = pin_activity(activity, flop, clock_pin)
        if not found:
            fail(f"no activity on the clock pin of {flop}")
        running = min(1.0, found[0] / edges)
        flop_clock[flop] = running
        result = feedbacks[flop]
        if result[0] == "hold":
            held = 1.0
            for net, level in result[1]:
                duty = net_activity(design, activity, net)[1]
                held *= duty if level else 1.0 - duty
            flop_rate[flop] = min(1.0 - held, running)
            banks[result[1]].append(flop)
        else:
            flop_rate[flop] = running
            banks[("every cycle", result[0], flop)].append(flop)
    mux_power = defaultdict(float)
    for cell, flop in mux_owner.items():
        mux_power[flop] += power[cell]["total"]

    bank_rows = []
    for key, members in banks.items():
        unit_names = sorted({units[flop] for flop in members})
        registers = sorted({register_name(flop) for flop in members})
        if key[0] == "every cycle":
            select = {"none": "no feedback found", "load": "feedback without hold",
                      "unresolved": "feedback, hold not resolved", "large": "cone too large"}.get(key[1], key[1])
        else:
            select = " and ".join(f"{net} = {level}" for net, level in key)
        rate = statistics.fmean(flop_rate[flop] for flop in members)
        running = statistics.fmean(flop_clock[flop] for flop in members)
        pins = sum(clock_pins[flop][1] for flop in members)
        bank_rows.append({"key": key, "members": members, "unit": ",".join(unit_names), "registers": registers,
                          "select": select, "width": len(members), "rate": rate, "running": running,
                          "clock pins": pins, "mux": sum(mux_power[flop] for flop in members),
                          "gated": key[0] != "every cycle"})
    bank_rows.sort(key=lambda row: (-row["gated"], -row["width"] * (1 - row["rate"]), row["select"]))

    header = ["Unit", "Registers", "Hold when", "Width", "Load rate", "Clock running", "Clock pins (mW)",
              "Multiplexer (mW)"]
    rows = []
    for row in bank_rows:
        if not row["gated"]:
            continue
        names = ", ".join(name.split(".")[-1] for name in row["registers"][:3])
        if len(row["registers"]) > 3:
            names += f" and {len(row['registers']) - 3} more"
        rows.append([row["unit"], names, row["select"], row["width"], f"{row['rate']:.3f}", f"{row['running']:.3f}",
                     milliwatts(row["clock pins"]), milliwatts(row["mux"])])
    write_table(args.output, "banks", header, rows)
    rows.sort(key=lambda row: -float(row[6]) * (1 - min(1.0, float(row[4]) / max(float(row[5]), 1e-9))))
    top = rows[:25]
    title = f"The 25 banks with the most clock pin power held idle ({len(rows)} banks in banks.csv)"
    print_table(title, header, top)
    rst += [title, "-" * len(title), ""]
    rst += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + top:
        rst.append(f"   * - {row[0]}")
        rst.extend(f"     - {cell}" for cell in row[1:])
    rst.append("")

    # Count the flip-flops whose clock runs, since a closed unit gate already stops the others
    header = ["Flip-flops with a running clock"] + [f"load rate <= {rate:g}" for rate in RATES]
    rows = []
    for width in WIDTHS:
        row = [f"in banks of >= {width} bits"]
        for rate in RATES:
            row.append(sum(bank["width"] for bank in bank_rows if bank["gated"] and bank["width"] >= width
                           and bank["running"] > 0 and bank["rate"] <= rate + 1e-12))
        rows.append(row)
    ungated = Counter()
    ungated_pins = Counter()
    for bank in bank_rows:
        if bank["running"] <= 0:
            ungated["clock stopped by a unit gate through the window"] += bank["width"]
        elif not bank["gated"]:
            ungated[bank["select"]] += bank["width"]
            ungated_pins[bank["select"]] += bank["clock pins"]
    for reason, count in sorted(ungated.items()):
        pins = f", {milliwatts(ungated_pins[reason])} mW of clock pins" if ungated_pins[reason] else ""
        rows.append([f"not in a bank: {reason}{pins}", count] + [""] * (len(RATES) - 1))
    print_table("Flip-flops by bank width and load rate", header, rows)
    rst += ["Bank summary", "------------", ""] + write_table(args.output, "bank_summary", header, rows)

    # SRAM accesses in the window
    sram_rows = []
    compared = {}
    detail = None
    for name in sorted(name for name, row in power.items() if row["cell"].startswith("RM_")):
        cell = power[name]["cell"]
        library = cells.get(cell)
        if library is None:
            fail(f"no Liberty view that sign-off read for {cell}")
        kit = kit_cells.get(cell)
        if kit is None:
            fail(f"no kit Liberty for {cell}")
        if cell not in compared:
            differences = [pin for pin in set(kit.powers) | set(library.powers)
                           if [(group["when_text"], group["related"], group["rise"], group["fall"])
                               for group in kit.powers.get(pin, [])] !=
                           [(group["when_text"], group["related"], group["rise"], group["fall"])
                            for group in library.powers.get(pin, [])]]
            compared[cell] = differences
            progress(f"{cell}: internal power groups of sign-off's Liberty and the kit's "
                     + ("are equal" if not differences else f"differ on {', '.join(sorted(differences)[:5])}"))
        duty = {}
        density = {}
        for pin in library.directions:
            found = pin_activity(activity, name, pin)
            density[pin], duty[pin] = found if found else (0.0, 0.0)
        clock_edges = density["A_CLK"] / 2
        enable = duty["A_MEN"]
        writes = min(duty["A_WEN"], enable)
        reads = enable - writes
        wrapper = name.rsplit(".", 1)[0]
        tracked = [value for key, value in activity.items()
                   if key.startswith(f"{wrapper}.read_pending") and key.endswith(".Q")]
        tracked_reads = tracked[0][1] if tracked else None
        if enable > clock_edges / frequency + 1e-3:
            fail(f"{name}: chip enable is active in more cycles than its clock runs")
        energies = {}
        for label, group in (("read", "A_MEN&!A_WEN&A_REN"), ("write", "A_MEN&A_WEN&!A_REN")):
            energies[label] = (kit.clock_energy(group), library.clock_energy(group))
        access_power = (reads * energies["read"][0] + writes * energies["write"][0]) * 1e-12 * frequency

        # Recompute the engine's figure from the Liberty groups
        by_pin = defaultdict(float)
        for pin, groups in library.powers.items():
            if library.direction(pin) != "input":
                continue
            for group in groups:
                if group["rise"] is None or group["fall"] is None:
                    fail(f"{cell}: a table that is not scalar on {pin}")
                chance = probability(group["when"], duty) if group["when"] is not None else 1.0
                by_pin[pin] += (group["rise"] + group["fall"]) / 2 * 1e-12 * chance * density[pin]
        engine = sum(by_pin.values())
        reported = power[name]["internal"]
        if abs(engine - reported) > 1e-3 * max(reported, 1e-9) and abs(engine - reported) > 1e-9:
            fail(f"{name}: the Liberty groups give {engine * 1e3:.4f} mW, sign-off {reported * 1e3:.4f} mW")

        # The clock pin's groups again, with the chip enable taken per clock edge and the write and read enables
        # taken as the complements that they are
        running = clock_edges / frequency
        per_edge = dict(duty, A_MEN=min(1.0, enable / running) if running else 0.0)
        clock_only = 0.0
        clock_per_edge = 0.0
        clock_joint = 0.0
        for group in library.powers["A_CLK"]:
            energy = (group["rise"] + group["fall"]) / 2 * 1e-12 * density["A_CLK"]
            clock_only += energy * probability(group["when"], duty)
            clock_per_edge += energy * probability(group["when"], per_edge)
            condition = re.sub(r"\s+", "", group["when_text"])
            if condition == "A_MEN&!A_WEN&A_REN":
                chance = reads / running if running else 0.0
            elif condition == "A_MEN&A_WEN&!A_REN":
                chance = writes / running if running else 0.0
            elif condition.startswith("A_MEN"):
                chance = 0.0
            else:
                chance = probability(group["when"], dict(duty, A_MEN=0.0))
                chance *= 1.0 - per_edge["A_MEN"]
            clock_joint += energy * chance
        sram_rows.append({"name": name, "cell": cell, "edges": clock_edges, "enable": enable, "reads": reads,
                          "writes": writes, "tracked": tracked_reads, "energies": energies, "access": access_power,
                          "reported": reported, "engine": engine, "clock": clock_only, "per_edge": clock_per_edge,
                          "joint": clock_joint, "pins": dict(by_pin), "total": power[name]["total"]})
        if detail is None or name.endswith("msg_ram0.u_macro"):
            detail = sram_rows[-1]
            detail["groups"] = [(group["when_text"], group["rise"], probability(group["when"], duty))
                                for group in library.powers["A_CLK"]]
            detail["duty"] = duty
            detail["density"] = density

    header = ["SRAM", "Clock running", "Reads", "Writes", "Reads (wrapper register)", "Read, write energy (pJ)",
              "Access power (mW)", "Sign-off internal (mW)", "Recomputed (mW)", "Clock pin (mW)",
              "Per edge (mW)", "Per edge, exclusive enables (mW)", "Sign-off total (mW)"]
    rows = []
    for row in sram_rows:
        energy = row["energies"]
        same = energy["read"][0] == energy["read"][1] and energy["write"][0] == energy["write"][1]
        energy_text = f"{energy['read'][0]:.2f}, {energy['write'][0]:.2f}" + ("" if same else
                      f" (sign-off {energy['read'][1]:.2f}, {energy['write'][1]:.2f})")
        rows.append([row["name"].replace(".u_macro", "").replace("u_core.", ""), f"{row['edges'] / frequency:.3f}",
                     f"{row['reads'] * window_cycles:,.0f}", f"{row['writes'] * window_cycles:,.0f}",
                     f"{row['tracked'] * window_cycles:,.0f}" if row["tracked"] is not None else "none",
                     energy_text, milliwatts(row["access"]), milliwatts(row["reported"]), milliwatts(row["engine"]),
                     milliwatts(row["clock"]), milliwatts(row["per_edge"]), milliwatts(row["joint"]),
                     milliwatts(row["total"])])
    sums = {key: sum(row[key] for row in sram_rows) for key in ("access", "reported", "engine", "clock",
                                                                 "per_edge", "joint", "total")}
    rows.append(["total", "", f"{sum(row['reads'] for row in sram_rows) * window_cycles:,.0f}",
                 f"{sum(row['writes'] for row in sram_rows) * window_cycles:,.0f}", "", "",
                 milliwatts(sums["access"]), milliwatts(sums["reported"]), milliwatts(sums["engine"]),
                 milliwatts(sums["clock"]), milliwatts(sums["per_edge"]), milliwatts(sums["joint"]),
                 milliwatts(sums["total"])])
    print_table(f"SRAM accesses in the window ({window_cycles:,.0f} cycles)", header, rows)
    rst += ["SRAM accesses", "-------------", ""] + write_table(args.output, "srams", header, rows)

    header = ["A_CLK condition", "Energy (pJ)", "Chance under independent duties", "Power (mW)"]
    rows = []
    for condition, energy, chance in detail["groups"]:
        rows.append([condition, f"{energy:.4f}", f"{chance:.5f}",
                     f"{energy * 1e-12 * chance * detail['density']['A_CLK'] / 2 * 1e3:.5f}"])
    others = detail["engine"] - detail["clock"]
    rows.append(["other pins (address, data, enables)", "", "", f"{others * 1e3:.5f}"])
    rows.append(["total", "", "", f"{detail['engine'] * 1e3:.5f}"])
    title = (f"{detail['name']}: clock {detail['density']['A_CLK']:.4g} transitions/s, A_MEN duty "
             f"{detail['duty']['A_MEN']:.4f}, A_WEN {detail['duty']['A_WEN']:.4f}, A_REN {detail['duty']['A_REN']:.4f}; "
             f"sign-off {detail['reported'] * 1e3:.5f} mW")
    print_table(title, header, rows)
    rst += ["SRAM check", "----------", "", title, ""] + write_table(args.output, "sram_check", header, rows)
    progress(f"SRAM power by accesses {sums['access'] * 1e3:.3f} mW against {sums['reported'] * 1e3:.3f} mW "
             f"reported (recomputed from the Liberty groups: {sums['engine'] * 1e3:.3f} mW)")

    # Levers
    gates = [name for name in instances if cells.get(instances[name][0]) and cells[instances[name][0]].gate]
    samples = []
    for gate in gates:
        library = cells[instances[gate][0]]
        clock = pin_activity(activity, gate, "CLK")
        gated = pin_activity(activity, gate, "GCLK")
        enable = pin_activity(activity, gate, "GATE")
        if clock and gated and enable:
            samples.append((clock[0], gated[0], enable[0], power[gate]["internal"]))
    if len(samples) < 3:
        fail("too few clock gates with activity to size a new gate")
    # Fit the gate's internal power to its clock, gated clock and enable transitions
    matrix = numpy.array([[sample[0], sample[1], sample[2]] for sample in samples])
    target = numpy.array([sample[3] for sample in samples])
    coefficients, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = max(abs(matrix @ coefficients - target) / target)
    progress(f"clock gate model from {len(samples)} gates: {coefficients[0] * 1e15:.2f} fJ per clock transition, "
             f"{coefficients[1] * 1e15:.2f} per gated transition, {coefficients[2] * 1e15:.2f} per enable "
             f"transition, worst misfit {100 * residual:.0f}%")
    buffers = [power[name]["internal"] / pin_activity(activity, name, "X")[0] for name in clock_cells
               if instances[name][0].startswith("sg13g2_buf") and pin_activity(activity, name, "X")
               and pin_activity(activity, name, "X")[0] > 0]
    buffer_energy = statistics.median(buffers) if buffers else 0.0

    def bank_saving(bank, pins):
        members = bank["members"]
        saving = 0.0
        leaf = 0.0
        for flop in members:
            running = flop_clock[flop]
            if running <= 0:
                continue
            kept = min(1.0, flop_rate[flop] / running)
            saving += pins[flop] * (1 - kept)
            library = cells[instances[flop][0]]
            leaf += clock_share.get((flop, sorted(library.clocks)[0]), 0.0) * (1 - kept)
        enable_density = 0.0
        for net, _ in bank["key"]:
            enable_density += net_activity(design, activity, net)[0]
        running = bank["running"]
        cost = coefficients[0] * edges * running + coefficients[1] * edges * bank["rate"] + \
            coefficients[2] * enable_density
        cost += statistics.fmean(clock_share.get((flop, sorted(cells[instances[flop][0]].clocks)[0]), 0.0)
                                 for flop in members)
        if bank["width"] <= BUFFERED_SINKS:
            cost += buffer_energy * edges * bank["rate"]
        return saving, leaf, bank["mux"], cost

    def levers(pins):
        found = {}
        for width in GATE_WIDTHS:
            chosen = []
            totals = [0.0, 0.0, 0.0, 0.0]
            for bank in bank_rows:
                if not bank["gated"] or bank["width"] < width or bank["running"] <= 0:
                    continue
                parts_saved = bank_saving(bank, pins)
                if parts_saved[0] + parts_saved[1] + parts_saved[2] - parts_saved[3] <= 0:
                    continue
                chosen.append(bank)
                totals = [total_part + part for total_part, part in zip(totals, parts_saved)]
            taken = {flop for bank in chosen for flop in bank["members"]}
            found[("banks", width)] = (len(chosen), len(taken), *totals)

            # Gate each unit that idles through the window, over the flip-flops that no bank gate takes
            counted = 0
            idle = [0.0, 0.0, 0.0, 0.0]
            for unit in args.idle_unit:
                members = [flop for flop in flops if units[flop] == unit and flop not in taken]
                if not members:
                    fail(f"idle unit {unit} has no flip-flops left")
                changes = max(pin_activity(activity, flop, "Q")[0] if pin_activity(activity, flop, "Q") else 0.0
                              for flop in members) / frequency
                for flop in members:
                    running = flop_clock[flop]
                    if running <= 0:
                        continue
                    kept = min(1.0, changes / running)
                    idle[0] += pins[flop] * (1 - kept)
                    clock_pin = sorted(cells[instances[flop][0]].clocks)[0]
                    idle[1] += clock_share.get((flop, clock_pin), 0.0) * (1 - kept)
                idle[3] += coefficients[0] * edges + coefficients[1] * edges * changes
                counted += len(members)
            found[("idle", width)] = (len(args.idle_unit), counted, *idle)
        return found

    def saved(entry):
        return entry[2] + entry[3] + entry[4] - entry[5]

    engine = levers(engine_pins)
    single = levers(single_group)
    header = ["Lever", "Banks or units", "Flip-flops", "Clock pins (mW)", "Leaf clock nets (mW)",
              "Multiplexers (mW)", "Gates (mW)", "Saving (mW)"]
    rows = []
    for width in GATE_WIDTHS:
        entry = engine[("banks", width)]
        rows.append([f"gate banks of >= {width} bits", entry[0], entry[1]] +
                    [milliwatts(value) for value in entry[2:]] + [milliwatts(saved(entry))])
    for width in GATE_WIDTHS if args.idle_unit else ():
        entry = engine[("idle", width)]
        rows.append([f"gate {', '.join(args.idle_unit)} beside banks of >= {width} bits", entry[0], entry[1]] +
                    [milliwatts(entry[2]), milliwatts(entry[3]), "", milliwatts(entry[5]),
                     milliwatts(saved(entry))])

    # Output pads that toggle while the specification holds them at 0
    held_pads = [name for name in instances if instances[name][0].startswith("sg13g2_IOPadOut")
                 and any(net.split("[")[0] in args.held_output for net in instances[name][1].values())]
    held_saving = sum(power[name]["internal"] + power[name]["switching"] for name in held_pads)
    if args.held_output:
        rows.append([f"hold {', '.join(args.held_output)} at 0", len(held_pads), "", "", "", "", "",
                     milliwatts(held_saving)])
    print_table("Levers", header, rows)
    rst += ["Levers", "------", ""] + write_table(args.output, "levers", header, rows)

    # Read the SRAM clock pins by their accesses and keep the other pins as the engine counts them
    sram_error = sums["joint"] - sums["clock"]
    pin_error = sum(single_group.values()) - sum(engine_pins.values())
    header = ["Levers taken", "Saving (mW)", "Figure after (mW)", "Margin to the goal (mW)",
              "SRAM clock pins by accesses: before, after (mW)",
              "Also flip-flop clock pins at one group: before, after (mW)"]
    rows = []
    for width in GATE_WIDTHS:
        for held in (True, False):
            combined = saved(engine[("banks", width)]) + saved(engine[("idle", width)]) + (held_saving if held else 0)
            other = saved(single[("banks", width)]) + saved(single[("idle", width)]) + (held_saving if held else 0)
            label = f"banks of >= {width} bits" + (", idle units" if args.idle_unit else "") + \
                (", held outputs" if held and args.held_output else "")
            rows.append([label, milliwatts(combined), milliwatts(signoff_total - combined),
                         milliwatts(args.goal * 1e-3 - signoff_total + combined),
                         f"{milliwatts(signoff_total + sram_error)}, {milliwatts(signoff_total + sram_error - combined)}",
                         f"{milliwatts(signoff_total + sram_error + pin_error)}, "
                         f"{milliwatts(signoff_total + sram_error + pin_error - other)}"])
    print_table(f"Levers against the goal of {args.goal:g} mW (sign-off figure {signoff_total * 1e3:.2f} mW)",
                header, rows)
    rst += ["Levers against the goal", "-----------------------", ""] + \
        write_table(args.output, "goal", header, rows)

    # Gates of the units and memories in the window
    header = ["Clock gate", "Open (share of cycles)"]
    rows = [[gate.replace(".u_cell", ""), f"{pin_activity(activity, gate, 'GCLK')[0] / edges:.3f}"]
            for gate in sorted(gates) if pin_activity(activity, gate, "GCLK")]
    print_table("Existing clock gates", header, rows)
    rst += ["Existing clock gates", "--------------------", ""] + write_table(args.output, "gates", header, rows)

    with open(os.path.join(args.output, "tables.rst"), "w") as stream:
        stream.write("\n".join(rst))
    progress(f"tables written to {args.output}")
    print(f"PASS  power analysis adds up to {kind_total * 1e3:.3f} mW against sign-off's {signoff_total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
