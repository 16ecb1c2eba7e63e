"""Per-quad-pair trace of the HT cleanup encoder.

One line per quad pair in HT scan order (line pairs top to bottom, pairs left
to right), then the terminated streams and the segment:

    pair N j=J c=C q1=B cx=C0,C1 rho=R0,R1 u=U0,U1 ms_values=V0,..,V7
         ms_lens=L0,..,L7 vlc_bits=X vlc_count=N mel_syms=X mel_count=N
         ms_out=HEX mel_out=HEX vlc_out=HEX
    magsgn HEX
    mel HEX
    vlc HEX
    lengths ms_len=N mel_len=N vlc_len=N
    segment HEX

A pair line is written on one line. ms_values are hexadecimal, sample 0 is the
top-left sample of quad 0 and samples 4 to 7 belong to quad 1. vlc_bits and
mel_syms are hexadecimal with bit 0 emitted first. The *_out fields are the
bytes each stream completed while taking the pair (empty when none), before
termination. The magsgn, mel and vlc lines are the terminated streams, vlc in
emission order starting with the 0xFF placeholder and with the Scup nibble
still 0xF. The segment has the Scup field set.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

from model.cleanup import Cleanup, encode_block
from model.synthetic import sparse_block, uniform_block, wavelet_block


def _hex(data: bytes) -> str:
    return data.hex().upper() or "-"


def trace_lines(samples: np.ndarray, plane: int) -> list[str]:
    result: Cleanup = encode_block(samples, plane)
    lines = []
    for index, pair in enumerate(result.pairs):
        lines.append(
            f"pair {index} j={pair.line_pair} c={pair.column} q1={int(pair.q1_present)}"
            f" cx={pair.contexts[0]},{pair.contexts[1]} rho={pair.rhos[0]:X},{pair.rhos[1]:X}"
            f" u={pair.u[0]},{pair.u[1]}"
            f" ms_values={','.join(f'{value:04X}' for value in pair.ms_values)}"
            f" ms_lens={','.join(str(length) for length in pair.ms_lens)}"
            f" vlc_bits={pair.vlc_bits:010X} vlc_count={pair.vlc_count}"
            f" mel_syms={pair.mel_syms:X} mel_count={pair.mel_count}"
            f" ms_out={_hex(pair.magsgn_bytes)} mel_out={_hex(pair.mel_bytes)} vlc_out={_hex(pair.vlc_bytes)}"
        )

    segment = result.segment
    data = segment.data
    magsgn = data[:segment.ms_len]
    mel = data[segment.ms_len:segment.ms_len + segment.mel_len]
    vlc = bytearray(reversed(data[segment.ms_len + segment.mel_len:]))
    vlc[0] = 0xFF
    vlc[1] |= 0x0F
    lines.append(f"magsgn {_hex(magsgn)}")
    lines.append(f"mel {_hex(mel)}")
    lines.append(f"vlc {_hex(bytes(vlc))}")
    lines.append(f"lengths ms_len={segment.ms_len} mel_len={segment.mel_len} vlc_len={segment.vlc_len}")
    lines.append(f"segment {_hex(data)}")
    return lines


def read_samples(path: Path, width: int, height: int) -> np.ndarray:
    words = [int(line.split()[0], 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(words) != width * height:
        raise SystemExit(f"{path}: {len(words)} samples, expected {width * height}")
    return np.array(words, dtype=np.uint16).reshape(height, width)


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(
        prog="python3 -m model.trace",
        description="Trace the HT cleanup encoder pair by pair for one block at one plane.",
        epilog="The output format is described in the docstring of model/trace.py.",
    )
    parser.add_argument("--width", type=int, required=True, help="block width W, 1 to 1024")
    parser.add_argument("--height", type=int, required=True, help="block height H, 1 to 256")
    parser.add_argument("--plane", type=int, default=0, help="coded plane p (mu = mag >> p), default 0")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--samples", type=Path, help="file of W x H samples, one 16-bit hex word a line, raster order")
    source.add_argument("--seed", type=int, help="generate a block from this seed")
    parser.add_argument("--kind", choices=("uniform", "sparse", "wavelet", "zero"), default="wavelet",
                        help="generated block kind, default wavelet")
    parser.add_argument("--scale", type=float, default=40.0, help="wavelet scale or largest magnitude, default 40")
    parser.add_argument("--density", type=float, default=0.1, help="sparse block density, default 0.1")
    parser.add_argument("--dump-samples", type=Path, help="also write the block's samples in the --samples format")
    parser.add_argument("--output", type=Path, help="write the trace here instead of standard output")
    args = parser.parse_args(argv)

    if args.samples:
        samples = read_samples(args.samples, args.width, args.height)
    else:
        shape = (args.height, args.width)
        if args.kind == "uniform":
            samples = uniform_block(args.seed, *shape, int(args.scale))
        elif args.kind == "sparse":
            samples = sparse_block(args.seed, *shape, args.density, int(args.scale))
        elif args.kind == "wavelet":
            samples = wavelet_block(args.seed, *shape, args.scale)
        else:
            samples = np.zeros(shape, dtype=np.uint16)

    if args.dump_samples:
        args.dump_samples.write_text("".join(f"{int(value):04X}\n" for value in samples.reshape(-1)))

    text = "\n".join(trace_lines(samples, args.plane)) + "\n"
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
