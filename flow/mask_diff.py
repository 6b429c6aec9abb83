#!/usr/bin/env python3
# ============================================================================
# mask_diff.py  Mask layers altered between two GDS files
# ============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
OUTLINES = {"BOUNDARY", "DIEAREA", "Die Area", "PLACEMENT_BLK", "REGIONS"}

# Filled in before the workers fork, which share them
layouts = {}


def fail(message):
    print("FAIL mask_diff: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer names from the kit
# ----------------------------------------------------------------------------
def kit_layer_names(platform):
    names = {}
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # Layer properties, the kit's full GDS map
    properties = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
    for node in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", node.findtext("source") or "")
        words = (node.findtext("name") or "").split()
        if not source or len(words) < 4:
            continue
        words = words[3:]
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = " ".join(words[:-1]) + PURPOSES[words[-1].lower()]
        else:
            name = " ".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # LEF/DEF reader map
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))

    return names


def layer_class(name):
    stem = re.split(r"[ .]", name)[0]
    if name in OUTLINES:
        return "outline"
    if name.endswith(".LABEL") or stem in ("TEXT", "COMP"):
        return "text"
    if re.fullmatch(r"M\d+", stem):
        return "metal"
    if re.fullmatch(r"V\d+", stem):
        return "via"
    return "base"


# ----------------------------------------------------------------------------
# Flattened compare of one layer
# ----------------------------------------------------------------------------
def flat_shapes(side, number, datatype):
    layout, top = layouts[side]
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region(), set()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    texts = {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}
    return region, texts


def compare_layer(number, datatype):
    before, texts_before = flat_shapes("start", number, datatype)
    after, texts_after = flat_shapes("end", number, datatype)
    difference = before ^ after
    area = difference.area() * layouts["start"][0].dbu ** 2
    added = len(texts_after - texts_before)
    removed = len(texts_before - texts_after)

    # Merged regions that cover the same area hold the same polygons, so the
    # polygon matching runs only where the XOR has found something.
    if not difference.is_empty():
        added += after.not_in(before).count()
        removed += before.not_in(after).count()
    return (number, datatype, area, before.count() + len(texts_before),
            after.count() + len(texts_after), added, removed)


def compare_job(key):
    return compare_layer(*key)


# Placements of each cell, for a rough flattened size of each layer
def placements(top):
    counts = {top.cell_index(): 1}
    for instance in top.each_inst():
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + instance.size()
    return counts


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        fail("cannot read %s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    return layout


def top_cell(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if name is None:
        if len(tops) != 1:
            fail("%s has %d top cells (%s), not one" % (path, len(tops), " ".join(tops) or "none"))
        name = tops[0]
    if name not in tops:
        fail("%s has no top cell %s (top cells: %s)" % (path, name, " ".join(tops) or "none"))
    return layout.cell(name)


def main():
    parser = argparse.ArgumentParser(description="Mask layers that differ between two GDS files")
    parser.add_argument("start", metavar="START.gds")
    parser.add_argument("end", metavar="END.gds")
    parser.add_argument("table", metavar="OUT.tsv")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM", os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "build", "platform", "asap7")))
    parser.add_argument("--top", help="top cell of both files; the one top cell of START by default")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on a change on any layer other than metal, via or text")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--name", action="append", default=[], metavar="N/D=NAME",
                        help="a layer that the kit's map lacks, such as the DEF reader's own placement blockages")
    arguments = parser.parse_args()
    started = time.time()

    # Layouts and top cells
    start = read_layout(arguments.start)
    end = read_layout(arguments.end)
    start_top = top_cell(start, arguments.start, arguments.top)
    end_top = top_cell(end, arguments.end, start_top.name)
    if abs(start.dbu - end.dbu) > 1e-12:
        fail("database units differ: %g um in %s, %g um in %s" % (start.dbu, arguments.start, end.dbu, arguments.end))
    layouts["start"] = (start, start_top)
    layouts["end"] = (end, end_top)
    read_seconds = time.time() - started

    # Layer names
    names = kit_layer_names(arguments.platform)
    for entry in arguments.name:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
        if not match:
            fail(f"--name {entry} is not N/D=NAME")
        names[int(match.group(1)), int(match.group(2))] = match.group(3)
    keys = set()
    for layout in (start, end):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    unnamed = sorted(key for key in keys if key not in names)
    if unnamed:
        fail("no name in the kit's layer map for %s" % " ".join("%d/%d" % key for key in unnamed))

    # Compare, largest layers first
    counts = placements(start_top)
    weights = {}
    for key in keys:
        index = start.find_layer(*key)
        weights[key] = 0 if index is None else sum(
            count * start.cell(cell_index).shapes(index).size() for cell_index, count in counts.items())
    order = sorted(keys, key=lambda key: -weights[key])
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs),
                             mp_context=multiprocessing.get_context("fork")) as pool:
        results = list(pool.map(compare_job, order))
    compare_seconds = time.time() - started - read_seconds

    # Table
    rows = []
    for number, datatype, area, before, after, added, removed in sorted(results):
        name = names[(number, datatype)]
        changed = area > 0 or added > 0 or removed > 0
        rows.append((name, "%d/%d" % (number, datatype), layer_class(name), changed, area, before, after, added, removed))
    with open(arguments.table, "w") as table:
        table.write("layer\tgds\tclass\tchanged\txor_um2\tshapes_start\tshapes_end\tadded\tremoved\n")
        for name, gds, kind, changed, area, before, after, added, removed in rows:
            table.write("%s\t%s\t%s\t%s\t%.6f\t%d\t%d\t%d\t%d\n"
                        % (name, gds, kind, "yes" if changed else "no", area, before, after, added, removed))

    # Summary
    changed_names = [row[0] for row in rows if row[3]]
    base_unchanged = [row[0] for row in rows if row[2] == "base" and not row[3]]
    print("mask_diff: changed         %s" % (" ".join(changed_names) or "none"))
    print("mask_diff: base unchanged  %s" % (" ".join(base_unchanged) or "none"))
    print("mask_diff: read %.0f s, compared %.0f s with %d jobs, %s"
          % (read_seconds, compare_seconds, arguments.jobs, arguments.table))
    print("mask_diff: %d of %d layers changed" % (len(changed_names), len(rows)))

    if arguments.metal_only:
        foreign = [row for row in rows if row[3] and row[2] not in ("metal", "via", "text")]
        for name, gds, kind, _, area, _, _, added, removed in foreign:
            print("FAIL mask_diff: %s (%s, %s) changes in a metal-only change: %.6f um2, %d added, %d removed"
                  % (name, gds, kind, area, added, removed))
        if foreign:
            sys.exit(1)


if __name__ == "__main__":
    main()
