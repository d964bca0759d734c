#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ASPECT = 1.5
ASPECT_TOLERANCE = 1e-3
CHANNEL_MAX_UM = 12.0
SLVT_SHARE_MAX = 0.28
TILE_COUNT = 16
TILE_UTILIZATION_TARGET = 0.58
TOP_LAYER = "M7"
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}      # M1 for pin access only
POWER_LAYERS = {"M1", "M2", "M5", "M8", "M9"}
WEST_SCAN_CHAINS = {4, 8, 9, 12, 13, 14}
EDGE_UM = 0.0015                # one and a half database units
OPENROAD_TIMEOUT_S = 900
LISTED = 5

LAYER_LEVEL = {f"M{level}": level for level in range(1, 10)}
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = ("FILLER", "DECAP", "TAPCELL")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# GEOMETRY

def notch_of(die):
    x0, y0, x1, y1 = die
    return [(x0 + x1) / 2, (y0 + y1) / 2, x1, y1]


def overlaps(box, other):
    return (box[2] > other[0] + EDGE_UM and box[0] < other[2] - EDGE_UM
            and box[3] > other[1] + EDGE_UM and box[1] < other[3] - EDGE_UM)


def contains(outer, inner):
    return (outer[0] <= inner[0] + EDGE_UM and outer[1] <= inner[1] + EDGE_UM
            and inner[2] <= outer[2] + EDGE_UM and inner[3] <= outer[3] + EDGE_UM)


def overhang(box, outer):
    return max(outer[0] - box[0], outer[1] - box[1], box[2] - outer[2], box[3] - outer[3])


def text_box(box):
    return "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*box)


# ODB FACTS
# This part runs inside 'openroad -python', which reads the database. Wires are reduced to counts per
# layer and the few shapes that enter the notch, because a routed top holds millions of them.

def dump(path, with_wires):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    die = box(block.getDieArea())
    notch = notch_of(die)

    def tally(counts, intruders, key, shape_box, owner):
        counts[key] = counts.get(key, 0) + 1
        if overlaps(shape_box, notch):
            intruders.append([owner, key, shape_box])

    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        cells.append({
            "name": inst.getName(),
            "master": master.getName(),
            "type": master.getType(),
            "area": master.getWidth() * master.getHeight() / dbu / dbu,
            "macro": master.isBlock(),
            "status": inst.getPlacementStatus(),
            "orient": inst.getOrient(),
            "box": box(inst.getBBox()),
        })

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports.append({
            "name": bterm.getName(),
            "shapes": [box(pin.getBBox()) for pin in bterm.getBPins()],
        })

    # Supply wires
    power_counts = {}
    power_intruders = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    key = f"via {via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
                elif shape.getWireShapeType() == "DRCFILL":
                    key = f"patch {shape.getTechLayer().getName()}"
                else:
                    key = shape.getTechLayer().getName()
                tally(power_counts, power_intruders, key, box(shape), net.getName())

    # Signal wires
    signal_counts = {}
    signal_intruders = []
    if with_wires:
        path_shape = odb.dbWirePathShape()
        wire_path = odb.dbWirePath()
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.isSpecial():
                continue
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            while walker.getNextPath(wire_path):
                while walker.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        key = f"via {via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
                    else:
                        key = shape.getTechLayer().getName()
                    tally(signal_counts, signal_intruders, key, box(shape.getBox()), net.getName())

    return {
        "die": die,
        "core": box(block.getCoreArea()),
        "cells": cells,
        "ports": ports,
        "rows": [[row.getName(), box(row.getBBox())] for row in block.getRows()],
        "blockages": [[box(blockage.getBBox()), blockage.isSoft()] for blockage in block.getBlockages()],
        "obstructions": [[obstruction.getBBox().getTechLayer().getName(), box(obstruction.getBBox())]
                         for obstruction in block.getObstructions()],
        "routing_layers": [layer.getName() for layer in db.getTech().getLayers()
                           if layer.getType() == "ROUTING"],
        "power_counts": power_counts,
        "power_intruders": power_intruders[:100],
        "power_intruder_count": len(power_intruders),
        "routed": with_wires and bool(signal_counts),
        "signal_counts": signal_counts,
        "signal_intruders": signal_intruders[:100],
        "signal_intruder_count": len(signal_intruders),
    }


