#!/usr/bin/env python3
"""SRAM power of counted testbench runs, from the macro's typical Liberty."""

import argparse
import json
import re
import sys
from pathlib import Path

MACROS = {
    "SEQ": "u_classify.u_ram_seq.u_macro",
    "FLAGS": "u_classify.u_ram_flags.u_macro",
    "WIN0": "u_classify.g_window[0].u_ram_window.u_macro",
    "WIN1": "u_classify.g_window[1].u_ram_window.u_macro",
    "INORDER": "u_classify.u_ram_in_order.u_macro",
    "LOSS": "u_classify.u_ram_loss.u_macro",
    "DUP": "u_classify.u_ram_duplicate.u_macro",
    "REORDER": "u_classify.u_ram_reordered.u_macro",
    "LATE": "u_classify.u_ram_late.u_macro",
    "BYTES_LO": "u_bytes.u_ram_bytes_low.u_macro",
    "BYTES_HI": "u_bytes.u_ram_bytes_high.u_macro",
}
COUNTER_MACROS = ["INORDER", "LOSS", "DUP", "REORDER", "LATE"]

# Clears and the sweep keep every write, because their zero is applied only at the write data.
FORCED_SOURCES = {"sweep", "clear", "read_clear"}

# Port B of every wrapper has MEN and WEN on one net and REN low; port A has MEN and REN on one
# net and WEN low.
READ_STATE = {"MEN": True, "WEN": False, "REN": True}
WRITE_STATE = {"MEN": True, "WEN": True, "REN": False}
IDLE_STATE = {"MEN": False, "WEN": False, "REN": False}

# the specification's worst case, minimum-size frames on all four ports
LINE_RATE_RECORDS = 59.5e6


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Liberty

def read_liberty(path):
    text = Path(path).read_text()
    groups = {}
    pin = None
    for match in re.finditer(r"\bpin\s*\(\s*([^)]*?)\s*\)|internal_power\s*\(\s*\)\s*\{", text):
        if match.group(1) is not None:
            pin = re.sub(r"\[.*\]", "", match.group(1))
            continue
        if "BIST" in pin:
            continue
        fall = text.index("fall_power", match.end())
        body = text[match.end():text.index("}", fall)]
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        rise_value = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)', body)
        fall_value = re.search(r'fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)', body)
        if not rise_value or not fall_value:
            fail(f"{path}: internal_power of {pin} is not a scalar table")
        groups.setdefault(pin, []).append((parse_when(when.group(1)) if when else {},
                                           float(rise_value.group(1)), float(fall_value.group(1))))
    for needed in ("A_CLK", "B_CLK", "A_ADDR", "B_ADDR", "B_DIN", "A_MEN", "B_MEN", "A_REN", "B_WEN"):
        if needed not in groups:
            fail(f"{path}: no internal_power on {needed}")
    return groups


def parse_when(expression):
    literals = {}
    for term in expression.split("&"):
        term = term.strip()
        name = term.lstrip("!").strip()
        if not re.fullmatch(r"[AB]_(MEN|WEN|REN)", name):
            fail(f"when condition '{expression}' is not a product of enable pins")
        literals[name[2:]] = not term.startswith("!")
    return literals


def clock_energy(groups, port, state):
    """Energy of one rising clock edge in the given enable state, in pJ."""
    found = [rise for when, rise, fall in groups[f"{port}_CLK"] if when == state]
    if len(found) != 1:
        fail(f"{port}_CLK has {len(found)} power groups for {state}")
    return found[0]


def toggle_energy(groups, pin, enabled):
    """Mean energy of one toggle of a pin, with the port's MEN in the given state, in pJ."""
    found = [(rise + fall) / 2 for when, rise, fall in groups[pin] if when in ({}, {"MEN": enabled})]
    if not found:
        fail(f"{pin} has no power group for MEN {enabled}")
    return sum(found) / len(found)


def duty_weight(when, duty):
    """Probability of a when condition, with each pin taken as independent of the others."""
    weight = 1.0
    for name, level in when.items():
        weight *= duty[name] if level else 1.0 - duty[name]
    return weight


# counts

