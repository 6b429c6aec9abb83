#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  Share of SLVT cells among the instances of a DEF
# ============================================================================
"""Usage: slvt_share.py DEF

Counts every component but taps, fill and decaps, memories included, and
fails above 32% SLVT.
"""

import re
import sys
from collections import Counter

from def_reader import PHYSICAL, CheckError, Def

LIMIT_PCT = 32.0


def main(argv):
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
    good = share <= LIMIT_PCT
    print(f"{'PASS' if good else 'FAIL'} SLVT {flavours['SL']} of {total} instances, {share:.2f}%, limit {LIMIT_PCT:.0f}%")
    print(f"slvt_share: {int(good)} passed, {int(not good)} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
