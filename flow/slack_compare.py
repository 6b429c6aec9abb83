#!/usr/bin/env python3
# ============================================================================
# slack_compare.py  Setup and hold of two sign-off runs side by side
# ============================================================================
"""Usage: slack_compare.py BEFORE/report.json AFTER/report.json

Prints an rst table of the worst setup and hold slack of each mode and
corner in both sign-off runs, in ps, with the difference.
"""

import json
import re
import sys

KINDS = ("setup", "hold")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    found = {}
    for item in report["checks"]["slack"]["items"]:
        name = re.fullmatch(r"(setup|hold)/(\w+)/(\w+)", item["name"])
        if not name:
            continue
        value = re.match(r"(-?[\d.]+) ns", item["text"])
        if not value:
            raise SystemExit(f"slack_compare: unparsed item {item['name']}: {item['text']}")
        found[name.groups()] = float(value.group(1)) * 1000.0
    if not found:
        raise SystemExit(f"slack_compare: {path} has no setup or hold item")
    return found


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    before, after = slacks(argv[0]), slacks(argv[1])
    if set(before) != set(after):
        raise SystemExit("slack_compare: the runs time different modes or corners")
    rule = "   =====  =====  ======  ==========  ==========  ==========="
    print(rule)
    print("   Check  Mode   Corner  Before, ps  After, ps   Change, ps")
    print(rule)
    order = sorted(before, key=lambda key: (KINDS.index(key[0]), key[1], ["SS", "TT", "FF"].index(key[2])))
    for kind, mode, corner in order:
        old, new = round(before[kind, mode, corner], 1), round(after[kind, mode, corner], 1)
        change = round(new - old, 1) + 0.0
        print(f"   {kind:<5}  {mode:<5}  {corner:<6}  {old:>10.1f}  {new:>10.1f}  {change:>+11.1f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
