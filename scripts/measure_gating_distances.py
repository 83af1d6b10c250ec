"""Plans the metal-only write gating of the SRAM words on a routed hopak_sqt layout."""

import argparse
import json
import os
import re
import sys

import odb

SPARE_CELL = re.compile(r"^(spare_[a-z0-9_]+?_[0-9]+)_([a-z0-9]+_[0-9]+)_([0-9]+)$")
SPARE_TIE = re.compile(r"^(spare_[a-z0-9_]+?_[0-9]+)_tie_(high|low_[0-9]+)$")
SPARE_KINDS = {"inv_1": 2, "nand2_1": 2, "nor2_1": 2, "and2_1": 1, "or2_1": 1, "xor2_1": 1, "mux2_1": 1,
               "a21oi_1": 1, "o21ai_1": 1, "buf_4": 1, "sdfrbpq_1": 1}
REACH_UM = 200.0
MAX_FANOUT = 8
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")

# state and counter macros, with the condition under which each word changes
WORDS = (
    ("SEQ", "u_classify.u_ram_seq.u_macro", "first_or_in_order"),
    ("FLAGS", "u_classify.u_ram_flags.u_macro", "first_or_in_order"),
    ("WIN0", "u_classify.g_window[0].u_ram_window.u_macro", "window"),
    ("WIN1", "u_classify.g_window[1].u_ram_window.u_macro", "window"),
    ("INORDER", "u_classify.u_ram_in_order.u_macro", "in_order"),
    ("LOSS", "u_classify.u_ram_loss.u_macro", "loss"),
    ("DUP", "u_classify.u_ram_duplicate.u_macro", "duplicate"),
    ("REORDER", "u_classify.u_ram_reordered.u_macro", "reordered"),
    ("LATE", "u_classify.u_ram_late.u_macro", "late"),
    ("BYTES_LO", "u_bytes.u_ram_bytes_low.u_macro", None),
    ("BYTES_HI", "u_bytes.u_ram_bytes_high.u_macro", "carry"),
)

# Registers found by their RTL names, and nets found from the register they feed.
FLOP_SOURCES = {
    "update_valid": "u_classify.u_classify_stage.history_valid[0]$_DFF_PP0_",
    "update_clear": "u_classify.u_classify_stage.g_history[0].g_update.clear$_DFF_P_",
    "class_0": "u_classify.stage6_class[0]$_DFF_P_",
    "class_1": "u_classify.stage6_class[1]$_DFF_P_",
    "class_2": "u_classify.stage6_class[2]$_DFF_P_",
    "prior_valid": "u_classify.u_classify_stage.history_valid[1]$_DFF_PP0_",
    "prior_clear": "u_classify.u_classify_stage.g_history[1].g_copy.clear$_DFF_P_",
    "verdict_valid": "u_classify.verdict_valid$_DFF_PP0_",
    "verdict_class_0": "u_classify.verdict_data[45]$_DFF_P_",
    "verdict_class_1": "u_classify.verdict_data[46]$_DFF_P_",
    "verdict_class_2": "u_classify.verdict_data[47]$_DFF_P_",
    "count_write": "u_bytes.count_write$_DFF_PP0_",
    "count_bytes_31": "u_bytes.count_bytes[31]$_DFF_P_",
}
D_SOURCES = {
    # stage6_valid && stage6_kind == OP_RECORD
    "record": "u_classify.verdict_valid$_DFF_PP0_",
    # the forwarded count's bit 31 before the add (stored_bytes[31])
    "stored_bytes_31": "u_bytes.result_bytes[31]$_DFF_P_",
}
# !(transport_op.kind[2] || transport_op.kind[1]): the op is a record or a read
NOR_SOURCES = {"record_or_read": ("u_bytes.transport_op[28]$_DFF_P_", "u_bytes.transport_op[27]$_DFF_P_")}

