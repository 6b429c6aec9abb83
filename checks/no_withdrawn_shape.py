#!/usr/bin/env python3
# ============================================================================
# no_withdrawn_shape.py  Fails on any fakeram_256x128 in netlists or layouts
# ============================================================================
"""Usage: no_withdrawn_shape.py FILE...

Each file is a netlist (.v), a DEF (.def) or a database (.odb), plain or
gzipped. A file that is missing, empty or unreadable fails, as does any
mention of the withdrawn memory, in a master, an instance or a comment.
"""

import gzip
import re
import sys

WITHDRAWN = re.compile(rb"fakeram_256x128")
KNOWN_SUFFIXES = (".v", ".sv", ".def", ".odb", ".v.gz", ".def.gz")


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def check(path):
    if not path.endswith(KNOWN_SUFFIXES):
        return [f"{path}: not a netlist, DEF or database"]
    try:
        content = read_bytes(path)
    except OSError as error:
        return [f"{path}: cannot be read ({error})"]
    if not content:
        return [f"{path}: empty"]

    found = []
    if path.endswith(".odb"):
        if WITHDRAWN.search(content):
            found.append(f"{path}: the database holds fakeram_256x128")
        return found
    for number, line in enumerate(content.splitlines(), 1):
        if WITHDRAWN.search(line):
            text = line.decode("utf-8", "replace").strip()
            found.append(f"{path}:{number}: fakeram_256x128: {text[:120]}")
    return found


def main(paths):
    if not paths:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    failures = []
    for path in paths:
        failures.extend(check(path))
    for failure in failures:
        print(f"FAIL {failure}")
    passed = len(paths) - len({failure.split(":")[0] for failure in failures})
    print(f"no_withdrawn_shape: {passed} passed, {len(paths) - passed} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
