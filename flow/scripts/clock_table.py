#!/usr/bin/env python3
"""Put the clock tree reports of one stage side by side, one column a corner."""
import argparse
import sys
from pathlib import Path


def read_report(path):
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["figure", "value"]:
        raise ValueError(f"{path}: no 'figure value' header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        figures[fields[0]] = fields[1]
    for name in ("stage", "corner", "tree_cells", "arrival_all_mean_ps", "clock_slew_max_ps", "power_total_mw"):
        if name not in figures:
            raise ValueError(f"{path}: no figure {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        reports = [read_report(path) for path in args.reports]
    except (OSError, ValueError) as error:
        print(f"clock_table: {error}", file=sys.stderr)
        return 1
    stages = {report["stage"] for report in reports}
    if len(stages) != 1:
        print(f"clock_table: reports of several stages {sorted(stages)}", file=sys.stderr)
        return 1

    names = []
    for report in reports:
        names += [name for name in report if name not in names and name not in ("stage", "corner")]
    corners = [report["corner"] for report in reports]
    width = max(len(name) for name in names)
    lines = [f"clock tree at {stages.pop()}", "  ".join([" " * width] + [f"{corner:>10}" for corner in corners])]
    for name in names:
        lines.append("  ".join([f"{name:<{width}}"] + [f"{report.get(name, '-'):>10}" for report in reports]))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
