import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
UNIT = ROOT / "tests" / "unit"

CELL_MODELS = [UNIT / "sg13g2_slgcp_1.sv", UNIT / "sg13g2_mux2_1.sv", UNIT / "sg13g2_buf_1.sv"]

SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def sram_models():
    pdk_root = os.environ.get("PDK_ROOT")
    assert pdk_root, "PDK_ROOT is not set, the kit SRAM models are needed"
    folder = pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [folder / name for name in SRAM_MODELS]
    for model in models:
        assert model.is_file(), f"missing kit model {model}"
    return models


BENCHES = {
    "clkrst": [RTL / "hte_pkg.sv", RTL / "hte_clkrst.sv", RTL / "hte_rst_sync.sv",
               RTL / "hte_clkgate.sv", RTL / "hte_clkmux.sv", RTL / "hte_clkbuf.sv"] + CELL_MODELS,
    "spi": [RTL / "hte_sync.sv", RTL / "hte_spi.sv"],
    "tap": [RTL / "hte_pkg.sv", RTL / "hte_sync.sv", RTL / "hte_tap.sv"],
    "egress": [RTL / "hte_pkg.sv", RTL / "hte_sync.sv", RTL / "hte_afifo.sv", RTL / "hte_egress.sv"],
    "ingest": [RTL / "hte_sync.sv", RTL / "hte_afifo.sv", RTL / "hte_ingest.sv"],
    "mbist": [RTL / "hte_pkg.sv", RTL / "hte_sync.sv", RTL / "hte_mbist.sv",
              RTL / "hte_sram_sp512x64.sv", RTL / "hte_sram_sp256x32.sv",
              RTL / "hte_sram_tp256x32.sv"],
}


@pytest.mark.parametrize("name", sorted(BENCHES))
def test_unit(name, tmp_path):
    assert shutil.which("verilator"), "verilator is not on PATH"
    sources = list(BENCHES[name])
    if name == "mbist":
        sources += sram_models()
    sources.append(UNIT / f"{name}_tb.sv")

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-LATCH", "-DFUNCTIONAL",
         "-j", "1", "--threads", "1", "--top-module", f"{name}_tb",
         "-Mdir", str(tmp_path / "obj")] + [str(source) for source in sources],
        capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stdout + build.stderr

    run = subprocess.run([str(tmp_path / "obj" / f"V{name}_tb")],
                         capture_output=True, text=True, timeout=120)
    print(run.stdout)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "FAIL" not in run.stdout
    assert f"PASS {name}" in run.stdout
