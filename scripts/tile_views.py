#!/usr/bin/env python3
"""The tile's Liberty views against flat timing of the routed tile, and views shifted port by port to be safe."""
import argparse
import csv
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/tile_views.tcl"
TILE = "mxu_tile"
WRAPPER = "mxu_tile_wrapper"
INSTANCE = "u_tile"
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
EDGES = ("rise", "fall")
SPEF_MISMATCH = flat_timing.SPEF_MISMATCH

# Each shift leaves 0.1 ps to spare on the side it makes safe.
GUARD = 0.1
# Figures are written at 1 fs, so a corrected port may read up to this much over flat timing.
TOLERANCE = 0.01

# Arcs of the views
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
CHECKS = ("setup_rising", "hold_rising")
KEPT = ("min_clock_tree_path", "max_clock_tree_path")
COLUMNS = ["port", "direction", "edge", "arc", "flat_early_ps", "flat_late_ps", "view_early_ps", "view_late_ps",
           "early_excess_ps", "late_excess_ps"]


class ViewError(Exception):
    pass


# PORTS AND WRAPPER
def tile_ports(netlist):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{TILE}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise ViewError(f"module {TILE} not found in {netlist}")
    declarations = []
    ports = {}
    for direction, vector, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                                match.group(2), re.M):
        if direction == "inout":
            raise ViewError(f"{TILE} has inout ports, which the wrapper does not take")
        names = [name.strip() for name in names.split(",")]
        declarations.append((direction, vector, names))
        for name in names:
            if not vector:
                ports[name] = direction
                continue
            high, low = (int(value) for value in vector[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        raise ViewError(f"no ports found for {TILE} in {netlist}")
    return declarations, ports


def write_wrapper(path, declarations):
    names = [name for _, _, group in declarations for name in group]
    lines = [f"module {WRAPPER} ({', '.join(names)});"]
    for direction, vector, group in declarations:
        lines.append(f"  {direction} {vector + ' ' if vector else ''}{', '.join(group)};")
    lines.append(f"  {TILE} {INSTANCE} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")


def view_arcs(path, rewrite=None):
    """Every shiftable table of the view as {(pin, timing type, edge): values}; with rewrite, the view's
    lines with each such table passed through rewrite(pin, timing type, edge, values)."""
    arcs = {}
    lines = []
    stack = []
    pin = None
    timing = None
    table = None
    comment = False
    library = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{Path(path).name} line {number}"
        stripped = line.strip()
        if comment or stripped.startswith("/*"):
            comment = not stripped.endswith("*/")
            lines.append(line)
            continue
        if stripped == "":
            lines.append(line)
            continue
        if not library:
            if not re.match(r"^library\s*\(", stripped):
                raise ViewError(f"{where}: the view does not begin with a library group")
            library = True
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "pin":
                pin = name
            elif kind == "timing":
                timing = {"related": None, "type": None}
            elif timing is not None:
                table = kind
            lines.append(line)
            continue
        if CLOSE.match(line):
            if not stack:
                raise ViewError(f"{where}: brace closes no group")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif table == kind:
                table = None
            lines.append(line)
            continue
        attribute = COMPLEX.match(line)
        if attribute and attribute.group(1) in ("values", "index_1", "index_2", "index_3"):
            if attribute.group(1) == "values" and table is not None:
                line = values_line(line, attribute, where, pin, timing, table, arcs, rewrite)
            lines.append(line)
            continue
        if attribute:
            lines.append(line)
            continue
        attribute = SIMPLE.match(line)
        if attribute is None:
            raise ViewError(f"{where}: line not understood: {stripped}")
        if timing is not None and attribute.group(1) == "related_pin":
            timing["related"] = attribute.group(2).strip('"')
        elif timing is not None and attribute.group(1) == "timing_type":
            timing["type"] = attribute.group(2)
            if timing["type"] not in CHECKS and timing["type"] != "rising_edge" and timing["type"] not in KEPT:
                raise ViewError(f"{where}: timing type {timing['type']} is not one the generator takes")
        lines.append(line)
    if stack or comment:
        raise ViewError(f"{Path(path).name}: {len(stack)} groups not closed")
    if not library:
        raise ViewError(f"{Path(path).name} holds no library group")
    return arcs, lines


def values_line(line, attribute, where, pin, timing, table, arcs, rewrite):
    kind = timing["type"] if timing else None
    edge = None
    if kind == "rising_edge":
        edge = DELAY_TABLES.get(table)
    elif kind in CHECKS:
        edge = CHECK_TABLES.get(table)
    elif kind is None:
        raise ViewError(f"{where}: table before the arc's timing type")
    if edge is None:
        return line
    if pin is None or timing["related"] is None:
        raise ViewError(f"{where}: {kind} table outside a pin or without a related pin")
    try:
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r'"([^"]*)"', attribute.group(2))]
    except ValueError:
        raise ViewError(f"{where}: values not understood")
    if not rows:
        raise ViewError(f"{where}: values not understood")
    key = (pin, kind, edge)
    if key in arcs:
        raise ViewError(f"{where}: second {kind} {table} table on {pin}")
    arcs[key] = (timing["related"], rows)
    if rewrite is None:
        return line
    rows = rewrite(pin, kind, edge, rows)
    indent = line[:len(line) - len(line.lstrip())]
    text = ", ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)
    return f"{indent}values({text});"


