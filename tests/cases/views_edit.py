#!/usr/bin/env python3
# ============================================================================
# views_edit.py  Broken copies of the hand-off views
# ============================================================================
"""Usage: views_edit.py KIND SOURCE OUT

KIND is one of:
  period   the SDC with the period of clk_core 10 ps shorter
  pin      the netlist with supply pins, one input pin of the first logic
           instance moved to the net of the next instance's input
  supply   the netlist with supply pins, VDD of the first logic instance
           on VSS
  table    the block's port table of the model comparison without the rows
           of wr_valid, with rows of a port that the block lacks, and with
           a line that holds no slack
"""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^ (\w+) (\S+)\s+\((.*?)\);", flags=re.M | re.S)


def logic_instances(text):
    for match in INSTANCE.finditer(text):
        if not PHYSICAL.match(match.group(1)):
            yield match


def period(text):
    edited, count = re.subn(r"^(create_clock -name clk_core -period )(\d+(?:\.\d+)?)",
                            lambda match: f"{match.group(1)}{float(match.group(2)) - 10:.4f}", text, flags=re.M)
    if count != 1:
        raise ValueError(f"{count} periods of clk_core found, one expected")
    return edited, "clk_core period 10 ps shorter"


def pin(text):
    found = []
    for match in logic_instances(text):
        connection = re.search(r"\.(A\w*)\(([^(){},]+)\)", match.group(3))
        if connection and (not found or connection.group(2) != found[0][2].group(2)):
            found.append((match, match.start(3), connection))
        if len(found) == 2:
            break
    if len(found) < 2:
        raise ValueError("no two logic instances with input pins on different nets")
    (match, body, connection), (_, _, other) = found
    start = body + connection.start(2)
    end = body + connection.end(2)
    note = f"{match.group(2)}/{connection.group(1)} moved from {connection.group(2)} to {other.group(2)}"
    return text[:start] + other.group(2) + text[end:], note


def supply(text):
    for match in logic_instances(text):
        connection = re.search(r"\.VDD\(VDD\)", match.group(3))
        if connection:
            start = match.start(3) + connection.start()
            end = match.start(3) + connection.end()
            return text[:start] + ".VDD(VSS)" + text[end:], f"{match.group(2)}/VDD on VSS"
    raise ValueError("no logic instance with a VDD pin")


def table(text):
    lines = text.splitlines()
    kept = [line for line in lines if line.split("\t")[0] != "wr_valid"]
    if len(lines) - len(kept) != 2:
        raise ValueError(f"{len(lines) - len(kept)} rows of wr_valid found, two expected")
    kept += ["spare_valid\tinput_setup\tclk_core\t100.000", "spare_valid\tinput_hold\tclk_core\t-50.000",
             "wr_ready\toutput_setup\tclk_core"]
    return "\n".join(kept) + "\n", "wr_valid rows dropped, spare_valid rows and a line without slack added"


def main(argv):
    kinds = {"period": period, "pin": pin, "supply": supply, "table": table}
    if len(argv) != 3 or argv[0] not in kinds:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    kind, source, out = argv
    try:
        edited, note = kinds[kind](open(source).read())
    except ValueError as error:
        print(f"views_edit: {source}: {error}", file=sys.stderr)
        return 1
    open(out, "w").write(edited)
    print(f"views_edit: {out}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