def read_facts(path, with_wires=False):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "facts.json")
        environment = dict(os.environ, CHECK_TOP_ODB=os.path.abspath(path), CHECK_TOP_OUT=output,
                           CHECK_TOP_WIRES="1" if with_wires else "0")
        try:
            run = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)],
                                 env=environment, capture_output=True, text=True,
                                 timeout=OPENROAD_TIMEOUT_S, cwd=scratch)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise RuntimeError(f"openroad did not run on {path}: {error}")
        if run.returncode != 0 or not os.path.isfile(output):
            raise RuntimeError(f"openroad failed on {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(output) as stream:
            return json.load(stream)


# REPORT

class Report:
    def __init__(self):
        self.failed = False

    def line(self, status, stage, text):
        if status == "FAIL":
            self.failed = True
        print(f"{status:<8} {stage:<10} {text}", flush=True)

    def judge(self, passed, stage, text):
        self.line("PASS" if passed else "FAIL", stage, text)


def listing(items):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:LISTED])
    return shown + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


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


def check_settings(settings, report):
    value = settings.get("MAX_ROUTING_LAYER")
    report.judge(value == TOP_LAYER, "config", f"MAX_ROUTING_LAYER {value} (must be {TOP_LAYER})")
    for name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(name)
        level = LAYER_LEVEL.get(value, 0)
        report.judge(1 <= level <= LAYER_LEVEL[TOP_LAYER], "config",
                     f"{name} {value} (must be M1 to {TOP_LAYER})")


# OUTLINE AND NOTCH

def check_outline(facts, stage, report):
    x0, y0, x1, y1 = facts["die"]
    width = x1 - x0
    height = y1 - y0
    notch = notch_of(facts["die"])
    report.judge(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, stage,
                 f"outline: bounding rectangle {width:.2f} x {height:.2f} um, ratio {width / height:.4f} "
                 f"(must be 3:2), notch {text_box(notch)}")


def check_notch_guards(facts, stage, report):
    notch = notch_of(facts["die"])
    hard = [box for box, soft in facts["blockages"] if not soft and contains(box, notch)]
    report.judge(bool(hard), stage, f"notch placement blockage: {len(hard)} hard blockage(s) cover it")

    covered = {layer for layer, box in facts["obstructions"] if contains(box, notch)}
    missing = [layer for layer in facts["routing_layers"] if layer not in covered]
    report.judge(not missing, stage,
                 f"notch routing obstructions: {len(covered)} of {len(facts['routing_layers'])} routing "
                 f"layers" + (f", missing {listing(missing)}" if missing else ""))


def check_notch_contents(facts, stage, report):
    notch = notch_of(facts["die"])
    inside = [cell["name"] for cell in facts["cells"] if overlaps(cell["box"], notch)]
    report.judge(not inside, stage, f"notch free of instances: {len(inside)} inside"
                 + (f" ({listing(inside)})" if inside else ""))

    rows = [name for name, box in facts["rows"] if overlaps(box, notch)]
    report.judge(not rows, stage, f"notch free of rows: {len(rows)} of {len(facts['rows'])} rows enter it"
                 + (f" ({listing(rows)})" if rows else ""))

    intruders = [f"{net} {key} {text_box(box)}" for net, key, box in facts["power_intruders"]]
    report.judge(not intruders, stage, f"notch free of power wires: {facts['power_intruder_count']} shapes "
                 "inside" + (f" ({listing(intruders)})" if intruders else ""))


