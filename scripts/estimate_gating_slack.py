#!/usr/bin/env python3
"""Estimates setup and hold slack of the write gating paths from a plan and the routed timing."""

import argparse
import json
import math
import re
import sys

LATE = 1.05
EARLY = 0.95
SETUP_UNCERTAINTY = 0.3
HOLD_UNCERTAINTY = 0.05
SLEW_FACTOR = math.log(9)


class EstimateError(Exception):
    pass


# Liberty
def liberty_groups(text, start, end):
    """Yields (kind, name, body start, body end) of the groups directly inside text[start:end]."""
    header = re.compile(r"([A-Za-z_]\w*)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if brace is None:
                raise EstimateError(f"unbalanced braces after {match.group(1)} ({match.group(2)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), match.group(2).strip(), match.end(), index - 1
        position = index


def attribute(text, start, end, name):
    match = re.compile(rf"(?:^|[;\s{{]){name}\s*:\s*\"?([^;\"]+)\"?\s*;").search(text, start, end)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class Table:
    def __init__(self, variables, first, second, values):
        self.variables = variables
        self.first = first
        self.second = second
        self.values = values

    @staticmethod
    def axis(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(points) - 2 and value > points[index + 1]:
            index += 1
        return index, index + 1, (value - points[index]) / (points[index + 1] - points[index])

    def __call__(self, **values):
        """Bilinear, and linear beyond the table's edges."""
        one = values[self.variables[0]]
        if not self.second:
            i, j, f = self.axis(self.first, one)
            return self.values[0][i] + f * (self.values[0][j] - self.values[0][i])
        two = values[self.variables[1]]
        i, j, f = self.axis(self.first, one)
        k, m, g = self.axis(self.second, two)
        low = self.values[i][k] + g * (self.values[i][m] - self.values[i][k])
        high = self.values[j][k] + g * (self.values[j][m] - self.values[j][k])
        return low + f * (high - low)


VARIABLES = {"input_net_transition": "slew", "input_transition_time": "slew", "total_output_net_capacitance": "load",
             "related_pin_transition": "related", "constrained_pin_transition": "constrained"}


class Liberty:
    def __init__(self, paths, cells):
        self.cells = {}
        for path in paths:
            with open(path) as file:
                text = file.read()
            library = next(liberty_groups(text, 0, len(text)), None)
            if library is None or library[0] != "library":
                raise EstimateError(f"{path}: no library group")
            templates = {}
            head = text[library[2]:text.find("cell", library[2])]
            defaults = {key: float(value) for key, value in re.findall(
                r"default_(max_transition|max_capacitance)\s*:\s*([0-9.]+)", head)}
            for kind, name, start, end in liberty_groups(text, library[2], library[3]):
                if kind == "lu_table_template":
                    variables = [VARIABLES.get(attribute(text, start, end, f"variable_{n}")) for n in (1, 2)]
                    templates[name] = [v for v in variables if v]
                elif kind == "cell" and name in cells:
                    self.cells[name] = self.read_cell(text, start, end, templates, path)
                    self.cells[name]["defaults"] = defaults
        absent = sorted(set(cells) - set(self.cells))
        if absent:
            raise EstimateError(f"cells not in {', '.join(paths)}: {', '.join(absent)}")

    @staticmethod
    def read_table(text, start, end, template, templates, where):
        if template == "scalar":
            values = re.compile(r"values\s*\(\s*\"?([^\")]+)").search(text, start, end)
            return Table(["slew"], [0.0], None, [numbers(values.group(1))] if values else [[0.0]])
        if template not in templates:
            raise EstimateError(f"{where}: no template {template}")
        first = re.compile(r"index_1\s*\(\s*\"([^\"]+)\"").search(text, start, end)
        second = re.compile(r"index_2\s*\(\s*\"([^\"]+)\"").search(text, start, end)
        values = re.compile(r"values\s*\((.*?)\)\s*;", re.S).search(text, start, end)
        if not first or not values:
            raise EstimateError(f"{where}: table without index or values")
        rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", values.group(1))]
        first_axis = numbers(first.group(1))
        second_axis = numbers(second.group(1)) if second else None
        if second_axis is None:
            shape_ok = len(rows) == 1 and len(rows[0]) == len(first_axis)
        else:
            shape_ok = len(rows) == len(first_axis) and all(len(r) == len(second_axis) for r in rows)
        if not shape_ok:
            raise EstimateError(f"{where}: table shape does not match its indices")
        return Table(templates[template], first_axis, second_axis, rows)

    def read_cell(self, text, start, end, templates, path):
        cell = {"pins": {}, "arcs": [], "constraints": [], "limits": {}}
        groups = list(liberty_groups(text, start, end))
        pins = []
        for kind, name, pin_start, pin_end in groups:
            if kind == "pin":
                pins.append((name, pin_start, pin_end))
            elif kind == "bus":
                pins.extend((n, s, e) for k, n, s, e in liberty_groups(text, pin_start, pin_end) if k == "pin")
        for name, pin_start, pin_end in pins:
            nested = list(liberty_groups(text, pin_start, pin_end))
            head_end = nested[0][2] if nested else pin_end
            capacitance = attribute(text, pin_start, head_end, "capacitance")
            cell["pins"][name] = float(capacitance) if capacitance else 0.0
            for limit in ("max_capacitance", "max_transition"):
                value = attribute(text, pin_start, head_end, limit)
                if value:
                    cell["limits"][(name, limit)] = float(value)
            for kind, _, timing_start, timing_end in nested:
                if kind != "timing":
                    continue
                related = attribute(text, timing_start, timing_end, "related_pin")
                timing_type = attribute(text, timing_start, timing_end, "timing_type") or "combinational"
                tables = {}
                for table_kind, template, table_start, table_end in liberty_groups(text, timing_start, timing_end):
                    where = f"{path}: {name} {table_kind}"
                    tables[table_kind] = self.read_table(text, table_start, table_end, template, templates, where)
                entry = {"pin": name, "related": related, "type": timing_type, "tables": tables}
                if timing_type in ("setup_rising", "hold_rising"):
                    cell["constraints"].append(entry)
                elif timing_type in ("combinational", "rising_edge") and "cell_rise" in tables:
                    cell["arcs"].append(entry)
        return cell

    def arcs(self, master, output, related=None):
        found = [a for a in self.cells[master]["arcs"] if a["pin"] == output and (related is None or a["related"] == related)]
        if not found:
            raise EstimateError(f"{master}: no arc to {output} from {related or 'any pin'}")
        return found

    def delay(self, master, output, related, slew, load, worst):
        """Worst (or best) delay and slew over every arc and both edges."""
        pick = max if worst else min
        delays = []
        slews = []
        for arc in self.arcs(master, output, related):
            for edge in ("rise", "fall"):
                delays.append(arc["tables"][f"cell_{edge}"](slew=slew, load=load))
                slews.append(arc["tables"][f"{edge}_transition"](slew=slew, load=load))
        return pick(delays), pick(slews)

    def constraint(self, master, pin, kind, constrained, related):
        values = []
        for entry in self.cells[master]["constraints"]:
            if entry["pin"] == pin and entry["type"] == kind:
                for table in entry["tables"].values():
                    values.append(table(constrained=constrained, related=related))
        if not values:
            raise EstimateError(f"{master}: no {kind} on {pin}")
        return max(values)

    def limit(self, master, pin, kind):
        cell = self.cells[master]
        if (pin, kind) in cell["limits"]:
            return cell["limits"][(pin, kind)]
        return cell["defaults"].get(kind, math.inf)

    def capacitance(self, master, pin):
        if pin not in self.cells[master]["pins"]:
            raise EstimateError(f"{master}: no pin {pin}")
        return self.cells[master]["pins"][pin]


# routed timing
def read_timing(path):
    timing = {"pins": {}, "caps": {}, "checks": {}, "wires": {}}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "generator":
                continue
            if fields[0] == "corner":
                timing["corner"] = fields[1]
            elif fields[0] == "period":
                timing["period"] = float(fields[1])
            elif fields[0] == "wire":
                timing["wires"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "pin":
                max_rise, max_fall, min_rise, min_fall, slew_max_rise, slew_max_fall, slew_min_rise, slew_min_fall, \
                    slack_max, slack_min = (float(v) for v in fields[3:13])
                # A clock pin counts its rising edge alone, a data pin the worse edge.
                if fields[1].endswith("CLK"):
                    values = (max_rise, min_rise, slew_max_rise, slew_min_rise)
                else:
                    values = (max(max_rise, max_fall), min(min_rise, min_fall),
                              max(slew_max_rise, slew_max_fall), min(slew_min_rise, slew_min_fall))
                timing["pins"][fields[1]] = dict(zip(("arrival_max", "arrival_min", "slew_max", "slew_min"), values))
                timing["pins"][fields[1]].update(slack_max=slack_max, slack_min=slack_min)
            elif fields[0] == "cap":
                timing["caps"][fields[1]] = max(float(v) for v in fields[2].split("-") if v)
            elif fields[0] == "check":
                required, arrival, slack, crpr = (float(v) * 1e9 for v in fields[3:7])
                timing["checks"][(fields[1], fields[2])] = {"required": required, "arrival": arrival,
                                                           "slack": slack, "crpr": abs(crpr)}
            else:
                raise EstimateError(f"{path}: unknown line {fields[0]}")
    for key in ("corner", "period"):
        if key not in timing:
            raise EstimateError(f"{path}: no {key}")
    if "Metal2" not in timing["wires"] or "Metal3" not in timing["wires"]:
        raise EstimateError(f"{path}: no wire figures for Metal2 and Metal3")
    return timing


def pin_of(name):
    inst, pin = name.rsplit("/", 1)
    return inst, pin


class Estimate:
    """Arrival and slew at every pin of the new nets, late and early, at one corner."""

    def __init__(self, plan, timing, liberty):
        self.plan = plan
        self.timing = timing
        self.liberty = liberty
        # Signal wires go on Metal2 and Metal3, as the flow's wire models set them.
        self.r = sum(timing["wires"][layer][0] for layer in ("Metal2", "Metal3")) / 2
        self.c = sum(timing["wires"][layer][1] for layer in ("Metal2", "Metal3")) / 2
        self.cells = plan["cells"]
        self.nets = {net["name"]: net for net in plan["nets"]}
        self.masters = {name: "sg13g2_" + cell["kind"] for name, cell in self.cells.items()}
        self.arrival = {}
        self.added = {}
        # Every new leg on an old net loads its driver, whichever new net the plan lists it under.
        self.new_load = {}
        for net in plan["nets"]:
            if pin_of(net["driver"])[0] not in self.cells:
                self.new_load[net["driver"]] = self.new_load.get(net["driver"], 0.0) + self.load(net)

    def master_of(self, inst):
        if inst in self.masters:
            return self.masters[inst]
        for source in self.plan["sources"].values():
            if source["pin"].rsplit("/", 1)[0] == inst:
                return source["master"]
        for word in self.plan["words"]:
            for step in word["tree"]:
                if step["driver"].rsplit("/", 1)[0] == inst:
                    return step["master"]
            if word["macro"] == inst:
                return "RM_IHPSG13_2P_1024x32_c2_bm_bist"
        raise EstimateError(f"no master known for {inst}")

    def sink_capacitance(self, pin):
        inst, name = pin_of(pin)
        return self.liberty.capacitance(self.master_of(inst), name)

    def load(self, net):
        return sum(self.c * sink["length_um"] + self.sink_capacitance(sink["pin"]) for sink in net["sinks"])

    def wire(self, length, sink_pin):
        return self.r * length * (self.c * length / 2 + self.sink_capacitance(sink_pin))

    def existing_driver(self, pin, added_load):
        """Arrival and slew at an old driver once the new legs load it."""
        inst, output = pin_of(pin)
        master = self.master_of(inst)
        data = self.timing["pins"][pin]
        old_load = self.timing["caps"][pin]
        inputs = [p for p in self.timing["pins"] if p.rsplit("/", 1)[0] == inst and p != pin]
        if not inputs:
            raise EstimateError(f"no input slew of {inst} in the routed timing")
        slew_in = max(self.timing["pins"][p]["slew_max"] for p in inputs)
        related = "CLK" if master.startswith("sg13g2_sdf") else None
        changes = []
        for worst in (True, False):
            before, _ = self.liberty.delay(master, output, related, slew_in, old_load, worst)
            after, slew = self.liberty.delay(master, output, related, slew_in, old_load + added_load, worst)
            changes.append((after - before, slew))
        (delta_max, slew_max), (delta_min, slew_min) = changes
        self.added[pin] = {"load_pf": added_load, "delay_max": delta_max * LATE, "delay_min": delta_min * EARLY,
                           "slack_max": data["slack_max"], "slack_min": data["slack_min"]}
        return (data["arrival_max"] + delta_max * LATE, data["arrival_min"] + delta_min * EARLY,
                max(data["slew_max"], slew_max), min(data["slew_min"], slew_min))

    def net_start(self, net):
        """Arrival and slew where the net's legs begin."""
        driver = net["driver"]
        inst, output = pin_of(driver)
        if inst in self.cells:
            return self.cell_output(inst, output, self.load(net))
        late, early, slew_late, slew_early = self.existing_driver(driver, self.new_load[driver])
        if "arrival_pins" in net:
            # The gate takes the old sink's place, so its leg starts with the arrival at that sink.
            pins = [self.timing["pins"][p] for p in net["arrival_pins"]]
            shift_late = late - self.timing["pins"][driver]["arrival_max"]
            shift_early = early - self.timing["pins"][driver]["arrival_min"]
            late = max(p["arrival_max"] for p in pins) + shift_late
            early = min(p["arrival_min"] for p in pins) + shift_early
            slew_late = max(p["slew_max"] for p in pins)
            slew_early = min(p["slew_min"] for p in pins)
        return late, early, slew_late, slew_early

    def pin_arrival(self, pin):
        """Late and early arrival and slew at a new cell's input."""
        if pin in self.arrival:
            return self.arrival[pin]
        for net in self.nets.values():
            for sink in net["sinks"]:
                if sink["pin"] == pin:
                    late, early, slew_late, slew_early = self.net_start(net)
                    delay = self.wire(sink["length_um"], pin)
                    result = (late + delay * LATE, early + delay * EARLY,
                              math.hypot(slew_late, SLEW_FACTOR * delay), math.hypot(slew_early, SLEW_FACTOR * delay))
                    self.arrival[pin] = result
                    return result
        raise EstimateError(f"{pin} is on no net of the plan")

    def clock(self, inst):
        flop = self.plan["flops"][inst]
        data = self.timing["pins"][flop["clock_pin"]]
        return data

    def cell_output(self, inst, output, load):
        master = self.masters[inst]
        if master.startswith("sg13g2_sdf"):
            clock = self.clock(inst)
            late, slew_late = self.liberty.delay(master, output, "CLK", clock["slew_max"], load, True)
            early, slew_early = self.liberty.delay(master, output, "CLK", clock["slew_min"], load, False)
            return (clock["arrival_max"] + late * LATE, clock["arrival_min"] + early * EARLY, slew_late, slew_early)
        results = []
        for pin in self.cells[inst]["inputs"]:
            arrival_late, arrival_early, slew_late, slew_early = self.pin_arrival(f"{inst}/{pin}")
            late, out_late = self.liberty.delay(master, output, pin, slew_late, load, True)
            early, out_early = self.liberty.delay(master, output, pin, slew_early, load, False)
            results.append((arrival_late + late * LATE, arrival_early + early * EARLY, out_late, out_early))
        return (max(r[0] for r in results), min(r[1] for r in results),
                max(r[2] for r in results), min(r[3] for r in results))


def limit_faults(estimate):
    """New pins beyond their slew limit and new or loaded drivers beyond their load limit."""
    faults = []
    worst_slew = 0.0
    for net in estimate.plan["nets"]:
        inst, output = pin_of(net["driver"])
        master = estimate.master_of(inst)
        load = estimate.load(net)
        if inst not in estimate.cells:
            load = estimate.timing["caps"][net["driver"]] + estimate.new_load[net["driver"]]
        if load > estimate.liberty.limit(master, output, "max_capacitance"):
            faults.append(f"{net['driver']} drives {load * 1000:.1f} fF")
        for sink in net["sinks"]:
            slew = estimate.pin_arrival(sink["pin"])[2]
            worst_slew = max(worst_slew, slew)
            sink_inst, sink_pin = pin_of(sink["pin"])
            if slew > estimate.liberty.limit(estimate.master_of(sink_inst), sink_pin, "max_transition"):
                faults.append(f"{sink['pin']} sees {slew:.2f} ns")
    return faults, worst_slew


def macro_slack(estimate, word, pin_name):
    """Setup and hold slack at one enable pin of a macro."""
    timing = estimate.timing
    macro = word["macro"]
    master = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
    endpoint = f"{macro}/{pin_name}"
    target = word["target"]
    if endpoint in target:
        late, early, slew_late, slew_early = estimate.pin_arrival(endpoint)
    else:
        # The gate drives the input of the macro's own branch, whose delay stays as routed.
        late, early, slew_late, slew_early = estimate.pin_arrival(target[0])
        root = timing["pins"][target[0]]
        end = timing["pins"][endpoint]
        late += end["arrival_max"] - root["arrival_max"]
        early += end["arrival_min"] - root["arrival_min"]
        slew_late, slew_early = end["slew_max"], end["slew_min"]
    clock = timing["pins"][f"{macro}/B_CLK"]
    old = timing["pins"][endpoint]
    setup = timing["checks"][(endpoint, "max")]
    hold = timing["checks"][(endpoint, "min")]
    # The required times move with the macro's own setup and hold at the new slew, and lose the
    # old path's common clock credit, which a new launch register need not share.
    setup_change = (estimate.liberty.constraint(master, pin_name, "setup_rising", slew_late, clock["slew_min"])
                    - estimate.liberty.constraint(master, pin_name, "setup_rising", old["slew_max"], clock["slew_min"]))
    hold_change = (estimate.liberty.constraint(master, pin_name, "hold_rising", slew_early, clock["slew_max"])
                   - estimate.liberty.constraint(master, pin_name, "hold_rising", old["slew_min"], clock["slew_max"]))
    setup_required = setup["required"] - setup["crpr"] - setup_change * LATE
    hold_required = hold["required"] + hold["crpr"] + hold_change * LATE
    return {"setup": setup_required - late, "hold": early - hold_required, "slew": slew_late,
            "setup_before": setup["slack"], "hold_before": hold["slack"]}


def flop_slack(estimate, inst):
    timing = estimate.timing
    clock = estimate.clock(inst)
    late, early, slew_late, slew_early = estimate.pin_arrival(f"{inst}/D")
    master = estimate.masters[inst]
    setup = estimate.liberty.constraint(master, "D", "setup_rising", slew_late, clock["slew_min"])
    hold = estimate.liberty.constraint(master, "D", "hold_rising", slew_early, clock["slew_max"])
    required = timing["period"] + clock["arrival_min"] - setup * LATE - SETUP_UNCERTAINTY
    return {"setup": required - late, "hold": early - (clock["arrival_max"] + hold * LATE + HOLD_UNCERTAINTY)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--timing", action="append", required=True, help="CORNER=FILE from report_gating_timing.tcl")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE, cells and macro, repeated")
    parser.add_argument("--out", required=True, help="results as JSON")
    parser.add_argument("--trace", action="store_true", help="print the arrival at every new pin")
    args = parser.parse_args()

    try:
        with open(args.plan) as file:
            plan = json.load(file)
        timings = {}
        for item in args.timing:
            corner, path = item.split("=", 1)
            timings[corner] = read_timing(path)
            if timings[corner]["corner"] != corner:
                raise EstimateError(f"{path} is of corner {timings[corner]['corner']}, not {corner}")
        libraries = {}
        for item in args.liberty:
            corner, path = item.split("=", 1)
            libraries.setdefault(corner, []).append(path)
        if set(libraries) != set(timings):
            raise EstimateError("each corner needs its routed timing and its Liberty files")
        masters = {"sg13g2_" + cell["kind"] for cell in plan["cells"].values()}
        masters |= {source["master"] for source in plan["sources"].values()}
        masters |= {step["master"] for word in plan["words"] for step in word["tree"]}
        masters.add("RM_IHPSG13_2P_1024x32_c2_bm_bist")

        results = {"generator": "scripts/estimate_gating_slack.py", "outline": plan["outline"], "corners": {}}
        for corner, timing in timings.items():
            liberty = Liberty(libraries[corner], masters)
            estimate = Estimate(plan, timing, liberty)
            words = {}
            for word in plan["words"]:
                if "target" not in word:
                    continue
                pins = {pin: macro_slack(estimate, word, pin) for pin in ("B_MEN", "B_WEN")}
                worst = {"setup": min(p["setup"] for p in pins.values()), "hold": min(p["hold"] for p in pins.values()),
                         "slew": max(p["slew"] for p in pins.values()),
                         "setup_before": min(p["setup_before"] for p in pins.values()),
                         "hold_before": min(p["hold_before"] for p in pins.values())}
                words[word["word"]] = worst
            flops = {inst: flop_slack(estimate, inst) for inst in plan["flops"]}
            faults, worst_slew = limit_faults(estimate)
            if args.trace:
                for pin, (late, early, slew_late, slew_early) in sorted(estimate.arrival.items()):
                    print(f"{corner} {pin:52} late {late:6.3f} early {early:6.3f} slew {slew_late:5.3f} {slew_early:5.3f}")
            results["corners"][corner] = {"words": words, "flops": flops, "sources": estimate.added,
                                          "limit_faults": faults, "worst_slew": worst_slew,
                                          "wire": {"kohm_per_um": estimate.r, "pf_per_um": estimate.c}}
    except (OSError, ValueError, KeyError, EstimateError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        return 1

    with open(args.out, "w") as file:
        json.dump(results, file, indent=1)

    corners = list(results["corners"])
    print(f"outline {plan['outline']}, wire {results['corners'][corners[0]]['wire']['kohm_per_um'] * 1000:.3f} ohm/um "
          f"and {results['corners'][corners[0]]['wire']['pf_per_um'] * 1000:.4f} fF/um")
    header = "  ".join(f"{c + ' setup':>11} {c + ' hold':>10} {'before':>13}" for c in corners)
    print(f"{'word':9} {header}  {'slew':>5}")
    for word in results["corners"][corners[0]]["words"]:
        cells = []
        for corner in corners:
            data = results["corners"][corner]["words"][word]
            cells.append(f"{data['setup']:11.2f} {data['hold']:10.2f} {data['setup_before']:6.2f}/{data['hold_before']:5.2f}")
        slew = max(results["corners"][c]["words"][word]["slew"] for c in corners)
        print(f"{word:9} {'  '.join(cells)}  {slew:5.2f}")
    for inst in plan["flops"]:
        cells = [f"{c} setup {results['corners'][c]['flops'][inst]['setup']:.2f} hold "
                 f"{results['corners'][c]['flops'][inst]['hold']:.2f}" for c in corners]
        print(f"carry flop {inst} D: " + ", ".join(cells))
    for corner in corners:
        data = results["corners"][corner]
        print(f"{corner}: worst slew at a new pin {data['worst_slew']:.2f} ns, "
              + (f"limits exceeded: {'; '.join(data['limit_faults'])}" if data["limit_faults"]
                 else "no slew or load limit exceeded"))
    print(f"{'old driver':60} {'added fF':>8} " + " ".join(f"{c + ' delay':>11} {'setup slack':>15}" for c in corners))
    for pin in results["corners"][corners[0]]["sources"]:
        cells = []
        for corner in corners:
            data = results["corners"][corner]["sources"][pin]
            cells.append(f"{data['delay_max']:11.3f} {data['slack_max']:6.2f} -> {data['slack_max'] - data['delay_max']:5.2f}")
        print(f"{pin:60} {results['corners'][corners[0]]['sources'][pin]['load_pf'] * 1000:8.1f} " + " ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
