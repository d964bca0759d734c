#!/usr/bin/env python3
"""Hold that the tile's timing view gives the top, against flat timing.

The routed ECO of the top gives endpoints fed by a tile extra hold (flow/bamberg_mxu/tile_hold.tcl),
because the tile's view can read more hold on those paths than flat timing does. This script times
every top register fed by a tile output both ways, at SS and FF, and reports by how much the view
reads more slack than flat timing. It fails when that excess exceeds the ECO's margin on any
endpoint, when too few endpoints are compared, and whenever a session cannot run or its output is
not understood.
"""
import argparse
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
SCRIPT = ROOT / "scripts/view_margin.tcl"
TILE_COUNT = 16
MODES = ("flat", "views")
CORNERS = ("SS", "FF")
SPEF_MISMATCH = flat_timing.SPEF_MISMATCH


class MarginError(Exception):
    pass


def start(arguments, mode, corner, libraries, log):
    environment = dict(os.environ)
    environment.pop("TILE_VIEWS", None)
    environment.update({
        "VIEW_MODE": mode,
        "VIEW_LIBERTY": " ".join(libraries),
        "VIEW_MACRO_LIBERTY": " ".join(str(path) for path in arguments.macro_lib),
        "VIEW_TOP_NETLIST": str(arguments.top_netlist),
        "VIEW_TILE_NETLIST": str(arguments.tile_netlist),
        "VIEW_TOP_SPEF": str(getattr(arguments, f"top_spef_{corner.lower()}")),
        "VIEW_TILE_SPEF": str(getattr(arguments, f"tile_spef_{corner.lower()}")),
        "VIEW_TILE_LIB": str(getattr(arguments, f"tile_lib_{corner.lower()}")),
        "VIEW_SDC": str(arguments.sdc),
    })
    command = [arguments.sta, "-no_splash", "-no_init", "-exit", str(SCRIPT)]
    handle = log.open("w")
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                               cwd=arguments.out, start_new_session=True)
    return process, handle


