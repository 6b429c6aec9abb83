#!/usr/bin/env python3
# ============================================================================
# gds_rename_top.py  Copy of a GDS with its top cell renamed
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_rename_top.py IN.gds OUT.gds NAME")
source, target, name = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
old_name = top.name
top.name = name

layout.write(target)
print("gds_rename_top: %s with top cell %s renamed %s" % (target, old_name, name))