# STA SESSIONS
def start(arguments, settings, log):
    environment = dict(os.environ)
    environment.pop("TILE_VIEWS", None)
    environment.update(settings)
    command = [arguments.sta, "-no_splash", "-no_init", "-exit", str(SCRIPT)]
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n" + "".join(
        f"{name}={value}\n" for name, value in settings.items()))
    handle = log.open("w")
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                               cwd=log.parent, start_new_session=True)
    return process, handle


def run_sessions(arguments, sessions):
    """Each session is (key, settings, log); every one must exit 0 within the time limit."""
    waiting = list(sessions)
    running = {}
    failed = []
    try:
        while waiting or running:
            while waiting and len(running) < arguments.jobs:
                key, settings, log = waiting.pop(0)
                process, handle = start(arguments, settings, log)
                running[key] = (log, process, handle, time.monotonic() + arguments.timeout)
            time.sleep(1)
            for key, (log, process, handle, deadline) in list(running.items()):
                if process.poll() is not None:
                    handle.close()
                    del running[key]
                    if process.returncode != 0:
                        errors = [line for line in log.read_text(errors="replace").splitlines()
                                  if line.startswith("Error")]
                        failed.append(f"{key}: sta exited with {process.returncode}, see {log}"
                                      + "".join(f"\n  {line}" for line in errors[:3]))
                elif time.monotonic() > deadline:
                    raise ViewError(f"{key}: sta did not finish in {arguments.timeout} s, see {log}")
    finally:
        for log, process, handle, deadline in running.values():
            os.killpg(process.pid, 9)
            process.wait()
            handle.close()
    if failed:
        raise ViewError("\n".join(failed))


def number(text):
    return None if text == "none" else float(text)


def read_session(log, mode, watched, clock_slew=0.0):
    """{(port, side, edge): (direction, arrival, slack)} and the ports held constant."""
    figures = {}
    constants = {}
    started = ended = False
    annotation = None
    slew = None
    for line in log.read_text(errors="replace").splitlines():
        if SPEF_MISMATCH.match(line) or (line.startswith("Warning") and ".spef line" in line):
            raise ViewError(f"{log.name}: SPEF does not match the netlist: {line}")
        if line.startswith("Warning") and any(name in line for name in watched):
            raise ViewError(f"{log.name}: {line}")
        if not line.startswith("TILE\t"):
            continue
        fields = line.split("\t")[1:]
        try:
            kind = fields[0]
            if kind == "mode":
                if fields[1:] != [mode]:
                    raise ValueError
                started = True
            elif kind == "annotation":
                annotation = (int(fields[1]), int(fields[2]), int(fields[3]), fields[4])
            elif kind == "worst":
                number(fields[2])
            elif kind == "slew":
                slew = number(fields[1])
            elif kind == "constant":
                constants[fields[1]] = fields[2]
            elif kind == "port":
                port, direction, side, edge = fields[1:5]
                if side not in ("min", "max") or edge not in EDGES:
                    raise ValueError
                if direction == "output" and len(fields) == 6:
                    figures[(port, side, edge)] = (direction, number(fields[5]), None)
                elif direction == "input" and len(fields) == 7:
                    figures[(port, side, edge)] = (direction, number(fields[5]), number(fields[6]))
                else:
                    raise ValueError
            elif kind == "end":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ViewError(f"{log.name}: line of sta output not understood: {line!r}")
    if not started or not ended:
        raise ViewError(f"{log.name}: sta stopped before the end of the script")
    if slew is None or abs(slew - clock_slew) > 0.001:
        raise ViewError(f"{log.name}: clock slew {slew} reported, {clock_slew:g} set")
    if mode == "flat":
        if annotation is None:
            raise ViewError(f"{log.name}: parasitic annotation not reported")
        floating, loaded, partial, names = annotation
        if loaded or partial:
            raise ViewError(f"{log.name}: {loaded} loaded drivers without parasitics and {partial} partly "
                            f"annotated ({names})")
    if not figures:
        raise ViewError(f"{log.name}: no port figures")
    for port in {key[0] for key in figures}:
        directions = {figures.get((port, side, edge), (None,))[0] for side in ("min", "max") for edge in EDGES}
        if len(directions) != 1 or None in directions:
            raise ViewError(f"{log.name}: {port} lacks some of its early, late, rise and fall figures")
    return figures, constants


