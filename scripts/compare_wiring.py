#!/usr/bin/env python3
# Wiring comparison of two DEFs
import argparse
import hashlib
import re
import sys
import time
import traceback
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_VALUES = {"USE", "SOURCE", "PATTERN", "ESTCAP", "WEIGHT", "NONDEFAULTRULE", "XTALK", "FREQUENCY", "ORIGINAL",
              "SHIELDNET", "VOLTAGE"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
            "NONDEFAULTRULES", "STYLES", "SCANCHAINS", "PINPROPERTIES", "SLOTS"}
FILLER = re.compile(r"sg13g2_(fill|decap)")
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s"]+')
DETAIL_LIMIT = 20


class DefError(Exception):
    pass


def digest(lines):
    return hashlib.blake2b("\n".join(lines).encode(), digest_size=16).digest()


# Split a DEF into statements
# A statement ends at ';'; 'END SECTION' has no ';' and stands alone. Quoted strings are kept whole.
def statements(path):
    tokens = []
    start = 0
    ending = False
    with open(path, encoding="latin-1") as handle:
        for line_number, line in enumerate(handle, 1):
            if '"' in line or "#" in line:
                words = []
                for word in QUOTED.findall(line):
                    if word.startswith("#"):
                        break
                    words.append(word)
            else:
                words = line.split()
            for word in words:
                if ending:
                    yield start, ["END", word]
                    ending = False
                    continue
                if not tokens:
                    start = line_number
                    if word == "END":
                        ending = True
                        continue
                tokens.append(word)
                if word == ";":
                    yield start, tokens
                    tokens = []
    if tokens or ending:
        raise DefError(f"{path}:{start}: file ends inside a statement")


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: expected an integer, found '{token}'") from None


# Read one routing path and add its pieces to primitives
# Points, vias and rectangles follow the last point; a '*' repeats that point's coordinate.
def read_path(tokens, index, end, prefix, layer, primitives, where):
    point = None
    pieces = 0
    while index < end and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            if point is None:
                xy = tokens[index + 1:index + 3]
            else:
                xy = [tokens[index + 1] if tokens[index + 1] != "*" else str(point[0]),
                      tokens[index + 2] if tokens[index + 2] != "*" else str(point[1])]
            x, y = number(xy[0], where), number(xy[1], where)
            if tokens[index + 3] == ")":
                extension = 0
                index += 4
            elif tokens[index + 4] == ")":
                extension = number(tokens[index + 3], where)
                index += 5
            else:
                raise DefError(f"{where}: unreadable point near '{' '.join(tokens[index:index + 5])}'")
            new = (x, y, extension)
            if point is not None:
                ends = sorted([point, new])
                primitives.append(f"{prefix} {layer} W {ends[0][0]},{ends[0][1]},{ends[0][2]} "
                                  f"{ends[1][0]},{ends[1][1]},{ends[1][2]}")
                pieces += 1
            point = new
        elif point is None:
            raise DefError(f"{where}: path on {layer} does not start with a point")
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError(f"{where}: unreadable RECT")
            dx1, dy1, dx2, dy2 = (number(value, where) for value in tokens[index + 2:index + 6])
            x1, x2 = sorted([point[0] + dx1, point[0] + dx2])
            y1, y2 = sorted([point[1] + dy1, point[1] + dy2])
            primitives.append(f"{prefix} {layer} R {x1},{y1},{x2},{y2}")
            pieces += 1
            index += 7
        elif token == "VIRTUAL":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"{where}: unreadable VIRTUAL")
            new = (number(tokens[index + 2], where), number(tokens[index + 3], where), 0)
            primitives.append(f"{prefix} {layer} X {point[0]},{point[1]} {new[0]},{new[1]}")
            pieces += 1
            point = new
            index += 5
        elif token == "MASK" or token in ("(", ")", ";"):
            raise DefError(f"{where}: unsupported '{token}' in a routing path")
        else:
            # Via at the last point, the path goes on past it on the via's other layer
            via = token
            index += 1
            orient = "N"
            if index < end and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            array = ""
            if index < end and tokens[index] == "DO":
                if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    raise DefError(f"{where}: unreadable via array")
                array = " DO " + " ".join(str(number(value, where)) for value in (
                    tokens[index + 1], tokens[index + 3], tokens[index + 5], tokens[index + 6]))
                index += 7
            primitives.append(f"{prefix} V {via} {orient} {point[0]},{point[1]}{array}")
            pieces += 1
            layer = f"{layer}/{via}"
    if point is None:
        raise DefError(f"{where}: empty routing path")
    if pieces == 0:
        primitives.append(f"{prefix} {layer} P {point[0]},{point[1]},{point[2]}")
    return index


