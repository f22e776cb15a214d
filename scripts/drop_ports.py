#!/usr/bin/env python3
# =============================================================================
# drop_ports.py
# Turns named output ports of a netlist into wires
# =============================================================================
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_ports.py PORT[,PORT..] IN.v OUT.v")

ports = sys.argv[1].split(",")
text = open(sys.argv[2]).read()

# Top module: the last module of the file, as written by the layout tool
header = re.search(r"module\s+(\w+)\s*\(([^;]*)\);", text)
if header is None:
    sys.exit("drop_ports.py: no module header found")

names = [name.strip() for name in header.group(2).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit("drop_ports.py: not every port was found in the header")

text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

for port in ports:
    declaration = re.compile(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        sys.exit("drop_ports.py: no output declaration of " + port)

open(sys.argv[3], "w").write(text)
