#!/usr/bin/env python3
# ============================================================================
# spare_left.py  Free spares of a layout against the list of those left
# ============================================================================
"""Usage: spare_left.py DEF LIST.tsv

A spare is free while each input is on its own group's tie nets and its
output is on no net. The free spares of DEF must be exactly the rows of
LIST (group, slot, cell, master, with a header), the list that a metal-only
change leaves for the next one.
"""

import re
import sys

from def_reader import CheckError, Def, section

SPARE = re.compile(r"spare_(g\d+)_(\w+)")
OUTPUTS = ("Y", "QN")


def spare_nets(layout):
    """Net of each pin of each spare cell."""
    pins = {}
    for entry in section(layout.text, "NETS", layout.path).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for cell, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", entry):
            pins.setdefault(cell, {})[pin] = name.group(1)
    return pins


def read_list(path):
    columns = ["group", "slot", "cell", "master"]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path} cannot be read ({error})")
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path} has no header {columns}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")
        rows[fields[2]] = fields[3]
    return rows


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        layout = Def(argv[0])
        listed = read_list(argv[1])
        nets = spare_nets(layout)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    free = {}
    for cell, master, _ in layout.components:
        match = SPARE.fullmatch(cell)
        if not match or match.group(2).startswith("tie_"):
            continue
        group = f"spare_{match.group(1)}"
        pins = nets.get(cell, {})
        inputs_tied = all(net in (f"{group}_low", f"{group}_high") for pin, net in pins.items() if pin not in OUTPUTS)
        if inputs_tied and not any(pin in OUTPUTS for pin in pins) and pins:
            free[cell] = master

    results = []
    missing = sorted(set(listed) - set(free))
    unlisted = sorted(set(free) - set(listed))
    masters = sorted(cell for cell in set(free) & set(listed) if free[cell] != listed[cell])
    for good, text in [
            (not missing, f"every listed spare free in the layout ({len(missing)} not: {' '.join(missing[:5])})"),
            (not unlisted, f"every free spare listed ({len(unlisted)} not: {' '.join(unlisted[:5])})"),
            (not masters, f"every listed master that of the layout ({len(masters)} differ: {' '.join(masters[:5])})")]:
        print(f"{'PASS' if good else 'FAIL'} {text}")
        results.append(good)
    print(f"FIGURE spares_left {len(free)}")
    print(f"spare_left: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
