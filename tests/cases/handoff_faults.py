#!/usr/bin/env python3
"""Copies a hand-off folder with verdict_data[0] one Metal4 track east in the abstract and
mac3_tvalid renamed in the slow timing model; the other views are linked."""

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in sorted(os.listdir(source)):
    if name.startswith("hopak_sqt") and name not in ("hopak_sqt.lef", "hopak_sqt_slow.lib"):
        os.symlink(os.path.realpath(os.path.join(source, name)), os.path.join(target, name))

# abstract
with open(os.path.join(source, "hopak_sqt.lef")) as file:
    text = file.read()
pin = re.search(r"\n  PIN verdict_data\[0\]\n.*?\n  END verdict_data\[0\]\n", text, re.S)
if not pin or "LAYER Metal4 ;" not in pin.group(0):
    sys.exit(f"{source}: verdict_data[0] is not a Metal4 pin of the abstract")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 + 0.48:g} {y1:g} {x2 + 0.48:g} {y2:g} ;"


block = re.sub(r"RECT\s+([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;", moved, pin.group(0))
with open(os.path.join(target, "hopak_sqt.lef"), "w") as file:
    file.write(text[:pin.start()] + block + text[pin.end():])

# slow timing model
with open(os.path.join(source, "hopak_sqt_slow.lib")) as file:
    text = file.read()
if text.count('pin("mac3_tvalid")') != 1:
    sys.exit(f"{source}: the slow model has no single pin mac3_tvalid")
with open(os.path.join(target, "hopak_sqt_slow.lib"), "w") as file:
    file.write(text.replace('pin("mac3_tvalid")', 'pin("mac3_tvalid_renamed")'))
