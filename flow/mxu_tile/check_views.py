#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast", "typical")
PORT_PREFIXES = ("op_", "drain_", "seed_")
UPPER_LAYERS = {"V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}


def fail(message):
    print(f"check_views: FAIL: {message}")
    sys.exit(1)


# LIBERTY
def parse_groups(text):
    """Return the Liberty text as nested (kind, name, attributes, children) tuples."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);'
                         r'|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                fail("unbalanced braces in Liberty")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2].setdefault(token.group(5), []).append(token.group(6))
    if len(stack) != 1:
        fail("unterminated group in Liberty")
    return root


def walk(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


def table_values(group):
    values = []
    for table in group[3]:
        if table[0] in ("cell_rise", "cell_fall"):
            for row in table[2].get("values", []):
                values += [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", row)]
    return values


def check_liberty(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    root = parse_groups(path.read_text())
    cells = [cell for cell in walk(root, "cell") if cell[1] == "mxu_tile"]
    if len(cells) != 1:
        fail(f"{path} has no cell mxu_tile")
    cell = cells[0]
    time_unit = next(walk(root, "library"))[2].get("time_unit", "1ns")

    arcs = {}
    insertion = []
    clock_pin = False
    for pin in walk(cell, "pin"):
        name = pin[1]
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                insertion.append((kind, table_values(timing)))
                continue
            if timing[2].get("related_pin") == "clk":
                arcs.setdefault(name, set()).add(kind)
        if name == "clk" and pin[2].get("clock") == "true":
            clock_pin = True

    if not clock_pin:
        fail(f"{path}: clk is not a clock pin")
    for prefix in PORT_PREFIXES:
        timed = [name for name in arcs if name.startswith(prefix)]
        if not timed:
            fail(f"{path}: no arcs to clk on {prefix}* pins")
    late = [values for kind, values in insertion if kind == "max_clock_tree_path" and values]
    if not late:
        fail(f"{path}: no max_clock_tree_path arc on clk")
    scale = {"1ns": 1000.0, "1ps": 1.0}.get(time_unit)
    if scale is None:
        fail(f"{path}: unexpected time unit {time_unit}")
    late_values = [value * scale for value in late[0]]
    early = [values for kind, values in insertion if kind == "min_clock_tree_path" and values]
    early_values = [value * scale for value in early[0]] if early else late_values
    setup = sum(1 for kinds in arcs.values() if {"setup_rising", "hold_rising"} <= kinds)
    outputs = sum(1 for kinds in arcs.values() if "rising_edge" in kinds)
    print(f"{path.name}: {len(arcs)} pins timed to clk ({setup} setup and hold, {outputs} clock to output), "
          f"insertion {min(early_values):.1f} to {max(late_values):.1f} ps")
    return min(early_values), max(late_values)


# ABSTRACT
def check_lef(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^MACRO mxu_tile\b", text, re.M):
        fail(f"{path} has no MACRO mxu_tile")
    pins = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", text, re.M | re.S)
    if not pins:
        fail(f"{path} has no pins")
    for name, body in pins:
        layers = set(re.findall(r"LAYER (\S+)", body))
        if layers != {"M5"}:
            fail(f"{path}: pin {name} is on {sorted(layers)}, not on M5 alone")
    supplies = {name for name, body in pins if re.search(r"USE (POWER|GROUND)", body)}
    if supplies != {"VDD", "VSS"}:
        fail(f"{path}: supply pins are {sorted(supplies)}, not VDD and VSS")
    used = set(re.findall(r"LAYER (\S+)", text))
    if used & UPPER_LAYERS:
        fail(f"{path} uses layers {sorted(used & UPPER_LAYERS)} above the tile's M5")
    obstructions = []
    layer = None
    for line in text[text.index("\n  OBS"):].splitlines():
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            obstructions.append((layer, [float(value) for value in words[1:5]]))
    for name, body in pins:
        for rect in re.findall(r"RECT\s+([\d.\s]+);", body):
            x0, y0, x1, y1 = (float(value) for value in rect.split())
            for layer, (ox0, oy0, ox1, oy1) in obstructions:
                if layer == "M5" and x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                    fail(f"{path}: pin {name} lies under an M5 obstruction")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    print(f"{path.name}: {len(pins) - 2} signal pins and VDD, VSS on M5, {size.group(1)} x {size.group(2)} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path)
    results = parser.parse_args().results

    check_lef(results / "mxu_tile.lef")
    rows = []
    for corner in CORNERS:
        early, late = check_liberty(results / f"mxu_tile_{corner}.lib")
        measured = results / f"insertion_delay_{corner}.txt"
        if not measured.is_file():
            fail(f"{measured} is missing")
        _, stage, mean = measured.read_text().split()
        rows.append(f"{corner:7} {stage:8} {early:10.1f} {late:10.1f} {float(mean):10.1f}")

    with open(results / "insertion_delay.txt", "w") as output:
        output.write(f"{'corner':7} {'stage':8} {'lib_min':>10} {'lib_max':>10} {'mean_reg':>10}\n")
        output.write("\n".join(rows) + "\n")
    print((results / "insertion_delay.txt").read_text(), end="")
    print("check_views: PASS")


if __name__ == "__main__":
    main()
