#!/usr/bin/env python3
"""Holds the spare cell pool of a placed or routed hopak_sqt DEF to its reach and ties."""

import argparse
import re
import sys

UNITS = (
    ("g_port[0].", "search0"),
    ("g_port[1].", "search1"),
    ("g_port[2].", "search2"),
    ("g_port[3].", "search3"),
    ("u_merge_arbiter.", "classify"),
    ("u_classify.", "classify"),
    ("u_byte_arbiter.", "bytes"),
    ("u_bytes.", "bytes"),
    ("u_pass_through.west_stage", "pass_west"),
    ("u_pass_through.east_stage", "pass_east"),
    ("u_host.", "host"),
    ("u_host_reset.", "host"),
    ("u_command.", "host"),
    ("u_statistics.", "host"),
    ("u_init_sweep.", "host"),
    ("u_core_reset.", "host"),
)
TIE_FANOUT = 8
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
SPARE_NAME = re.compile(r"spare_(\w+?)_(\d+)_(tie_low_\d+|tie_high|\w+_\d+)$")
PRINTED_PER_UNIT = 5


class DefError(Exception):
    pass


def read_lef(paths):
    """Size and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": (0.0, 0.0), "inputs": set(), "outputs": set(), "supplies": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    if words[1] == "INPUT":
                        macro["inputs"].add(pin)
                    elif words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    macro["supplies"].add(pin)
                elif pin and words == ["END", pin]:
                    pin = None
    for macro in macros.values():
        macro["inputs"] -= macro["supplies"]
        macro["outputs"] -= macro["supplies"]
    return macros


def section(text, name):
    """Statements of one DEF section, checked against the count in its header."""
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    statements = [s.strip() for s in match.group(2).split(";")]
    statements = [s for s in statements if s]
    if len(statements) != int(match.group(1)):
        raise DefError(f"{name}: {len(statements)} statements, header says {match.group(1)}")
    for statement in statements:
        if not statement.startswith("- "):
            raise DefError(f"{name}: cannot read '{statement[:60]}'")
    return statements


class Design:
    def __init__(self, path, macros):
        with open(path) as file:
            text = file.read()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise DefError("no UNITS DISTANCE MICRONS")
        scale = float(units.group(1))

        # components, with their centres
        self.components = {}
        for statement in section(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            centre = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    if words[at + 1] != "(" or words[at + 4] != ")":
                        raise DefError(f"COMPONENTS: cannot read the place of {name}")
                    if master not in macros:
                        raise DefError(f"{name}: master {master} is in no LEF")
                    width, height = macros[master]["size"]
                    if words[at + 5] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    centre = (int(words[at + 2]) / scale + width / 2.0, int(words[at + 3]) / scale + height / 2.0)
            self.components[name] = {"master": master, "centre": centre}

        # ports, with their directions
        self.port_directions = {}
        for statement in section(text, "PINS"):
            words = statement.split()
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.port_directions[words[1]] = direction

        # connections of every net, up to its first property
        self.members = {}
        self.net_of = {}
        for statement in section(text, "NETS"):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            name = head.split(None, 2)[1]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.members[name] = members
            for member in members:
                self.net_of[member] = name


def read_taken(path):
    """Rows of a change's list of spares: instance, pin and the net that the change puts the pin on,
    either a driver's net of the start layout or a new net of its own."""
    rows = []
    seen = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise DefError(f"{path}:{number}: not 'instance pin connection'")
            instance, pin, connection = words
            row = {"instance": instance, "pin": pin, "line": number, "net": None, "driver": None}
            if connection.startswith("="):
                if not re.fullmatch(r"\w+", connection[1:]):
                    raise DefError(f"{path}:{number}: '{connection}' is no net name")
                row["net"] = "gating_" + connection[1:]
            elif re.fullmatch(r"\S+/\w+", connection):
                row["driver"] = tuple(connection.rsplit("/", 1))
            else:
                raise DefError(f"{path}:{number}: '{connection}' is neither DRIVER/PIN nor =NAME")
            if (instance, pin) in seen:
                raise DefError(f"{path}:{number}: {instance} {pin} is listed on line {seen[(instance, pin)]} too")
            seen[(instance, pin)] = number
            rows.append(row)
    if not rows:
        raise DefError(f"{path}: no rows")
    return rows