# COMPARISON
def port_rows(flats, view):
    """One row per port and edge. Excess is positive where the view is optimistic: for outputs, an early
    arrival later than flat or a late one earlier; for inputs, a hold requirement (earliest arrival
    allowed) earlier than flat or a setup requirement (latest arrival allowed) later. With flat timing at
    several clock slews, each side takes the slew that is worst for it."""
    for flat in flats:
        if set(flat[0]) != set(view[0]):
            only = sorted({key[0] for key in set(flat[0]) ^ set(view[0])})
            raise ViewError(f"ports timed in one mode only: {', '.join(only[:5])}")
        if flat[1] != view[1]:
            raise ViewError(f"ports held constant differ: flat {flat[1]}, view {view[1]}")
    rows = []
    unused = set()
    problems = []
    for port in sorted({key[0] for key in view[0]}, key=port_order):
        for edge in EDGES:
            direction = view[0][(port, "min", edge)][0]
            if any(flat[0][(port, "min", edge)][0] != direction for flat in flats):
                raise ViewError(f"{port} is an {direction} with the view but not flat")
            figures = {}
            for side, name in (("min", "early"), ("max", "late")):
                figures[("view", name)] = requirement(direction, side, view[0][(port, side, edge)])
                values = [requirement(direction, side, flat[0][(port, side, edge)]) for flat in flats]
                later = (direction == "output") == (side == "max")
                figures[("flat", name)] = None if None in values else (max if later else min)(values)
            if all(value is None for value in figures.values()):
                unused.add(port)
                continue
            missing = [f"{mode} {name}" for (mode, name), value in figures.items() if value is None]
            if missing:
                problems.append(f"{port} {edge}: no figure for {', '.join(missing)}")
                continue
            if direction == "output":
                early = figures[("view", "early")] - figures[("flat", "early")]
                late = figures[("flat", "late")] - figures[("view", "late")]
                arc = "rising_edge"
            else:
                early = figures[("flat", "early")] - figures[("view", "early")]
                late = figures[("view", "late")] - figures[("flat", "late")]
                arc = "hold_rising setup_rising"
            rows.append({"port": port, "direction": direction, "edge": edge, "arc": arc,
                         "flat_early": figures[("flat", "early")], "flat_late": figures[("flat", "late")],
                         "view_early": figures[("view", "early")], "view_late": figures[("view", "late")],
                         "early": early, "late": late})
    if problems:
        raise ViewError("\n  ".join(problems))
    if not rows:
        raise ViewError("no port timed")
    return rows, sorted(unused, key=port_order), sorted(view[1], key=port_order)


def requirement(direction, side, entry):
    # An output's arrival; an input's hold requirement (arrival - slack) or setup requirement (arrival + slack)
    _, arrival, slack = entry
    if direction == "output" or arrival is None:
        return arrival
    if slack is None:
        return None
    return arrival - slack if side == "min" else arrival + slack


def port_order(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def write_csv(path, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row["port"], row["direction"], row["edge"], row["arc"]] +
                            [f"{row[name]:.3f}" for name in ("flat_early", "flat_late", "view_early", "view_late",
                                                             "early", "late")])


