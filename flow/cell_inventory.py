#!/usr/bin/env python3
"""Cells that layout added over the synthesized netlist, by kind, with their area."""

import argparse
import re
import sys

# kind of an added cell, by instance name and then by master; the first match wins
KINDS = [
    ("spare tie cells", r"^spare_.*_tie_(low|high)", None),
    ("spare cells", r"^spare_", None),
    ("port buffers", r"^(input\d+|output\d+|\w+_port\d*|pass_through_repeater_\d+)$", None),
    ("clock tree", r"^(clkbuf_|clkload|axi_clk_balance_)", None),
    ("macro clock chains", r"^macro_clock_buffer_", None),
    ("scan enable tree", r"^scan_en_tree_", None),
    ("reset trees", r"^(core|host)_reset_tree_", None),
    ("scan lockup latch and its tie", r"^scan_lockup_", None),
    ("hold delay cells", r"^(hold\d+|sram_trunk_delay_\d+)$", None),
    ("setup and design repair", r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|gate_clone|clone|remap)\d*", None),
    ("antenna diodes", None, r"^sg13g2_antenna"),
    ("tie cells", None, r"^sg13g2_tie"),
]


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def components(def_path):
    text = open(def_path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)
    declared = int(re.search(r"COMPONENTS\s+(\d+)", text[start:end]).group(1))
    if len(found) != declared:
        raise ValueError(f"{def_path}: read {len(found)} components of {declared}")
    return [(name.replace("\\", ""), master) for name, master in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    netlist = open(args.synth).read()
    synthesized = {name.replace("\\", ""): master for master, name in
                   re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", netlist, re.M)}
    placed = [(name, master) for name, master in components(args.def_file) if not master.startswith("sg13g2_fill")]
    placed_names = {name for name, _ in placed}

    counts = {kind: [0, 0.0, {}] for kind, _, _ in KINDS}
    unknown = []
    for name, master in placed:
        if name in synthesized:
            continue
        if master not in areas:
            sys.exit(f"no LEF size for {master}")
        for kind, name_pattern, master_pattern in KINDS:
            if (name_pattern and re.search(name_pattern, name)) or (master_pattern and re.search(master_pattern, master)):
                entry = counts[kind]
                entry[0] += 1
                entry[1] += areas[master]
                family = re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))
                entry[2][family] = entry[2].get(family, 0) + 1
                break
        else:
            unknown.append((name, master))
    removed = [name for name in synthesized if name not in placed_names]
    if unknown:
        for name, master in unknown[:20]:
            print(f"no kind for added cell {name} ({master})", file=sys.stderr)
        sys.exit(f"{len(unknown)} added cells of no kind")

    synthesized_area = sum(areas.get(master, 0.0) for master in synthesized.values() if not master.startswith("RM_"))
    added = sum(entry[0] for entry in counts.values())
    added_area = sum(entry[1] for entry in counts.values())
    rows = [(kind, str(entry[0]), f"{entry[1]:,.0f}",
             ", ".join(f"{family} {count}" for family, count in sorted(entry[2].items(), key=lambda item: -item[1])[:4]))
            for kind, (entry) in ((kind, counts[kind]) for kind, _, _ in KINDS)]
    rows.append(("all added", str(added), f"{added_area:,.0f}", ""))
    widths = [max(len(row[column]) for row in rows + [("Kind", "Cells", "Area (um2)", "Main cells")]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Synthesized: {sum(1 for master in synthesized.values() if not master.startswith('RM_'))} cells, "
          f"{synthesized_area:,.0f} um2. Placed without fill: {len(placed)} instances, macros included. "
          f"Synthesized cells that layout removed: {len(removed)}.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Kind", "Cells", "Area (um2)", "Main cells"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
