"""Test blocks from integer arithmetic on random.Random, so that a seed gives
the same samples on every platform and Python version."""

import random

import numpy as np

SIGN = 0x8000
MAX_MAGNITUDE = 0x7FFF

# ln 2 in Q16
LN2_Q16 = 45426


def _bits(rng: random.Random, count: int) -> int:
    return int(rng.random() * (1 << count))


def _signed(rng: random.Random, magnitude: int) -> int:
    magnitude = min(magnitude, MAX_MAGNITUDE)
    return magnitude | (SIGN if magnitude and _bits(rng, 1) else 0)


def uniform_block(seed: int, height: int, width: int, largest: int = MAX_MAGNITUDE) -> np.ndarray:
    rng = random.Random(seed)
    values = [_signed(rng, _bits(rng, 16) % (largest + 1)) for _ in range(height * width)]
    return np.array(values, dtype=np.uint16).reshape(height, width)


def sparse_block(seed: int, height: int, width: int, density: float, largest: int) -> np.ndarray:
    rng = random.Random(seed)
    values = []
    for _ in range(height * width):
        keep = rng.random() < density
        magnitude = 1 + _bits(rng, 16) % largest
        values.append(_signed(rng, magnitude) if keep else 0)
    return np.array(values, dtype=np.uint16).reshape(height, width)


def _triangle_q8(position: int, phase: int, period: int) -> int:
    ramp = ((position + phase) % period) * 512 // period
    return 256 - abs(ramp - 256)


def wavelet_block(seed: int, height: int, width: int, scale: float) -> np.ndarray:
    """Laplacian-like coefficients whose scale varies smoothly across the block."""
    rng = random.Random(seed)
    scale_q8 = int(round(scale * 256))
    row_phase = _bits(rng, 8)
    column_phase = _bits(rng, 8)
    values = []
    for row in range(height):
        for column in range(width):
            envelope_q8 = 40 + (216 * _triangle_q8(row, row_phase, 96) * _triangle_q8(column, column_phase, 160) >> 16)

            # an exponential variate from a geometric integer part and a uniform fraction
            word = _bits(rng, 32) | (1 << 31)
            whole = (word & -word).bit_length() - 1
            exponential_q16 = ((whole << 16) + _bits(rng, 16)) * LN2_Q16 >> 16
            magnitude = (scale_q8 * envelope_q8 * exponential_q16) >> 32
            values.append(_signed(rng, magnitude))
    return np.array(values, dtype=np.uint16).reshape(height, width)


def one_per_quad_block(height: int, width: int, magnitude: int, plane: int) -> np.ndarray:
    """The top-left sample of every quad has the given magnitude at the plane."""
    block = np.zeros((height, width), dtype=np.uint16)
    block[0::2, 0::2] = magnitude << plane
    return block
