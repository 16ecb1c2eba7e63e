import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import imagecodecs
import numpy as np
import pytest

from model import gen_cases
from model.cleanup import encode_block, quantise
from model.codestream import wrap
from model.codewords import cxt_vlc_lookup, uvlc_code
from model.hte_model import (
    STATUS_EMPTY, STATUS_REJECTED, Header, block_beats, code_block, header_beat, parse_header, run_part,
)
from model.streams import MagSgnPacker, MelCoder, VlcPacker, assemble
from model.synthetic import one_per_quad_block, sparse_block, uniform_block, wavelet_block
from model.tables import INITIAL_ROWS, LATER_ROWS, MEL_EXPONENT
from model.trace import trace_lines

ROOT = Path(__file__).resolve().parent.parent
DECODERS = {"openjph": imagecodecs.htj2k_decode, "openjpeg": imagecodecs.jpeg2k_decode}


def reconstruction(samples: np.ndarray, plane: int) -> np.ndarray:
    # both decoders add half of the plane's step to every nonzero magnitude
    # when the cleanup plane is above 0
    mu, sign = quantise(samples, plane)
    value = (mu << plane) + np.where(mu > 0, (1 << plane) >> 1, 0)
    return np.where(sign == 1, -value, value)


def check_decoders(samples: np.ndarray, plane: int) -> None:
    height, width = samples.shape
    segment = encode_block(samples, plane).segment
    codestream = wrap(segment.data, width, height, plane)
    expected = reconstruction(samples, plane)
    for name, decode in DECODERS.items():
        decoded = decode(codestream).astype(np.int64).reshape(height, width)
        assert np.array_equal(decoded, expected), f"{name}: {width}x{height} plane {plane}"


# tables

@pytest.mark.parametrize("rows, count", [(INITIAL_ROWS, 444), (LATER_ROWS, 358)])
def test_each_context_is_a_complete_prefix_code(rows, count):
    assert len(rows) == count
    for context in range(8):
        codes = [(row.codeword, row.length) for row in rows if row.context == context]
        assert sum(Fraction(1, 1 << length) for _, length in codes) == 1
        for word, length in codes:
            assert word < 1 << length
            for other, other_length in codes:
                if (other, other_length) != (word, length) and length <= other_length:
                    assert other & ((1 << length) - 1) != word


@pytest.mark.parametrize("rows", [INITIAL_ROWS, LATER_ROWS])
def test_rows_are_consistent(rows):
    for row in rows:
        assert row.e_1 & ~row.e_k == 0
        assert row.e_k & ~row.rho == 0
        if row.u_off == 0:
            assert row.e_k == row.e_1 == 0


@pytest.mark.parametrize("initial", [True, False])
def test_lookup_covers_every_pattern(initial):
    lookup = cxt_vlc_lookup(initial)
    rows = INITIAL_ROWS if initial else LATER_ROWS
    for (context, rho, eps), choice in lookup.items():
        row = next(row for row in rows if (row.context, row.rho, row.codeword, row.length) ==
                   (context, rho, choice.codeword, choice.length))
        assert row.u_off == int(eps != 0)
        assert eps & row.e_k == row.e_1
    assert len(lookup) == 8 * 81 - 1


def test_mel_exponents():
    assert MEL_EXPONENT == (0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5)


def test_uvlc_codes():
    assert uvlc_code(1)[:2] == (1, 1)
    assert uvlc_code(2)[:2] == (2, 2)
    assert uvlc_code(4) == (4, 3, 1, 1, 0, 0)
    assert uvlc_code(32) == (0, 3, 27, 5, 0, 0)
    assert uvlc_code(33) == (0, 3, 28, 5, 0, 4)
    assert uvlc_code(74) == (0, 3, 29, 5, 10, 4)


# streams

def test_magsgn_stuffs_after_0xff():
    packer = MagSgnPacker()
    packer.put((1 << 30) - 1, 30)
    assert bytes(packer.data) == bytes([0xFF, 0x7F, 0xFF, 0x7F])
    packer.put(0b10, 2)
    packer.terminate()
    assert bytes(packer.data) == bytes([0xFF, 0x7F, 0xFF, 0x7F, 0xFE])


def test_magsgn_drops_trailing_0xff():
    packer = MagSgnPacker()
    packer.put(0xFF, 8)
    packer.terminate()
    assert bytes(packer.data) == b""
    packer = MagSgnPacker()
    packer.put(0x3F, 6)
    packer.terminate()
    assert bytes(packer.data) == b""


def test_mel_runs_and_stuffing():
    coder = MelCoder()
    for symbol in (0, 0, 0, 1):
        coder.encode(symbol)
    assert coder.state == 2 and coder.run == 0
    coder = MelCoder()
    for _ in range(3 + 2 * 3):
        coder.encode(0)
    assert bytes(coder.data) == b"" and coder.value == 0b111111 and coder.free == 2


