#!/usr/bin/env python3
"""Check that the block's hand-off LEF leaves the notch free and its pins reachable."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

NOTCH = ("260.04", "173.36", "520.08", "346.72")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}
STACK = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "nwell", "pwell", "Gate", "Active",
         "V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
         "M8", "V8", "M9", "V9", "Pad")


class LefError(Exception):
    pass


# READING

def decimal_of(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")


def rect_of(text, where):
    match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
    if not match:
        raise LefError(f"{where}: cannot parse '{text}'")
    x0, y0, x1, y1 = (decimal_of(value, where) for value in match.groups())
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def layer_of(text, where):
    match = re.fullmatch(r"LAYER\s+(\S+)\s*;", text)
    if not match:
        raise LefError(f"{where}: cannot parse '{text}'")
    return match.group(1)


def read_lef(path):
    """Return the macro name, its size, the pin shapes as (pin, layer, rect), the supply pins and the
    obstructions by layer."""
    if not path.is_file():
        raise LefError(f"{path}: no such file")
    macro = size = None
    shapes = []
    supplies = set()
    obstructions = {}
    seen_obs = False
    state = "outside"
    pin = layer = None

    for index, line in enumerate(path.read_text().splitlines()):
        where = f"{path.name}:{index + 1}"
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()

        if state == "outside":
            if words[0] == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: second MACRO, one block is expected")
                macro = words[1] if len(words) == 2 else None
                if macro is None:
                    raise LefError(f"{where}: cannot parse '{text}'")
                state = "macro"

        elif state == "macro":
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                state = "pin"
            elif text == "OBS":
                seen_obs = True
                layer = None
                state = "obs"
            elif words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
                if not match:
                    raise LefError(f"{where}: cannot parse '{text}'")
                size = tuple(decimal_of(value, where) for value in match.groups())
            elif words[0] in MACRO_STATEMENTS and text.endswith(";"):
                pass
            elif words == ["END", macro]:
                state = "outside"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in MACRO {macro}")

        elif state == "pin":
            if words[0] in PIN_STATEMENTS and text.endswith(";"):
                if words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    supplies.add(pin)
            elif text == "PORT":
                layer = None
                state = "port"
            elif words == ["END", pin]:
                if not any(shape[0] == pin for shape in shapes):
                    raise LefError(f"{where}: pin {pin} has no rectangle")
                state = "macro"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in PIN {pin}")

        elif state == "port":
            if words[0] == "LAYER":
                layer = layer_of(text, where)
            elif words[0] == "RECT" and layer is not None:
                shapes.append((pin, layer, rect_of(text, where)))
            elif text == "END":
                state = "pin"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in PORT of pin {pin}")

        elif state == "obs":
            if words[0] == "LAYER":
                layer = layer_of(text, where)
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None:
                obstructions[layer].append(rect_of(text, where))
            elif text == "END":
                state = "macro"
            else:
                raise LefError(f"{where}: cannot parse '{text}' in OBS")

    if state != "outside":
        raise LefError(f"{path.name}: ends inside {state.upper()}")
    if macro is None:
        raise LefError(f"{path.name}: no MACRO")
    if size is None:
        raise LefError(f"{path.name}: MACRO {macro} has no SIZE")
    if not seen_obs or not any(obstructions.values()):
        raise LefError(f"{path.name}: MACRO {macro} has no OBS")
    if not any(name.startswith("res_") for name, _, _ in shapes):
        raise LefError(f"{path.name}: MACRO {macro} has no res_ pins")
    if not supplies:
        raise LefError(f"{path.name}: MACRO {macro} has no supply pins (USE POWER or GROUND)")

    # Only the ASAP7 stack tells what lies above a supply pin.
    for layer in obstructions:
        if layer not in STACK:
            raise LefError(f"{path.name}: obstruction layer {layer} is not in the ASAP7 stack")
    for name, layer, _ in shapes:
        if name in supplies and layer not in STACK:
            raise LefError(f"{path.name}: supply pin {name} {layer} is not on a layer of the ASAP7 stack")
    return macro, size, shapes, supplies, obstructions


# GEOMETRY

def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def show(rect):
    return "(" + " ".join(format(value.normalize(), "f") for value in rect) + ")"


def access(rect, notch):
    """Gap from a pin shape to the notch edge it faces, and the corridor from it across the notch."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    ways = []
    if x1 <= nx0 and min(y1, ny1) > max(y0, ny0):
        ways.append((nx0 - x1, (x1, max(y0, ny0), nx1, min(y1, ny1))))
    if y1 <= ny0 and min(x1, nx1) > max(x0, nx0):
        ways.append((ny0 - y1, (max(x0, nx0), y1, min(x1, nx1), ny1)))
    return min(ways, default=None)


