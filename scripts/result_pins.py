# Run under OpenROAD, whose Python imports odb; plain python3 cannot:
#   openroad -python -no_splash -exit scripts/result_pins.py --odb final.odb --out result_pins.txt
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from flat_timing import shown  # noqa: E402

PREFIX = "res_"
BUS = "res_data"
BYTE = 8


class PinError(Exception):
    pass


def fail(message):
    print(f"result_pins: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def script_name():
    path = Path(__file__).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# NOTCH
# The notch is the rectangle at the die's north-east corner that holds a hard placement blockage and
# an obstruction on every routing layer. Its inner corner is taken from that geometry, so a floorplan
# change moves the report with it.

def is_north_east(rect, die):
    return (rect.xMax() == die.xMax() and rect.yMax() == die.yMax()
            and die.xMin() < rect.xMin() < die.xMax() and die.yMin() < rect.yMin() < die.yMax())


def box_key(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def find_notch(block, tech):
    die = block.getDieArea()
    hard = {box_key(blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft() and is_north_east(blockage.getBBox(), die)}
    if not hard:
        raise PinError("no hard placement blockage reaches the die's north-east corner, so the notch "
                       "cannot be found")
    if len(hard) > 1:
        raise PinError(f"{len(hard)} different hard blockages reach the die's north-east corner: "
                       + ", ".join(str(key) for key in sorted(hard)))
    notch = hard.pop()

    # Obstructions per routing layer
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    found = {}
    for obstruction in block.getObstructions():
        rect = obstruction.getBBox()
        if is_north_east(rect, die):
            found.setdefault(rect.getTechLayer().getName(), set()).add(box_key(rect))
    missing = [layer for layer in layers if layer not in found]
    if missing:
        raise PinError("the notch has no routing obstruction on " + ", ".join(missing))
    different = [layer for layer in layers if found[layer] != {notch}]
    if different:
        raise PinError("the routing obstructions on " + ", ".join(different)
                       + " do not match the notch's placement blockage " + str(notch))
    return notch, layers


# PINS

def bit_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_pins(block, notch):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    corner_x, corner_y = notch[0], notch[1]
    pins = []
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith(PREFIX):
            continue
        shapes = [(box, bpin.getPlacementStatus()) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} pin shapes, not one")
            continue
        box, status = shapes[0]
        if status not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {status}")
            continue
        x0, y0, x1, y1 = box_key(box)
        if y1 == corner_y and y0 < corner_y and corner_x <= x0 and x1 <= die.xMax():
            edge, along = "notch_south", (x0 + x1) / 2 - corner_x
        elif x1 == corner_x and x0 < corner_x and corner_y <= y0 and y1 <= die.yMax():
            edge, along = "notch_west", (y0 + y1) / 2 - corner_y
        else:
            problems.append(f"{name} on {box.getTechLayer().getName()} at ({x0 / dbu:.3f}, {y0 / dbu:.3f}) to "
                            f"({x1 / dbu:.3f}, {y1 / dbu:.3f}) um lies on neither inner edge of the notch, "
                            f"corner ({corner_x / dbu:.3f}, {corner_y / dbu:.3f}) um")
            continue
        bus, bit = bit_of(name)
        pins.append({
            "name": name,
            "bus": bus,
            "bit": bit,
            "direction": bterm.getIoType().lower(),
            "layer": box.getTechLayer().getName(),
            "edge": edge,
            "along": along,
            "x": (x0 + x1) / 2,
            "y": (y0 + y1) / 2,
        })
    if not pins and not problems:
        problems.append(f"the database has no port named {PREFIX}*")

    # shared tracks
    taken = {}
    for pin in pins:
        spot = (pin["edge"], pin["layer"], pin["along"])
        if spot in taken:
            problems.append(f"{pin['name']} and {taken[spot]} share one spot on {pin['edge']}")
        taken[spot] = pin["name"]
    return pins, problems


# BYTES

def byte_rows(pins, problems):
    bits = {pin["bit"]: pin for pin in pins if pin["bus"] == BUS and pin["bit"] is not None}
    width = max(bits) + 1 if bits else 0
    absent = [bit for bit in range(width) if bit not in bits]
    if not bits:
        problems.append(f"the database has no {BUS} bits")
    elif absent or width % BYTE:
        problems.append(f"{BUS} has {len(bits)} bits up to bit {width - 1}, not whole bytes from bit 0"
                        + (f", missing {', '.join(str(bit) for bit in absent[:8])}" if absent else ""))
        return []
    rows = []
    for byte in range(width // BYTE):
        members = [bits[bit] for bit in range(byte * BYTE, (byte + 1) * BYTE)]
        edges = sorted({pin["edge"] for pin in members})
        layers = sorted({pin["layer"] for pin in members})
        steps = {members[i + 1]["along"] - members[i]["along"] for i in range(BYTE - 1)}
        rows.append({
            "byte": byte,
            "first": members[0],
            "last": members[-1],
            "edge": "/".join(edges),
            "layer": "/".join(layers),
            "steps": steps if len(edges) == 1 else None,
        })
    return rows


# REPORT

def write_report(path, source, block, notch, layers, pins, rows):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def um(value):
        return f"{value / dbu:.3f}"

    def pitch(steps):
        if steps is None:
            return "split"
        low, high = min(steps), max(steps)
        return um(low) if low == high else f"{um(low)} to {um(high)}"

    lines = [
        f"# Generated by {script_name()} from {shown(source)}",
        f"# design {block.getName()}, units um from the die origin",
        f"die ({um(die.xMin())}, {um(die.yMin())}) to ({um(die.xMax())}, {um(die.yMax())})",
        f"notch ({um(notch[0])}, {um(notch[1])}) to ({um(notch[2])}, {um(notch[3])}), hard placement "
        f"blockage and obstructions on {', '.join(layers)}",
        f"notch corner ({um(notch[0])}, {um(notch[1])})",
    ]
    edges = ("notch_south", "notch_west")
    counts = ", ".join(f"{sum(pin['edge'] == edge for pin in pins)} on {edge}" for edge in edges)
    lines.append(f"{len(pins)} result pins: {counts}")
    lines.append("")

    # Pins from the corner outwards
    lines.append("PIN ORDER")
    lines.append("# edge order pin bit direction layer x y from_corner")
    for edge in edges:
        members = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["along"])
        for order, pin in enumerate(members):
            bit = "-" if pin["bit"] is None else str(pin["bit"])
            lines.append(f"{edge:<11} {order:>3} {pin['name']:<14} {bit:>3} {pin['direction']:<6} "
                         f"{pin['layer']:<3} {um(pin['x']):>8} {um(pin['y']):>8} {um(pin['along']):>7}")
    lines.append("")

    lines.append(f"BYTES OF {BUS}")
    lines.append("# byte bits edge layer first_x first_y last_x last_y pitch")
    for row in rows:
        first, last = row["first"], row["last"]
        bits = f"{first['bit']}..{last['bit']}"
        lines.append(f"{row['byte']:>2} {bits:<8} {row['edge']:<11} {row['layer']:<3} "
                     f"{um(first['x']):>8} {um(first['y']):>8} {um(last['x']):>8} {um(last['y']):>8} "
                     f"{pitch(row['steps'])}")

    scratch = path.with_name(path.name + ".partial")
    scratch.write_text("\n".join(lines) + "\n")
    os.replace(scratch, path)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Lists the result pins of a routed database along the "
                                                 "inner edges of the notch.")
    parser.add_argument("--odb", required=True, help="routed top database")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()

    output = Path(arguments.out)
    output.unlink(missing_ok=True)
    try:
        import odb
    except ImportError:
        fail("odb cannot be imported; run this under 'openroad -python'")
    if not os.path.isfile(arguments.odb):
        fail(f"{arguments.odb} does not exist")

    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None or db.getChip() is None:
        fail(f"cannot read {arguments.odb}")
    block = db.getChip().getBlock()

    try:
        notch, layers = find_notch(block, db.getTech())
    except PinError as error:
        fail(str(error))
    pins, problems = read_pins(block, notch)
    rows = [] if problems else byte_rows(pins, problems)
    if problems:
        fail(f"{len(problems)} result pin problem(s) in {arguments.odb}\n" + "\n".join(problems))

    output.parent.mkdir(parents=True, exist_ok=True)
    write_report(output, arguments.odb, block, notch, layers, pins, rows)
    print(f"result_pins: {len(pins)} pins, {len(rows)} bytes, written to {output}")


if __name__ == "__main__":
    main()