def unit_of(name):
    plain = name.replace("\\", "")
    for prefix, unit in UNITS:
        if plain.startswith(prefix):
            return unit
    return None


def is_register(name, master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf")) and not name.startswith("spare_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kind", action="append", required=True, help="master=count of one cluster")
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--taken", help="list of the spares that a change takes, with every pin it connects")
    args = parser.parse_args()

    kinds = {}
    for kind in args.kind:
        master, _, count = kind.partition("=")
        kinds[master] = int(count)
    faults = []

    def fault(text, count=1):
        print(f"FAIL {text}")
        faults.extend([text] * count)

    try:
        macros = read_lef(args.lef)
        design = Design(args.def_file, macros)
    except (OSError, DefError, ValueError, IndexError) as error:
        fault(f"{args.def_file}: {error}")
        print(f"spare pool: FAIL ({len(faults)} faults)")
        return 1
    try:
        rows = read_taken(args.taken) if args.taken else []
    except (OSError, DefError) as error:
        fault(str(error))
        print(f"spare pool: FAIL ({len(faults)} faults)")
        return 1
    components = design.components

    # clusters from the cell names
    clusters = {}
    spare_of = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fault(f"{name}: not a spare cell name")
            continue
        key = f"spare_{match.group(1)}_{match.group(2)}"
        cluster = clusters.setdefault(key, {"cells": [], "ties": [], "counts": {}})
        role = match.group(3)
        master = component["master"]
        spare_of[name] = key
        if role.startswith("tie_"):
            wanted = TIE_HIGH if role == "tie_high" else TIE_LOW
            if master != wanted:
                fault(f"{name}: master {master}, not {wanted}")
            cluster["ties"].append(name)
        else:
            # The spare flops sit in the scan chains, so repair may size them: a flop counts
            # as its kind in any drive strength.
            if master not in kinds and master.startswith(("sg13g2_df", "sg13g2_sdf")):
                master = next((kind for kind in kinds if kind.rsplit("_", 1)[0] == master.rsplit("_", 1)[0]), master)
            if master not in kinds:
                fault(f"{name}: master {master} is not a spare kind")
            cluster["cells"].append(name)
            cluster["counts"][master] = cluster["counts"].get(master, 0) + 1
        if component["centre"] is None:
            fault(f"{name} is not placed")
    if not clusters:
        fault(f"{args.def_file} holds no spare cell")

    # the change's list, with DEF names
    plain = {name.replace("\\", ""): name for name in components}
    listed = {}
    listed_loads = {}
    new_nets = {}
    taken = {}
    for row in rows:
        where = f"{args.taken}:{row['line']}"
        instance = plain.get(row["instance"])
        if instance is None:
            fault(f"{where}: no instance {row['instance']} in the DEF")
            continue
        master = components[instance]["master"]
        pin = row["pin"]
        output = pin in macros.get(master, {}).get("outputs", ())
        if not output and pin not in macros.get(master, {}).get("inputs", ()):
            fault(f"{where}: {row['instance']} ({master}) has no signal pin {pin}")
            continue
        if instance in spare_of and instance not in clusters[spare_of[instance]]["cells"]:
            fault(f"{where}: {instance} is a tie cell, which a change does not take")
            continue
        if row["driver"]:
            driver = plain.get(row["driver"][0])
            driver_pin = row["driver"][1]
            if output:
                fault(f"{where}: output {row['instance']} {pin} is put on the net of another driver")
                continue
            if driver is None:
                fault(f"{where}: no driver {row['driver'][0]} in the DEF")
                continue
            if driver_pin not in macros.get(components[driver]["master"], {}).get("outputs", ()):
                fault(f"{where}: {row['driver'][0]} {driver_pin} is no output")
                continue
            # A spare gate's output drives nothing in the start layout, so only a flop's Q and
            # a tie's output can be named as a driver.
            if driver in spare_of and driver in clusters[spare_of[driver]]["cells"] and driver_pin != "Q":
                fault(f"{where}: {row['driver'][0]} {driver_pin} drives no net before the change")
                continue
            row = dict(row, driver=(driver, driver_pin))
            listed_loads.setdefault(row["driver"], set()).add((instance, pin))
        elif output:
            new_nets.setdefault(row["net"], []).append((instance, pin))
        listed[(instance, pin)] = row
        if instance in spare_of:
            taken.setdefault(instance, []).append(pin)
    for net in sorted({row["net"] for row in listed.values() if row["net"]}):
        if len(new_nets.get(net, [])) != 1:
            fault(f"{args.taken}: {len(new_nets.get(net, []))} listed outputs drive {net}, not one")

    # every listed pin on the net that the list gives
    for (instance, pin), row in sorted(listed.items()):
        net = design.net_of.get((instance, pin))
        if row["driver"]:
            wanted = design.net_of.get(row["driver"])
            driver = "/".join(row["driver"])
            if wanted is None:
                fault(f"{instance} {pin}: its driver {driver} is on no net")
            elif net != wanted:
                fault(f"{instance} {pin} is on {net or 'no net'}, not on {wanted} of {driver} as the list gives")
        elif net != row["net"]:
            fault(f"{instance} {pin} is on {net or 'no net'}, not on {row['net']} as the list gives")
    for net, drivers in sorted(new_nets.items()):
        if net not in design.members:
            fault(f"the DEF has no net {net}")
            continue
        found = sorted(member for member in design.members[net] if is_driver(design, macros, *member))
        if found != sorted(drivers):
            names = ", ".join(f"{inst}/{pin}" for inst, pin in found) or "nothing"
            fault(f"{net} is driven by {names}, not by {drivers[0][0]}/{drivers[0][1]} alone")
        extra = [f"{inst}/{pin}" for inst, pin in design.members[net]
                 if (inst, pin) not in listed and (inst, pin) not in drivers]
        if extra:
            fault(f"{net} also reaches {len(extra)} pins that the list does not put on it ({extra[0]})")

    # A taken spare leaves its cluster incomplete.
    taken_clusters = {}
    for name in taken:
        taken_clusters.setdefault(spare_of[name], []).append(name)

    # complete clusters and the spread of their cell centres
    complete = {}
    for key, cluster in sorted(clusters.items()):
        short = [f"{master} {cluster['counts'].get(master, 0)} of {count}"
                 for master, count in kinds.items() if cluster["counts"].get(master, 0) < count]
        if short:
            fault(f"cluster {key} is incomplete: {', '.join(short)}")
            continue
        if key in taken_clusters:
            continue
        centres = [components[name]["centre"] for name in cluster["cells"] + cluster["ties"]]
        if None in centres:
            continue
        sums = [x + y for x, y in centres]
        differences = [x - y for x, y in centres]
        complete[key] = (max(sums), min(sums), max(differences), min(differences))

    # The largest Manhattan distance from a point to a set of points is found from the
    # extremes of x + y and x - y over the set.
    def distances(x, y):
        s, d = x + y, x - y
        return [(max(s_high - s, s - s_low, d_high - d, d - d_low), key)
                for key, (s_high, s_low, d_high, d_low) in complete.items()]

    # registers by unit
    units = {}
    for name, component in components.items():
        if not is_register(name, component["master"]):
            continue
        unit = unit_of(name)
        if unit is None:
            fault(f"register {name} belongs to no unit")
            continue
        if component["centre"] is None:
            fault(f"register {name} is not placed")
            continue
        units.setdefault(unit, []).append(name)

    # reach of every register
    # clusters: complete clusters within reach of any register of the unit; fewest: the
    # fewest within reach of one register, which bounds the change that any spot can take
    print(f"{'unit':10} {'registers':>9} {'clusters':>8} {'fewest':>6} {'worst_um':>9}  worst register")
    farthest = (-1.0, None, None, None)
    for unit in sorted(units):
        worst = (-1.0, None, None)
        covering = set()
        beyond = []
        fewest = None
        for name in sorted(units[unit]):
            found = distances(*components[name]["centre"])
            reached = [key for distance, key in found if distance <= args.reach_um]
            covering.update(reached)
            fewest = len(reached) if fewest is None else min(fewest, len(reached))
            distance, nearest = min(found, default=(float("inf"), None))
            if distance > worst[0]:
                worst = (distance, name, nearest)
            if distance > args.reach_um:
                beyond.append((distance, name, nearest))
        print(f"{unit:10} {len(units[unit]):9d} {len(covering):8d} {fewest:6d} {worst[0]:9.1f}  {worst[1]}")
        if worst[0] > farthest[0]:
            farthest = worst + (unit,)
        for distance, name, nearest in sorted(beyond, reverse=True)[:PRINTED_PER_UNIT]:
            fault(f"register {name} ({unit}) is {distance:.1f} um from the nearest complete cluster "
                  f"({nearest}), over {args.reach_um:g} um")
        if len(beyond) > PRINTED_PER_UNIT:
            fault(f"{len(beyond) - PRINTED_PER_UNIT} more registers of {unit} are over "
                  f"{args.reach_um:g} um from every complete cluster", len(beyond) - PRINTED_PER_UNIT)

    # inputs of the spare cells, each on a tie of its own cluster unless the change lists it
    clock_drivers = {}
    for key, cluster in sorted(clusters.items()):
        for name in sorted(cluster["cells"]):
            macro = macros.get(components[name]["master"])
            if macro is None:
                continue
            for pin in sorted(macro["inputs"]):
                if (name, pin) in listed:
                    continue
                net = design.net_of.get((name, pin))
                if net is None:
                    fault(f"{name} {pin} is on no net")
                    continue
                members = design.members[net]
                if pin == "CLK":
                    driver = clock_driver(design, macros, net)
                    if driver is None:
                        fault(f"{name} CLK is on {net}, which reaches no clock port through buffers and inverters alone")
                    else:
                        clock_drivers[driver] = clock_drivers.get(driver, 0) + 1
                    continue
                # A spare flop sits in a scan chain: its scan data comes from the chain and its
                # scan enable from the scan_en tree.
                if pin == "SCD":
                    continue
                if pin == "SCE":
                    if not reaches_port(design, macros, net, "scan_en"):
                        fault(f"{name} SCE is on {net}, which scan_en does not reach through buffers and an even number of inverters")
                    continue
                tie, tie_pin = (f"{key}_tie_high", "L_HI") if pin == "RESET_B" else (None, "L_LO")
                ties = [inst for inst, member_pin in members
                        if member_pin == tie_pin and spare_of.get(inst) == key and inst in cluster["ties"]]
                if tie and tie not in ties:
                    fault(f"{name} {pin} is on {net}, not on the tie-high net of {key}")
                elif not ties:
                    fault(f"{name} {pin} is on {net}, which no tie-low cell of {key} drives")

        # Outputs are left open, but for a flop's Q, which may drive only the next scan data pin
        # of its chain, or the scan_out port through buffers, and the pins that the list puts on Q.
        for name in sorted(cluster["cells"]):
            macro = macros.get(components[name]["master"])
            for pin in sorted(macro["outputs"] if macro else ()):
                if (name, pin) in listed:
                    continue
                net = design.net_of.get((name, pin))
                if pin == "Q" and net:
                    others = [(inst, member_pin) for inst, member_pin in design.members[net] if (inst, member_pin) != (name, pin)]
                    wrong = [f"{inst}/{member_pin}" for inst, member_pin in others
                             if not drives_scan_out(design, macros, inst, member_pin)
                             and (inst, member_pin) not in listed_loads.get((name, pin), ())]
                    if wrong:
                        fault(f"{name} {pin} is on {net} with {len(wrong)} other pins that are no scan data input ({wrong[0]})")
                    if not others:
                        fault(f"{name} {pin} is on {net}, which continues no scan chain")
                    continue
                if pin == "Q":
                    fault(f"{name} {pin} is on no net, so the flop ends no chain")
                    continue
                if net and len(design.members[net]) > 1:
                    others = [f"{inst}/{member_pin}" for inst, member_pin in design.members[net]
                              if (inst, member_pin) != (name, pin)]
                    fault(f"{name} {pin} is on {net} with {len(others)} other pins ({others[0]})")

        # loads of the ties
        for tie in sorted(cluster["ties"]):
            pin = "L_HI" if tie.endswith("_tie_high") else "L_LO"
            net = design.net_of.get((tie, pin))
            if net is None:
                continue
            loads = [member for member in design.members[net] if member != (tie, pin)]
            if len(loads) > TIE_FANOUT:
                fault(f"{tie} drives {len(loads)} pins on {net}, over {TIE_FANOUT}")
            for inst, load_pin in loads:
                if (inst, load_pin) in listed_loads.get((tie, pin), ()):
                    continue
                macro = macros.get(components.get(inst, {}).get("master"))
                if spare_of.get(inst) != key or inst not in cluster["cells"] or not macro \
                        or load_pin not in macro["inputs"]:
                    fault(f"{tie} drives {inst} {load_pin} on {net}, not a spare input of {key}")

    # what the change takes, and the reach of the rest
    if rows:
        print(f"taken spares {len(taken)} in {len(taken_clusters)} clusters, which they leave incomplete:")
        for key in sorted(taken_clusters):
            names = " ".join(sorted(name[len(key) + 1:] for name in taken_clusters[key]))
            print(f"  {key}: {names}")
        distance, name, nearest, unit = farthest
        print(f"farthest register {distance:.1f} um from the nearest complete cluster, against "
              f"{args.reach_um:g} um: {name} ({unit}), {nearest}")

    # totals
    cells = [name for cluster in clusters.values() for name in cluster["cells"]]
    ties = [name for cluster in clusters.values() for name in cluster["ties"]]

    def area(names):
        return sum(macros[components[n]["master"]]["size"][0] * macros[components[n]["master"]]["size"][1]
                   for n in names if components[n]["master"] in macros)

    print(f"clusters {len(clusters)} ({len(complete)} complete and placed), spare cells {len(cells)}, "
          f"tie cells {len(ties)}")
    print(f"spare cell area {area(cells):.1f} um2, tie cells {area(ties):.1f} um2, "
          f"together {area(cells) + area(ties):.1f} um2")
    if clock_drivers:
        print("spare flop clocks: " + ", ".join(f"{count} {driver}" for driver, count in sorted(clock_drivers.items())))
    if faults:
        print(f"spare pool: FAIL ({len(faults)} faults)")
        return 1
    print("spare pool: PASS")
    return 0


def is_driver(design, macros, inst, pin):
    if inst == "PIN":
        return design.port_directions.get(pin) == "INPUT"
    return pin in macros.get(design.components.get(inst, {}).get("master"), {}).get("outputs", ())


def driver_of(design, macros, net):
    for inst, pin in design.members.get(net, []):
        if inst == "PIN" and design.port_directions.get(pin) == "INPUT":
            return inst, pin
        if pin in macros.get(design.components.get(inst, {}).get("master"), {}).get("outputs", ()):
            return inst, pin
    return None


def reaches_port(design, macros, net, port):
    """Whether an input port drives the net through buffers and an even number of inverters."""
    inverted = False
    for _ in range(64):
        driver = driver_of(design, macros, net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] == port and not inverted
        master = design.components[driver[0]]["master"]
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
        elif not master.startswith("sg13g2_buf_"):
            return False
        net = design.net_of.get((driver[0], "A"))
    return False


def drives_scan_out(design, macros, inst, pin):
    """Whether a pin leads through buffers and delay cells alone to scan data: the scan data
    pin of the next flop of the chain, or the scan_out port."""
    for _ in range(64):
        if inst == "PIN":
            return pin.startswith("scan_out")
        master = design.components.get(inst, {}).get("master", "")
        if pin == "SCD" and master.startswith("sg13g2_sdf"):
            return True
        if not master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) or pin != "A":
            return False
        output = "X"
        net = design.net_of.get((inst, output))
        loads = [member for member in design.members.get(net, []) if member != (inst, output)]
        if len(loads) != 1:
            return False
        inst, pin = loads[0]
    return False


def clock_driver(design, macros, net):
    """What drives a clock net, and the port that it comes from through buffers and inverters
    alone: a spare flop hangs on the ungated tree."""
    first = None
    for _ in range(64):
        driver = None
        for inst, pin in design.members.get(net, []):
            if inst == "PIN" and design.port_directions.get(pin) == "INPUT":
                driver = (inst, pin)
            elif pin in macros.get(design.components.get(inst, {}).get("master"), {}).get("outputs", ()):
                driver = (inst, pin)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return f"on {first} from port {driver[1]}" if first else f"on port {driver[1]}"
        master = design.components[driver[0]]["master"]
        first = first or master
        inputs = macros[master]["inputs"]
        if inputs == {"A"} and master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = design.net_of.get((driver[0], "A"))
        else:
            return None
    return None


if __name__ == "__main__":
    sys.exit(main())
