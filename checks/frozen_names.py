#!/usr/bin/env python3
# ============================================================================
# frozen_names.py  Frozen exceptions of a configuration against an ECO
# ============================================================================
"""Usage: frozen_names.py CONFIG.toml RECORD.txt

The frozen table's exceptions must be exactly the cells that the ECO's
record names, one a line: the start cells it removed and the registers it
added. A name missing from either side fails, and so does an entry with
* or ? that matches no name of the record.
"""

import fnmatch
import sys
import tomllib


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    config_path, record_path = argv
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        with open(record_path) as handle:
            record = {line.strip() for line in handle if line.strip()}
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL frozen_names: {error}")
        return 1
    listed = config.get("frozen", {}).get("except")
    if listed is None:
        print(f"FAIL frozen_names: {config_path} has no frozen.except")
        return 1
    if not record:
        print(f"FAIL frozen_names: {record_path} names no cell")
        return 1
    # An entry with * or ? is a pattern, which must match some name
    patterns = {entry for entry in listed if "*" in entry or "?" in entry}
    listed = set(listed) - patterns
    missing = sorted(name for name in record - listed
                     if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    extra = sorted(listed - record)
    extra += sorted(pattern for pattern in patterns if not any(fnmatch.fnmatchcase(name, pattern) for name in record))
    for name in missing:
        print(f"FAIL {name} changed in the ECO but is not listed")
    for name in extra:
        print(f"FAIL {name} is listed but did not change in the ECO")
    failed = int(bool(missing)) + int(bool(extra))
    print(f"frozen_names: {2 - failed} passed, {failed} failed ({len(record)} cells in the record)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