def check_signal_wires(facts, stage, report):
    if not facts["routed"]:
        report.line("FAIL", stage, "signal wires: the database holds no routed wire")
        return
    intruders = [f"{net} {key} {text_box(box)}" for net, key, box in facts["signal_intruders"]]
    report.judge(not intruders, stage, f"notch free of signal wires: {facts['signal_intruder_count']} "
                 "shapes inside" + (f" ({listing(intruders)})" if intruders else ""))

    counts = facts["signal_counts"]
    layers = set()
    for key in counts:
        layers.update(key.removeprefix("via ").split("-"))
    wrong = sorted(layers - SIGNAL_LAYERS, key=lambda layer: LAYER_LEVEL.get(layer, 99))
    segments = {key: count for key, count in counts.items() if not key.startswith("via")}
    order = sorted(segments, key=lambda layer: LAYER_LEVEL.get(layer, 99))
    used = ", ".join(f"{layer} {segments[layer]}" for layer in order)
    report.judge(not wrong, stage, f"signal layers: segments {used}; M2 to {TOP_LAYER} allowed, M1 for pin "
                 "access" + (f", found {listing(wrong)}" if wrong else ""))


# The grid generator pads its via stacks with small patches on the layers they pass, so patches are
# listed but not held to the stripe layers.
def check_power_layers(facts, stage, report):
    def by_level(layers):
        return ", ".join(sorted(layers, key=lambda layer: LAYER_LEVEL.get(layer, 99))) or "none"

    stripes = {key for key in facts["power_counts"] if not key.startswith(("via", "patch"))}
    patches = {key.removeprefix("patch ") for key in facts["power_counts"] if key.startswith("patch")}
    wrong = stripes - POWER_LAYERS
    absent = POWER_LAYERS - stripes
    report.judge(not wrong and not absent, stage,
                 f"power layers: {by_level(stripes)} (must be {by_level(POWER_LAYERS)}), via patches on "
                 f"{by_level(patches)}")


# PINS

def pin_side(box, die):
    x0, y0, x1, y1 = die
    corner_x, corner_y = notch_of(die)[:2]
    if not contains(die, box):
        return "outside the die"
    if abs(box[1] - y0) <= EDGE_UM:
        return "south"
    if abs(box[0] - x0) <= EDGE_UM:
        return "west"
    if abs(box[3] - y1) <= EDGE_UM and box[2] <= corner_x + EDGE_UM:
        return "north"
    if abs(box[2] - x1) <= EDGE_UM and box[3] <= corner_y + EDGE_UM:
        return "east"
    if abs(box[3] - corner_y) <= EDGE_UM and box[0] >= corner_x - EDGE_UM:
        return "notch south"
    if abs(box[2] - corner_x) <= EDGE_UM and box[1] >= corner_y - EDGE_UM:
        return "notch west"
    if overlaps(box, notch_of(die)):
        return "in the notch"
    return "inside"


def port_sides(port, die):
    if not port["shapes"]:
        return {"unplaced"}
    return {pin_side(box, die) for box in port["shapes"]}


def expected_sides(name):
    if name.startswith("res_"):
        return {"notch south", "notch west"}
    if name.startswith(("ld_", "cmd_")):
        return {"south"}
    if name.startswith("ring_"):
        return {"west"}
    if name in ("clk", "rst_n", "scan_en"):
        return {"south"}
    chain = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
    if chain:
        return {"west"} if int(chain.group(1)) in WEST_SCAN_CHAINS else {"south"}
    return {"south", "west", "north", "east", "notch south", "notch west"}


def spine_span(facts):
    srams = [cell["box"] for cell in facts["cells"] if cell["master"].startswith("fakeram")]
    tiles = [cell["box"] for cell in facts["cells"] if cell["master"] == "mxu_tile"]
    if not srams or not tiles:
        return None
    west = min(box[0] for box in srams)
    east = max(box[2] for box in srams)
    west_edges = [box[2] for box in tiles if box[2] <= west + EDGE_UM]
    east_edges = [box[0] for box in tiles if box[0] >= east - EDGE_UM]
    return (max(west_edges, default=west), min(east_edges, default=east))


