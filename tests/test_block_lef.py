"""Hand-off LEF generator and check on small handmade L-shaped blocks."""
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "block_lef"
GENERATOR = ROOT / "scripts" / "block_lef.py"
CHECK = ROOT / "scripts" / "check_block_lef.py"
TECH = CASES / "tech.lef"
TECH_TOP = CASES / "tech_top.lef"
NOTCH = ["--notch", "10", "8", "20", "16"]
CLEARANCE = {"M4": 0.072, "M5": 0.072, "M9": 1.0}


def run(script, *arguments):
    return subprocess.run([sys.executable, str(script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)


def generate(source, out, *options):
    return run(GENERATOR, source, out, "--tech-lef", TECH, *NOTCH, *options)


def check(lef):
    return run(CHECK, lef, *NOTCH)


def sections(path):
    """Pin shapes as (pin, layer, rect), obstructions by layer, and the lines outside OBS."""
    shapes, obstructions, kept = [], {}, []
    pin = layer = None
    inside_obs = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside_obs = True
        if not inside_obs:
            kept.append(line)
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
            if inside_obs:
                obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            rect = tuple(float(value) for value in words[1:5])
            if inside_obs:
                obstructions[layer].append(rect)
            else:
                shapes.append((pin, layer, rect))
        elif words == ["END"] and inside_obs:
            inside_obs = False
    return shapes, obstructions, kept


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-9 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-9


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


@pytest.fixture
def generated(tmp_path):
    out = tmp_path / "small_l.lef"
    result = generate(CASES / "bloated.lef", out)
    assert result.returncode == 0, result.stderr
    return out


# GENERATOR

def test_generated_lef_passes_check(generated):
    result = check(generated)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS"
    assert "result pins reachable from the notch: 4 of 4" in result.stdout


def test_bloated_input_fails_check():
    result = check(CASES / "bloated.lef")
    assert result.returncode == 1
    assert "FAULT notch: obstruction M5 (0 0 20 16) enters the notch" in result.stdout
    assert "FAULT pin: pin VDD M9 (4 0.261 5.6 15.969) lies under obstruction" in result.stdout
    assert "FAULT result: result pin res_valid cannot be reached from the notch" in result.stdout
    assert "result pins not reachable 4 of 4" in result.stdout


def test_generator_keeps_everything_but_obs(generated):
    lines = generated.read_text().splitlines()
    assert lines[0] == "# Written by scripts/block_lef.py from bloated.lef"
    _, _, kept_in = sections(CASES / "bloated.lef")
    _, _, kept_out = sections(generated)
    assert kept_out[1:] == kept_in
    assert lines[-3:] == ["  END", "END small_l", "END LIBRARY"]


def test_generator_covers_the_l_and_frees_the_notch(generated):
    _, obstructions, _ = sections(generated)
    assert list(obstructions) == ["LVTN", "M1", "M4", "M5", "M9", "Pad"]
    notch = (10, 8, 20, 16)
    for layer, rects in obstructions.items():
        assert not [rect for rect in rects if overlaps(rect, notch)], layer
        assert all(0 <= x0 and 0 <= y0 and x1 <= 20 and y1 <= 16 for x0, y0, x1, y1 in rects), layer
        pairs = [(a, b) for index, a in enumerate(rects) for b in rects[index + 1:]]
        assert not [pair for pair in pairs if overlaps(*pair)], layer
    for layer in ("LVTN", "M1"):
        assert area(obstructions[layer]) == pytest.approx(20 * 16 - 10 * 8)


def test_generator_clears_pins_out_to_their_edge(generated):
    shapes, obstructions, _ = sections(generated)
    # pin, the edge of the L it sits on or is nearest to: the cut must run from the pin to that edge
    edges = {"clk": ("y", 0), "cmd_valid": ("x", 0), "cmd_ready": ("x", 20), "scan_in": ("x", 0),
             "res_valid": ("y", 8), "res_data[0]": ("y", 8), "res_data[1]": ("x", 10), "res_last": ("x", 10)}
    for pin, layer, (x0, y0, x1, y1) in shapes:
        margin = CLEARANCE[layer] - 1e-6
        cut = [x0 - margin, y0 - margin, x1 + margin, y1 + margin]
        if pin in edges:
            axis, position = edges[pin]
            if axis == "x":
                cut[0], cut[2] = min(cut[0], position), max(cut[2], position)
            else:
                cut[1], cut[3] = min(cut[1], position), max(cut[3], position)
        blocking = [rect for rect in obstructions[layer] if overlaps(rect, cut)]
        assert not blocking, f"{pin} {layer}: {blocking}"


def test_supply_straps_keep_the_wide_metal_clearance(generated):
    _, obstructions, _ = sections(generated)
    # The VDD and VSS straps are 0.8 um apart, so one 1 um cut spans both.
    assert (0, 0, 3, 8) in obstructions["M9"]
    assert (9, 0, 14, 8) in obstructions["M9"]
    assert not [rect for rect in obstructions["M9"] if overlaps(rect, (3.001, 0, 8.999, 16))]


def test_generator_opens_pad_over_the_supply_pins(generated):
    shapes, obstructions, _ = sections(generated)
    supplies = [rect for pin, _, rect in shapes if pin in ("VDD", "VSS")]
    assert len(supplies) == 4
    for x0, y0, x1, y1 in supplies:
        # Pad's widest spacing in the case's technology LEF is 2 um
        cut = (x0 - 1.999, y0 - 1.999, x1 + 1.999, y1 + 1.999)
        assert not [rect for rect in obstructions["Pad"] if overlaps(rect, cut)], (x0, y0, x1, y1)
    # Pad stays on x 0 to 2 over both arms and on x 10 to 13 over the lower one
    assert area(obstructions["Pad"]) == pytest.approx(2 * 16 + 3 * 8)


def test_generator_run_on_its_own_output_is_stable(generated, tmp_path):
    again = tmp_path / "again.lef"
    result = generate(generated, again)
    assert result.returncode == 0, result.stderr
    first = generated.read_text().splitlines()
    second = again.read_text().splitlines()
    assert second[0] == "# Written by scripts/block_lef.py from small_l.lef"
    assert second[1:] == first[1:]


def test_generator_reads_spacing_outside_properties_and_comments(tmp_path):
    result = generate(CASES / "bloated.lef", tmp_path / "out.lef")
    assert "M4 0.072, M5 0.072, M9 1" in result.stdout


def test_generator_opens_every_layer_above_the_supply_pins(tmp_path):
    out = tmp_path / "top.lef"
    result = run(GENERATOR, CASES / "bloated_top.lef", out, "--tech-lef", TECH_TOP, *NOTCH)
    assert result.returncode == 0, result.stderr
    assert "2 of 2 supply pin shapes opened from above (um: V9 0.057, Pad 3)" in result.stdout
    shapes, obstructions, _ = sections(out)
    assert list(obstructions) == ["M5", "M9", "V9", "Pad"]
    for layer, clearance in (("V9", 0.057), ("Pad", 3.0)):
        margin = clearance - 1e-6
        for pin, _, (x0, y0, x1, y1) in shapes:
            if pin in ("VDD", "VSS"):
                cut = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
                assert not [rect for rect in obstructions[layer] if overlaps(rect, cut)], (pin, layer)
    # The straps' 3 um cuts on Pad merge into one from x 1 to 11.
    assert sorted(obstructions["Pad"]) == [(0, 0, 1, 8), (0, 8, 1, 16), (11, 0, 20, 8)]

    result = check(out)
    assert result.returncode == 0, result.stdout
    assert "supply pin shapes reachable from above: 2 of 2" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS"


def bloated_with(tmp_path, old, new):
    text = (CASES / "bloated.lef").read_text()
    assert old in text
    path = tmp_path / "bloated.lef"
    path.write_text(text.replace(old, new, 1))
    return path


@pytest.mark.parametrize("old, new, message", [
    ("        RECT  2.016 0 2.04 0.192 ;\n", "", "pin clk has no rectangle"),
    ("    LAYER Pad ;\n", "    LAYER Pad ;\n     POLYGON  0 0 20 0 20 16 ;\n", "cannot parse 'POLYGON"),
    ("    LAYER M1 ;\n", "    LAYER M1 SPACING 0.1 ;\n", "cannot parse 'LAYER M1 SPACING"),
    ("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  PROPERTY kind \"l\" ;\n", "cannot parse 'PROPERTY"),
    ("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAGATEAREA 0.1 ;\n", "cannot parse 'ANTENNAGATEAREA"),
    ("RECT  2.016 0 2.04 0.192", "RECT  2.0165 0 2.04 0.192", "off the database grid"),
    ("RECT  13.008 7.808 13.032 8 ", "RECT  13.008 7.808 13.032 8.2 ", "lies in the notch"),
    ("  SIZE 20 BY 16 ;\n", "", "has no SIZE"),
    ("END LIBRARY\n", "", "ends without END LIBRARY"),
])
def test_generator_refuses_what_it_does_not_understand(tmp_path, old, new, message):
    out = tmp_path / "out.lef"
    result = generate(bloated_with(tmp_path, old, new), out)
    assert result.returncode != 0
    assert message in result.stderr
    assert not out.exists()


def test_generator_refuses_a_missing_input(tmp_path):
    result = generate(tmp_path / "missing.lef", tmp_path / "out.lef")
    assert result.returncode != 0
    assert "missing.lef: no such file" in result.stderr


def test_generator_refuses_a_layer_without_spacing(tmp_path):
    source = bloated_with(tmp_path, "LAYER M5 ;\n        RECT  2.016", "LAYER M7 ;\n        RECT  2.016")
    text = source.read_text().replace("    LAYER M9 ;\n     RECT",
                                      "    LAYER M7 ;\n     RECT  0 0 20 16 ;\n    LAYER M9 ;\n     RECT")
    source.write_text(text)
    result = generate(source, tmp_path / "out.lef")
    assert result.returncode != 0
    assert "tech.lef: no LAYER M7" in result.stderr


def test_generator_refuses_an_obstruction_layer_outside_the_stack(tmp_path):
    result = generate(bloated_with(tmp_path, "    LAYER LVTN ;\n", "    LAYER M10 ;\n"), tmp_path / "out.lef")
    assert result.returncode != 0
    assert "obstruction layer M10 is not in the ASAP7 stack" in result.stderr


@pytest.mark.parametrize("old, new, message", [
    ("Pad", "AP", "LAYER AP is not in the ASAP7 stack"),
    ("M1", "M10", "LAYER M10 is not in the ASAP7 stack"),
    ("M4", "M6", "layers are not in the order of the ASAP7 stack: M1 M6 M5 M9 Pad"),
])
def test_generator_refuses_a_technology_lef_off_the_stack(tmp_path, old, new, message):
    text = TECH.read_text()
    assert f"LAYER {old}\n" in text and f"END {old}\n" in text
    tech = tmp_path / "tech.lef"
    tech.write_text(text.replace(f"LAYER {old}\n", f"LAYER {new}\n").replace(f"END {old}\n", f"END {new}\n"))
    result = run(GENERATOR, CASES / "bloated.lef", tmp_path / "out.lef", "--tech-lef", tech, *NOTCH)
    assert result.returncode != 0
    assert message in result.stderr


def test_generator_refuses_a_notch_off_the_corner(tmp_path):
    result = run(GENERATOR, CASES / "bloated.lef", tmp_path / "out.lef", "--tech-lef", TECH,
                 "--notch", "10", "8", "19", "16")
    assert result.returncode != 0
    assert "does not reach the die's north-east corner" in result.stderr


# CHECK

def test_good_case_passes():
    result = check(CASES / "good.lef")
    assert result.returncode == 0, result.stdout
    assert "obstructions: M1 2, M4 4, M5 6, M9 3" in result.stdout
    assert "pins checked: 4 (4 shapes)" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS"


@pytest.mark.parametrize("case, faults, summary", [
    ("notch_blocked.lef",
     ["FAULT notch: obstruction M1 (0 8 11 16) enters the notch (10 8 20 16)"],
     "obstructions in the notch 1, pin shapes under obstructions 0, result pins not reachable 0 of 2"),
    ("pin_covered.lef",
     ["FAULT pin: pin clk M5 (2.016 0 2.04 0.192) lies under obstruction (0 0 11.928 8)",
      "FAULT pin: pin VDD M9 (4 0.261 5.6 15.969) lies under obstruction (0 0 4.5 16)"],
     "obstructions in the notch 0, pin shapes under obstructions 2, result pins not reachable 0 of 2"),
    ("result_unreachable.lef",
     ["FAULT result: result pin res_data[0] cannot be reached from the notch: "
      "M4 (9.5 12 9.692 12.024) is 0.308 um short of the notch edge; "
      "M4 (9.5 12 9.692 12.024) is cut off from the notch by obstruction (9.764 11.928 10 12.096)"],
     "obstructions in the notch 0, pin shapes under obstructions 0, result pins not reachable 1 of 2"),
])
def test_bad_cases_fail(case, faults, summary):
    result = check(CASES / case)
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert lines[:-1] == faults
    assert lines[-1] == f"FAIL: {summary}"


def test_obstruction_in_front_of_a_result_pin_fails(tmp_path):
    path = tmp_path / "front.lef"
    path.write_text((CASES / "good.lef").read_text().replace(
        "     RECT  0 8 10 16 ;\n    LAYER M9 ;",
        "     RECT  0 8 10 16 ;\n     RECT  11.9 9 12.1 9.5 ;\n    LAYER M9 ;"))
    result = check(path)
    assert result.returncode == 1
    assert "FAULT notch: obstruction M5 (11.9 9 12.1 9.5) enters the notch" in result.stdout
    assert re.search(r"result pin res_valid .* cut off from the notch by obstruction \(11.9 9 12.1 9.5\)",
                     result.stdout)


def good_with(tmp_path, old, new):
    text = (CASES / "good.lef").read_text()
    assert re.search(old, text, flags=re.S)
    path = tmp_path / "case.lef"
    path.write_text(re.sub(old, new, text, flags=re.S))
    return path


@pytest.mark.parametrize("old, new, message", [
    (r"MACRO small_l.*END small_l\n", "", "no MACRO"),
    (r"  OBS\n.*  END\n", "", "has no OBS"),
    (r"res_", "out_", "has no res_ pins"),
    (r"        RECT  2.016 0 2.04 0.192 ;\n", "        POLYGON  2 0 2.04 0 2.04 0.192 ;\n",
     "cannot parse 'POLYGON"),
    (r"     RECT  0 0 3 16 ;\n", "     RECT  0 0 3 ;\n", "cannot parse 'RECT  0 0 3 ;'"),
    (r"     RECT  0 0 3 16 ;\n", "     VIA 1 1 VIA12 ;\n", "cannot parse 'VIA"),
    (r"END small_l\nEND LIBRARY\n", "", "ends inside MACRO"),
])
def test_check_fails_on_what_it_cannot_read(tmp_path, old, new, message):
    result = check(good_with(tmp_path, old, new))
    assert result.returncode == 1
    assert message in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL"


def test_check_fails_on_a_missing_file(tmp_path):
    result = check(tmp_path / "missing.lef")
    assert result.returncode == 1
    assert "missing.lef: no such file" in result.stdout


def test_covered_supply_pins_fail():
    result = check(CASES / "supply_covered.lef")
    assert result.returncode == 1
    assert result.stdout.splitlines() == [
        "FAULT supply: supply pin VDD M9 (4 0.261 5.6 15.969) lies under obstruction V9 (0 0 20 8)",
        "FAULT supply: supply pin VSS M9 (6.4 0.261 8 15.969) lies under obstruction V9 (0 0 20 8)",
        "FAULT supply: supply pin VSS M9 (6.4 0.261 8 15.969) lies under obstruction Pad (7 12 10 16)",
        "FAIL: obstructions in the notch 0, pin shapes under obstructions 0, "
        "result pins not reachable 0 of 1, supply pin shapes covered from above 2 of 2",
    ]


def test_bloated_input_fails_on_its_supply_pins():
    result = check(CASES / "bloated.lef")
    assert result.returncode == 1
    assert ("FAULT supply: supply pin VSS M9 (17.4 0.261 19 7) lies under obstruction Pad (0 0 20 16)"
            in result.stdout)
    assert result.stdout.splitlines()[-1].endswith("supply pin shapes covered from above 4 of 4")


def test_good_case_reaches_its_supply_pin_from_above():
    result = check(CASES / "good.lef")
    assert result.returncode == 0, result.stdout
    assert "supply pin shapes reachable from above: 1 of 1" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    (r"USE POWER", "USE SIGNAL", "has no supply pins"),
    (r"    LAYER M1 ;\n", "    LAYER M10 ;\n", "obstruction layer M10 is not in the ASAP7 stack"),
    (r"      LAYER M9 ;\n", "      LAYER AP ;\n", "supply pin VDD AP is not on a layer of the ASAP7 stack"),
])
def test_check_fails_when_it_cannot_place_the_supply_pins(tmp_path, old, new, message):
    result = check(good_with(tmp_path, old, new))
    assert result.returncode == 1
    assert message in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL"
