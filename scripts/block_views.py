#!/usr/bin/env python3
"""Late and early Liberty views of the block, from write_timing_model's view and the measured port excess."""
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import block_lef  # noqa: E402

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
GUARD = 0.1
CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
DELAY_TYPES = ("rising_edge", "falling_edge")
KEPT_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")


class ViewError(Exception):
    pass


def read_measured(path, corner):
    # Excess of each port at the corner, with the clock it was timed on
    ports = {}
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            figures = {}
            for check in ("setup", "hold"):
                value = row.get(f"{check}_{corner.lower()}_excess_ps")
                if value is None:
                    raise ViewError(f"{path.name} has no {check} {corner} column")
                figures[check] = float(value) if value != "" else None
            ports[row["port"]] = (row["direction"], row["clock"], figures)
    if not ports:
        raise ViewError(f"{path.name} holds no port")
    return ports


def read_context(path):
    derates = {}
    clocks = {}
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "derate":
                derates[row["name"]] = float(row["value"])
            elif row["kind"] == "clock":
                clocks[row["name"]] = row["value"]
            else:
                raise ViewError(f"{path.name}: row of kind {row['kind']} not understood")
    early = [value for flags, value in derates.items() if set(flags.split()) == {"-cell_delay", "-early"}]
    late = [value for flags, value in derates.items() if set(flags.split()) == {"-cell_delay", "-late"}]
    if len(early) != 1 or len(late) != 1:
        raise ViewError(f"{path.name}: expected one early and one late cell derate on every cell, found {derates}")
    return early[0], late[0], clocks


def footprint(lef, notch):
    # The block's area is the L, the die rectangle less the notch
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read_text(), re.M)
    if match is None:
        raise ViewError(f"{lef.name} has no SIZE")
    width, height = float(match.group(1)), float(match.group(2))
    x0, y0, x1, y1 = (float(value) for value in notch)
    if not (0 < x0 < x1 <= width and 0 < y0 < y1 <= height):
        raise ViewError(f"notch {notch} does not lie inside the {width} x {height} die")
    return width * height - (x1 - x0) * (y1 - y0)


def combined(passes):
    # Each pass measured the views of the pass before, so the excesses add up, each with its guard.
    ports = {}
    for measured in passes:
        for port, (direction, clock, figures) in measured.items():
            if port not in ports:
                ports[port] = (direction, clock, dict(figures))
                continue
            total = ports[port][2]
            for check, value in figures.items():
                if (value is None) != (total[check] is None):
                    raise ViewError(f"{port}: {check} measured in some passes only")
                if value is not None:
                    total[check] += value + GUARD
        if set(measured) != set(ports):
            raise ViewError("the passes do not measure the same ports")
    return ports


def shift_for(side, port, related, measured, clock_ports, early_derate, late_derate, table, timing_type, notes):
    direction, clock, figures = measured[port]
    if timing_type in CHECK_TYPES:
        check = CHECK_TYPES[timing_type]
        scale = 1.0
    else:
        # The chip's derates act on the view's delay arcs, so the shift is divided by them.
        check = "setup" if side == "late" else "hold"
        scale = 1.0 / late_derate if side == "late" else -1.0 / early_derate
    excess = figures[check]
    if excess is None:
        raise ViewError(f"{port}: {timing_type} arc on {related} but no {check} figure was measured")
    shift = (excess + GUARD) * scale
    if clock_ports.get(clock) != related:
        # An arc on a clock that the context did not time is only ever made more pessimistic.
        notes.add(f"{port} {timing_type} on {related}: not measured, shifted only towards pessimism")
        shift = max(shift, 0.0) if scale > 0 else min(shift, 0.0)
    return shift


