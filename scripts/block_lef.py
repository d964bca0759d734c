#!/usr/bin/env python3
"""Write the hand-off LEF of the L-shaped block from its bloated abstract LEF."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

NOTCH = ("260.04", "173.36", "520.08", "346.72")
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}
STAMP = "# Written by scripts/block_lef.py from "
STACK = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "nwell", "pwell", "Gate", "Active",
         "V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
         "M8", "V8", "M9", "V9", "Pad")


class LefError(Exception):
    pass


class Abstract:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.dbu = None
        self.macro = None
        self.size = None
        self.pins = []
        self.obs_layers = []
        self.obs_rects = {}
        self.obs_start = None
        self.obs_end = None
        self.layer_indent = "    "
        self.rect_indent = "     "


# NUMBERS

def to_dbu(text, dbu, where):
    try:
        value = Decimal(text) * dbu
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise LefError(f"{where}: {text} is off the database grid of 1/{dbu} um")
    return int(value)


def to_microns(value, dbu):
    return format((Decimal(value) / dbu).normalize(), "f")


def read_rect(text, dbu, where):
    match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
    if not match:
        raise LefError(f"{where}: cannot parse '{text}'")
    x0, y0, x1, y1 = (to_dbu(value, dbu, where) for value in match.groups())
    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if rect[0] == rect[2] or rect[1] == rect[3]:
        raise LefError(f"{where}: '{text}' has no area")
    return rect


def read_layer(text, where):
    match = re.fullmatch(r"LAYER\s+(\S+)\s*;", text)
    if not match:
        raise LefError(f"{where}: cannot parse '{text}'")
    return match.group(1)


# ABSTRACT LEF
# The reader knows the statements that write_abstract_lef writes and refuses everything else, so that
# a new statement in the abstract stops the hand-off instead of being dropped or copied unchecked.

def read_abstract(path):
    if not path.is_file():
        raise LefError(f"{path}: no such file")
    abstract = Abstract(path)
    abstract.lines = path.read_text().splitlines()
    state = "top"
    pin = layer = None
    pin_shapes = 0
    supply = False

    for index, line in enumerate(abstract.lines):
        where = f"{path.name}:{index + 1}"
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        keyword = words[0]

        if state == "top":
            if keyword in HEADER_STATEMENTS and text.endswith(";"):
                continue
            if text == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if abstract.macro is not None:
                    raise LefError(f"{where}: second MACRO {words[1]}, one block is expected")
                if abstract.dbu is None:
                    raise LefError(f"{where}: MACRO comes before UNITS")
                abstract.macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "end"
            else:
                raise LefError(f"{where}: cannot parse '{text}'")

        elif state == "units":
            match = re.fullmatch(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
            if match:
                abstract.dbu = int(match.group(1))
            elif words == ["END", "UNITS"]:
                if abstract.dbu is None:
                    raise LefError(f"{where}: UNITS without DATABASE MICRONS")
                state = "top"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in UNITS")

        elif state == "macro":
            if keyword in MACRO_STATEMENTS and text.endswith(";"):
                if keyword == "SIZE":
                    match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
                    if not match:
                        raise LefError(f"{where}: cannot parse '{text}'")
                    abstract.size = tuple(to_dbu(value, abstract.dbu, where) for value in match.groups())
                elif keyword == "ORIGIN" and not re.fullmatch(r"ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;", text):
                    raise LefError(f"{where}: '{text}': only an origin at 0 0 is handled")
            elif keyword == "PIN" and len(words) == 2:
                pin, pin_shapes, supply = words[1], 0, False
                state = "pin"
            elif text == "OBS":
                if abstract.obs_start is not None:
                    raise LefError(f"{where}: second OBS section")
                abstract.obs_start = index
                layer = None
                state = "obs"
            elif words == ["END", abstract.macro]:
                state = "top"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in MACRO {abstract.macro}")

        elif state == "pin":
            if keyword in PIN_STATEMENTS and text.endswith(";"):
                if keyword == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    supply = True
            elif text == "PORT":
                layer = None
                state = "port"
            elif words == ["END", pin]:
                if pin_shapes == 0:
                    raise LefError(f"{where}: pin {pin} has no rectangle")
                state = "macro"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in PIN {pin}")

        elif state == "port":
            if keyword == "LAYER":
                layer = read_layer(text, where)
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{where}: RECT of pin {pin} before any LAYER")
                abstract.pins.append((pin, layer, read_rect(text, abstract.dbu, where), supply))
                pin_shapes += 1
            elif text == "END":
                state = "pin"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in PORT of pin {pin}")

        elif state == "obs":
            if keyword == "LAYER":
                layer = read_layer(text, where)
                abstract.layer_indent = line[:len(line) - len(line.lstrip())]
                if layer not in abstract.obs_rects:
                    abstract.obs_layers.append(layer)
                    abstract.obs_rects[layer] = []
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{where}: OBS RECT before any LAYER")
                abstract.obs_rects[layer].append(read_rect(text, abstract.dbu, where))
                abstract.rect_indent = line[:len(line) - len(line.lstrip())]
            elif text == "END":
                abstract.obs_end = index
                state = "macro"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in OBS")

        else:
            raise LefError(f"{where}: '{text}' after END LIBRARY")

    if state != "end":
        raise LefError(f"{path.name}: ends without END LIBRARY")
    if abstract.macro is None:
        raise LefError(f"{path.name}: no MACRO")
    if abstract.size is None:
        raise LefError(f"{path.name}: MACRO {abstract.macro} has no SIZE")
    if not abstract.pins:
        raise LefError(f"{path.name}: MACRO {abstract.macro} has no pins")
    if abstract.obs_start is None:
        raise LefError(f"{path.name}: MACRO {abstract.macro} has no OBS")
    for layer in abstract.obs_layers:
        if not abstract.obs_rects[layer]:
            raise LefError(f"{path.name}: OBS layer {layer} has no rectangle")
    return abstract


# TECHNOLOGY LEF

def read_tech(path):
    """Statements of each LAYER block, in the order of the file."""
    if not path.is_file():
        raise LefError(f"{path}: no such file")
    # Strings go before comments, so that a '#' inside a LEF58 property is not taken for a comment.
    text = re.sub(r'"[^"]*"|#[^\n]*',
                  lambda match: '""' + "\n" * match.group().count("\n") if match.group()[0] == '"' else "",
                  path.read_text())

    blocks = {}
    name = None
    for line in text.splitlines():
        if name is None:
            match = re.fullmatch(r"LAYER\s+(\S+)\s*", line)
            if match:
                name = match.group(1)
                blocks[name] = []
        elif line.split() == ["END", name]:
            name = None
        else:
            blocks[name].append(line)

    # The layers above a supply pin come from STACK, so a kit with other layers or another order stops here.
    unknown = [layer for layer in blocks if layer not in STACK]
    if unknown:
        raise LefError(f"{path.name}: LAYER {unknown[0]} is not in the ASAP7 stack")
    order = [STACK.index(layer) for layer in blocks]
    if order != sorted(order):
        raise LefError(f"{path.name}: layers are not in the order of the ASAP7 stack: {' '.join(blocks)}")
    return blocks


def read_clearances(path, blocks, layers, dbu):
    """Largest spacing of each layer's SPACING and SPACINGTABLE statements, in database units."""
    clearances = {}
    for layer in layers:
        if layer not in blocks:
            raise LefError(f"{path.name}: no LAYER {layer}")
        spacings = []
        for statement in " ".join(blocks[layer]).split(";"):
            words = statement.split()
            if words and words[0] == "SPACING":
                spacings.append(Decimal(words[1]))
            elif words and words[0] == "SPACINGTABLE":
                spacings += read_spacing_table(words, layer, path)
        if not spacings:
            raise LefError(f"{path.name}: LAYER {layer} has no SPACING")
        clearances[layer] = to_dbu(str(max(spacings)), dbu, f"{path.name}: LAYER {layer}")
    return clearances


