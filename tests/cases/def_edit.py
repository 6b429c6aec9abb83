#!/usr/bin/env python3
# ============================================================================
# def_edit.py  Copies of a DEF broken for the own checks' tests
# ============================================================================
"""Usage: def_edit.py slvt|shrink|outline DEF OUT

slvt:    two cells in five become SLVT.
shrink:  the northern tenth of the rows is dropped, so the core shrinks.
outline: the die becomes square and a withdrawn 256x128 memory is added.
"""

import re
import sys


def main(argv):
    if len(argv) != 3 or argv[0] not in ("slvt", "shrink", "outline"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    mode, source, out = argv
    text = open(source).read()

    if mode == "slvt":
        count = [0]

        def to_slvt(match):
            count[0] += 1
            if count[0] % 5 < 2:
                return f"{match.group(1)}_ASAP7_75t_SL"
            return match.group(0)
        text = re.sub(r"(\b(?!TAPCELL)\w+)_ASAP7_75t_[LR]\b", to_slvt, text)

    elif mode == "shrink":
        rows = [int(y) for y in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, flags=re.M)]
        cut = sorted(set(rows))[int(len(set(rows)) * 0.9)]
        text = "".join(line for line in text.splitlines(keepends=True)
                       if not (re.match(r"\s*ROW\s", line) and int(line.split()[4]) >= cut))

    else:
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        x1, y1, x2, y2 = (int(value) for value in die.groups())
        text = text.replace(die.group(0), f"DIEAREA ( {x1} {y1} ) ( {y2} {y2} )", 1)
        components = re.search(r"^(\s*)COMPONENTS\s+(\d+)\s*;", text, flags=re.M)
        added = f"\n{components.group(1)}- u_withdrawn fakeram_256x128 + PLACED ( {x1} {y1} ) N ;"
        text = text.replace(components.group(0),
                            f"{components.group(1)}COMPONENTS {int(components.group(2)) + 1} ;{added}", 1)

    open(out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
