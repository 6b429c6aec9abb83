#!/usr/bin/env python3
# ============================================================================
# targets.py  Targets of the requirements outside the sign-off command
# ============================================================================
"""Usage: targets.py DEF NETLIST TOP_RTL STAGING_RTL LIBERTY...

DEF is a placed or routed layout, NETLIST a flat netlist of the design,
TOP_RTL and STAGING_RTL the sources of the top and staging modules, and
LIBERTY the cell and memory libraries that the netlist uses. Each target
prints a FIGURE line and PASS or FAIL.
"""

import re
import sys
from collections import Counter

from def_reader import CheckError, Def, read_text
from netlist_reader import Netlist, fan_out, read_liberty

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
WITHDRAWN = "fakeram_256x128"
MEMORIES = {"fakeram_256x64": 12, "fakeregfile_64x64": 4, "fakeram7_256x34": 2}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
WEST_PINS = 532
ENTRIES = (32, 64)
UNITS = ("u_intake", "u_tracker", "u_staging", "u_flush", "u_encoder", "u_wb", "u_meta", "u_apb", "u_cdc")
STAGING_BANKS = 4
STAGING_MACRO = "fakeram_256x64"
STAGING_MACROS = 8


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, good, text):
        print(f"{'PASS' if good else 'FAIL'} {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def guarded(verdicts, name, check):
    try:
        check(verdicts)
    except CheckError as error:
        verdicts.judge(False, f"{name}: {error}")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def outline(verdicts, layout):
    x1, y1, x2, y2 = layout.die
    width, height = x2 - x1, y2 - y1
    aspect = height / width
    print(f"FIGURE outline_aspect {aspect:.3f}")
    verdicts.judge(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                   f"outline {width:.3f} x {height:.3f} um, height over width {aspect:.3f}, target {ASPECT}")
    verdicts.judge(height > width, "long edge on the west")

    pins = layout.pins()
    west = [pin for pin in pins if pin["use"] == "SIGNAL" and pin["location"] and abs(pin["location"][0] - x1) < 0.5]
    print(f"FIGURE west_pins {len(west)}")
    verdicts.judge(len(west) == WEST_PINS, f"{len(west)} signal pins on the west edge, {WEST_PINS} expected")


def layers(verdicts, layout):
    pins = layout.pins()
    pin_layers = Counter(layer for pin in pins if pin["use"] == "SIGNAL" for layer in pin["layers"])
    wrong = sorted(set(pin_layers) - SIGNAL_LAYERS)
    verdicts.judge(not wrong and pin_layers, f"signal pins on {sorted(pin_layers)}, within M1 to M7")

    signal = layout.wire_layers("NETS")
    supply = layout.wire_layers("SPECIALNETS")
    high = sorted(set(signal) - SIGNAL_LAYERS)
    routed = "routed" if signal else "not routed yet"
    print(f"FIGURE signal_layers {','.join(sorted(signal)) or 'none'}")
    verdicts.judge(not high, f"signal wires ({routed}) on M1 to M7 only {high}")
    verdicts.judge(SUPPLY_LAYERS <= set(supply), f"supply wires on {sorted(supply)}, M8 and M9 among them")


def memories(verdicts, layout):
    found = Counter(master for _, master, _ in layout.components if master.startswith("fake"))
    print(f"FIGURE memories {sum(found.values())}")
    verdicts.judge(dict(found) == MEMORIES, f"memories by master {dict(sorted(found.items()))}")


# ----------------------------------------------------------------------------
# Withdrawn shape
# ----------------------------------------------------------------------------
def withdrawn(verdicts, paths):
    hits = 0
    for path in paths:
        hits += read_text(path).count(WITHDRAWN)
    print(f"FIGURE withdrawn_shape_mentions {hits}")
    verdicts.judge(hits == 0, f"no {WITHDRAWN} in {', '.join(paths)}")


# ----------------------------------------------------------------------------
# Netlist and RTL
# ----------------------------------------------------------------------------
def tracker_size(verdicts, rtl_path):
    match = re.search(r"parameter\s+int\s+ENTRIES\s*=\s*(\d+)", read_text(rtl_path))
    if not match:
        raise CheckError(f"no ENTRIES parameter in {rtl_path}")
    entries = int(match.group(1))
    print(f"FIGURE tracker_entries {entries}")
    verdicts.judge(ENTRIES[0] <= entries <= ENTRIES[1], f"tracker of {entries} entries, {ENTRIES[0]} to {ENTRIES[1]} accepted")


def clock_gates(verdicts, netlist_path):
    gates = re.findall(r"^\s*ICGx\w+\s+\\?(\S+)", read_text(netlist_path), flags=re.M)
    print(f"FIGURE clock_gates {len(gates)}")
    missing = [unit for unit in UNITS if not any(gate.startswith(unit + ".") for gate in gates)]
    verdicts.judge(not missing, f"a clock gate in every unit, missing {missing}")
    banks = {re.search(r"bank\D{0,3}(\d)", gate).group(1) for gate in gates
             if gate.startswith("u_staging.") and re.search(r"bank\D{0,3}(\d)", gate)}
    verdicts.judge(len(banks) == STAGING_BANKS, f"staging clock gates for banks {sorted(banks)}, {STAGING_BANKS} expected")


# ----------------------------------------------------------------------------
# Staging read to merged row
# ----------------------------------------------------------------------------
# Each bit a staging macro reads must reach, through gates alone, the same bit
# of its own write data and the merged-row register of pass 1. That is the
# one-cycle read-merge-write and read to merged row of the withdrawn shape.
def row_register(rtl_path):
    text = read_text(rtl_path)
    match = re.search(r"assign\s+p1_row_data\s*=\s*(\w+)\s*;", text)
    if not match or not re.search(rf"\b{match.group(1)}\s*<=", text):
        raise CheckError(f"no register behind p1_row_data in {rtl_path}")
    return match.group(1)


def staging_latency(verdicts, netlist_path, rtl_path, liberty_paths):
    register = row_register(rtl_path)
    cells = read_liberty(liberty_paths)
    netlist = Netlist(netlist_path)
    loads = netlist.loads(cells)

    row_flops = {name for name, (master, _) in netlist.instances.items()
                 if name.startswith(f"u_staging.{register}[") and master in cells and cells[master].storage}
    macros = sorted(name for name, (master, _) in netlist.instances.items()
                    if master == STAGING_MACRO and name.startswith("u_staging."))
    verdicts.judge(len(macros) == STAGING_MACROS and bool(row_flops),
                   f"{len(macros)} staging {STAGING_MACRO} macros, {STAGING_MACROS} expected, "
                   f"and {len(row_flops)} flops of {register}")
    if len(macros) != STAGING_MACROS or not row_flops:
        return

    held = True
    for macro in macros:
        pins = netlist.instances[macro][1]
        reads = {bit: net for (pin, bit), net in pins.items() if pin == "rd_out"}
        if not reads:
            raise CheckError(f"{macro} has no rd_out nets")
        no_write = []
        no_row = []
        for bit, net in sorted(reads.items()):
            ends = fan_out(netlist, cells, loads, [net])
            if (macro, "wd_in", bit) not in ends:
                no_write.append(bit)
            if not any(name in row_flops for name, _, _ in ends):
                no_row.append(bit)
        good = not no_write and not no_row
        held = held and good
        verdicts.judge(good, f"{macro}: {len(reads)} read bits, {len(no_write)} miss their own write data "
                             f"{no_write[:4]}, {len(no_row)} miss {register} {no_row[:4]}")
    if held:
        print("FIGURE staging_latency_cycles 1")


def main(argv):
    if len(argv) < 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    def_path, netlist_path, rtl_path, staging_path = argv[:4]
    liberty_paths = argv[4:]
    verdicts = Verdicts()

    try:
        layout = Def(def_path)
    except CheckError as error:
        layout = None
        verdicts.judge(False, f"layout: {error}")
    if layout:
        guarded(verdicts, "outline", lambda v: outline(v, layout))
        guarded(verdicts, "layers", lambda v: layers(v, layout))
        guarded(verdicts, "memories", lambda v: memories(v, layout))
    guarded(verdicts, "withdrawn shape", lambda v: withdrawn(v, [netlist_path, def_path]))
    guarded(verdicts, "tracker", lambda v: tracker_size(v, rtl_path))
    guarded(verdicts, "clock gates", lambda v: clock_gates(v, netlist_path))
    guarded(verdicts, "staging latency", lambda v: staging_latency(v, netlist_path, staging_path, liberty_paths))

    print(f"targets: {verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
