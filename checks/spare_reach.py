#!/usr/bin/env python3
# ============================================================================
# spare_reach.py  Distance from every placed cell to a spare group
# ============================================================================
"""Usage: spare_reach.py DEF LEF... [--critical CELLS.tsv]

A group (spare_gNN_*) counts when it holds every slot of the spare kit. The
reach of a cell is the Manhattan distance from its centre to the farthest
cell of its best complete group. The largest reach must be at most 25 um,
and each channel between the tall macro columns must hold a complete group.
With --critical, each cell of the table (cell, master, x_um, y_um), the
cells on paths near the clock, must also be within 25 um of a complete fast
group, one whose slots hold the kit's fast masters; cells farther are
listed.
"""

import re
import sys
from pathlib import Path

import numpy

from def_reader import PHYSICAL, CheckError, Def, read_text

LIMIT_UM = 25.0
KIT = Path(__file__).resolve().parent.parent / "flow" / "spare_kit.tsv"
SPARE = re.compile(r"spare_g(\d\d)_(\w+)$")
TALL_MACROS = ("fakeram_256x64", "fakeram7_256x34")
ROTATED = ("E", "W", "FE", "FW")


# ----------------------------------------------------------------------------
# Spare kit and groups
# ----------------------------------------------------------------------------
def read_kit(path=KIT):
    """Slot to its standard and fast master and its tie side, in kit order."""
    rows = [line.split("\t") for line in read_text(path).splitlines()
            if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["slot", "standard", "fast", "inputs"]:
        raise CheckError(f"{path} has no header 'slot standard fast inputs'")
    kit = {}
    for row in rows[1:]:
        if len(row) != 4 or row[0] in kit:
            raise CheckError(f"{path}: unparsed or repeated line {chr(9).join(row)!r}")
        kit[row[0]] = {"standard": row[1], "fast": row[2], "inputs": row[3]}
    if not kit:
        raise CheckError(f"{path} lists no slot")
    return kit


def spare_groups(components):
    """Group name (gNN) to its cells as (slot, name, master, location)."""
    groups = {}
    for name, master, location in components:
        match = SPARE.fullmatch(name)
        if match:
            groups.setdefault(f"g{match.group(1)}", []).append((match.group(2), name, master, location))
    return groups


# The shared LEF reader takes seconds a library, so sizes are read line by line
def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and words[1] == macro:
                macro = None
            elif words[0] == "SIZE" and macro and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CheckError("no cell size read from the LEFs")
    return sizes


def centre(master, location, sizes):
    width, height = sizes[master]
    if location[2] in ROTATED:
        width, height = height, width
    return location[0] + width / 2, location[1] + height / 2


# ----------------------------------------------------------------------------
# Macro columns, channels and regions
# ----------------------------------------------------------------------------
# Tall macros that overlap in x form a column, named after the unit of its
# macros. A channel is the gap in x between two neighbouring columns, over
# the height that both columns span.
def column_kind(names):
    if all("u_staging" in name for name in names):
        return "staging"
    if all("g_code" in name for name in names):
        return "code"
    if all("g_tag" in name for name in names):
        return "tag"
    return "macro"


def macro_columns(layout, sizes):
    boxes = []
    for name, master, location in layout.components:
        if master in TALL_MACROS and location:
            width, height = sizes[master]
            if location[2] in ROTATED:
                width, height = height, width
            boxes.append((location[0], location[0] + width, location[1], location[1] + height, name))
    columns = []
    for box in sorted(boxes):
        if columns and box[0] < columns[-1]["east"]:
            column = columns[-1]
            column["east"] = max(column["east"], box[1])
            column["south"] = min(column["south"], box[2])
            column["north"] = max(column["north"], box[3])
            column["names"].append(box[4])
        else:
            columns.append({"west": box[0], "east": box[1], "south": box[2], "north": box[3], "names": [box[4]]})
    for column in columns:
        column["kind"] = column_kind(column["names"])
    return columns


CHANNEL_NAMES = {("staging", "staging"): "staging channel", ("staging", "code"): "centre channel",
                 ("code", "tag"): "metadata channel"}


def channels(columns):
    found = []
    for west, east in zip(columns, columns[1:]):
        kinds = (west["kind"], east["kind"])
        found.append({"name": CHANNEL_NAMES.get(kinds, f"channel {kinds[0]} to {kinds[1]}"),
                      "west": west["east"], "east": east["west"],
                      "south": max(west["south"], east["south"]), "north": min(west["north"], east["north"])})
    return found


def regions(x, y, columns, gaps):
    """Region name of each cell centre: the first rule that holds wins."""
    names = numpy.full(len(x), "elsewhere", dtype=object)
    staging = [column for column in columns if column["kind"] == "staging"]
    code = [column for column in columns if column["kind"] == "code"]
    rules = []
    if staging and code:
        # The APB registers sit south of the code column, east of staging
        rules.append(("register corner", (x > staging[-1]["east"]) & (y < code[0]["south"])))
    if columns:
        rules.append(("port band", x < columns[0]["west"]))
    for gap in gaps:
        rules.append((gap["name"], (x > gap["west"]) & (x < gap["east"])))
    assigned = numpy.zeros(len(x), dtype=bool)
    for name, inside in rules:
        names[inside & ~assigned] = name
        assigned |= inside
    return names, ["port band"] + [gap["name"] for gap in gaps] + ["register corner", "elsewhere"]


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# The farthest cell of a group in Manhattan distance is found without a loop
# over the group, because |dx| + |dy| is the largest of the four sums
# +-dx +-dy, and each sum's largest term over the group is one number.
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def group_distances(x, y, groups_xy):
    distance = numpy.full((len(x), len(groups_xy)), -numpy.inf)
    for index, (group_x, group_y) in enumerate(groups_xy):
        for sign_x, sign_y in SIGNS:
            offset = numpy.max(-sign_x * group_x - sign_y * group_y)
            numpy.maximum(distance[:, index], sign_x * x + sign_y * y + offset, out=distance[:, index])
    return distance


def read_critical(path):
    rows = [line.split("\t") for line in read_text(path).splitlines() if line.strip()]
    if not rows or rows[0][:4] != ["cell", "master", "x_um", "y_um"]:
        raise CheckError(f"{path} has no header 'cell master x_um y_um'")
    cells = []
    for row in rows[1:]:
        try:
            cells.append((row[0], float(row[2]), float(row[3])))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line {chr(9).join(row)!r}")
    return cells


def measure(def_path, lef_paths, critical_path=None):
    results = []

    def result(good, text):
        print(f"{'PASS' if good else 'FAIL'} {text}")
        results.append(good)

    layout = Def(def_path)
    sizes = cell_sizes(lef_paths)
    kit = read_kit()

    # Complete groups
    groups = spare_groups(layout.components)
    complete = {}
    for group, cells in sorted(groups.items()):
        slots = {slot for slot, _, _, location in cells if location}
        missing = [slot for slot in kit if slot not in slots]
        if missing:
            result(False, f"spare group {group} is incomplete, missing or unplaced {' '.join(missing)}")
            continue
        for _, name, master, _ in cells:
            if master not in sizes:
                raise CheckError(f"master {master} of {name} is in no LEF")
        points = [centre(master, location, sizes) for _, _, master, location in cells if location]
        complete[group] = (numpy.array([point[0] for point in points]), numpy.array([point[1] for point in points]))
    if groups and len(complete) == len(groups):
        result(True, f"every spare group complete, {len(complete)} groups of {len(kit)} slots")
    print(f"FIGURE spare_groups {len(complete)}")

    # Cells to reach: placed standard cells other than spares, fill and taps
    names = []
    points = []
    for name, master, location in layout.components:
        if not location or PHYSICAL.match(master) or name.startswith("spare_") or "_ASAP7_75t_" not in master:
            continue
        if master not in sizes:
            raise CheckError(f"master {master} of {name} is in no LEF")
        names.append(name.replace("\\", ""))
        points.append(centre(master, location, sizes))
    if not points:
        raise CheckError(f"{def_path} has no placed standard cell")
    x = numpy.array([point[0] for point in points])
    y = numpy.array([point[1] for point in points])
    print(f"cells to reach: {len(names)}")

    columns = macro_columns(layout, sizes)
    gaps = channels(columns)

    if not complete:
        result(False, f"spare reach: no complete spare group in {def_path}")
    else:
        group_names = sorted(complete)
        distance = group_distances(x, y, [complete[group] for group in group_names])
        reach = distance.min(axis=1)
        nearest = distance.argmin(axis=1)

        # Reach by region
        region_of, region_order = regions(x, y, columns, gaps)
        print(f"{'region':18s} {'cells':>6s} {'reach_um':>9s}  worst cell")
        by_region = []
        for region in region_order:
            inside = numpy.flatnonzero(region_of == region)
            if not len(inside):
                continue
            worst = inside[numpy.argmax(reach[inside])]
            print(f"{region:18s} {len(inside):6d} {reach[worst]:9.2f}  {names[worst]}")
            by_region.append((region.replace(" ", "_"), reach[worst]))
        for region, value in by_region:
            print(f"FIGURE spare_reach_{region}_um {value:.2f}")

        worst = int(numpy.argmax(reach))
        print(f"FIGURE spare_reach_um {reach[worst]:.2f}")
        result(reach[worst] <= LIMIT_UM,
               f"spare reach {reach[worst]:.2f} um, limit {LIMIT_UM:.0f} um, worst cell "
               f"{names[worst]} at ({x[worst]:.2f}, {y[worst]:.2f}), nearest complete group "
               f"{group_names[nearest[worst]]}")

    # Cells near the clock against the fast groups
    if critical_path is not None:
        critical = read_critical(critical_path)
        fast = sorted(group for group, cells in groups.items() if group in complete
                      and all(master == kit[slot]["fast"] for slot, _, master, _ in cells))
        print(f"FIGURE spare_fast_groups {len(fast)}")
        print(f"FIGURE spare_critical_cells {len(critical)}")
        if not critical:
            result(False, f"no cell listed in {critical_path}")
        elif not fast:
            result(False, "no complete fast group for the cells near the clock")
        else:
            crit_x = numpy.array([cell[1] for cell in critical])
            crit_y = numpy.array([cell[2] for cell in critical])
            distance = group_distances(crit_x, crit_y, [complete[group] for group in fast])
            reach = distance.min(axis=1)
            nearest = distance.argmin(axis=1)
            far = numpy.flatnonzero(reach > LIMIT_UM)
            for index in far[numpy.argsort(-reach[far])]:
                print(f"beyond reach: {critical[index][0]} at ({crit_x[index]:.2f}, {crit_y[index]:.2f}), "
                      f"{reach[index]:.2f} um to fast group {fast[nearest[index]]}")
            worst = int(numpy.argmax(reach))
            print(f"FIGURE spare_fast_reach_um {reach[worst]:.2f}")
            result(len(far) == 0,
                   f"cells near the clock within {LIMIT_UM:.0f} um of a fast group, {len(critical) - len(far)} of "
                   f"{len(critical)}, farthest {critical[worst][0]} at {reach[worst]:.2f} um from {fast[nearest[worst]]}")

    # A complete group inside each channel
    if not gaps:
        result(False, f"no channel between tall macro columns found in {def_path}")
    for gap in gaps:
        inside = [group for group, (group_x, group_y) in sorted(complete.items())
                  if group_x.min() > gap["west"] and group_x.max() < gap["east"]
                  and group_y.min() > gap["south"] and group_y.max() < gap["north"]]
        result(bool(inside), f"{gap['name']} x {gap['west']:.2f} to {gap['east']:.2f}, "
               f"y {gap['south']:.2f} to {gap['north']:.2f}: "
               f"{len(inside)} complete groups inside {' '.join(inside)}".rstrip())
    return results


def main(argv):
    critical_path = None
    if "--critical" in argv:
        index = argv.index("--critical")
        if index + 1 >= len(argv):
            print(__doc__.strip(), file=sys.stderr)
            return 2
        critical_path = argv[index + 1]
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        results = measure(argv[0], argv[1:], critical_path)
    except CheckError as error:
        print(f"FAIL {error}")
        print("spare_reach: 0 passed, 1 failed")
        return 1
    failed = results.count(False)
    print(f"spare_reach: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
