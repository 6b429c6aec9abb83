#!/usr/bin/env python3
# ============================================================================
# scan_edit.py  Breaks one scan flop of a netlist copy
# ============================================================================
"""Usage: scan_edit.py enable|link NETLIST OUT

enable: the first clk_core scan flop gets its scan enable tied low, so the
        chains still trace but that flop captures its data input in shift.
link:   the same flop takes its data net on SI, which cuts its chain.
"""

import re
import sys


def main(argv):
    if len(argv) != 3 or argv[0] not in ("enable", "link"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    mode, netlist, out = argv
    text = open(netlist).read()

    flop = re.compile(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\((?:[^;]*?)\);", re.S)
    for match in flop.finditer(text):
        cell = match.group(0)
        if ".CLK(clk_core)" not in cell.replace(" ", ""):
            continue
        if mode == "enable":
            edited = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", cell)
        else:
            data = re.search(r"\.D\(([^)]*)\)", cell).group(1)
            edited = re.sub(r"\.SI\([^)]*\)", f".SI({data})", cell)
        open(out, "w").write(text[:match.start()] + edited + text[match.end():])
        print(f"{mode}: {cell.split()[1]}")
        return 0
    print("no clk_core scan flop found", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
