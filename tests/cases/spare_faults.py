#!/usr/bin/env python3
"""Copies a hopak_sqt DEF with four spare pool faults for the spare check to find."""

import argparse
import re
import sys

from spare_wiring import read_taken, wire_def

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--taken", required=True, help="list of the spares that a change takes")
parser.add_argument("--wire", action="store_true", help="wire the list in first, for a DEF without the change")
args = parser.parse_args()

with open(args.source) as file:
    text = file.read()
rows = read_taken(args.taken)
taken = {row["instance"] for row in rows}
if args.wire:
    text = wire_def(text, rows)
nets_start = text.index("\nNETS ")

# every cell of the pass_east clusters moved to the core's south-west corner
rows_at = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
corner_x = min(x for x, _ in rows_at)
corner_y = min(y for _, y in rows_at)
cell = re.compile(r"^(\s*- spare_pass_east_\d+_\S+ \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M)
text, moved = cell.subn(lambda m: f"{m.group(1)}{corner_x} {corner_y}{m.group(2)}", text)

# one input of a nand2 in another cluster, which the change does not take, taken off its tie net
nand = next((match for match in re.finditer(r" \( (spare_(?!pass_east_)\w+_nand2_1_\d+) (A|B) \)", text[nets_start:])
             if match.group(1) not in taken), None)
if nand:
    start, end = nets_start + nand.start(), nets_start + nand.end()
    text = text[:start] + text[end:]
    print(f"{nand.group(1)} {nand.group(2)} taken off its tie net")

# one inverter output, of a spare that the change does not take, joined to a signal net of the design
inverter = next((match for match in re.finditer(r"^\s*- (spare_(?!pass_east_)\w+_inv_1_\d+) sg13g2_inv_1 ", text, re.M)
                 if match.group(1) not in taken), None)
net = re.compile(r"^(\s*- (?!spare_)\S+)( \( (?!PIN )\S+ \S+ \))", re.M).search(text, text.index("\nNETS "))
if inverter and net:
    text = text[:net.end(1)] + f" ( {inverter.group(1)} Y )" + text[net.end(1):]
    print(f"{inverter.group(1)} Y joined to {net.group(1).split()[-1]}")

# one input of a taken spare put on the net of another listed driver
inputs = [row for row in rows if row["driver"] and row["instance"].startswith("spare_")]
wrong = None
if inputs:
    other = next((row for row in rows if row["driver"] and row["driver"] != inputs[0]["driver"]), None)
    if other:
        wrong = dict(inputs[0], driver=other["driver"])
        text = wire_def(text, [wrong])
        print(f"{wrong['instance']} {wrong['pin']} put on the net of {'/'.join(other['driver'])}, "
              f"where the list gives {'/'.join(inputs[0]['driver'])}")

print(f"{moved} pass_east spare cells moved to ({corner_x} {corner_y})")
if not moved or not nand or not inverter or not net or not wrong:
    sys.exit(f"{args.source}: moved {moved}, nand2 input {bool(nand)}, inverter {bool(inverter)}, net {bool(net)}, "
             f"taken spare input {bool(wrong)}")
with open(args.target, "w") as file:
    file.write(text)
