#!/usr/bin/env python3
# ============================================================================
# spare_plan.py  Places and kinds of the spare groups
# ============================================================================
"""Usage: spare_plan.py CELLS.tsv MACROS.tsv CRITICAL.tsv CORE OUT.tsv

CELLS.tsv holds the centre of every placed standard cell, MACROS.tsv the
box of every macro and CRITICAL.tsv the centre of every cell on a path
with less than 50 ps of setup slack, each in um with a header line. CORE
is the core box as x0,y0,x1,y1. OUT.tsv gets one line a group: name,
kind, region and place.
"""

import sys

import numpy as np

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
REACH_UM = 25.0
SPREAD_UM = 3.5
ROW_PITCH_UM = 21.6
HALO_UM = 2.0
GROUP_HALF_WIDTH_UM = 5.0
GROUP_HALF_HEIGHT_UM = 1.5
TALL_MACRO_UM = 40.0
WIDE_CHANNEL_UM = 22.0


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            raise SystemExit(f"spare_plan: {path} has the header {header}, expected {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(columns):
                raise SystemExit(f"spare_plan: unparsed line {number} of {path}: {line.strip()}")
            rows.append(fields)
    return rows


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    cells_path, macros_path, critical_path, core_text, out_path = argv
    core = [float(value) for value in core_text.split(",")]

    cells = np.array([[float(x), float(y)] for _, x, y in read_table(cells_path, ["cell", "x_um", "y_um"])])
    macros = [(name, *map(float, box)) for name, *box in read_table(macros_path, ["macro", "x0_um", "y0_um", "x1_um", "y1_um"])]
    critical = np.array([[float(x), float(y)] for _, x, y in read_table(critical_path, ["cell", "x_um", "y_um"])]
                        or np.zeros((0, 2)))
    if len(cells) == 0 or not macros:
        raise SystemExit("spare_plan: no cells or no macros")

    # ------------------------------------------------------------------------
    # Columns
    # ------------------------------------------------------------------------
    # One column over each column of tall macros and one in each channel
    # between them; a channel wider than WIDE_CHANNEL_UM gets two, and the
    # port band west of the first macro column one.
    tall = [macro for macro in macros if macro[4] - macro[2] >= TALL_MACRO_UM]
    macro_columns = merge([(x0, x1) for _, x0, _, x1, _ in tall])
    columns = []
    labels = []
    edges = [core[0]] + [value for column in macro_columns for value in column] + [core[2]]
    for index in range(0, len(edges), 2):
        low, high = edges[index], edges[index + 1]
        if high - low < 2 * HALO_UM + 1.0:
            continue
        if index == 0:
            label = "port band"
        elif index == len(edges) - 2:
            label = "east edge"
        elif index == 2:
            label = "staging channel"
        elif index == len(edges) - 4:
            label = "metadata channel"
        else:
            label = "centre"
        parts = 2 if high - low > WIDE_CHANNEL_UM and 0 < index < len(edges) - 2 else 1
        for part in range(parts):
            columns.append(low + (high - low) * (2 * part + 1) / (2 * parts))
            labels.append(label)
    for number, (low, high) in enumerate(macro_columns):
        columns.append((low + high) / 2)
        labels.append(f"macro column {number}")
    order = np.argsort(columns)
    columns = [columns[index] for index in order]
    labels = [labels[index] for index in order]

    # ------------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------------
    rows = np.arange(core[1] + ROW_PITCH_UM / 4, core[3], ROW_PITCH_UM)

    # A core taller than the rows cover by more than half a pitch gets a
    # row as far below its top edge as the first is above its bottom edge.
    if core[3] - rows[-1] > ROW_PITCH_UM / 2:
        rows = np.append(rows, core[3] - ROW_PITCH_UM / 4)

    def blocked(x, y):
        for _, x0, y0, x1, y1 in macros:
            if (x0 - HALO_UM - GROUP_HALF_WIDTH_UM < x < x1 + HALO_UM + GROUP_HALF_WIDTH_UM
                    and y0 - HALO_UM - GROUP_HALF_HEIGHT_UM < y < y1 + HALO_UM + GROUP_HALF_HEIGHT_UM):
                return True
        return False

    places = []
    for column, label in zip(columns, labels):
        for row in rows:
            # A place at the core's edge moves in by the group's half size
            x = min(max(column, core[0] + GROUP_HALF_WIDTH_UM), core[2] - GROUP_HALF_WIDTH_UM)
            y = min(max(row, core[1] + GROUP_HALF_HEIGHT_UM), core[3] - GROUP_HALF_HEIGHT_UM)
            if not blocked(x, y):
                places.append((x, y, label))
    if not places:
        raise SystemExit("spare_plan: no free place on the grid")

    # ------------------------------------------------------------------------
    # Pruning
    # ------------------------------------------------------------------------
    # A place is dropped while every cell keeps another place within reach,
    # those that serve the fewest cells alone first, so that the groups
    # left are the fewest that a greedy pass finds on this grid.
    radius = REACH_UM - SPREAD_UM
    points = np.array([(x, y) for x, y, _ in places])
    near = np.stack([np.abs(cells[:, 0] - x) + np.abs(cells[:, 1] - y) <= radius for x, y in points])
    count = near.sum(axis=0)

    # A cell that the grid leaves out of reach gets a place on a column at
    # its own height, moved clear of the macro halos, the one that reaches
    # the most such cells first.
    while (count == 0).any():
        alone = cells[count == 0]
        x_cell, y_cell = alone[0]
        best = None
        for column, label in zip(columns, labels):
            x = min(max(column, core[0] + GROUP_HALF_WIDTH_UM), core[2] - GROUP_HALF_WIDTH_UM)
            for step in range(0, 200):
                for y in (y_cell - 0.25 * step, y_cell + 0.25 * step):
                    y = min(max(y, core[1] + GROUP_HALF_HEIGHT_UM), core[3] - GROUP_HALF_HEIGHT_UM)
                    if not blocked(x, y):
                        break
                else:
                    continue
                break
            else:
                continue
            reached = np.abs(alone[:, 0] - x) + np.abs(alone[:, 1] - y) <= radius
            if reached[0] and (best is None or reached.sum() > best[0]):
                best = (int(reached.sum()), x, y, label)
        if best is None:
            break
        _, x, y, label = best
        places.append((x, y, label))
        points = np.vstack([points, [x, y]])
        reach = np.abs(cells[:, 0] - x) + np.abs(cells[:, 1] - y) <= radius
        near = np.vstack([near, reach])
        count = count + reach
    if (count == 0).any():
        worst = cells[np.argmin(count)]
        raise SystemExit(f"spare_plan: the grid leaves {int((count == 0).sum())} cells out of reach, "
                         f"such as the cell at ({worst[0]:.1f}, {worst[1]:.1f})")
    kept = list(range(len(places)))
    while True:
        sole = [int((near[index] & (count == 1)).sum()) for index in kept]
        candidates = [index for index, alone in zip(kept, sole) if alone == 0]
        if not candidates:
            break
        served = {index: int(near[index].sum()) for index in candidates}
        drop = min(candidates, key=lambda index: (served[index], index))
        kept.remove(drop)
        count = count - near[drop]

    # ------------------------------------------------------------------------
    # Kinds
    # ------------------------------------------------------------------------
    # A group within reach of a cell on a path under 50 ps of setup slack
    # holds the fast cells.
    kept.sort(key=lambda index: (-points[index][1], points[index][0]))
    with open(out_path, "w") as handle:
        handle.write("group\tkind\tregion\tx_um\ty_um\n")
        for number, index in enumerate(kept):
            x, y, label = places[index]
            fast = len(critical) > 0 and bool(((np.abs(critical[:, 0] - x) + np.abs(critical[:, 1] - y)) <= REACH_UM).any())
            region = label
            if label == "centre" and y < min(y0 for name, x0, y0, x1, y1 in tall if x0 > x):
                region = "register corner"
            elif label.startswith("macro column"):
                region = "north strip" if y > max(y1 for name, x0, y0, x1, y1 in tall) else "south strip"
            handle.write(f"spare_g{number:02d}\t{'fast' if fast else 'standard'}\t{region}\t{x:.3f}\t{y:.3f}\n")
    kinds = {}
    with open(out_path) as handle:
        next(handle)
        for line in handle:
            kinds[line.split("\t")[1]] = kinds.get(line.split("\t")[1], 0) + 1
    print(f"spare_plan: {len(places)} free places on the grid, {len(kept)} groups kept "
          f"({kinds.get('standard', 0)} standard, {kinds.get('fast', 0)} fast), {len(columns)} columns, {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
