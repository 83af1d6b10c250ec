#!/usr/bin/env python3
"""Copies a hopak_sqt DEF or netlist with the pins of a change's spare list moved to the nets it gives."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_spares import DefError, read_taken  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MEMBER = r"\(\s*{}\s+{}\s*\)"


def plain(name):
    return name.replace("\\", "").strip()


def wire_def(text, rows):
    """Moves each listed pin to its net in the DEF's NETS section; a new net is added at the end."""
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise DefError("no COMPONENTS or NETS section")
    raw = {plain(name): name for name in re.findall(r"^\s*- (\S+) ", components.group(1), re.M)}
    parts = nets.group(2).split(";")
    heads = [re.split(r"(\s\+\s)", part, maxsplit=1) for part in parts[:-1]]
    index = {}
    net_of = {}
    for number, head in enumerate(heads):
        index[head[0].split()[1]] = number
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            net_of[(plain(instance), pin)] = number

    # Every target is found before any pin moves, since a driver's net is that of the start layout.
    targets = []
    for row in rows:
        if row["instance"] not in raw:
            raise DefError(f"no instance {row['instance']}")
        if row["driver"]:
            driver = (row["driver"][0], row["driver"][1])
            if driver not in net_of:
                raise DefError(f"{'/'.join(driver)} is on no net")
            targets.append(net_of[driver])
        else:
            if row["net"] not in index:
                index[row["net"]] = len(heads)
                heads.append([f"\n    - {row['net']} "])
            targets.append(index[row["net"]])
    for row, target in zip(rows, targets):
        instance = raw[row["instance"]]
        old = net_of.get((row["instance"], row["pin"]))
        if old is not None:
            heads[old][0] = re.sub(MEMBER.format(re.escape(instance), re.escape(row["pin"])), "", heads[old][0])
        heads[target][0] = heads[target][0].rstrip() + f" ( {instance} {row['pin']} ) "
        net_of[(row["instance"], row["pin"])] = target

    body = ";".join("".join(head) for head in heads) + ";" + parts[-1]
    return text[:nets.start()] + f"NETS {len(heads)} ;\n" + body + text[nets.end(2):]


def netlist_instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
        found[plain(match.group(2))] = {"master": match.group(1), "name": match.group(2).strip(),
                                        "pins": pins, "span": match.span()}
    return found


def rewrite_netlist(text, instances, changed, wires, added=""):
    """Writes the changed instances back, with new wires after the module header and new cells at the end."""
    for name in sorted(changed, key=lambda name: instances[name]["span"][0], reverse=True):
        cell = instances[name]
        # An escaped name ends at white space, so it keeps a space before the parenthesis.
        pins = ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})"
                               for pin, net in cell["pins"].items())
        start, end = cell["span"]
        text = text[:start] + f" {cell['master']} {cell['name']} ({pins});\n" + text[end:]
    header = text.index(";", text.index("module")) + 1
    declarations = "".join(f"\n wire {wire};" for wire in wires)
    text = text[:header] + declarations + text[header:]
    end = text.rindex("endmodule")
    return text[:end] + added + text[end:]


def wire_netlist(text, rows):
    instances = netlist_instances(text)
    targets = []
    wires = []
    for row in rows:
        if row["instance"] not in instances:
            raise DefError(f"no instance {row['instance']}")
        if row["driver"]:
            driver, pin = row["driver"]
            net = instances.get(driver, {}).get("pins", {}).get(pin)
            if not net:
                raise DefError(f"{driver}/{pin} is on no net")
            targets.append(net)
        else:
            if row["net"] not in wires:
                wires.append(row["net"])
            targets.append(row["net"])
    changed = set()
    for row, net in zip(rows, targets):
        instances[row["instance"]]["pins"][row["pin"]] = net
        changed.add(row["instance"])
    return rewrite_netlist(text, instances, changed, wires)


def main():
    listing, source, target = sys.argv[1:4]
    with open(source) as file:
        text = file.read()
    try:
        rows = read_taken(listing)
        text = wire_def(text, rows) if source.endswith(".def") else wire_netlist(text, rows)
    except DefError as error:
        sys.exit(f"{source}: {error}")
    with open(target, "w") as file:
        file.write(text)
    print(f"{len(rows)} pins of {listing} wired into {target}")


if __name__ == "__main__":
    main()
