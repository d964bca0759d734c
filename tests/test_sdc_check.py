import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import sdc_check  # noqa: E402
from flat_timing import FlatError  # noqa: E402

KEY = ("mxu_tile", "func", "SS", "handoff")
LOG = ("HANDOFF\tstart\ttime\tmxu_tile\tfunc\tSS\n"
       "HANDOFF\tbudget_procedure\t0\n"
       "HANDOFF\tslack\tmax\tclk\tclk\t78.5088\n"
       "HANDOFF\tslack\tmax\tin2reg\tclk\t107.4522\n"
       "HANDOFF\tslack\tmin\tpath delay\tring_clk\t25.0051\n"
       "HANDOFF\tend\n")


def write_log(tmp_path, text):
    log = tmp_path / "session.log"
    log.write_text(text)
    return log


def test_log_read(tmp_path):
    slacks, procedure = sdc_check.parse_slacks(KEY, write_log(tmp_path, LOG), 0)
    assert not procedure
    assert slacks[("min", "path delay", "ring_clk")] == 25.0051
    assert len(slacks) == 3


@pytest.mark.parametrize("text, code", [
    (LOG, 1),
    (LOG.replace("HANDOFF\tend\n", ""), 0),
    (LOG + "[WARNING STA-0527] unknown path group 'path'.\n", 0),
    (LOG.replace("78.5088", "n/a"), 0),
    (LOG.replace("HANDOFF\tbudget_procedure\t0\n", ""), 0),
    (LOG.replace("HANDOFF\tslack", "HANDOFF\tslacks"), 0),
])
def test_bad_log_fails(tmp_path, text, code):
    with pytest.raises(FlatError):
        sdc_check.parse_slacks(KEY, write_log(tmp_path, text), code)


def test_compare():
    project = {("max", "clk", "clk"): 78.5088, ("max", "in2reg", "clk"): 107.4522, ("min", "clk", "clk"): 34.1}
    handoff = {("max", "clk", "clk"): 78.5138, ("max", "in2reg", "clk"): 107.4722}
    verdicts = {row[:3]: row[5] for row in sdc_check.compare(project, handoff)}
    assert verdicts == {("max", "clk", "clk"): "equal", ("max", "in2reg", "clk"): "DIFFERS",
                        ("min", "clk", "clk"): "MISSING"}


def test_mutate_alters_one_input_delay(tmp_path):
    source = tmp_path / "a.sdc"
    source.write_text("create_clock -name clk -period 1250 [get_ports {clk}]\n"
                      "set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {a}]\n"
                      "set_input_delay 900.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a}]\n"
                      "set_input_delay 900.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {b}]\n")
    target = tmp_path / "b.sdc"
    sdc_check.mutate(source, target)
    before = source.read_text().splitlines()
    after = target.read_text().splitlines()
    assert [index for index, (a, b) in enumerate(zip(before, after)) if a != b] == [2]
    assert after[2].startswith("set_input_delay 10900.000000 ")