def check_pins(facts, stage, report):
    die = facts["die"]
    groups = {
        "res_*": lambda name: name.startswith("res_"),
        "ld_*": lambda name: name.startswith("ld_"),
        "cmd_*": lambda name: name.startswith("cmd_"),
        "ring_*": lambda name: name.startswith("ring_"),
        "clk": lambda name: name == "clk",
        "rst_n": lambda name: name == "rst_n",
        "scan_en": lambda name: name == "scan_en",
        "scan_in, scan_out": lambda name: name.startswith(("scan_in", "scan_out")),
    }
    span = spine_span(facts)
    taken = set()
    for label, member in list(groups.items()) + [("other ports", lambda name: True)]:
        ports = [port for port in facts["ports"] if port["name"] not in taken and member(port["name"])]
        taken.update(port["name"] for port in ports)
        if not ports:
            if label != "other ports":
                report.line("FAIL", stage, f"pins {label}: no such port")
            continue
        tally = {}
        wrong = []
        for port in ports:
            sides = port_sides(port, die)
            for side in sides:
                tally[side] = tally.get(side, 0) + 1
            if not sides <= expected_sides(port["name"]):
                wrong.append(f"{port['name']} on {'/'.join(sorted(sides))}")
        where = ", ".join(f"{side} {count}" for side, count in sorted(tally.items()))
        if len(ports) == 1 and ports[0]["shapes"]:
            box = ports[0]["shapes"][0]
            where += f" at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
        text = f"pins {label}: {len(ports)} port{'s' if len(ports) > 1 else ''}, {where}"

        # Load and command ports enter below the spine
        if label in ("ld_*", "cmd_*") and span:
            centres = [(box[0] + box[2]) / 2 for port in ports for box in port["shapes"]]
            if centres:
                text += f", x {min(centres):.2f} to {max(centres):.2f} um"
                if min(centres) < span[0] or max(centres) > span[1]:
                    wrong.append(f"outside the spine ({span[0]:.2f} to {span[1]:.2f} um)")
        if label == "scan_in, scan_out":
            text += f", chains {', '.join(str(chain) for chain in sorted(WEST_SCAN_CHAINS))} west"
        report.judge(not wrong, stage, text + (f"; {listing(wrong)}" if wrong else ""))


# MACROS

def place_of(box, die):
    pitch = (die[3] - die[1]) / 4
    return int((box[0] - die[0]) // pitch), int((box[1] - die[1]) // pitch)


def tile_number(cell):
    match = re.search(r"(\d+)$", cell["name"])
    return int(match.group(1)) if match else -1


def sram_number(name):
    match = re.match(r"u_sram_(\d+)[./]", name)
    return int(match.group(1)) if match else None


def check_macros(facts, stage, report):
    die = facts["die"]
    notch = notch_of(die)
    macros = [cell for cell in facts["cells"] if cell["macro"]]
    tiles = sorted((cell for cell in macros if cell["master"] == "mxu_tile"), key=tile_number)
    srams = [cell for cell in macros if cell["master"].startswith("fakeram")]
    report.judge(len(tiles) == TILE_COUNT and len(srams) == 8, stage,
                 f"macros: {len(tiles)} tiles, {len(srams)} SRAMs (must be {TILE_COUNT} and 8)")

    # Tile orientation by grid row
    wrong = []
    for cell in tiles:
        column, row = place_of(cell["box"], die)
        orient = "R0" if row % 2 == 0 else "MX"
        if not (0 <= column < 6 and 0 <= row < 4):
            wrong.append(f"{cell['name']} lies off the grid of places")
        elif cell["orient"] != orient:
            wrong.append(f"{cell['name']} at column {column} row {row} is {cell['orient']}, not {orient}")
    report.judge(not wrong, stage, f"tile orientation: {len(tiles) - len(wrong)} of {len(tiles)} R0 in rows "
                 "0 and 2, MX in rows 1 and 3" + (f"; {listing(wrong)}" if wrong else ""))

    # SRAM orientation by column
    columns = sorted({round(cell["box"][0], 2) for cell in srams})
    wrong = []
    for cell in srams:
        number = sram_number(cell["name"])
        if number is None:
            wrong.append(f"{cell['name']} has no SRAM number")
            continue
        bank, place = divmod(number, 4)
        column = bank if place < 3 else 2
        orient = "R0" if column == 1 else "MY"
        actual = columns.index(round(cell["box"][0], 2))
        if cell["orient"] != orient or actual != column or len(columns) != 3:
            wrong.append(f"{cell['name']} is {cell['orient']} in column {actual}, not {orient} in {column}")
    report.judge(not wrong and bool(srams), stage, f"SRAM orientation: {len(srams) - len(wrong)} of {len(srams)} "
                 "MY in columns 0 and 2, R0 in column 1" + (f"; {listing(wrong)}" if wrong else ""))

    loose = [f"{cell['name']} {cell['status']}" for cell in macros if cell["status"] not in ("FIRM", "LOCKED")]
    report.judge(not loose, stage, f"macros fixed: {len(macros) - len(loose)} of {len(macros)} FIRM or "
                 "LOCKED" + (f"; {listing(loose)}" if loose else ""))

    outside = [f"{cell['name']} by {overhang(cell['box'], die):.3f} um" for cell in macros
               if not contains(die, cell["box"])]
    report.judge(not outside, stage, f"macros inside the die: {len(macros) - len(outside)} of {len(macros)}"
                 + (f"; outside {listing(outside)}" if outside else ""))

    inside = [cell["name"] for cell in macros if overlaps(cell["box"], notch)]
    report.judge(not inside, stage, f"macros outside the notch: {len(macros) - len(inside)} of {len(macros)}"
                 + (f"; inside {listing(inside)}" if inside else ""))

    clashes = [f"{first['name']} and {second['name']}"
               for index, first in enumerate(macros) for second in macros[index + 1:]
               if overlaps(first["box"], second["box"])]
    report.judge(not clashes, stage, f"macro overlaps: {len(clashes)}"
                 + (f" ({listing(clashes)})" if clashes else ""))


# CHANNELS
# Each tile is paired with its nearest tile to the east and to the north whose facing edge overlaps
# its own. A pair with an SRAM between them stands on either side of the spine.

def tile_pairs(tiles):
    pairs = []
    for first in tiles:
        a = first["box"]
        east = [second for second in tiles if second["box"][0] >= a[2] - EDGE_UM
                and min(a[3], second["box"][3]) - max(a[1], second["box"][1]) > EDGE_UM]
        north = [second for second in tiles if second["box"][1] >= a[3] - EDGE_UM
                 and min(a[2], second["box"][2]) - max(a[0], second["box"][0]) > EDGE_UM]
        if east:
            second = min(east, key=lambda cell: cell["box"][0])
            b = second["box"]
            pairs.append((first, second, "beside", b[0] - a[2],
                          [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]))
        if north:
            second = min(north, key=lambda cell: cell["box"][1])
            b = second["box"]
            pairs.append((first, second, "above", b[1] - a[3],
                          [max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]]))
    return pairs


