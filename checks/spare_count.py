#!/usr/bin/env python3
# ============================================================================
# spare_count.py  Spare cells of a DEF by type, flavour and group
# ============================================================================
"""Usage: spare_count.py DEF [--placed N]

Every group must hold exactly the spare kit, the standard or the fast column
slot by slot, and the spares must be 1 to 2% of the placed standard cells
(every component but fill, taps and memories, spares included). --placed N
takes N as that count in place of the DEF's own.
"""

import re
import sys
from collections import Counter

from def_reader import PHYSICAL, CheckError, Def
from spare_reach import SPARE, read_kit

SHARE_PCT = (1.0, 2.0)
LISTED = 10


def flavour(master):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(\w+)", master)
    return match.groups() if match else (master, "macro")


def count(def_path, placed):
    results = []

    def result(good, text):
        print(f"{'PASS' if good else 'FAIL'} {text}")
        results.append(good)

    layout = Def(def_path)
    kit = read_kit()

    # Spares by group, and names outside the pattern
    groups = {}
    misnamed = []
    spares = 0
    for name, master, _ in layout.components:
        if not name.startswith("spare_"):
            continue
        spares += 1
        match = SPARE.fullmatch(name)
        if not match or match.group(2) not in kit:
            misnamed.append(name)
        if match:
            groups.setdefault(f"g{match.group(1)}", {})[match.group(2)] = master
    kinds = {group: "fast" if any(master.endswith("_SL") for master in slots.values()) else "standard"
             for group, slots in groups.items()}

    # Table by master and group kind
    table = Counter()
    for group, slots in groups.items():
        for master in slots.values():
            table[master, kinds[group]] += 1
    masters = sorted({master for master, _ in table}, key=lambda master: (flavour(master)[1], flavour(master)[0]))
    print(f"{'master':24s} {'type':10s} {'flavour':7s} {'standard':>8s} {'fast':>6s} {'total':>6s}")
    for master in masters:
        cell_type, cell_flavour = flavour(master)
        standard, fast = table[master, "standard"], table[master, "fast"]
        print(f"{master:24s} {cell_type:10s} {cell_flavour:7s} {standard:8d} {fast:6d} {standard + fast:6d}")
    standard = sum(value for (_, kind), value in table.items() if kind == "standard")
    fast = sum(value for (_, kind), value in table.items() if kind == "fast")
    print(f"{'total':43s} {standard:8d} {fast:6d} {standard + fast:6d}")
    group_counts = Counter(kinds.values())
    print(f"groups: {group_counts['standard']} standard, {group_counts['fast']} fast")

    # Placed standard cells
    if placed is None:
        placed = sum(1 for _, master, location in layout.components
                     if location and not PHYSICAL.match(master) and flavour(master)[1] != "macro")
    share = 100.0 * spares / placed if placed else 0.0
    print(f"FIGURE spare_cells {spares}")
    print(f"FIGURE spare_percent {share:.2f}")
    print(f"FIGURE spare_groups_standard {group_counts['standard']}")
    print(f"FIGURE spare_groups_fast {group_counts['fast']}")

    # Each group against its kit column
    faults = []
    for group, slots in sorted(groups.items()):
        kind = kinds[group]
        missing = [slot for slot in kit if slot not in slots]
        extra = [slot for slot in slots if slot not in kit]
        wrong = [f"{slot} {slots[slot]}" for slot in kit if slot in slots and slots[slot] != kit[slot][kind]]
        text = "; ".join(part for part in (f"missing {' '.join(missing)}" if missing else "",
                                           f"not in the kit {' '.join(extra)}" if extra else "",
                                           f"not the {kind} master {', '.join(wrong)}" if wrong else "") if part)
        if text:
            faults.append(f"group {group} ({kind}): {text}")
    for fault in faults[:LISTED]:
        print(f"FAIL {fault}")
    if len(faults) > LISTED:
        print(f"FAIL and {len(faults) - LISTED} more groups off the kit")
    if not groups:
        result(False, f"no spare group in {def_path}")
    else:
        result(not faults, f"every group holds exactly the kit, {len(groups) - len(faults)} of {len(groups)} groups")

    # Instance names
    for name in misnamed[:LISTED]:
        print(f"FAIL {name} is not named spare_gNN_SLOT with SLOT in the kit")
    if len(misnamed) > LISTED:
        print(f"FAIL and {len(misnamed) - LISTED} more spare names off the pattern")
    if not spares:
        result(False, f"no instance named spare_ in {def_path}")
    else:
        result(not misnamed, f"every spare named spare_gNN_SLOT, {spares - len(misnamed)} of {spares} spares")

    low, high = SHARE_PCT
    result(low <= share <= high,
           f"spares {spares} of {placed} placed standard cells, {share:.2f}%, limits {low:.0f} to {high:.0f}%")
    return results


def main(argv):
    placed = None
    if "--placed" in argv:
        index = argv.index("--placed")
        try:
            placed = int(argv[index + 1])
        except (IndexError, ValueError):
            print(__doc__.strip(), file=sys.stderr)
            return 2
        argv = argv[:index] + argv[index + 2:]
    if len(argv) != 1:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        results = count(argv[0], placed)
    except CheckError as error:
        print(f"FAIL {error}")
        print("spare_count: 0 passed, 1 failed")
        return 1
    failed = results.count(False)
    print(f"spare_count: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
