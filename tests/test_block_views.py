import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/block_views"
SCRIPT = ROOT / "scripts/block_views.py"


def generate(tmp_path, measured=("measured.csv",), raw="raw.lib"):
    command = [sys.executable, str(SCRIPT), "--raw", str(CASES / raw), "--corner", "SS", "--mode", "func",
               "--context", str(CASES / "context.csv"), "--lef", str(CASES / "block.lef"),
               "--notch", "10", "8", "20", "16", "--out", str(tmp_path)]
    for name in measured:
        command += ["--measured", str(CASES / name)]
    return subprocess.run(command, capture_output=True, text=True)


def values(text, pin, timing_type, table):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"timing_type : {timing_type};"):]
    block = block[block.index(f"{table}("):]
    return [float(value) for value in re.search(r'values\("([^"]*)"\)', block).group(1).split(",")]


def test_checks_carry_the_excess_in_both_views(tmp_path):
    result = generate(tmp_path)
    assert result.returncode == 0, result.stderr
    for side in ("late", "early"):
        text = (tmp_path / f"bamberg_mxu_func_slow_{side}.lib").read_text()
        assert values(text, "data[0]", "setup_rising", "rise_constraint") == [120.1]
        assert values(text, "data[0]", "setup_rising", "fall_constraint") == [130.1]
        assert values(text, "data[0]", "hold_rising", "rise_constraint") == [5.1]
        assert values(text, "data[0]", "hold_rising", "fall_constraint") == [7.1]


def test_delays_shift_by_the_excess_over_the_derate(tmp_path):
    assert generate(tmp_path).returncode == 0
    late = (tmp_path / "bamberg_mxu_func_slow_late.lib").read_text()
    early = (tmp_path / "bamberg_mxu_func_slow_early.lib").read_text()
    assert values(late, "result", "rising_edge", "cell_rise") == [round(200 + 5.0 / 1.05, 5), round(210 + 5.0 / 1.05, 5)]
    assert values(early, "result", "rising_edge", "cell_rise") == [round(200 - 9.5 / 0.95, 5), round(210 - 9.5 / 0.95, 5)]
    assert values(late, "result", "rising_edge", "rise_transition") == [5.0, 6.0]


def test_library_name_and_footprint(tmp_path):
    assert generate(tmp_path).returncode == 0
    text = (tmp_path / "bamberg_mxu_func_slow_early.lib").read_text()
    assert "library (bamberg_mxu_func_slow_early) {" in text
    assert "area : 240.0000;" in text
    assert text.startswith("/* Written by scripts/block_views.py from raw.lib")


def test_second_pass_adds_its_residual(tmp_path):
    assert generate(tmp_path, ("measured.csv", "residual.csv")).returncode == 0
    text = (tmp_path / "bamberg_mxu_func_slow_late.lib").read_text()
    assert values(text, "data[0]", "setup_rising", "rise_constraint") == [120.5]


def test_port_without_figures_fails(tmp_path):
    result = generate(tmp_path, ("unmeasured.csv",))
    assert result.returncode == 1
    assert "result has arcs but no figures were measured" in result.stderr


def test_unknown_arc_fails(tmp_path):
    result = generate(tmp_path, raw="combinational.lib")
    assert result.returncode == 1
    assert "timing type combinational is not one the generator takes" in result.stderr
