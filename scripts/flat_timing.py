#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
TILE_COUNT = 16
GROUPS = ("operand", "drain")
SCOPES = ("top", "tile", "all")
SPEF_MISMATCH = re.compile(r"^Warning \d+: .*\.spef line \d+, .* not found\.$")

# The slow corner gives setup and hold, the fast corner hold only, the typical corner clock arrival only.
CORNERS = {"SS": ("max", "min"), "TT": (), "FF": ("min",)}
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES_T", "TT": "TC_NLDM_LIB_FILES_T", "FF": "BC_NLDM_LIB_FILES_T"}

# Register scopes that must be found on each clock. The tile has no ring_clk port.
CLOCKS = {"clk": ("top", "tile", "all"), "ring_clk": ("top", "all")}
COLUMNS = [
    ("operand_setup_ns", "operand", "SS", "max"),
    ("drain_setup_ns", "drain", "SS", "max"),
    ("operand_hold_ss_ns", "operand", "SS", "min"),
    ("drain_hold_ss_ns", "drain", "SS", "min"),
    ("operand_hold_ff_ns", "operand", "FF", "min"),
    ("drain_hold_ff_ns", "drain", "FF", "min"),
]
OUTPUTS = ("flat_timing.txt", "flat_timing.csv", "instance_slack.txt", "instance_slack.csv", "clock_insertion.txt")


class FlatError(Exception):
    pass


def require_file(path, what):
    if not Path(path).is_file():
        raise FlatError(f"{what} {path} not found")


def kit_libraries(platform, corner, flavours):
    config = (platform / "config.mk").read_text()
    config = config.replace("\\\n", " ")
    name = CORNER_LISTS[corner]
    match = re.search(rf"^export\s+{name}\s*=(.*)$", config, re.M)
    if match is None:
        raise FlatError(f"{name} not found in {platform / 'config.mk'}")
    templates = match.group(1).split()
    files = []
    for flavour in flavours:
        for template in templates:
            path = template.replace("$(LIB_DIR)", str(platform / "lib/NLDM")).replace("PLACEHOLDER", flavour)
            require_file(path, "Liberty file")
            files.append(path)
    return files


def netlist_flavours(netlists):
    # The SDC's driving cell is an RVT buffer, so RVT is read even when no netlist uses it.
    found = {"R"}
    for netlist in netlists:
        found.update(re.findall(r"_ASAP7_75t_(R|L|SL|SRAM)\b", Path(netlist).read_text()))
    return sorted(found)


def run_corner(arguments, corner, libraries, instances, log):
    environment = dict(os.environ)
    # The constraints change with TILE_VIEWS, which only the build of the tile's views sets, so a value
    # left in the shell is dropped.
    environment.pop("TILE_VIEWS", None)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_SIDES": " ".join(CORNERS[corner]),
        "FLAT_INSTANCES": " ".join(instances),
        "FLAT_CLOCKS": " ".join(CLOCKS),
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_MACRO_LIBERTY": " ".join(str(path) for path in arguments.macro_lib),
        "FLAT_TOP_NETLIST": str(arguments.top_netlist),
        "FLAT_TILE_NETLIST": str(arguments.tile_netlist),
        "FLAT_TOP_SPEF": str(getattr(arguments, f"top_spef_{corner.lower()}")),
        "FLAT_TILE_SPEF": str(getattr(arguments, f"tile_spef_{corner.lower()}")),
        "FLAT_SDC": str(arguments.sdc),
    })
    command = [arguments.sta, "-no_splash", "-no_init", "-exit", str(SCRIPT)]
    (log.with_suffix(".cmd")).write_text(" ".join(command) + "\n")
    handle = log.open("w")
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                               cwd=arguments.out, start_new_session=True)
    return process, handle


