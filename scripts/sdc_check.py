#!/usr/bin/env python3
"""Times each level with the project's SDC and with its hand-off SDC and compares the worst slack of each group."""
import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import FlatError, require_file  # noqa: E402
from handoff_sdc import LEVELS, MODES, ROOT, check_log, run_sessions, session_environment, session_libraries  # noqa: E402

CORNERS = ("SS", "FF")
TOLERANCE_PS = 0.01
GROUP_NAMES = {"in2reg": "inputs to registers", "reg2out": "registers to outputs", "in2out": "inputs to outputs"}
MAX_INPUT_DELAY = re.compile(r"^(set_input_delay )([0-9.]+)( .*-max .*)$")


def parse_slacks(key, log, code):
    """{(side, group, clock): ps} from a timing session's log; any other line fails."""
    marks = check_log(key, log, code)
    lines = log.read_text(errors="replace").splitlines()
    stray = [line for line in lines if not line.startswith("HANDOFF\t")]
    if stray:
        raise FlatError(f"{' '.join(key)}: line not understood in {log}: {stray[0]!r}")
    slacks = {}
    procedure = None
    for line in marks:
        fields = line.split("\t")[1:]
        try:
            if fields[0] == "slack" and len(fields) == 5 and fields[1] in ("max", "min"):
                slacks[tuple(fields[1:4])] = float(fields[4])
            elif fields[0] == "budget_procedure" and len(fields) == 2 and fields[1] in ("0", "1"):
                procedure = fields[1] == "1"
            elif fields[0] not in ("start", "end"):
                raise ValueError
        except ValueError:
            raise FlatError(f"{' '.join(key)}: line not understood in {log}: {line!r}")
    if procedure is None:
        raise FlatError(f"{' '.join(key)}: no budget procedure mark in {log}")
    if not slacks:
        raise FlatError(f"{' '.join(key)}: no slack reported in {log}")
    return slacks, procedure


def compare(project, handoff):
    """Rows (side, group, clock, project ps, hand-off ps, verdict) over the groups of either session."""
    rows = []
    for group in sorted(set(project) | set(handoff)):
        ours = project.get(group)
        theirs = handoff.get(group)
        if ours is None or theirs is None:
            verdict = "MISSING"
        elif abs(ours - theirs) > TOLERANCE_PS:
            verdict = "DIFFERS"
        else:
            verdict = "equal"
        rows.append((*group, ours, theirs, verdict))
    return rows


def mutate(source, target):
    """Copies a hand-off SDC with its first max input delay one period later."""
    lines = source.read_text().splitlines()
    for index, line in enumerate(lines):
        match = MAX_INPUT_DELAY.match(line)
        if match:
            lines[index] = f"{match.group(1)}{float(match.group(2)) + 10000:.6f}{match.group(3)}"
            target.write_text("\n".join(lines) + "\n")
            return line
    raise FlatError(f"{source}: no max input delay to alter")


def number(value):
    return "-" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder with signoff/LEVEL")
    parser.add_argument("--tile-views", type=Path, help="folder of mxu_tile_{slow,typical,fast}.lib "
                        "(default: BUILD/mxu_tile/results/asap7/mxu_tile/base)")
    parser.add_argument("--handoff", type=Path, required=True, help="folder of the hand-off LEVEL.MODE.CORNER.sdc")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=("SS", "TT", "FF"))
    parser.add_argument("--out", type=Path, required=True, help="folder for the logs and sdc_check.txt")
    parser.add_argument("--mutate", action="store_true",
                        help="alter one input delay of each hand-off SDC first; the check must then fail")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="limit for each session in seconds")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    build = arguments.build.resolve()
    tile_views = (arguments.tile_views or build / "mxu_tile/results/asap7/mxu_tile/base").resolve()
    handoff = arguments.handoff.resolve()
    out = arguments.out.resolve()

    try:
        if shutil.which(arguments.openroad) is None:
            raise FlatError(f"{arguments.openroad} not found")
        out.mkdir(parents=True, exist_ok=True)
        (out / "sdc_check.txt").unlink(missing_ok=True)

        # SESSIONS
        # The hand-off SDC is timed in a session that never reads /opt/signoff/sdc.tcl; the session stops if
        # at_mean_arrival is defined before the SDC and reports whether it is afterwards.
        sessions = []
        for level in arguments.levels:
            layout = build / "signoff" / level / "layout"
            parasitics = build / "signoff" / level / "parasitics"
            liberty = build / "signoff" / level / "liberty"
            require_file(layout / "final.odb", "routed database")
            require_file(layout / "final.v", "routed netlist")
            for mode in arguments.modes:
                project_sdc = ROOT / "constraints" / f"{level}.{mode}.sdc"
                require_file(project_sdc, "project SDC")
                for corner in arguments.corners:
                    require_file(parasitics / f"{corner}.spef", "SPEF")
                    handoff_sdc = handoff / f"{level}.{mode}.{corner}.sdc"
                    require_file(handoff_sdc, "hand-off SDC")
                    if arguments.mutate:
                        altered = out / f"{level}.{mode}.{corner}.mutated.sdc"
                        line = mutate(handoff_sdc, altered)
                        print(f"  {handoff_sdc.name}: altered {line[:90]}")
                        handoff_sdc = altered
                    libraries = session_libraries(level, corner, layout, tile_views,
                                                  liberty if liberty.is_dir() else None)
                    for source, sdc in (("project", project_sdc), ("handoff", handoff_sdc)):
                        key = (level, mode, corner, source)
                        environment = session_environment("time", level, mode, corner, libraries, layout,
                                                          parasitics, sdc, "")
                        sessions.append((key, environment, out / f"{level}.{mode}.{corner}.{source}.log"))
        codes = run_sessions(sessions, arguments.openroad, arguments.jobs, arguments.timeout)

        # COMPARISON
        results = {}
        for key, environment, log in sessions:
            results[key] = parse_slacks(key, log, codes[key])
        lines = [f"{'level':<12}{'mode':<7}{'corner':<7}{'check':<7}{'group':<22}{'clock':<10}"
                 f"{'project ps':>12}{'hand-off ps':>13}  verdict"]
        failures = []
        for level in arguments.levels:
            for mode in arguments.modes:
                for corner in arguments.corners:
                    project, procedure = results[(level, mode, corner, "project")]
                    ours, standalone_procedure = results[(level, mode, corner, "handoff")]
                    if standalone_procedure:
                        failures.append(f"{level} {mode} {corner}: the hand-off SDC defines at_mean_arrival")
                    if not procedure:
                        failures.append(f"{level} {mode} {corner}: the project SDC did not source sdc.tcl")
                    for side, group, clock, before, after, verdict in compare(project, ours):
                        check = "setup" if side == "max" else "hold"
                        name = GROUP_NAMES.get(group, "registers" if group == clock else group)
                        lines.append(f"{level:<12}{mode:<7}{corner:<7}{check:<7}{name:<22}{clock:<10}"
                                     f"{number(before):>12}{number(after):>13}  {verdict}")
                        if verdict != "equal":
                            failures.append(f"{level} {mode} {corner} {check} {name} {clock}: {verdict}")
        verdict = (f"FAIL: {len(failures)} of {len(lines) - 1} groups differ" if failures else
                   f"PASS: {len(lines) - 1} groups equal within {TOLERANCE_PS} ps")
        lines += ["", verdict]
        (out / "sdc_check.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        if failures:
            raise FlatError(f"{len(failures)} differences, first: " + "; ".join(failures[:3]))
    except (FlatError, OSError) as error:
        print(f"sdc_check: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"sdc_check: PASS, {len(lines) - 3} groups equal within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
