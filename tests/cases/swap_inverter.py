#!/usr/bin/env python3
# ============================================================================
# swap_inverter.py  Netlist copy with its first INVx2 made a buffer
# ============================================================================
"""Usage: swap_inverter.py NETLIST OUT"""

import re
import sys


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    text = open(argv[0]).read()
    match = re.search(r"^\s*INVx2_ASAP7_75t_([LR])\s+(\S+)\s*\(", text, flags=re.M)
    if not match:
        print("no INVx2 in the netlist", file=sys.stderr)
        return 1
    buffer = match.group(0).replace("INVx2_ASAP7_75t_", "BUFx2_ASAP7_75t_")
    open(argv[1], "w").write(text[:match.start()] + buffer + text[match.end():])
    print(f"buffer in place of inverter {match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
