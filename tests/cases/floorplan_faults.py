#!/usr/bin/env python3
"""Copies a placed hopak_sqt DEF with two floorplan faults for the floorplan check to find."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
die_top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))

# tx_in_data[255] moved up the west edge into the north strip, 20 um below the die's top
pin = re.compile(r"(- tx_in_data\[255\] .*?\+ (?:FIXED|PLACED) \( )(\S+) (\S+)( \))", re.S)
text, moved = pin.subn(lambda m: f"{m.group(1)}{m.group(2)} {die_top - 20000}{m.group(4)}", text, count=1)

# SEQ turned to face north from the upper row
macro = re.compile(r"(- u_classify\.u_ram_seq\.u_macro \S+ \+ (?:FIXED|FIRM|PLACED) \( \S+ \S+ \) )N ;")
text, turned = macro.subn(r"\1FS ;", text, count=1)

if moved != 1 or turned != 1:
    sys.exit(f"{source}: pin moved {moved}, macro turned {turned}")
with open(target, "w") as file:
    file.write(text)
