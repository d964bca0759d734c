#!/usr/bin/env python3
"""Hand-off SDCs that stand alone, with the port budgets as sign-off resolves them on the routed layout."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import FlatError, kit_libraries, netlist_flavours, require_file, shown  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/handoff_sdc.tcl"
LEVELS = ("mxu_tile", "bamberg_mxu")
MODES = ("func", "shift")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
LIBRARY_CELL = re.compile(r"\[get_lib_cells \{([^}/\s]+)/([^}\s]+)\}\]")


def platform_folder():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def session_libraries(level, corner, layout, tile_views, signoff_liberty):
    platform = platform_folder()
    libraries = kit_libraries(platform, corner, netlist_flavours([layout / "final.v"]))

    # Sign-off reads the kit's SEQ libraries from copies in its run folder, in which the clock gates' CLK to
    # GCLK arcs have no 'when'. Use the copies where they exist: with the kit's own, the timer passes no edge
    # through a clock gate whose SE is held at 1, and in shift mode the gated registers would drop out of the
    # mean clock arrival.
    if signoff_liberty is not None:
        libraries = [str(signoff_liberty / Path(name).relative_to("/"))
                     if (signoff_liberty / Path(name).relative_to("/")).is_file() else name for name in libraries]
    if level == "bamberg_mxu":
        libraries.append(str(platform / "lib/NLDM/fakeram_256x64.lib"))
        libraries.append(str(tile_views / f"mxu_tile_{ROLES[corner]}.lib"))
    for name in libraries:
        require_file(name, "Liberty file")
    return libraries


def start_session(openroad, environment, log, folder):
    command = [openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n")
    handle = log.open("w")
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=folder,
                               start_new_session=True)
    return process, handle


def run_sessions(sessions, openroad, jobs, timeout):
    """Each session is (key, environment, log); returns {key: exit code}."""
    waiting = list(sessions)
    running = {}
    finished = {}
    try:
        while waiting or running:
            while waiting and len(running) < jobs:
                key, environment, log = waiting.pop(0)
                process, handle = start_session(openroad, environment, log, log.parent)
                running[key] = (log, process, handle, time.monotonic() + timeout)
            time.sleep(2)
            for key, (log, process, handle, deadline) in list(running.items()):
                if process.poll() is not None:
                    handle.close()
                    finished[key] = process.returncode
                    del running[key]
                elif time.monotonic() > deadline:
                    raise FlatError(f"{' '.join(key)}: openroad did not finish in {timeout} s, see {log}")
    finally:
        for log, process, handle, deadline in running.values():
            os.killpg(process.pid, 9)
            process.wait()
            handle.close()
    return finished


def session_environment(action, level, mode, corner, libraries, layout, parasitics, sdc, out):
    environment = dict(os.environ)

    # The SDCs leave out the clock ports' driving cell when TOP_VIEWS or TILE_VIEWS is set, which only the
    # build of the timing views does. Sign-off times without them.
    environment.pop("TOP_VIEWS", None)
    environment.pop("TILE_VIEWS", None)
    environment.update({
        "HANDOFF_ACTION": action,
        "HANDOFF_LEVEL": level,
        "HANDOFF_MODE": mode,
        "HANDOFF_CORNER": corner,
        "HANDOFF_LIBERTY": " ".join(libraries),
        "HANDOFF_ODB": str(layout / "final.odb"),
        "HANDOFF_SPEF": str(parasitics / f"{corner}.spef"),
        "HANDOFF_SDC": str(sdc),
        "HANDOFF_ROOT": str(ROOT),
        "HANDOFF_OUT": str(out),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": ROLES[corner],
    })
    return environment


def check_log(key, log, code):
    text = log.read_text(errors="replace").splitlines()
    marks = [line for line in text if line.startswith("HANDOFF\t")]
    errors = [line for line in text if line.startswith("Error")]
    if code != 0 or errors or not marks or marks[-1] != "HANDOFF\tend":
        first = errors[0] if errors else "no end mark"
        raise FlatError(f"{' '.join(key)}: openroad exited with {code} ({first}), see {log}")
    return marks


def standalone(written, level, mode, corner, sdc, layout, parasitics):
    text = written.read_text()

    # Library names carry the corner (mxu_tile_slow, asap7sc7p5t_..._SS), so cells are named in any library.
    text, count = LIBRARY_CELL.subn(lambda match: f"[get_lib_cells {{*/{match.group(2)}}}]", text)
    for word in ("get_libs", "-library", "at_mean_arrival", "sdc.tcl"):
        if word in text:
            raise FlatError(f"{written}: '{word}' left in the written SDC")
    body = [line for line in text.splitlines() if not line.startswith("#")]
    header = [
        f"# Written by scripts/handoff_sdc.py from {shown(sdc)} ({mode} mode) for {level} at the {corner} corner,",
        f"# resolved on {shown(layout / 'final.odb')} with {shown(parasitics / (corner + '.spef'))}. Do not edit.",
        "# Port budgets count from the reference pin that sign-off picks at this corner; it differs between corners.",
        "# Times in ps, capacitances in fF.",
        "set_units -time ps -capacitance fF",
    ]
    return "\n".join(header + body) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder with signoff/LEVEL")
    parser.add_argument("--tile-views", type=Path, help="folder of mxu_tile_{slow,typical,fast}.lib "
                        "(default: BUILD/mxu_tile/results/asap7/mxu_tile/base)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(ROLES), choices=list(ROLES))
    parser.add_argument("--out", type=Path, required=True, help="folder for LEVEL.MODE.CORNER.sdc")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="limit for each session in seconds")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    build = arguments.build.resolve()
    tile_views = (arguments.tile_views or build / "mxu_tile/results/asap7/mxu_tile/base").resolve()
    out = arguments.out.resolve()
    work = out / "work"

    try:
        if shutil.which(arguments.openroad) is None:
            raise FlatError(f"{arguments.openroad} not found")
        work.mkdir(parents=True, exist_ok=True)
        sessions = []
        inputs = {}
        for level in arguments.levels:
            layout = build / "signoff" / level / "layout"
            parasitics = build / "signoff" / level / "parasitics"
            liberty = build / "signoff" / level / "liberty"
            require_file(layout / "final.odb", "routed database")
            require_file(layout / "final.v", "routed netlist")
            for mode in arguments.modes:
                sdc = ROOT / "constraints" / f"{level}.{mode}.sdc"
                require_file(sdc, "project SDC")
                for corner in arguments.corners:
                    require_file(parasitics / f"{corner}.spef", "SPEF")
                    libraries = session_libraries(level, corner, layout, tile_views,
                                                  liberty if liberty.is_dir() else None)
                    key = (level, mode, corner)
                    written = work / f"{level}.{mode}.{corner}.written.sdc"
                    written.unlink(missing_ok=True)
                    environment = session_environment("write", level, mode, corner, libraries, layout, parasitics,
                                                      sdc, written)
                    sessions.append((key, environment, work / f"{level}.{mode}.{corner}.log"))
                    inputs[key] = (written, sdc, layout, parasitics)

        codes = run_sessions(sessions, arguments.openroad, arguments.jobs, arguments.timeout)
        for key, environment, log in sessions:
            check_log(key, log, codes[key])
        for key, (written, sdc, layout, parasitics) in inputs.items():
            level, mode, corner = key
            require_file(written, "written SDC")
            target = out / f"{level}.{mode}.{corner}.sdc"
            target.write_text(standalone(written, level, mode, corner, sdc, layout, parasitics))
            print(f"  {target.name:<28}{sum(1 for _ in target.open()):>6} lines")
    except (FlatError, OSError) as error:
        print(f"handoff_sdc: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"handoff_sdc: {len(inputs)} SDCs in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
