#!/usr/bin/env python3
# Planted faults for the wiring comparison
import argparse
import os
import re

VERTICAL = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (Metal\d) \( )(\d+)( \d+ \) \( \* \d+ \).*)$")
HORIZONTAL = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (Metal\d) \( \d+ )(\d+)( \) \( \d+ \* \).*)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


# Read the track pitches, and the site width from the rows
def read_tracks(lines):
    steps = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["TRACKS"]:
            steps[(words[1], words[-2])] = int(words[6])
        elif words[:1] == ["ROW"]:
            steps["site"] = int(words[-3])
        elif words[:1] == ["COMPONENTS"]:
            break
    return steps


# Yield each regular net as its name, first line index and line count
def nets(lines):
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            return
        elif inside and line.startswith("    - "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield line.split()[1], first, index - first + 1
        index += 1


# Move one straight wire of a net by one track across its direction
def move_wire(lines, steps, first, count):
    for index in range(first, first + count):
        for pattern, axis in ((VERTICAL, "X"), (HORIZONTAL, "Y")):
            match = pattern.match(lines[index])
            if match:
                head, layer, value, tail = match.groups()
                step = steps[(axis, layer)]
                return index, f"{head}{int(value) + step}{tail}", f"{layer} wire moved by {step} in {axis.lower()}"
    return None


# Turn a two-point wire round, writing out its '*' coordinates
def reverse_wire(segment):
    match = re.fullmatch(r"(\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", segment)
    if not match:
        return segment
    layer, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return f"{layer} ( {x2} {y2} ) ( {x1} {y1} )"


def write_case(out, case, lines, index, line, target, allowed):
    planted = list(lines)
    planted[index] = line + "\n"
    changed = [number for number, (old, new) in enumerate(zip(lines, planted)) if old != new]
    assert changed == [index], f"{case}: {len(changed)} lines changed"
    with open(os.path.join(out, f"{case}.def"), "w") as handle:
        handle.writelines(planted)
    with open(os.path.join(out, f"{case}.allowed"), "w") as handle:
        handle.writelines(f"{name}\n" for name in allowed)
    with open(os.path.join(out, f"{case}.target"), "w") as handle:
        handle.write(target + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lines = open(args.def_path).readlines()
    steps = read_tracks(lines)

    # List a few spare cell nets as allowed, as the ECO's list would
    spares = []
    signal = clock = None
    for name, first, count in nets(lines):
        statement = " ".join(lines[first:first + count])
        if len(spares) < 4 and " ( spare_" in statement and "+ USE SIGNAL" in statement and "+ ROUTED" in statement:
            spares.append(name)
            continue
        if not SIMPLE_NAME.match(name):
            continue
        if signal is None and "+ USE SIGNAL" in statement:
            moved = move_wire(lines, steps, first, count)
            signal = moved and (name,) + moved
        elif clock is None and "+ USE CLOCK" in statement and name.startswith("clknet_"):
            moved = move_wire(lines, steps, first, count)
            clock = moved and (name,) + moved
        if signal and clock and len(spares) == 4:
            break
    assert signal and clock and len(spares) == 4, "no net fits a planted case"

    # Move one signal wire, and the same with that net listed as allowed
    name, index, line, text = signal
    write_case(args.out, "signal_wire", lines, index, line, name, spares)
    write_case(args.out, "signal_allowed", lines, index, line, name, spares + [name])
    print(f"planted: net {name}, {text} (line {index + 1})")

    # Move one clock wire
    name, index, line, text = clock
    write_case(args.out, "clock_wire", lines, index, line, name, spares)
    print(f"planted: clock net {name}, {text} (line {index + 1})")

    # Drop one connection of a signal net, its wiring kept
    for name, first, count in nets(lines):
        connections = re.findall(r"\( \S+ \S+ \)", lines[first])
        if SIMPLE_NAME.match(name) and name not in spares and len(connections) >= 3 and "+ USE SIGNAL" in lines[first]:
            dropped = lines[first].rstrip("\n").replace(" " + connections[-1], "", 1)
            write_case(args.out, "signal_connection", lines, first, dropped, name, spares)
            print(f"planted: net {name} without its connection {connections[-1]} (line {first + 1})")
            break

    # Move one supply stripe by one track
    stripe = re.compile(r"^(\s*NEW (Metal\d) \d+ \+ SHAPE STRIPE \( \d+ )(\d+)( \) \( \d+ )(\d+)( \))$")
    for index, line in enumerate(lines):
        match = stripe.match(line.rstrip("\n"))
        if match and match.group(3) == match.group(5):
            head, layer, y, middle, _, tail = match.groups()
            step = steps[("Y", layer)]
            moved = f"{head}{int(y) + step}{middle}{int(y) + step}{tail}"
            name = next(text.split()[1] for text in reversed(lines[:index]) if text.startswith("    - "))
            write_case(args.out, "supply_stripe", lines, index, moved, name, spares)
            print(f"planted: supply net {name}, {layer} stripe moved by {step} in y (line {index + 1})")
            break

    # Move one filler cell by one site
    site = steps["site"]
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*- (FILLER_\S+) sg13g2_fill_\d+ .*\+ PLACED \( )(\d+)( \d+ \) \w+ ;)$", line)
        if match:
            head, name, value, tail = match.groups()
            write_case(args.out, "filler_moved", lines, index, f"{head}{int(value) + site}{tail}", name, spares)
            print(f"planted: filler {name} moved by {site} in x (line {index + 1})")
            break
    else:
        raise SystemExit("wiring bad case: no filler cell found")
    print(f"planted: allowed list of {len(spares)} spare nets: {' '.join(spares)}")

    # Reorder what a DEF writer may reorder, which must compare equal
    reordered = list(lines)
    turned = 0
    for name, first, count in nets(lines):
        routed = next((index for index in range(first, first + count) if "+ ROUTED" in lines[index]), None)
        if routed is None or routed != first + 1 or count < 4:
            continue
        connections = re.findall(r"\( \S+ \S+ \)", lines[first])
        head = lines[first][:lines[first].index("(")] if connections else lines[first]
        tail = lines[first][lines[first].rindex(")") + 1:] if connections else ""
        reordered[first] = head + " ".join(reversed(connections)) + tail
        segments = [re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line.rstrip("\n")).removesuffix(" ;")
                    for line in lines[routed:first + count]]
        segments = [reverse_wire(segment) for segment in reversed(segments)]
        reordered[routed:first + count] = [f"      + ROUTED {segments[0]}\n"] + \
            [f"      NEW {segment}\n" for segment in segments[1:-1]] + [f"      NEW {segments[-1]} ;\n"]
        turned += 1
        if turned == 2000:
            break
    section = [index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")][0]
    reordered[section + 1:section + 1001] = reversed(lines[section + 1:section + 1001])
    with open(os.path.join(args.out, "reordered.def"), "w") as handle:
        handle.writelines(reordered)
    print(f"planted: {turned} nets with connections and wiring pieces in reverse order and their two-point wires "
          f"turned round, the first 1000 components in reverse order")

    # Cut the file short, and give one net an attribute that the comparison does not know
    nets_start = [index for index, line in enumerate(lines) if line.startswith("NETS ")][0]
    with open(os.path.join(args.out, "truncated.def"), "w") as handle:
        handle.writelines(lines[:(nets_start + len(lines)) // 2])
    unknown = list(lines)
    unknown[nets_start + 1] = unknown[nets_start + 1].rstrip("\n") + " + FOOBAR 1\n"
    with open(os.path.join(args.out, "unknown_attribute.def"), "w") as handle:
        handle.writelines(unknown)
    print(f"planted: a DEF cut short in its NETS, and one with '+ FOOBAR 1' on line {nets_start + 2}")


if __name__ == "__main__":
    main()
