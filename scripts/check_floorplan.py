#!/usr/bin/env python3
"""Holds a placed hopak_sqt DEF to the floorplan and scan targets."""

import argparse
import re
import sys

CHAINS = 8
SYNCHRONIZER_FIRST_STAGES = ("u_core_reset.first_stage", "u_host_reset.first_stage")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PIN_LAYERS = ("Metal3", "Metal4")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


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


def sections(text):
    """Statements of each DEF section, each a list of words up to its closing semicolon."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        statements = []
        words = []
        for word in match.group(2).split():
            if word == ";":
                if words:
                    statements.append(words)
                words = []
            else:
                words.append(word)
        found[match.group(1)] = statements
    return found


class Design:
    def __init__(self, def_path, sizes):
        with open(def_path) as file:
            text = file.read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.scale for v in die]
        parts = sections(text)

        # components
        self.components = {}
        for words in parts["COMPONENTS"]:
            name, master = words[1], words[2]
            location, orientation = None, None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    location = (int(words[at + 2]) / self.scale, int(words[at + 3]) / self.scale)
                    orientation = words[at + 5]
            width, height = sizes.get(master, (0.0, 0.0))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = {"master": master, "at": location, "orient": orientation,
                                      "width": width, "height": height}

        # pins
        self.pins = {}
        for words in parts["PINS"]:
            name = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            location = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    location = (int(words[at + 2]) / self.scale, int(words[at + 3]) / self.scale)
            self.pins[name] = {"layer": layer, "at": location, "use": use}

        # nets, their connections and the layers of their wires
        self.net_of = {}
        self.members = {}
        self.wire_layers = {}
        for words in parts["NETS"]:
            name = words[1]
            members = []
            layers = set()
            at = 2
            while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
                members.append((words[at + 1], words[at + 2]))
                at += 4
            for at in range(at, len(words) - 1):
                if words[at] in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layers.add(words[at + 1])
            self.members[name] = members
            self.wire_layers[name] = layers
            for member in members:
                self.net_of[member] = name
        self.supply_layers = set()
        for words in parts.get("SPECIALNETS", []):
            for at, word in enumerate(words[:-1]):
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    self.supply_layers.add(words[at + 1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--vars", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sram", required=True)
    args = parser.parse_args()

    design = Design(args.def_file, read_lef_sizes(args.lef))
    plan = read_vars(args.vars)
    faults = []
    notes = []

    # outline
    # The revised outline has ceded the strip, so its core ends where the strip began.
    core = (plan["core_llx"], plan["core_lly"], plan["core_urx"], plan["core_ury"])
    core_width = core[2] - core[0]
    revised_outline = plan.get("outline") == "rev"
    base_core_top = core[3] + plan["strip_height"] if revised_outline else core[3]
    core_area = core_width * (base_core_top - core[1])
    strip_bottom = plan["strip_bottom"]
    if abs(design.die[2] - plan["die_urx"]) > 0.01 or abs(design.die[3] - plan["die_ury"]) > 0.01:
        faults.append(f"die {design.die} differs from the floorplan's {plan['die_urx']} x {plan['die_ury']}")
    if abs(base_core_top - plan["strip_height"] - strip_bottom) > 0.01:
        faults.append("north strip bottom does not match its height")
    if revised_outline and abs(design.die[3] - core[3] - core[1]) > 0.01:
        faults.append(f"die top {design.die[3]} is not the revised core top plus the south margin")

    # utilization of both outlines
    macros = {name: c for name, c in design.components.items() if c["master"] == args.sram}
    macro_area = sum(c["width"] * c["height"] for c in macros.values())
    cell_area = sum(c["width"] * c["height"] for name, c in design.components.items() if name not in macros)
    if plan["strip_height"] * core_width < 0.1 * (core_area - macro_area) - 1e-6:
        faults.append(f"north strip of {plan['strip_height']:.2f} um takes less than a tenth of the free area")
    base = 100.0 * (cell_area + macro_area) / core_area
    revised = 100.0 * (cell_area + macro_area) / (core_area - plan["strip_height"] * core_width)
    notes.append(f"utilization base {base:.1f}%, revised {revised:.1f}%")
    if not 45.0 <= base <= 55.0:
        faults.append(f"base utilization {base:.1f}% is not about 50%")
    if revised > 56.0:
        faults.append(f"revised utilization {revised:.1f}% is over 56%")

    # macro rows
    def box(c):
        return (c["at"][0], c["at"][1], c["at"][0] + c["width"], c["at"][1] + c["height"])

    unplaced = [name for name, c in macros.items() if c["at"] is None]
    if unplaced:
        faults.append(f"unplaced macros: {unplaced}")
        macros = {name: c for name, c in macros.items() if c["at"] is not None}
    state = {name: c for name, c in macros.items() if "u_classify." in name}
    byte_pair = {name: c for name, c in macros.items() if "u_bytes." in name}
    if len(state) + len(byte_pair) != len(macros) or len(byte_pair) != 2 or len(state) < 8:
        faults.append(f"macros found: {len(state)} state, {len(byte_pair)} byte, {len(macros)} in all")
    upper_y = max((c["at"][1] for c in state.values()), default=0.0)
    upper = sorted((c["at"][0], name) for name, c in state.items() if c["at"][1] == upper_y)
    lower = sorted((c["at"][0], name) for name, c in state.items() if c["at"][1] != upper_y)
    if len(upper) != 5:
        faults.append(f"upper row holds {len(upper)} macros, not 5")
    for x, name in upper:
        if design.components[name]["orient"] != "N":
            faults.append(f"{name}: orientation {design.components[name]['orient']}, planned N (R0, pins south)")
    for x, name in lower:
        if design.components[name]["orient"] != "FS":
            faults.append(f"{name}: orientation {design.components[name]['orient']}, planned FS (MX, pins north)")
    for name, c in macros.items():
        if box(c)[3] > strip_bottom + 1e-6:
            faults.append(f"{name} reaches into the north strip")
        if box(c)[0] < core[0] - 1e-6 or box(c)[2] > core[2] + 1e-6 or box(c)[1] < core[1] - 1e-6:
            faults.append(f"{name} lies outside the core")

    # The widest gap of each row lies between its second and third macro.
    for row_name, row in (("upper", upper), ("lower", lower)):
        gaps = [design.components[row[i + 1][1]]["at"][0] - box(design.components[row[i][1]])[2]
                for i in range(len(row) - 1)]
        if len(gaps) >= 2 and max(gaps) != gaps[1]:
            faults.append(f"{row_name} row: widest gap is not between its second and third macro ({gaps})")
    wide_gap = None
    if len(upper) >= 3:
        wide_gap = (box(design.components[upper[1][1]])[2], design.components[upper[2][1]]["at"][0])
    lower_bottom = min((state[n]["at"][1] for _, n in lower), default=0.0)
    lower_top = lower_bottom + max((state[n]["height"] for _, n in lower), default=0.0)

    # SEQ, FLAGS and the window words lie nearest the channel centre.
    channel = ((core[0] + core[2]) / 2.0, (lower_top + upper_y) / 2.0)

    def channel_distance(name):
        c = state[name]
        edge = c["at"][1] if c["orient"] == "N" else box(c)[3]
        return ((c["at"][0] + c["width"] / 2.0 - channel[0]) ** 2 + (edge - channel[1]) ** 2) ** 0.5

    loop = [n for n in state if re.search(r"u_ram_(seq|flags|window)", n)]
    counters = [n for n in state if n not in loop]
    if loop and counters and max(map(channel_distance, loop)) > min(map(channel_distance, counters)) + 1e-6:
        faults.append("a counter macro lies nearer the channel centre than SEQ, FLAGS or a window word")

    for name, c in byte_pair.items():
        if c["orient"] != "N":
            faults.append(f"{name}: orientation {c['orient']}, planned N (R0, pins south)")
        if box(c)[3] > lower_bottom + 1e-6 or box(c)[0] + c["width"] / 2.0 > channel[0]:
            faults.append(f"{name} is not in the south band under the lower row's west half")

    # pins by edge
    def edge(pin):
        x, y = pin["at"]
        distances = {"south": y - design.die[1], "north": design.die[3] - y,
                     "west": x - design.die[0], "east": design.die[2] - x}
        side = min(distances, key=distances.get)
        return side if distances[side] < 1.0 else "inside"

    mac_spans = []
    for port in range(4):
        xs = [p["at"][0] for n, p in design.pins.items() if n.startswith(f"mac{port}_") and p["at"]]
        mac_spans.append((min(xs), max(xs)) if xs else None)
    for port in range(3):
        if mac_spans[port] and mac_spans[port + 1] and mac_spans[port][1] >= mac_spans[port + 1][0]:
            faults.append(f"MAC port {port} pins are not all west of port {port + 1}")
    middle = (design.die[0] + design.die[2]) / 2.0
    upper_rows = (upper_y, upper_y + max((state[n]["height"] for _, n in upper), default=0.0))

    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "TopMetal1":
                faults.append(f"supply pin {name} is on {pin['layer']}, not TopMetal1")
            continue
        if pin["at"] is None:
            faults.append(f"{name} has no pin")
            continue
        side = edge(pin)
        x, y = pin["at"]
        if pin["layer"] not in PIN_LAYERS:
            faults.append(f"{name} is on {pin['layer']}, not {'/'.join(PIN_LAYERS)}")
        if side in ("south", "east", "west") and y >= strip_bottom:
            faults.append(f"{name} ({side}) lies in the north strip at y {y:.2f}")
        if name.startswith("mac"):
            expected = "south"
        elif name in ("clk", "rst_n"):
            expected = "south"
            if abs(x - middle) > 0.05 * (design.die[2] - design.die[0]):
                faults.append(f"{name} is not at the south centre (x {x:.2f})")
        elif name.startswith("scan_"):
            expected = "south"
            if any(span and span[0] <= x <= span[1] for span in mac_spans):
                faults.append(f"{name} lies inside a MAC port group")
        elif name.startswith("verdict_"):
            expected = "north"
            if wide_gap and not wide_gap[0] <= x <= wide_gap[1]:
                faults.append(f"{name} is not above the upper row's wide gap")
        elif name.startswith("tx_in_"):
            expected = "west"
            if not upper_rows[0] <= y <= upper_rows[1]:
                faults.append(f"{name} is not at the upper row's height")
        elif name.startswith("tx_out_"):
            expected = "east"
            if not upper_rows[0] <= y <= upper_rows[1]:
                faults.append(f"{name} is not at the upper row's height")
        elif name.startswith("s_axi_") or name in ("axi_clk", "axi_rst_n"):
            expected = "west"
            if y >= lower_bottom:
                faults.append(f"{name} is not at the south band's height")
        else:
            faults.append(f"{name} has no planned edge")
            continue
        if side != expected:
            faults.append(f"{name} is on the {side} edge, planned {expected}")

    # scan chains, walked from scan_in through SCD and Q, lockup latches and repair buffers
    scan_flops = {n for n, c in design.components.items() if c["master"].startswith("sg13g2_sdf")}

    def next_links(net, chain):
        """Scan inputs and the chain's scan_out reached from a net through buffers and inverters."""
        found = []
        seen = {net}
        level = [net]
        for _ in range(16):
            following = []
            for current in level:
                for inst, pin in design.members.get(current, []):
                    master = design.components.get(inst, {}).get("master", "")
                    if (inst, pin) == ("PIN", f"scan_out[{chain}]"):
                        found.append(("out", None))
                    elif pin == "SCD" and inst in scan_flops:
                        found.append(("flop", inst))
                    elif pin == "D" and master.startswith("sg13g2_dllrq"):
                        found.append(("latch", inst))
                    elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                        output = design.net_of.get((inst, "X" if "buf" in master else "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            level = following
        return found

    on_chain = set()
    for chain in range(CHAINS):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        reached = False
        for _ in range(len(scan_flops) + 10):
            links = next_links(net, chain) if net else []
            if ("out", None) in links:
                reached = len(links) == 1
                break
            if len(links) != 1:
                break
            kind, inst = links[0]
            if kind == "flop":
                flops.append(inst)
            net = design.net_of.get((inst, "Q"))
        if not reached:
            faults.append(f"chain {chain} does not reach scan_out[{chain}] ({len(flops)} flops walked)")
        elif not flops:
            faults.append(f"chain {chain} holds no scan flop")
        elif any(flops[-1].startswith(stage) for stage in SYNCHRONIZER_FIRST_STAGES):
            faults.append(f"chain {chain} ends on {flops[-1]}")
        repeated = on_chain.intersection(flops)
        if repeated:
            faults.append(f"chain {chain} shares {len(repeated)} flops with another chain")
        on_chain.update(flops)
        notes.append(f"chain {chain}: {len(flops)} scan flops")
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    plain = [n for n, c in design.components.items() if re.match(r"sg13g2_df", c["master"])]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # routing layers
    if plan.get("max_signal_layer") != "Metal5":
        faults.append(f"the flow routes signals up to {plan.get('max_signal_layer')}, not Metal5")
    above = sorted({layer for layers in design.wire_layers.values() for layer in layers} - set(SIGNAL_LAYERS))
    if above:
        faults.append(f"signal wires on {above}")
    if "TopMetal2" in design.supply_layers:
        faults.append("supply wires on TopMetal2, which belongs to the chip")

    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} faults in {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
