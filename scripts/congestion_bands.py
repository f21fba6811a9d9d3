#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_bands.py
# Overflow of a global-route congestion report by band and direction
# ----------------------------------------------------------------------
"""Sums the overflowing routing cells of a congestion report by band.

    congestion_bands.py CONGESTION_RPT [WEST_X [NORTH_Y UPPER_Y]]

The bands are those of specification section 9 on the second floorplan:
north band above y = 1,066.5 um, upper macro row and west column (west of
x = 301 um) from y = 658 um, middle band from y = 490 um, lower macro row
below. WEST_X (default 301 um) is the west column's east edge: 161 um on
the floorplan with the wider upper channels (R34 on). Cells with zero
capacity lie over a macro. A report with no readable cell fails.
"""

import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\)")


WEST_X = 301.0
NORTH_Y = 1066.5
UPPER_Y = 658.0


def band(x, y):
    if y >= NORTH_Y:
        return "north band"
    if y >= UPPER_Y:
        return "west column" if x < WEST_X else "upper macro row"
    if y >= 490.0:
        return "middle band"
    return "lower macro row"


def main():
    global WEST_X, NORTH_Y, UPPER_Y
    if len(sys.argv) not in (2, 3, 5):
        sys.exit("usage: congestion_bands.py CONGESTION_RPT [WEST_X [NORTH_Y UPPER_Y]]")
    try:
        if len(sys.argv) >= 3:
            WEST_X = float(sys.argv[2])
        if len(sys.argv) == 5:
            NORTH_Y = float(sys.argv[3])
            UPPER_Y = float(sys.argv[4])
    except ValueError:
        sys.exit("congestion_bands: unreadable band edge in %s" % " ".join(sys.argv[2:]))
    with open(sys.argv[1]) as source:
        text = source.read()
    entries = ENTRY.findall(text)
    if not entries or len(entries) != text.count("violation type:"):
        sys.exit("congestion_bands: %d of %d cells read in %s"
                 % (len(entries), text.count("violation type:"), sys.argv[1]))
    cells = collections.Counter()
    overflow = collections.Counter()
    zero = 0
    for direction, capacity, _, over, x, y in entries:
        key = (band(float(x), float(y)), direction.lower())
        cells[key] += 1
        overflow[key] += int(over)
        zero += capacity == "0"
    print("%d overflowing cells, overflow %d, %d of them over a macro (capacity 0)"
          % (len(entries), sum(overflow.values()), zero))
    print("%-18s %-11s %7s %9s" % ("band", "direction", "cells", "overflow"))
    for key in sorted(cells):
        print("%-18s %-11s %7d %9d" % (key[0], key[1], cells[key], overflow[key]))


if __name__ == "__main__":
    main()
