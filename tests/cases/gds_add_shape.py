#!/usr/bin/env python3
# ============================================================================
# gds_add_shape.py  Copy of a GDS with one square added
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_add_shape.py IN.gds OUT.gds LAYER/DATATYPE")
source, target, layer = sys.argv[1:]
number, datatype = (int(value) for value in layer.split("/"))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# A 1 um square at the middle of the top cell
center = top.bbox().center()
half = round(0.5 / layout.dbu)
square = db.Box(center.x - half, center.y - half, center.x + half, center.y + half)
top.shapes(layout.layer(number, datatype)).insert(square)

layout.write(target)
print("gds_add_shape: %s with a 1 um square on %d/%d at (%.3f, %.3f) um in %s"
      % (target, number, datatype, center.x * layout.dbu, center.y * layout.dbu, top.name))
