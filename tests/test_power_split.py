import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_split.py"
CASES = ROOT / "tests" / "cases" / "power_split"


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_groups_add_up():
    result = run(CASES / "instances.tsv")
    assert result.returncode == 0, result.stderr
    rows = {line[:12].strip(): line.split()[-2:] for line in result.stdout.splitlines()[1:7]}
    assert rows["clock tree"] == ["0.201", "2"]
    assert rows["registers"] == ["0.100", "1"]
    assert rows["hold cells"] == ["0.010", "1"]
    assert rows["logic"] == ["0.030", "1"]
    assert rows["macros"] == ["6.000", "1"]
    assert ["total", "6.341"] in [line.split() for line in result.stdout.splitlines()]


def test_unparsed_value_fails():
    result = run(CASES / "bad_value.tsv")
    assert result.returncode == 1
    assert "is not a number" in result.stderr


def test_missing_file_fails():
    result = run(CASES / "missing.tsv")
    assert result.returncode == 1