# Read the wiring after '+ ROUTED' and the like, up to the next net attribute
def read_wiring(tokens, index, end, status, special, primitives, where):
    while True:
        layer = tokens[index]
        if layer in ("+", ";", "NEW", "(", ")"):
            raise DefError(f"{where}: expected a layer after '{tokens[index - 1]}', found '{layer}'")
        index += 1
        settings = []
        if special:
            settings.append(str(number(tokens[index], where)))
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "MASK":
                    raise DefError(f"{where}: unsupported MASK in special wiring")
                settings.append(f"{tokens[index + 1]}={tokens[index + 2]}")
                index += 3
        else:
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    settings.append("TAPER")
                    index += 1
                else:
                    settings.append(f"{tokens[index]}={tokens[index + 1]}")
                    index += 2
        index = read_path(tokens, index, end, " ".join([status] + settings), layer, primitives, where)
        if index < end and tokens[index] == "NEW":
            index += 1
            continue
        return index


# 5.8 special shapes: + RECT layer pt pt, + POLYGON layer pt..., + VIA name [orient] pt...
def read_special_shape(tokens, index, end, status, primitives, where):
    kind = tokens[index]
    name = tokens[index + 1]
    index += 2
    orient = ""
    if kind == "VIA" and tokens[index] in ORIENTS:
        orient = tokens[index] + " "
        index += 1
    points = []
    while index < end and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise DefError(f"{where}: unreadable point in {kind}")
        points.append((number(tokens[index + 1], where), number(tokens[index + 2], where)))
        index += 4
    if not points:
        raise DefError(f"{where}: {kind} without points")
    if kind == "RECT":
        (x1, x2), (y1, y2) = sorted([points[0][0], points[1][0]]), sorted([points[0][1], points[1][1]])
        primitives.append(f"{status} {name} R {x1},{y1},{x2},{y2}")
    elif kind == "POLYGON":
        primitives.append(f"{status} {name} G " + " ".join(f"{x},{y}" for x, y in points))
    else:
        for x, y in points:
            primitives.append(f"{status} V {name} {orient}{x},{y}")
    return index


# Read one net: its connections and attributes, and its wiring as pieces
def read_net(tokens, special, where):
    try:
        return read_net_tokens(tokens, special, where)
    except IndexError:
        raise DefError(f"{where}: net statement ends early") from None


