from typing import NamedTuple

import numpy as np

from model.codewords import cxt_vlc_lookup, uvlc_code
from model.streams import MagSgnPacker, MelCoder, Segment, VlcPacker, assemble


class QuadPair(NamedTuple):
    line_pair: int
    column: int
    q1_present: bool
    contexts: tuple[int, int]
    rhos: tuple[int, int]
    u: tuple[int, int]
    ms_values: tuple[int, ...]
    ms_lens: tuple[int, ...]
    vlc_bits: int
    vlc_count: int
    mel_syms: int
    mel_count: int
    magsgn_bytes: bytes
    mel_bytes: bytes
    vlc_bytes: bytes


class Cleanup(NamedTuple):
    segment: Segment
    pairs: list[QuadPair]


def quantise(samples: np.ndarray, plane: int) -> tuple[np.ndarray, np.ndarray]:
    """Magnitude mu = mag >> plane and sign bit of each sample."""
    samples = np.asarray(samples, dtype=np.uint16)
    magnitude = (samples & 0x7FFF).astype(np.int64)
    mu = magnitude >> plane if plane < 15 else np.zeros_like(magnitude)
    sign = (samples >> 15).astype(np.int64)
    return mu, sign


def exponent(mu: int) -> int:
    return (mu - 1).bit_length() + 1 if mu else 0


class _Bits:
    def __init__(self) -> None:
        self.value = 0
        self.count = 0

    def put(self, bits: int, count: int) -> None:
        self.value |= (bits & ((1 << count) - 1)) << self.count
        self.count += count


def _context_initial(left_rho: int) -> int:
    return (left_rho & 1) | (left_rho >> 1)


def _uvlc_pair(initial: bool, u0: int, u1: int, vlc: _Bits, mel_syms: list[int]) -> None:
    if initial and u0 > 0 and u1 > 0:
        both_large = u0 > 2 and u1 > 2
        mel_syms.append(int(both_large))
        if both_large:
            codes = (uvlc_code(u0 - 2), uvlc_code(u1 - 2))
        elif u0 > 2:
            code = uvlc_code(u0)
            vlc.put(code.prefix, code.prefix_length)
            vlc.put(u1 - 1, 1)
            vlc.put(code.suffix, code.suffix_length)
            vlc.put(code.extension, code.extension_length)
            return
        else:
            codes = (uvlc_code(u0), uvlc_code(u1))
    else:
        codes = (uvlc_code(u0), uvlc_code(u1))

    for code in codes:
        vlc.put(code.prefix, code.prefix_length)
    for code in codes:
        vlc.put(code.suffix, code.suffix_length)
    for code in codes:
        vlc.put(code.extension, code.extension_length)


class _QuadCode(NamedTuple):
    context: int
    rho: int
    u: int
    codeword: int
    length: int
    mel_symbol: int | None
    ms_values: list[int]
    ms_lens: list[int]


def _code_quad(initial: bool, left_rho: int, quad_mu: list[int], quad_sign: list[int], quad_exp: list[int],
               sig_above: np.ndarray, exp_above: np.ndarray) -> _QuadCode:
    """Symbols of one quad. sig_above and exp_above hold the four columns above, nw to nf."""
    rho = sum(1 << index for index in range(4) if quad_mu[index])

    if initial:
        context = _context_initial(left_rho)
        kappa = 1
    else:
        north = sig_above[0] | sig_above[1]
        west = (left_rho >> 2) != 0
        east = sig_above[2] | sig_above[3]
        context = int(north) | (int(west) << 1) | (int(east) << 2)
        kappa = 1
        if bin(rho).count("1") > 1:
            kappa = max(1, int(exp_above.max()) - 1)

    bound = max(max(quad_exp), kappa)
    u = bound - kappa if rho else 0
    eps = 0
    if u:
        eps = sum(1 << index for index in range(4) if quad_exp[index] == bound)

    codeword = length = e_k = 0
    if context or rho:
        choice = cxt_vlc_lookup(initial)[(context, rho, eps)]
        codeword, length, e_k = choice

    ms_values = [0] * 4
    ms_lens = [0] * 4
    for index in range(4):
        if quad_mu[index]:
            bits = bound - ((e_k >> index) & 1)
            ms_values[index] = (2 * (quad_mu[index] - 1) + quad_sign[index]) & ((1 << bits) - 1)
            ms_lens[index] = bits

    mel_symbol = int(rho != 0) if context == 0 else None
    return _QuadCode(context, rho, u, codeword, length, mel_symbol, ms_values, ms_lens)


