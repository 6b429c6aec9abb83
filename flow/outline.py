#!/usr/bin/env python3
# ============================================================================
# outline.py  Core and die of a level from its first synthesis
# ============================================================================
# The floorplan stage measures the synthesized netlist's cells and memories
# ("floorplan: cells A um2, macros B um2, ..."). At the starting utilization
# they need a core of (A + B) / utilization. The die is 1.6 times as tall as
# wide, with the margin on every side. The core height is the largest whole
# number of rows for which a core of the aspect's width (the die's width
# less both margins) holds no more than that area; the core width is then
# that area over the height, to the nearest site. The die is the core
# height and both margins tall and its height over 1.6 wide, to 1 nm. The
# rule gives release 1.0's frozen outline from its freeze netlist.
#
#   outline.py FLOORPLAN_LOG [--utilization 0.53]
#
# Prints the derivation and the two settings, CORE_WIDTH and CORE_HEIGHT.

import argparse
import math
import re
import sys

SITE = 0.054
ROW = 0.270
MARGIN = 2.16
ASPECT = 1.6


def outline(cells, macros, utilization):
    need = (cells + macros) / utilization
    rows = 1
    while True:
        height = (rows + 1) * ROW
        width = (height + 2 * MARGIN) / ASPECT - 2 * MARGIN
        if width * height > need:
            break
        rows += 1
    height = rows * ROW
    sites = round(need / height / SITE)
    width = sites * SITE
    die_height = height + 2 * MARGIN
    die_width = round(die_height / ASPECT * 1000) / 1000.0
    return need, sites, rows, width, height, die_width, die_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--utilization", type=float, default=0.53)
    args = parser.parse_args()
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"FAIL outline: cannot read {args.log}: {error}")
        return 1
    found = re.findall(r"^floorplan: cells ([0-9.]+) um2, macros ([0-9.]+) um2", text, re.M)
    if len(found) != 1:
        print(f"FAIL outline: {args.log} holds {len(found)} floorplan measures, not one")
        return 1
    cells, macros = float(found[0][0]), float(found[0][1])
    need, sites, rows, width, height, die_width, die_height = outline(cells, macros, args.utilization)
    east = die_width - MARGIN - width
    print(f"outline: cells {cells:.1f} um2 and memories {macros:.1f} um2 at {100 * args.utilization:.0f}% "
          f"need a core of {need:,.1f} um2")
    print(f"outline: core {sites} sites by {rows} rows, {width:.3f} x {height:.3f} um, {width * height:,.1f} um2, "
          f"{100 * (cells + macros) / (width * height):.2f}%")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:,.1f} um2, "
          f"east margin {east:.3f} um")
    if east < 1.0:
        print("FAIL outline: the core leaves under 1 um east of it")
        return 1
    print(f"CORE_WIDTH  := {width:.3f}")
    print(f"CORE_HEIGHT := {height:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
