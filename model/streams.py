from typing import NamedTuple

from model.tables import MEL_EXPONENT


class MagSgnPacker:
    """Forward stream, LSB first, a 7-bit byte after every 0xFF."""

    def __init__(self) -> None:
        self.data = bytearray()
        self.value = 0
        self.used = 0
        self.capacity = 8

    def put(self, bits: int, count: int) -> None:
        for index in range(count):
            self.value |= ((bits >> index) & 1) << self.used
            self.used += 1
            if self.used == self.capacity:
                self.data.append(self.value)
                self.capacity = 7 if self.value == 0xFF else 8
                self.value = 0
                self.used = 0

    def terminate(self) -> None:
        # pad with ones, which the decoder supplies itself past the end, so a
        # padded byte of 0xFF and a trailing 0xFF byte are both dropped
        if self.used:
            self.value |= ((1 << (self.capacity - self.used)) - 1) << self.used
            if self.value != 0xFF:
                self.data.append(self.value)
        elif self.capacity == 7:
            self.data.pop()
        self.value = 0
        self.used = 0


class MelCoder:
    """Adaptive run-length coder, MSB first, a 7-bit byte after every 0xFF."""

    def __init__(self) -> None:
        self.data = bytearray()
        self.value = 0
        self.free = 8
        self.state = 0
        self.run = 0

    def _bit(self, bit: int) -> None:
        self.value = (self.value << 1) | bit
        self.free -= 1
        if self.free == 0:
            self.data.append(self.value)
            self.free = 7 if self.value == 0xFF else 8
            self.value = 0

    def encode(self, symbol: int) -> None:
        exponent = MEL_EXPONENT[self.state]
        if symbol == 0:
            self.run += 1
            if self.run == 1 << exponent:
                self._bit(1)
                self.run = 0
                self.state = min(12, self.state + 1)
            return

        self._bit(0)
        for index in reversed(range(exponent)):
            self._bit((self.run >> index) & 1)
        self.run = 0
        self.state = max(0, self.state - 1)

    def flush_run(self) -> None:
        # an unfinished run is closed as a whole one
        if self.run:
            self._bit(1)
            self.run = 0


class VlcPacker:
    """Backward stream, LSB first into each byte.

    A byte that follows one above 0x8F holds 7 bits when those bits are all
    ones, with a 0 stuffed in bit 7. The stream opens with the Scup
    placeholders: 0xFF, then a byte whose low nibble is 0xF.
    """

    def __init__(self) -> None:
        self.data = bytearray([0xFF])
        self.value = 0x0F
        self.used = 4
        self.after_big = True

    def put(self, bits: int, count: int) -> None:
        for index in range(count):
            self.value |= ((bits >> index) & 1) << self.used
            self.used += 1
            if self.used == 7 and self.after_big and self.value == 0x7F:
                self._emit()
            elif self.used == 8:
                self._emit()

    def _emit(self) -> None:
        self.data.append(self.value)
        self.after_big = self.value > 0x8F
        self.value = 0
        self.used = 0


class Segment(NamedTuple):
    data: bytes
    ms_len: int
    mel_len: int
    vlc_len: int


def terminate_mel_vlc(mel: MelCoder, vlc: VlcPacker) -> None:
    mel.flush_run()

    mel_value = (mel.value << mel.free) & 0xFF
    mel_mask = (0xFF << mel.free) & 0xFF
    vlc_mask = (1 << vlc.used) - 1
    if mel_mask == 0 and vlc_mask == 0:
        return

    # fuse the two partial bytes when their bits do not collide, the result is
    # not 0xFF and the Scup nibble byte is already complete, and count the
    # fused byte as the last VLC byte
    fused = mel_value | vlc.value
    fits = (mel_value & vlc_mask & ~vlc.value) == 0 and (vlc.value & mel_mask & ~mel_value) == 0
    if fits and fused != 0xFF and len(vlc.data) > 1:
        vlc.data.append(fused)
    else:
        mel.data.append(mel_value)
        vlc.data.append(vlc.value)
    mel.value = 0
    mel.free = 8
    vlc.value = 0
    vlc.used = 0


def assemble(magsgn: MagSgnPacker, mel: MelCoder, vlc: VlcPacker) -> Segment:
    """Terminate the three streams and join them with the Scup field set."""
    magsgn.terminate()
    terminate_mel_vlc(mel, vlc)

    data = bytearray(magsgn.data) + mel.data + bytes(reversed(vlc.data))
    suffix_length = len(mel.data) + len(vlc.data)
    data[-1] = suffix_length >> 4
    data[-2] = (data[-2] & 0xF0) | (suffix_length & 0x0F)
    return Segment(bytes(data), len(magsgn.data), len(mel.data), len(vlc.data))
