import json
import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
UNIT = ROOT / "tests" / "unit"
DESIGN = json.loads((ROOT / "design.json").read_text())

CELL_MODELS = [UNIT / "sg13g2_slgcp_1.sv", UNIT / "sg13g2_mux2_1.sv", UNIT / "sg13g2_buf_1.sv"]

SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    assert pdk_root, "PDK_ROOT is not set, the kit's SRAM and pad models are needed"
    kit = pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    models += [kit / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
    for model in models:
        assert model.is_file(), f"missing kit model {model}"
    return models


def package_copy(lanes, folder):
    text = (ROOT / "rtl" / "hte_pkg.sv").read_text()
    line = "localparam int LANES = 1;"
    assert text.count(line) == 1, f"rtl/hte_pkg.sv no longer holds '{line}'"
    package = folder / "hte_pkg.sv"
    package.write_text(text.replace(line, f"localparam int LANES = {lanes};"))
    return package


# The part is built with one lane. The gate_lanes run sets CTRL.gate_en while the first
# block ends its third sweep, which only a build of two or more lanes can get wrong.
# The C++ is compiled without optimization, because the build then takes under a minute
# instead of four and the run is short.
@pytest.mark.parametrize("lanes", [2, 3])
def test_gate_lanes(lanes, tmp_path):
    assert shutil.which("verilator"), "verilator is not on PATH"
    sources = [package_copy(lanes, tmp_path)]
    sources += [ROOT / name for name in DESIGN["files"] if name != "rtl/hte_pkg.sv"]
    sources += CELL_MODELS + kit_models()
    sources += [ROOT / name for name in DESIGN["bench"]["files"]]

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "--timescale", DESIGN["bench"]["timescale"], "-j", "3", "--threads", "1",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
         "--top-module", DESIGN["bench"]["top"], "-Mdir", str(tmp_path / "obj"), "-o", "hte_tb"]
        + [str(source) for source in sources],
        capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-4000:] + build.stderr[-4000:]

    run = subprocess.run([str(tmp_path / "obj" / "hte_tb"), "+test=gate_lanes"], cwd=ROOT,
                         capture_output=True, text=True, timeout=120)
    print(run.stdout)
    assert run.returncode == 0, run.stdout + run.stderr
    assert f"MBIST register: {10 + lanes} bits" in run.stdout
    assert f"{lanes} lanes" in run.stdout
    assert "FAIL" not in run.stdout
    assert "BENCH PASS" in run.stdout