def read_spacing_table(words, layer, path):
    if len(words) < 2 or words[1] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
        raise LefError(f"{path.name}: LAYER {layer}: cannot parse '{' '.join(words[:3])} ...'")
    first = words.index("WIDTH")
    lengths = len(words[2:first])
    rows = " ".join(words[first:]).split("WIDTH")[1:]
    spacings = []
    for row in rows:
        values = row.split()
        if len(values) != lengths + 1:
            raise LefError(f"{path.name}: LAYER {layer}: SPACINGTABLE row 'WIDTH {row.strip()}' "
                           f"does not have {lengths} spacings")
        spacings += [Decimal(value) for value in values[1:]]
    return spacings


# GEOMETRY

def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def transpose(rect):
    return (rect[1], rect[0], rect[3], rect[2])


def sweep(outline, holes):
    left, bottom, right, top = outline
    holes = [(max(x0, left), max(y0, bottom), min(x1, right), min(y1, top)) for x0, y0, x1, y1 in holes]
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


def subtract(outline, holes):
    """Cut the holes out of one rectangle, in columns or in rows, whichever needs fewer rectangles."""
    columns = sweep(outline, holes)
    rows = [transpose(rect) for rect in sweep(transpose(outline), [transpose(hole) for hole in holes])]
    return min(columns, rows, key=len)


