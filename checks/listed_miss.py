#!/usr/bin/env python3
# ============================================================================
# listed_miss.py  Failed check lines against the listed misses
# ============================================================================
"""Usage: listed_miss.py LOG PENDING KEY TEXT
LOG is the output of a check that failed. Every FAIL line of it must
contain TEXT and give the figure that the row KEY of PENDING states, or the
miss is not the listed one. Exits 0 when the listed miss alone failed.
"""
import re
import sys

FIGURE  = re.compile(r"(\d+\.\d+)%")
SUMMARY = re.compile(r"^[\w-]+: \d+ passed, (\d+) failed$")


def pending_row(path, key):
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(None, 1)
            if fields[0] == key:
                return fields[1] if len(fields) > 1 else ""
    return None


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    log_path, pending_path, key, text = argv
    with open(log_path) as handle:
        lines = [line.strip() for line in handle]
    failures = [line for line in lines if line.startswith("FAIL")]
    row = pending_row(pending_path, key)
    if not failures:
        print(f"FAIL {log_path} holds no FAIL line")
        return 1

    # The check must have run to its count, and counted each FAIL line
    counts = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if not counts or int(counts[-1].group(1)) != len(failures):
        print(f"FAIL {log_path} has no count of {len(failures)} failed at its end")
        return 1
    if row is None:
        print(f"FAIL {pending_path} lists no row {key}")
        return 1
    good = True
    for failure in failures:
        figure = FIGURE.search(failure)
        if text not in failure or figure is None:
            print(f"{failure} (not the listed miss {key})")
            good = False
        elif figure.group(0) not in row:
            print(f"{failure} (row {key} of {pending_path} gives another figure)")
            good = False
        else:
            print(f"LISTED {failure[5:]} ({pending_path}, row {key})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
