#!/usr/bin/env python3
"""Drop map of one supply rail from the sign-off's NET.voltage.csv, as a PNG.

Each pixel takes the worst drop of the cell pins inside it; blue is no drop, red is the
limit given with --limit-mv and above. ImageMagick's convert writes the PNG.
"""
import argparse
import csv
import pathlib
import subprocess
import sys
import tempfile


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--volts", type=float, default=1.2, help="the rail's nominal voltage")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage itself")
    parser.add_argument("--limit-mv", type=float, default=19.2)
    parser.add_argument("--pixels", type=int, default=400)
    args = parser.parse_args()

    points = []
    with args.csv.open() as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                print(f"error: unreadable line {reader.line_num} of {args.csv}: {error}", file=sys.stderr)
                return 1
            drop = volts if args.ground else args.volts - volts
            points.append((x, y, drop * 1000.0))
    if not points:
        print(f"error: no pins in {args.csv}", file=sys.stderr)
        return 1

    x0 = min(p[0] for p in points)
    x1 = max(p[0] for p in points)
    y0 = min(p[1] for p in points)
    y1 = max(p[1] for p in points)
    size = args.pixels
    scale = (size - 1) / max(x1 - x0, y1 - y0)
    grid = [[None] * size for _ in range(size)]
    for x, y, drop in points:
        column = int((x - x0) * scale)
        row = size - 1 - int((y - y0) * scale)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    worst = max(p[2] for p in points)

    with tempfile.TemporaryDirectory() as folder:
        ppm = pathlib.Path(folder) / "map.ppm"
        with ppm.open("wb") as out:
            out.write(f"P6 {size} {size} 255\n".encode())
            for line in grid:
                for value in line:
                    out.write(bytes((255, 255, 255) if value is None else colour(value / args.limit_mv)))
        subprocess.run(["convert", str(ppm), str(args.png)], check=True)
    print(f"ir_map {args.csv.stem}: {len(points)} pins, worst drop {worst:.2f} mV, "
          f"red at {args.limit_mv:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
