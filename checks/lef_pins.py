#!/usr/bin/env python3
# ============================================================================
# lef_pins.py  Pin shapes of two abstracts compared one by one
# ============================================================================
"""Usage: lef_pins.py LEF REFERENCE_LEF

Every pin of the reference must be in the abstract with the same direction
and use, and with exactly its shapes (layer and rectangle), and the abstract
may have no other pin. The macro's size must be equal too.
"""

import re
import sys


class LefError(Exception):
    pass


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"{path} cannot be read ({error.strerror})")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    if not size:
        raise LefError(f"{path} has no macro size")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    raise LefError(f"{path}: pin {name} has a shape without a layer or four corners")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                  "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                raise LefError(f"{path}: pin {name} has an unparsed line: {line.strip()}")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        raise LefError(f"{path} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        size, pins = read_pins(argv[0])
        reference_size, reference = read_pins(argv[1])
    except LefError as error:
        print(f"FAIL {error}")
        print("lef_pins: 0 passed, 1 failed")
        return 1

    passed = failed = 0

    def verdict(good, text):
        nonlocal passed, failed
        print(f"{'PASS' if good else 'FAIL'} {text}")
        if good:
            passed += 1
        else:
            failed += 1

    verdict(size == reference_size, f"macro size {size[0]} by {size[1]} um, reference {reference_size[0]} by {reference_size[1]} um")

    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    verdict(not missing, f"every reference pin present ({len(missing)} missing{': ' + ' '.join(missing[:5]) if missing else ''})")
    verdict(not extra, f"no pin beyond the reference ({len(extra)} more{': ' + ' '.join(extra[:5]) if extra else ''})")

    differ = [name for name in sorted(set(pins) & set(reference)) if pins[name] != reference[name]]
    shapes = sum(len(reference[name][2]) for name in reference)
    verdict(not differ, f"direction, use and shapes equal, {len(reference)} pins with {shapes} shapes "
                        f"({len(differ)} differ{': ' + ' '.join(differ[:5]) if differ else ''})")
    print(f"FIGURE lef_pin_shapes {shapes}")
    print(f"lef_pins: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
