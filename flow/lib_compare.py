#!/usr/bin/env python3
# ============================================================================
# lib_compare.py  Timing models of two levels, port by port
# ============================================================================
"""Usage: lib_compare.py VIEWS_A VIEWS_B OUT.tsv

Reads pwc_MODE_CORNER.lib of both view folders, for func and shift at ss,
tt and ff. Both must have the same ports with the same directions and the
same arcs (related pin and timing type). Each row of OUT.tsv gives a
port's capacitance or an arc's value in both, the arc's value being the
larger of its rise and fall tables' first entry (the smallest slew and
load), in ps or fF as the models give them. An arc of the clock tree has
no related pin.
"""

import re
import sys

VIEWS = [(mode, corner) for mode in ("func", "shift") for corner in ("ss", "tt", "ff")]
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class ModelError(Exception):
    pass


def read_model(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    cell = re.search(r'^\s*cell\s*\(\s*"?pwc"?\s*\)\s*\{', text, re.M)
    if not cell:
        raise ModelError(f"{path} has no cell pwc")
    ports = {}
    stack = []
    for line in text[cell.end():].splitlines():
        stripped = line.strip()
        group = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', stripped)
        if group:
            kind, argument = group.group(1), group.group(2).strip('" ')
            entry = {"kind": kind}
            if kind == "pin":
                entry["port"] = argument
                ports[argument] = {"direction": None, "capacitance": None, "arcs": {}}
            elif kind == "timing":
                pins = [item for item in stack if item["kind"] == "pin"]
                if not pins:
                    raise ModelError(f"{path}: timing group outside a pin")
                entry.update(port=pins[-1]["port"], related="", type=None, values=[])
            stack.append(entry)
        elif stripped.startswith("}"):
            if not stack:
                break
            entry = stack.pop()
            if entry["kind"] == "timing":
                if not entry["type"] or not entry["values"]:
                    raise ModelError(f"{path}: arc of {entry['port']} without type or table")
                ports[entry["port"]]["arcs"][(entry["related"], entry["type"])] = max(entry["values"])
        elif stack and ":" in stripped:
            key, value = [part.strip(' ;"') for part in stripped.split(":", 1)]
            top = stack[-1]
            if top["kind"] == "pin" and key == "direction":
                ports[top["port"]]["direction"] = value
            elif top["kind"] == "pin" and key == "capacitance":
                ports[top["port"]]["capacitance"] = float(value)
            elif top["kind"] == "timing" and key == "related_pin":
                top["related"] = value
            elif top["kind"] == "timing" and key == "timing_type":
                top["type"] = value
        elif stack and stripped.startswith("values") and stack[-1]["kind"] in TABLES:
            first = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', stripped)
            if not first or len(stack) < 2 or stack[-2]["kind"] != "timing":
                raise ModelError(f"{path}: unparsed table: {stripped}")
            stack[-2]["values"].append(float(first.group(1)))
    if stack:
        raise ModelError(f"{path} ends inside a group")
    if not ports:
        raise ModelError(f"{path} has no pin")
    return ports


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    first, second, out_path = argv
    failed = 0
    rows = []
    for mode, corner in VIEWS:
        name = f"pwc_{mode}_{corner}.lib"
        try:
            a = read_model(f"{first}/{name}")
            b = read_model(f"{second}/{name}")
        except ModelError as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        missing = sorted(set(a) ^ set(b))
        directions = [port for port in sorted(set(a) & set(b)) if a[port]["direction"] != b[port]["direction"]]
        arcs = [port for port in sorted(set(a) & set(b)) if set(a[port]["arcs"]) != set(b[port]["arcs"])]
        good = not missing and not directions and not arcs
        failed += not good
        count = sum(len(port["arcs"]) for port in a.values())
        worst = {}
        for port in sorted(set(a) & set(b)):
            if a[port]["capacitance"] is not None and b[port]["capacitance"] is not None:
                rows.append((mode, corner, port, "capacitance", a[port]["capacitance"], b[port]["capacitance"]))
            for key in sorted(set(a[port]["arcs"]) & set(b[port]["arcs"])):
                value_a, value_b = a[port]["arcs"][key], b[port]["arcs"][key]
                rows.append((mode, corner, port, f"{key[1]} {key[0]}", value_a, value_b))
                kind = key[1]
                if kind not in worst or abs(value_b - value_a) > abs(worst[kind][1]):
                    worst[kind] = (port, value_b - value_a)
        print(f"{'PASS' if good else 'FAIL'} {mode} at {corner}: {len(a)} and {len(b)} ports, {count} arcs, "
              f"{len(missing)} ports in one only, {len(directions)} directions and {len(arcs)} arc sets differ")
        for kind, (port, delta) in sorted(worst.items()):
            print(f"  {kind:22s} largest change {delta:+9.2f} at {port}")
    with open(out_path, "w") as handle:
        handle.write("mode\tcorner\tport\titem\tfirst\tsecond\tchange\n")
        for mode, corner, port, item, value_a, value_b in rows:
            handle.write(f"{mode}\t{corner}\t{port}\t{item}\t{value_a:.3f}\t{value_b:.3f}\t{value_b - value_a:+.3f}\n")
    print(f"lib_compare: {len(VIEWS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
