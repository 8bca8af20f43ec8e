#!/usr/bin/env python3
# Hand-off timing model, finished
import argparse
import re
import sys
from collections import defaultdict

SETUP_TYPES = {"setup_rising": "^", "setup_falling": "v", "recovery_rising": "^", "recovery_falling": "v"}
WRITER_TOLERANCE_NS = 0.002
VALUES = re.compile(r'values\((.*?)\);', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def progress(text):
    print(f"handoff liberty: {text}", flush=True)


def fail(text):
    raise SystemExit(f"handoff liberty: FAIL, {text}")


def number(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# Find the group that opens at a brace and the index after its closing brace
def group_end(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces from character {brace}")


def groups(text, head, start=0, end=None):
    end = len(text) if end is None else end
    found = []
    pattern = re.compile(head)
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        brace = text.index("{", match.end() - 1)
        close = group_end(text, brace)
        found.append((match, brace, close))
        position = close


# Read the ends that the model session listed
def read_ends(path):
    clocks = {}
    ends = defaultdict(list)
    internal = defaultdict(list)
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["clock"] and len(words) == 3:
                clocks[words[2]] = words[1]
            elif words[:1] == ["end"] and len(words) == 8:
                _, port, transition, clock, edge, ignored, budget, latency = words
                if clock == "none":
                    internal[(port, transition)].append(float(budget))
                else:
                    ends[(port, transition, clock, edge)].append((ignored == "1", float(budget), float(latency)))
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if not clocks:
        fail(f"no clocks in {path}")
    return clocks, ends, internal


def table_values(block):
    match = VALUES.search(block)
    if not match:
        fail("a constraint table without values")
    return match, [float(value) for value in NUMBER.findall(match.group(1))]


def shift_table(block, change):
    match, _ = table_values(block)
    shifted = NUMBER.sub(lambda found: number(change(float(found.group(0)))), match.group(1))
    return block[:match.start(1)] + shifted + block[match.end(1):]


def constant_table(block, transition, value):
    text = re.sub(r"^(\s*)(rise|fall)_constraint", rf"\1{transition}_constraint", block, count=1)
    match, _ = table_values(text)
    return text[:match.start(1)] + NUMBER.sub(lambda found: number(value), match.group(1)) + text[match.end(1):]


# Put the capture latency back into the setup arcs of inputs whose bound ignores it
def correct_arcs(text, clocks, ends, internal):
    notes = []
    ignored_ports = {key[0] for key, found in ends.items() if any(entry[0] for entry in found)}
    ignored_ports |= {port for port, _ in internal}
    handled = set()
    edits = []
    for pin_match, brace, close in groups(text, r'pin\("([^"]+)"\)\s*\{'):
        port = pin_match.group(1)
        if port not in ignored_ports:
            continue
        arcs = []
        for timing_match, timing_brace, timing_close in groups(text, r'timing\(\)\s*\{', brace + 1, close - 1):
            body = text[timing_brace:timing_close]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', body)
            if not (related and kind) or kind.group(1) not in SETUP_TYPES:
                continue
            clock = clocks.get(related.group(1))
            if clock is None:
                fail(f"{port}: arc related to {related.group(1)}, which carries no clock")
            arcs.append((timing_brace, timing_close, clock, SETUP_TYPES[kind.group(1)], kind.group(1), related.group(1)))

        # Shift each table by the latency that its worst bound end lost
        bounded_arcs = []
        for timing_brace, timing_close, clock, edge, kind, related in arcs:
            body = text[timing_brace:timing_close]
            tables = {}
            for table_match, table_brace, table_close in groups(body, r'(rise|fall)_constraint\([^)]*\)\s*\{'):
                start = body.rfind("\n", 0, table_match.start()) + 1
                tables[table_match.group(1)] = (start, table_close)
            changed = {}
            bounded = False
            for transition in ("rise", "fall"):
                found = ends.get((port, transition, clock, edge), [])
                if not any(entry[0] for entry in found):
                    continue
                bounded = True
                handled.add((port, transition, clock, edge))
                if transition not in tables:
                    fail(f"{port} {transition} to {clock} {edge} has bound ends but no {transition}_constraint in {kind} of {related}")
                writer = max(budget - latency for _, budget, latency in found)
                wanted = max(budget - (0.0 if ignored else latency) for ignored, budget, latency in found)
                start, stop = tables[transition]
                _, values = table_values(body[start:stop])
                if abs(values[0] - writer) > WRITER_TOLERANCE_NS:
                    fail(f"{port} {transition} {kind} of {related}: the model gives {values[0]:.5f} ns at zero slew, "
                         f"the session's ends {writer:.5f} ns, so the writer's arc is not the one assumed")
                change = wanted - writer
                changed[transition] = shift_table(body[start:stop], lambda value, change=change: value + change)
                notes.append(f"{port} {transition} {kind} of {related}: {writer:.3f} + {change:.3f} = {wanted:.3f} ns")
            if bounded:
                bounded_arcs.append((timing_brace, timing_close, kind, related, tables, changed))

        # Give every bound arc the budget of ends that no clock captures
        for transition in ("rise", "fall"):
            budgets = internal.get((port, transition))
            if not budgets:
                continue
            if not bounded_arcs:
                fail(f"{port} has bound ends that no clock captures, and no bound setup arc to carry them")
            budget = max(budgets)
            for timing_brace, timing_close, kind, related, tables, changed in bounded_arcs:
                body = text[timing_brace:timing_close]
                if transition in tables:
                    start, stop = tables[transition]
                    block = changed.get(transition, body[start:stop])
                    changed[transition] = shift_table(block, lambda value: max(value, budget))
                else:
                    other = "fall" if transition == "rise" else "rise"
                    start, stop = tables[other]
                    changed[transition + "_new"] = constant_table(body[start:stop], transition, budget)
                notes.append(f"{port} {transition} {kind} of {related}: at least {budget:.3f} ns for ends that no clock captures")

        # Rebuild each arc
        for timing_brace, timing_close, kind, related, tables, changed in bounded_arcs:
            body = text[timing_brace:timing_close]
            pieces = []
            position = 0
            for transition, (start, stop) in sorted(tables.items(), key=lambda item: item[1][0]):
                pieces.append(body[position:start])
                pieces.append(changed.get(transition, body[start:stop]))
                position = stop
                added = changed.get(("fall" if transition == "rise" else "rise") + "_new")
                if added:
                    pieces.append("\n" + added)
            pieces.append(body[position:])
            edits.append((timing_brace, timing_close, "".join(pieces)))

    missing = sorted({key for key, found in ends.items() if any(entry[0] for entry in found)} - handled)
    if missing:
        fail(f"bound ends without a setup arc in the model: {missing[:5]}")
    for start, stop, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[stop:]
    return text, notes


# Give IOVDD the pad ring's supply of the corner
def set_io_voltage(text, io_liberty):
    with open(io_liberty) as source:
        found = re.findall(r'voltage_map\s*\(\s*"?iovdd"?\s*,\s*([\d.]+)\s*\)', source.read(), re.I)
    if len(set(found)) != 1:
        fail(f"{io_liberty} gives no single iovdd voltage: {found}")
    volts = float(found[0])
    text, count = re.subn(r'voltage_map\("IOVDD",\s*[\d.]+\);', f'voltage_map("IOVDD", {volts:.2f});', text)
    if count != 1:
        fail(f"the model holds {count} voltage_map lines of IOVDD")
    return text, volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty as the layout tool wrote it")
    parser.add_argument("--ends", required=True, help="input ends listed by scripts/handoff_model.tcl")
    parser.add_argument("--io-liberty", required=True, help="the pad cells' Liberty of the same corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()
    clocks, ends, internal = read_ends(args.ends)
    progress(f"{sum(len(found) for found in ends.values())} clocked and "
             f"{sum(len(found) for found in internal.values())} unclocked input ends read from {args.ends}")

    # Correct the bound arcs and the I/O supply
    text, notes = correct_arcs(text, clocks, ends, internal)
    for note in notes:
        progress(note)
    text, volts = set_io_voltage(text, args.io_liberty)
    progress(f"IOVDD set to {volts:.2f} V from {args.io_liberty}")

    header = ("/* Setup arcs under a set_max_delay -ignore_clock_latency carry the capture clock's latency, and\n"
              "   IOVDD carries the pad supply, both set by scripts/handoff_liberty.py. */\n")
    lines = text.split("\n", 1)
    text = lines[0] + "\n" + header + lines[1] if lines[0].startswith("/*") else header + text
    with open(args.output, "w") as target:
        target.write(text)
    progress(f"{len(notes)} changes to setup arcs, {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