def read_csv(path):
    rows = []
    with Path(path).open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise ViewError(f"{Path(path).name}: columns {reader.fieldnames}, expected {COLUMNS}")
        for line, record in enumerate(reader, 2):
            try:
                row = {"port": record["port"], "direction": record["direction"], "edge": record["edge"],
                       "arc": record["arc"]}
                for name in ("flat_early", "flat_late", "view_early", "view_late"):
                    row[name] = float(record[f"{name}_ps"])
                row["early"] = float(record["early_excess_ps"])
                row["late"] = float(record["late_excess_ps"])
            except (TypeError, ValueError):
                raise ViewError(f"{Path(path).name} line {line} not understood")
            if row["direction"] not in ("input", "output") or row["edge"] not in EDGES:
                raise ViewError(f"{Path(path).name} line {line} not understood")
            if any(other["port"] == row["port"] and other["edge"] == row["edge"] for other in rows):
                raise ViewError(f"{Path(path).name} line {line}: {row['port']} {row['edge']} given twice")
            rows.append(row)
    if not rows:
        raise ViewError(f"{Path(path).name} holds no port")
    return rows


# SHIFTS
def shifts(rows, early_derate, late_derate):
    """{(port, timing type, edge): shift in ps} and {(port, edge): setup optimism left}.

    Checks are not derated by the consumer, so each carries its own excess. A clock-to-output arc serves
    both sides, and the consumer derates it: early = early_derate * (arc + shift) and late = late_derate *
    (arc + shift). Hold is safe for shift <= -(early excess + guard) / early_derate, setup for shift >=
    (late excess + guard) / late_derate. When the two bounds cross, the arc takes the hold bound."""
    shifted = {}
    left = {}
    for row in rows:
        port, edge = row["port"], row["edge"]
        if row["direction"] == "input":
            shifted[(port, "hold_rising", edge)] = row["early"] + GUARD
            shifted[(port, "setup_rising", edge)] = row["late"] + GUARD
            continue
        highest = -(row["early"] + GUARD) / early_derate
        lowest = (row["late"] + GUARD) / late_derate
        if lowest <= highest:
            shifted[(port, "rising_edge", edge)] = (lowest + highest) / 2
        else:
            shifted[(port, "rising_edge", edge)] = highest
            left[(port, edge)] = row["late"] - late_derate * highest
    return shifted, left


def write_view(raw, out, shifted, source):
    applied = set()

    def rewrite(pin, kind, edge, rows):
        key = (pin, kind, edge)
        if key not in shifted:
            raise ViewError(f"{raw.name}: {pin} has a {kind} {edge} table but no figure was measured")
        applied.add(key)
        return [[value + shifted[key] for value in row] for row in rows]

    arcs, lines = view_arcs(raw, rewrite)
    for (pin, kind, edge), (related, _) in arcs.items():
        if related != "clk":
            raise ViewError(f"{raw.name}: {pin} {kind} is related to {related}, not to clk")
    missing = sorted(set(shifted) - applied)
    if missing:
        raise ViewError(f"{raw.name}: no {missing[0][1]} {missing[0][2]} table on {missing[0][0]}, which was "
                        f"measured ({len(missing)} such)")
    header = [f"/* Written by scripts/tile_views.py from {source}: each port's arcs carry its measured excess",
              "   over flat timing of the routed tile. Do not edit. */"]
    out.write_text("\n".join(header + lines) + "\n")
    return len(applied)


# REPORT
def statistics_of(rows, direction, side):
    chosen = [row for row in rows if row["direction"] == direction]
    if not chosen:
        return None
    worst = max(chosen, key=lambda row: row[side])
    median = statistics.median(row[side] for row in chosen)
    return worst[side], median, len(chosen), f"{worst['port']} {worst['edge']}"


def summary_lines(title, results):
    lines = [title, "",
             "excess (ps): positive where the view is optimistic against flat timing; early is hold (an output's",
             "earliest arrival, an input's hold requirement), late is setup.", "",
             f"{'corner':<8}{'ports':<9}{'side':<7}{'timed':>6}{'worst':>9}{'median':>9}  worst port"]
    for corner, rows in results.items():
        for direction in ("output", "input"):
            for side in ("early", "late"):
                figures = statistics_of(rows, direction, side)
                if figures is None:
                    continue
                worst, median, count, port = figures
                lines.append(f"{corner:<8}{direction + 's':<9}{side:<7}{count:>6}{worst:>9.2f}{median:>9.2f}  {port}")
    return lines


