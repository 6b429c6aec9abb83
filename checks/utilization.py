#!/usr/bin/env python3
# ============================================================================
# utilization.py  Core utilization by cells and memories of a DEF
# ============================================================================
"""Usage: utilization.py STAGE DEF LEF...

The core is the bounding box of the placement rows. Cells count without taps, fill
and decaps. At STAGE floorplan the figure is held to 53% within half a
point; at other stages it is printed.
"""

import sys

from def_reader import PHYSICAL, CheckError, Def, read_lef_sizes

FLOORPLAN_PCT = 53.0
TOLERANCE_PCT = 0.5


def measure(stage, def_path, lef_paths):
    layout = Def(def_path)
    sizes, sites = read_lef_sizes(lef_paths)

    # Rows are cut at the memories' keep-outs, so the core is their bounding box
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        width, height = sites[site]
        x = x / layout.dbu
        y = y / layout.dbu
        boxes.append((x, y, x + count_x * width, y + count_y * height))
    if not boxes:
        raise CheckError(f"{def_path} has no rows")
    core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
           (max(box[3] for box in boxes) - min(box[1] for box in boxes))

    cells = 0.0
    macros = 0.0
    for name, master, _ in layout.components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"master {master} of {name} is in no LEF")
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += width * height
        else:
            cells += width * height

    utilization = 100.0 * (cells + macros) / core
    print(f"core {core:.1f} um2, cells {cells:.1f} um2, memories {macros:.1f} um2")
    print(f"FIGURE utilization_{stage}_pct {utilization:.2f}")
    return utilization


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    stage, def_path, lef_paths = argv[0], argv[1], argv[2:]
    try:
        utilization = measure(stage, def_path, lef_paths)
    except CheckError as error:
        print(f"FAIL {error}")
        print("utilization: 0 passed, 1 failed")
        return 1
    good = True
    if stage == "floorplan":
        good = abs(utilization - FLOORPLAN_PCT) <= TOLERANCE_PCT
        print(f"{'PASS' if good else 'FAIL'} utilization at floorplan {utilization:.2f}%, "
              f"target {FLOORPLAN_PCT:.0f}% within {TOLERANCE_PCT}")
    else:
        print(f"PASS utilization at {stage} {utilization:.2f}%")
    print(f"utilization: {int(good)} passed, {int(not good)} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