def read_counts(path):
    text = Path(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or not re.search(r"^SRAM COUNT PASS$", text, re.M):
        fail(f"{path}: the run did not end with BENCH PASS and SRAM COUNT PASS")
    window = re.search(r"^SRAM WINDOW from_ns (\S+) to_ns (\S+) end_ns (\S+) period_ns (\S+) cycles (\d+)$", text, re.M)
    ops = re.search(r"^SRAM OPS known_verdicts (\d+) stream_commands (\d+) sweep_ops (\d+)$", text, re.M)
    if not window or not ops:
        fail(f"{path}: no window or op line")
    run = {
        "period_ns": float(window.group(4)),
        "cycles": int(window.group(5)),
        "records": int(ops.group(1)),
        "commands": int(ops.group(2)),
        "sweeps": int(ops.group(3)),
        "macros": {},
    }
    run["seconds"] = run["cycles"] * run["period_ns"] * 1e-9
    for line in re.findall(r"^SRAM MACRO (.*)$", text, re.M):
        fields = line.split()
        values = {}
        position = 1
        while position < len(fields):
            key = fields[position]
            width = 2 if key.endswith("toggles") else 1
            numbers = [int(value) for value in fields[position + 1:position + 1 + width]]
            values[key] = numbers if width == 2 else numbers[0]
            position += 1 + width
        values["sources"] = {}
        run["macros"][fields[0]] = values
    for name, source, writes, same in re.findall(r"^SRAM SOURCE (\S+) (\S+) writes (\d+) same_writes (\d+)$", text, re.M):
        run["macros"][name]["sources"][source] = (int(writes), int(same))
    if sorted(run["macros"]) != sorted(MACROS):
        fail(f"{path}: macros {sorted(run['macros'])}")
    return run


def dropped_writes(macro):
    return sum(same for source, (writes, same) in macro["sources"].items() if source not in FORCED_SOURCES)


# The write enables of the metal recipe (specification, Write gating of the SRAM words): a word is
# written on the clears and on the record classes that can change it. BYTES_LO keeps every write,
# and BYTES_HI is written on the clears and on a carry, which is every frame end that changed it.
IN_ORDER_SOURCES = {"in_order", "in_order_loss"}
RECIPE_SOURCES = {
    "SEQ": {"first"} | IN_ORDER_SOURCES,
    "FLAGS": {"first"} | IN_ORDER_SOURCES,
    "WIN0": {"first", "reordered"} | IN_ORDER_SOURCES,
    "WIN1": {"first", "reordered"} | IN_ORDER_SOURCES,
    "INORDER": {"first"} | IN_ORDER_SOURCES,
    "LOSS": IN_ORDER_SOURCES,
    "DUP": {"duplicate"},
    "REORDER": {"reordered"},
    "LATE": {"late"},
}


def recipe_writes(name, macro):
    sources = macro["sources"]
    if name == "BYTES_LO":
        kept = macro["writes"]
    elif name == "BYTES_HI":
        kept = sum(writes if source in FORCED_SOURCES else writes - same
                   for source, (writes, same) in sources.items())
    else:
        kept = sum(writes for source, (writes, same) in sources.items()
                   if source in FORCED_SOURCES or source in RECIPE_SOURCES[name])
    if kept < macro["writes"] - dropped_writes(macro):
        fail(f"{name}: the recipe keeps {kept} writes, fewer than the {macro['writes'] - dropped_writes(macro)} that change the word")
    return kept


def unused_reads(macro):
    return sum(macro[f"unused_{reason}"] for reason in ("sweep", "clear", "forwarded", "unchanged", "first"))


# power, in mW: pJ per ns

def pin_energy(groups, macro):
    energy = 0.0
    for enabled in (0, 1):
        energy += macro["read_address_toggles"][enabled] * toggle_energy(groups, "A_ADDR", bool(enabled))
        energy += macro["write_address_toggles"][enabled] * toggle_energy(groups, "B_ADDR", bool(enabled))
        energy += macro["write_data_toggles"][enabled] * toggle_energy(groups, "B_DIN", bool(enabled))
    for pin in ("A_MEN", "A_REN"):
        energy += macro["read_enable_edges"] * sum(toggle_energy(groups, pin, level) for level in (False, True)) / 2
    for pin in ("B_MEN", "B_WEN"):
        energy += macro["write_enable_edges"] * sum(toggle_energy(groups, pin, level) for level in (False, True)) / 2
    return energy


def access_power(groups, run, macro, writes=None):
    """Internal power with each edge charged its own Liberty energy."""
    writes = macro["writes"] if writes is None else writes
    idle = clock_energy(groups, "A", IDLE_STATE)
    energy = macro["reads"] * clock_energy(groups, "A", READ_STATE) + (run["cycles"] - macro["reads"]) * idle
    energy += writes * clock_energy(groups, "B", WRITE_STATE) + (run["cycles"] - writes) * idle
    energy += pin_energy(groups, macro)
    return energy / (run["seconds"] * 1e9)


def weighted_power(groups, run, macro, writes=None):
    """Internal power with each clock group weighted by the product of its enable duties."""
    writes = macro["writes"] if writes is None else writes
    read_duty = macro["reads"] / run["cycles"]
    write_duty = writes / run["cycles"]
    duties = {"A": {"MEN": read_duty, "REN": read_duty, "WEN": 0.0},
              "B": {"MEN": write_duty, "WEN": write_duty, "REN": 0.0}}
    nanoseconds = run["seconds"] * 1e9
    clock_density = 2 * run["cycles"] / nanoseconds
    power = 0.0
    for port in ("A", "B"):
        for when, rise, fall in groups[f"{port}_CLK"]:
            power += (rise + fall) / 2 * duty_weight(when, duties[port]) * clock_density
    toggles = {
        "A_ADDR": sum(macro["read_address_toggles"]),
        "B_ADDR": sum(macro["write_address_toggles"]),
        "B_DIN": sum(macro["write_data_toggles"]),
        "A_MEN": macro["read_enable_edges"],
        "A_REN": macro["read_enable_edges"],
        "B_MEN": macro["write_enable_edges"],
        "B_WEN": macro["write_enable_edges"],
    }
    for pin, count in toggles.items():
        for when, rise, fall in groups[pin]:
            power += (rise + fall) / 2 * duty_weight(when, duties[pin[0]]) * count / nanoseconds
    return power


# sign-off tables

def read_signoff(folder):
    table = {}
    for needed in ("power/instances.tsv", "report.json"):
        if not (Path(folder) / needed).is_file():
            fail(f"{folder}: no {needed}")
    for line in (Path(folder) / "power" / "instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        table[fields[0]] = [float(value) * 1e3 for value in fields[2:6]]
    figures = json.loads((Path(folder) / "report.json").read_text())["figures"]
    macros = {}
    for name, instance in MACROS.items():
        if instance not in table:
            fail(f"{folder}: no power row for {instance}")
        macros[name] = dict(zip(("internal", "switching", "leakage", "total"), table[instance]))
    return {"block": figures["power_mw"], "macro": figures["macro_power_mw"], "macros": macros}


# tables

def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--workload", required=True, help="count log of the sign-off power run")
    parser.add_argument("--mixed", required=True, help="count log of the mixed run")
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("BASE", "REV"),
                        help="sign-off result folders of both outlines")
    arguments = parser.parse_args()

    groups = read_liberty(arguments.liberty)
    runs = {"workload": read_counts(arguments.workload), "mixed": read_counts(arguments.mixed)}
    outlines = {"base": read_signoff(arguments.signoff[0]), "rev": read_signoff(arguments.signoff[1])}

    read_energy = clock_energy(groups, "A", READ_STATE)
    write_energy = clock_energy(groups, "B", WRITE_STATE)
    idle_energy = clock_energy(groups, "B", IDLE_STATE)
    print_table("Clock edge energies (pJ)", ["edge", "energy"], [
        ["read (A_MEN, A_REN)", f"{read_energy:.4f}"],
        ["write (B_MEN, B_WEN)", f"{write_energy:.4f}"],
        ["idle (all low)", f"{idle_energy:.4f}"],
        ["dropped write", f"{write_energy - idle_energy:.4f}"],
        ["dropped read", f"{read_energy - idle_energy:.4f}"],
    ])

    # counts
    for label, run in runs.items():
        megahertz = 1e3 / run["period_ns"]
        rows = []
        for name, macro in run["macros"].items():
            rows.append([name, macro["reads"], f"{macro['reads'] / run['cycles'] * megahertz:.2f}", macro["writes"],
                         f"{macro['writes'] / run['cycles'] * megahertz:.2f}", macro["same_writes"],
                         dropped_writes(macro), macro["unused_forwarded"], macro["unused_sweep"],
                         macro["unused_clear"], macro["unused_unchanged"], macro["unused_first"]])
        print_table(f"Counts, {label} ({run['cycles']} cycles, {run['records']} records, {run['commands']} "
                    f"commands, {run['sweeps']} sweep ops)",
                    ["macro", "reads", "M/s", "writes", "M/s", "same", "droppable", "fwd", "sweep", "clear",
                     "unchanged", "first"], rows)

    # the sign-off figure against the per-access energies
    run = runs["workload"]
    rows = []
    totals = [0.0, 0.0, 0.0]
    for name, macro in run["macros"].items():
        table = outlines["base"]["macros"][name]["internal"]
        weighted = weighted_power(groups, run, macro)
        access = access_power(groups, run, macro)
        totals = [totals[0] + table, totals[1] + weighted, totals[2] + access]
        rows.append([name, f"{table:.4f}", f"{weighted:.4f}", f"{(weighted / table - 1) * 100:+.3f}",
                     f"{access:.4f}", f"{access / table:.2f}"])
    rows.append(["all", f"{totals[0]:.3f}", f"{totals[1]:.3f}", f"{(totals[1] / totals[0] - 1) * 100:+.3f}",
                 f"{totals[2]:.3f}", f"{totals[2] / totals[0]:.2f}"])
    print_table("Internal power of the macros, workload (mW)",
                ["macro", "sign-off", "duty product", "diff %", "per access", "ratio"], rows)

    # savings
    for label, run in runs.items():
        rows = []
        sums = [0.0] * 5
        for name, macro in run["macros"].items():
            dropped = dropped_writes(macro)
            remaining = macro["writes"] - dropped
            write_saving = dropped * (write_energy - idle_energy) / (run["seconds"] * 1e9)
            weighted_saving = weighted_power(groups, run, macro) - weighted_power(groups, run, macro, remaining)
            unchanged = macro["unused_unchanged"] if name in COUNTER_MACROS else 0
            counter_reads = (unchanged + macro["unused_forwarded"] + macro["unused_sweep"] + macro["unused_clear"]
                             if name in COUNTER_MACROS else 0)
            unchanged_saving = unchanged * (read_energy - idle_energy) / (run["seconds"] * 1e9)
            read_saving = counter_reads * (read_energy - idle_energy) / (run["seconds"] * 1e9)
            all_unused = unused_reads(macro) * (read_energy - idle_energy) / (run["seconds"] * 1e9)
            values = [write_saving, weighted_saving, unchanged_saving, read_saving, all_unused]
            sums = [total + value for total, value in zip(sums, values)]
            rows.append([name, dropped] + [f"{value:.3f}" for value in values])
        rows.append(["all", sum(dropped_writes(macro) for macro in run["macros"].values())]
                    + [f"{value:.3f}" for value in sums])
        print_table(f"Savings, {label} (mW)",
                    ["macro", "dropped writes", "writes, per access", "writes, duty product",
                     "unchanged counter reads", "counter reads after class", "every unused read"], rows)

    # outlines after the planned change
    run = runs["workload"]
    rows = []
    for outline, signoff in outlines.items():
        weighted_saving = sum(weighted_power(groups, run, macro)
                              - weighted_power(groups, run, macro, macro["writes"] - dropped_writes(macro))
                              for macro in run["macros"].values())
        other = sum(value["switching"] + value["leakage"] for value in signoff["macros"].values())
        access_before = sum(access_power(groups, run, macro) for macro in run["macros"].values()) + other
        access_after = sum(access_power(groups, run, macro, macro["writes"] - dropped_writes(macro))
                           for macro in run["macros"].values()) + other
        rest = signoff["block"] - signoff["macro"]
        rows.append([outline, "sign-off method", f"{signoff['macro']:.3f}", f"{signoff['macro'] - weighted_saving:.3f}",
                     f"{signoff['block']:.3f}", f"{signoff['block'] - weighted_saving:.3f}"])
        rows.append([outline, "per access", f"{access_before:.3f}", f"{access_after:.3f}",
                     f"{rest + access_before:.3f}", f"{rest + access_after:.3f}"])
    print_table("Macro and block power, workload, before and after the write gating (mW)",
                ["outline", "charged", "macros", "macros after", "block", "block after"], rows)

    # the recipe's own enables, which keep some unchanged writes
    for label, run in runs.items():
        rows = []
        sums = [0, 0, 0.0, 0.0]
        for name, macro in run["macros"].items():
            kept = recipe_writes(name, macro)
            access_saving = access_power(groups, run, macro) - access_power(groups, run, macro, kept)
            weighted_saving = weighted_power(groups, run, macro) - weighted_power(groups, run, macro, kept)
            values = [macro["writes"] - dropped_writes(macro), kept, access_saving, weighted_saving]
            sums = [total + value for total, value in zip(sums, values)]
            rows.append([name, macro["writes"], values[0], kept, f"{access_saving:.3f}", f"{weighted_saving:.3f}"])
        rows.append(["all", sum(macro["writes"] for macro in run["macros"].values()), sums[0], sums[1],
                     f"{sums[2]:.3f}", f"{sums[3]:.3f}"])
        print_table(f"Writes kept by the recipe's enables, {label} (saving in mW)",
                    ["macro", "writes", "changing", "recipe", "saving, per access", "saving, duty product"], rows)

    run = runs["workload"]
    rows = []
    for outline, signoff in outlines.items():
        kept = {name: recipe_writes(name, macro) for name, macro in run["macros"].items()}
        weighted_saving = sum(weighted_power(groups, run, macro) - weighted_power(groups, run, macro, kept[name])
                              for name, macro in run["macros"].items())
        other = sum(value["switching"] + value["leakage"] for value in signoff["macros"].values())
        access_before = sum(access_power(groups, run, macro) for macro in run["macros"].values()) + other
        access_after = sum(access_power(groups, run, macro, kept[name])
                           for name, macro in run["macros"].items()) + other
        rest = signoff["block"] - signoff["macro"]
        rows.append([outline, "sign-off method", f"{signoff['macro']:.3f}", f"{signoff['macro'] - weighted_saving:.3f}",
                     f"{signoff['block']:.3f}", f"{signoff['block'] - weighted_saving:.3f}"])
        rows.append([outline, "per access", f"{access_before:.3f}", f"{access_after:.3f}",
                     f"{rest + access_before:.3f}", f"{rest + access_after:.3f}"])
    print_table("Macro and block power, workload, before and after the recipe's enables (mW)",
                ["outline", "charged", "macros", "macros after", "block", "block after"], rows)

    # least saving: writes dropped per record, from the mixed run's classes
    mixed = runs["mixed"]
    record_rate = runs["workload"]["records"] / runs["workload"]["seconds"]
    rows = []
    for pattern in ("in_order", "first", "duplicate", "reordered", "in_order_loss"):
        per_record = 0.0
        measured = []
        for name, macro in mixed["macros"].items():
            source = "frame_end" if name.startswith("BYTES") else pattern
            writes, same = macro["sources"].get(source, (0, 0))
            if writes:
                per_record += same / writes
                measured.append(writes)
        energy = per_record * (write_energy - idle_energy)
        rows.append([pattern, min(measured) if measured else 0, f"{per_record:.2f}", f"{energy:.1f}",
                     f"{energy * record_rate * 1e-9:.2f}", f"{energy * LINE_RATE_RECORDS * 1e-9:.2f}"])
    print_table(f"Writes dropped per record, mixed run classes (workload rate {record_rate / 1e6:.2f} M records/s)",
                ["class", "records", "dropped per record", "pJ per record", "mW at workload rate",
                 "mW at line rate"], rows)


if __name__ == "__main__":
    main()
