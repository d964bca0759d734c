#!/usr/bin/env python3
"""Split a sign-off power run's instance table into clock tree, registers, hold cells, logic and macros."""
import argparse
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock tree", "registers", "hold cells", "logic", "macros")

# Clock tree cells are the tree builder's buffers and the project's own clock buffers, with the
# clock gates. Hold cells are the resizer's and the ECO's delay cells.
CLOCK_NAMES = re.compile(r"(^|/)(clkbuf_|clkload|delaybuf_|sram_clock_buffer_)|_clock_aim_|clock_fix|port_skew")
HOLD_NAMES = re.compile(r"(^|/)(hold\d|grt_hold|eco_hold|tile_hold)")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
MACRO_CELLS = ("fakeram_256x64", "mxu_tile")


def group_of(instance, cell):
    if cell in MACRO_CELLS:
        return "macros"
    if cell.startswith("ICG") or CLOCK_NAMES.search(instance):
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if HOLD_NAMES.search(instance):
        return "hold cells"
    return "logic"


def split(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: header is not {' '.join(HEADER)}")
    totals = {group: [0.0, 0] for group in GROUPS}
    masters = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        instance, cell = fields[0], fields[1]
        try:
            total = float(fields[5])
        except ValueError:
            raise ValueError(f"{path}:{number}: '{fields[5]}' is not a number")
        group = group_of(instance, cell)
        totals[group][0] += total
        totals[group][1] += 1
        if group == "clock tree":
            entry = masters.setdefault(cell, [0.0, 0])
            entry[0] += total
            entry[1] += 1
    if len(lines) < 2:
        raise ValueError(f"{path}: no instances")
    return totals, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    try:
        totals, masters = split(args.instances)
    except (OSError, ValueError) as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1
    everything = sum(value for value, _ in totals.values())
    print(f"{'group':<12} {'mW':>8} {'cells':>7}")
    for group in GROUPS:
        value, count = totals[group]
        print(f"{group:<12} {value * 1e3:8.3f} {count:7d}")
    print(f"{'total':<12} {everything * 1e3:8.3f}")
    print()
    print("clock tree by cell")
    for cell, (value, count) in sorted(masters.items(), key=lambda item: -item[1][0]):
        print(f"  {cell:<26} {value * 1e3:8.3f} {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
