#!/usr/bin/env python3
"""Slack that the block's timing views give its port paths, against flat timing.

The chip times bamberg_mxu with the Liberty views that write_timing_model writes for it. Each view holds
one table for each arc, from the late path inside the block, and reads no derate on its check arcs, so it
can read more slack at the ports than the block has.
"""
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

# Checks of each corner
CORNERS = {"SS": ("max", "min"), "FF": ("min",)}
CHECKS = [("setup SS", "SS", "max"), ("hold SS", "SS", "min"), ("hold FF", "FF", "min")]
SESSIONS = [("view", "SS"), ("view", "FF"), ("flat", "SS"), ("flat", "FF")]

# Scan chains carry data in shift mode only, so their ports are summed up apart from the functional ones.
SCAN_BUSES = ("scan_in", "scan_out")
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


def write_report(arguments, table, rows, left_out, unused, facts, wrapper, sdc, elapsed):
    # Inputs read
    lines = [f"Written by scripts/block_margin.py from the views {arguments.view_ss.name} (SS) and "
             f"{arguments.view_ff.name} (FF), the netlists {arguments.top_netlist} and {arguments.tile_netlist}",
             "",
             f"view SS       {arguments.view_ss}",
             f"view FF       {arguments.view_ff}",
             f"top netlist   {arguments.top_netlist}",
             f"top SPEF      {arguments.top_spef_ss} (SS), {arguments.top_spef_ff} (FF)",
             f"tile netlist  {arguments.tile_netlist}, in each of {TILE_COUNT} instances",
             f"tile SPEF     {arguments.tile_spef_ss} (SS), {arguments.tile_spef_ff} (FF)",
             f"constraints   {arguments.sdc}",
             f"context       {wrapper.name}, {sdc.name} and the SPEF of its nets, in {arguments.out}",
             f"run time      {elapsed / 60:.1f} min",
             "",
             "excess = slack with the view - slack flat (ps); a positive excess is slack that the view shows and",
             "flat timing does not.",
             "",
             "PORT PATHS",
             "",
             f"{'check':<10}{'ports':<14}{'timed':>6}{'worst':>8}{'median':>8}{'flat':>9}{'view':>9}  worst port"]
    groups = [("inputs", "data", "input"), ("outputs", "data", "output"),
              ("scan inputs", "scan", "input"), ("scan outputs", "scan", "output")]
    # Port paths
    margins = {}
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
            if value > margins.get((kind, check), (-math.inf,))[0]:
                margins[(kind, check)] = (value, port, flat)

    # Margins
    lines += ["", "MARGIN TO ADD WITH THE VIEW", "",
              "The view reads up to this much more slack than flat timing. Time the block's port paths with the view",
              "and add it as setup or hold uncertainty on the paths into and out of the block (ps, rounded up):",
              "",
              f"{'check':<10}{'functional':>12}{'scan':>8}"]
    for check, _, _ in CHECKS:
        figures = [max(0, math.ceil(margins[(kind, check)][0])) if (kind, check) in margins else None
                   for kind in ("data", "scan")]
        lines.append(f"{check:<10}" + "".join(f"{'-' if figure is None else figure:>{width}}"
                                                for figure, width in zip(figures, (12, 8))))
    # Worst paths
    lines += ["", "WORST FLAT PATHS", ""]
    for check, _, _ in CHECKS:
        for kind in ("data", "scan"):
            if (kind, check) in margins:
                value, port, (slack, role, start, end) = margins[(kind, check)]
                lines.append(f"{check:<10}{port:<16}{value:>7.1f}  {start} -> {end} ({role})")

    # Resets and scan
    lines += ["", "RESETS AND SCAN", ""]
    for port in RESETS:
        if port in rows and port not in unused:
            roles = sorted({rows[port][check][1][1] for check, _, _ in CHECKS})
            lines.append(f"{port}: timed as data; its flat paths end in {' and '.join(roles)} checks")
    scan = [port for port, *_ in table if rows[port]["group"] == "scan"]
    if scan:
        lines += [f"{span(scan)}: timed with scan_en low, as the view was written. They carry data in",
                  "shift mode only, but their paths to and from the chains' end registers are the same there."]
    others = sorted({rows[port][check][1][1] for port, *_ in table if port not in unused for check, _, _ in CHECKS}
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
                if view is None:
                    values += ["", "", "", "", ""]
                else:
                    values += [f"{flat[0]:.2f}", f"{view[0]:.2f}", f"{view[0] - flat[0]:.2f}", flat[1], flat[3]]
            writer.writerow(values)
    return lines


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/asap7"
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("top-netlist", "top-spef-ss", "top-spef-ff", "tile-netlist", "tile-spef-ss", "tile-spef-ff",
                 "view-ss", "view-ff"):
        parser.add_argument(f"--{name}", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/bamberg_mxu.func.sdc")
    parser.add_argument("--macro-lib", type=Path, action="append",
                        help="Liberty of a macro, read at both corners (default: fakeram_256x64)")
    parser.add_argument("--register", default="DFFHQNx1_ASAP7_75t_R", help="kit register of the context")
    parser.add_argument("--out", type=Path, required=True, help="folder for the report, the CSV and the logs")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="limit for each sta session in seconds")
    arguments = parser.parse_args()
    if not arguments.macro_lib:
        arguments.macro_lib = [platform / "lib/NLDM/fakeram_256x64.lib"]
    started = time.monotonic()

    try:
        # Inputs
        for name in ("top_netlist", "top_spef_ss", "top_spef_ff", "tile_netlist", "tile_spef_ss",
                     "tile_spef_ff", "view_ss", "view_ff", "sdc"):
            setattr(arguments, name, getattr(arguments, name).resolve())
            flat_timing.require_file(getattr(arguments, name), name.replace("_", " "))
        for path in arguments.macro_lib:
            flat_timing.require_file(path, "macro Liberty")
        if shutil.which(arguments.sta) is None:
            raise BlockError(f"{arguments.sta} not found")
        arguments.out = arguments.out.resolve()
        arguments.out.mkdir(parents=True, exist_ok=True)
        for stale in ("block_margin.txt", "block_margin.csv"):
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

        # Timing, one session at a time
        results = {}
        for mode, corner in SESSIONS:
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
                settings["BLOCK_VIEW"] = str(getattr(arguments, f"view_{corner.lower()}"))
            log = arguments.out / f"sta_{mode}_{corner}.log"
            print(f"block_margin: timing {mode} at {corner}", flush=True)
            run_session(arguments, settings, log, arguments.timeout)
            results[(mode, corner)] = read_paths(log, mode, corner, table, [sdc.name, wrapper.name])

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

    lines = write_report(arguments, table, rows, left_out, unused, facts, wrapper, sdc, time.monotonic() - started)
    print("\n".join(lines))
    print(f"block_margin: report in {arguments.out / 'block_margin.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