def faults_of(results, early_limit, late_limit):
    # Worst first
    faults = []
    for corner, rows in results.items():
        for row in rows:
            for side, limit in (("early", early_limit), ("late", late_limit)):
                if round(row[side], 1) > limit:
                    faults.append((-row[side], f"{corner} {row['port']} {row['edge']}: the view is {row[side]:.1f} "
                                               f"ps optimistic on the {side} side, over the {limit:.1f} ps limit"))
    return [text for _, text in sorted(faults, key=lambda fault: fault[0])]


# RUN
def corner_file(text):
    corner, _, name = text.partition("=")
    if corner not in CORNERS or not name:
        raise argparse.ArgumentTypeError(f"expected CORNER=FILE with CORNER in {' '.join(CORNERS)}, got {text}")
    return corner, Path(name)


def clear(out, keep=()):
    # Reports of an earlier run in the folder would read as this run's if it stopped early.
    out.mkdir(parents=True, exist_ok=True)
    for stale in [*out.glob("tile_view_margin*.csv"), out / "tile_view_margin.txt", out / "tile_views.txt"]:
        if stale.resolve() not in keep:
            stale.unlink(missing_ok=True)


def by_corner(pairs, what):
    found = {}
    for corner, path in pairs or []:
        if corner in found:
            raise ViewError(f"two {what}s given for {corner}")
        flat_timing.require_file(path, f"{corner} {what}")
        found[corner] = path.resolve()
    return found


def prepare(arguments):
    # Sessions, wrapper and kit libraries
    for name in ("netlist", "spef", "view"):
        if not getattr(arguments, name):
            raise ViewError(f"--{name} is needed to time the tile")
    arguments.netlist = arguments.netlist.resolve()
    arguments.sdc = arguments.sdc.resolve()
    flat_timing.require_file(arguments.netlist, "tile netlist")
    flat_timing.require_file(arguments.sdc, "tile SDC")
    arguments.views = by_corner(arguments.view, "view")
    arguments.spefs = by_corner(arguments.spef, "SPEF")
    missing = sorted(set(arguments.views) - set(arguments.spefs))
    if missing:
        raise ViewError(f"no SPEF given for {' '.join(missing)}")
    if shutil.which(arguments.sta) is None:
        raise ViewError(f"{arguments.sta} not found")
    if not 1 <= arguments.jobs <= 3:
        raise ViewError("--jobs must be 1 to 3")
    arguments.clock_slew = sorted(set(arguments.clock_slew or [0.0]))
    if arguments.clock_slew[0] < 0:
        raise ViewError("a clock slew cannot be negative")
    arguments.out = arguments.out.resolve()
    clear(arguments.out)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    flavours = flat_timing.netlist_flavours([arguments.netlist])
    arguments.libraries = {corner: flat_timing.kit_libraries(platform, corner, flavours)
                           for corner in arguments.views}
    declarations, ports = tile_ports(arguments.netlist)
    for view in arguments.views.values():
        check_pins(view, ports)
    arguments.wrapper = arguments.out / f"{WRAPPER}.v"
    write_wrapper(arguments.wrapper, declarations)


def check_pins(view, ports):
    # The view's pins must be the netlist's ports, else the wrapper would leave some unconnected.
    names = set(re.findall(r'^\s*pin\s*\("([^"]+)"\)', view.read_text(), re.M)) - {"VDD", "VSS"}
    if names != set(ports):
        odd = sorted(names ^ set(ports))
        raise ViewError(f"{view.name}: pins and {TILE} netlist ports differ ({', '.join(odd[:5])})")


