#!/usr/bin/env python3
"""Reads the ID revision field from the constant cells of a flat hopak_sqt netlist."""

import argparse
import re
import sys

BITS = 8
CELLS = {"u_high": ("sg13g2_tiehi", "L_HI", 1), "u_low": ("sg13g2_tielo", "L_LO", 0)}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


class NetlistError(Exception):
    pass


def rtl_revision(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'([dhb])([0-9a-fA-F_]+)\s*;", text)
    if not match:
        raise NetlistError(f"{path}: no REVISION = 8'dN, 8'hN or 8'bN")
    value = int(match.group(2).replace("_", ""), {"d": 10, "h": 16, "b": 2}[match.group(1)])
    if value >= 1 << BITS:
        raise NetlistError(f"{path}: REVISION {value} does not fit in {BITS} bits")
    return value


class Netlist:
    """Bit-level connections of one flat module, with the nets that assign statements join."""

    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.ranges = {}
        self.pins = {}
        self.cells = {}
        self.outputs = set()
        self.parent = {}
        self.parse()

    # token stream
    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'more'} at token {self.at}, found {token}")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"\\|[A-Za-z_]", token):
            raise NetlistError(f"expected a name at token {self.at - 1}, found {token}")
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    # An expression becomes a list of bit names, None for a constant bit.
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.tokens[self.at]) and self.tokens[self.at + 1] == "{":
                count = int(self.take())
                inner = self.expression_list()
                self.take("}")
                return inner * count
            bits = self.expression_list()
            self.take("}")
            return bits
        if re.fullmatch(r"\d+'.*", token):
            self.take()
            return [None] * int(token.split("'")[0])
        name = self.name()
        if self.peek() == "[":
            high, low = self.range()
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression_list(self):
        bits = self.expression()
        while self.peek() == ",":
            self.take()
            bits += self.expression()
        return bits

    def join(self, a, b):
        self.parent[self.root(a)] = self.root(b)

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module, so the netlist is not flat")
            self.name()
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise NetlistError("no module")

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.name()
                if span:
                    self.ranges[name] = span
                if keyword == "output":
                    self.outputs.update(self.bits_of(name))
                if self.take() == ";":
                    break
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} at token {self.at}")
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    self.join(a, b)
        else:
            master = self.name()
            if self.peek() == "#":
                raise NetlistError(f"parameters on an instance of {master}")
            instance = self.name()
            self.cells[instance] = master
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                bits = self.expression_list() if self.peek() != ")" else []
                self.take(")")
                for index, bit in enumerate(bits):
                    if bit is not None:
                        self.pins.setdefault(bit, []).append((instance, pin if len(bits) == 1 else f"{pin}[{index}]"))
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--package", required=True, help="RTL package that sets REVISION")
    args = parser.parse_args()

    try:
        expected = rtl_revision(args.package)
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("revision field: FAIL (1 faults)")
        return 1

    # The netlist is searched once for the constant cells' own pins.
    wanted = {f"u_host.g_revision[{bit}].u_bit.{cell}": pin
              for bit in range(BITS) for cell, (_, pin, _) in CELLS.items()}
    pin_bits = {}
    for net, members in netlist.pins.items():
        for instance, pin in members:
            if wanted.get(instance) == pin:
                pin_bits[instance] = net

    # nets joined by assign statements
    groups = {}
    for bit in set(netlist.pins) | netlist.outputs:
        groups.setdefault(netlist.root(bit), []).append(bit)

    faults = []
    value = 0
    print(f"{'bit':>3} {'cell':6} {'read':>4} {'rtl':>3}  loads")
    for bit in range(BITS):
        driving = []
        for cell, (master, pin, level) in CELLS.items():
            instance = f"u_host.g_revision[{bit}].u_bit.{cell}"
            if instance not in netlist.cells:
                faults.append(f"bit {bit}: no cell {instance}")
                continue
            if netlist.cells[instance] != master:
                faults.append(f"bit {bit}: {instance} is a {netlist.cells[instance]}, not a {master}")
                continue
            net = pin_bits.get(instance)
            if net is None:
                continue
            group = groups.get(netlist.root(net), [])
            loads = [f"{i}/{p}" for b in group for i, p in netlist.pins.get(b, []) if (i, p) != (instance, pin)]
            loads += [f"port {b}" for b in group if b in netlist.outputs]
            if loads:
                driving.append((cell, level, loads))
        rtl = (expected >> bit) & 1
        if len(driving) != 1:
            cells = " and ".join(f"{cell} ({len(loads)} loads, such as {loads[0]})" for cell, _, loads in driving)
            faults.append(f"bit {bit}: both {cells} drive the field" if driving
                          else f"bit {bit}: neither cell drives the field")
            print(f"{bit:3d} {'-':6} {'-':>4} {rtl:3d}")
            continue
        cell, level, loads = driving[0]
        value |= level << bit
        print(f"{bit:3d} {cell:6} {level:4d} {rtl:3d}  {len(loads)} ({', '.join(loads[:2])})")
        if level != rtl:
            faults.append(f"bit {bit}: reads {level} from {cell}, the RTL's REVISION has {rtl}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"revision field: FAIL ({len(faults)} faults)")
        return 1
    print(f"revision field: PASS (0x{value:02X})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
