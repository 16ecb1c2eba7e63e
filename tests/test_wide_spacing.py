"""scripts/wide_spacing.py and its deck, signoff/rules/wide_spacing.drc, on small made-up
layouts: a Metal5 strap beside a via stack's landing on a rail, and a pair of wide TopMetal2 bars
such as a core ring's. The rule values are the kit's own file."""
import os
import pathlib
import subprocess
import sys

import klayout.db as kdb
import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "wide_spacing.py"
LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal2": (134, 0)}


def layout(tmp_path, shapes, top="hte_chip", skip=()):
    """Write a GDS whose top cell holds `shapes`, {layer name: [(x1, y1, x2, y2) in um]}. Every
    layer gets a small square far from the rest, so that none is empty."""
    ly = kdb.Layout()
    ly.dbu = 0.001
    cell = ly.create_cell(top)
    for name, (number, datatype) in LAYERS.items():
        if name in skip:
            continue
        index = ly.layer(number, datatype)
        cell.shapes(index).insert(kdb.DBox(900, 900, 901, 901))
        for box in shapes.get(name, []):
            cell.shapes(index).insert(kdb.DBox(*box))
    path = tmp_path / "test.gds"
    ly.write(str(path))
    return path


def run(path, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def count(output, rule):
    for line in output.splitlines():
        if f":drc:rule/{rule}:" in line:
            return int(line.split(": ")[1].split(" of ")[0])
    raise AssertionError(f"no line for {rule} in:\n{output}")


def strap_and_landing(gap):
    # a 2.0 um Metal5 strap and a 3.98 x 0.62 um landing above it, `gap` um apart
    return {"Metal5": [(0, 0, 50, 2.0), (10, 2.0 + gap, 13.98, 2.62 + gap)]}


def test_landing_at_0_21_beside_a_strap_fails(tmp_path):
    code, output = run(layout(tmp_path, strap_and_landing(0.21)))
    assert code == 1
    # both shapes are wider than 0.39 um, and the pair counts once
    assert count(output, "M5.e") == 1
    assert "(11.99, 2.10) in hte_chip" in output
    assert "FAIL" in output


def test_landing_at_0_24_passes(tmp_path):
    code, output = run(layout(tmp_path, strap_and_landing(0.24)))
    assert code == 0, output
    assert count(output, "M5.e") == 0


def test_short_run_beside_a_strap_passes(tmp_path):
    # a run of 1.0 um is not more than 1.0 um
    shapes = {"Metal5": [(0, 0, 50, 2.0), (10, 2.21, 11.0, 2.83)]}
    code, output = run(layout(tmp_path, shapes))
    assert code == 0, output


def test_two_narrow_wires_at_0_22_pass(tmp_path):
    # the rule is about wide lines only: two 0.2 um wires on a 0.42 um pitch
    shapes = {"Metal3": [(0, 0, 50, 0.2), (0, 0.42, 50, 0.62)]}
    code, output = run(layout(tmp_path, shapes))
    assert code == 0, output


def test_narrow_wire_at_0_21_beside_a_wide_one_fails(tmp_path):
    shapes = {"Metal2": [(0, 0, 50, 0.4), (0, 0.61, 50, 0.81)]}
    code, output = run(layout(tmp_path, shapes))
    assert code == 1
    assert count(output, "M2.e") == 1


def test_ring_bars_2_apart_fail_and_5_apart_pass(tmp_path):
    close = {"TopMetal2": [(0, 0, 2000, 10), (0, 12, 2000, 22)]}
    code, output = run(layout(tmp_path, close))
    assert code == 1
    assert count(output, "TM2.bR") == 1
    apart = {"TopMetal2": [(0, 0, 2000, 10), (0, 15, 2000, 25)]}
    code, output = run(layout(tmp_path, apart))
    assert code == 0, output


def test_missing_layer_cannot_judge(tmp_path):
    code, output = run(layout(tmp_path, {}, skip=("Metal4",)))
    assert code == 2
    assert "cannot judge" in output


def test_missing_top_cell_cannot_judge(tmp_path):
    code, output = run(layout(tmp_path, {}, top="other"))
    assert code == 2


def test_missing_rule_file_cannot_judge(tmp_path):
    path = layout(tmp_path, {})
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True,
                            env={**os.environ, "PDK_ROOT": str(tmp_path)})
    assert result.returncode == 2
    assert "no rule file" in result.stderr


def test_missing_gds_cannot_judge(tmp_path):
    code, output = run(tmp_path / "none.gds")
    assert code == 2


@pytest.mark.parametrize("gap,expected", [(0.21, 1), (0.30, 0)])
def test_metal1_rule(tmp_path, gap, expected):
    # M1.e: 0.22 um beside a line wider than 0.3 um
    shapes = {"Metal1": [(0, 0, 50, 0.44), (5, 0.44 + gap, 8, 0.60 + gap)]}
    code, output = run(layout(tmp_path, shapes))
    assert count(output, "M1.e") == expected
    assert code == expected