def run_sessions(arguments, libraries, instances):
    waiting = list(CORNERS)
    running = {}
    finished = {}
    try:
        while waiting or running:
            while waiting and len(running) < arguments.jobs:
                corner = waiting.pop(0)
                log = arguments.out / f"sta_{corner}.log"
                process, handle = run_corner(arguments, corner, libraries[corner], instances, log)
                running[corner] = (log, process, handle, time.monotonic() + arguments.timeout)
            time.sleep(2)
            for corner, (log, process, handle, deadline) in list(running.items()):
                if process.poll() is not None:
                    handle.close()
                    finished[corner] = (log, process.returncode)
                    del running[corner]
                elif time.monotonic() > deadline:
                    raise FlatError(f"{corner}: sta did not finish in {arguments.timeout} s, see {log}")
    finally:
        for log, process, handle, deadline in running.values():
            os.killpg(process.pid, 9)
            process.wait()
            handle.close()
    return {corner: finished[corner] for corner in CORNERS}


def parse_session(corner, log, instances, sdc):
    figures = {"paths": {}, "worst": {}, "clock": {}, "annotation": None, "mismatches": [], "sdc": []}
    started = False
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        if SPEF_MISMATCH.match(line):
            figures["mismatches"].append(line)
            continue
        if line.startswith("Warning") and sdc.name in line:
            figures["sdc"].append(line)
            continue
        if not line.startswith("FLAT\t"):
            continue
        fields = line.split("\t")[1:]
        kind = fields[0]
        try:
            if kind == "corner":
                if fields[1] != corner:
                    raise ValueError
                started = True
            elif kind == "tiles":
                if int(fields[1]) != len(instances):
                    raise ValueError
            elif kind == "annotation":
                figures["annotation"] = (int(fields[1]), int(fields[2]), int(fields[3]), fields[4])
            elif kind == "path":
                instance, group, side = fields[1:4]
                if instance not in instances or group not in GROUPS or side not in CORNERS[corner]:
                    raise ValueError
                figures["paths"][(instance, group, side)] = path_fields(fields[4:])
            elif kind == "worst":
                if fields[1] not in CORNERS[corner]:
                    raise ValueError
                figures["worst"][fields[1]] = path_fields(fields[2:])
            elif kind == "clock":
                clock, scope = fields[1:3]
                if clock not in CLOCKS or scope not in SCOPES:
                    raise ValueError
                count = int(fields[3])
                values = [float(value) for value in fields[4:]]
                if len(values) != (4 if count else 0):
                    raise ValueError
                figures["clock"][(clock, scope)] = (count, values or None)
            elif kind == "end":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise FlatError(f"{corner}: line of sta output not understood: {line!r}")
    if not started or not ended:
        raise FlatError(f"{corner}: sta stopped before the end of the script, see {log}")
    return figures


def path_fields(fields):
    if fields == ["none"]:
        return None
    if len(fields) != 3:
        raise ValueError
    return (float(fields[0]), fields[1], fields[2])


def check_complete(corner, figures, instances):
    problems = []
    if figures["mismatches"]:
        problems.append(f"{corner}: {len(figures['mismatches'])} SPEF names not found in the netlists, "
                        f"first: {figures['mismatches'][0]}")
    if figures["sdc"]:
        problems.append(f"{corner}: {len(figures['sdc'])} warnings on the SDC, first: {figures['sdc'][0]}")
    if figures["annotation"] is None:
        problems.append(f"{corner}: parasitic annotation not reported")
    else:
        floating, loaded, partial, names = figures["annotation"]
        if loaded or partial:
            problems.append(f"{corner}: {loaded} loaded drivers without parasitics and {partial} partly "
                            f"annotated ({names})")
    for instance in instances:
        for group in GROUPS:
            for side in CORNERS[corner]:
                key = (instance, group, side)
                if key not in figures["paths"]:
                    problems.append(f"{corner}: no {side} figure for {instance} {group}")
                elif figures["paths"][key] is None:
                    problems.append(f"{corner}: {instance} has no {group} path ({side})")
    for side in CORNERS[corner]:
        if figures["worst"].get(side) is None:
            problems.append(f"{corner}: no worst {side} path")
    for clock, required in CLOCKS.items():
        for scope in SCOPES:
            registers = "registers" if scope == "all" else f"{scope} registers"
            if (clock, scope) not in figures["clock"]:
                problems.append(f"{corner}: no {clock} figures for {registers}")
            elif scope in required and figures["clock"][(clock, scope)][0] == 0:
                problems.append(f"{corner}: no {registers} on {clock}")
    return problems


