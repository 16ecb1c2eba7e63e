#!/usr/bin/env python3
"""Print the die side and the core box (um) for a core side, as the flow's DIE_AREA and CORE_AREA."""
import math
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
EDGE = 70 + 70 + 180 + 30


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    side = float(sys.argv[1])
    width = round(math.floor(side / SITE_WIDTH + 1e-9) * SITE_WIDTH, 3)
    height = round(math.floor(side / ROW_HEIGHT + 1e-9) * ROW_HEIGHT, 3)
    left = snap_up(EDGE, SITE_WIDTH)
    bottom = snap_up(EDGE, ROW_HEIGHT)
    die = snap_up(max(2 * left + width, 2 * bottom + height), 0.01)
    print(f"{die:.2f} {left:.2f} {bottom:.2f} {left + width:.2f} {bottom + height:.2f}")


if __name__ == "__main__":
    main()
