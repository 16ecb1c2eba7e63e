"""Expected port behaviour of hte_chip: blocks in, frames out."""

import math
from typing import NamedTuple

import numpy as np

from model.cleanup import encode_block

LANES = 1
CANDIDATES = 2 * LANES
MAX_SEGMENT = 4094
MAX_MEL_VLC = 2048
MAX_WORDS = 512
STATUS_EMPTY = 1 << 5
STATUS_REJECTED = 1 << 6


class Header(NamedTuple):
    width: int
    height: int
    base_plane: int
    budget_field: int

    @property
    def budget_bytes(self) -> int:
        return 4 * (self.budget_field + 1)

    @property
    def sample_beats(self) -> int:
        return (self.width * self.height + 1) // 2

    @property
    def rejected(self) -> bool:
        words = math.ceil(self.width / 4) * math.ceil(self.height / 2)
        return self.width < 16 or self.base_plane == 15 or words > MAX_WORDS


class Candidate(NamedTuple):
    plane: int
    ms_len: int
    mel_len: int
    vlc_len: int

    @property
    def length(self) -> int:
        return self.ms_len + self.mel_len + self.vlc_len


class BlockResult(NamedTuple):
    header: Header
    candidates: tuple[Candidate, ...]
    selected: int | None
    segment: bytes

    @property
    def status(self) -> int:
        if self.header.rejected:
            return STATUS_REJECTED
        if self.selected is None:
            return STATUS_EMPTY
        return self.candidates[self.selected].plane


def header_beat(width: int, height: int, base_plane: int, budget_field: int) -> int:
    return ((width - 1) & 0x3FF) | (((height - 1) & 0xFF) << 10) | ((base_plane & 0xF) << 18) | ((budget_field & 0x3FF) << 22)


def parse_header(beat: int) -> Header:
    return Header((beat & 0x3FF) + 1, ((beat >> 10) & 0xFF) + 1, (beat >> 18) & 0xF, (beat >> 22) & 0x3FF)


def sample_beats(samples: np.ndarray) -> list[int]:
    flat = [int(value) for value in np.asarray(samples, dtype=np.uint16).reshape(-1)]
    if len(flat) % 2:
        flat.append(0)
    return [flat[index] | (flat[index + 1] << 16) for index in range(0, len(flat), 2)]


def block_beats(samples: np.ndarray, base_plane: int, budget_field: int) -> list[int]:
    height, width = np.asarray(samples).shape
    return [header_beat(width, height, base_plane, budget_field)] + sample_beats(samples)


def code_block(header: Header, samples: np.ndarray, lanes: int = LANES) -> BlockResult:
    """Size every candidate plane, then code the finest one that fits."""
    if header.rejected:
        return BlockResult(header, (), None, b"")

    results = [encode_block(samples, header.base_plane + index) for index in range(2 * lanes)]
    candidates = tuple(
        Candidate(header.base_plane + index, result.segment.ms_len, result.segment.mel_len, result.segment.vlc_len)
        for index, result in enumerate(results)
    )

    limit = min(header.budget_bytes, MAX_SEGMENT)
    for index, candidate in enumerate(candidates):
        if candidate.length <= limit and candidate.mel_len + candidate.vlc_len <= MAX_MEL_VLC:
            return BlockResult(header, candidates, index, results[index].segment.data)
    return BlockResult(header, candidates, None, b"")


def frame_beats(block: BlockResult) -> list[int]:
    data = block.segment
    beats = [len(data), block.status]
    for index in range(0, len(data), 2):
        upper = data[index + 1] if index + 1 < len(data) else 0
        beats.append(data[index] | (upper << 8))
    return beats


def run_part(input_beats: list[int], lanes: int = LANES) -> tuple[list[int], list[BlockResult]]:
    """Frames and per-block figures for a stream of header and sample beats."""
    output: list[int] = []
    blocks: list[BlockResult] = []
    position = 0
    while position < len(input_beats):
        header = parse_header(input_beats[position])
        payload = input_beats[position + 1:position + 1 + header.sample_beats]
        if len(payload) != header.sample_beats:
            raise ValueError(f"block at beat {position} needs {header.sample_beats} sample beats, {len(payload)} remain")
        position += 1 + header.sample_beats

        samples = np.zeros(2 * len(payload), dtype=np.uint16)
        samples[0::2] = [beat & 0xFFFF for beat in payload]
        samples[1::2] = [beat >> 16 for beat in payload]
        samples = samples[:header.width * header.height].reshape(header.height, header.width)

        block = code_block(header, samples, lanes)
        blocks.append(block)
        output.extend(frame_beats(block))
    return output, blocks


def expected_output(input_beats: list[int]) -> list[int]:
    return run_part(input_beats)[0]
