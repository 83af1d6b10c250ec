#!/usr/bin/env python3
"""Block power with every SRAM access charged once, from counted testbench runs and the macro's typical Liberty."""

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
MACRO_CELL = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CLASSIFY_WORDS = ["SEQ", "FLAGS", "WIN0", "WIN1", "INORDER", "LOSS", "DUP", "REORDER", "LATE"]
EVERY_WORD = set(MACROS)

# Port B of every wrapper has MEN and WEN on one net and REN low; port A has MEN and REN on one
# net and WEN low.
READ_STATE = {"MEN": True, "WEN": False, "REN": True}
WRITE_STATE = {"MEN": True, "WEN": True, "REN": False}
IDLE_STATE = {"MEN": False, "WEN": False, "REN": False}

# the specification's worst case, minimum-size frames on all four ports
LINE_RATE_RECORDS = 59.5e6

# Words written by each op under the enables of release 1.4 (specification, Write gating of the
# SRAM words). A record's entry holds the byte words of its frame end, which writes BYTES_HI only
# on a carry out of the low word. An unknown stream is neither read nor written and has no frame
# end.
RECIPE = {
    "first": {"SEQ", "FLAGS", "WIN0", "WIN1", "INORDER", "BYTES_LO"},
    "in_order": {"SEQ", "FLAGS", "WIN0", "WIN1", "INORDER", "LOSS", "BYTES_LO"},
    "duplicate": {"DUP", "BYTES_LO"},
    "reordered": {"WIN0", "WIN1", "REORDER", "BYTES_LO"},
    "late": {"LATE", "BYTES_LO"},
    "unknown": set(),
    "read": set(),
    "clear": EVERY_WORD,
    "read_clear": EVERY_WORD,
    "sweep": EVERY_WORD,
}

# Release 1.3 wrote every classify word on each op of a known stream, and both byte words on each
# byte op but a read.
RELEASE_1_3 = {
    "first": EVERY_WORD,
    "in_order": EVERY_WORD,
    "duplicate": EVERY_WORD,
    "reordered": EVERY_WORD,
    "late": EVERY_WORD,
    "unknown": set(),
    "read": set(CLASSIFY_WORDS),
    "clear": EVERY_WORD,
    "read_clear": EVERY_WORD,
    "sweep": EVERY_WORD,
}

RECORD_CLASSES = ["first", "in_order", "duplicate", "reordered", "late", "unknown"]
HOST_OPS = ["read", "clear", "read_clear", "sweep"]

# sources of the counting harness, by the op entry that gives their words
CLASSIFY_SOURCES = {
    "first": "first", "in_order": "in_order", "in_order_loss": "in_order", "duplicate": "duplicate",
    "reordered": "reordered", "late": "late", "read": "read", "clear": "clear", "read_clear": "read_clear",
    "sweep": "sweep",
}
BYTE_SOURCES = {"frame_end": "in_order", "read": "read", "clear": "clear", "read_clear": "read_clear",
                "sweep": "sweep"}