# REPORT NAMES
# Reports name files relative to the checkout, the build folder or the kit's platform folder, never by the
# machine's folders. A build kept elsewhere (a release build) is recognised by its top folders.
BUILD_FOLDERS = ("signoff", "flat", "handoff", "views", "mxu_tile", "bamberg_mxu")


def shown(path):
    path = Path(path).absolute()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    if path.is_relative_to(ROOT):
        return str(path.relative_to(ROOT))
    if path.is_relative_to(platform):
        return f"{path.relative_to(platform)} (asap7 platform)"
    parts = path.parts
    for index, part in enumerate(parts):
        if part in BUILD_FOLDERS:
            return str(Path("build", *parts[index:]))
    return path.name


def mark(slack):
    return "MISS" if slack < 0 else ""


def spef_files(arguments, level):
    return ", ".join(f"{shown(getattr(arguments, level + '_spef_' + corner.lower()))} ({corner})" for corner in CORNERS)


def sources(arguments):
    return [
        f"top netlist      {shown(arguments.top_netlist)}",
        f"top SPEF         {spef_files(arguments, 'top')}",
        f"tile netlist     {shown(arguments.tile_netlist)}",
        f"tile SPEF        {spef_files(arguments, 'tile')}",
        f"constraints      {shown(arguments.sdc)}",
    ]


def generated(arguments):
    return (f"Generated by scripts/flat_timing.py from the netlists {shown(arguments.top_netlist)} (bamberg_mxu) and "
            f"{shown(arguments.tile_netlist)} (mxu_tile); do not edit.")


def figure(group, corner, side):
    return f"{group}_{'setup' if side == 'max' else 'hold'}_{corner.lower()}"


def clock_table(results, clock):
    lines = [f"{'corner':<8}{'registers':<10}{'count':>8}{'mean':>10}{'min':>10}{'max':>10}{'skew':>10}"]
    for corner in CORNERS:
        for scope in SCOPES:
            count, values = results[corner]["clock"][(clock, scope)]
            if count:
                mean, low, high, skew = values
                lines.append(f"{corner:<8}{scope:<10}{count:>8}{mean:>10.4f}{low:>10.4f}{high:>10.4f}{skew:>10.4f}")
            else:
                lines.append(f"{corner:<8}{scope:<10}{count:>8}" + f"{'-':>10}" * 4)
    return lines


def write_report(arguments, instances, results):
    misses = []
    lines = ["Flat timing of bamberg_mxu", ""]
    lines += sources(arguments)
    lines += [
        "",
        "TILE BOUNDARY SLACK (ns)",
        "",
        f"{'instance':<12}" + "".join(f"{name[:-3]:>22}" for name, *_ in COLUMNS),
    ]
    rows = []
    for instance in instances:
        row = {"instance": instance}
        text = f"{instance:<12}"
        for name, group, corner, side in COLUMNS:
            slack = results[corner]["paths"][(instance, group, side)][0]
            row[name] = f"{slack:.4f}"
            text += f"{slack:>17.4f} {mark(slack):>4}"
            if slack < 0:
                misses.append(f"{instance} {name[:-3]} {slack:.4f} ns")
        rows.append(row)
        lines.append(text)

    lines += ["", "WORST PATH OF EACH GROUP", ""]
    for instance in instances:
        for name, group, corner, side in COLUMNS:
            slack, start, end = results[corner]["paths"][(instance, group, side)]
            lines.append(f"{instance:<12}{name[:-3]:<20}{slack:>10.4f}  {start} -> {end}")

    lines += ["", "WHOLE DESIGN", ""]
    for corner, sides in CORNERS.items():
        for side in sides:
            slack, start, end = results[corner]["worst"][side]
            check = "setup" if side == "max" else "hold"
            lines.append(f"{check + ' ' + corner:<12}{slack:>10.4f} {mark(slack):>4}  {start} -> {end}")
            if slack < 0:
                misses.append(f"worst {check} {corner} {slack:.4f} ns")

    for clock in CLOCKS:
        lines += ["", f"CLOCK {clock} (ns)", ""] + clock_table(results, clock)
    lines += [
        "",
        "Arrival is the midpoint of the early and late arrival of the clock's rising edge at a register's",
        "clock pin, derates included, counted from the clock's port. SRAM clock pins are left out. The",
        "tile has no ring_clk. The port budgets of the SDC count from the mean arrival over every register",
        "of the flat design, the tiles' included, so port paths differ slightly from the top's own timing",
        "run.",
    ]
    for corner in CORNERS:
        floating = results[corner]["annotation"][0]
        lines.append(f"{corner}: {floating} drivers without parasitics, none of them with a load.")

    out = Path(arguments.out)
    (out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    with (out / "flat_timing.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance"] + [name for name, *_ in COLUMNS])
        writer.writeheader()
        writer.writerows(rows)
    return misses


