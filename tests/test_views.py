import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "views_small"
CHECK = ROOT / "scripts" / "check_views.py"
STDCELL = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
           / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
CORNER = "slow_1p08V_125C"

sys.path.insert(0, str(ROOT / "scripts"))
import check_views  # noqa: E402

GDS_SCRIPT = """
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tiny")
top.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 50, 50))
labels = layout.layer(134, 25)
for name, x, y in (("clk", 5, 45), ("din", 5, 25), ("dout", 45, 25), ("VDD", 25, 45), ("VSS", 25, 5)):
    top.shapes(labels).insert(db.DText(name, x, y))
layout.write(sys.argv[1])
"""

MODEL_SCRIPT = """
read_liberty {lib}
read_verilog {netlist}
link_design tiny
read_sdc {sdc}
read_spef {spef}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tiny_{corner} {model}
"""


@pytest.fixture(scope="module")
def views(tmp_path_factory):
    folder = tmp_path_factory.mktemp("views")
    for path in CASE.iterdir():
        shutil.copy(path, folder / path.name)
    python = os.environ.get("PYTHON_EXE", "python3")
    subprocess.run([python, "-c", GDS_SCRIPT, str(folder / "tiny.gds")], check=True)

    # the model is written from the constraints as make views writes it
    sdc = folder / "model.sdc"
    sdc.write_text(check_views.model_sdc((folder / "tiny_func.sdc").read_text()))
    script = folder / "model.tcl"
    script.write_text(MODEL_SCRIPT.format(lib=STDCELL, netlist=folder / "tiny_pg.v", sdc=sdc,
                                          spef=folder / f"tiny_{CORNER}.spef", corner=CORNER,
                                          model=folder / f"tiny_{CORNER}.lib"))
    subprocess.run(["sta", "-no_splash", "-exit", str(script)], check=True, capture_output=True)
    sdc.unlink()
    script.unlink()
    return folder


def run_check(folder):
    result = subprocess.run([sys.executable, str(CHECK), str(folder), "--top", "tiny", "--corners", CORNER,
                             "--modes", "func", "--libs", str(STDCELL)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def variant(views, tmp_path, name, edit):
    folder = tmp_path / "variant"
    shutil.copytree(views, folder)
    path = folder / name
    path.write_text(edit(path.read_text()))
    return folder


def test_views_pass(views):
    code, output = run_check(views)
    assert code == 0, output
    assert "VIEWS CHECK PASS" in output
    assert re.search(r"slow_1p08V_125C: [1-9]\d* port figures", output)


def test_model_without_a_port_fails(views, tmp_path):
    def drop_din(text):
        start = text.index('pin("din")')
        depth, position = 0, text.index("{", start)
        while True:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
            if depth == 0:
                return text[:start] + text[position:]
    folder = variant(views, tmp_path, f"tiny_{CORNER}.lib", drop_din)
    code, output = run_check(folder)
    assert code == 1
    assert "model pins differ" in output and "din" in output


def test_model_with_a_changed_arc_fails(views, tmp_path):
    def shift_setup(text):
        match = re.search(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)', text)
        value = float(match.group(2)) + 0.050
        return text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):]
    folder = variant(views, tmp_path, f"tiny_{CORNER}.lib", shift_setup)
    code, output = run_check(folder)
    assert code == 1
    assert re.search(r"MISS slow_1p08V_125C: setup of din \(rise\)", output)


def test_lef_without_a_pin_fails(views, tmp_path):
    def drop_dout(text):
        return re.sub(r"  PIN dout\n.*?  END dout\n", "", text, flags=re.S)
    folder = variant(views, tmp_path, "tiny.lef", drop_dout)
    code, output = run_check(folder)
    assert code == 1
    assert "LEF pins differ" in output


def test_missing_view_fails(views, tmp_path):
    folder = tmp_path / "variant"
    shutil.copytree(views, folder)
    (folder / f"tiny_{CORNER}.spef").unlink()
    code, output = run_check(folder)
    assert code == 1
    assert "missing view" in output
