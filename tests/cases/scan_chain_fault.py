#!/usr/bin/env python3
"""Copies a scan-stitched hopak_sqt netlist with the scan inputs of two neighbouring flops swapped."""

import re
import sys

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as file:
    text = file.read()

instance = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);$", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)?\s*\)")

# scan flops, and the buffers, inverter pairs and lockup latch that may stand between them
flops = {}
loads = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = {p.group(1): (p.group(2) or "").strip() for p in pin.finditer(body)}
    if cell.startswith("sg13g2_sdf"):
        flops[name] = (match, pins)
        loads.setdefault(pins["SCD"], []).append(("flop", name))
    elif re.match(r"sg13g2_(buf_|dlygate|inv_)", cell):
        loads.setdefault(pins["A"], []).append(("buffer", pins.get("X", pins.get("Y"))))
    elif cell.startswith("sg13g2_dllrq"):
        loads.setdefault(pins["D"], []).append(("latch", pins["Q"]))


def next_flop(net):
    """First scan flop reached from a net through repeaters and the lockup latch."""
    nets = [net]
    while nets:
        for kind, item in loads.get(nets.pop(0), []):
            if kind == "flop":
                return item
            nets.append(item)
    return None


order = []
flop = next_flop(f"scan_in[{chain}]")
while flop is not None and len(order) <= len(flops):
    order.append(flop)
    flop = next_flop(flops[flop][1]["Q"])
if len(order) < 4:
    sys.exit(f"{source}: chain {chain} traced to {len(order)} flops")

# The earlier flop then feeds itself and the later one takes the chain on, so the
# chain is one flop shorter and still free of unknowns.
first, second = order[len(order) // 2], order[len(order) // 2 + 1]
swaps = {first: flops[second][1]["SCD"], second: flops[first][1]["SCD"]}
pieces = []
end = 0
for name in sorted(swaps, key=lambda n: flops[n][0].start()):
    match = flops[name][0]
    body = re.sub(r"\.SCD\(\s*(\\\S+ |[^\s()]+)\s*\)", lambda m: f".SCD({swaps[name]}{' ' if swaps[name].startswith(chr(92)) else ''})", match.group(0), count=1)
    pieces += [text[end:match.start()], body]
    end = match.end()
pieces.append(text[end:])

with open(target, "w") as file:
    file.write("".join(pieces))
print(f"chain {chain}: scan inputs of flops {len(order) // 2} and {len(order) // 2 + 1} of {len(order)} swapped "
      f"({first.strip()}, {second.strip()})")
