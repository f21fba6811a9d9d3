#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_rects.py
# Overflowing global-route cells as picture rectangles
# ----------------------------------------------------------------------
"""Writes the rectangles of scripts/layout_picture.py for a congestion map.

    congestion_rects.py CONGESTION_RPT LAYOUT_RECTS OUTPUT

The core, the macros and the bands are taken from the rectangles that
scripts/report_bands.tcl wrote, and every overflowing cell of the global
router's congestion report is drawn in the port register colour (red).
"""

import re
import sys

CELL = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_rects.py CONGESTION_RPT LAYOUT_RECTS OUTPUT")
    report, layout, output = sys.argv[1:]
    with open(report) as source:
        cells = CELL.findall(source.read())
    if not cells:
        sys.exit("congestion_rects: no overflowing cells in %s" % report)
    with open(layout) as source, open(output, "w") as target:
        for line in source:
            if line.split()[:1] in (["core"], ["macro"], ["band"]):
                target.write(line)
        for cell in cells:
            target.write("port_register %s %s %s %s\n" % cell)
    print("congestion_rects: %d overflowing cells" % len(cells))


if __name__ == "__main__":
    main()