def check_channels(facts, stage, report):
    tiles = sorted((cell for cell in facts["cells"] if cell["master"] == "mxu_tile"), key=tile_number)
    srams = [cell["box"] for cell in facts["cells"] if cell["master"].startswith("fakeram")]
    plain = []
    spine = []
    for first, second, relation, gap, between in tile_pairs(tiles):
        names = f"{first['name']} / {second['name']} ({relation})"
        if any(overlaps(box, between) for box in srams):
            spine.append((names, gap))
        else:
            plain.append((names, gap))

    for names, gap in plain:
        report.judge(gap <= CHANNEL_MAX_UM, stage,
                     f"channel {names}: {gap:.3f} um (at most {CHANNEL_MAX_UM:g} um)")
    if not plain:
        report.line("FAIL", stage, "channels: no pair of neighbouring tiles found")
    for names, gap in spine:
        report.line("INFO", stage, f"spine gap {names}: {gap:.3f} um, SRAMs between")


# CELL COUNTS

def physical_only(cell):
    return cell["type"].startswith(PHYSICAL_TYPES) or cell["master"].startswith(PHYSICAL_NAMES)


def flavour_counts(facts):
    counts = {}
    for cell in facts["cells"]:
        if cell["macro"] or physical_only(cell):
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell["master"])
        flavour = FLAVOURS.get(match.group(1) if match else "", "other")
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def share(counts):
    total = sum(counts.values())
    return counts.get("SLVT", 0), total, counts.get("SLVT", 0) / total if total else 0.0