def test_vlc_stuffs_after_big_byte():
    packer = VlcPacker()
    packer.put(0b111, 3)
    assert bytes(packer.data) == bytes([0xFF, 0x7F])
    packer.put(0xFF, 8)
    assert bytes(packer.data) == bytes([0xFF, 0x7F, 0xFF])
    packer.put(0x7F, 7)
    assert bytes(packer.data) == bytes([0xFF, 0x7F, 0xFF, 0x7F])
    packer.put(0x7F, 7)
    assert bytes(packer.data) == bytes([0xFF, 0x7F, 0xFF, 0x7F])
    packer.put(0x1, 1)
    assert bytes(packer.data) == bytes([0xFF, 0x7F, 0xFF, 0x7F, 0xFF])


def test_fusion_and_scup():
    magsgn, mel, vlc = MagSgnPacker(), MelCoder(), VlcPacker()
    mel.encode(1)
    vlc.put(0b1010, 4)
    vlc.put(0b01, 2)
    segment = assemble(magsgn, mel, vlc)
    assert (segment.mel_len, segment.vlc_len) == (0, 3)
    assert segment.data == bytes([0x01, 0xA3, 0x00])

    magsgn, mel, vlc = MagSgnPacker(), MelCoder(), VlcPacker()
    mel.encode(1)
    segment = assemble(magsgn, mel, vlc)
    assert (segment.mel_len, segment.vlc_len) == (1, 2)
    assert segment.data == bytes([0x00, 0x03, 0x00])


# decoder cross-check

SHAPES = [(64, 16), (256, 16), (2, 16), (4, 1024), (28, 64), (34, 60), (3, 1024), (1, 16), (30, 17), (7, 21)]


@pytest.mark.parametrize("height, width", SHAPES)
def test_shapes_decode(height, width):
    seed = 1000 * height + width
    check_decoders(wavelet_block(seed, height, width, 40), 0)
    check_decoders(uniform_block(seed + 1, height, width, 300), 1)
    check_decoders(sparse_block(seed + 2, height, width, 0.08, 30000), 3)


def test_all_zero_decodes():
    for shape in ((64, 64), (1, 16), (3, 1024)):
        check_decoders(np.zeros(shape, dtype=np.uint16), 0)
    check_decoders(uniform_block(7, 64, 64, 100), 12)


def test_dense_decodes():
    block = uniform_block(8, 64, 64)
    for plane in (0, 5, 9):
        check_decoders(block, plane)
    check_decoders(np.full((64, 64), 0xFFFF, dtype=np.uint16), 0)


@pytest.mark.parametrize("plane", range(15))
def test_every_plane_decodes(plane):
    check_decoders(wavelet_block(9, 32, 64, 3000), plane)
    check_decoders(uniform_block(10, 16, 16), plane)


def test_trailing_0xff_magsgn_decodes():
    samples = uniform_block(485, 2, 16, 15)
    result = encode_block(samples, 0)
    packer = MagSgnPacker()
    for pair in result.pairs:
        for value, length in zip(pair.ms_values, pair.ms_lens):
            packer.put(value, length)
    assert packer.used == 0 and packer.data[-1] == 0xFF
    assert result.segment.ms_len == len(packer.data) - 1
    check_decoders(samples, 0)


def test_review_block_decodes():
    check_decoders(one_per_quad_block(64, 64, 24, 2), 2)
    check_decoders(gen_cases.heavy_mel_vlc_block(), 0)


def test_case_segments_decode():
    for name in gen_cases.CASES:
        blocks = gen_cases.CASES[name]()
        _, results = run_part(gen_cases.case_beats(blocks))
        for block, result in zip(blocks, results):
            if result.selected is None:
                continue
            plane = result.candidates[result.selected].plane
            if plane >= 15:
                assert result.segment == encode_block(block.samples, plane).segment.data
                continue
            check_decoders(block.samples, plane)


# trace

def test_trace_rebuilds_the_streams():
    samples = wavelet_block(11, 30, 40, 80)
    result = encode_block(samples, 1)
    magsgn, mel, vlc = MagSgnPacker(), MelCoder(), VlcPacker()
    for pair in result.pairs:
        for value, length in zip(pair.ms_values, pair.ms_lens):
            assert value < 1 << length or length == value == 0
            magsgn.put(value, length)
        for index in range(pair.mel_count):
            mel.encode((pair.mel_syms >> index) & 1)
        vlc.put(pair.vlc_bits, pair.vlc_count)
    assert assemble(magsgn, mel, vlc) == result.segment

    lines = trace_lines(samples, 1)
    assert len(lines) == len(result.pairs) + 5
    assert lines[-1] == f"segment {result.segment.data.hex().upper()}"


