#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

TARGET_UTILIZATION = 0.58
UTILIZATION_BELOW = 0.01      # rounding the side up to a whole row
PLACED_UTILIZATION_MAX = 0.64
TOP_LAYER = "M5"
PIN_LAYER = "M5"
SCAN_CHAINS = 4
CLOCK_PIN_OFFSET_UM = 0.05
OPENROAD_TIMEOUT_S = 900

LAYER_LEVEL = {f"M{level}": level for level in range(1, 10)}
PASS_THROUGH = ("BUF", "INV", "HB")


# ODB FACTS
# This part runs inside 'openroad -python', which reads the database.

def dump(path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    def layer_of(shape):
        if shape.isVia():
            via = shape.getTechVia() or shape.getBlockVia()
            return via.getTopLayer().getName()
        return shape.getTechLayer().getName()

    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = [net.getName(), iterm.isOutputSignal()]
        unpowered = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                     if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
        cells.append({
            "name": inst.getName(),
            "master": master.getName(),
            "area": master.getWidth() * master.getHeight() / dbu / dbu,
            "pins": pins,
            "unpowered": unpowered,
            "macro": master.isBlock(),
            "placed": inst.isPlaced(),
            "box": box(inst.getBBox()),
        })

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(box(pin.getBBox()), [b.getTechLayer().getName() for b in pin.getBoxes()])
                  for pin in bterm.getBPins()]
        net = bterm.getNet()
        ports.append({
            "name": bterm.getName(),
            "net": net.getName() if net else None,
            "shapes": shapes,
        })

    supply_layers = sorted({layer_of(wire)
                            for net in block.getNets() if net.isSpecial()
                            for swire in net.getSWires() for wire in swire.getWires()})

    return {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "cells": cells,
        "ports": ports,
        "supply_layers": supply_layers,
    }