# Each condition is a list of (net, cell kind, inputs); the last net is the condition.
CONDITIONS = {
    "first_or_in_order": [
        ("first_or_in_order", "nor2_1", {"A": "class_2", "B": "class_1"}),
        ("no_write", "a21oi_1", {"A1": "record", "A2": "first_or_in_order", "B1": "update_clear"}),
        ("write", "inv_1", {"A": "no_write"}),
    ],
    "window": [
        ("class_1_low", "inv_1", {"A": "class_1"}),
        ("duplicate_code", "nor2_1", {"A": "class_1_low", "B": "class_0"}),
        ("window_moves", "nor2_1", {"A": "class_2", "B": "duplicate_code"}),
        ("no_write", "a21oi_1", {"A1": "record", "A2": "window_moves", "B1": "update_clear"}),
        ("write", "inv_1", {"A": "no_write"}),
    ],
    "in_order": [
        ("first_or_in_order", "nor2_1", {"A": "verdict_class_2", "B": "verdict_class_1"}),
        ("no_write", "a21oi_1", {"A1": "verdict_valid", "A2": "first_or_in_order", "B1": "prior_clear"}),
        ("write", "inv_1", {"A": "no_write"}),
    ],
    "loss": [
        ("first_or_in_order", "nor2_1", {"A": "verdict_class_2", "B": "verdict_class_1"}),
        ("not_first_or_in_order", "inv_1", {"A": "first_or_in_order"}),
        ("in_order", "nor2_1", {"A": "not_first_or_in_order", "B": "verdict_class_0"}),
        ("no_write", "a21oi_1", {"A1": "verdict_valid", "A2": "in_order", "B1": "prior_clear"}),
        ("write", "inv_1", {"A": "no_write"}),
    ],
    "duplicate": [
        ("class_0_2_low", "nor2_1", {"A": "verdict_class_2", "B": "verdict_class_0"}),
        ("duplicate", "and2_1", {"A": "class_0_2_low", "B": "verdict_class_1"}),
        ("no_write", "a21oi_1", {"A1": "verdict_valid", "A2": "duplicate", "B1": "prior_clear"}),
        ("write", "inv_1", {"A": "no_write"}),
    ],
    "reordered": [
        ("not_class_0_1", "nand2_1", {"A": "verdict_class_1", "B": "verdict_class_0"}),
        ("reordered", "nor2_1", {"A": "not_class_0_1", "B": "verdict_class_2"}),
        ("no_write", "a21oi_1", {"A1": "verdict_valid", "A2": "reordered", "B1": "prior_clear"}),
        ("write", "inv_1", {"A": "no_write"}),
    ],
    "late": [
        ("class_0_1_low", "nor2_1", {"A": "verdict_class_1", "B": "verdict_class_0"}),
        ("late", "and2_1", {"A": "class_0_1_low", "B": "verdict_class_2"}),
        ("no_write", "a21oi_1", {"A1": "verdict_valid", "A2": "late", "B1": "prior_clear"}),
        ("write", "inv_1", {"A": "no_write"}),
    ],
    # The flop holds 1 when the high word cannot change: old bit 31 clear and no clear op.
    "carry": [
        ("clear", "inv_1", {"A": "record_or_read"}),
        ("high_kept_next", "nor2_1", {"A": "stored_bytes_31", "B": "clear"}),
        ("high_kept", "sdfrbpq_1", {"D": "high_kept_next"}),
        ("write", "nor2_1", {"A": "count_bytes_31", "B": "high_kept"}),
    ],
}


class PlanError(Exception):
    pass


def um(dbu):
    return dbu / 1000.0


def centre(box):
    return (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, lefs, def_path):
        self.db = odb.dbDatabase.create()
        for lef in lefs:
            odb.read_lef(self.db, lef)
        if odb.read_def(self.db.getTech(), def_path) is None:
            raise PlanError(f"{def_path}: the DEF did not load")
        self.block = self.db.getChip().getBlock()
        self.insts = {plain(inst.getName()): inst for inst in self.block.getInsts()}
        if self.block.getDbUnitsPerMicron() != 1000:
            raise PlanError("the DEF is not in units of 1/1000 um")

    def inst(self, name):
        if name not in self.insts:
            raise PlanError(f"no instance {name}")
        return self.insts[name]

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    @staticmethod
    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    @staticmethod
    def name(iterm):
        return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"

    @staticmethod
    def master(iterm):
        return iterm.getInst().getMaster().getName()

    @staticmethod
    def position(iterm):
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return centre(iterm.getBBox())
        return centre(inst.getBBox())

    def logic_driver(self, iterm):
        """Walks back from an input through non-inverting buffers and delay cells."""
        net = iterm.getNet()
        while True:
            driver = self.driver(net)
            if driver is None:
                raise PlanError(f"{self.name(iterm)}: net {net.getName()} has no driver")
            master = self.master(driver)
            if master.startswith("sg13g2_inv_"):
                raise PlanError(f"{self.name(iterm)}: inverter {self.name(driver)} on the way back")
            if not master.startswith(REPEATERS):
                return driver
            net = driver.getInst().findITerm("A").getNet()


def spare_clusters(layout):
    clusters = {}
    for name, inst in layout.insts.items():
        match = SPARE_TIE.match(name)
        if match:
            clusters.setdefault(match.group(1), {"cells": [], "ties": []})["ties"].append(centre(inst.getBBox()))
            continue
        match = SPARE_CELL.match(name)
        if not match:
            continue
        cluster = clusters.setdefault(match.group(1), {"cells": [], "ties": []})
        master = inst.getMaster().getName()
        kind = "sdfrbpq_1" if master.startswith("sg13g2_sdfrbpq") else master.replace("sg13g2_", "")
        free = all(iterm.getNet() is None or len(iterm.getNet().getITerms()) == 1
                   for iterm in inst.getITerms() if iterm.isOutputSignal())
        if kind == "sdfrbpq_1":
            free = inst.findITerm("D").getNet().getName().startswith(match.group(1))
        cluster["cells"].append({"name": name, "kind": kind, "master": master, "position": centre(inst.getBBox()),
                                 "free": free})
    for name, cluster in clusters.items():
        kinds = {}
        for cell in cluster["cells"]:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        cluster["complete"] = all(kinds.get(kind, 0) >= count for kind, count in SPARE_KINDS.items())
        gates = [cell["position"] for cell in cluster["cells"] if cell["kind"] != "sdfrbpq_1"]
        cluster["position"] = (sum(p[0] for p in gates) / len(gates), sum(p[1] for p in gates) / len(gates))
    if not clusters:
        raise PlanError("no spare clusters in the layout")
    return clusters


