#!/usr/bin/env python3
"""Power of a sign-off instance table, by group of cells."""

import argparse
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# group of an instance, by name and then by cell; the first match wins
GROUPS = [
    ("SRAM macros", None, r"^RM_IHPSG13_"),
    ("spare flops", r"^spare_", r"^sg13g2_s?df"),
    ("pass-through flops", r"^u_pass_through\.(west|east)_stage\[", r"^sg13g2_s?df"),
    ("functional flops", None, r"^sg13g2_s?df"),
    ("clock tree", r"^(clkbuf_|clkload|axi_clk_balance_|macro_clock_buffer_)", None),
    ("clock gates", None, r"^sg13g2_slgcp_"),
    ("hold cells", r"^(hold\d+|sram_trunk_delay_\d+)$", None),
    ("port buffers", r"^(input\d+|output\d+|pass_through_repeater_\d+)$", None),
    ("ties", None, r"^sg13g2_tie"),
    ("fill and diodes", None, r"^sg13g2_(fill|decap|antenna)"),
    ("other logic and buffers", None, None),
]


def milliwatts(watts, digits):
    # Add zero so that a tiny negative power prints as 0.000 and not as -0.000.
    return f"{round(watts * 1e3, digits) + 0.0:.{digits}f}"


def group_of(name, cell):
    for group, name_pattern, cell_pattern in GROUPS:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        return group


def read_table(path):
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group, _, _ in GROUPS}
    file_total = 0.0
    number = 1
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            sys.exit(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[index[0]], fields[index[1]]
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                sys.exit(f"{path}:{number}: power that is not a number")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                sys.exit(f"{path}:{number}: {name} total {total:g} W is not the sum of its parts")
            entry = sums[group_of(name, cell)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            file_total += total
    if number < 2:
        sys.exit(f"{path}: no instances")
    return sums, file_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    sums, file_total = read_table(args.table)
    grand = [sum(entry[column] for entry in sums.values()) for column in range(5)]
    if not math.isclose(grand[4], file_total, rel_tol=1e-9):
        sys.exit(f"groups add up to {grand[4]:g} W, the file to {file_total:g} W")
    if not math.isclose(grand[1] + grand[2] + grand[3], grand[4], rel_tol=1e-6):
        sys.exit("internal, switching and leakage do not add up to the total")

    # table in mW
    heading = ("Group", "Cells", "Internal", "Switching", "Leakage", "Total (mW)", "Share")
    rows = []
    for group, (count, internal, switching, leakage, total) in list(sums.items()) + [("total", grand)]:
        share = 100.0 * total / grand[4] if grand[4] else 0.0
        rows.append((group, str(count), milliwatts(internal, 3), milliwatts(switching, 3),
                     milliwatts(leakage, 4), milliwatts(total, 3), f"{share:.1f} %"))
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "  ".join(cells)

    if args.title:
        print(args.title)
        print("=" * len(args.title))
        print()
    print(rule)
    print(line(heading))
    print(rule)
    for row in rows[:-1]:
        print(line(row))
    print(rule)
    print(line(rows[-1]))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
