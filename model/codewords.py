from functools import lru_cache
from typing import NamedTuple

from model.tables import INITIAL_ROWS, LATER_ROWS, CxtVlcRow


class VlcChoice(NamedTuple):
    codeword: int
    length: int
    e_k: int


def _popcount(value: int) -> int:
    return bin(value).count("1")


def _choose_row(rows: tuple[CxtVlcRow, ...], context: int, rho: int, eps: int) -> CxtVlcRow:
    candidates = [row for row in rows if row.context == context and row.rho == rho]
    if eps == 0:
        matches = [row for row in candidates if row.u_off == 0]
        return matches[0]

    # among the rows that describe eps, take the one with the fewest bits in
    # total (codeword plus MagSgn bits), then the earliest in the table
    matches = [row for row in candidates if row.u_off == 1 and (eps & row.e_k) == row.e_1]
    best = min(range(len(matches)), key=lambda index: (matches[index].length - _popcount(matches[index].e_k), index))
    return matches[best]


@lru_cache(maxsize=None)
def cxt_vlc_lookup(initial: bool) -> dict[tuple[int, int, int], VlcChoice]:
    """Encoder lookup keyed by (context, rho, eps).

    eps marks the samples whose exponent equals U_q and is 0 exactly when u_off
    is 0. Context 0 with rho 0 has no codeword and no key.
    """
    rows = INITIAL_ROWS if initial else LATER_ROWS
    lookup = {}
    for context in range(8):
        for rho in range(16):
            if context == 0 and rho == 0:
                continue
            for eps in range(16):
                if eps & ~rho:
                    continue
                row = _choose_row(rows, context, rho, eps)
                lookup[(context, rho, eps)] = VlcChoice(row.codeword, row.length, row.e_k)
    return lookup


class UvlcCode(NamedTuple):
    prefix: int
    prefix_length: int
    suffix: int
    suffix_length: int
    extension: int
    extension_length: int


def uvlc_code(u: int) -> UvlcCode:
    """U-VLC prefix, suffix and extension of u (0 codes nothing)."""
    if u == 0:
        return UvlcCode(0, 0, 0, 0, 0, 0)
    if u == 1:
        return UvlcCode(0b1, 1, 0, 0, 0, 0)
    if u == 2:
        return UvlcCode(0b10, 2, 0, 0, 0, 0)
    if u <= 4:
        return UvlcCode(0b100, 3, u - 3, 1, 0, 0)
    if u <= 32:
        return UvlcCode(0b000, 3, u - 5, 5, 0, 0)
    if u <= 74:
        return UvlcCode(0b000, 3, 28 + (u - 33) % 4, 5, (u - 33) // 4, 4)
    raise ValueError(f"u = {u} cannot be coded")
