#!/usr/bin/env python3
"""Nets of a SPEF whose resistor network does not join every pin: an open, or wiring that the
extractor could not follow. Prints one net name a line and exits 1 if any is found."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py FILE.spef")
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def finish():
        if net is None:
            return
        if len(pins) > 1 and len({find(pin) for pin in pins}) > 1:
            opens.append(names.get(net, net))

    with open(sys.argv[1]) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                finish()
                nets += 1
                section = "net"
                net = words[1]
                pins = []
                parent = {}
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                finish()
                net = None
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                parent[find(words[1])] = find(words[2])
    if nets == 0:
        sys.exit(f"{sys.argv[1]}: no net read")
    for name in opens:
        print(name)
    print(f"{len(opens)} of {nets} nets with pins that the wiring does not join", file=sys.stderr)
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