def session(arguments, mode, corner, view=None, label=None, slew=0.0):
    settings = {"TILE_MODE": mode, "TILE_LIBERTY": " ".join(arguments.libraries[corner]),
                "TILE_SDC": str(arguments.sdc), "TILE_EARLY_DERATE": f"{arguments.early_derate:g}",
                "TILE_LATE_DERATE": f"{arguments.late_derate:g}", "TILE_CLOCK_SLEW": f"{slew:g}"}
    if mode == "flat":
        settings.update({"TILE_NETLIST": str(arguments.netlist), "TILE_SPEF": str(arguments.spefs[corner])})
    else:
        settings.update({"TILE_VIEW": str(view), "TILE_WRAPPER": str(arguments.wrapper),
                         "TILE_WRAPPER_NAME": WRAPPER})
    return (f"{label or mode} {corner}", settings, arguments.out / log_name(label or mode, corner, slew))


def log_name(label, corner, slew=0.0):
    return f"sta_{label}_{corner}.log" if slew == 0 else f"sta_{label}_{corner}_slew{slew:g}.log"


def measure(arguments, views, label, flat):
    """Per-port rows of each corner. Flat timing is read into flat on the first call and reused after it."""
    sessions = [session(arguments, "flat", corner, slew=slew) for corner in views if corner not in flat
                for slew in arguments.clock_slew]
    sessions += [session(arguments, "view", corner, view, label) for corner, view in views.items()]
    for _, _, log in sessions:
        log.unlink(missing_ok=True)
    run_sessions(arguments, sessions)
    watched = [arguments.sdc.name]
    results = {}
    for corner, view in views.items():
        if corner not in flat:
            flat[corner] = [read_session(arguments.out / log_name("flat", corner, slew), "flat", watched, slew)
                            for slew in arguments.clock_slew]
        figures = read_session(arguments.out / log_name(label, corner), "view", watched + [view.name])
        rows, unused, constants = port_rows(flat[corner], figures)
        results[corner] = rows
        write_csv(arguments.out / csv_name(label, corner), rows)
        arguments.left_out = (unused, constants)
    return results


def csv_name(label, corner):
    return f"tile_view_margin_{corner}.csv" if label == "view" else f"tile_view_margin_{label}_{corner}.csv"


def left_out_lines(arguments):
    if not hasattr(arguments, "left_out"):
        return []
    unused, constants = arguments.left_out
    lines = ["", "LEFT OUT", "", "clk: the clock, whose edge at the pin both modes count from"]
    if constants:
        lines.append(f"{', '.join(constants)}: held by the SDC's case analysis")
    if unused:
        lines.append(f"{', '.join(unused)}: no timed path in either mode")
    return lines


def context_lines(arguments):
    if not hasattr(arguments, "libraries"):
        return []
    slews = ", ".join(f"{slew:g}" for slew in arguments.clock_slew)
    return ["", "CONTEXT", "",
            f"Flat: {flat_timing.shown(arguments.netlist)} with the corner's SPEF. View: a one-instance wrapper",
            f"around the view. Both with {flat_timing.shown(arguments.sdc)} (driving cell on the inputs, loads on",
            "the outputs, port delays from the ideal clock edge) and the clock propagated from the clk pin; the",
            f"view derated {arguments.early_derate:g} early and {arguments.late_derate:g} late on its cell delays. "
            f"Clock slew at clk, flat: {slews} ps,",
            "each side taking the worst; the view's arcs do not depend on it."]


def verdict(faults, passed):
    lines = ["", "RESULT", ""]
    lines += [f"FAIL: {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"FAIL: and {len(faults) - 40} more, listed in the CSVs")
    if not faults:
        lines.append(f"PASS: {passed}")
    return lines


def finish(arguments, name, lines, faults, details=()):
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / name).write_text("\n".join([*lines, *details]) + "\n")
    print("\n".join(lines))
    print(f"tile_views: {name} in {arguments.out}")
    return 1 if faults else 0


def run_measure(arguments):
    measured = by_corner(getattr(arguments, "measured", None), "measured CSV")
    if measured:
        arguments.out = arguments.out.resolve()
        clear(arguments.out, set(measured.values()))
        results = {corner: read_csv(path) for corner, path in measured.items()}
        sources = [f"measured {corner}  {flat_timing.shown(path)}" for corner, path in measured.items()]
    else:
        prepare(arguments)
        results = measure(arguments, arguments.views, "view", {})
        sources = [f"view {corner}  {flat_timing.shown(view)}" for corner, view in arguments.views.items()]
    lines = summary_lines("TILE VIEWS AGAINST FLAT TIMING", results) + [""] + sources
    lines += context_lines(arguments) + left_out_lines(arguments)
    faults = []
    if arguments.command == "check":
        late_limit = arguments.limit if arguments.late_limit is None else arguments.late_limit
        faults = faults_of(results, arguments.limit, late_limit)
        lines += verdict(faults, f"no port optimistic by more than {arguments.limit:.1f} ps early and "
                                 f"{late_limit:.1f} ps late")
    return finish(arguments, "tile_view_margin.txt", lines, faults)


