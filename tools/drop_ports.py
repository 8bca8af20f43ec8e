#!/usr/bin/env python3
# Copy of a netlist without some output ports
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text, header = re.subn(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|\))", r"\1", text, count=1)
    text, declared = re.subn(rf"\boutput\s+(\[[^\]]+\]\s+)?{re.escape(port)}\s*;", lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
    if not header or not declared:
        sys.exit(f"drop_ports: no output {port} in {source}")
    print(f"drop_ports: {port} is a wire in {target}")

    # Tie the other pins of the cells that drive the port low, as the RTL ties the port
    statements = text.split(";")
    for index, statement in enumerate(statements):
        if re.search(rf"\.\w+\(\s*{re.escape(port)}\s*(\[\d+\])?\s*\)", statement):
            cell = statement.split()[1]
            statements[index] = re.sub(rf"\.(\w+)\(\s*(?!{re.escape(port)}\b)[^()]*\)", r".\1(1'b0)", statement)
            print(f"drop_ports: {cell} drives {port}, its other pins tied low")
    text = ";".join(statements)
text = re.sub(r"\(\s*,", "(", text)
text = re.sub(r",\s*\)", ")", text)
open(target, "w").write(text)
