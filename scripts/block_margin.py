#!/usr/bin/env python3
"""Slack that the block's timing views give its port paths, against flat timing."""
import argparse
import csv
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/block_margin.tcl"
BLOCK = "bamberg_mxu"
CONTEXT = "bamberg_mxu_context"
INSTANCE = "u_block"
TILE_COUNT = 16
SPEF_MISMATCH = flat_timing.SPEF_MISMATCH

# CHECKS
CORNERS = {"SS": ("max", "min"), "TT": ("max", "min"), "FF": ("max", "min")}
CHECKS = [(f"{name} {corner}", corner, side) for name, side in (("setup", "max"), ("hold", "min"))
          for corner in CORNERS]
PESSIMISM_NOTED = 30.0

# Scan chains carry data in shift mode only, so their ports are summed up apart from the functional ones.
SCAN_BUSES = ("scan_in", "scan_out", "scan_en")
RESETS = ("rst_n", "ring_rst_n")


class BlockError(Exception):
    pass


def block_ports(netlist):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{BLOCK}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise BlockError(f"module {BLOCK} not found in {netlist}")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                   match.group(2), re.M):
        if direction == "inout":
            raise BlockError(f"{BLOCK} has inout ports, which the context does not take")
        for name in (name.strip() for name in names.split(",")):
            if msb == "":
                ports.append((name, direction, name, None))
                continue
            step = 1 if int(lsb) <= int(msb) else -1
            for index in range(int(lsb), int(msb) + step, step):
                ports.append((f"{name}[{index}]", direction, name, index))
    if not ports:
        raise BlockError(f"no ports found for {BLOCK} in {netlist}")
    return ports