def read_facts(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "facts.json")
        environment = dict(os.environ, CHECK_FLOORPLAN_ODB=path, CHECK_FLOORPLAN_OUT=output)
        try:
            run = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)],
                                 env=environment, capture_output=True, text=True,
                                 timeout=OPENROAD_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise RuntimeError(f"openroad did not run on {path}: {error}")
        if run.returncode != 0 or not os.path.isfile(output):
            raise RuntimeError(f"openroad failed on {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(output) as stream:
            return json.load(stream)


# FLOW SETTINGS

def read_settings(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings, failures):
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    for name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        level = LAYER_LEVEL.get(settings.get(name), 0)
        if not 1 <= level <= LAYER_LEVEL[TOP_LAYER]:
            failures.append(f"{name} is {settings.get(name)}, outside M1 to {TOP_LAYER}")
    try:
        utilization = float(settings.get("TILE_UTILIZATION", "nan"))
    except ValueError:
        utilization = float("nan")
    if not abs(utilization - TARGET_UTILIZATION) < 1e-9:
        failures.append(f"TILE_UTILIZATION is {settings.get('TILE_UTILIZATION')}, not {TARGET_UTILIZATION}")
    if settings.get("TILE_SCAN_CHAINS") != str(SCAN_CHAINS):
        failures.append(f"TILE_SCAN_CHAINS is {settings.get('TILE_SCAN_CHAINS')}, not {SCAN_CHAINS}")


# FLOORPLAN

def logic_area(facts):
    return sum(cell["area"] for cell in facts["cells"] if not cell["master"].startswith("TAPCELL"))


def core_area(facts):
    x0, y0, x1, y1 = facts["core"]
    return (x1 - x0) * (y1 - y0)


def check_floorplan(facts, failures, report):
    x0, y0, x1, y1 = facts["die"]
    if abs((x1 - x0) - (y1 - y0)) > 1e-6:
        failures.append(f"die is {x1 - x0:.3f} x {y1 - y0:.3f} um, not square")
    utilization = logic_area(facts) / core_area(facts)
    report.append(f"floorplan: die {x1 - x0:.2f} um square, utilization {100 * utilization:.1f}%")
    if not TARGET_UTILIZATION - UTILIZATION_BELOW <= utilization <= TARGET_UTILIZATION + 1e-3:
        failures.append(f"floorplan utilization {100 * utilization:.1f}% is not "
                        f"{100 * TARGET_UTILIZATION:.0f}%")


def check_placed(facts, failures, report):
    utilization = logic_area(facts) / core_area(facts)
    report.append(f"placed: {len(facts['cells'])} cells, utilization {100 * utilization:.1f}%")
    if utilization > PLACED_UTILIZATION_MAX:
        failures.append(f"placed utilization {100 * utilization:.1f}% is over "
                        f"{100 * PLACED_UTILIZATION_MAX:.0f}%")

    x0, y0, x1, y1 = facts["die"]
    for port in facts["ports"]:
        if not port["shapes"]:
            failures.append(f"pin {port['name']} is not placed")
        for (px0, py0, px1, py1), layers in port["shapes"]:
            if abs(py1 - y1) > 1e-6:
                failures.append(f"pin {port['name']} is not on the north edge")
            if set(layers) != {PIN_LAYER}:
                failures.append(f"pin {port['name']} is on {','.join(layers)}, not {PIN_LAYER}")
            if port["name"] == "clk" and abs((px0 + px1) / 2 - (x0 + x1) / 2) > CLOCK_PIN_OFFSET_UM:
                failures.append(f"clk pin is {(px0 + px1) / 2 - (x0 + x1) / 2:.3f} um off the centre")

    # Supplies and macros
    unplaced = [cell["name"] for cell in facts["cells"] if not cell["placed"]]
    if unplaced:
        failures.append(f"{len(unplaced)} cells are not placed, e.g. {unplaced[0]}")
    unpowered = [f"{cell['name']}/{pin}" for cell in facts["cells"] for pin in cell["unpowered"]]
    if unpowered:
        failures.append(f"{len(unpowered)} supply pins are unconnected, e.g. {unpowered[0]}")
    for cell in facts["cells"]:
        mx0, my0, mx1, my1 = cell["box"]
        if cell["macro"] and not (x0 <= mx0 and y0 <= my0 and mx1 <= x1 and my1 <= y1):
            failures.append(f"macro {cell['name']} lies outside the die")
    report.append(f"supply pins unconnected: {len(unpowered)}, unplaced cells: {len(unplaced)}")

    above = [layer for layer in facts["supply_layers"] if LAYER_LEVEL.get(layer, 99) > LAYER_LEVEL[TOP_LAYER]]
    if above:
        failures.append(f"power grid uses {','.join(above)}, above {TOP_LAYER}")
    report.append(f"power grid layers: {','.join(facts['supply_layers']) or 'none'}")


# SCAN

def check_scan(facts, failures, report):
    cells = {cell["name"]: cell for cell in facts["cells"]}
    loads = {}
    drivers = {}
    for cell in facts["cells"]:
        for pin, (net, output) in cell["pins"].items():
            if output:
                drivers[net] = (cell["name"], pin)
            else:
                loads.setdefault(net, []).append((cell["name"], pin))
    port_nets = {port["name"]: port["net"] for port in facts["ports"]}
    output_ports = {}
    for name, net in port_nets.items():
        if name.startswith("scan_out"):
            output_ports.setdefault(net, []).append(name)

    def passes(cell_name):
        return cells[cell_name]["master"].startswith(PASS_THROUGH)

    def output_net(cell_name):
        return next(net for net, output in cells[cell_name]["pins"].values() if output)

    def reached(net, seen=None):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = [("port", name) for name in output_ports.get(net, [])]
        for cell_name, pin in loads.get(net, []):
            if cells[cell_name]["master"].startswith("SDFH") and pin == "SI":
                found.append(("flop", cell_name))
            elif passes(cell_name):
                found += reached(output_net(cell_name), seen)
        return found

    flops = [cell["name"] for cell in facts["cells"] if cell["master"].startswith("SDFH")]
    plain = [cell["name"] for cell in facts["cells"] if re.match(r"(DFF|DHL|DLL)", cell["master"])]
    if plain:
        failures.append(f"{len(plain)} registers are not scan flops, e.g. {plain[0]}")

    stitched = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = port_nets.get(f"scan_in[{chain}]")
        members = []
        while True:
            targets = reached(net) if net else []
            if len(targets) != 1:
                failures.append(f"chain {chain} forks or stops after {len(members)} flops "
                                f"({len(targets)} successors)")
                break
            kind, name = targets[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {name}")
                break
            if name in stitched or name in members:
                failures.append(f"chain {chain} reaches {name} a second time")
                break
            members.append(name)
            net = cells[name]["pins"].get("QN", [None])[0]
        stitched.update(members)
        lengths.append(len(members))
    report.append(f"scan chains: {', '.join(str(length) for length in lengths)} flops")
    if len(stitched) != len(flops):
        failures.append(f"{len(flops) - len(stitched)} of {len(flops)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")

    # Every scan and test enable must come from the scan_en port through buffers alone.
    enable_net = port_nets.get("scan_en")
    enables = [cell["name"] for cell in facts["cells"] if cell["master"].startswith(("SDFH", "ICG"))]
    bad = []
    for cell_name in enables:
        net = cells[cell_name]["pins"].get("SE", [None])[0]
        for _ in range(64):
            if net is None or net == enable_net:
                break
            driver = drivers.get(net)
            if driver is None or not cells[driver[0]]["master"].startswith("BUF"):
                net = None
                break
            net = next(net for pin_name, (net, output) in cells[driver[0]]["pins"].items() if not output)
        if net != enable_net:
            bad.append(cell_name)
    report.append(f"scan and test enables: {len(enables)} pins, {len(enables) - len(bad)} from scan_en")
    if bad:
        failures.append(f"{len(bad)} SE pins are not driven from scan_en through buffers, e.g. {bad[0]}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed tile and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the tile's ORFS config.mk")
    parser.add_argument("--floorplan", required=True, help="2_floorplan.odb")
    parser.add_argument("--placed", required=True, help="3_place.odb")
    arguments = parser.parse_args()

    failures = []
    report = []
    try:
        check_settings(read_settings(arguments.config), failures)
        check_floorplan(read_facts(arguments.floorplan), failures, report)
        placed = read_facts(arguments.placed)
        check_placed(placed, failures, report)
        check_scan(placed, failures, report)
    except (OSError, RuntimeError, KeyError, StopIteration, ZeroDivisionError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    if "CHECK_FLOORPLAN_ODB" in os.environ:
        facts = dump(os.environ["CHECK_FLOORPLAN_ODB"])
        with open(os.environ["CHECK_FLOORPLAN_OUT"], "w") as stream:
            json.dump(facts, stream)
    else:
        sys.exit(main())
