#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# CLEARANCES
# write_abstract_lef -bloat_occupied_layers covers each used layer with one obstruction, pins
# included, so the top could reach no pin (DRT-0073) and its supply vias would short to the
# obstruction. Signal pins keep one M5 pitch of clearance, and the supply straps keep the wide-metal
# spacing.
SIGNAL_CLEARANCE = {"M5": 0.048}
SUPPLY_CLEARANCE = {"M5": 0.072}


def rect_numbers(line):
    return [float(value) for value in line.split()[1:5]]


def read_pins(lines):
    pins = []
    name = None
    layer = None
    supply = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name, supply = words[1], False
        elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and name is not None:
            pins.append((layer, supply, rect_numbers(line)))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return pins


def subtract(outline, holes):
    """Cut the holes out of one rectangle and return the rest as rectangles."""
    left, bottom, right, top = outline
    holes = [(max(x0, left), max(y0, bottom), min(x1, right), min(y1, top))
             for x0, y0, x1, y1 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({left, right} | {hole[0] for hole in holes} | {hole[2] for hole in holes})

    columns = []
    for x0, x1 in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= x0 and hole[2] >= x1)
        free = []
        y = bottom
        for y0, y1 in covered:
            if y0 > y:
                free.append((y, y0))
            y = max(y, y1)
        if y < top:
            free.append((y, top))
        columns.append((x0, x1, free))

    # merge neighbouring columns with the same free spans
    rects = []
    start = 0
    for index in range(1, len(columns) + 1):
        if index < len(columns) and columns[index][2] == columns[start][2]:
            continue
        for y0, y1 in columns[start][2]:
            rects.append((columns[start][0], y0, columns[index - 1][1], y1))
        start = index
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    path = parser.parse_args().lef
    lines = path.read_text().splitlines()

    try:
        obs_start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        sys.exit(f"clear_pin_obstructions: {path} has no OBS section")
    obs_end = next(index for index in range(obs_start, len(lines)) if lines[index].strip() == "END")
    pins = read_pins(lines[:obs_start])

    output = lines[:obs_start + 1]
    layer = None
    cut = 0
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            output.append(line)
            continue
        if not words or words[0] != "RECT" or layer not in SIGNAL_CLEARANCE:
            output.append(line)
            continue
        holes = []
        for pin_layer, supply, (x0, y0, x1, y1) in pins:
            if pin_layer != layer:
                continue
            margin = SUPPLY_CLEARANCE[layer] if supply else SIGNAL_CLEARANCE[layer]
            holes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
        indent = line[:len(line) - len(line.lstrip())]
        for x0, y0, x1, y1 in subtract(rect_numbers(line), holes):
            output.append(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
        cut += len(holes)
    output += lines[obs_end:]

    if cut == 0:
        sys.exit(f"clear_pin_obstructions: no pin of {path} lies on {sorted(SIGNAL_CLEARANCE)}")
    path.write_text("\n".join(output) + "\n")
    print(f"clear_pin_obstructions: cleared {cut} pin shapes in the obstructions of {path.name}")


if __name__ == "__main__":
    main()
