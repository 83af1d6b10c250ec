#!/usr/bin/env python3
"""Compares the signal wiring of two DEF files of one design, net by net and layer by layer."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
LAYER_POINTS = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+STYLE \d+)*\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


class DefError(Exception):
    pass


def read_nets(path):
    """Net name to (pins, wiring text, length by layer in um)."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not units or not start or end < 0:
        raise DefError(f"{path}: no UNITS or NETS section")
    scale = int(units.group(1))
    nets = {}
    for statement in text[start.end():end].split(";"):
        match = NET_START.match(statement)
        if not match:
            if statement.strip():
                raise DefError(f"{path}: unread statement {statement.strip()[:60]}")
            continue
        name = match.group(1)
        head, _, wiring = statement.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])))
        wiring = "ROUTED" + wiring if wiring else ""
        wiring = re.sub(r"\s+\+ USE \w+.*$", "", wiring, flags=re.S)
        lengths = {}
        for segment in LAYER_POINTS.finditer(wiring):
            layer = segment.group(1)
            points = []
            for x, y in POINT.findall(segment.group(2)):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / scale
            lengths[layer] = lengths.get(layer, 0.0) + length
        nets[name] = (pins, " ".join(wiring.split()), lengths)
    if len(nets) != int(start.group(1)):
        raise DefError(f"{path}: {len(nets)} nets read, the section says {start.group(1)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", help="nets whose pins the change was meant to move, one a line")
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, DefError) as error:
        print(f"FAIL {error}")
        return 1

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    repinned = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    rewired = sorted(name for name in set(before) & set(after)
                     if before[name][0] == after[name][0] and before[name][1] != after[name][1])
    print(f"nets: {len(before)} before, {len(after)} after, {len(added)} new, {len(removed)} gone, "
          f"{len(repinned)} with changed pins, {len(rewired)} with the same pins wired again")
    layers = sorted({layer for nets in (before, after) for _, _, lengths in nets.values() for layer in lengths})
    print(f"{'layer':10} {'before um':>12} {'after um':>12} {'change um':>10}")
    for layer in layers:
        old = sum(n[2].get(layer, 0.0) for n in before.values())
        new = sum(n[2].get(layer, 0.0) for n in after.values())
        print(f"{layer:10} {old:12.1f} {new:12.1f} {new - old:10.1f}")
    for title, names in (("new", added), ("changed pins", repinned), ("same pins, wired again", rewired)):
        for name in names:
            old = before[name][2] if name in before else {}
            new = after[name][2]
            change = ", ".join(f"{layer} {new.get(layer, 0.0) - old.get(layer, 0.0):+.1f}"
                               for layer in layers if abs(new.get(layer, 0.0) - old.get(layer, 0.0)) >= 0.05)
            print(f"{title}: {name}: {change or 'same lengths'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