def write_instance_slack(arguments, instances, results):
    names = [figure(group, corner, side) for _, group, corner, side in COLUMNS]
    lines = [generated(arguments), ""] + sources(arguments)
    lines += [
        "",
        "Slack in ns, negative where the path misses. Operand paths run from u_network into the tile,",
        "drain paths from the tile to u_gather. Setup is timed at SS, hold at SS and FF.",
        "",
        "SLACK (ns)",
        "",
        f"{'instance':<12}" + "".join(f"{name:>18}" for name in names),
    ]
    rows = []
    for instance in instances:
        row = {"instance": instance}
        text = f"{instance:<12}"
        for name, (_, group, corner, side) in zip(names, COLUMNS):
            slack, start, end = results[corner]["paths"][(instance, group, side)]
            row.update({f"{name}_ns": f"{slack:.4f}", f"{name}_startpoint": start, f"{name}_endpoint": end})
            text += f"{slack:>18.4f}"
        rows.append(row)
        lines.append(text)

    lines += ["", "WORST ENDPOINTS", "", f"{'instance':<12}{'figure':<20}{'slack_ns':>10}  startpoint -> endpoint"]
    for instance in instances:
        for name, (_, group, corner, side) in zip(names, COLUMNS):
            slack, start, end = results[corner]["paths"][(instance, group, side)]
            lines.append(f"{instance:<12}{name:<20}{slack:>10.4f}  {start} -> {end}")

    out = Path(arguments.out)
    (out / "instance_slack.txt").write_text("\n".join(lines) + "\n")
    fields = ["instance"] + [f"{name}_{part}" for name in names for part in ("ns", "startpoint", "endpoint")]
    with (out / "instance_slack.csv").open("w", newline="") as handle:
        handle.write(f"# {generated(arguments)}\n")
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)


def write_clock_insertion(arguments, results):
    lines = [generated(arguments), ""] + sources(arguments)
    lines += [
        "",
        "Insertion delay in ns: the arrival of the clock's rising edge at a register's clock pin, counted",
        "from the clock's port, midway between early and late arrival, derates included. Registers inside",
        "the 16 tiles count as tile registers. SRAM clock pins are left out. The tile has no ring_clk.",
        "",
        f"{'clock':<10}{'corner':<8}{'registers':<10}{'count':>8}{'min':>10}{'mean':>10}{'max':>10}",
    ]
    for clock in CLOCKS:
        for corner in CORNERS:
            for scope in SCOPES:
                count, values = results[corner]["clock"][(clock, scope)]
                text = f"{clock:<10}{corner:<8}{scope:<10}{count:>8}"
                if count:
                    mean, low, high, skew = values
                    text += f"{low:>10.4f}{mean:>10.4f}{high:>10.4f}"
                else:
                    text += f"{'-':>10}" * 3
                lines.append(text)
    (Path(arguments.out) / "clock_insertion.txt").write_text("\n".join(lines) + "\n")


