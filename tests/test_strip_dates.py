import struct
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import strip_dates  # noqa: E402

SCRIPT = Path(__file__).resolve().parent.parent / "scripts/strip_dates.py"
DATE = struct.pack(">12h", 2026, 12, 24, 3, 44, 29, 2026, 12, 24, 3, 44, 29)


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def library(date=DATE, padding=6):
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, date),
        record(0x02, 0x06, b"tiny"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, date),
        record(0x06, 0x06, b"cell"),
        record(0x08, 0x00),
        record(0x10, 0x03, struct.pack(">10i", 0, 0, 0, 10, 10, 10, 10, 0, 0, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ]) + bytes(padding)


SPEF = (b'*SPEF "IEEE 1481-1998"\n*DESIGN "tiny"\n*DATE "03:44:29 Thursday December 24, 2026"\n'
        b'*VENDOR "x"\n*DIVIDER |\n\n*D_NET n1 0.5\n*CONN\n*END\n')


def run(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)], capture_output=True, text=True)


def test_gds_dates_cleared(tmp_path):
    source = tmp_path / "a.gds"
    source.write_bytes(library())
    result = run(source, tmp_path / "b.gds")
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "b.gds").read_bytes() == library(date=bytes(24))


def test_gds_same_layout_same_bytes(tmp_path):
    other = struct.pack(">12h", 2027, 1, 2, 3, 4, 5, 2027, 1, 2, 3, 4, 5)
    assert strip_dates.strip_gds(library()) == strip_dates.strip_gds(library(date=other))


@pytest.mark.parametrize("broken", [
    library()[:-10],
    library(padding=0)[:-4],
    library() + b"\x01",
    library().replace(struct.pack(">HB", 28, 0x05), struct.pack(">HB", 27, 0x05)),
    struct.pack(">HBB", 2, 0, 2) + library(),
])
def test_gds_malformed_stream_fails(tmp_path, broken):
    source = tmp_path / "a.gds"
    source.write_bytes(broken)
    result = run(source, tmp_path / "b.gds")
    assert result.returncode == 1
    assert "FAIL" in result.stderr
    assert not (tmp_path / "b.gds").exists()


def test_gds_check_finds_other_change():
    changed = bytearray(strip_dates.strip_gds(library()))
    changed[changed.index(b"cell")] = ord("k")
    with pytest.raises(strip_dates.StreamError):
        strip_dates.check_gds(library(), bytes(changed))


def test_spef_only_date_line(tmp_path):
    source = tmp_path / "a.spef"
    source.write_bytes(SPEF)
    result = run(source, tmp_path / "b.spef")
    assert result.returncode == 0, result.stderr
    before = SPEF.splitlines()
    after = (tmp_path / "b.spef").read_bytes().splitlines()
    assert [index for index, (a, b) in enumerate(zip(before, after)) if a != b] == [2]
    assert after[2] == b'*DATE ""'
    assert len(before) == len(after)


def test_spef_without_date_fails(tmp_path):
    source = tmp_path / "a.spef"
    source.write_bytes(SPEF.replace(b"*DATE", b"*DATUM"))
    assert run(source, tmp_path / "b.spef").returncode == 1


def test_spef_check_finds_other_change():
    changed = strip_dates.strip_spef(SPEF).replace(b"0.5", b"0.6")
    with pytest.raises(strip_dates.StreamError):
        strip_dates.check_spef(SPEF, changed)
