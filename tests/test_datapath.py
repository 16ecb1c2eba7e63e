import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "datapath" / "unit"

RTL = [
    "rtl/hte_pkg.sv",
    "rtl/hte_sync.sv",
    "rtl/hte_afifo.sv",
    "rtl/hte_sram_sp512x64.sv",
    "rtl/hte_sram_sp256x32.sv",
    "rtl/hte_ingest.sv",
    "rtl/hte_sample_buf.sv",
    "rtl/hte_sequencer.sv",
    "rtl/hte_stream_buf.sv",
    "rtl/hte_egress.sv",
]

BENCH = [
    "tests/unit/datapath_tb_pkg.sv",
    "tests/unit/datapath_lane_stub.sv",
    "tests/unit/datapath_tb.sv",
]

SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def sram_models():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [str(kit / name) for name in SRAM_MODELS]


def test_datapath():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "1", "--threads", "1",
        "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "datapath_tb", "-Mdir", str(BUILD), "-o", "datapath_tb",
    ]
    command += [str(ROOT / name) for name in RTL + BENCH] + sram_models()
    subprocess.run(command, cwd=ROOT, check=True, capture_output=True, timeout=600)

    run = subprocess.run([str(BUILD / "datapath_tb")], cwd=ROOT, capture_output=True,
                         text=True, timeout=120)
    print(run.stdout)
    assert run.returncode == 0
    assert "DATAPATH PASS" in run.stdout
    assert "FAIL" not in run.stdout