# CHECKS

def check(shapes, supplies, obstructions, notch):
    faults = {"notch": [], "pin": [], "result": [], "supply": []}

    for layer, rects in obstructions.items():
        for rect in rects:
            if overlaps(rect, notch):
                faults["notch"].append(f"obstruction {layer} {show(rect)} enters the notch {show(notch)}")

    for pin, layer, rect in shapes:
        cover = next((obs for obs in obstructions.get(layer, []) if overlaps(obs, rect)), None)
        if cover is not None:
            faults["pin"].append(f"pin {pin} {layer} {show(rect)} lies under obstruction {show(cover)}")

    results = sorted({pin for pin, _, _ in shapes if pin.startswith("res_")})
    for pin in results:
        reasons = []
        for _, layer, rect in (shape for shape in shapes if shape[0] == pin):
            way = access(rect, notch)
            if way is None:
                reasons.append(f"{layer} {show(rect)} does not face the notch")
                continue
            gap, corridor = way
            blockers = [f"obstruction {show(obs)}" for obs in obstructions.get(layer, [])
                        if overlaps(obs, corridor)]
            blockers += [f"pin {other} {show(shape)}" for other, other_layer, shape in shapes
                         if other != pin and other_layer == layer and overlaps(shape, corridor)]
            if gap == 0 and not blockers:
                reasons = None
                break
            if gap > 0:
                short = format(gap.normalize(), "f")
                reasons.append(f"{layer} {show(rect)} is {short} um short of the notch edge")
            if blockers:
                reasons.append(f"{layer} {show(rect)} is cut off from the notch by {blockers[0]}")
        if reasons:
            message = f"result pin {pin} cannot be reached from the notch: " + "; ".join(reasons)
            faults["result"].append(message)

    # supply pins of the top supply layer from the layers above
    top = max((layer for pin, layer, _ in shapes if pin in supplies), key=STACK.index)
    covered = set()
    for index, (pin, layer, rect) in enumerate(shapes):
        if pin not in supplies or layer != top:
            continue
        for other in obstructions:
            if STACK.index(other) <= STACK.index(layer):
                continue
            cover = next((obs for obs in obstructions[other] if overlaps(obs, rect)), None)
            if cover is not None:
                faults["supply"].append(f"supply pin {pin} {layer} {show(rect)} lies under obstruction "
                                        f"{other} {show(cover)}")
                covered.add(index)
    return faults, len(results), len(covered)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--notch", nargs=4, metavar=("X0", "Y0", "X1", "Y1"), default=NOTCH,
                        help="the vector unit's notch in um (default: %(default)s)")
    args = parser.parse_args()

    try:
        macro, size, shapes, supplies, obstructions = read_lef(args.lef)
        notch = tuple(decimal_of(value, "--notch") for value in args.notch)
    except LefError as error:
        print(f"check_block_lef: {error}")
        print("FAIL")
        sys.exit(1)
    if not (0 < notch[0] < notch[2] <= size[0] and 0 < notch[1] < notch[3] <= size[1]):
        print(f"check_block_lef: notch {show(notch)} is not inside the die {show((0, 0) + size)}")
        print("FAIL")
        sys.exit(1)

    faults, results, covered = check(shapes, supplies, obstructions, notch)
    top = max((layer for pin, layer, _ in shapes if pin in supplies), key=STACK.index)
    supply_shapes = sum(1 for pin, layer, _ in shapes if pin in supplies and layer == top)
    for kind, messages in faults.items():
        for message in messages:
            print(f"FAULT {kind}: {message}")
    if any(faults.values()):
        summary = (f"FAIL: obstructions in the notch {len(faults['notch'])}, pin shapes under obstructions "
                   f"{len(faults['pin'])}, result pins not reachable {len(faults['result'])} of {results}")
        # the supply count joins the line only when it fails
        if covered:
            summary += f", supply pin shapes covered from above {covered} of {supply_shapes}"
        print(summary)
        sys.exit(1)

    pins = len({pin for pin, _, _ in shapes})
    print(f"{args.lef.name}: MACRO {macro}, notch {show(notch)} free on {len(obstructions)} layers")
    print("obstructions: " + ", ".join(f"{layer} {len(rects)}" for layer, rects in obstructions.items()))
    print(f"pins checked: {pins} ({len(shapes)} shapes)")
    print(f"result pins reachable from the notch: {results} of {results}")
    print(f"supply pin shapes reachable from above: {supply_shapes} of {supply_shapes}")
    print("PASS")


if __name__ == "__main__":
    main()