def test_trace_cli(tmp_path):
    output = tmp_path / "trace.txt"
    samples = tmp_path / "samples.hex"
    command = [sys.executable, "-m", "model.trace", "--width", "16", "--height", "6", "--plane", "2",
               "--seed", "4", "--dump-samples", str(samples), "--output", str(output)]
    subprocess.run(command, cwd=ROOT, check=True)
    again = tmp_path / "again.txt"
    command = [sys.executable, "-m", "model.trace", "--width", "16", "--height", "6", "--plane", "2",
               "--samples", str(samples), "--output", str(again)]
    subprocess.run(command, cwd=ROOT, check=True)
    assert output.read_text() == again.read_text()
    assert output.read_text().startswith("pair 0 j=0 c=0 q1=1 ")


# part behaviour

def test_header_round_trip():
    beat = header_beat(1024, 256, 14, 1023)
    assert beat == 0xFFFBFFFF
    assert parse_header(beat) == Header(1024, 256, 14, 1023)
    assert Header(1024, 256, 14, 1023).budget_bytes == 4096


@pytest.mark.parametrize("width, height, plane, rejected", [
    (16, 1, 0, False), (15, 4, 0, True), (64, 64, 15, True), (64, 64, 14, False),
    (1024, 4, 0, False), (1024, 5, 0, True), (60, 68, 0, False), (64, 66, 0, True),
])
def test_rejection(width, height, plane, rejected):
    assert Header(width, height, plane, 0).rejected == rejected


def test_rejected_block_discards_its_beats():
    beats = block_beats(uniform_block(12, 5, 8), 0, 5) + block_beats(np.zeros((1, 16), dtype=np.uint16), 0, 1023)
    assert len(beats) == 1 + 20 + 1 + 8
    output, results = run_part(beats)
    assert output[:2] == [0, STATUS_REJECTED]
    assert results[1].selected == 0 and output[2] == len(results[1].segment)


def test_selection_takes_the_finest_fit():
    samples = wavelet_block(13, 64, 64, 60)
    lengths = [candidate.length for candidate in code_block(Header(64, 64, 0, 1023), samples).candidates]
    assert lengths == sorted(lengths, reverse=True)
    for index, length in enumerate(lengths):
        field = (length + 3) // 4 - 1
        result = code_block(Header(64, 64, 0, field), samples)
        if 4 * (field + 1) < lengths[index - 1] or index == 0:
            assert result.selected == index
    assert code_block(Header(64, 64, 0, 0), samples).selected is None


def test_segment_cap():
    result = code_block(Header(64, 64, 8, 1023), uniform_block(302, 64, 64))
    assert result.candidates[0].length > 4094 >= result.candidates[1].length
    assert result.selected == 1


def test_framing():
    output, results = run_part(block_beats(wavelet_block(14, 16, 17, 30), 0, 1023))
    segment = results[0].segment
    assert len(segment) % 2 == 1
    assert output[0] == len(segment) and output[1] == 0
    assert len(output) == 2 + (len(segment) + 1) // 2
    assert output[-1] == segment[-1]
    assert output[2] == segment[0] | (segment[1] << 8)

    output, _ = run_part(block_beats(wavelet_block(14, 64, 64, 60), 0, 0))
    assert output == [0, STATUS_EMPTY]


def test_odd_sample_count_ignores_upper_half():
    samples = wavelet_block(15, 7, 21, 50)
    beats = block_beats(samples, 0, 1023)
    assert len(beats) == 1 + 74 and beats[-1] >> 16 == 0
    beats[-1] |= 0xABCD << 16
    assert run_part(beats)[0] == run_part(block_beats(samples, 0, 1023))[0]


# generated vectors

def test_cases_match_regeneration():
    for name in gen_cases.CASES:
        files, _ = gen_cases.case_files(name)
        for file, text in files.items():
            committed = gen_cases.CASES_DIR / file
            assert committed.exists(), f"{file} is missing, run python3 -m model.gen_cases"
            assert committed.read_text() == text, f"{file} differs from python3 -m model.gen_cases"


def test_case_lengths():
    for name in gen_cases.CASES:
        lines = (gen_cases.CASES_DIR / f"{name}.len.hex").read_text().splitlines()
        inputs, outputs = (int(line, 16) for line in lines[1:])
        assert len((gen_cases.CASES_DIR / f"{name}.in.hex").read_text().splitlines()) == inputs + 1
        assert len((gen_cases.CASES_DIR / f"{name}.out.hex").read_text().splitlines()) == outputs + 1
