#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  Share of SLVT cells among the instances of a DEF
# ============================================================================
"""Usage: slvt_share.py DEF [--units]

Counts every component but taps, fill and decaps, memories included, and
fails above 32% SLVT. With --units it also gives the share of each unit.
"""

import re
import sys
from collections import Counter

from def_reader import PHYSICAL, CheckError, Def, section

LIMIT_PCT = 32.0
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Flat synthesis names only registers and memories by unit (u_name.).
# Every other cell takes the unit of the nearest named cell in its fan-out,
# so a gate belongs to the unit whose registers it feeds. Cells that reach
# only ports count as "port", the rest as "other".
def unit_of_name(name):
    match = re.match(r"(u_[a-z_]+)(\\)?\.", name)
    return match.group(1) if match else None


def units(layout):
    drives = {}
    loads = {}
    for entry in section(layout.text, "NETS", layout.path).split(";"):
        if not re.match(r"\s*-\s+\S+", entry):
            continue
        driver = None
        sinks = []
        reaches_port = False
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if component == "PIN":
                reaches_port = True
            elif pin in OUTPUT_PINS:
                driver = component
            else:
                sinks.append(component)
        if driver is not None:
            drives.setdefault(driver, []).extend(sinks)
            if reaches_port:
                loads[driver] = True
    found = {}
    for name, _, _ in layout.components:
        unit = unit_of_name(name)
        if unit:
            found[name] = unit
    pending = [name for name, _, _ in layout.components if name not in found]
    for _ in range(64):
        changed = []
        for name in pending:
            for sink in drives.get(name, []):
                if sink in found:
                    found[name] = found[sink]
                    changed.append(name)
                    break
        if not changed:
            break
        pending = [name for name in pending if name not in found]
    for name in pending:
        found[name] = "port" if loads.get(name) else "other"
    return found


def main(argv):
    by_unit = "--units" in argv
    argv = [word for word in argv if word != "--units"]
    if len(argv) != 1:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        layout = Def(argv[0])
    except CheckError as error:
        print(f"FAIL {error}")
        print("slvt_share: 0 passed, 1 failed")
        return 1

    flavours = Counter()
    for _, master, _ in layout.components:
        if PHYSICAL.match(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
        flavours[flavour.group(1) if flavour else "macro"] += 1
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour:6s} {count:7d} {100.0 * count / total:5.1f}%")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if by_unit:
        try:
            unit_names = units(layout)
        except CheckError as error:
            print(f"FAIL {error}")
            print("slvt_share: 0 passed, 1 failed")
            return 1
        cells = Counter()
        slvt = Counter()
        for name, master, _ in layout.components:
            if PHYSICAL.match(master):
                continue
            unit = unit_names[name]
            cells[unit] += 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt[unit] += 1
        print("unit         cells   SLVT  share")
        for unit in sorted(cells):
            print(f"{unit:12s} {cells[unit]:6d} {slvt[unit]:6d} {100.0 * slvt[unit] / cells[unit]:5.1f}%")
            print(f"FIGURE slvt_share_{unit}_pct {100.0 * slvt[unit] / cells[unit]:.2f}")
    good = share <= LIMIT_PCT
    print(f"{'PASS' if good else 'FAIL'} SLVT {flavours['SL']} of {total} instances, {share:.2f}%, limit {LIMIT_PCT:.0f}%")
    print(f"slvt_share: {int(good)} passed, {int(not good)} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
