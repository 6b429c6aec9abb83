#!/usr/bin/env python3
# ============================================================================
# merge_gds.py  Final DEF streamed to GDS with the cells' layouts
# ============================================================================

import glob
import os
import re
import sys

import klayout.db as db

# The kit ships no layout for its fake memories. They keep the pins that
# their LEF gives, so the wires that reach them still end on drawn metal.
ALLOW_EMPTY = re.compile(r"fake.*")


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: merge_gds.py PLATFORM_DIR FINAL.def OUT.gds")
    platform, def_path, gds_path = sys.argv[1:]
    platform = os.path.abspath(platform)

    # Technology and views
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options

    lef_dir = os.path.join(platform, "lef")
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    memory_lefs = sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
    options.lefdef_config.lef_files = [tech_lef] + cell_lefs + memory_lefs
    options.lefdef_config.read_lef_with_def = False

    masters = set()
    for path in cell_lefs + memory_lefs:
        masters |= lef_macros(path)

    # Design
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cell layouts
    library = db.Layout()
    for vt in ("L", "R", "SL"):
        library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    drawn = {cell.name: cell for cell in library.each_cell()}

    replaced = 0
    kept = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        if cell.name in drawn:
            cell.clear()
            cell.copy_tree(drawn[cell.name])
            replaced += 1
        elif ALLOW_EMPTY.fullmatch(cell.name):
            kept.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        sys.exit("error: no layout for " + " ".join(sorted(missing)))
    for name in sorted(kept):
        print(f"warning: {name} has no layout and keeps its LEF pins")

    layout.write(gds_path)
    print(f"{gds_path}: top {top.name}, {replaced} cells from the kit's layouts, {len(kept)} memories from LEF")


if __name__ == "__main__":
    main()