def read_spare_report(path):
    report = {}
    with open(path) as file:
        header = file.readline().split()
        if header[:3] != ["cluster", "unit", "clocks"]:
            raise PlanError(f"{path}: not a spare report")
        for line in file:
            fields = line.split()
            if len(fields) >= 3:
                report[fields[0]] = {"unit": fields[1], "clocks": fields[2]}
    return report


def clock_root(layout, inst):
    """Port that clocks a flop, and any clock gate on the way."""
    net = inst.findITerm("CLK").getNet()
    levels = 0
    while True:
        for bterm in net.getBTerms():
            return bterm.getName(), levels, None
        driver = layout.driver(net)
        if driver is None:
            raise PlanError(f"{plain(inst.getName())}: clock net {net.getName()} has no driver")
        master = layout.master(driver)
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return None, levels, f"{layout.name(driver)} ({master})"
        levels += 1
        net = driver.getInst().findITerm("A").getNet()


def scan_place(layout, inst):
    """Chain and position of a scan flop, counted in flops from its scan_in port."""
    position = 1
    iterm = inst.findITerm("SCD")
    while True:
        net = iterm.getNet()
        for bterm in net.getBTerms():
            return bterm.getName(), position
        driver = layout.driver(net)
        if driver is None:
            raise PlanError(f"{layout.name(iterm)}: scan net {net.getName()} has no driver")
        master = layout.master(driver)
        if master.startswith(REPEATERS):
            iterm = driver.getInst().findITerm("A")
        elif master.startswith("sg13g2_dl"):
            iterm = driver.getInst().findITerm("D")
        elif master.startswith("sg13g2_sdf"):
            position += 1
            iterm = driver.getInst().findITerm("SCD")
        else:
            raise PlanError(f"{layout.name(iterm)}: scan data comes from {layout.name(driver)} ({master})")
        if position > 5000:
            raise PlanError("the scan chain walk did not reach a port")


def enable_tree(layout, macro):
    """Cells from the enable register to the macro's B_MEN and B_WEN, leaf first."""
    men = macro.findITerm("B_MEN")
    wen = macro.findITerm("B_WEN")
    if men.getNet() is None or men.getNet() != wen.getNet():
        raise PlanError(f"{plain(macro.getName())}: B_MEN and B_WEN are not on one net")
    chain = []
    net = men.getNet()
    inverted = False
    while True:
        driver = layout.driver(net)
        if driver is None:
            raise PlanError(f"{plain(macro.getName())}: enable net {net.getName()} has no driver")
        master = layout.master(driver)
        chain.append({"net": net, "driver": driver, "master": master})
        if not master.startswith(REPEATERS):
            break
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
        net = driver.getInst().findITerm("A").getNet()
    if inverted:
        raise PlanError(f"{plain(macro.getName())}: odd number of inverters from the register")

    # The branch of the macro's own starts at the highest cell whose net reaches nothing else.
    own = {(plain(macro.getName()), "B_MEN"), (plain(macro.getName()), "B_WEN")}
    root = None
    for step in chain[:-1]:
        sinks = {(plain(i.getInst().getName()), i.getMTerm().getName()) for i in layout.loads(step["net"])}
        if not sinks <= own:
            break
        root = step["driver"].getInst()
        own = {(plain(root.getName()), "A")}
    return chain, root


def branch_polarity(chain, root):
    """True when the root's input carries the register's value uninverted."""
    inverted = False
    for step in reversed(chain):
        if step["driver"].getInst() == root:
            return not inverted
        if step["master"].startswith("sg13g2_inv_"):
            inverted = not inverted
    raise PlanError("root not on the chain")


def list_name(net):
    return "=" + re.sub(r"\W", "_", net.lower())


