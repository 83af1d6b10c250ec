#!/usr/bin/env python3
"""Reads the ID revision field of a flat hopak_sqt netlist at the read multiplexer pins of a map."""

import argparse
import re
import sys

from check_spares import read_lef

BITS = 8
TIES = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
CELLS = {"u_high": "sg13g2_tiehi", "u_low": "sg13g2_tielo"}
DEPTH = 64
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


def constant_bits(token):
    """Bits of a sized literal, most significant first, each as ' and its value."""
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width)
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x" * width
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz?" else bin(int(digit, 1 << size))[2:].zfill(size)
                       for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + ("x" if bit in "z?" else bit) for bit in bits]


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
        self.connections = {}
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.assigned = []
        self.parent = {}
        self.parse()

        # nets joined by assign statements, and the constants assigned to them
        self.groups = {}
        for bit in set(self.pins) | self.inputs | self.outputs | {bit for bit, _ in self.assigned}:
            self.groups.setdefault(self.root(bit), []).append(bit)
        self.constants = {}
        for bit, value in self.assigned:
            self.constants.setdefault(self.root(bit), []).append(value)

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

    # An expression becomes a list of bit names, with a constant bit as ' and its value.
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
            return constant_bits(token)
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
                if keyword == "input":
                    self.inputs.update(self.bits_of(name))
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
                if a.startswith("'"):
                    raise NetlistError(f"assign to a constant at token {self.at}")
                if b.startswith("'"):
                    self.assigned.append((a, b))
                else:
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
                    name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    self.connections[(instance, name)] = bit
                    if not bit.startswith("'"):
                        self.pins.setdefault(bit, []).append((instance, name))
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def drivers(self, bit, macros):
        """Cell outputs, input ports and constants on the net of a bit."""
        root = self.root(bit)
        found = [("constant", value) for value in self.constants.get(root, [])]
        for member in self.groups.get(root, [bit]):
            if member in self.inputs:
                found.append(("port", member))
            for instance, pin in self.pins.get(member, []):
                master = self.cells[instance]
                if master not in macros:
                    raise NetlistError(f"{instance} is a {master}, which is in no LEF")
                if pin in macros[master]["outputs"]:
                    found.append((instance, pin))
        return found


def read_map(path):
    """Read multiplexer pins of each field bit: bit, instance/pin, cell."""
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or "/" not in words[1]:
                raise NetlistError(f"{path}:{number}: not 'bit instance/pin cell'")
            bit = int(words[0])
            if bit >= BITS:
                raise NetlistError(f"{path}:{number}: bit {bit} is outside the field")
            instance, pin = words[1].rsplit("/", 1)
            pins.setdefault(bit, []).append((instance, pin, words[2]))
    missing = [str(bit) for bit in range(BITS) if bit not in pins]
    if missing:
        raise NetlistError(f"{path}: no pin for bit {', '.join(missing)}")
    return pins


def follow(netlist, macros, instance, pin):
    """Value of a pin, traced back through buffers and inverters to a tie cell, with the path."""
    steps = [f"{instance}/{pin}"]
    inverted = 0
    bit = netlist.connections.get((instance, pin))
    for _ in range(DEPTH):
        if bit is None:
            return None, steps, "is on no net"
        if bit.startswith("'"):
            return None, steps, f"is on the constant 1'b{bit[1]}, not on a tie cell"
        drivers = netlist.drivers(bit, macros)
        if not drivers:
            return None, steps, f"reaches net {bit}, which has no driver"
        if len(drivers) > 1:
            names = ", ".join(f"{a}/{b}" if a not in ("port", "constant") else f"{a} {b}" for a, b in drivers[:3])
            return None, steps, f"reaches net {bit}, which has {len(drivers)} drivers ({names})"
        source, output = drivers[0]
        if source == "port":
            return None, steps, f"reaches the input port {output}"
        if source == "constant":
            return None, steps, f"reaches net {bit}, assigned the constant 1'b{output[1]}"
        master = netlist.cells[source]
        steps.append(f"{source}/{output} ({master})")
        if master in TIES:
            return TIES[master][1] ^ inverted, steps, None
        if master.startswith("sg13g2_inv_"):
            inverted ^= 1
        elif not master.startswith("sg13g2_buf_"):
            return None, steps, f"leads to {source}/{output}, a {master}, which is no tie cell, buffer or inverter"
        bit = netlist.connections.get((source, "A"))
    return None, steps, f"passes more than {DEPTH} buffers and inverters"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--package", required=True, help="RTL package that sets REVISION")
    parser.add_argument("--map", required=True, help="read multiplexer pin of each field bit")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        expected = rtl_revision(args.package)
        pins = read_map(args.map)
        macros = read_lef(args.lef)
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("revision field: FAIL (1 faults)")
        return 1

    faults = []
    value = 0
    print(f"{'bit':>3} {'read':>4} {'rtl':>3}  path from the multiplexer pin")
    for bit in range(BITS):
        rtl = (expected >> bit) & 1
        for instance, pin, cell in pins[bit]:
            master = netlist.cells.get(instance)
            if master != cell:
                found = f"a {master}" if master else "missing"
                faults.append(f"bit {bit}: {instance} is {found} in the netlist, a {cell} in the map, "
                              f"so the map was made from another netlist")
                print(f"{bit:3d} {'-':>4} {rtl:3d}  {instance}/{pin}")
                continue
            try:
                read, steps, problem = follow(netlist, macros, instance, pin)
            except NetlistError as error:
                read, steps, problem = None, [f"{instance}/{pin}"], f"cannot be followed: {error}"
            print(f"{bit:3d} {'-' if read is None else read:>4} {rtl:3d}  {' <- '.join(steps)}")
            if problem:
                faults.append(f"bit {bit}: {instance}/{pin} {problem}")
            elif read != rtl:
                faults.append(f"bit {bit}: {instance}/{pin} reads {read}, the package's REVISION has {rtl}")
            else:
                value |= read << bit

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"revision field: FAIL ({len(faults)} faults)")
        return 1
    print(f"revision field: PASS (0x{value:02X})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
