#!/usr/bin/env python3
"""Bump feed points of the top grid, as the [power] table of signoff/ctrc_top.toml."""

import math
import sys

PITCH = 50.0
FIRST = 25.0
COLUMNS = 6
ROWS = 9

# M9 straps over the whole die (flow/ctrc_top/pdn.tcl): VDD on x = 25 um and every 6.666 um from
# there, VSS halfway between, 2.0 um wide
STRAP_PITCH = 6.666
STRAP_FIRST = {"VDD": FIRST, "VSS": FIRST + STRAP_PITCH / 2.0}
PAD_HALF = 8.0
ALONG = (-7.5, -3.75, 0.0, 3.75, 7.5)


def pads(rail):
    # VDD where the column and row numbers add up to an even number, VSS where they are odd
    parity = 0 if rail == "VDD" else 1
    for column in range(COLUMNS):
        for row in range(ROWS):
            if (column + row) % 2 == parity:
                yield FIRST + PITCH * column, FIRST + PITCH * row


def straps(rail, x):
    # Centre lines of the rail's straps whose whole width lies under the pad at x
    first = STRAP_FIRST[rail]
    low = math.ceil((x - PAD_HALF + 1.0 - first) / STRAP_PITCH)
    high = math.floor((x + PAD_HALF - 1.0 - first) / STRAP_PITCH)
    return [first + STRAP_PITCH * k for k in range(low, high + 1)]


def feed_points(rail):
    for x, y in pads(rail):
        for strap in straps(rail, x):
            for step in ALONG:
                yield strap, y + step


def main():
    # List one rail's points with half the strap width, for scripts/ir_estimate.tcl
    if len(sys.argv) == 3 and sys.argv[1] == "--points":
        for x, y in feed_points(sys.argv[2]):
            print(f"{x:.3f} {y:.2f} 1.0")
        return
    out = ["# Supply feeds: the bumps on the 50 um pitch from 25 um inside the die, VDD and VSS alternating",
           "# along rows and columns, each pad given as five points along each M9 strap of its rail under",
           "# it. Written by scripts/bump_sources.py.",
           "[power]"]
    for rail in ("VDD", "VSS"):
        out.append(f"sources.{rail} = [")
        points = [f'["M9", {x:.3f}, {y:.2f}]' for x, y in feed_points(rail)]
        for start in range(0, len(points), 5):
            out.append("  " + ", ".join(points[start:start + 5]) + ",")
        out.append("]")
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