def summary(results, instances, misses):
    print("flat timing of bamberg_mxu (ns)")
    for name, group, corner, side in COLUMNS:
        worst = min(instances, key=lambda instance: results[corner]["paths"][(instance, group, side)][0])
        slack = results[corner]["paths"][(worst, group, side)][0]
        print(f"  {name[:-3]:<20}{slack:>9.4f} at {worst} {mark(slack)}")
    for corner, sides in CORNERS.items():
        for side in sides:
            slack = results[corner]["worst"][side][0]
            check = "setup" if side == "max" else "hold"
            print(f"  {'design ' + check + ' ' + corner:<20}{slack:>9.4f} {mark(slack)}")
    for clock in CLOCKS:
        for corner in CORNERS:
            count, (mean, low, high, skew) = results[corner]["clock"][(clock, "all")]
            print(f"  {clock} {corner}: {count} registers, insertion {mean:.4f} mean, {low:.4f} to {high:.4f}, "
                  f"skew {skew:.4f}")
    print(f"  {len(misses)} figures miss" if misses else "  every figure met")


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/asap7"
    parser = argparse.ArgumentParser(description="Time bamberg_mxu flat, with every tile instance in place.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef-ss", type=Path, required=True)
    parser.add_argument("--top-spef-tt", type=Path, required=True)
    parser.add_argument("--top-spef-ff", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path, required=True)
    parser.add_argument("--tile-spef-ss", type=Path, required=True)
    parser.add_argument("--tile-spef-tt", type=Path, required=True)
    parser.add_argument("--tile-spef-ff", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/bamberg_mxu.func.sdc")
    parser.add_argument("--macro-lib", type=Path, action="append",
                        help="Liberty of a macro, read at every corner (default: fakeram_256x64)")
    parser.add_argument("--out", type=Path, required=True, help="folder for the reports, the CSVs and the logs")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=1, help="sta sessions run at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="limit for each sta session in seconds")
    parser.add_argument("--require-met", action="store_true", help="exit 1 when any slack is negative")
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        parser.error("--jobs must be 1 or more")
    if not arguments.macro_lib:
        arguments.macro_lib = [platform / "lib/NLDM/fakeram_256x64.lib"]
    instances = [f"u_tile_{index}" for index in range(TILE_COUNT)]

    try:
        for name in ("top_netlist", "top_spef_ss", "top_spef_tt", "top_spef_ff", "tile_netlist", "tile_spef_ss",
                     "tile_spef_tt", "tile_spef_ff", "sdc"):
            setattr(arguments, name, getattr(arguments, name).resolve())
            require_file(getattr(arguments, name), name.replace("_", " "))
        for path in arguments.macro_lib:
            require_file(path, "macro Liberty")
        if shutil.which(arguments.sta) is None:
            raise FlatError(f"{arguments.sta} not found")
        arguments.out = arguments.out.resolve()
        arguments.out.mkdir(parents=True, exist_ok=True)
        for stale in OUTPUTS:
            (arguments.out / stale).unlink(missing_ok=True)

        flavours = netlist_flavours([arguments.top_netlist, arguments.tile_netlist])
        libraries = {corner: kit_libraries(platform, corner, flavours) for corner in CORNERS}
        sessions = run_sessions(arguments, libraries, instances)

        problems = []
        results = {}
        for corner, (log, code) in sessions.items():
            if code != 0:
                errors = [line for line in log.read_text(errors="replace").splitlines()
                          if line.startswith("Error")]
                problems.append(f"{corner}: sta exited with {code}, see {log}")
                problems += [f"{corner}: {line}" for line in errors[:5]]
                continue
            results[corner] = parse_session(corner, log, instances, arguments.sdc)
            problems += check_complete(corner, results[corner], instances)
        if problems:
            raise FlatError("\n  ".join(problems))

        misses = write_report(arguments, instances, results)
        write_instance_slack(arguments, instances, results)
        write_clock_insertion(arguments, results)
    except (FlatError, OSError) as error:
        print(f"flat_timing: FAIL, {error}", file=sys.stderr)
        return 1

    summary(results, instances, misses)
    for name in ("flat_timing.txt", "instance_slack.txt", "clock_insertion.txt"):
        print(f"  {name} in {arguments.out}")
    if misses and arguments.require_met:
        print("flat_timing: FAIL, negative slack with --require-met", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