def read_net_tokens(tokens, special, where):
    if tokens[0] != "-" or len(tokens) < 3:
        raise DefError(f"{where}: a net statement must begin with '- name'")
    end = len(tokens) - 1
    index = 2
    connections = []
    while index < end and tokens[index] == "(":
        if tokens[index + 3] == ")":
            connections.append(f"{tokens[index + 1]} {tokens[index + 2]}")
            index += 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            connections.append(f"{tokens[index + 1]} {tokens[index + 2]} SYNTHESIZED")
            index += 6
        else:
            raise DefError(f"{where}: unreadable connection near '{' '.join(tokens[index:index + 5])}'")
    attributes = []
    primitives = []
    status = None
    shape = ""
    while index < end:
        if tokens[index] != "+":
            raise DefError(f"{where}: expected '+', found '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in WIRE_STATUS or (special and key == "SHIELD"):
            status = key
            shape = ""
            if key == "SHIELD":
                status = f"SHIELD={tokens[index]}"
                index += 1
            if not (special and tokens[index] == "+"):
                index = read_wiring(tokens, index, end, status, special, primitives, where)
        elif special and status and key == "SHAPE":
            shape = f" SHAPE={tokens[index]}"
            index += 1
        elif special and status and key in ("RECT", "POLYGON", "VIA"):
            index = read_special_shape(tokens, index - 1, end, status + shape, primitives, where)
        elif key in NET_VALUES:
            attributes.append(f"{key} {tokens[index]}")
            index += 1
        elif key == "FIXEDBUMP":
            attributes.append(key)
        elif key == "PROPERTY":
            values = []
            while index < end and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            attributes.append("PROPERTY " + " ".join(values))
        else:
            raise DefError(f"{where}: unsupported net attribute '+ {key}'")
    use = next((value.split()[1] for value in attributes if value.startswith("USE ")), "SIGNAL")
    return tokens[1], sorted(connections) + sorted(attributes), sorted(primitives), use


def read_component(tokens, where):
    try:
        return read_component_tokens(tokens, where)
    except IndexError:
        raise DefError(f"{where}: component statement ends early") from None


def read_component_tokens(tokens, where):
    if tokens[0] != "-" or len(tokens) < 4:
        raise DefError(f"{where}: a component statement must begin with '- name master'")
    end = len(tokens) - 1
    index = 3
    fields = [tokens[2]]
    placed = False
    while index < end:
        if tokens[index] != "+":
            raise DefError(f"{where}: expected '+', found '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in PLACEMENT:
            if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTS:
                raise DefError(f"{where}: unreadable placement")
            fields.append(f"{key} {number(tokens[index + 1], where)} {number(tokens[index + 2], where)} "
                          f"{tokens[index + 4]}")
            index += 5
            placed = True
        elif key == "UNPLACED":
            fields.append(key)
            placed = True
        elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
            fields.append(f"{key} {tokens[index]}")
            index += 1
        elif key in ("HALO", "ROUTEHALO", "PROPERTY"):
            values = []
            while index < end and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            fields.append(f"{key} " + " ".join(values))
        else:
            raise DefError(f"{where}: unsupported component attribute '+ {key}'")
    if not placed:
        raise DefError(f"{where}: component without placement status")
    return tokens[1], " ".join(fields)


# Pins compare as their attributes and a sorted list of ports
def read_pin(tokens, where):
    if tokens[0] != "-" or "NET" not in tokens:
        raise DefError(f"{where}: a pin statement must begin with '- name' and name its net")
    parts = " ".join(tokens[2:-1]).split("+ PORT")
    return tokens[1], " | ".join([parts[0].strip()] + sorted(part.strip() for part in parts[1:]))


# Read a whole DEF into per-item records
# Nets keep a digest of their connections and of their wiring; every other item keeps its text.
def read_def(path):
    started = time.time()
    nets = {}
    components = {}
    pins = {}
    vias = {}
    design = Counter()
    section = None
    expected = 0
    count = 0
    finished = False
    pieces = 0
    for line, tokens in statements(path):
        where = f"{path}:{line}"
        if finished:
            raise DefError(f"{where}: text after END DESIGN")
        if tokens[0] == "END":
            if tokens[1] == "DESIGN" and section is None:
                finished = True
            elif tokens[1] != section:
                raise DefError(f"{where}: END {tokens[1]} inside {section or 'the header'}")
            elif section != "PROPERTYDEFINITIONS" and count != expected:
                raise DefError(f"{where}: {section} holds {count} statements, its header says {expected}")
            section = None
            continue
        if section is None:
            if len(tokens) == 3 and tokens[2] == ";" and tokens[0] in SECTIONS and tokens[1].isdigit():
                section = tokens[0]
                expected = int(tokens[1])
                count = 0
                continue
            if tokens[0] == "PROPERTYDEFINITIONS":
                section = "PROPERTYDEFINITIONS"
                tokens = tokens[1:]
            else:
                design[("header", " ".join(tokens))] += 1
                continue
        count += 1
        if section in ("NETS", "SPECIALNETS"):
            name, connections, primitives, use = read_net(tokens, section == "SPECIALNETS", where)
            key = (section, name)
            if key in nets:
                raise DefError(f"{where}: net {name} appears twice in {section}")
            nets[key] = (digest(connections), digest(primitives), use)
            pieces += len(primitives)
        elif section == "COMPONENTS":
            name, record = read_component(tokens, where)
            if name in components:
                raise DefError(f"{where}: component {name} appears twice")
            components[name] = record
        elif section == "PINS":
            name, record = read_pin(tokens, where)
            if name in pins:
                raise DefError(f"{where}: pin {name} appears twice")
            pins[name] = record
        elif section == "VIAS":
            if tokens[0] != "-":
                raise DefError(f"{where}: a via statement must begin with '- name'")
            if tokens[1] in vias:
                raise DefError(f"{where}: via {tokens[1]} appears twice")
            vias[tokens[1]] = " ".join(tokens[2:-1])
        else:
            design[(section, " ".join(tokens))] += 1
    if not finished:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    return {"path": path, "nets": nets, "components": components, "pins": pins, "vias": vias, "design": design,
            "pieces": pieces, "seconds": time.time() - started}


# Second pass: the full records of a few nets, to show what differs
def read_details(path, wanted):
    found = {}
    section = None
    for line, tokens in statements(path):
        if tokens[0] == "END":
            section = None
        elif section is None and len(tokens) == 3 and tokens[0] in ("NETS", "SPECIALNETS"):
            section = tokens[0]
        elif section and (section, tokens[1]) in wanted:
            name, connections, primitives, _ = read_net(tokens, section == "SPECIALNETS", f"{path}:{line}")
            found[(section, name)] = (connections, primitives)
    return found


# Read the nets that may change
# Names are matched without their escapes, as the ECO's splice step matches them.
def read_allowed(path):
    names = set()
    for line_number, line in enumerate(open(path), 1):
        name = line.strip().replace("\\", "")
        if not name or name.startswith("#"):
            continue
        if len(name.split()) != 1:
            raise DefError(f"{path}:{line_number}: one net name a line, found '{name}'")
        names.add(name)
    return names


def show(label, items):
    for item in items[:DETAIL_LIMIT]:
        print(f"        {label}  {item}")
    if len(items) > DETAIL_LIMIT:
        print(f"        {label}  ... {len(items) - DETAIL_LIMIT} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--allowed", required=True, help="file of the net names that may change, one a line")
    args = parser.parse_args()
    started = time.time()

    # Read both layouts side by side
    print(f"wiring: start {args.start}", flush=True)
    print(f"wiring: final {args.final}", flush=True)
    try:
        allowed = read_allowed(args.allowed)
        with ProcessPoolExecutor(max_workers=2) as pool:
            start, final = pool.map(read_def, [args.start, args.final])
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  parse: {error}")
        sys.exit(2)
    for layout in (start, final):
        print(f"wiring: read {layout['path']} in {layout['seconds']:.1f} s: {len(layout['nets'])} nets, "
              f"{layout['pieces']} wiring pieces, {len(layout['components'])} components", flush=True)
    print(f"wiring: {len(allowed)} nets may change", flush=True)
    failures = 0

    # Nets, by name over both sections
    # A net that moves between NETS and SPECIALNETS counts as changed.
    names = sorted({name for _, name in start["nets"]} | {name for _, name in final["nets"]})
    equal = changed_allowed = 0
    unchanged_allowed = []
    bad = []
    uses = Counter()
    for name in names:
        listed = name.replace("\\", "") in allowed
        records = []
        for layout in (start, final):
            records.append(tuple(layout["nets"].get((section, name), (None, None, None))[:2]
                                 for section in ("NETS", "SPECIALNETS")))
        use = next(layout["nets"][(section, name)][2] for layout in (start, final)
                   for section in ("NETS", "SPECIALNETS") if (section, name) in layout["nets"])
        uses[use] += 1
        if records[0] == records[1]:
            equal += 1
            if listed:
                unchanged_allowed.append(name)
        elif listed:
            changed_allowed += 1
            parts = [part for part, index in (("connections", 0), ("wiring", 1))
                     if any(records[0][side][index] != records[1][side][index] for side in (0, 1))]
            print(f"ALLOW net {name}: {' and '.join(parts)} changed")
        else:
            bad.append(name)
    missing = sorted(allowed - {name.replace("\\", "") for name in names})
    nets_passed = not bad and not missing
    use_text = ", ".join(f"{count} {use.lower()}" for use, count in sorted(uses.items()))
    print(f"{'PASS' if nets_passed else 'FAIL'}  nets: {len(names)} compared ({use_text}), {equal} equal, "
          f"{changed_allowed} changed and allowed, {len(bad)} changed and not allowed", flush=True)
    if unchanged_allowed:
        print(f"wiring: {len(unchanged_allowed)} allowed nets are unchanged: {' '.join(unchanged_allowed[:10])}"
              + (" ..." if len(unchanged_allowed) > 10 else ""))
    for name in missing:
        print(f"FAIL  allowed net {name}: in neither DEF")
    failures += len(bad) + len(missing)

    # What differs on each net that must not change
    if bad:
        wanted = {(section, name) for name in bad for section in ("NETS", "SPECIALNETS")}
        with ProcessPoolExecutor(max_workers=2) as pool:
            before, after = pool.map(read_details, [args.start, args.final], [wanted, wanted])
        for shown, name in enumerate(bad):
            for section in ("NETS", "SPECIALNETS"):
                old = before.get((section, name))
                new = after.get((section, name))
                if old == new:
                    continue
                if old is None or new is None:
                    state = "added to" if old is None else "removed from"
                    print(f"FAIL  net {name}: {state} {section}")
                    continue
                parts = []
                if old[0] != new[0]:
                    parts.append("connections differ")
                if old[1] != new[1]:
                    only_start = sorted((Counter(old[1]) - Counter(new[1])).elements())
                    only_final = sorted((Counter(new[1]) - Counter(old[1])).elements())
                    parts.append(f"wiring differs, pieces only in start {len(only_start)}, "
                                 f"only in final {len(only_final)}")
                print(f"FAIL  net {name}: {section}, {', '.join(parts)}")
                if shown >= DETAIL_LIMIT:
                    continue
                if old[0] != new[0]:
                    show("start", sorted(set(old[0]) - set(new[0])))
                    show("final", sorted(set(new[0]) - set(old[0])))
                if old[1] != new[1]:
                    show("start", only_start)
                    show("final", only_final)

    # Components, the filler included
    cells = sorted(set(start["components"]) | set(final["components"]))
    filler = sum(1 for record in start["components"].values() if FILLER.match(record))
    moved = [name for name in cells if start["components"].get(name) != final["components"].get(name)]
    print(f"{'PASS' if not moved else 'FAIL'}  components: {len(cells)} compared ({filler} filler and decap), "
          f"{len(cells) - len(moved)} equal, {len(moved)} changed", flush=True)
    for name in moved:
        print(f"FAIL  component {name}: start '{start['components'].get(name, 'absent')}', "
              f"final '{final['components'].get(name, 'absent')}'")
    failures += len(moved)

    # Pins, vias and the rest of the design
    pins = sorted(set(start["pins"]) | set(final["pins"]))
    changed_pins = [name for name in pins if start["pins"].get(name) != final["pins"].get(name)]
    print(f"{'PASS' if not changed_pins else 'FAIL'}  pins: {len(pins)} compared, {len(changed_pins)} changed")
    for name in changed_pins:
        print(f"FAIL  pin {name}: start '{start['pins'].get(name, 'absent')}', "
              f"final '{final['pins'].get(name, 'absent')}'")
    failures += len(changed_pins)

    # New vias may come with the new wiring; those of the start must stay as they are
    changed_vias = [name for name in start["vias"] if start["vias"][name] != final["vias"].get(name)]
    added_vias = sorted(set(final["vias"]) - set(start["vias"]))
    print(f"{'PASS' if not changed_vias else 'FAIL'}  vias: {len(start['vias'])} compared, "
          f"{len(changed_vias)} changed or removed, {len(added_vias)} added")
    for name in changed_vias:
        print(f"FAIL  via {name}: start '{start['vias'][name]}', final '{final['vias'].get(name, 'absent')}'")
    failures += len(changed_vias)

    only_start = sorted((start["design"] - final["design"]).elements())
    only_final = sorted((final["design"] - start["design"]).elements())
    print(f"{'PASS' if not (only_start or only_final) else 'FAIL'}  design: {sum(start['design'].values())} "
          f"other statements compared, {len(only_start)} only in start, {len(only_final)} only in final")
    for label, items in (("start", only_start), ("final", only_final)):
        for section, text in items[:DETAIL_LIMIT]:
            print(f"FAIL  design statement only in {label}: {section}: {text[:160]}")
    failures += len(only_start) + len(only_final)

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"wiring: {verdict}, {failures} differences not allowed, {time.time() - started:.1f} s")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("FAIL  parse: the comparison stopped on an error")
        sys.exit(2)