def check_vt(top_facts, top_stage, tile_facts, report):
    top = flavour_counts(top_facts)
    tile = flavour_counts(tile_facts)
    strange = top.get("other", 0) + tile.get("other", 0)
    top_slvt, top_total, top_share = share(top)
    tile_slvt, tile_total, tile_share = share(tile)
    slvt = top_slvt + TILE_COUNT * tile_slvt
    total = top_total + TILE_COUNT * tile_total
    whole = slvt / total if total else 1.0
    report.line("INFO", "vt", f"top ({top_stage}): SLVT {top_slvt} of {top_total} cells, {100 * top_share:.1f}%")
    report.line("INFO", "vt", f"tile: SLVT {tile_slvt} of {tile_total} cells, {100 * tile_share:.1f}%")
    report.judge(whole <= SLVT_SHARE_MAX and total > 0 and not strange, "vt",
                 f"SLVT share over top + {TILE_COUNT} tiles: {slvt} of {total} cells, {100 * whole:.1f}% "
                 f"(at most {100 * SLVT_SHARE_MAX:.0f}%), fill, tap and decap cells not counted"
                 + (f"; {strange} cells of unknown Vt" if strange else ""))


def report_tile_utilization(facts, report):
    logic = sum(cell["area"] for cell in facts["cells"] if not cell["macro"] and not physical_only(cell))
    x0, y0, x1, y1 = facts["core"]
    utilization = logic / ((x1 - x0) * (y1 - y0))
    report.line("INFO", "tile", f"utilization {100 * utilization:.1f}% of the core, fill, tap and decap "
                f"cells not counted (target {100 * TILE_UTILIZATION_TARGET:.0f}%, judged by the tile check)")


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Holds the top's floorplan, pins, macros, channels, layers and Vt mix to their targets.")
    parser.add_argument("--floorplan", required=True, help="2_floorplan.odb of the top")
    parser.add_argument("--placed", help="3_place.odb of the top")
    parser.add_argument("--final", help="6_final.odb of the top")
    parser.add_argument("--tile", help="the tile's final database, for the Vt share")
    parser.add_argument("--config", help="the top's ORFS config.mk")
    arguments = parser.parse_args()

    report = Report()
    try:
        if arguments.config:
            check_settings(read_settings(arguments.config), report)
        else:
            report.line("NOT RUN", "config", "routing layer settings (no --config)")

        floorplan = read_facts(arguments.floorplan)
        check_outline(floorplan, "floorplan", report)
        check_notch_guards(floorplan, "floorplan", report)
        check_notch_contents(floorplan, "floorplan", report)
        check_power_layers(floorplan, "floorplan", report)
        check_pins(floorplan, "floorplan", report)
        check_macros(floorplan, "floorplan", report)
        check_channels(floorplan, "floorplan", report)
        latest, latest_stage = floorplan, "floorplan"

        if arguments.placed:
            placed = read_facts(arguments.placed)
            check_notch_guards(placed, "placed", report)
            check_notch_contents(placed, "placed", report)
            check_macros(placed, "placed", report)
            latest, latest_stage = placed, "placed"
        else:
            report.line("NOT RUN", "placed", "notch contents and macros after placement (no --placed)")

        if arguments.final:
            final = read_facts(arguments.final, with_wires=True)
            check_notch_guards(final, "final", report)
            check_notch_contents(final, "final", report)
            check_signal_wires(final, "final", report)
            check_power_layers(final, "final", report)
            check_pins(final, "final", report)
            check_macros(final, "final", report)
            latest, latest_stage = final, "final"
        else:
            report.line("NOT RUN", "final", "signal wires in the notch and signal layers (no --final)")

        if arguments.tile:
            tile = read_facts(arguments.tile)
            check_vt(latest, latest_stage, tile, report)
            report_tile_utilization(tile, report)
        else:
            report.line("NOT RUN", "vt", "SLVT share over the whole design (no --tile)")
            report.line("NOT RUN", "tile", "utilization (no --tile)")
    except (OSError, RuntimeError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"check_top: cannot run: {error}")
        return 1

    print("check_top:", "FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    if "CHECK_TOP_ODB" in os.environ:
        facts = dump(os.environ["CHECK_TOP_ODB"], os.environ.get("CHECK_TOP_WIRES") == "1")
        with open(os.environ["CHECK_TOP_OUT"], "w") as stream:
            json.dump(facts, stream)
    else:
        sys.exit(main())
