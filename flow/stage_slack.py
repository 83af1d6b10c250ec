#!/usr/bin/env python3
"""Worst setup and hold slack of the clk and axi_clk path groups at each layout stage, read from
the stage logs, and from a sign-off run's timing reports where one is given."""

import argparse
import json
import pathlib
import re
import sys

HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+)")
ROW = re.compile(r"\s(-?\d+\.\d+) \((MET|VIOL)\)\s*$")


def report_runs(log):
    """Worst slack of each report_checks call, in the order of the calls, as (kind, slack)."""
    runs = []
    lines = open(log).read().splitlines()
    for index, line in enumerate(lines):
        header = HEADER.match(line)
        if not header:
            continue
        kind = "setup" if header.group(1).startswith("max") else "hold"
        if header.group(2) not in ("clk", "axi_clk"):
            slack = None
        else:
            slack = next((float(match.group(1)) for later in lines[index + 1:index + 12]
                          if (match := ROW.search(later))), None)
            if slack is None:
                raise ValueError(f"{log}:{index + 1}: group {header.group(2)} has no slack row")
        if runs and runs[-1][0] == kind and not runs[-1][2]:
            if slack is not None:
                runs[-1][1] = slack if runs[-1][1] is None else min(runs[-1][1], slack)
        else:
            runs.append([kind, slack, False])
        # a group header of the other kind closes the run
        for closed in runs[:-1]:
            closed[2] = True
    return [(kind, slack) for kind, slack, _ in runs]


def by_corner(runs, log):
    """The last four reports of a stage: setup and hold at slow, then at fast."""
    if len(runs) < 4:
        raise ValueError(f"{log}: {len(runs)} timing reports, four expected")
    (setup_slow_kind, setup_slow), (hold_slow_kind, hold_slow), (setup_fast_kind, setup_fast), \
        (hold_fast_kind, hold_fast) = runs[-4:]
    if (setup_slow_kind, hold_slow_kind, setup_fast_kind, hold_fast_kind) != ("setup", "hold", "setup", "hold"):
        raise ValueError(f"{log}: the last four reports are not setup and hold at two corners")
    return setup_slow, hold_slow, setup_fast, hold_fast


def placement(log):
    text = open(log).read()
    setup = re.search(r"^worst slack max (-?[\d.]+)", text, re.M)
    hold = re.search(r"^worst slack min (-?[\d.]+)", text, re.M)
    if not setup or not hold:
        raise ValueError(f"{log}: no worst slack lines")
    return float(setup.group(1)), float(hold.group(1)), None, None


def signoff(folder):
    report = json.load(open(pathlib.Path(folder) / "report.json"))
    figures = report.get("figures", {})
    if "setup_slack_ns" not in figures or "hold_slack_ns" not in figures:
        raise ValueError(f"{folder}: no setup and hold slack figures")
    return figures["setup_slack_ns"], figures["hold_slack_ns"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_dir")
    parser.add_argument("--signoff", help="a sign-off run's folder")
    args = parser.parse_args()
    folder = pathlib.Path(args.layout_dir)
    rows = [("placement (ideal clocks, slow only)", placement(folder / "6_place.log")),
            ("after the tree", by_corner(report_runs(folder / "8_clock_tree.log"), folder / "8_clock_tree.log")),
            ("global route", by_corner(report_runs(folder / "9_route.log")[:4], folder / "9_route.log")),
            ("finish, extracted", by_corner(report_runs(folder / "final.log"), folder / "final.log"))]

    def show(value):
        return "-" if value is None else f"{value:+.3f}"

    print(f"{'stage':38} {'setup slow':>10} {'hold slow':>10} {'setup fast':>10} {'hold fast':>10}")
    for name, values in rows:
        print(f"{name:38} " + " ".join(f"{show(value):>10}" for value in values))
    if args.signoff:
        setup, hold = signoff(args.signoff)
        print(f"{'sign-off (worst of all corners)':38} {show(setup):>10} {show(hold):>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
