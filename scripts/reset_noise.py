#!/usr/bin/env python3
"""Coupled noise on the reset tree nets of a routed outline."""

import argparse
import bisect
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

DBU = 1000.0
# Neighbours are looked for up to 2 um centre to centre on the same layer. Horizontal layers
# run on a 0.42 um pitch and vertical ones on 0.48 um, with 0.2 um wires, so the next track
# lies within 0.5 um.
NEIGHBOUR_REACH = 2000
NEXT_TRACK = 500
# Metal2 at minimum spacing (0.21 um), from the kit's extraction rules: coupling to each
# neighbour and to ground, per micron, as the specification's tie bound takes them.
COUPLING_PER_UM = 0.115
GROUND_PER_UM = 0.026
# Input capacitance of the loads in the slow Liberty, in fF
PIN_CAPACITANCE = {"sg13g2_buf_4": 3.46, "sg13g2_sdfrbpq_1": 4.83}


def fail(message):
    print(f"reset_noise: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A net or instance name without escapes, as the DEF, the SPEF and the netlist all mean it."""
    return name.replace("\\", "")


def need_file(path):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# named nets
def read_named(path):
    named = []
    with open(need_file(path)) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "named":
                named.append({"net": fields[1], "check": float(fields[2]), "driver": fields[4],
                              "driver_master": fields[5], "loads": int(fields[7])})
    if not named:
        fail(f"no named nets in {path}")
    return named


# routed DEF
def read_def(path, wanted_nets):
    """Masters, connectivity of every net, and the wire segments of every signal net."""
    masters = {}
    pins = {}
    segments = defaultdict(list)
    section = None
    net = None
    layer = None
    last = None
    with open(need_file(path)) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "COMPONENTS":
                section = "components"
                continue
            if head == "NETS":
                section = "nets"
                continue
            if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and head == "-":
                masters[plain(words[1])] = words[2]
            elif section == "nets":
                if head == "-":
                    net = plain(words[1])
                    pins[net] = []
                    layer = None
                    rest = words[2:]
                else:
                    rest = words
                index = 0
                while index < len(rest):
                    word = rest[index]
                    if word == "(" and layer is None:
                        close = rest.index(")", index)
                        if close == index + 3:
                            pins[net].append((plain(rest[index + 1]), rest[index + 2]))
                        index = close + 1
                        continue
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = rest[index + 1]
                        last = None
                        index += 2
                        continue
                    if word == "RECT":
                        close = rest.index(")", index)
                        index = close + 1
                        continue
                    if word == "(" and layer is not None:
                        close = rest.index(")", index)
                        x_text, y_text = rest[index + 1], rest[index + 2]
                        x = last[0] if x_text == "*" else int(x_text)
                        y = last[1] if y_text == "*" else int(y_text)
                        if last is not None and (x, y) != last:
                            segments[net].append((layer, last[0], last[1], x, y))
                        last = (x, y)
                        index = close + 1
                        continue
                    index += 1
    for name in wanted_nets:
        if name not in pins:
            fail(f"{name} is not in {path}")
    return masters, pins, segments


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def neighbours(victims, segments):
    """Length of each victim, its parallel run beside every other net within reach, and the
    length of each side that has a neighbour."""
    tracks = defaultdict(list)
    for net, pieces in segments.items():
        for layer, x1, y1, x2, y2 in pieces:
            if y1 == y2 and x1 != x2:
                tracks[(layer, "h")].append((y1, min(x1, x2), max(x1, x2), net))
            elif x1 == x2 and y1 != y2:
                tracks[(layer, "v")].append((x1, min(y1, y2), max(y1, y2), net))
    for pieces in tracks.values():
        pieces.sort()
    places = {key: [piece[0] for piece in pieces] for key, pieces in tracks.items()}
    result = {}
    for victim in victims:
        length = defaultdict(float)
        beside = defaultdict(float)
        nearest = {}
        covered = 0
        next_track = 0
        for layer, x1, y1, x2, y2 in segments[victim]:
            if y1 == y2:
                key, at, low, high = (layer, "h"), y1, min(x1, x2), max(x1, x2)
            else:
                key, at, low, high = (layer, "v"), x1, min(y1, y2), max(y1, y2)
            length[layer] += (high - low) / DBU
            sides = {-1: [], 1: []}
            close = {-1: [], 1: []}
            first = bisect.bisect_left(places[key], at - NEIGHBOUR_REACH)
            last = bisect.bisect_right(places[key], at + NEIGHBOUR_REACH)
            for other_at, other_low, other_high, other in tracks[key][first:last]:
                distance = other_at - at
                if other == victim or distance == 0:
                    continue
                overlap = min(high, other_high) - max(low, other_low)
                if overlap > 0:
                    beside[other] += overlap / DBU
                    nearest[other] = min(nearest.get(other, abs(distance)), abs(distance))
                    side = 1 if distance > 0 else -1
                    sides[side].append((max(low, other_low), min(high, other_high)))
                    if abs(distance) <= NEXT_TRACK:
                        close[side].append((max(low, other_low), min(high, other_high)))
            covered += sum(merged_length(intervals) for intervals in sides.values())
            next_track += sum(merged_length(intervals) for intervals in close.values())
        result[victim] = {"length_um": dict(length), "beside_um": dict(beside),
                          "nearest_um": {net: value / DBU for net, value in nearest.items()},
                          "covered_sides_um": covered / DBU, "next_track_um": next_track / DBU}
    return result


# SPEF
def read_spef(path, victims):
    """Total and ground capacitance, couplings by net and the RC tree of each victim (pF, ohm)."""
    names = {}
    scale = None
    pin_net = {}
    nets = {}
    current = None
    part = None
    with open(need_file(path)) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*") and len(line) > 1 and line[1].isdigit() and part is None and current is None:
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                current = names.get(words[1], plain(words[1]))
                part = None
                if current in victims:
                    nets[current] = {"total": float(words[2]), "conn": [], "ground": [], "coupling": [],
                                     "res": []}
                continue
            if words[0] == "*END":
                current = None
                part = None
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
                continue
            if current is None:
                continue
            if part == "*CONN" and words[0] in ("*I", "*P"):
                pin_net[words[1]] = current
                if current in nets:
                    nets[current]["conn"].append((words[1], words[2]))
            elif current in nets and part == "*CAP":
                if len(words) == 3:
                    nets[current]["ground"].append((words[1], float(words[2])))
                elif len(words) == 4:
                    nets[current]["coupling"].append((words[1], words[2], float(words[3])))
            elif current in nets and part == "*RES" and len(words) == 4:
                nets[current]["res"].append((words[1], words[2], float(words[3])))
    if scale is None:
        fail(f"no *C_UNIT in {path}")
    for name in victims:
        if name not in nets:
            fail(f"{name} is not in {path}")

    def resolve(node):
        if node in pin_net:
            return pin_net[node]
        base = node.partition(":")[0]
        return names.get(base, plain(base.lstrip("*")))

    def spell(node):
        base, _, pin = node.partition(":")
        return names.get(base, plain(base.lstrip("*"))) + (":" + pin if pin else "")

    result = {}
    for name, net in nets.items():
        couplings = defaultdict(float)
        coupled_nodes = []
        for first, second, value in net["coupling"]:
            mine, other = (first, second) if resolve(first) == name else (second, first)
            aggressor = resolve(other)
            couplings[aggressor] += value * scale
            coupled_nodes.append((spell(mine), aggressor, value * scale))
        ground = sum(value for _, value in net["ground"]) * scale
        result[name] = {
            "total_pf": net["total"] * scale,
            "ground_pf": ground,
            "coupled_pf": sum(couplings.values()),
            "couplings_pf": dict(couplings),
            "conn": [(spell(node), direction) for node, direction in net["conn"]],
            "ground_nodes": [(spell(node), value * scale) for node, value in net["ground"]],
            "coupled_nodes": coupled_nodes,
            "res": [(spell(first), spell(second), value) for first, second, value in net["res"]],
        }
    return result, scale


def survey(args):
    named = read_named(args.named)
    extracted = {entry["net"]: entry["check"] for entry in read_named(args.named_extracted)}
    for entry in named:
        entry["check_extracted"] = extracted.get(entry["net"])
    for name in extracted:
        if name not in [entry["net"] for entry in named]:
            fail(f"{name} is named on extracted wires but not on the estimates")
    victims = [entry["net"] for entry in named]
    masters, pins, segments = read_def(args.routed_def, victims)
    geometry = neighbours(victims, segments)
    coupled, coupled_scale = read_spef(args.coupled_spef, set(victims))
    # The leaf nets behind a level-2 victim give the loads of its buffers.
    net_of = {pin: net for net, members in pins.items() for pin in members}
    leaves = set()
    for victim in victims:
        for inst, pin in pins[victim]:
            if masters.get(inst, "").startswith("sg13g2_buf") and pin == "A":
                leaves.add(net_of[(inst, "X")])
    signoff, signoff_scale = read_spef(args.signoff_spef, set(victims) | leaves)
    report = {"slow_capacitance_scale": signoff_scale, "nets": []}
    aggressors = set()
    for entry in named:
        victim = entry["net"]
        loads = []
        for inst, pin in pins[victim]:
            if inst == entry["driver"]:
                continue
            if inst not in masters:
                fail(f"{victim} reaches {inst}, which is not a placed instance")
            load = {"inst": inst, "pin": pin, "master": masters[inst]}
            if load["master"].startswith("sg13g2_buf"):
                leaf = net_of[(inst, "X")]
                load["leaf_net"] = leaf
                load["leaf_total_pf"] = signoff[leaf]["total_pf"]
                load["leaf_loads"] = [(i, p, masters[i]) for i, p in pins[leaf] if i != inst]
            loads.append(load)
        # Coupling in the layout's extraction is taken at the sign-off corner's scale.
        factor = signoff_scale / coupled_scale
        couplings = {net: value * factor for net, value in coupled[victim]["couplings_pf"].items()}
        aggressors.update(couplings)
        report["nets"].append({
            **entry,
            "loads_detail": loads,
            "length_um": geometry[victim]["length_um"],
            "beside_um": geometry[victim]["beside_um"],
            "nearest_um": geometry[victim]["nearest_um"],
            "covered_sides_um": geometry[victim]["covered_sides_um"],
            "next_track_um": geometry[victim]["next_track_um"],
            "signoff_total_pf": signoff[victim]["total_pf"],
            "signoff_coupled_pf": signoff[victim]["coupled_pf"],
            "signoff_couplings_pf": signoff[victim]["couplings_pf"],
            "layout_total_pf": coupled[victim]["total_pf"] * factor,
            "layout_coupled_pf": coupled[victim]["coupled_pf"] * factor,
            "layout_couplings_pf": couplings,
            "rc": {
                "conn": coupled[victim]["conn"],
                "ground": [(node, value * factor) for node, value in coupled[victim]["ground_nodes"]],
                "coupled": [(node, net, value * factor) for node, net, value in coupled[victim]["coupled_nodes"]],
                "res": coupled[victim]["res"],
            },
        })
    with open(args.out, "w") as file:
        json.dump(report, file, indent=1)
    with open(args.aggressors, "w") as file:
        for name in sorted(aggressors):
            file.write(name + "\n")
    for net in report["nets"]:
        length = sum(net["length_um"].values())
        beside = net["covered_sides_um"]
        print(f"{net['net']}: {length:.0f} um of wire, {beside:.0f} um of its sides with a neighbour within 2 um "
              f"and {net['next_track_um']:.0f} um on the next track, "
              f"total {net['signoff_total_pf'] * 1e3:.1f} fF, coupled {net['signoff_coupled_pf'] * 1e3:.2f} fF "
              f"(sign-off), {net['layout_coupled_pf'] * 1e3:.1f} fF (layout)")


# glitch estimate and simulation
def read_windows(path):
    windows = {}
    with open(need_file(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            windows[fields["net"]] = fields
    if not windows:
        fail(f"no windows in {path}")
    return windows


def read_resistance(path):
    resistance = {}
    with open(need_file(path)) as file:
        for line in file:
            match = re.match(r"(\w+)\s+(sg13g2_\w+)\s+(\d+) ohm\s+(\d+) ohm\s+(\d+) ohm", line)
            if match:
                corner, cell = match.group(1), match.group(2)
                resistance[(corner, cell)] = [float(match.group(i)) for i in (3, 4, 5)]
    if not resistance:
        fail(f"no resistance figures in {path}")
    return resistance


def subckt_ports(cells_spice):
    ports = {}
    with open(cells_spice) as file:
        for line in file:
            if line.lower().startswith(".subckt"):
                words = line.split()
                ports[words[1]] = words[2:]
    return ports


def node_name(node):
    # The DEF and the SPEF escape different characters, so escapes are dropped before the
    # rest is made safe for SPICE.
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", node.replace("\\", ""))


CORNERS = {
    "slow": {"lib": "mos_ss", "supply": 1.08, "temp": 125},
    "fast": {"lib": "mos_ff", "supply": 1.32, "temp": -40},
}


def write_deck(path, net, corner, windows, ports, cells, coupling_factor, edge_at):
    """Victim RC tree from the layout's extraction, its driver and loads from the kit's cells,
    and every aggressor as a falling ramp at its own fastest edge, all at one instant.
    Returns the probed nodes by group: the victim's pins, the leaf outputs and the reset pins."""
    settings = CORNERS[corner]
    supply = settings["supply"]
    scale = corner_scale(corner)
    lines = [f"* reset net {net['net']}, {corner} corner, coupling x{coupling_factor:g}",
             f".lib cornerMOSlv.lib {settings['lib']}",
             f".temp {settings['temp']}",
             f".include {cells}",
             f"VDD vdd 0 {supply}",
             f"VHI hi 0 {supply}",
             "VCLK clk 0 PWL(0 0 1n 0 1.05n {0} 2n {0} 2.05n 0)".format(supply)]
    drivers = [node for node, direction in net["rc"]["conn"] if direction == "O"]
    if len(drivers) != 1:
        fail(f"{len(drivers)} drivers in the extraction of {net['net']}")
    lines.append(f"XDRV {node_name(drivers[0])} hi vdd 0 {net['driver_master']}")
    for index, (first, second, value) in enumerate(net["rc"]["res"]):
        lines.append(f"R{index} {node_name(first)} {node_name(second)} {max(value, 1e-3):.4g}")

    # Scaled coupling keeps the total: what the coupling gains, ground loses.
    total_coupled = sum(value for _, _, value in net["rc"]["coupled"])
    total_ground = sum(value for _, value in net["rc"]["ground"])
    extra = total_coupled * (coupling_factor - 1.0)
    if extra > total_ground * (1.0 + 1e-9):
        fail(f"coupling x{coupling_factor:g} exceeds the whole capacitance of {net['net']}")
    ground_keep = max(0.0, 1.0 - extra / total_ground) if total_ground > 0 else 1.0
    for index, (node, value) in enumerate(net["rc"]["ground"]):
        lines.append(f"CG{index} {node_name(node)} 0 {value * ground_keep * scale:.6g}p")
    sources = {}
    for index, (node, aggressor, value) in enumerate(net["rc"]["coupled"]):
        source = sources.setdefault(aggressor, f"a{len(sources)}")
        lines.append(f"CC{index} {node_name(node)} {source} {value * coupling_factor * scale:.6g}p")

    # An aggressor without a window takes the sharpest edge of those that have one.
    slews = {name: float(window["slew_fall_min"]) for name, window in windows.items()
             if window["slew_fall_min"] not in ("", "NaN")}
    for aggressor, source in sources.items():
        # Liberty slews run from 20 to 80 % of the supply, so the whole ramp takes slew / 0.6.
        ramp = slews.get(aggressor, min(slews.values())) / 0.6
        lines.append(f"V{source} {source} 0 PWL(0 {supply} {edge_at}n {supply} {edge_at + ramp:.4f}n 0)")

    # loads: leaf buffers with their lumped leaf net and one flop each, or the flops themselves
    groups = {"victim": [node_name(drivers[0])], "leaf": [], "reset": []}
    flops = []
    for index, load in enumerate(net["loads_detail"]):
        pin_node = node_name(f"{load['inst']}:{load['pin']}")
        groups["victim"].append(pin_node)
        if "leaf_net" in load:
            out = node_name(load["leaf_net"])
            resets = [master for _, pin, master in load["leaf_loads"] if pin == "RESET_B"]
            lines.append(f"XL{index} {out} {pin_node} vdd 0 {load['master']}")
            # leaf wire from sign-off's SPEF, with 4.8 fF for each RESET_B pin on it
            lines.append(f"CL{index} {out} 0 {(load['leaf_total_pf'] * scale + 0.0048 * len(resets)):.6g}p")
            groups["leaf"].append(out)
            if resets:
                flops.append((max(set(resets), key=resets.count), out))
        elif load["pin"] == "RESET_B":
            flops.append((load["master"], pin_node))
    for index, (master, reset_node) in enumerate(flops):
        cell = master if master in ports else re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
        if cell not in ports:
            fail(f"no transistor netlist for {master}")
        wiring = {"Q": f"q{index}", "Q_N": f"qn{index}", "CLK": "clk", "D": "vdd", "RESET_B": reset_node,
                  "SCD": "0", "SCE": "0", "VDD": "vdd", "VSS": "0"}
        missing = [port for port in ports[cell] if port not in wiring]
        if missing:
            fail(f"{cell} has ports {missing} that the deck does not wire")
        lines.append(f"XF{index} " + " ".join(wiring[port] for port in ports[cell]) + f" {cell}")
        groups["reset"].append(reset_node)
    groups["q"] = [f"q{index}" for index in range(len(flops))]

    # Every probed pin must be a node of the extracted tree, or the deck would leave it open.
    wired = {node_name(first) for first, _, _ in net["rc"]["res"]} | {node_name(second) for _, second, _ in net["rc"]["res"]}
    open_pins = [node for node in groups["victim"] if node not in wired]
    if open_pins:
        fail(f"{net['net']}: pins {open_pins} are not in the extracted tree")

    order = groups["victim"] + groups["leaf"] + groups["reset"] + groups["q"]
    lines += [".control",
              f"tran 2p {edge_at + 6}n",
              f"wrdata {os.path.splitext(os.path.basename(path))[0]}.data " + " ".join(f"v({n})" for n in order),
              ".endc",
              ".end"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return groups, order


def run_deck(path, groups, order, supply, edge_at):
    """Depth (share of the supply) and width at half depth of the dip at every probe, and
    whether every flop still holds its 1 at the end."""
    folder = os.path.dirname(path)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=folder, capture_output=True, text=True,
                            env=environment)
    data_path = os.path.splitext(path)[0] + ".data"
    with open(os.path.splitext(path)[0] + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(data_path):
        fail(f"ngspice failed on {path}, see its .log")
    rows = []
    with open(data_path) as file:
        for line in file:
            values = [float(value) for value in line.split()]
            if len(values) != 2 * len(order):
                fail(f"{data_path}: {len(values)} columns for {len(order)} vectors")
            rows.append((values[0], values[1::2]))
    if not rows or rows[-1][0] < (edge_at + 5.9) * 1e-9:
        fail(f"{data_path} stops early")
    before = [values for time, values in rows if time < (edge_at - 0.1) * 1e-9]
    after = [(time, values) for time, values in rows if time >= (edge_at - 0.1) * 1e-9]
    if not before:
        fail(f"{data_path} has nothing before the edge")

    figures = {}
    for column, name in enumerate(order):
        level = before[-1][column]
        low = min(values[column] for _, values in after)
        below = [time for time, values in after if values[column] < level - (level - low) / 2]
        width = (below[-1] - below[0]) * 1e9 if below and level - low > 0.005 * supply else 0.0
        figures[name] = ((level - low) / supply, width)
    first_q = order.index(groups["q"][0]) if groups["q"] else len(order)
    loaded = all(before[-1][column] > supply / 2 for column in range(first_q, len(order)))
    if not loaded:
        fail(f"{path}: a flop had not taken its 1 before the edge")
    held = all(rows[-1][1][column] > supply / 2 for column in range(first_q, len(order)))

    def worst(group):
        if not groups[group]:
            return None
        name = max(groups[group], key=lambda node: figures[node][0])
        return {"node": name, "peak": figures[name][0], "width_ns": figures[name][1]}

    return {"victim": worst("victim"), "leaf": worst("leaf"), "reset": worst("reset"),
            "flops": len(groups["q"]), "held": held}


def corner_scale(corner):
    """Capacitance at a corner against the slow figures, as sign-off scales its parasitics."""
    return {"slow": 1.0, "fast": 0.88 / 1.12}[corner]


def estimate(resistance, coupled, total, edge):
    """Peak share of the supply for a ramp of length t through Cc into R and C."""
    tau = resistance * total
    return resistance * coupled / edge * (1.0 - math.exp(-edge / tau))


def glitch(args):
    with open(need_file(args.survey)) as file:
        report = json.load(file)
    windows = {"slow": read_windows(args.windows_slow), "fast": read_windows(args.windows_fast)}
    resistance = read_resistance(args.driver_resistance)
    cells = need_file(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"))
    need_file(os.path.join(args.spice_dir, ".spiceinit"))
    ports = subckt_ports(cells)
    edge_at = 5.0
    results = []
    runs = []
    for net in report["nets"]:
        victim = net["net"]
        entry = {"net": victim, "driver_master": net["driver_master"], "check": net["check"],
                 "check_extracted": net["check_extracted"],
                 "length_um": sum(net["length_um"].values()),
                 "total_ff": net["signoff_total_pf"] * 1e3,
                 "signoff_coupled_ff": net["signoff_coupled_pf"] * 1e3,
                 "layout_coupled_ff": net["layout_coupled_pf"] * 1e3,
                 "covered_sides_um": net["covered_sides_um"]}
        # The specification's bound for a tie net (Tie cells): both neighbours at minimum
        # spacing along the whole net, switching together with 0.1 ns edges, at slow.
        pins = sum(PIN_CAPACITANCE.get(load["master"], 4.83) for load in net["loads_detail"]) * 1e-15
        coupled = 2 * COUPLING_PER_UM * entry["length_um"] * 1e-15
        entry["tie_bound"] = estimate(resistance[("slow", net["driver_master"])][0], coupled,
                                      coupled + GROUND_PER_UM * entry["length_um"] * 1e-15 + pins, 0.1e-9)
        ranked = sorted(net["layout_couplings_pf"].items(), key=lambda item: -item[1])
        entry["aggressors"] = [{"net": name, "coupled_ff": value * 1e3,
                                "beside_um": net["beside_um"].get(name, 0.0),
                                "nearest_um": net["nearest_um"].get(name),
                                "slow": windows["slow"].get(name), "fast": windows["fast"].get(name)}
                               for name, value in ranked[:3]]
        for corner in ("slow", "fast"):
            ohms = resistance[(corner, net["driver_master"])]
            # the sharpest edge among the three largest aggressors
            slews = [float(windows[corner][name]["slew_fall_min"]) for name, _ in ranked[:3]
                     if name in windows[corner] and windows[corner][name]["slew_fall_min"] not in ("", "NaN")]
            if not slews:
                fail(f"no slew for the aggressors of {victim} at {corner}")
            edge = min(slews) / 0.6 * 1e-9
            total = entry["total_ff"] * 1e-15 * corner_scale(corner)
            coupled = entry["layout_coupled_ff"] * 1e-15 * corner_scale(corner)
            entry[corner] = {"r_ohm": ohms[0], "edge_ns": edge * 1e9, "rc_ns": ohms[0] * total * 1e9,
                             "estimate": estimate(ohms[0], coupled, total, edge),
                             "sharing": coupled / total, "sims": {}}
            # "all" couples every capacitor of the net, the most that its wire can take.
            total_coupled = sum(value for _, _, value in net["rc"]["coupled"])
            total_ground = sum(value for _, value in net["rc"]["ground"])
            largest = 1.0 + total_ground / total_coupled if total_coupled > 0 else 1.0
            for factor_text in args.factors:
                factor = largest if factor_text == "all" else float(factor_text)
                if factor > largest:
                    print(f"{victim}: coupling x{factor_text} is more than the whole net, x{largest:.2f}")
                    continue
                deck = os.path.join(args.spice_dir, f"{victim}_{corner}_x{factor_text}.cir")
                groups, order = write_deck(deck, net, corner, windows[corner], ports, cells, factor, edge_at)
                runs.append((entry, corner, factor_text, factor, deck, groups, order))
        results.append(entry)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = pool.map(lambda run: run_deck(run[4], run[5], run[6], CORNERS[run[1]]["supply"], edge_at), runs)
        for (entry, corner, factor_text, factor, deck, groups, order), outcome in zip(runs, outcomes):
            outcome["factor"] = factor
            entry[corner]["sims"][f"x{factor_text}"] = outcome
            line = f"{entry['net']} {corner} coupling x{factor:.2f}: victim {outcome['victim']['peak']:.3f} " \
                   f"{outcome['victim']['width_ns']:.3f} ns"
            for group in ("leaf", "reset"):
                if outcome[group]:
                    line += f", {group} {outcome[group]['peak']:.3f} {outcome[group]['width_ns']:.3f} ns"
            line += f", {outcome['flops']} flops {'hold' if outcome['held'] else 'CLEARED'}"
            print(line, flush=True)
    with open(args.out, "w") as file:
        json.dump(results, file, indent=1)

    # A flop cleared at the extracted coupling fails the run; larger factors only show margin.
    cleared = [f"{entry['net']} at {corner}" for entry in results for corner in ("slow", "fast")
               if "x1" in entry[corner]["sims"] and not entry[corner]["sims"]["x1"]["held"]]
    if cleared:
        fail("flops cleared on " + ", ".join(cleared))


# reset pin levels
def run_spice(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as file:
        file.write(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", name], cwd=folder, capture_output=True, text=True, env=environment)
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "RESULT":
            values[words[1]] = float(words[2])
    if result.returncode != 0 or not values:
        fail(f"ngspice gave no result for {path}: {result.stdout[-1500:]}{result.stderr[-1500:]}")
    return values


def deck_head(title, corner, cells):
    settings = CORNERS[corner]
    supply = settings["supply"]
    return (f"* {title}, {corner} corner\n.lib cornerMOSlv.lib {settings['lib']}\n.temp {settings['temp']}\n"
            f".include {cells}\nVDD vdd 0 {supply}\n"
            f"VCLK clk 0 PWL(0 0 1n 0 1.05n {supply} 2n {supply} 2.05n 0)\n")


def levels(args):
    """Level at which a falling RESET_B clears a flop holding 1, and at which a leaf buffer's
    input turns it, from a 100 ns ramp; and the narrowest full-depth pulse that clears."""
    cells = need_file(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"))
    need_file(os.path.join(args.spice_dir, ".spiceinit"))
    ports = subckt_ports(cells)
    lines = []
    for corner in ("slow", "fast"):
        supply = CORNERS[corner]["supply"]
        for flop in args.flops:
            if flop not in ports:
                fail(f"no transistor netlist for {flop}")
            wiring = {"Q": "q", "Q_N": "qn", "CLK": "clk", "D": "vdd", "RESET_B": "r", "SCD": "0", "SCE": "0",
                      "VDD": "vdd", "VSS": "0"}
            instance = "XF " + " ".join(wiring[port] for port in ports[flop]) + f" {flop}\n"
            ramp = deck_head(f"RESET_B switching level of {flop}", corner, cells) + instance + (
                f"XB out r vdd 0 sg13g2_buf_4\nVR r 0 PWL(0 {supply} 5n {supply} 105n 0)\n"
                ".control\ntran 10p 110n\n"
                f"meas tran flop find v(r) when v(q)={supply / 2} fall=1\n"
                f"meas tran buffer find v(r) when v(out)={supply / 2} fall=1\n"
                "echo RESULT flop $&flop\necho RESULT buffer $&buffer\n.endc\n.end\n")
            level = run_spice(args.spice_dir, f"level_{flop}_{corner}.cir", ramp)

            # Pulses to 0 V with 30 ps edges, width between the half-supply points.
            def clears(width):
                edge = 0.03
                start = 5.0
                pulse = deck_head(f"RESET_B pulse of {width:.4f} ns on {flop}", corner, cells) + instance + (
                    f"VR r 0 PWL(0 {supply} {start}n {supply} {start + edge}n 0 "
                    f"{start + edge / 2 + width - edge / 2}n 0 {start + width + edge}n {supply})\n"
                    ".control\ntran 2p 10n\nmeas tran held find v(q) at=9.9n\n"
                    "meas tran loaded find v(q) at=4.9n\n"
                    "echo RESULT held $&held\necho RESULT loaded $&loaded\n.endc\n.end\n")
                values = run_spice(args.spice_dir, f"pulse_{flop}_{corner}.cir", pulse)
                if values["loaded"] < supply / 2:
                    fail(f"{flop} at {corner} had not taken its 1 before the pulse")
                return values["held"] < supply / 2

            low, high = 0.005, 1.0
            if clears(low) or not clears(high):
                fail(f"{flop} at {corner}: no width between {low} and {high} ns divides held from cleared")
            while high - low > 0.002:
                middle = (low + high) / 2
                if clears(middle):
                    high = middle
                else:
                    low = middle
            line = (f"{corner} {flop}: RESET_B clears at {level['flop'] / supply:.3f} of the supply "
                    f"({level['flop']:.3f} V), sg13g2_buf_4 input turns at {level['buffer'] / supply:.3f} "
                    f"({level['buffer']:.3f} V), narrowest full-depth pulse that clears {high:.3f} ns")
            print(line, flush=True)
            lines.append(line)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


# tables for the run record
def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def table(args):
    with open(need_file(args.glitch)) as file:
        results = json.load(file)
    need_file(args.levels)
    header = ["Net", "Driver", "Length", "C", "Cc", "Largest aggressor", "Window", "R", "Peak", "Width",
              "Reset pins", "Verdict"]
    rows = []
    sweep = []
    for entry in results:
        if any("x1" not in entry[corner]["sims"] for corner in ("slow", "fast")):
            fail(f"{args.glitch} has no run of {entry['net']} at the extracted coupling")
        top = entry["aggressors"][0]
        slow = entry["slow"]
        fast = entry["fast"]
        window = top["slow"]
        span = "quiet" if window is None or window["fall_early"] == "NaN" else \
            f"{float(window['fall_early']):.2f}-{float(window['fall_late']):.2f}"
        first = {corner: entry[corner]["sims"]["x1"] for corner in ("slow", "fast")}
        worst = max(first.values(), key=lambda outcome: outcome["victim"]["peak"])
        reset = max((outcome[group]["peak"] for outcome in first.values() for group in ("leaf", "reset")
                     if outcome[group]), default=0.0)
        held = all(outcome["held"] for corner in ("slow", "fast") for outcome in entry[corner]["sims"].values())
        rows.append([
            f"``{entry['net']}``", entry["driver_master"].replace("sg13g2_", ""), f"{entry['length_um']:.0f}",
            f"{entry['total_ff']:.0f}", f"{entry['signoff_coupled_ff']:.1f} / {entry['layout_coupled_ff']:.0f}",
            f"``{top['net']}`` ({top['coupled_ff']:.1f})", span, f"{slow['r_ohm']:.0f}",
            f"{slow['estimate']:.2f} / {first['slow']['victim']['peak']:.2f} / {first['fast']['victim']['peak']:.2f}",
            f"{worst['victim']['width_ns']:.2f}", f"{reset:.3f}", "holds" if held else "clears"])
        largest = {corner: max(entry[corner]["sims"].values(), key=lambda outcome: outcome["factor"])
                   for corner in ("slow", "fast")}
        named_extracted = "-" if entry["check_extracted"] is None else f"{entry['check_extracted']:.2f}"
        sweep.append([f"``{entry['net']}``", f"{entry['check']:.2f} / {named_extracted}",
                      f"{entry['tie_bound']:.2f}", f"x{largest['slow']['factor']:.2f}",
                      f"{largest['slow']['victim']['peak']:.2f}", f"{largest['fast']['victim']['peak']:.2f}",
                      f"{max(largest[c][g]['peak'] for c in largest for g in ('leaf', 'reset') if largest[c][g]):.3f}",
                      "hold" if all(largest[c]["held"] for c in largest) else "cleared"])
    print(simple_table(header, rows))
    print()
    print(simple_table(["Net", "Check", "Tie bound", "All coupled", "Peak, slow", "Peak, fast", "Reset pins",
                        "Flops"], sweep))
    print()
    with open(args.levels) as file:
        print(file.read().rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("survey", help="length, capacitance and neighbours of the named nets")
    first.add_argument("--named", required=True, help="nets that the check names on the global-route estimates")
    first.add_argument("--named-extracted", required=True, help="nets that it names on extracted wires")
    first.add_argument("--routed-def", required=True)
    first.add_argument("--coupled-spef", required=True, help="extraction that keeps the couplings")
    first.add_argument("--signoff-spef", required=True, help="sign-off parasitics at slow")
    first.add_argument("--out", required=True)
    first.add_argument("--aggressors", required=True, help="net list for the timing windows")
    second = commands.add_parser("glitch", help="estimate and simulate the glitch on each named net")
    second.add_argument("--survey", required=True)
    second.add_argument("--windows-slow", required=True)
    second.add_argument("--windows-fast", required=True)
    second.add_argument("--driver-resistance", required=True)
    second.add_argument("--spice-dir", required=True)
    second.add_argument("--factors", nargs="+", default=["1"], help="coupling factors, or all")
    second.add_argument("--jobs", type=int, default=4)
    second.add_argument("--out", required=True)
    third = commands.add_parser("levels", help="switching level and narrowest clearing pulse of RESET_B")
    third.add_argument("--flops", nargs="+", default=["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"])
    third.add_argument("--spice-dir", required=True)
    third.add_argument("--out", required=True)
    fourth = commands.add_parser("table", help="tables of the glitch figures")
    fourth.add_argument("--glitch", required=True)
    fourth.add_argument("--levels", required=True)
    args = parser.parse_args()
    {"survey": survey, "glitch": glitch, "levels": levels, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
