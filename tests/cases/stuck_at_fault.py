#!/usr/bin/env python3
"""Copies a netlist with one input pin of one instance tied to a constant, a stuck-at fault."""

import re
import sys

source, target, instance, pin, value = sys.argv[1:6]
with open(source) as file:
    text = file.read()

# an escaped name ends at a space, a plain one at a word boundary
name = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else re.escape(instance) + r"\b"
statement = re.compile(r"^ *\w+ +" + name + r" *\(.*?\);$", re.M | re.S)
matches = list(statement.finditer(text))
if len(matches) != 1:
    sys.exit(f"{source}: {len(matches)} instances named {instance}")
match = matches[0]
connection = re.compile(r"\." + re.escape(pin) + r"\(\s*(\\\S+ |[^\s()]+)\s*\)")
body, count = connection.subn(f".{pin}(1'b{value})", match.group(0))
if count != 1:
    sys.exit(f"{source}: {instance} has no connection of pin {pin}")

with open(target, "w") as file:
    file.write(text[:match.start()] + body + text[match.end():])
print(f"{instance} {pin} tied to {value}")
