"""Minimal HTJ2K codestream around one cleanup segment, for decoder checks.

The image is one W x H signed 16-bit component in one tile and one code-block,
with no wavelet levels, reversible, no quantization. With guard bits G = 1 and
exponent 16 the code-block has M_b = 16 magnitude bit-planes, so a cleanup pass
at plane p is signalled with M_b - 1 - p missing MSBs.
"""

import struct

GUARD_BITS = 1
EXPONENT = 16
MAGNITUDE_PLANES = GUARD_BITS + EXPONENT - 1


def _marker(code: int, body: bytes) -> bytes:
    return struct.pack(">HH", code, len(body) + 2) + body


class _HeaderBits:
    """Packet header bits, MSB first, a 7-bit byte after every 0xFF."""

    def __init__(self) -> None:
        self.data = bytearray()
        self.value = 0
        self.free = 8

    def put(self, bit: int) -> None:
        self.value = (self.value << 1) | bit
        self.free -= 1
        if self.free == 0:
            self.data.append(self.value)
            self.free = 7 if self.value == 0xFF else 8
            self.value = 0

    def put_value(self, value: int, count: int) -> None:
        for index in reversed(range(count)):
            self.put((value >> index) & 1)

    def finish(self) -> bytes:
        if self.free != 8 and not (self.free == 7 and self.value == 0):
            self.data.append(self.value << self.free)
        elif self.free == 7:
            self.data.append(0)
        return bytes(self.data)


def _block_size_exponent(size: int) -> int:
    return max(2, (size - 1).bit_length())


def _packet(segment: bytes, plane: int) -> bytes:
    header = _HeaderBits()
    header.put(1)
    header.put(1)

    missing_msbs = MAGNITUDE_PLANES - 1 - plane
    for _ in range(missing_msbs):
        header.put(0)
    header.put(1)

    # one coding pass, then the length with Lblock raised as far as needed
    header.put(0)
    length_bits = max(3, len(segment).bit_length())
    for _ in range(length_bits - 3):
        header.put(1)
    header.put(0)
    header.put_value(len(segment), length_bits)
    return header.finish() + segment


def wrap(segment: bytes, width: int, height: int, plane: int) -> bytes:
    """Codestream with the segment as the only code-block's cleanup pass."""
    x_exponent = _block_size_exponent(width)
    y_exponent = _block_size_exponent(height)
    if x_exponent > 10 or y_exponent > 10 or x_exponent + y_exponent > 12:
        raise ValueError(f"{width} x {height} does not fit one code-block")
    if not 0 <= plane < MAGNITUDE_PLANES:
        raise ValueError(f"plane {plane} is outside the code-block")

    size = _marker(0xFF51, struct.pack(
        ">HIIIIIIIIHBBB", 0x4000, width, height, 0, 0, width, height, 0, 0, 1, 0x8F, 1, 1))
    magnitude_bound = MAGNITUDE_PLANES - 8 if MAGNITUDE_PLANES > 8 else 0
    capability = _marker(0xFF50, struct.pack(">IH", 0x00020000, magnitude_bound))
    coding = _marker(0xFF52, struct.pack(
        ">BBHBBBBBB", 0, 0, 1, 0, 0, x_exponent - 2, y_exponent - 2, 0x40, 1))
    quantization = _marker(0xFF5C, struct.pack(">BB", GUARD_BITS << 5, EXPONENT << 3))

    packet = _packet(segment, plane)
    tile_length = 12 + 2 + len(packet)
    tile = struct.pack(">HHHIBB", 0xFF90, 10, 0, tile_length, 0, 1) + b"\xff\x93" + packet
    return b"\xff\x4f" + size + capability + coding + quantization + tile + b"\xff\xd9"