def write_list(path, plan, def_path):
    """Writes the pins that the change joins, as the ECO stage and the spare check read them."""
    flop_q = {cell["output_net"]: f"{name}/Q" for name, cell in plan["cells"].items() if cell["kind"] == "sdfrbpq_1"}

    def connection(source):
        if source in plan["sources"]:
            return plan["sources"][source]["pin"]
        if source in flop_q:
            return flop_q[source]
        if "/" in source:
            return source
        return list_name(source)

    rows = []
    for name, cell in sorted(plan["cells"].items(), key=lambda item: (item[1]["cluster"], item[0])):
        for pin, source in sorted(cell["inputs"].items()):
            rows.append((name, pin, connection(source)))
        if cell["kind"] != "sdfrbpq_1":
            output = "X" if cell["kind"].startswith(("and2", "buf")) else "Y"
            rows.append((name, output, list_name(cell["output_net"])))
    for entry in plan["words"]:
        for pin in entry.get("target", []):
            instance, port = pin.rsplit("/", 1)
            rows.append((instance, port, list_name(f"{entry['word']}.write_enable")))
    inverter = plan["revision_inverter"]
    rows.append((inverter["cell"], "Y", "=revision_bit_0"))
    instance, port = inverter["pin"].rsplit("/", 1)
    rows.append((instance, port, "=revision_bit_0"))
    width = max(len(row[0]) for row in rows)
    with open(path, "w") as file:
        file.write(f"# Generated by scripts/measure_gating_distances.py from the routed {plan['outline']} layout "
                   f"of release 1.3\n# ({os.path.basename(def_path)}): the pins that the write gating of release 1.4 "
                   f"joins, one a row.\n# instance, pin, and the driver pin whose net it joins or =name for a new "
                   f"net gating_name\n")
        for instance, pin, target in rows:
            file.write(f"{instance:{width}}  {pin:6}  {target}\n")
    print(f"list: {len(rows)} pins written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare pool report of the layout")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True, help="folder for plan.json and pins.txt")
    parser.add_argument("--list", help="ECO connection list to write, one row per pin that the change joins")
    parser.add_argument("--revision-pin", default="_18338_/A1", help="read multiplexer pin of ID revision bit 0")
    # OpenROAD's Python keeps its own options before the --.
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    layout = Layout(args.lef, args.def_path)
    clusters = spare_clusters(layout)
    report = read_spare_report(args.spares)
    missing = sorted(set(clusters) ^ set(report))
    if missing:
        raise PlanError(f"clusters not in both the layout and the spare report: {', '.join(missing[:5])}")

    # reach of the pool
    # A cluster counts for a register while none of its cells is taken. A cluster may give a
    # cell only if every register keeps a complete cluster within the reach afterwards, so the
    # change leaves the pool able to take the next fix anywhere.
    extremes = {}
    for name, cluster in clusters.items():
        if not cluster["complete"]:
            continue
        points = [cell["position"] for cell in cluster["cells"]] + cluster["ties"]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes[name] = (max(sums), min(sums), max(differences), min(differences))
    registers = {}
    for name, inst in layout.insts.items():
        if inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_sdf")) and not name.startswith("spare_"):
            registers[name] = centre(inst.getBBox())
    covering = {}
    reached_by = {name: set() for name in registers}
    for name, (x, y) in registers.items():
        s, d = x + y, x - y
        for key, (s_high, s_low, d_high, d_low) in extremes.items():
            if max(s_high - s, s - s_low, d_high - d, d - d_low) <= REACH_UM:
                reached_by[name].add(key)
                covering.setdefault(key, set()).add(name)
    alone = sorted(name for name, keys in reached_by.items() if not keys)
    if alone:
        raise PlanError(f"{len(alone)} registers have no complete cluster within reach before the change, "
                        f"for example {alone[0]}")
    intact = set(extremes)

    def keeps_reach(cluster):
        if cluster not in intact:
            return True
        return all(len(reached_by[name]) > 1 for name in covering.get(cluster, ()))

    def spend(cluster):
        if cluster in intact:
            intact.discard(cluster)
            for name in covering.get(cluster, ()):
                reached_by[name].discard(cluster)

    # sources
    sources = {}
    for key, flop in FLOP_SOURCES.items():
        q = layout.inst(flop).findITerm("Q")
        sources[key] = q
    for key, flop in D_SOURCES.items():
        sources[key] = layout.logic_driver(layout.inst(flop).findITerm("D"))
    for key, (first, second) in NOR_SOURCES.items():
        nets = {layout.inst(first).findITerm("Q").getNet(), layout.inst(second).findITerm("Q").getNet()}
        found = []
        for iterm in layout.loads(layout.inst(first).findITerm("Q").getNet()):
            inst = iterm.getInst()
            inputs = {i.getNet() for i in inst.getITerms() if i.isInputSignal()}
            if inst.getMaster().getName().startswith("sg13g2_nor2_") and inputs == nets:
                found.append(inst.findITerm("Y"))
        if len(found) != 1:
            raise PlanError(f"{key}: {len(found)} NOR2 cells of {first} and {second}")
        sources[key] = found[0]

    plan = {"generator": "scripts/measure_gating_distances.py", "outline": args.outline,
            "def": os.path.abspath(args.def_path), "reach_um": REACH_UM,
            "sources": {}, "words": [], "nets": [], "cells": {}, "flops": {}}
    for key, iterm in sources.items():
        inst = iterm.getInst()
        inputs = [layout.name(i) for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None
                  and (i.getMTerm().getName() == "CLK" or not layout.master(iterm).startswith("sg13g2_sdf"))]
        plan["sources"][key] = {"pin": layout.name(iterm), "net": iterm.getNet().getName(),
                                "master": layout.master(iterm), "inputs": inputs,
                                "position": layout.position(iterm)}

    # cell bookkeeping
    used = set()

    def free_cells(cluster, kind):
        return [cell for cell in clusters[cluster]["cells"] if cell["kind"] == kind and cell["free"]
                and cell["name"] not in used]

    def fits(cluster, kinds, clock_port=None):
        if not keeps_reach(cluster):
            return False
        for kind in set(kinds):
            if len(free_cells(cluster, kind)) < kinds.count(kind):
                return False
        if clock_port:
            flops = [cell for cell in free_cells(cluster, "sdfrbpq_1")
                     if clock_root(layout, layout.inst(cell["name"]))[0] == clock_port
                     and clock_root(layout, layout.inst(cell["name"]))[2] is None]
            return bool(flops)
        return True

    def take(cluster, kind, clock_port=None):
        for cell in free_cells(cluster, kind):
            if kind == "sdfrbpq_1" and clock_port and clock_root(layout, layout.inst(cell["name"]))[0] != clock_port:
                continue
            used.add(cell["name"])
            spend(cluster)
            return cell
        raise PlanError(f"{cluster}: no free {kind}")

    def nearest(point, kinds, clock_port=None):
        ranked = sorted((distance(c["position"], point), name) for name, c in clusters.items()
                        if fits(name, kinds, clock_port))
        if not ranked:
            raise PlanError(f"no cluster that keeps the reach has {kinds} free")
        return ranked[0][1]

    def most_central(points, kinds, clock_port=None):
        ranked = sorted((max(distance(clusters[name]["position"], p) for p in points), name)
                        for name in clusters if fits(name, kinds, clock_port))
        if not ranked:
            raise PlanError(f"no cluster that keeps the reach has {kinds} free")
        return ranked[0][1]

    # new nets: driver, then (sink, length) pairs; a driver or sink is an existing pin or a new cell pin
    def new_net(name, driver, driver_position, sinks):
        plan["nets"].append({"name": name, "driver": driver, "driver_position": driver_position,
                             "sinks": [{"pin": pin, "position": position,
                                        "length_um": round(distance(driver_position, position), 1)}
                                       for pin, position in sinks]})

    built = {}
    cell_count = 0
    for word, macro_name, condition in WORDS:
        macro = layout.inst(macro_name)
        chain, root = enable_tree(layout, macro)
        register = plain(chain[-1]["driver"].getInst().getName())
        leaf = chain[0]
        entry = {"word": word, "macro": macro_name, "condition": condition, "register": register,
                 "tree": [{"net": s["net"].getName(), "driver": layout.name(s["driver"]), "master": s["master"],
                           "position": layout.position(s["driver"])} for s in chain],
                 "pins": {pin: layout.position(macro.findITerm(pin)) for pin in ("B_MEN", "B_WEN")},
                 "shares_leaf_with": sorted({plain(i.getInst().getName()) for i in layout.loads(leaf["net"])
                                             if i.getInst() != macro})}
        plan["words"].append(entry)
        if condition is None:
            continue

        # target: the input of the macro's own branch where it carries the register's value, else the pins
        pins_point = ((entry["pins"]["B_MEN"][0] + entry["pins"]["B_WEN"][0]) / 2, entry["pins"]["B_MEN"][1])
        if root is not None and branch_polarity(chain, root):
            target_pins = [layout.name(root.findITerm("A"))]
            target_point = centre(root.getBBox())
            valid_driver = layout.driver(root.findITerm("A").getNet())
        else:
            target_pins = [f"{macro_name}/B_MEN", f"{macro_name}/B_WEN"]
            target_point = pins_point
            valid_driver = leaf["driver"]
        entry["target"] = target_pins
        entry["valid"] = layout.name(valid_driver)

        # condition cells, shared by the words of one condition
        steps = CONDITIONS[condition]
        if condition not in built:
            kinds = [kind for _, kind, _ in steps] + ["buf_4"]
            points = [layout.position(sources[s]) for _, _, inputs in steps for s in inputs.values() if s in sources]
            clock = "clk" if "sdfrbpq_1" in kinds else None
            home = most_central(points, kinds, clock)
            cells = {}
            for net, kind, inputs in steps:
                cell = take(home, kind, clock)
                cell_count += 1
                cells[net] = cell
                plan["cells"][cell["name"]] = {"kind": kind, "cluster": home, "position": cell["position"],
                                               "output_net": f"{condition}.{net}", "inputs": {}, "word": word}
            for net, kind, inputs in steps:
                cell = cells[net]
                for pin, source in inputs.items():
                    plan["cells"][cell["name"]]["inputs"][pin] = source if source in sources else f"{condition}.{source}"
            built[condition] = {"cluster": home, "cells": cells, "words": [], "buffer": None}
            if "sdfrbpq_1" in kinds:
                flop = cells["high_kept"]
                port, levels, gate = clock_root(layout, layout.inst(flop["name"]))
                chain_port, chain_position = scan_place(layout, layout.inst(flop["name"]))
                inst = layout.inst(flop["name"])
                plan["flops"][flop["name"]] = {
                    "clock_port": port, "clock_levels": levels, "clock_gate": gate,
                    "clock_pin": f"{flop['name']}/CLK", "clock_net": inst.findITerm("CLK").getNet().getName(),
                    "reset_net": inst.findITerm("RESET_B").getNet().getName(),
                    "reset_driver": layout.name(layout.driver(inst.findITerm("RESET_B").getNet())),
                    "d_net": inst.findITerm("D").getNet().getName(),
                    "scan_enable_net": inst.findITerm("SCE").getNet().getName(),
                    "scan_in_port": chain_port, "scan_position": chain_position,
                    "scan_from": layout.name(layout.driver(inst.findITerm("SCD").getNet())),
                    "scan_to": [layout.name(i) for i in layout.loads(inst.findITerm("Q").getNet())],
                }
        built[condition]["words"].append((word, target_pins, target_point, valid_driver))

        # enable gate
        enable_cluster = nearest(target_point, ["and2_1"])
        gate = take(enable_cluster, "and2_1")
        cell_count += 1
        plan["cells"][gate["name"]] = {"kind": "and2_1", "cluster": enable_cluster, "position": gate["position"],
                                       "output_net": f"{word}.write_enable", "word": word,
                                       "inputs": {"A": layout.name(valid_driver), "B": f"{condition}.write"}}
        entry["enable_cluster"] = enable_cluster
        entry["condition_cluster"] = built[condition]["cluster"]
        new_net(f"{word}.write_enable", f"{gate['name']}/X", gate["position"],
                [(pin, target_point if len(target_pins) == 1 else entry["pins"][pin.split("/")[-1]])
                 for pin in target_pins])
        # The gate takes the old sink's place on the valid net, so its new wire starts at the target.
        new_net(f"{word}.valid_branch", layout.name(valid_driver), target_point,
                [(f"{gate['name']}/A", gate["position"])])
        plan["nets"][-1]["arrival_pins"] = target_pins

    # condition nets, with the cluster's buffer on a leg beyond the reach
    for condition, info in built.items():
        cells = info["cells"]
        steps = CONDITIONS[condition]
        enables = [(name, cell) for name, cell in plan["cells"].items()
                   if cell["kind"] == "and2_1" and cell["inputs"].get("B") == f"{condition}.write"]
        last = cells[steps[-1][0]]
        legs = [(f"{name}/B", cell["position"]) for name, cell in enables]
        long_leg = max(distance(last["position"], p) for _, p in legs) > REACH_UM
        for net, kind, inputs in steps:
            cell = cells[net]
            sinks = []
            for other_net, other_kind, other_inputs in steps:
                for pin, source in other_inputs.items():
                    if source == net:
                        sinks.append((f"{cells[other_net]['name']}/{pin}", cells[other_net]["position"]))
            if net == steps[-1][0]:
                if long_leg:
                    buffer = take(info["cluster"], "buf_4")
                    cell_count += 1
                    info["buffer"] = buffer["name"]
                    plan["cells"][buffer["name"]] = {"kind": "buf_4", "cluster": info["cluster"],
                                                     "position": buffer["position"], "word": info["words"][0][0],
                                                     "output_net": f"{condition}.write_buffered",
                                                     "inputs": {"A": f"{condition}.write"}}
                    sinks.append((f"{buffer['name']}/A", buffer["position"]))
                    new_net(f"{condition}.write_buffered", f"{buffer['name']}/X", buffer["position"], legs)
                    for name, _ in enables:
                        plan["cells"][name]["inputs"]["B"] = f"{condition}.write_buffered"
                else:
                    sinks.extend(legs)
            output = "Q" if kind == "sdfrbpq_1" else ("X" if kind.startswith(("and2", "buf")) else "Y")
            new_net(f"{condition}.{net}", f"{cell['name']}/{output}", cell["position"], sinks)
        for source in sorted({s for _, _, inputs in steps for s in inputs.values() if s in sources}):
            sinks = [(f"{cells[net]['name']}/{pin}", cells[net]["position"])
                     for net, _, inputs in steps for pin, s in inputs.items() if s == source]
            new_net(f"source.{condition}.{source}", plan["sources"][source]["pin"],
                    plan["sources"][source]["position"], sinks)

    # fanout
    # A source that would drive more pins than the library's fanout limit of eight hands its new
    # loads to a spare buffer of the nearest cluster that keeps the reach.
    buffered = {}
    for key, source in plan["sources"].items():
        legs = [net for net in plan["nets"] if net["name"].startswith("source.") and net["name"].endswith(f".{key}")]
        new_loads = sum(len(net["sinks"]) for net in legs)
        old_loads = len(layout.loads(sources[key].getNet()))
        if not new_loads or old_loads + new_loads <= MAX_FANOUT:
            continue
        home = nearest(source["position"], ["buf_4"])
        buffer = take(home, "buf_4")
        cell_count += 1
        buffered[key] = buffer["name"]
        plan["cells"][buffer["name"]] = {"kind": "buf_4", "cluster": home, "position": buffer["position"],
                                         "word": None, "output_net": f"fanout.{key}", "inputs": {"A": key}}
        for name, cell in plan["cells"].items():
            if name == buffer["name"]:
                continue
            for pin, input_source in cell["inputs"].items():
                if input_source == key:
                    cell["inputs"][pin] = f"fanout.{key}"
        sinks = []
        for net in legs:
            net["driver"] = f"{buffer['name']}/X"
            net["driver_position"] = buffer["position"]
            for sink in net["sinks"]:
                sink["length_um"] = round(distance(buffer["position"], sink["position"]), 1)
        new_net(f"source.fanout.{key}", source["pin"], source["position"], [(f"{buffer['name']}/A", buffer["position"])])
        print(f"fanout: {key} drives {old_loads} pins and would gain {new_loads}; {buffer['name']} takes the new loads")

    # ID revision bit 0 from 0 to 1: a spare inverter whose input stays on its own cluster's
    # tie-low drives the field's multiplexer pin, so no tie net changes.
    revision_pin = args.revision_pin
    pin_inst, pin_name = revision_pin.rsplit("/", 1)
    pin_point = layout.position(layout.inst(pin_inst).findITerm(pin_name))
    candidates = []
    for name, cluster in clusters.items():
        for cell in free_cells(name, "inv_1"):
            net = layout.inst(cell["name"]).findITerm("A").getNet()
            driver = layout.driver(net) if net is not None else None
            if driver is None or not plain(driver.getInst().getName()).startswith(f"{name}_tie_low"):
                continue
            if fits(name, ["inv_1"]):
                candidates.append((distance(cell["position"], pin_point), name, cell))
    if not candidates:
        raise PlanError("revision bit 0: no free spare inverter on a tie-low of its own cluster")
    candidates.sort(key=lambda item: item[0])
    _, home, inverter = candidates[0]
    take(home, "inv_1")
    cell_count += 1
    plan["revision_inverter"] = {"cell": inverter["name"], "cluster": home, "position": inverter["position"],
                                 "pin": revision_pin, "um": round(candidates[0][0], 1)}

    # reach after the change
    def nearest_intact(point):
        s, d = point[0] + point[1], point[0] - point[1]
        return min((max(ext[0] - s, s - ext[1], ext[2] - d, d - ext[3]), key)
                   for key, ext in extremes.items() if key in intact)

    worst = max((nearest_intact(point), name) for name, point in registers.items())
    plan["reach_after"] = {"register": worst[1], "cluster": worst[0][1], "um": round(worst[0][0], 1),
                           "clusters_left": len(intact), "clusters_before": len(extremes)}
    print(f"reach: {len(extremes) - len(intact)} of {len(extremes)} complete clusters give cells; the farthest register, "
          f"{worst[1]}, is {worst[0][0]:.1f} um from {worst[0][1]}")

    if args.list:
        write_list(args.list, plan, args.def_path)

    # verdict class bits against the counter macros
    verdict = {}
    for key in ("verdict_class_0", "verdict_class_1", "verdict_class_2", "verdict_valid"):
        point = plan["sources"][key]["position"]
        complete = sorted((distance(c["position"], point), name) for name, c in clusters.items() if c["complete"])
        ports = [(layout.name(i), layout.position(i)) for i in layout.loads(sources[key].getNet())
                 if i.getInst().getMaster().getName().startswith("sg13g2_buf_")]
        verdict[key] = {"position": point, "output_buffer": ports,
                        "nearest_cluster": complete[0][1], "nearest_cluster_um": round(complete[0][0], 1),
                        "to_macros_um": {e["word"]: round(distance(point, e["pins"]["B_MEN"]), 1)
                                         for e in plan["words"] if e["word"] in ("INORDER", "LOSS", "DUP", "REORDER", "LATE")}}
    plan["verdict"] = verdict

    # ID revision field: the two constant cells of each bit and the load of the field
    revision = {}
    for bit in range(8):
        pair = {}
        for cell, pin in (("u_high", "L_HI"), ("u_low", "L_LO")):
            inst = layout.inst(f"u_host.g_revision[{bit}].u_bit.{cell}")
            net = inst.findITerm(pin).getNet()
            pair[cell] = {"master": inst.getMaster().getName(), "net": net.getName(),
                          "position": centre(inst.getBBox()),
                          "loads": [(layout.name(i), layout.position(i)) for i in layout.loads(net)]}
        revision[bit] = pair
    plan["revision"] = revision

    # A tie net longer than the tie's bound is avoided by a spare buffer beside the tie-high of bit 0.
    high = revision[0]["u_high"]["position"]
    load = revision[0]["u_low"]["loads"][0][1] if revision[0]["u_low"]["loads"] else None
    buffers = sorted((distance(cell["position"], high), cell["name"], cell["position"])
                     for name, cluster in clusters.items() if cluster["complete"]
                     for cell in free_cells(name, "buf_4"))
    if not buffers or load is None:
        raise PlanError("revision bit 0: no free spare buffer or no load on its tie-low")
    plan["revision_buffer"] = {"cell": buffers[0][1], "position": buffers[0][2],
                               "tie_um": round(buffers[0][0], 1), "load_um": round(distance(buffers[0][2], load), 1),
                               "direct_um": round(distance(high, load), 1)}

    # pins for the timing query
    pins = set()
    for source in plan["sources"].values():
        pins.add(("driver", source["pin"]))
        for pin in source["inputs"]:
            pins.add(("input", pin))
    for entry in plan["words"]:
        pins.add(("endpoint", f"{entry['macro']}/B_MEN"))
        pins.add(("endpoint", f"{entry['macro']}/B_WEN"))
        pins.add(("input", f"{entry['macro']}/B_CLK"))
        for step in entry["tree"]:
            pins.add(("driver", step["driver"]))
        for pin in entry.get("target", []):
            if not pin.endswith(("/B_MEN", "/B_WEN")):
                pins.add(("input", pin))
        if "valid" in entry:
            pins.add(("driver", entry["valid"]))
            inst = layout.inst(entry["valid"].rsplit("/", 1)[0])
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None and (
                        iterm.getMTerm().getName() == "CLK" or not inst.getMaster().getName().startswith("sg13g2_sdf")):
                    pins.add(("input", layout.name(iterm)))
    for flop in plan["flops"].values():
        pins.add(("input", flop["clock_pin"]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as file:
        json.dump(plan, file, indent=1)
    with open(os.path.join(args.out, "pins.txt"), "w") as file:
        file.write(f"# generated by scripts/measure_gating_distances.py from {os.path.abspath(args.def_path)}\n")
        for kind, pin in sorted(pins):
            file.write(f"{kind} {pin}\n")

    # tables
    print(f"outline {args.outline}: {len(clusters)} clusters, {sum(c['complete'] for c in clusters.values())} complete, "
          f"{cell_count} spare cells taken")
    print(f"{'word':9} {'register':54} {'tree':>4}  {'leaf driver':38} shares leaf with")
    for entry in plan["words"]:
        leaf = entry["tree"][0]
        print(f"{entry['word']:9} {entry['register']:54} {len(entry['tree']) - 1:4d}  "
              f"{leaf['driver'] + ' ' + leaf['master'].replace('sg13g2_', ''):38} "
              f"{', '.join(entry['shares_leaf_with']) or '-'}")
    print()
    print(f"{'source':17} {'pin':58} {'x':>8} {'y':>8}")
    for key, source in plan["sources"].items():
        print(f"{key:17} {source['pin']:58} {source['position'][0]:8.1f} {source['position'][1]:8.1f}")
    print()
    print(f"{'net':40} {'driver':44} {'sink':44} {'um':>7}")
    for net in plan["nets"]:
        for sink in net["sinks"]:
            mark = "" if sink["length_um"] <= REACH_UM else "  beyond reach"
            print(f"{net['name']:40} {net['driver']:44} {sink['pin']:44} {sink['length_um']:7.1f}{mark}")
    print()
    for key, info in verdict.items():
        print(f"{key}: flop at ({info['position'][0]:.1f}, {info['position'][1]:.1f}), nearest complete cluster "
              f"{info['nearest_cluster']} at {info['nearest_cluster_um']} um, counter macros "
              + ", ".join(f"{w} {d}" for w, d in info["to_macros_um"].items()))
    for name, flop in plan["flops"].items():
        print(f"carry flop {name}: clock {flop['clock_port']} after {flop['clock_levels']} buffers, gate "
              f"{flop['clock_gate'] or 'none'}, reset net {flop['reset_net']} from {flop['reset_driver']}, "
              f"chain of {flop['scan_in_port']} position {flop['scan_position']}, from {flop['scan_from']} "
              f"to {', '.join(flop['scan_to'])}")
    buffer = plan["revision_buffer"]
    print(f"revision bit 0 to 1: tie-high to its load {buffer['direct_um']} um; through {buffer['cell']} "
          f"{buffer['tie_um']} um of tie net and {buffer['load_um']} um driven by the buffer")
    for bit, pair in revision.items():
        driving = [cell for cell in pair if pair[cell]["loads"]]
        text = []
        for cell, info in pair.items():
            loads = ", ".join(f"{pin} {distance(info['position'], point):.1f} um" for pin, point in info["loads"])
            text.append(f"{cell} at ({info['position'][0]:.1f}, {info['position'][1]:.1f}) {loads or 'no load'}")
        print(f"revision bit {bit}: cells {distance(pair['u_high']['position'], pair['u_low']['position']):.1f} um "
              f"apart, {'/'.join(driving) or 'neither'} drives; " + "; ".join(text))
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (PlanError, OSError) as error:
        print(f"FAIL {error}")
        status = 1
    # The layout tool's Python turns every sys.exit, even with 0, into exit status 1.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