def outline_edges(size, notch):
    """Edges of the L as (axis, position, span start, span end, outward sign)."""
    width, height = size
    corner_x, corner_y = notch[0], notch[1]
    return [
        ("y", 0, 0, width, -1),
        ("y", height, 0, corner_x, 1),
        ("y", corner_y, corner_x, width, 1),
        ("x", 0, 0, height, -1),
        ("x", width, 0, corner_y, 1),
        ("x", corner_x, corner_y, height, 1),
    ]


def grow(rect, clearance):
    return (rect[0] - clearance, rect[1] - clearance, rect[2] + clearance, rect[3] + clearance)


def pin_hole(rect, clearance, edges):
    """The pin grown by the clearance and stretched out to the nearest edge of the L."""
    x0, y0, x1, y1 = rect
    nearest = None
    for axis, position, start, end, outward in edges:
        low, high = (x0, x1) if axis == "y" else (y0, y1)
        near, far = (y0, y1) if axis == "y" else (x0, x1)
        if min(high, end) <= max(low, start):
            continue
        distance = position - far if outward > 0 else near - position
        if distance >= 0 and (nearest is None or distance < nearest[0]):
            nearest = (distance, axis, position, outward)

    hole = list(grow(rect, clearance))
    if nearest is not None:
        _, axis, position, outward = nearest
        side = (1 if axis == "y" else 0) + (2 if outward > 0 else 0)
        hole[side] = max(hole[side], position) if outward > 0 else min(hole[side], position)
    return tuple(hole)


# HAND-OFF LEF

def parse_notch(values, size, dbu):
    notch = tuple(to_dbu(value, dbu, "--notch") for value in values)
    width, height = size
    if not (0 < notch[0] < notch[2] and 0 < notch[1] < notch[3]):
        raise LefError(f"--notch {' '.join(values)} is not a rectangle inside the die")
    if notch[2:] != (width, height):
        raise LefError(f"--notch {' '.join(values)} does not reach the die's north-east corner "
                       f"{to_microns(width, dbu)} {to_microns(height, dbu)}")
    return notch


def check_input(abstract, notch):
    die = (0, 0) + abstract.size

    def show(rect):
        return " ".join(to_microns(value, abstract.dbu) for value in rect)

    for name, layer, rect, _ in abstract.pins:
        if not (rect[0] >= 0 and rect[1] >= 0 and rect[2] <= die[2] and rect[3] <= die[3]):
            raise LefError(f"pin {name} {layer} ({show(rect)}) lies outside the die")
        if overlaps(rect, notch):
            raise LefError(f"pin {name} {layer} ({show(rect)}) lies in the notch ({show(notch)}); "
                           f"is --notch right?")
    for layer in abstract.obs_layers:
        if layer not in STACK:
            raise LefError(f"obstruction layer {layer} is not in the ASAP7 stack")
    for name, layer, _, supply in abstract.pins:
        if supply and layer not in STACK:
            raise LefError(f"supply pin {name} {layer} is not on a layer of the ASAP7 stack")
    for layer, rects in abstract.obs_rects.items():
        for rect in rects:
            if not (rect[0] >= 0 and rect[1] >= 0 and rect[2] <= die[2] and rect[3] <= die[3]):
                raise LefError(f"obstruction {layer} ({show(rect)}) lies outside the die")


def above(pin_layer, layer):
    return STACK.index(layer) > STACK.index(pin_layer)


