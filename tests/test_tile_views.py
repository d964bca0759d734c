import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/tile_views"
SCRIPT = ROOT / "scripts/tile_views.py"
STUB = CASES / "sta_stub.py"


def run(*arguments, environment=None):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True,
                          env=environment)


def values(text, pin, timing_type, table):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"timing_type : {timing_type};"):]
    block = block[block.index(f"{table}("):]
    return [float(value) for value in re.search(r'values\("([^"]*)"\)', block).group(1).split(",")]


def shifted(tmp_path, measured="measured.csv", view="view.lib"):
    return run("shift", "--view", f"SS={CASES / view}", "--measured", f"SS={CASES / measured}",
               "--out", str(tmp_path), "--views-out", str(tmp_path / "views"))


@pytest.fixture
def kit(tmp_path):
    # A platform folder with empty libraries, for the stub that stands in for sta
    platform = tmp_path / "flow/platforms/asap7"
    (platform / "lib/NLDM").mkdir(parents=True)
    lines = []
    for name, corner in (("WC", "SS"), ("TC", "TT"), ("BC", "FF")):
        lines.append(f"export {name}_NLDM_LIB_FILES_T = $(LIB_DIR)/kit_PLACEHOLDERVT_{corner}.lib")
        (platform / f"lib/NLDM/kit_RVT_{corner}.lib").write_text("")
    (platform / "config.mk").write_text("\n".join(lines) + "\n")
    environment = dict(os.environ, FLOW_HOME=str(tmp_path / "flow"))
    environment.pop("TILE_STUB", None)
    return environment


def timed(command, tmp_path, environment, *extra):
    spef = tmp_path / "tile.spef"
    spef.write_text("*SPEF\n")
    return run(command, "--netlist", str(CASES / "mxu_tile.v"), "--spef", f"SS={spef}",
               "--view", f"SS={CASES / 'view.lib'}", "--sta", str(STUB), "--out", str(tmp_path / "run"), *extra,
               environment=environment)


def test_checks_shift_by_their_excess(tmp_path):
    result = shifted(tmp_path)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "views/mxu_tile_slow.lib").read_text()
    assert values(text, "d", "hold_rising", "rise_constraint") == [65.1]
    assert values(text, "d", "hold_rising", "fall_constraint") == [58.1]
    assert values(text, "d", "setup_rising", "rise_constraint") == [-17.9]
    assert values(text, "d", "setup_rising", "fall_constraint") == [-25.9]


def test_clock_to_output_takes_the_hold_bound_where_no_table_is_safe(tmp_path):
    assert shifted(tmp_path).returncode == 0
    text = (tmp_path / "views/mxu_tile_slow.lib").read_text()
    shift = -(25.0 + 0.1) / 0.95
    for pin in ("q[0]", "q[1]"):
        assert values(text, pin, "rising_edge", "cell_rise") == [round(value + shift, 5) for value in (290, 300, 320)]
    report = (tmp_path / "tile_views.txt").read_text()
    assert re.search(r"SS\s+q\[0\]\s+rise\s+rising_edge\s+-26\.42\s+12\.74", report)
    assert "SS: 2 of 4 output edges, worst 12.74 ps" in report


def test_clock_to_output_between_the_bounds_where_a_table_is_safe(tmp_path):
    assert shifted(tmp_path).returncode == 0
    text = (tmp_path / "views/mxu_tile_slow.lib").read_text()
    shift = (-(1.0 + 0.1) / 0.95 + (-2.0 + 0.1) / 1.05) / 2
    assert values(text, "q[0]", "rising_edge", "cell_fall") == [round(value + shift, 5) for value in (195, 200, 210)]


def test_transitions_and_clock_tree_arcs_are_kept(tmp_path):
    assert shifted(tmp_path).returncode == 0
    text = (tmp_path / "views/mxu_tile_slow.lib").read_text()
    assert values(text, "q[0]", "rising_edge", "rise_transition") == [10.0, 20.0, 40.0]
    assert values(text, "clk", "max_clock_tree_path", "cell_rise") == [120.0]
    assert text.startswith("/* Written by scripts/tile_views.py from view.lib")
    assert "    area : 12.500 \n" in text


def test_check_fails_on_an_optimistic_view(tmp_path):
    result = run("check", "--measured", f"SS={CASES / 'measured.csv'}", "--limit", "0", "--out", str(tmp_path))
    assert result.returncode == 1
    assert "FAIL: SS q[0] rise: the view is 25.0 ps optimistic on the early side" in result.stdout
    assert "FAIL: SS d rise: the view is 12.0 ps optimistic on the late side" in result.stdout
    assert "FAIL" in (tmp_path / "tile_view_margin.txt").read_text()


