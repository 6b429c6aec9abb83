#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py  Flop on one staging read bit of a netlist copy
# ============================================================================
"""Usage: netlist_edit.py NETLIST OUT

The first rd_out net of u_staging.bank2_hi.u_macro is cut at the macro and a
flop is put between the macro and the old net, so that read bit takes two
cycles to its write data and to the merged row.
"""

import re
import sys

MACRO = r"fakeram_256x64\s+\\u_staging\.bank2_hi\.u_macro\s*\(.*?\);"
FLOP = "DFFHQNx1_ASAP7_75t_R"


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source, out = argv
    text = open(source).read()

    macro = re.search(MACRO, text, flags=re.S)
    read = re.search(r"\.rd_out\s*\(\s*\{\s*(\\\S+\s|[\w$]+(?:\s*\[\d+\])?)", macro.group(0))
    net = read.group(1).strip()
    edited = macro.group(0)[:read.start(1)] + "staging_cut " + macro.group(0)[read.end(1):]

    # The inverted output changes no path, only where the bit is stored
    flop = f"  wire staging_cut;\n  {FLOP} staging_cut_flop (.CLK(clk_core), .D(staging_cut), .QN({net}));\n"
    text = text[:macro.start()] + edited + text[macro.end():]
    end = text.rindex("endmodule")
    open(out, "w").write(text[:end] + flop + text[end:])
    print(f"rd_out net {net} of u_staging.bank2_hi.u_macro now behind staging_cut_flop")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
