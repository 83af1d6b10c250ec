#!/usr/bin/env python3
"""Copies a routed hopak_sqt DEF with verdict_data[0] one Metal4 track east of its place."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))
track = round(0.48 * scale)

# The pin must sit on the north edge, or the fault would test another edge.
pin = re.compile(r"(^\s*- verdict_data\[0\] .*?\+ (?:FIXED|PLACED) \( )(\S+) (\S+)( \))", re.S | re.M)
match = pin.search(text)
if not match or die_top - int(match.group(3)) > scale:
    sys.exit(f"{source}: verdict_data[0] not found on the north edge")
text = text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + track} {match.group(3)}{match.group(4)}" \
    + text[match.end():]

with open(target, "w") as file:
    file.write(text)
