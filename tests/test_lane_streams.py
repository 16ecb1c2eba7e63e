"""Unit test of hte_lane_streams against the model's stream packers, with Verilator."""

import random
import shutil
import subprocess
import sys
from pathlib import Path
from typing import NamedTuple

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.cleanup import encode_block  # noqa: E402
from model.streams import MagSgnPacker, MelCoder, VlcPacker, assemble  # noqa: E402
from model.synthetic import one_per_quad_block, sparse_block, uniform_block, wavelet_block  # noqa: E402


class Pair(NamedTuple):
    ms_values: list[int]
    ms_lens: list[int]
    vlc_bits: int
    vlc_count: int
    mel_syms: int
    mel_count: int


class Expected(NamedTuple):
    ms_bytes: bytes
    mel_bytes: bytes
    vlc_bytes: bytes
    lengths: tuple[int, int, int]


def expected_streams(pairs: list[Pair]) -> Expected:
    """Terminated streams of one sweep, as the lane emits them.

    A trailing 0xFF that the MagSgn termination drops has already left the
    lane in a word, so it stays in the expected words but not in ms_len.
    """
    magsgn = MagSgnPacker()
    mel = MelCoder()
    vlc = VlcPacker()
    for pair in pairs:
        for value, length in zip(pair.ms_values, pair.ms_lens):
            magsgn.put(value, length)
        vlc.put(pair.vlc_bits, pair.vlc_count)
        for index in range(pair.mel_count):
            mel.encode((pair.mel_syms >> index) & 1)
    emitted = bytes(magsgn.data)
    segment = assemble(magsgn, mel, vlc)
    ms_bytes = bytes(magsgn.data) if len(magsgn.data) > len(emitted) else emitted
    return Expected(ms_bytes, bytes(mel.data), bytes(vlc.data),
                    (segment.ms_len, segment.mel_len, segment.vlc_len))


def words(data: bytes, word_bytes: int) -> list[int]:
    padded = data + bytes(-len(data) % word_bytes)
    return [int.from_bytes(padded[i:i + word_bytes], "little")
            for i in range(0, len(padded), word_bytes)]


SOURCES = [
    ROOT / "rtl" / name
    for name in (
        "hte_thermometer.sv",
        "hte_word_packer.sv",
        "hte_magsgn_concat.sv",
        "hte_magsgn_packer.sv",
        "hte_mel_coder.sv",
        "hte_vlc_packer.sv",
        "hte_lane_streams.sv",
    )
]
BENCH = ROOT / "tests" / "unit" / "lane_streams_tb.sv"


@pytest.fixture(scope="session")
def simulator(tmp_path_factory) -> Path:
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    build = tmp_path_factory.mktemp("lane_streams")
    command = [
        "verilator", "--binary", "--timing", "-j", "1", "--assert",
        "-Wno-fatal", "--top-module", "lane_streams_tb",
        "--Mdir", str(build / "obj"), "-o", "lane_streams_tb",
        *map(str, SOURCES), str(BENCH),
    ]
    subprocess.run(command, check=True, cwd=build, capture_output=True)
    return build / "obj" / "lane_streams_tb"


def random_pair(rng: random.Random, kind: str) -> Pair:
    if kind == "empty":
        return Pair([0] * 8, [0] * 8, 0, 0, 0, 0)
    if kind == "dense":
        return Pair([rng.getrandbits(16) for _ in range(8)], [16] * 8,
                    rng.getrandbits(40), 40, rng.getrandbits(3), 3)
    if kind == "ones":
        lens = [rng.choice([16, 16, 15, 9, 1, 0]) for _ in range(8)]
        count = rng.choice([40, 40, 7, 13, 1])
        return Pair([0xFFFF] * 8, lens, (1 << count) - 1, count, 0, rng.randint(0, 3))
    if kind == "mel":
        syms = rng.choice([0, 0, 0, 7, rng.getrandbits(3)])
        return Pair([0] * 8, [0] * 8, 0, 0, syms, rng.randint(0, 3))
    lens = [rng.choice([0, 0, 1, 2, 3, 5, 8, 12, 16]) for _ in range(8)]
    values = [rng.choice([rng.getrandbits(16), 0xFFFF, 0xFFFF]) for _ in range(8)]
    count = rng.randint(0, 40)
    bits = rng.choice([rng.getrandbits(40), (1 << 40) - 1, 0x7F7F7F7F7F])
    return Pair(values, lens, bits & ((1 << count) - 1), count,
                rng.getrandbits(3), rng.randint(0, 3))