# Sign-off prints a duty with six digits, and one access more or less in the workload moves it by
# about 1.2e-4.
DUTY_TOLERANCE = 1e-5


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
    if not Path(path).is_file():
        fail(f"{path}: no count log")
    text = Path(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or not re.search(r"^SRAM COUNT PASS$", text, re.M):
        fail(f"{path}: the run did not end with BENCH PASS and SRAM COUNT PASS")
    window = re.search(r"^SRAM WINDOW from_ns (\S+) to_ns (\S+) end_ns (\S+) period_ns (\S+) cycles (\d+)$", text, re.M)
    ops = re.search(r"^SRAM OPS known_verdicts (\d+) unknown_verdicts (\d+) stream_commands (\d+) sweep_ops (\d+) "
                    r"carries (\d+)$", text, re.M)
    if not window or not ops:
        fail(f"{path}: no window or op line")
    run = {
        "period_ns": float(window.group(4)),
        "cycles": int(window.group(5)),
        "records": int(ops.group(1)),
        "unknown": int(ops.group(2)),
        "commands": int(ops.group(3)),
        "sweeps": int(ops.group(4)),
        "carries": int(ops.group(5)),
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
            try:
                numbers = [int(value) for value in fields[position + 1:position + 1 + width]]
            except ValueError:
                fail(f"{path}: unparsed macro line '{line}'")
            values[key] = numbers if width == 2 else numbers[0]
            position += 1 + width
        values["sources"] = {}
        run["macros"][fields[0]] = values
    if sorted(run["macros"]) != sorted(MACROS):
        fail(f"{path}: macros {sorted(run['macros'])}")
    for line in re.findall(r"^SRAM SOURCE (.*)$", text, re.M):
        match = re.fullmatch(r"(\S+) (\S+) ops (\d+) writes (\d+) same_writes (\d+)", line)
        if not match or match.group(1) not in MACROS:
            fail(f"{path}: unparsed source line '{line}'")
        run["macros"][match.group(1)]["sources"][match.group(2)] = tuple(int(match.group(index)) for index in (3, 4, 5))
    for name, macro in run["macros"].items():
        if sum(writes for ops, writes, same in macro["sources"].values()) != macro["writes"]:
            fail(f"{path}: the sources of {name} do not add up to its {macro['writes']} writes")
    return run


def unchanged_kept(macro):
    """Writes of records and reads that store the word already there."""
    return sum(same for source, (ops, writes, same) in macro["sources"].items()
               if source not in ("clear", "read_clear", "sweep"))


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


def access_power(groups, run, macro):
    """Internal power with each edge charged its own Liberty energy."""
    idle = clock_energy(groups, "A", IDLE_STATE)
    energy = macro["reads"] * clock_energy(groups, "A", READ_STATE) + (run["cycles"] - macro["reads"]) * idle
    energy += macro["writes"] * clock_energy(groups, "B", WRITE_STATE) + (run["cycles"] - macro["writes"]) * idle
    energy += pin_energy(groups, macro)
    return energy / (run["seconds"] * 1e9)


def weighted_power(groups, run, macro):
    """Internal power with each clock group weighted by the product of its enable duties."""
    read_duty = macro["reads"] / run["cycles"]
    write_duty = macro["writes"] / run["cycles"]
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


# sign-off results

def read_signoff(folder):
    folder = Path(folder)
    for needed in ("power/instances.tsv", "report.json", "activity/activity.tcl"):
        if not (folder / needed).is_file():
            fail(f"{folder}: no {needed}")

    try:
        figures = json.loads((folder / "report.json").read_text())["figures"]
        block = float(figures["power_mw"])
        macro_total = float(figures["macro_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{folder}/report.json: no power figures ({error})")

    lines = (folder / "power" / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{folder}/power/instances.tsv: unexpected header")
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{folder}/power/instances.tsv: unparsed line '{line}'")
        if fields[1] == MACRO_CELL:
            try:
                table[fields[0]] = dict(zip(("internal", "switching", "leakage", "total"),
                                            (float(value) * 1e3 for value in fields[2:6])))
            except ValueError:
                fail(f"{folder}/power/instances.tsv: unparsed line '{line}'")
    if sorted(table) != sorted(MACROS.values()):
        fail(f"{folder}/power/instances.tsv: macro rows {sorted(table)}")
    macros = {name: table[instance] for name, instance in MACROS.items()}
    if abs(sum(value["total"] for value in macros.values()) - macro_total) > 1e-3:
        fail(f"{folder}: the macro rows sum to {sum(value['total'] for value in macros.values()):.4f} mW, "
             f"the report's macro power is {macro_total:.4f} mW")

    duties = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\.([AB]_MEN)\)" \{(\S+) (\S+)\}$')
    with open(folder / "activity" / "activity.tcl") as activity:
        for line in activity:
            if not re.search(r"u_macro\.[AB]_MEN\)", line):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{folder}/activity/activity.tcl: unparsed line '{line.strip()}'")
            duties[(match.group(1).replace("\\", ""), match.group(2))] = float(match.group(4))
    for name, instance in MACROS.items():
        for pin in ("A_MEN", "B_MEN"):
            if (instance, pin) not in duties:
                fail(f"{folder}/activity/activity.tcl: no activity of {instance}.{pin}")
        macros[name]["read_duty"] = duties[(instance, "A_MEN")]
        macros[name]["write_duty"] = duties[(instance, "B_MEN")]
    return {"block": block, "macro": macro_total, "macros": macros}


# enables

def check_enables(runs):
    """Writes of each op source in every run against the recipe's words, and the ops seen of each entry."""
    failures = []
    seen = {entry: 0 for entry in RECORD_CLASSES + HOST_OPS}
    seen["carry"] = 0
    for label, run in runs.items():
        seen["unknown"] += run["unknown"]
        seen["carry"] += run["carries"]
        for name, macro in run["macros"].items():
            sources = CLASSIFY_SOURCES if name in CLASSIFY_WORDS else BYTE_SOURCES
            for source, (ops, writes, same) in macro["sources"].items():
                if source not in sources:
                    failures.append(f"{label} {name}: writes from {source}, which has no entry")
                    continue
                entry = sources[source]
                if source == "frame_end" and name == "BYTES_HI":
                    expected = run["carries"]
                else:
                    expected = ops if name in RECIPE[entry] else 0
                if writes != expected:
                    failures.append(f"{label} {name} {source}: {writes} writes for {ops} ops, the enables give "
                                    f"{expected}")
                if name == "SEQ":
                    seen[entry] += ops
    for entry, count in seen.items():
        if count == 0:
            failures.append(f"no run has {'a carry' if entry == 'carry' else 'an op of ' + entry}, so its words "
                            f"are unchecked")
    return seen, failures


def entry_words(entry):
    if entry == "carry":
        return RECIPE["in_order"] | {"BYTES_HI"}, RELEASE_1_3["in_order"]
    return RECIPE[entry], RELEASE_1_3[entry]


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


def parse_goal(text):
    match = re.fullmatch(r"(base|rev)=([0-9.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not OUTLINE=MW")
    return match.group(1), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--workload", required=True, help="count log of the sign-off power run")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=LOG",
                        help="count log of a further run, for the check of the enables")
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("BASE", "REV"),
                        help="sign-off result folders of both outlines")
    parser.add_argument("--goal", action="append", type=parse_goal, required=True, metavar="OUTLINE=MW")
    parser.add_argument("--other-writes", action="store_true",
                        help="accept sign-off runs whose write duties differ from the counts, to check the method "
                             "on an earlier release's tables")
    arguments = parser.parse_args()

    goals = dict(arguments.goal)
    if sorted(goals) != ["base", "rev"]:
        fail(f"goals given for {sorted(goals)}, not for base and rev")
    groups = read_liberty(arguments.liberty)
    runs = {"workload": read_counts(arguments.workload)}
    for entry in arguments.run:
        name, _, path = entry.partition("=")
        if not path or name in runs:
            fail(f"--run {entry}: not NAME=LOG with a new name")
        runs[name] = read_counts(path)
    outlines = {"base": read_signoff(arguments.signoff[0]), "rev": read_signoff(arguments.signoff[1])}
    failures = []

    read_energy = clock_energy(groups, "A", READ_STATE)
    write_energy = clock_energy(groups, "B", WRITE_STATE)
    idle_energy = clock_energy(groups, "B", IDLE_STATE)
    write_saving = write_energy - idle_energy
    print_table("Clock edge energies (pJ)", ["edge", "energy"], [
        ["read (A_MEN, A_REN)", f"{read_energy:.4f}"],
        ["write (B_MEN, B_WEN)", f"{write_energy:.4f}"],
        ["idle (all low)", f"{idle_energy:.4f}"],
        ["dropped write", f"{write_saving:.4f}"],
    ])

    # counts
    for label, run in runs.items():
        megahertz = 1e3 / run["period_ns"]
        rows = []
        for name, macro in run["macros"].items():
            rows.append([name, macro["reads"], f"{macro['reads'] / run['cycles'] * megahertz:.2f}", macro["writes"],
                         f"{macro['writes'] / run['cycles'] * megahertz:.2f}", macro["same_writes"],
                         unchanged_kept(macro)])
        rows.append(["all", sum(macro["reads"] for macro in run["macros"].values()), "",
                     sum(macro["writes"] for macro in run["macros"].values()), "",
                     sum(macro["same_writes"] for macro in run["macros"].values()),
                     sum(unchanged_kept(macro) for macro in run["macros"].values())])
        print_table(f"Counts, {label} ({run['cycles']} cycles, {run['records']} known and {run['unknown']} unknown "
                    f"records, {run['commands']} commands, {run['sweeps']} sweep ops, {run['carries']} carries)",
                    ["macro", "reads", "M/s", "writes", "M/s", "same", "unchanged kept"], rows)

    # words written by each op, checked against the counts of every run
    seen, enable_failures = check_enables(runs)
    failures += enable_failures
    workload = runs["workload"]
    record_rate = workload["records"] / workload["seconds"]
    rows = []
    for entry in ["first", "in_order", "carry", "duplicate", "reordered", "late", "unknown"] + HOST_OPS:
        written, before = entry_words(entry)
        if not written <= before:
            fail(f"{entry}: the recipe writes {sorted(written - before)}, which release 1.3 did not")
        marks = ["w" if name in written else "d" if name in before else "." for name in MACROS]
        dropped = len(before - written)
        energy = dropped * write_saving
        rates = [f"{energy * record_rate * 1e-9:.2f}", f"{energy * LINE_RATE_RECORDS * 1e-9:.2f}"]
        rows.append(["in_order, carry" if entry == "carry" else entry] + marks + [len(written), dropped, f"{energy:.1f}"]
                    + (rates if entry not in HOST_OPS else ["-", "-"]) + [seen[entry]])
    print_table(f"Words written by each op under the enables (w written, d dropped, . written by neither "
                f"release); saving at {write_saving:.4f} pJ a dropped write, at the workload's "
                f"{record_rate / 1e6:.2f} M records/s and at {LINE_RATE_RECORDS / 1e6:.1f} M records/s",
                ["op"] + list(MACROS) + ["written", "dropped", "pJ", "mW, workload", "mW, line rate", "ops seen"],
                rows)

    # sign-off's run against the counted workload
    for outline, signoff in outlines.items():
        other = []
        for name, macro in workload["macros"].items():
            read_duty = macro["reads"] / workload["cycles"]
            write_duty = macro["writes"] / workload["cycles"]
            if abs(signoff["macros"][name]["read_duty"] - read_duty) > DUTY_TOLERANCE:
                fail(f"{outline}: sign-off's read duty of {name} is {signoff['macros'][name]['read_duty']:.6f}, "
                     f"the counted workload's {read_duty:.6f}, so its power run is another workload")
            if abs(signoff["macros"][name]["write_duty"] - write_duty) > DUTY_TOLERANCE:
                other.append(name)
        if other and not arguments.other_writes:
            failures.append(f"{outline}: sign-off's write duties differ from the counts on {', '.join(other)}, so its "
                            f"tables are of other write enables")
        elif other:
            print(f"\nNOTE {outline}: sign-off's write duties differ from the counts on {len(other)} of "
                  f"{len(MACROS)} macros, so its tables are of other write enables and the figure checks the method "
                  f"alone")

    # macro and block power
    rows = []
    figures = {}
    for outline, signoff in outlines.items():
        internal = {"table": 0.0, "weighted": 0.0, "access": 0.0}
        rest_of_macros = 0.0
        for name, macro in workload["macros"].items():
            internal["table"] += signoff["macros"][name]["internal"]
            internal["weighted"] += weighted_power(groups, workload, macro)
            internal["access"] += access_power(groups, workload, macro)
            rest_of_macros += signoff["macros"][name]["switching"] + signoff["macros"][name]["leakage"]
        per_access = internal["access"] + rest_of_macros
        figures[outline] = signoff["block"] - signoff["macro"] + per_access
        rows.append([outline, f"{signoff['block']:.3f}", f"{signoff['macro']:.3f}", f"{internal['table']:.3f}",
                     f"{internal['weighted']:.3f}", f"{internal['access']:.3f}", f"{per_access:.3f}",
                     f"{figures[outline]:.3f}", f"{goals[outline]:.1f}"])
    print_table("Block power with each SRAM access charged once, workload (mW)",
                ["outline", "sign-off block", "sign-off macros", "macro internal, sign-off",
                 "duty product, counts", "per access, counts", "macros per access", "block figure", "goal"], rows)

    print()
    for outline in outlines:
        print(f"FIGURE sram_access_block_power_mw_{outline} {figures[outline]:.3f}")
    for outline in outlines:
        if figures[outline] > goals[outline]:
            failures.append(f"sram_access_block_power_mw_{outline} {figures[outline]:.3f} mW is above the goal of "
                            f"{goals[outline]:.1f} mW")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("SRAM POWER PASS")


if __name__ == "__main__":
    main()
