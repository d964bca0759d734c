#!/usr/bin/env python3
"""Stands in for sta in the tests: prints what tile_views.tcl would for the small tile of these cases."""
import os
import re
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PERIOD = 1250.0
LATE_INPUT = 900.0


def emit(*fields):
    print("\t".join(["TILE", *(str(field) for field in fields)]))


def view_tables(path):
    # Value at the second load index for delays, the scalar for checks
    tables = {}
    pin = kind = table = None
    for line in Path(path).read_text().splitlines():
        opened = re.match(r'\s*pin\("([^"]+)"\)', line)
        if opened:
            pin = opened.group(1)
        typed = re.match(r"\s*timing_type : (\w+);", line)
        if typed:
            kind = typed.group(1)
        named = re.match(r"\s*(\w+)\(\w+\) \{", line)
        if named:
            table = named.group(1)
        values = re.match(r'\s*values\("([^"]+)"\);', line)
        if values and pin and kind:
            numbers = [float(value) for value in values.group(1).split(",")]
            tables[(pin, kind, table)] = numbers[1] if len(numbers) > 1 else numbers[0]
    return tables


def main():
    behaviour = os.environ.get("TILE_STUB", "")
    mode = os.environ["TILE_MODE"]
    emit("mode", mode)
    sys.stdout.flush()
    if behaviour == "crash":
        return 139
    if behaviour == "hang":
        time.sleep(60)
    if behaviour == "garbage":
        emit("port", "q[0]", "output", "min")
    if mode == "flat":
        emit("annotation", 0, 0, 0, "")
    slew = float(os.environ["TILE_CLOCK_SLEW"])
    emit("slew", f"{slew:.3f}")
    emit("worst", "min", "-10.000")
    emit("worst", "max", "20.000")
    emit("constant", "scan_en", 0)
    if mode == "flat":
        # The tree grows later by a quarter of the clock slew.
        for line in (HERE / "flat.tsv").read_text().splitlines():
            port, direction, side, edge, *figures = line.split("\t")
            later = 0.25 * slew
            if direction == "output":
                figures = [f"{float(figures[0]) + later:.3f}"]
            else:
                figures = [figures[0], f"{float(figures[1]) + (later if side == 'max' else -later):.3f}"]
            emit("port", port, direction, side, edge, *figures)
    else:
        tables = view_tables(os.environ["TILE_VIEW"])
        early = float(os.environ["TILE_EARLY_DERATE"])
        late = float(os.environ["TILE_LATE_DERATE"])
        for edge in ("rise", "fall"):
            hold = tables[("d", "hold_rising", f"{edge}_constraint")]
            setup = tables[("d", "setup_rising", f"{edge}_constraint")]
            emit("port", "d", "input", "min", edge, "0.000", f"{-hold:.3f}")
            emit("port", "d", "input", "max", edge, f"{LATE_INPUT:.3f}", f"{PERIOD - setup - LATE_INPUT:.3f}")
        for pin in ("q[0]", "q[1]"):
            for edge in ("rise", "fall"):
                delay = tables[(pin, "rising_edge", f"cell_{edge}")]
                emit("port", pin, "output", "min", edge, f"{early * delay:.3f}")
                emit("port", pin, "output", "max", edge, f"{late * delay:.3f}")
    if behaviour != "short":
        emit("end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
