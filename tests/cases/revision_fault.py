#!/usr/bin/env python3
"""Copies a hopak_sqt netlist with the loads of revision bit 1 moved to its other constant cell."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

# The two cells trade nets, which is what a metal change of the field does.
cells = {}
for cell, pin in (("u_high", "L_HI"), ("u_low", "L_LO")):
    pattern = re.compile(rf"(\\u_host\.g_revision\[1\]\.u_bit\.{cell}\s+\(\s*\.{pin}\()([^()]*?)(\s*\))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"{source}: no {cell} of revision bit 1")
    cells[cell] = (pattern, match.group(2))
for cell, other in (("u_high", "u_low"), ("u_low", "u_high")):
    pattern, _ = cells[cell]
    text = pattern.sub(lambda m: m.group(1) + cells[other][1] + m.group(3), text, count=1)

with open(target, "w") as file:
    file.write(text)
print(f"revision bit 1: u_high now drives {cells['u_low'][1].strip()}, u_low {cells['u_high'][1].strip()}")
