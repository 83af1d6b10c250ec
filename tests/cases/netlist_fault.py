#!/usr/bin/env python3
"""Copies a netlist with its first NAND2 made unreadable: an unknown cell, or an input on its own output."""

import re
import sys

source, target, kind = sys.argv[1:4]
with open(source) as file:
    text = file.read()

match = re.search(r"^ *sg13g2_nand2_1 +(\w+) *\((.*?)\);$", text, re.M | re.S)
if match is None:
    sys.exit(f"{source}: no sg13g2_nand2_1")
name, body = match.group(1), match.group(0)
if kind == "unknown-cell":
    body = body.replace("sg13g2_nand2_1", "sg13g2_nand2_9", 1)
elif kind == "loop":
    output = re.search(r"\.Y\(\s*(\\\S+ |[^\s()]+)\s*\)", body).group(1)
    body = re.sub(r"\.A\(\s*(\\\S+ |[^\s()]+)\s*\)", lambda _: f".A({output})", body, count=1)
else:
    sys.exit(f"unknown kind {kind}")

with open(target, "w") as file:
    file.write(text[:match.start()] + body + text[match.end():])
print(f"{name}: {kind}")
