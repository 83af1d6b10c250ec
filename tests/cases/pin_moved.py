#!/usr/bin/env python3
"""Copies a revised hopak_sqt DEF with mac0_tdata[0] one Metal4 track east of its place."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
track = round(0.48 * scale)

pin = re.compile(r"(- mac0_tdata\[0\] .*?\+ (?:FIXED|PLACED) \( )(\S+)( \S+ \))", re.S)
text, moved = pin.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + track}{m.group(3)}", text, count=1)

if moved != 1:
    sys.exit(f"{source}: mac0_tdata[0] not found")
with open(target, "w") as file:
    file.write(text)