def shifted_views(arguments, views, results):
    """Writes the shifted views; returns them, the setup optimism left and the report of shifts."""
    arguments.views_out = arguments.views_out.resolve()
    if arguments.views_out in {view.parent for view in views.values()}:
        raise ViewError("--views-out is the folder of the views read, which would be replaced")
    arguments.views_out.mkdir(parents=True, exist_ok=True)
    written = {}
    left = {}
    report = ["", "SHIFTS", "", "Shift of each table (ps) and, for a clock-to-output arc made safe for hold, the setup",
              "optimism that it keeps.", "",
              f"{'corner':<8}{'port':<18}{'edge':<6}{'arc':<14}{'shift':>9}{'setup left':>12}"]
    for corner, rows in results.items():
        if corner not in views:
            raise ViewError(f"no view given for {corner}")
        shifted, left[corner] = shifts(rows, arguments.early_derate, arguments.late_derate)
        out = arguments.views_out / f"{TILE}_{CORNERS[corner]}.lib"
        tables = write_view(views[corner], out, shifted, views[corner].name)
        written[corner] = out
        print(f"tile_views: {out.name}, {tables} tables shifted")
        for (port, kind, edge), value in sorted(shifted.items(), key=lambda item: (port_order(item[0][0]),
                                                                                  item[0][1], item[0][2])):
            rest = left[corner].get((port, edge)) if kind == "rising_edge" else None
            report.append(f"{corner:<8}{port:<18}{edge:<6}{kind:<14}{value:>9.2f}"
                          + (f"{rest:>12.2f}" if rest is not None else ""))
    return written, left, report


def left_lines(arguments, results, left):
    lines = ["", "SETUP LEFT OPTIMISTIC", "",
             "A clock-to-output arc feeds the consumer's early and late paths from one table, derated",
             f"{arguments.early_derate:g} and {arguments.late_derate:g}. Where flat timing's late arrival is more "
             f"than {arguments.late_derate / arguments.early_derate:.3f} times its early",
             "one, no table is safe on both sides, and the arc is made safe for hold: a hold miss fails at any",
             "clock, while setup optimism costs frequency only. A second clock-to-output group on the pin is no",
             "way out, as sta keeps only the first.", ""]
    for corner, rows in results.items():
        outputs = sum(1 for row in rows if row["direction"] == "output")
        if not left[corner]:
            lines.append(f"{corner}: none of {outputs} output edges")
            continue
        (port, edge), worst = max(left[corner].items(), key=lambda item: item[1])
        lines.append(f"{corner}: {len(left[corner])} of {outputs} output edges, worst {worst:.2f} ps ({port} {edge}), "
                     f"median {statistics.median(left[corner].values()):.2f} ps")
    return lines


def predicted_faults(results, left, arguments):
    # Figures the shifted views must give, from the shifts alone
    faults = []
    for corner, rows in results.items():
        shifted, _ = shifts(rows, arguments.early_derate, arguments.late_derate)
        for row in rows:
            if row["direction"] == "input":
                early = row["early"] - shifted[(row["port"], "hold_rising", row["edge"])]
                late = row["late"] - shifted[(row["port"], "setup_rising", row["edge"])]
            else:
                shift = shifted[(row["port"], "rising_edge", row["edge"])]
                early = row["early"] + arguments.early_derate * shift
                late = row["late"] - arguments.late_derate * shift
            if early > TOLERANCE and late > TOLERANCE:
                faults.append(f"{corner} {row['port']} {row['edge']}: optimistic in both, {early:.2f} ps early "
                              f"and {late:.2f} ps late")
    return faults