# The grid above lands on the supply pins of the top supply layer. The rails' stubs that the abstract
# also gives as pins at the die edge (M1, M2) are reached from the side, like the signal pins.
def top_supply_layer(abstract):
    layers = [layer for _, layer, _, supply in abstract.pins if supply]
    return max(layers, key=STACK.index) if layers else None


def obstructions(abstract, notch, clearances):
    width, height = abstract.size
    arms = [(0, 0, width, notch[1]), (0, notch[1], notch[0], height)]
    edges = outline_edges(abstract.size, notch)
    result = {}
    for layer in abstract.obs_layers:
        holes = [pin_hole(rect, clearances[layer], edges)
                 for _, pin_layer, rect, _ in abstract.pins if pin_layer == layer]
        holes += [grow(rect, clearances[layer])
                  for _, pin_layer, rect, supply in abstract.pins
                  if supply and pin_layer == top_supply_layer(abstract) and above(pin_layer, layer)]
        result[layer] = [rect for arm in arms for rect in subtract(arm, holes)]
    return result


def write_lef(abstract, rects, out):
    obs_line = abstract.lines[abstract.obs_start]
    lines = [STAMP + abstract.path.name]
    lines += [line for line in abstract.lines[:abstract.obs_start] if not line.startswith(STAMP)]
    lines.append(obs_line)
    for layer in abstract.obs_layers:
        lines.append(f"{abstract.layer_indent}LAYER {layer} ;")
        for rect in rects[layer]:
            numbers = " ".join(to_microns(value, abstract.dbu) for value in rect)
            lines.append(f"{abstract.rect_indent}RECT  {numbers} ;")
    lines += abstract.lines[abstract.obs_end:]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path, help="LEF from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("out", type=Path, help="hand-off LEF to write")
    parser.add_argument("--tech-lef", type=Path, required=True, help="the kit's technology LEF")
    parser.add_argument("--notch", nargs=4, metavar=("X0", "Y0", "X1", "Y1"), default=NOTCH,
                        help="the vector unit's notch in um (default: %(default)s)")
    args = parser.parse_args()

    try:
        abstract = read_abstract(args.abstract)
        notch = parse_notch(args.notch, abstract.size, abstract.dbu)
        check_input(abstract, notch)

        # Obstructions are spaced from wires by their own width, as the kit sets USEMINSPACING OBS OFF,
        # and the bloated obstruction is wide metal. Each pin therefore keeps the largest spacing its
        # layer has, the wide-metal value, not the minimum (on ASAP7 0.072 um on M4 and M5, 1 um on M9).
        cut_layers = sorted({layer for _, layer, _, _ in abstract.pins} & set(abstract.obs_layers))

        # Supply pins are also opened on every obstruction layer above their own, by that layer's widest
        # spacing (3 um on Pad): the chip's grid drops its vias onto them from above, and its landing
        # metal there is spaced from the obstruction like any wire.
        supply_shapes = [(layer, rect) for _, layer, rect, supply in abstract.pins
                         if supply and layer == top_supply_layer(abstract)]
        open_layers = [layer for layer in abstract.obs_layers
                       if any(above(pin_layer, layer) for pin_layer, _ in supply_shapes)]

        blocks = read_tech(args.tech_lef)
        clearances = dict.fromkeys(abstract.obs_layers, 0)
        clearances.update(read_clearances(args.tech_lef, blocks, sorted(set(cut_layers) | set(open_layers)),
                                          abstract.dbu))

        rects = obstructions(abstract, notch, clearances)
        write_lef(abstract, rects, args.out)
    except LefError as error:
        sys.exit(f"block_lef: {error}")

    shapes = sum(1 for _, layer, _, _ in abstract.pins if layer in cut_layers)
    cuts = ", ".join(f"{layer} {to_microns(clearances[layer], abstract.dbu)}" for layer in cut_layers)
    opened = sum(1 for layer, _ in supply_shapes if any(above(layer, other) for other in open_layers))
    opens = ", ".join(f"{layer} {to_microns(clearances[layer], abstract.dbu)}" for layer in open_layers)
    print(f"block_lef: wrote {args.out.name}: {sum(len(value) for value in rects.values())} obstruction "
          f"rectangles on {len(rects)} layers, {shapes} pin shapes cleared (um: {cuts}), "
          f"{opened} of {len(supply_shapes)} supply pin shapes opened from above"
          + (f" (um: {opens})" if open_layers else ""))


if __name__ == "__main__":
    main()
