#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into plain wires: drop_ports.py IN OUT PORT..."""
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(source).read()
head_end = text.index(";")
names = [name.strip() for name in text[text.index("(") + 1 : text[:head_end].rindex(")")].split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"drop_ports: {', '.join(sorted(missing))} not among the ports")
kept = [name for name in names if name not in ports]
head = text[: text.index("(") + 1] + ",\n    ".join(kept) + ");"
body = text[head_end + 1 :]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")
open(target, "w").write(head + body)