def write_view(raw, out, side, library, area, measured, clock_ports, early_derate, late_derate, source):
    lines = raw.read_text().splitlines()
    result = [f"/* Written by scripts/block_views.py from {source}: the {side} view, whose arcs carry the excess",
              "   measured against flat timing in the block's context. Do not edit. */"]
    stack = []
    pin = None
    timing = None
    table = None
    notes = set()
    shifted = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        where = f"{raw.name} line {number}"
        opened = None
        if number == 1:
            if not re.fullmatch(r"library \(\S+\) \{", stripped):
                raise ViewError(f"{where}: not a library group")
            line = f"library ({library}) {{"
        elif len(stack) == 1 and stripped.startswith("comment "):
            line = f'  comment                        : "{side} view of {source}";'
        elif len(stack) == 2 and stripped.startswith("area "):
            line = f"    area : {area:.4f};"
        elif re.fullmatch(r'pin\("[^"]+"\) \{', stripped):
            pin = stripped[5:-4]
            opened = "pin"
        elif stripped == "timing() {":
            timing = {"related": None, "type": None}
            opened = "timing"
        elif timing is not None and stripped.startswith("related_pin"):
            timing["related"] = stripped.split('"')[1]
        elif timing is not None and stripped.startswith("timing_type"):
            timing["type"] = stripped.split(":")[1].strip(" ;")
            if timing["type"] not in CHECK_TYPES and timing["type"] not in DELAY_TYPES + KEPT_TYPES:
                raise ViewError(f"{where}: timing type {timing['type']} is not one the generator takes")
        elif timing is not None and re.fullmatch(r"\w+\(\w+\) \{", stripped):
            table = stripped.split("(")[0]
            opened = "table"
        elif stripped.startswith("values(") and table is not None:
            if timing["type"] is None or (timing["related"] is None and timing["type"] not in KEPT_TYPES):
                raise ViewError(f"{where}: table before the arc's timing type and related pin")
            if pin not in measured and timing["type"] not in KEPT_TYPES:
                raise ViewError(f"{where}: {pin} has arcs but no figures were measured")
            change = (timing["type"] in CHECK_TYPES and table in CONSTRAINT_TABLES) or \
                     (timing["type"] in DELAY_TYPES and table in DELAY_TABLES)
            if change:
                shift = shift_for(side, pin, timing["related"], measured, clock_ports, early_derate, late_derate,
                                  table, timing["type"], notes)
                numbers = stripped[len('values("'):-len('");')].split(",")
                indent = line[:len(line) - len(line.lstrip())]
                line = indent + 'values("' + ",".join(f"{float(value) + shift:.5f}" for value in numbers) + '");'
                shifted += 1

        # Groups
        opens, closes = line.count("{"), line.count("}")
        if opens > 1 or closes > 1 or (opens and closes):
            raise ViewError(f"{where}: more than one brace on a line")
        if opens:
            stack.append(opened or "other")
        elif closes:
            if not stack:
                raise ViewError(f"{where}: brace closes no group")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif kind == "table":
                table = None
        result.append(line)
    if stack:
        raise ViewError(f"{raw.name}: groups not closed")
    if not shifted:
        raise ViewError(f"{raw.name}: no arc shifted")
    out.write_text("\n".join(result) + "\n")
    return shifted, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", type=Path, required=True, help="view from write_timing_model")
    parser.add_argument("--corner", choices=CORNERS, required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--measured", type=Path, action="append", required=True,
                        help="block_margin.csv of the raw views, then of each pass's views in turn")
    parser.add_argument("--context", type=Path, required=True, help="block_margin_context.csv of the first run")
    parser.add_argument("--lef", type=Path, required=True, help="the block's LEF, for its footprint")
    parser.add_argument("--notch", nargs=4, default=block_lef.NOTCH, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", type=Path, required=True, help="folder for the two views")
    arguments = parser.parse_args()
    try:
        for path in (arguments.raw, *arguments.measured, arguments.context, arguments.lef):
            if not path.is_file():
                raise ViewError(f"{path} not found")
        measured = combined([read_measured(path, arguments.corner) for path in arguments.measured])
        early_derate, late_derate, clock_ports = read_context(arguments.context)
        area = footprint(arguments.lef, arguments.notch)
        arguments.out.mkdir(parents=True, exist_ok=True)
        for side in ("late", "early"):
            library = f"bamberg_mxu_{arguments.mode}_{CORNERS[arguments.corner]}_{side}"
            out = arguments.out / f"{library}.lib"
            shifted, notes = write_view(arguments.raw, out, side, library, area, measured, clock_ports,
                                        early_derate, late_derate, arguments.raw.name)
            print(f"block_views: {out.name}, {shifted} tables shifted, area {area:.1f} um2")
            for note in sorted(notes):
                print(f"block_views: {note}")
    except (ViewError, OSError, ValueError) as error:
        print(f"block_views: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
