#!/usr/bin/env python3
"""Holds the signal pins of a routed hopak_sqt DEF to a hand-off pin file."""

import argparse
import csv
import re
import sys

HEADER = ["pin", "direction", "layer", "x", "y", "edge"]
EDGES = ("south", "north", "west", "east")


class DefError(Exception):
    pass


def transform(box, orientation):
    """A pin shape turned by a DEF orientation about its pin's origin."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    turned = [turn(x, y) for x, y in corners]
    xs = [x for x, _ in turned]
    ys = [y for _, y in turned]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    """Database unit, die box and each signal pin's direction and shapes, in database units."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise DefError("no UNITS, DIEAREA or PINS section")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    die_box = (min(x for x, _ in points), min(y for _, y in points),
               max(x for x, _ in points), max(y for _, y in points))

    statements = [s.split() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"PINS: {len(statements)} statements, header says {section.group(1)}")
    pins = {}
    for words in statements:
        if words[0] != "-":
            raise DefError(f"PINS: cannot read '{' '.join(words[:8])}'")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND") or "SPECIAL" in words:
            continue
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None

        # shapes of each port, placed by that port's own status
        ports = [[]]
        places = [None]
        at = 2
        while at < len(words):
            word = words[at]
            if word == "PORT":
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif word == "LAYER":
                box = [int(words[at + i]) for i in (3, 4, 7, 8)]
                ports[-1].append((words[at + 1], box))
                at += 9
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                places[-1] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                at += 6
                continue
            at += 1
        shapes = []
        for port, place in zip(ports, places):
            for layer, box in port:
                if place is None:
                    raise DefError(f"{name}: a shape without a place")
                x, y, orientation = place
                x1, y1, x2, y2 = transform(box, orientation)
                # integer halves rounded down, as the pin file's writer does
                shapes.append((layer, (x1 + x2 + 2 * x) // 2, (y1 + y2 + 2 * y) // 2))
        pins[name] = {"direction": direction, "shapes": shapes}
    return float(units.group(1)), die_box, pins


def edge_of(x, y, die):
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def read_pin_file(path):
    rows = {}
    with open(path, newline="") as file:
        lines = [line for line in file if not line.startswith("#")]
    table = list(csv.reader(lines))
    if not table or table[0] != HEADER:
        raise DefError(f"header is not {','.join(HEADER)}")
    for number, row in enumerate(table[1:], start=2):
        if len(row) != len(HEADER):
            raise DefError(f"row {number} has {len(row)} fields")
        name, direction, layer, x, y, edge = row
        rows.setdefault(name, []).append((direction, layer, float(x), float(y), edge))
    if not rows:
        raise DefError("no pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pin_file")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        rows = read_pin_file(args.pin_file)
    except (OSError, DefError, ValueError) as error:
        print(f"FAIL {args.pin_file}: {error}")
        print("pin file: FAIL (1 mismatches)")
        return 1
    try:
        scale, die, pins = read_def(args.def_file)
    except (OSError, DefError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {args.def_file}: {error}")
        print("pin file: FAIL (1 mismatches)")
        return 1

    mismatches = []
    counts = dict.fromkeys(EDGES, 0)
    for name in sorted(rows):
        if name not in pins:
            mismatches.append(f"{name} is in the pin file but is no signal pin of the DEF")
            continue
        pin = pins[name]
        found = sorted((layer, x, y, edge_of(x, y, die)) for layer, x, y in pin["shapes"])
        wanted = sorted((layer, round(x * scale), round(y * scale), edge) for _, layer, x, y, edge in rows[name])
        for direction, *_ in rows[name]:
            if direction != pin["direction"]:
                mismatches.append(f"{name}: direction {pin['direction']} in the DEF, {direction} in the pin file")
        if len(found) != len(wanted):
            mismatches.append(f"{name}: {len(found)} shapes in the DEF, {len(wanted)} in the pin file")
        for (layer, x, y, edge), (file_layer, file_x, file_y, file_edge) in zip(found, wanted):
            if (layer, x, y, edge) != (file_layer, file_x, file_y, file_edge):
                mismatches.append(f"{name}: {layer} ({x / scale:.3f}, {y / scale:.3f}) {edge} in the DEF, "
                                  f"{file_layer} ({file_x / scale:.3f}, {file_y / scale:.3f}) {file_edge} "
                                  f"in the pin file")
        for _, _, _, edge in wanted:
            counts[edge] = counts.get(edge, 0) + 1
    for name in sorted(set(pins) - set(rows)):
        mismatches.append(f"{name} is a signal pin of the DEF but not in the pin file")

    print("pins compared: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    for mismatch in mismatches:
        print(f"FAIL {mismatch}")
    compared = sum(counts.values())
    if mismatches:
        print(f"pin file: FAIL ({len(mismatches)} mismatches)")
        return 1
    print(f"pin file: PASS ({compared} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