def stimulus_line(hold: int, valid: int, first: int, last: int, pair: Pair) -> str:
    values = 0
    lens = 0
    for s in range(8):
        values |= pair.ms_values[s] << (16 * s)
        lens |= pair.ms_lens[s] << (5 * s)
    word = (hold << 222) | (valid << 221) | (first << 220) | (last << 219)
    word |= (values << 91) | (lens << 51) | (pair.vlc_bits << 11)
    word |= (pair.vlc_count << 5) | (pair.mel_syms << 2) | pair.mel_count
    return f"{word:056x}"


FLUSH_CYCLES = 32


def run_case(simulator: Path, tmp_path: Path, sweeps: list[list[Pair]],
             rng: random.Random, hold_rate: float, bubble_rate: float,
             interrupted: frozenset[int] = frozenset()) -> None:
    """Sweeps listed in interrupted end without their last pair, as a soft
    reset or a memory test leaves them, and the lane then idles for the
    sequencer's flush cycles. Their words are not checked."""
    lines = []
    ignored: list[range] = []
    idle = Pair([0] * 8, [0] * 8, 0, 0, 0, 0)
    for number, sweep in enumerate(sweeps):
        if number in interrupted:
            lines += [stimulus_line(0, 0, 0, 0, idle)] * FLUSH_CYCLES
            start = len(lines)
        for index, pair in enumerate(sweep):
            while rng.random() < bubble_rate or rng.random() < hold_rate:
                held = 1 if rng.random() < 0.5 else 0
                lines.append(stimulus_line(held, 0, 0, 0, pair))
            last = index == len(sweep) - 1 and number not in interrupted
            lines.append(stimulus_line(0, 1, int(index == 0), int(last), pair))
        if number in interrupted:
            lines += [stimulus_line(0, 0, 0, 0, idle)] * FLUSH_CYCLES
            ignored.append(range(start, len(lines)))
    for _ in range(40):
        lines.append(stimulus_line(int(rng.random() < hold_rate), 0, 0, 0, idle))

    stimulus = tmp_path / "stimulus.hex"
    log = tmp_path / "outputs.log"
    stimulus.write_text("\n".join(lines) + "\n")
    subprocess.run([str(simulator), f"+stimulus={stimulus}", f"+log={log}",
                    f"+cycles={len(lines)}"], check=True, cwd=tmp_path,
                   capture_output=True)

    ms_seen: list[int] = []
    mel_seen: list[int] = []
    vlc_seen: list[int] = []
    reports = []
    for text in log.read_text().splitlines():
        field = text.split()
        if any(int(field[0]) in window for window in ignored):
            continue
        hold = int(field[1])
        ms_count, mel_valid, vlc_count, done = (int(field[2]), int(field[4]),
                                                int(field[6]), int(field[8]))
        if hold:
            assert (ms_count, mel_valid, vlc_count, done) == (0, 0, 0, 0), text
            continue
        ms_all = int(field[3], 16)
        vlc_all = int(field[7], 16)
        ms_seen += [(ms_all >> (64 * i)) & (2**64 - 1) for i in range(ms_count)]
        if mel_valid:
            mel_seen.append(int(field[5], 16))
        vlc_seen += [(vlc_all >> (32 * i)) & (2**32 - 1) for i in range(vlc_count)]
        if done:
            reports.append((int(field[9]), int(field[10]), int(field[11])))

    ms_expected: list[int] = []
    mel_expected: list[int] = []
    vlc_expected: list[int] = []
    reports_expected = []
    for number, sweep in enumerate(sweeps):
        if number in interrupted:
            continue
        streams = expected_streams(sweep)
        ms_expected += words(streams.ms_bytes, 8)
        mel_expected += words(streams.mel_bytes, 4)
        vlc_expected += words(streams.vlc_bytes, 4)
        reports_expected.append(streams.lengths)

    assert reports == reports_expected
    assert [f"{w:016x}" for w in ms_seen] == [f"{w:016x}" for w in ms_expected]
    assert [f"{w:08x}" for w in mel_seen] == [f"{w:08x}" for w in mel_expected]
    assert [f"{w:08x}" for w in vlc_seen] == [f"{w:08x}" for w in vlc_expected]


