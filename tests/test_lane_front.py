"""Lane front against the model, pair by pair, in a Verilator build of hte_lane."""

import os
import re
import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from model.cleanup import encode_block

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SOURCES = [
    "rtl/hte_sram_tp256x32.sv",
    "rtl/hte_cxtvlc_rom.sv",
    "rtl/hte_sample_exponent.sv",
    "rtl/hte_uvlc_pair.sv",
    "rtl/hte_lane_front.sv",
    "rtl/hte_row_store.sv",
    "rtl/hte_thermometer.sv",
    "rtl/hte_word_packer.sv",
    "rtl/hte_magsgn_concat.sv",
    "rtl/hte_magsgn_packer.sv",
    "rtl/hte_mel_coder.sv",
    "rtl/hte_vlc_packer.sv",
    "rtl/hte_lane_streams.sv",
    "rtl/hte_lane.sv",
    "tests/unit/lane_front_tb.sv",
]


SIGN = 0x8000
LARGEST = 0x7FFF


def signed_samples(rng: np.random.Generator, magnitudes: np.ndarray) -> np.ndarray:
    magnitudes = np.minimum(magnitudes, LARGEST)
    signs = rng.integers(0, 2, magnitudes.shape) * SIGN
    return (magnitudes | np.where(magnitudes > 0, signs, 0)).astype(np.uint16)


def uniform(rng: np.random.Generator, height: int, width: int, largest: int = LARGEST) -> np.ndarray:
    return signed_samples(rng, rng.integers(0, largest + 1, (height, width)))


def sparse(rng: np.random.Generator, height: int, width: int, density: float, largest: int) -> np.ndarray:
    keep = rng.random((height, width)) < density
    return np.where(keep, uniform(rng, height, width, largest), 0).astype(np.uint16)


def laplacian(rng: np.random.Generator, height: int, width: int, scale: float) -> np.ndarray:
    rows = np.linspace(0.0, 1.0, height)[:, None]
    columns = np.linspace(0.0, 1.0, width)[None, :]
    envelope = 0.2 + 0.8 * np.abs(np.sin(3.0 * rows + 1.0) * np.cos(2.0 * columns))
    magnitudes = np.rint(np.abs(rng.laplace(0.0, scale, (height, width))) * envelope).astype(np.int64)
    return signed_samples(rng, magnitudes)


def blocks() -> list[tuple[str, np.ndarray, int]]:
    rng = np.random.default_rng(20260)
    cases = [
        ("narrow_laplacian", laplacian(rng, 64, 16, 200.0), 0),
        ("narrow_sparse", sparse(rng, 64, 16, 0.2, 4000), 2),
        ("wide", laplacian(rng, 4, 1024, 100.0), 1),
        ("clipped_64x28", laplacian(rng, 28, 64, 80.0), 0),
        ("clipped_60x34", sparse(rng, 34, 60, 0.3, 3000), 3),
        ("odd_width", laplacian(rng, 30, 17, 50.0), 0),
        ("wide_odd_height", uniform(rng, 3, 1024, 500), 4),
        ("single_row", uniform(rng, 1, 16, 2000), 0),
        ("all_zero", np.zeros((32, 32), dtype=np.uint16), 0),
        ("dense", uniform(rng, 64, 64), 0),
    ]
    for plane in range(16):
        cases.append((f"plane_{plane}", laplacian(rng, 16, 16, 3000.0), plane))
    return cases


def pair_stimulus(samples: np.ndarray, plane: int) -> list[str]:
    height, width = samples.shape
    groups = (width + 3) // 4
    line_pairs = (height + 1) // 2
    padded = np.zeros((2 * line_pairs, 4 * groups), dtype=np.uint64)
    padded[:height, :width] = samples
    lines = []
    for j in range(line_pairs):
        for c in range(groups):
            even = sum(int(padded[2 * j, 4 * c + k]) << (16 * k) for k in range(4))
            odd = sum(int(padded[2 * j + 1, 4 * c + k]) << (16 * k) for k in range(4))
            flags = (int(j == 0 and c == 0) | int(j == line_pairs - 1 and c == groups - 1) << 1
                     | int(j == 0) << 2 | int(c == 0) << 3 | int(c == groups - 1) << 4
                     | int(4 * c + 2 < width) << 5)
            lines.append(f"{flags:02x}{plane:02x}{c:02x}{odd:016x}{even:016x}")
    return lines


def pair_expected(pairs, line_count: int) -> list[str]:
    lines = []
    for index, pair in enumerate(pairs):
        word = 0
        for n in range(8):
            word |= pair.ms_values[n] << (16 * n)
            word |= pair.ms_lens[n] << (128 + 5 * n)
        word |= pair.vlc_bits << 168
        word |= pair.vlc_count << 208
        word |= pair.mel_syms << 214
        word |= pair.mel_count << 217
        word |= int(index == 0) << 219
        word |= int(index == line_count - 1) << 220
        lines.append(f"{word:056x}")
    return lines


@pytest.fixture(scope="module")
def simulation(tmp_path_factory) -> str:
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    work = tmp_path_factory.mktemp("lane_front")

    stimulus, expected, lengths = [], [], []
    for _, samples, plane in blocks():
        result = encode_block(samples, plane)
        block_lines = pair_stimulus(samples, plane)
        assert len(block_lines) == len(result.pairs)
        stimulus += block_lines
        expected += pair_expected(result.pairs, len(block_lines))
        segment = result.segment
        lengths.append(f"{segment.ms_len:04x}{segment.mel_len:04x}{segment.vlc_len:04x}")
    (work / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (work / "expected.hex").write_text("\n".join(expected) + "\n")
    (work / "lengths.hex").write_text("\n".join(lengths) + "\n")

    build = [
        "verilator", "--binary", "--timing", "-j", "1", "--threads", "1", "-DFUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "lane_front_tb",
        "--Mdir", str(work / "obj"), "-o", "lane_front_tb",
        str(SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        str(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ] + [str(ROOT / source) for source in SOURCES]
    subprocess.run(build, check=True, capture_output=True, text=True, timeout=900)

    run = [
        str(work / "obj" / "lane_front_tb"),
        f"+pairs={len(stimulus)}", f"+blocks={len(lengths)}", "+hold=20", "+bubble=10", "+seed=7",
        f"+stimulus={work / 'stimulus.hex'}", f"+expected={work / 'expected.hex'}",
        f"+lengths={work / 'lengths.hex'}",
    ]
    completed = subprocess.run(run, check=True, capture_output=True, text=True, timeout=600)
    return completed.stdout


def test_front_matches_model(simulation: str) -> None:
    summary = re.search(r"FRONT pairs (\d+) of (\d+) \(sent \d+\), mismatches (\d+), row store collisions (\d+)", simulation)
    assert summary, simulation[-3000:]
    assert "FRONT PASS" in simulation, simulation[-3000:]


def test_lane_lengths_match_model(simulation: str) -> None:
    assert "LENGTHS PASS" in simulation, simulation[-3000:]


def test_cxtvlc_rom_matches_model() -> None:
    check = subprocess.run(["python3", str(ROOT / "scripts" / "check_cxtvlc_tables.py")],
                           capture_output=True, text=True, timeout=120)
    assert check.returncode == 0, check.stdout + check.stderr