def test_check_limits_each_side(tmp_path):
    result = run("check", "--measured", f"SS={CASES / 'safe.csv'}", "--limit", "0", "--out", str(tmp_path))
    assert result.returncode == 1
    assert "q[1] rise: the view is 12.7 ps optimistic on the late side" in result.stdout
    result = run("check", "--measured", f"SS={CASES / 'safe.csv'}", "--limit", "0", "--late-limit", "13",
                 "--out", str(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "PASS: no port optimistic by more than 0.0 ps early and 13.0 ps late" in result.stdout


def test_measure_writes_a_csv_per_corner(tmp_path, kit):
    spef = tmp_path / "tile.spef"
    spef.write_text("*SPEF\n")
    result = timed("measure", tmp_path, kit, "--spef", f"FF={spef}", "--view", f"FF={CASES / 'view.lib'}")
    assert result.returncode == 0, result.stderr
    for corner in ("SS", "FF"):
        with (tmp_path / f"run/tile_view_margin_{corner}.csv").open() as handle:
            rows = {(row["port"], row["edge"]): row for row in csv.DictReader(handle)}
        assert float(rows[("q[0]", "rise")]["early_excess_ps"]) == 25.0
        assert float(rows[("q[0]", "rise")]["late_excess_ps"]) == -15.0
        assert float(rows[("d", "rise")]["early_excess_ps"]) == 15.0
        assert float(rows[("d", "fall")]["late_excess_ps"]) == -1.0
    assert "scan_en: held by the SDC's case analysis" in result.stdout


def test_write_measures_the_shifted_views_again(tmp_path, kit):
    result = timed("write", tmp_path, kit, "--views-out", str(tmp_path / "views"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS: no port optimistic for hold" in result.stdout
    with (tmp_path / "run/tile_view_margin_safe_SS.csv").open() as handle:
        rows = list(csv.DictReader(handle))
    assert max(float(row["early_excess_ps"]) for row in rows) <= 0.0
    assert {row["port"]: float(row["late_excess_ps"]) for row in rows if row["edge"] == "rise"}["q[0]"] == \
        pytest.approx(12.742, abs=0.002)


@pytest.mark.parametrize("behaviour, message", [
    ("crash", "sta exited with 139"),
    ("garbage", "line of sta output not understood"),
    ("short", "sta stopped before the end of the script"),
])
def test_a_failed_session_fails_the_run(tmp_path, kit, behaviour, message):
    result = timed("measure", tmp_path, dict(kit, TILE_STUB=behaviour))
    assert result.returncode == 1
    assert message in result.stderr
    assert not (tmp_path / "run/tile_view_margin_SS.csv").exists()


def test_a_session_past_its_time_fails_the_run(tmp_path, kit):
    result = timed("measure", tmp_path, dict(kit, TILE_STUB="hang"), "--timeout", "2")
    assert result.returncode == 1
    assert "did not finish in 2 s" in result.stderr


def test_missing_file_fails(tmp_path):
    result = run("check", "--measured", f"SS={CASES / 'absent.csv'}", "--out", str(tmp_path))
    assert result.returncode == 1
    assert "absent.csv not found" in result.stderr


def test_unparsed_figure_fails(tmp_path):
    result = run("check", "--measured", f"SS={CASES / 'unparsed.csv'}", "--out", str(tmp_path))
    assert result.returncode == 1
    assert "unparsed.csv line 5 not understood" in result.stderr


def test_unparsed_liberty_line_fails(tmp_path):
    result = shifted(tmp_path, view="unparsed.lib")
    assert result.returncode == 1
    assert "unparsed.lib line 51: line not understood" in result.stderr


def test_arc_of_another_kind_fails(tmp_path):
    result = shifted(tmp_path, view="falling.lib")
    assert result.returncode == 1
    assert "timing type falling_edge is not one the generator takes" in result.stderr


def test_table_without_figures_fails(tmp_path):
    result = shifted(tmp_path, measured="unmeasured.csv")
    assert result.returncode == 1
    assert "q[1] has a rising_edge rise table but no figure was measured" in result.stderr


def test_each_side_takes_the_worst_clock_slew(tmp_path, kit):
    result = timed("measure", tmp_path, kit, "--clock-slew", "0", "--clock-slew", "40")
    assert result.returncode == 0, result.stderr
    with (tmp_path / "run/tile_view_margin_SS.csv").open() as handle:
        rows = {(row["port"], row["edge"]): row for row in csv.DictReader(handle)}
    assert float(rows[("q[0]", "rise")]["early_excess_ps"]) == 25.0
    assert float(rows[("q[0]", "rise")]["late_excess_ps"]) == -5.0
    assert float(rows[("d", "rise")]["early_excess_ps"]) == 25.0
    assert float(rows[("d", "rise")]["late_excess_ps"]) == 12.0
    assert (tmp_path / "run/sta_flat_SS_slew40.log").is_file()