def run_session(arguments, settings, log, timeout):
    environment = dict(os.environ)
    # The constraints change with TILE_VIEWS and TOP_VIEWS, which only the builds of the views set, so
    # values left in the shell are dropped.
    environment.pop("TILE_VIEWS", None)
    environment.pop("TOP_VIEWS", None)
    environment.update(settings)
    command = [arguments.sta, "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit", str(SCRIPT)]
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n" + "".join(
        f"{name}={value}\n" for name, value in settings.items()))
    with log.open("w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   cwd=arguments.out, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            raise BlockError(f"{log.name}: sta did not finish in {timeout} s")
    if code != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
        raise BlockError(f"{log.name}: sta exited with {code}: {' '.join(errors[:3])}")


def records(log, mode, watched):
    found = []
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        if SPEF_MISMATCH.match(line) or (line.startswith("Warning") and ".spef line" in line):
            raise BlockError(f"{log.name}: SPEF does not match the netlists: {line}")
        if line.startswith("Warning") and any(name in line for name in watched):
            raise BlockError(f"{log.name}: {line}")
        if not line.startswith("BLOCK\t"):
            continue
        fields = line.split("\t")[1:]
        if fields[0] == "mode":
            if fields[1:] != [mode]:
                raise BlockError(f"{log.name}: session ran in mode {fields[1:]}, expected {mode}")
        elif fields[0] == "end":
            ended = True
        else:
            found.append(fields)
    if not ended:
        raise BlockError(f"{log.name}: sta stopped before the end of the script")
    return found


def read_context(log, sdc):
    facts = {"clocks": {}, "uncertainty": [], "derates": [], "cases": {}, "loads": {}, "delays": {},
             "drivers": {}, "skipped": {}, "sourced": [], "cells": {}}
    for fields in records(log, "context", [sdc.name]):
        try:
            kind = fields[0]
            if kind == "clock":
                facts["clocks"][fields[1]] = (float(fields[2]), fields[3])
            elif kind == "uncertainty":
                facts["uncertainty"].append((fields[1], float(fields[2]), fields[3].split()))
            elif kind == "derate":
                facts["derates"].append((fields[1].split(), float(fields[2]), fields[3].split()))
            elif kind == "case":
                facts["cases"][fields[1]] = fields[2]
            elif kind == "load":
                facts["loads"][fields[1]] = float(fields[2])
            elif kind == "delay":
                facts["delays"][fields[1]] = fields[2].split()
            elif kind == "driver":
                facts["drivers"][fields[1]] = (fields[2], fields[3])
            elif kind == "skipped":
                facts["skipped"][fields[1]] = int(fields[2])
            elif kind == "sourced":
                facts["sourced"].append(fields[1])
            elif kind == "cell":
                facts["cells"][(fields[1], fields[2])] = fields[3:]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise BlockError(f"{log.name}: line of sta output not understood: {fields!r}")
    if not facts["clocks"]:
        raise BlockError(f"{sdc} creates no clock")
    return facts


def name_of(port):
    return re.sub(r"\W", "_", port.replace("]", ""))


def span(ports):
    # Runs of bits as ranges
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[port] = None
    parts = []
    for bus, indices in buses.items():
        if indices is None:
            parts.append(bus)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts += [f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]" for low, high in reversed(runs)]
    return ", ".join(parts)


def choose_ports(ports, facts):
    # Ports timed, with their clocks
    sources = {port for _, port in facts["clocks"].values()}
    table = []
    problems = []
    for port, direction, _, _ in ports:
        if port in sources or port in facts["cases"]:
            continue
        clocks = facts["delays"].get(port, [])
        if len(clocks) != 1:
            problems.append(f"{port} has {len(clocks)} clocks in the SDC's port delays, the context takes one")
        elif clocks[0] not in facts["clocks"]:
            problems.append(f"{port} is timed against {clocks[0]}, which the SDC does not create on a port")
        elif direction == "input" and port not in facts["drivers"]:
            problems.append(f"input {port} has no driving cell in the SDC")
        elif direction == "output" and port not in facts["loads"]:
            problems.append(f"output {port} has no load in the SDC")
        else:
            prefix = "launch" if direction == "input" else "capture"
            table.append((port, direction, clocks[0], f"{prefix}_{name_of(port)}"))
    if problems:
        raise BlockError("\n  ".join(problems))


    # Ports left out
    left_out = [(span(sorted(sources)), "clock ports; ideal, without the SDC's driving cell, as for the views")]
    for value in sorted(set(facts["cases"].values())):
        held = [port for port, case in facts["cases"].items() if case == value]
        left_out.append((span(held), f"held at {value} by the SDC's case analysis"))
    for file in facts["sourced"]:
        left_out.append((file, "sourced by the SDC for its port budgets, which the context replaces"))
    return table, left_out


def buses(ports, facts):
    # Ports and wires of the context
    widths = {}
    for port, direction, bus, index in ports:
        widths.setdefault(bus, [direction, []])[1].append(index)
    sources = {port for _, port in facts["clocks"].values()}
    held = {bus for port, _, bus, _ in ports if port in facts["cases"] or port in sources}
    outside = [bus for bus, (direction, _) in widths.items() if direction == "output" or bus in held]
    return widths, outside


def write_wrapper(path, ports, table, facts, register):
    register_clock, register_data, register_output = facts["cells"][("register", register)]
    widths, outside = buses(ports, facts)
    # Ports, block, registers and drivers
    lines = [f"// Context of {BLOCK}, written by block_margin.py", f"module {CONTEXT} ({', '.join(outside)});"]
    for bus, (direction, indices) in widths.items():
        vector = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
        lines.append(f"  {direction if bus in outside else 'wire'} {vector}{bus};")
    lines.append(f"  {BLOCK} {INSTANCE} ({', '.join(f'.{bus}({bus})' for bus in widths)});")
    for port, direction, clock, instance in table:
        clock_port = facts["clocks"][clock][1]
        if direction == "input":
            cell, _ = facts["drivers"][port]
            driver_input, driver_output = facts["cells"][("driver", cell)]
            lines.append(f"  {register} {instance} (.{register_clock}({clock_port}), "
                         f".{register_output}({instance}_q));")
            lines.append(f"  {cell} drive_{name_of(port)} (.{driver_input}({instance}_q), "
                         f".{driver_output}({port}));")
        else:
            lines.append(f"  {register} {instance} (.{register_clock}({clock_port}), .{register_data}({port}));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_constraints(path, sdc, table, facts):
    lines = [f"# Context of {BLOCK}, written by block_margin.py from {sdc}", "", "# CLOCKS"]
    for clock, (period, port) in facts["clocks"].items():
        lines.append(f"create_clock -name {clock} -period {period:g} [get_ports {{{port}}}]")
    for side, value, clocks in facts["uncertainty"]:
        lines.append(f"set_clock_uncertainty -{side} {value:g} [get_clocks {{{' '.join(clocks)}}}]")
    lines.append("set_propagated_clock [all_clocks]")
    if len(facts["clocks"]) > 1:
        lines += ["# The block's clocks are asynchronous, and the chip declares them so.",
                  "set_clock_groups -asynchronous " + " ".join(f"-group {clock}" for clock in facts["clocks"])]

    lines += ["", "# DERATES"]
    for flags, value, patterns in facts["derates"]:
        if not patterns:
            lines.append(f"set_timing_derate {' '.join(flags)} {value:g}")
            continue
        # An empty list of cells would make the derate global.
        lines.append(f"set cells [get_lib_cells -quiet {{{' '.join(patterns)}}}]")
        lines.append(f"if {{[llength $cells]}} {{ set_timing_derate {' '.join(flags)} {value:g} $cells }}")

    if facts["cases"]:
        lines += ["", "# CASE ANALYSIS"]
        for port, value in facts["cases"].items():
            lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")

    lines += ["", "# LOADS"]
    for value in sorted(set(facts["loads"].values())):
        loaded = [port for port, _, _, _ in table if facts["loads"].get(port) == value]
        if loaded:
            lines.append(f"set_load {value:g} [get_ports {{{' '.join(loaded)}}}]")
    path.write_text("\n".join(lines) + "\n")


def write_parasitics(path, ports, table, facts, register):
    # Each net of the context gets a star of 1 ohm branches from its driver and no capacitance. OpenSTA
    # reaches the network of a block's port net only through the network of the net outside, so without
    # these the block's port nets would go unannotated in flat timing.
    register_clock, register_data, register_output = facts["cells"][("register", register)]
    widths, outside = buses(ports, facts)
    # Nets and their ends
    nets = {}
    for bus, (direction, indices) in widths.items():
        for index in indices:
            port = bus if index is None else f"{bus}[{index}]"
            if direction == "output":
                nets[port] = [f"*I {INSTANCE}:{port} O", f"*P {port} O"]
            elif bus in outside:
                nets[port] = [f"*P {port} I", f"*I {INSTANCE}:{port} I"]
    for port, direction, clock, instance in table:
        if direction == "input":
            cell, _ = facts["drivers"][port]
            driver_input, driver_output = facts["cells"][("driver", cell)]
            nets[f"{instance}_q"] = [f"*I {instance}:{register_output} O",
                                     f"*I drive_{name_of(port)}:{driver_input} I"]
            nets[port] = [f"*I drive_{name_of(port)}:{driver_output} O", f"*I {INSTANCE}:{port} I"]
        else:
            nets[port].append(f"*I {instance}:{register_data} I")
        nets[facts["clocks"][clock][1]].append(f"*I {instance}:{register_clock} I")


    # Networks
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{CONTEXT}"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "block_margin.py"', '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", ""]
    for net, ends in nets.items():
        driver, *loads = [end.split()[1] for end in ends]
        lines += [f"*D_NET {net} 0", "*CONN", *ends, "*RES"]
        lines += [f"{number} {driver} {load} 1" for number, load in enumerate(loads, 1)]
        lines += ["*END", ""]
    path.write_text("\n".join(lines))


def read_paths(log, mode, corner, table, watched):
    paths = {}
    tiles = None
    annotation = None
    ports = {port for port, *_ in table}
    for fields in records(log, mode, watched):
        try:
            kind = fields[0]
            if kind == "tiles":
                tiles = int(fields[1])
            elif kind == "annotation":
                annotation = (int(fields[1]), int(fields[2]), int(fields[3]), fields[4])
            elif kind == "path":
                port, side = fields[1:3]
                if port not in ports or side not in CORNERS[corner]:
                    raise ValueError
                if fields[3:] == ["none"]:
                    paths[(port, side)] = None
                elif len(fields) == 7:
                    paths[(port, side)] = (float(fields[3]), fields[4], fields[5], fields[6])
                else:
                    raise ValueError
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise BlockError(f"{log.name}: line of sta output not understood: {fields!r}")
    expected = TILE_COUNT if mode == "flat" else 0
    if tiles != expected:
        raise BlockError(f"{log.name}: {tiles} mxu_tile instances in the block, expected {expected}")
    if annotation is None:
        raise BlockError(f"{log.name}: parasitic annotation not reported")
    floating, loaded, partial, names = annotation
    if loaded or partial:
        raise BlockError(f"{log.name}: {loaded} loaded drivers without parasitics and {partial} partly "
                         f"annotated ({names})")
    missing = [f"{port} {side}" for port in ports for side in CORNERS[corner] if (port, side) not in paths]
    if missing:
        raise BlockError(f"{log.name}: no figure for {len(missing)} port paths, first {missing[0]}")
    return paths


def compare(table, results):
    rows = {}
    problems = []
    for port, direction, clock, _ in table:
        rows[port] = {"port": port, "direction": direction, "clock": clock,
                      "group": "scan" if port.split("[")[0] in SCAN_BUSES else "data"}
    for check, corner, side in CHECKS:
        for port, *_ in table:
            view = results[("view", corner)][(port, side)]
            flat = results[("flat", corner)][(port, side)]
            if (view is None) != (flat is None):
                have, lack = ("the view", "flat") if flat is None else ("flat", "the view")
                problems.append(f"{port}: {check} path with {have}, none {lack}")
            rows[port][check] = (view, flat)
    return rows, problems


def excess_of(rows, ports, check):
    return sorted(((rows[port][check][0][0] - rows[port][check][1][0], port) for port in ports
                   if rows[port][check][1] is not None), reverse=True)


def shown(path):
    # Files named from the checkout, the build folder or the kit, so that a report reads the same from any build
    path = Path(os.path.abspath(path))
    for base in (ROOT, ROOT / "build"):
        if path.is_relative_to(base):
            return str(path.relative_to(ROOT))
    parts = path.parts
    if "platforms" in parts:
        return str(Path(*parts[parts.index("platforms"):]))
    return path.name


def view_files(arguments, corner):
    late, early = arguments.views[corner]
    return shown(late) if late == early else f"{shown(late)} (late), {shown(early)} (early)"


def write_report(arguments, table, rows, left_out, unused, facts, sdc, faults):
    # Inputs read
    lines = [f"Written by scripts/block_margin.py, {arguments.mode} mode", ""]
    for corner in CORNERS:
        lines.append(f"view {corner}       {view_files(arguments, corner)}")
    lines += [f"top netlist   {shown(arguments.top_netlist)}",
              f"top SPEF      " + ", ".join(f"{shown(getattr(arguments, f'top_spef_{corner.lower()}'))} ({corner})"
                                            for corner in CORNERS),
              f"tile netlist  {shown(arguments.tile_netlist)}, in each of {TILE_COUNT} instances",
              f"tile SPEF     " + ", ".join(f"{shown(getattr(arguments, f'tile_spef_{corner.lower()}'))} ({corner})"
                                            for corner in CORNERS),
              f"constraints   {shown(arguments.sdc)}",
              f"context       {CONTEXT}.v, {sdc.name} and the SPEF of its nets, in the report's folder",
              "",
              "excess = slack with the view - slack flat (ps). A positive excess is slack that the view shows and",
              "flat timing does not; a negative one is pessimism.",
              "",
              "PORT PATHS",
              "",
              f"{'check':<10}{'ports':<14}{'timed':>6}{'excess':>8}{'median':>8}{'flat':>9}{'view':>9}  worst port"]
    groups = [("inputs", "data", "input"), ("outputs", "data", "output"),
              ("scan inputs", "scan", "input"), ("scan outputs", "scan", "output")]
    # Port paths
    worst = {}
    for check, _, _ in CHECKS:
        label = check
        for title, kind, direction in groups:
            members = [port for port, *_ in table if port not in unused
                       and rows[port]["group"] == kind and rows[port]["direction"] == direction]
            excess = excess_of(rows, members, check)
            if not excess:
                continue
            value, port = excess[0]
            view, flat = rows[port][check]
            median = statistics.median(figure for figure, _ in excess)
            lines.append(f"{label:<10}{title:<14}{len(excess):>6}{value:>8.1f}{median:>8.1f}{flat[0]:>9.1f}"
                         f"{view[0]:>9.1f}  {port}")
            label = ""
            if value > worst.get((kind, check), (-math.inf,))[0]:
                worst[(kind, check)] = (value, port, flat)

    # Summary of each check
    lines += ["", "EXCESS AND PESSIMISM", "",
              "Worst excess (most optimistic port), worst and median pessimism of each check over every timed port",
              "(ps, at 0.1 ps). The limit on the excess is " + (f"{arguments.limit:.1f} ps." if not arguments.measure
                                                                 else "not applied: figures for calibration only."),
              "",
              f"{'check':<10}{'ports':>6}{'excess':>9}{'worst pessimism':>17}{'median pessimism':>18}  worst port"]
    timed = [port for port, *_ in table if port not in unused]
    noted = []
    for check, _, _ in CHECKS:
        excess = excess_of(rows, timed, check)
        if not excess:
            lines.append(f"{check:<10}{0:>6}  no port timed")
            continue
        pessimism = sorted((-value, port) for value, port in excess)
        lines.append(f"{check:<10}{len(excess):>6}{excess[0][0]:>9.1f}{pessimism[-1][0]:>17.1f}"
                     f"{statistics.median(value for value, _ in pessimism):>18.1f}  {excess[0][1]}")
        noted += [(check, port, value) for value, port in pessimism if value > PESSIMISM_NOTED]

    # Worst paths
    lines += ["", "WORST FLAT PATHS", ""]
    for check, _, _ in CHECKS:
        for kind in ("data", "scan"):
            if (kind, check) in worst:
                value, port, (slack, role, start, end) = worst[(kind, check)]
                lines.append(f"{check:<10}{port:<16}{value:>7.1f}  {start} -> {end} ({role})")

    # Pessimism beyond the aim
    lines += ["", f"PORTS MORE THAN {PESSIMISM_NOTED:.0f} PS PESSIMISTIC", ""]
    if not noted:
        lines.append("none")
    for check, port, value in noted:
        view, flat = rows[port][check]
        lines.append(f"{check:<10}{port:<16}{value:>7.1f}  flat {flat[2]} -> {flat[3]} ({flat[1]}), "
                     f"view {view[2]} -> {view[3]}")

    # Resets and scan
    lines += ["", "RESETS AND SCAN", ""]
    for port in RESETS:
        if port in rows and port not in unused:
            roles = sorted({rows[port][check][1][1] for check, _, _ in CHECKS if rows[port][check][1]})
            lines.append(f"{port}: timed as data; its flat paths end in {' and '.join(roles)} checks")
    for port, clock in arguments.timed:
        lines.append(f"{port}: timed as data on {clock}, without the SDC's case analysis, as the view was written")
    others = sorted({rows[port][check][1][1] for port in timed for check, _, _ in CHECKS if rows[port][check][1]}
                    - {"setup", "hold"})
    if others:
        lines.append(f"Some flat paths end in {', '.join(others)} checks; see the roles in block_margin.csv.")

    # Left out
    lines += ["", "LEFT OUT", ""]
    for ports, reason in left_out:
        lines.append(f"{ports}: {reason}")
    if unused:
        lines.append(f"{span(unused)}: no path with the view or flat; nothing in the block reads them")
    skipped = ", ".join(f"{command} ({count})" for command, count in facts["skipped"].items())
    if skipped:
        lines.append(f"{skipped}: on the block's inner paths, not applied to the context")

    # Context
    lines += ["", "CONTEXT", "",
              f"Each input is driven by a {arguments.register} on the port's clock through the SDC's driving cell, and",
              f"each output is captured by a {arguments.register} on its clock and carries the SDC's load. Clocks,",
              "uncertainty, derates and case analysis are the SDC's, with the clocks asynchronous. The context's",
              "registers take the clock straight from the port while the block's sit behind its tree, so hold into",
              "the block reads negative both ways and only the excess counts. Per-port figures: block_margin.csv."]

    # Verdict
    lines += ["", "RESULT", ""]
    if arguments.measure:
        lines.append("MEASURED (no limit applied)")
    elif faults:
        lines += [f"FAIL: {fault}" for fault in faults[:20]]
        if len(faults) > 20:
            lines.append(f"FAIL: and {len(faults) - 20} more port paths, listed in block_margin.csv")
    else:
        lines.append(f"PASS: no port reads more than {arguments.limit:.1f} ps more slack with the views than flat")
    (arguments.out / "block_margin.txt").write_text("\n".join(lines) + "\n")

    # Per-port figures
    with (arguments.out / "block_margin.csv").open("w", newline="") as handle:
        names = ["port", "direction", "clock", "group"]
        for check, _, _ in CHECKS:
            stem = check.replace(" ", "_").lower()
            names += [f"{stem}_flat_ps", f"{stem}_view_ps", f"{stem}_excess_ps", f"{stem}_check", f"{stem}_flat_end"]
        writer = csv.writer(handle)
        writer.writerow(names)
        for port, *_ in table:
            row = rows[port]
            values = [port, row["direction"], row["clock"], row["group"]]
            for check, _, _ in CHECKS:
                view, flat = row[check]
                if view is None or flat is None:
                    values += ["", "", "", "", ""]
                else:
                    values += [f"{flat[0]:.2f}", f"{view[0]:.2f}", f"{view[0] - flat[0]:.2f}", flat[1], flat[3]]
            writer.writerow(values)

    # Derates and clock ports of the context, which the views' generator reads
    with (arguments.out / "block_margin_context.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "name", "value"])
        for flags, value, patterns in facts["derates"]:
            if not patterns:
                writer.writerow(["derate", " ".join(sorted(flags)), f"{value:g}"])
        for clock, (_, port) in facts["clocks"].items():
            writer.writerow(["clock", clock, port])
    return lines


def faults_of(rows, table, unused, limit):
    faults = []
    for check, _, _ in CHECKS:
        for port, *_ in table:
            if port in unused or rows[port][check][1] is None:
                continue
            excess = rows[port][check][0][0] - rows[port][check][1][0]
            if round(excess, 1) > limit:
                faults.append(f"{check} {port} reads {excess:.1f} ps more slack with the view than flat")
    return faults


def view_pair(text):
    # CORNER=FILE for one view read both ways, CORNER=LATE,EARLY for a pair read with -max and -min
    corner, _, files = text.partition("=")
    names = files.split(",")
    if corner not in CORNERS or len(names) not in (1, 2) or not all(names):
        raise argparse.ArgumentTypeError(f"expected CORNER=FILE or CORNER=LATE,EARLY with CORNER in "
                                         f"{' '.join(CORNERS)}, got {text}")
    return corner, Path(names[0]), Path(names[-1])


def timed_port(text):
    port, _, clock = text.partition("=")
    if not port or not clock:
        raise argparse.ArgumentTypeError(f"expected PORT=CLOCK, got {text}")
    return port, clock


def release_cases(facts, timed):
    # A port timed as data, which the SDC holds by case analysis, takes the given clock for its launch register
    for port, clock in timed:
        if port not in facts["cases"]:
            raise BlockError(f"{port} is not held by the SDC's case analysis, so --timed does not apply")
        if clock not in facts["clocks"]:
            raise BlockError(f"--timed {port}={clock}: the SDC creates no clock {clock}")
        del facts["cases"][port]
        facts["delays"][port] = [clock]


def reused_flat(arguments, corner, settings, log):
    # Flat sessions depend on the context and the routed design only, so a run on other views can take them
    # from an earlier run with byte-equal context files and the same settings.
    earlier = arguments.flat_from / log.name
    command = earlier.with_suffix(".cmd")
    if not earlier.is_file() or not command.is_file():
        raise BlockError(f"--flat-from: {earlier} or its .cmd not found")
    for name in (f"{CONTEXT}.v", f"{CONTEXT}.sdc", f"{CONTEXT}.spef", "ports.tsv"):
        if (arguments.flat_from / name).read_bytes() != (arguments.out / name).read_bytes():
            raise BlockError(f"--flat-from: {name} differs from the earlier run's, so its flat sessions do not apply")
    expected = "".join(f"{name}={str(value).replace(str(arguments.out), str(arguments.flat_from))}\n"
                       for name, value in settings.items())
    if command.read_text().split("\n", 1)[1] != expected:
        raise BlockError(f"--flat-from: the settings of {command.name} differ from this run's")
    shutil.copy(earlier, log)
    shutil.copy(command, log.with_suffix(".cmd"))


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/asap7"
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("top-netlist", "tile-netlist"):
        parser.add_argument(f"--{name}", type=Path, required=True)
    for level in ("top", "tile"):
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner.lower()}", type=Path, required=True)
    parser.add_argument("--view", type=view_pair, action="append", required=True,
                        help="CORNER=FILE, or CORNER=LATE,EARLY for views read with -max and -min; one per corner")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/bamberg_mxu.func.sdc")
    parser.add_argument("--mode", default="func", help="name of the SDC's mode, for the report")
    parser.add_argument("--timed", type=timed_port, action="append", default=[],
                        help="PORT=CLOCK: time a port that the SDC holds by case analysis as data on CLOCK")
    parser.add_argument("--limit", type=float, default=0.0, help="largest excess allowed (ps, at 0.1 ps)")
    parser.add_argument("--measure", action="store_true", help="report the figures without a limit")
    parser.add_argument("--flat-from", type=Path, help="folder of an earlier run whose flat sessions apply")
    parser.add_argument("--macro-lib", type=Path, action="append",
                        help="Liberty of a macro, read at every corner (default: fakeram_256x64)")
    parser.add_argument("--register", default="DFFHQNx1_ASAP7_75t_R", help="kit register of the context")
    parser.add_argument("--out", type=Path, required=True, help="folder for the report, the CSV and the logs")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="limit for each sta session in seconds")
    arguments = parser.parse_args()
    if not arguments.macro_lib:
        arguments.macro_lib = [platform / "lib/NLDM/fakeram_256x64.lib"]
    started = time.monotonic()

    try:
        # Inputs
        arguments.views = {}
        for corner, late, early in arguments.view:
            if corner in arguments.views:
                raise BlockError(f"two views given for {corner}")
            arguments.views[corner] = (late.absolute(), early.absolute())
        missing = [corner for corner in CORNERS if corner not in arguments.views]
        if missing:
            raise BlockError(f"no view given for {' '.join(missing)}")
        for late, early in arguments.views.values():
            flat_timing.require_file(late, "view")
            flat_timing.require_file(early, "view")
        names = ["top_netlist", "tile_netlist", "sdc"] + [f"{level}_spef_{corner.lower()}" for level in ("top", "tile")
                                                          for corner in CORNERS]
        for name in names:
            setattr(arguments, name, getattr(arguments, name).absolute())
            flat_timing.require_file(getattr(arguments, name), name.replace("_", " "))
        for path in arguments.macro_lib:
            flat_timing.require_file(path, "macro Liberty")
        if shutil.which(arguments.sta) is None:
            raise BlockError(f"{arguments.sta} not found")
        arguments.out = arguments.out.absolute()
        arguments.out.mkdir(parents=True, exist_ok=True)
        if arguments.flat_from:
            arguments.flat_from = arguments.flat_from.absolute()
        for stale in ("block_margin.txt", "block_margin.csv", "block_margin_context.csv"):
            (arguments.out / stale).unlink(missing_ok=True)

        # SDC and ports
        flavours = flat_timing.netlist_flavours([arguments.top_netlist, arguments.tile_netlist])
        libraries = {corner: flat_timing.kit_libraries(platform, corner, flavours) for corner in CORNERS}
        ports = block_ports(arguments.top_netlist)

        port_list = arguments.out / "block_ports.txt"
        port_list.write_text("".join(f"{{{port}}} {direction}\n" for port, direction, _, _ in ports))
        log = arguments.out / "sta_context.log"
        run_session(arguments, {"BLOCK_MODE": "context", "BLOCK_SDC": str(arguments.sdc),
                                "BLOCK_PORT_LIST": str(port_list), "BLOCK_REGISTER": arguments.register,
                                "BLOCK_LIBERTY": " ".join(libraries["SS"])}, log, arguments.timeout)
        facts = read_context(log, arguments.sdc)
        release_cases(facts, arguments.timed)

        # Context
        table, left_out = choose_ports(ports, facts)
        wrapper = arguments.out / f"{CONTEXT}.v"
        sdc = arguments.out / f"{CONTEXT}.sdc"
        spef = arguments.out / f"{CONTEXT}.spef"
        port_table = arguments.out / "ports.tsv"
        write_wrapper(wrapper, ports, table, facts, arguments.register)
        write_constraints(sdc, arguments.sdc, table, facts)
        write_parasitics(spef, ports, table, facts, arguments.register)
        port_table.write_text("".join("\t".join(row) + "\n" for row in table))
        register_clock, register_data, _ = facts["cells"][("register", arguments.register)]

        # Timing sessions
        sessions = []
        for mode in ("flat", "view"):
            for corner in CORNERS:
                settings = {
                    "BLOCK_MODE": mode,
                    "BLOCK_SIDES": " ".join(CORNERS[corner]),
                    "BLOCK_LIBERTY": " ".join(libraries[corner]),
                    "BLOCK_MACRO_LIBERTY": " ".join(str(path) for path in arguments.macro_lib),
                    "BLOCK_CONTEXT": str(wrapper),
                    "BLOCK_CONTEXT_NAME": CONTEXT,
                    "BLOCK_CONTEXT_SDC": str(sdc),
                    "BLOCK_CONTEXT_SPEF": str(spef),
                    "BLOCK_INSTANCE": INSTANCE,
                    "BLOCK_PORT_TABLE": str(port_table),
                    "BLOCK_REGISTER_CLOCK": register_clock,
                    "BLOCK_REGISTER_DATA": register_data,
                }
                if mode == "flat":
                    settings.update({
                        "BLOCK_TOP_NETLIST": str(arguments.top_netlist),
                        "BLOCK_TILE_NETLIST": str(arguments.tile_netlist),
                        "BLOCK_TOP_SPEF": str(getattr(arguments, f"top_spef_{corner.lower()}")),
                        "BLOCK_TILE_SPEF": str(getattr(arguments, f"tile_spef_{corner.lower()}")),
                    })
                else:
                    late, early = arguments.views[corner]
                    settings.update({"BLOCK_VIEW_LATE": str(late), "BLOCK_VIEW_EARLY": str(early)})
                sessions.append((mode, corner, settings, arguments.out / f"sta_{mode}_{corner}.log"))

        def run(session):
            mode, corner, settings, log = session
            if mode == "flat" and arguments.flat_from:
                reused_flat(arguments, corner, settings, log)
            else:
                print(f"block_margin: timing {mode} at {corner}", flush=True)
                run_session(arguments, settings, log, arguments.timeout)
            return read_paths(log, mode, corner, table, [sdc.name, wrapper.name])

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            found = list(pool.map(run, sessions))
        results = {(mode, corner): paths for (mode, corner, _, _), paths in zip(sessions, found)}

        # Comparison
        rows, problems = compare(table, results)
        if problems:
            raise BlockError(f"{len(problems)} port paths found one way only:\n  " + "\n  ".join(problems[:20]))
        unused = [port for port, *_ in table if all(rows[port][check][0] is None for check, _, _ in CHECKS)]
        partial = [port for port, *_ in table if port not in unused
                   and any(rows[port][check][0] is None for check, _, _ in CHECKS)]
        if partial:
            raise BlockError(f"{len(partial)} ports lack a path in some checks only, first {partial[0]}")
    except (BlockError, flat_timing.FlatError, OSError) as error:
        print(f"block_margin: FAIL, {error}", file=sys.stderr)
        return 1

    faults = [] if arguments.measure else faults_of(rows, table, unused, arguments.limit)
    lines = write_report(arguments, table, rows, left_out, unused, facts, sdc, faults)
    print("\n".join(lines))
    print(f"block_margin: {time.monotonic() - started:.0f} s, report in {arguments.out / 'block_margin.txt'}")
    if faults:
        print(f"block_margin: FAIL, {len(faults)} port paths read optimistic with the views", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