def make_sweeps(rng: random.Random, kinds: list[str], count: int,
                pairs: tuple[int, int]) -> list[list[Pair]]:
    sweeps = []
    for _ in range(count):
        length = rng.randint(*pairs)
        sweep_kind = rng.choice(kinds)
        sweeps.append([random_pair(rng, rng.choice(kinds) if sweep_kind == "mix"
                                   else sweep_kind) for _ in range(length)])
    return sweeps


def test_mixed_pairs_with_holds(simulator, tmp_path):
    rng = random.Random(1)
    sweeps = make_sweeps(rng, ["mix", "random", "dense", "ones", "empty", "mel"], 30, (4, 40))
    run_case(simulator, tmp_path, sweeps, rng, hold_rate=0.2, bubble_rate=0.1)


def test_dense_full_rate(simulator, tmp_path):
    rng = random.Random(2)
    sweeps = make_sweeps(rng, ["dense"], 6, (4, 60))
    sweeps.append([random_pair(rng, "dense") for _ in range(512)])
    sweeps.append([random_pair(rng, "ones") for _ in range(512)])
    run_case(simulator, tmp_path, sweeps, rng, hold_rate=0.0, bubble_rate=0.0)


def test_ones_everywhere(simulator, tmp_path):
    rng = random.Random(3)
    sweeps = make_sweeps(rng, ["ones"], 20, (4, 30))
    run_case(simulator, tmp_path, sweeps, rng, hold_rate=0.1, bubble_rate=0.0)


def test_empty_sweeps(simulator, tmp_path):
    rng = random.Random(4)
    sweeps = make_sweeps(rng, ["empty", "mel"], 12, (4, 12))
    run_case(simulator, tmp_path, sweeps, rng, hold_rate=0.1, bubble_rate=0.1)


def test_random_seeds(simulator, tmp_path):
    for seed in range(10, 16):
        rng = random.Random(seed)
        sweeps = make_sweeps(rng, ["mix", "random", "ones", "dense", "empty", "mel"],
                             10, (4, 24))
        case = tmp_path / f"seed{seed}"
        case.mkdir()
        run_case(simulator, case, sweeps, rng, hold_rate=0.15, bubble_rate=0.05)


def model_sweep(samples: np.ndarray, plane: int) -> list[Pair]:
    result = encode_block(samples, plane)
    pairs = [Pair(list(p.ms_values), list(p.ms_lens), p.vlc_bits, p.vlc_count,
                  p.mel_syms, p.mel_count) for p in result.pairs]
    segment = result.segment
    assert expected_streams(pairs).lengths == (segment.ms_len, segment.mel_len, segment.vlc_len)
    return pairs


def test_model_blocks(simulator, tmp_path):
    sweeps = [
        model_sweep(wavelet_block(7, 64, 64, 40.0), 0),
        model_sweep(wavelet_block(7, 64, 64, 40.0), 3),
        model_sweep(wavelet_block(8, 28, 64, 300.0), 1),
        model_sweep(sparse_block(9, 64, 16, 0.05, 4000), 2),
        model_sweep(uniform_block(10, 8, 32), 0),
        model_sweep(uniform_block(11, 4, 1024), 0),
        model_sweep(one_per_quad_block(64, 64, 24, 0), 0),
        model_sweep(np.zeros((16, 16), dtype=np.uint16), 0),
        model_sweep(uniform_block(12, 2, 16), 14),
    ]
    run_case(simulator, tmp_path, sweeps, random.Random(5), hold_rate=0.1, bubble_rate=0.05)


def test_interrupted_sweeps(simulator, tmp_path):
    rng = random.Random(6)
    sweeps = make_sweeps(rng, ["mix", "random", "ones", "dense", "mel"], 12, (4, 30))
    for seed in range(6, 10):
        rng = random.Random(seed)
        case = tmp_path / f"seed{seed}"
        case.mkdir()
        run_case(simulator, case, sweeps, rng, hold_rate=0.1, bubble_rate=0.05,
                 interrupted=frozenset({0, 3, 4, 7, 10}))
