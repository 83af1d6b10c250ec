#!/usr/bin/env python3
"""Writes two copies of a hopak_sqt netlist with an ID revision bit read wrongly at its multiplexer pin."""

import os
import re
import sys

from spare_wiring import netlist_instances, rewrite_netlist

source, map_path, folder = sys.argv[1:4]
with open(source) as file:
    text = file.read()
pins = {}
with open(map_path) as file:
    for line in file:
        words = line.split()
        if words and not words[0].startswith("#"):
            pins.setdefault(int(words[0]), words[1].rsplit("/", 1))
instances = netlist_instances(text)
for bit in (0, 1):
    name, pin = pins[bit]
    if pin not in instances.get(name, {}).get("pins", {}):
        sys.exit(f"{source}: {name}/{pin} of revision bit {bit} is not connected")

# bit 1 read from the output of a flop
flop = next((name for name, cell in sorted(instances.items())
             if re.match(r"sg13g2_s?dfrbp", cell["master"]) and cell["pins"].get("Q")), None)
if flop is None:
    sys.exit(f"{source}: no flop with a connected Q")
name, pin = pins[1]
instances[name]["pins"][pin] = instances[flop]["pins"]["Q"]
with open(os.path.join(folder, "revision_flop.v"), "w") as file:
    file.write(rewrite_netlist(text, instances, {name}, []))
print(f"revision bit 1: {name}/{pin} moved to the net of {flop}/Q")

# bit 0 through an inverter more than the field wants
instances = netlist_instances(text)
name, pin = pins[0]
old = instances[name]["pins"][pin]
instances[name]["pins"][pin] = "revision_fault_inverted"
inverter = f" sg13g2_inv_1 revision_fault_inverter (.A({old}{' ' if old.startswith(chr(92)) else ''}),\n" \
           "    .Y(revision_fault_inverted));\n"
with open(os.path.join(folder, "revision_polarity.v"), "w") as file:
    file.write(rewrite_netlist(text, instances, {name}, ["revision_fault_inverted"], inverter))
print(f"revision bit 0: {name}/{pin} moved behind a new inverter on {old}")