def parse(mode, log, sdc):
    slacks = {}
    counts = {}
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        if SPEF_MISMATCH.match(line):
            raise MarginError(f"{log.name}: SPEF name not found in the netlists: {line}")
        if line.startswith("Warning") and sdc.name in line:
            raise MarginError(f"{log.name}: warning on the SDC: {line}")
        if not line.startswith("VIEW\t"):
            continue
        fields = line.split("\t")[1:]
        try:
            kind = fields[0]
            if kind == "mode":
                if fields[1] != mode:
                    raise ValueError
            elif kind in ("tiles", "outputs", "paths"):
                counts[kind] = int(fields[1])
            elif kind == "endpoint":
                slacks[fields[1]] = float(fields[2])
            elif kind == "end":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise MarginError(f"{log.name}: line of sta output not understood: {line!r}")
    if not ended:
        raise MarginError(f"{log.name}: sta stopped before the end of the script")
    if counts.get("tiles") != TILE_COUNT:
        raise MarginError(f"{log.name}: {counts.get('tiles')} tile instances, expected {TILE_COUNT}")
    if counts.get("paths") != len(slacks):
        raise MarginError(f"{log.name}: {counts.get('paths')} paths but {len(slacks)} endpoints")
    return slacks, counts


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/asap7"
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("top-netlist", "top-spef-ss", "top-spef-ff", "tile-netlist", "tile-spef-ss", "tile-spef-ff",
                 "tile-lib-ss", "tile-lib-ff"):
        parser.add_argument(f"--{name}", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/bamberg_mxu.func.sdc")
    parser.add_argument("--macro-lib", type=Path, action="append")
    parser.add_argument("--margin", type=float, default=20.0,
                        help="hold margin in ps that the ECO gives endpoints fed by a tile")
    parser.add_argument("--min-endpoints", type=int, default=100,
                        help="fewest endpoints that both ways of timing must share")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    if not arguments.macro_lib:
        arguments.macro_lib = [platform / "lib/NLDM/fakeram_256x64.lib"]

    try:
        for name in ("top_netlist", "top_spef_ss", "top_spef_ff", "tile_netlist", "tile_spef_ss",
                     "tile_spef_ff", "tile_lib_ss", "tile_lib_ff", "sdc"):
            setattr(arguments, name, getattr(arguments, name).resolve())
            flat_timing.require_file(getattr(arguments, name), name.replace("_", " "))
        for path in arguments.macro_lib:
            flat_timing.require_file(path, "macro Liberty")
        if shutil.which(arguments.sta) is None:
            raise MarginError(f"{arguments.sta} not found")
        arguments.out = arguments.out.resolve()
        arguments.out.mkdir(parents=True, exist_ok=True)
        (arguments.out / "view_margin.txt").unlink(missing_ok=True)

        flavours = flat_timing.netlist_flavours([arguments.top_netlist, arguments.tile_netlist])
        sessions = {}
        for corner in CORNERS:
            libraries = flat_timing.kit_libraries(platform, corner, flavours)
            for mode in MODES:
                log = arguments.out / f"sta_{mode}_{corner}.log"
                sessions[(mode, corner)] = (log, *start(arguments, mode, corner, libraries, log))
        deadline = time.monotonic() + arguments.timeout
        for (mode, corner), (log, process, handle) in sessions.items():
            try:
                code = process.wait(timeout=max(1, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                for _, other, _ in sessions.values():
                    if other.poll() is None:
                        os.killpg(other.pid, 9)
                        other.wait()
                raise MarginError(f"sta did not finish in {arguments.timeout} s")
            finally:
                handle.close()
            if code != 0:
                errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
                raise MarginError(f"{log.name}: sta exited with {code}: {' '.join(errors[:3])}")
        results = {key: parse(key[0], log, arguments.sdc) for key, (log, _, _) in sessions.items()}
    except (MarginError, flat_timing.FlatError, OSError) as error:
        print(f"view_margin: FAIL, {error}", file=sys.stderr)
        return 1

    lines = ["Hold slack of top registers fed by a tile output: tile view against flat timing", "",
             f"top netlist   {arguments.top_netlist}",
             f"tile netlist  {arguments.tile_netlist}",
             f"tile views    {arguments.tile_lib_ss} (SS), {arguments.tile_lib_ff} (FF)",
             f"constraints   {arguments.sdc}",
             f"margin        {arguments.margin:.1f} ps", "",
             "excess = slack with the view - slack flat (ps); a positive excess is hold that the view hides", ""]
    problems = []
    for corner in CORNERS:
        flat, flat_counts = results[("flat", corner)]
        views, view_counts = results[("views", corner)]
        if flat_counts.get("outputs") != view_counts.get("outputs"):
            problems.append(f"{corner}: {flat_counts.get('outputs')} tile outputs flat, "
                            f"{view_counts.get('outputs')} with views")
        common = sorted(set(flat) & set(views))
        only = len(set(flat) ^ set(views))
        if len(common) < arguments.min_endpoints:
            problems.append(f"{corner}: only {len(common)} endpoints compared (at least {arguments.min_endpoints})")
            continue
        excess = sorted(((views[end] - flat[end], end) for end in common), reverse=True)
        values = [value for value, _ in excess]
        lines.append(f"{corner}: {len(common)} endpoints ({only} found one way only); excess "
                     f"min {min(values):.1f}, median {statistics.median(values):.1f}, max {max(values):.1f}; "
                     f"worst flat slack {min(flat[end] for end in common):.1f}")
        for value, end in excess[:5]:
            lines.append(f"    excess {value:6.1f}  flat {flat[end]:8.1f}  view {views[end]:8.1f}  {end}")
        for value, end in excess:
            if value > arguments.margin:
                problems.append(f"{corner}: {end} reads {value:.1f} ps more hold with the view than flat "
                                f"(margin {arguments.margin:.1f})")
    (arguments.out / "view_margin.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        print("view_margin: FAIL\n  " + "\n  ".join(problems[:20]), file=sys.stderr)
        return 1
    print("view_margin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
