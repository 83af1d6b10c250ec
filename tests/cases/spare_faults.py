#!/usr/bin/env python3
"""Copies a hopak_sqt DEF with three spare pool faults for the spare check to find."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
nets_start = text.index("\nNETS ")

# every cell of the pass_east clusters moved to the core's south-west corner
rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
corner_x = min(x for x, _ in rows)
corner_y = min(y for _, y in rows)
cell = re.compile(r"^(\s*- spare_pass_east_\d+_\S+ \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M)
text, moved = cell.subn(lambda m: f"{m.group(1)}{corner_x} {corner_y}{m.group(2)}", text)

# one input of a nand2 in another cluster taken off its tie net
nand = re.compile(r" \( (spare_(?!pass_east_)\w+_nand2_1_\d+) (A|B) \)")
match = nand.search(text, nets_start)
if match:
    text = text[:match.start()] + text[match.end():]
    print(f"{match.group(1)} {match.group(2)} taken off its tie net")

# one inverter output joined to a signal net of the design
inverter = re.search(r"^\s*- (spare_(?!pass_east_)\w+_inv_1_\d+) sg13g2_inv_1 ", text, re.M)
net = re.compile(r"^(\s*- (?!spare_)\S+)( \( (?!PIN )\S+ \S+ \))", re.M).search(text, nets_start)
if inverter and net:
    text = text[:net.end(1)] + f" ( {inverter.group(1)} Y )" + text[net.end(1):]
    print(f"{inverter.group(1)} Y joined to {net.group(1).split()[-1]}")

print(f"{moved} pass_east spare cells moved to ({corner_x} {corner_y})")
if not moved or not match or not inverter or not net:
    sys.exit(f"{source}: moved {moved}, nand2 input {bool(match)}, inverter {bool(inverter)}, net {bool(net)}")
with open(target, "w") as file:
    file.write(text)
