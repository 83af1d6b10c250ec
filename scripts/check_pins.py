#!/usr/bin/env python3
"""Holds the pins of the revised hopak_sqt outline to those of the base outline."""

import argparse
import re
import sys

TOLERANCE = 1e-6


def read_vars(path):
    values = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2:
                try:
                    values[words[0]] = float(words[1])
                except ValueError:
                    values[words[0]] = words[1]
    return values


class Pins:
    """Die and signal pins of a DEF, in microns."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            text = file.read()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(value) / scale for value in die]
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
        self.pins = {}
        for statement in section.split(";"):
            words = statement.split()
            if not words or words[0] != "-" or "SPECIAL" in words:
                continue
            name = words[1]
            pin = {"layer": None, "shape": None, "at": None, "orient": None, "shapes": words.count("LAYER")}
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["layer"] = words[at + 1]
                pin["shape"] = tuple(int(words[at + i]) / scale for i in (3, 4, 7, 8))
            for status in ("FIXED", "PLACED", "COVER"):
                if status in words:
                    at = words.index(status)
                    pin["at"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
                    pin["orient"] = words[at + 5]
            self.pins[name] = pin

    def edge(self, name):
        x, y = self.pins[name]["at"]
        distances = {"south": y - self.die[1], "north": self.die[3] - y,
                     "west": x - self.die[0], "east": self.die[2] - x}
        side = min(distances, key=distances.get)
        return side if distances[side] < 1.0 else "inside"


def same(a, b):
    return abs(a - b) < TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("revised_def")
    parser.add_argument("--vars", required=True, help="floorplan.vars of the base outline")
    args = parser.parse_args()

    base = Pins(args.base_def)
    revised = Pins(args.revised_def)
    plan = read_vars(args.vars)
    faults = []

    # outline: the strip comes off the top, nothing else moves
    lowered = plan["strip_height"]
    if not (same(revised.die[0], base.die[0]) and same(revised.die[1], base.die[1])
            and same(revised.die[2], base.die[2]) and same(revised.die[3], base.die[3] - lowered)):
        faults.append(f"die {revised.die} is not the base's {base.die} less {lowered:.2f} um at the top")

    missing = sorted(set(base.pins) - set(revised.pins))
    added = sorted(set(revised.pins) - set(base.pins))
    if missing:
        faults.append(f"{len(missing)} base pins missing, such as {missing[0]}")
    if added:
        faults.append(f"{len(added)} pins not in the base, such as {added[0]}")

    counts = {"south": 0, "east": 0, "west": 0, "north": 0}
    north = []
    for name in sorted(set(base.pins) & set(revised.pins)):
        was, now = base.pins[name], revised.pins[name]
        if was["at"] is None or now["at"] is None or was["shapes"] != 1 or now["shapes"] != 1:
            faults.append(f"{name} is not placed as one shape in both outlines")
            continue
        side = base.edge(name)
        if side not in counts:
            faults.append(f"{name} lies inside the base die at {was['at']}")
            continue
        counts[side] += 1
        if revised.edge(name) != side:
            faults.append(f"{name} moved from the {side} edge to the {revised.edge(name)} edge")
        if now["layer"] != was["layer"] or now["shape"] != was["shape"] or now["orient"] != was["orient"]:
            faults.append(f"{name}: {now['layer']} {now['shape']} {now['orient']}, "
                          f"base {was['layer']} {was['shape']} {was['orient']}")
        x, y = now["at"]
        if side == "north":
            north.append(name)
            if not same(x, was["at"][0]) or not same(y, was["at"][1] - lowered):
                faults.append(f"{name} at ({x:.2f}, {y:.2f}), not at the base's x {was['at'][0]:.2f} "
                              f"on the lowered edge (y {was['at'][1] - lowered:.2f})")
        else:
            if not same(x, was["at"][0]) or not same(y, was["at"][1]):
                faults.append(f"{name} ({side}) at ({x:.2f}, {y:.2f}), base ({was['at'][0]:.2f}, {was['at'][1]:.2f})")
            if y + now["shape"][3] > plan["strip_bottom"] + TOLERANCE:
                faults.append(f"{name} ({side}) reaches into the north strip at y {y:.2f}")

    # north pins in the base's order from west to east
    base_order = sorted(north, key=lambda name: base.pins[name]["at"][0])
    revised_order = sorted(north, key=lambda name: revised.pins[name]["at"][0])
    if base_order != revised_order:
        faults.append("north pins are not in the base's order")

    print(", ".join(f"{side} {count}" for side, count in counts.items()) + " pins compared")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} faults in {args.revised_def} against {args.base_def}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