def encode_block(samples: np.ndarray, plane: int) -> Cleanup:
    """HT cleanup pass of one code-block at the given plane."""
    mu, sign = quantise(samples, plane)
    height, width = mu.shape
    groups = (width + 3) // 4

    # pad to whole quad pairs plus one guard column on each side
    padded_mu = np.zeros((2 * ((height + 1) // 2), 4 * groups + 2), dtype=np.int64)
    padded_mu[:height, 1:width + 1] = mu
    padded_sign = np.zeros_like(padded_mu)
    padded_sign[:height, 1:width + 1] = sign
    exponents = np.vectorize(exponent, otypes=[np.int64])(padded_mu)
    no_row = np.zeros(padded_mu.shape[1], dtype=np.int64)

    magsgn = MagSgnPacker()
    mel = MelCoder()
    vlc = VlcPacker()
    pairs = []

    for line_pair in range(padded_mu.shape[0] // 2):
        initial = line_pair == 0
        top = 2 * line_pair
        sig_above = no_row if initial else (padded_mu[top - 1] > 0).astype(np.int64)
        exp_above = no_row if initial else exponents[top - 1]
        left_rho = 0

        for column in range(groups):
            q1_present = 4 * column + 2 < width
            codes = []
            for half in range(2 if q1_present else 1):
                x = 4 * column + 2 * half + 1
                positions = ((top, x), (top + 1, x), (top, x + 1), (top + 1, x + 1))
                code = _code_quad(
                    initial, left_rho,
                    [int(padded_mu[position]) for position in positions],
                    [int(padded_sign[position]) for position in positions],
                    [int(exponents[position]) for position in positions],
                    sig_above[x - 1:x + 3], exp_above[x - 1:x + 3],
                )
                codes.append(code)
                left_rho = code.rho

            vlc_bits = _Bits()
            for code in codes:
                vlc_bits.put(code.codeword, code.length)
            mel_syms = [code.mel_symbol for code in codes if code.mel_symbol is not None]
            u_values = [code.u for code in codes] + [0] * (2 - len(codes))
            _uvlc_pair(initial, u_values[0], u_values[1], vlc_bits, mel_syms)
            ms_values = sum((code.ms_values for code in codes), []) + [0] * 4 * (2 - len(codes))
            ms_lens = sum((code.ms_lens for code in codes), []) + [0] * 4 * (2 - len(codes))

            # feed the streams and note the bytes each one completed
            marks = (len(magsgn.data), len(mel.data), len(vlc.data))
            for value, bits in zip(ms_values, ms_lens):
                magsgn.put(value, bits)
            for symbol in mel_syms:
                mel.encode(symbol)
            vlc.put(vlc_bits.value, vlc_bits.count)

            pairs.append(QuadPair(
                line_pair, column, q1_present,
                tuple(code.context for code in codes) + (0,) * (2 - len(codes)),
                tuple(code.rho for code in codes) + (0,) * (2 - len(codes)),
                tuple(u_values), tuple(ms_values), tuple(ms_lens), vlc_bits.value, vlc_bits.count,
                sum(symbol << index for index, symbol in enumerate(mel_syms)), len(mel_syms),
                bytes(magsgn.data[marks[0]:]), bytes(mel.data[marks[1]:]), bytes(vlc.data[marks[2]:]),
            ))

    return Cleanup(assemble(magsgn, mel, vlc), pairs)
