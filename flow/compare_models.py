#!/usr/bin/env python3
"""Port arcs of two timing models of the block, side by side: how far each moved."""

import argparse
import re
import sys


def block_end(text, start):
    """Index of the brace that closes the block opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def arcs(path):
    """Each port's arcs as (pin, related pin, timing type, table) -> the table's first entry, at
    the smallest transition and load, which is where a port driven by a strong buffer and
    lightly loaded sits."""
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin = pin_match.group(1)
        body = text[pin_match.end() - 1:block_end(text, pin_match.end() - 1) + 1]
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            block = body[timing.end() - 1:block_end(body, timing.end() - 1) + 1]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", block)
            name = kind.group(1) if kind else (sense.group(1) if sense else "combinational")
            for table, values in re.findall(r"(\w+)\([^)]*\)\s*\{\s*values\(([^;]*)\);", block, re.S):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]
                if not numbers:
                    raise ValueError(f"{path}: pin {pin} has an empty {table}")
                found[(pin, related.group(1) if related else "-", name, table)] = numbers[0]
    if not found:
        raise ValueError(f"{path}: no timing arc read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    old = arcs(args.old)
    new = arcs(args.new)
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    shared = sorted(set(old) & set(new))
    for key in only_old[:args.show]:
        print(f"only in {args.old}: {' '.join(key)}")
    for key in only_new[:args.show]:
        print(f"only in {args.new}: {' '.join(key)}")
    moves = {}
    for key in shared:
        kind = key[2]
        moves.setdefault(kind, []).append((new[key] - old[key], key))
    print(f"{len(shared)} arcs in both, {len(only_old)} only in the old model, {len(only_new)} only in the new")
    for kind, items in sorted(moves.items()):
        items.sort(key=lambda item: abs(item[0]), reverse=True)
        largest, key = items[0]
        mean = sum(move for move, _ in items) / len(items)
        print(f"{kind:20} {len(items):5d} tables, mean move {mean * 1000:+7.1f} ps, largest {largest * 1000:+7.1f} ps "
              f"({key[0]} {key[3]})")
    return 1 if only_old or only_new else 0


if __name__ == "__main__":
    sys.exit(main())