def run_shift(arguments):
    views = by_corner(arguments.view, "view")
    measured = by_corner(arguments.measured, "measured CSV")
    if not measured:
        raise ViewError("--measured is needed")
    arguments.out = arguments.out.resolve()
    clear(arguments.out, set(measured.values()))
    results = {corner: read_csv(path) for corner, path in measured.items()}
    _, left, report = shifted_views(arguments, views, results)
    faults = predicted_faults(results, left, arguments)
    lines = summary_lines("MEASURED VIEWS", results) + left_lines(arguments, results, left)
    lines += verdict(faults, "no port left optimistic on both sides")
    return finish(arguments, "tile_views.txt", lines, faults, report)


def run_write(arguments):
    prepare(arguments)
    flat = {}
    raw = measure(arguments, arguments.views, "raw", flat)
    written, left, report = shifted_views(arguments, arguments.views, raw)
    final = measure(arguments, written, "safe", flat)

    # Shifted views measured
    faults = predicted_faults(raw, left, arguments)
    for corner, rows in final.items():
        for row in rows:
            expected = left[corner].get((row["port"], row["edge"]), 0.0) if row["direction"] == "output" else 0.0
            if row["early"] > TOLERANCE:
                faults.append(f"{corner} {row['port']} {row['edge']}: still {row['early']:.2f} ps optimistic "
                              "for hold")
            if row["late"] > max(expected, 0.0) + TOLERANCE:
                faults.append(f"{corner} {row['port']} {row['edge']}: {row['late']:.2f} ps optimistic for setup, "
                              f"{expected:.2f} ps expected")

    lines = summary_lines("RAW VIEWS", raw) + [""] + summary_lines("SHIFTED VIEWS", final)
    lines += left_lines(arguments, raw, left) + context_lines(arguments) + left_out_lines(arguments)
    lines += verdict(faults, "no port optimistic for hold, and setup optimistic only where no table is safe "
                             "on both sides, by the figures above")
    return finish(arguments, "tile_views.txt", lines, faults, report)


def main():
    timing = argparse.ArgumentParser(add_help=False)
    timing.add_argument("--netlist", type=Path, help="routed netlist of the tile")
    timing.add_argument("--spef", type=corner_file, action="append", metavar="CORNER=FILE",
                        help="the tile's SPEF at a corner")
    timing.add_argument("--sdc", type=Path, default=ROOT / "constraints/mxu_tile.func.sdc")
    timing.add_argument("--sta", default="sta")
    timing.add_argument("--jobs", type=int, default=2, help="sta sessions side by side, at most 3")
    timing.add_argument("--timeout", type=int, default=1800, help="limit for each sta session in seconds")
    timing.add_argument("--clock-slew", type=float, action="append",
                        help="clock slew at the clk pin for flat timing (ps); repeat to cover a range (default 0)")
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--view", type=corner_file, action="append", metavar="CORNER=FILE",
                        help="the tile's Liberty view at a corner")
    common.add_argument("--early-derate", type=float, default=0.95, help="the consumer's early cell derate")
    common.add_argument("--late-derate", type=float, default=1.05, help="the consumer's late cell derate")
    common.add_argument("--out", type=Path, required=True, help="folder for the reports, CSVs and logs")
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("measure", parents=[timing, common], help="each port's excess, one CSV per corner")
    check = commands.add_parser("check", parents=[timing, common], help="fail on a port optimistic beyond the limit")
    check.add_argument("--measured", type=corner_file, action="append", metavar="CORNER=CSV",
                       help="check a CSV of an earlier measurement instead of timing the views")
    check.add_argument("--limit", type=float, default=0.0, help="largest excess allowed (ps, at 0.1 ps)")
    check.add_argument("--late-limit", type=float, help="largest late (setup) excess allowed; --limit if not given")
    shift = commands.add_parser("shift", parents=[common], help="shift the views by measured CSVs, without sta")
    shift.add_argument("--measured", type=corner_file, action="append", metavar="CORNER=CSV", required=True)
    shift.add_argument("--views-out", type=Path, required=True, help="folder for the shifted views")
    write = commands.add_parser("write", parents=[timing, common], help="measure, shift and measure again")
    write.add_argument("--views-out", type=Path, required=True, help="folder for the shifted views")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            return run_write(arguments)
        if arguments.command == "shift":
            return run_shift(arguments)
        return run_measure(arguments)
    except (ViewError, flat_timing.FlatError, OSError) as error:
        print(f"tile_views: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
