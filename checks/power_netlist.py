#!/usr/bin/env python3
# ============================================================================
# power_netlist.py  Supply pins and connectivity of the power netlist
# ============================================================================
"""Usage: power_netlist.py POWER_NETLIST NETLIST LEF...

Fails where an instance of the netlist with supply pins leaves a supply pin
off VDD or VSS, or where its instances, masters and signal connections
differ from the netlist without them. Instances whose master has no signal
pin (fill, tap and decap cells) stand in the first netlist only.
"""

import re
import sys

from def_reader import CheckError, read_text
from netlist_reader import Netlist

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
LISTED = 5


def read_masters(paths):
    """Use of every pin of each LEF macro, by macro name."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), flags=re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), flags=re.M)
                pins[pin.group(1)] = use.group(1) if use else "SIGNAL"
            if macro.group(1) in masters and masters[macro.group(1)] != pins:
                raise CheckError(f"macro {macro.group(1)} has other pins in {path}")
            masters[macro.group(1)] = pins
    if not masters:
        raise CheckError("no LEF macros read")
    return masters


def read_ports(path):
    """Direction and range of each port of the module."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([\w$]+)\s*;", flags=re.M)
    for match in declaration.finditer(read_text(path)):
        ports[match.group(3)] = (match.group(1), (match.group(2) or "").replace(" ", ""))
    if not ports:
        raise CheckError(f"{path} declares no ports")
    return ports


def listed(items):
    items = sorted(items)
    if not items:
        return ""
    more = f" and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return ": " + ", ".join(str(item) for item in items[:LISTED]) + more


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    power_path, plain_path, lef_paths = argv[0], argv[1], argv[2:]
    results = []

    def verdict(good, message):
        good = bool(good)
        results.append(good)
        print(f"{'PASS' if good else 'FAIL'} {message}")

    try:
        masters = read_masters(lef_paths)
        power = Netlist(power_path)
        plain = Netlist(plain_path)
        power_ports = read_ports(power_path)
        plain_ports = read_ports(plain_path)
    except CheckError as error:
        print(f"FAIL {error}")
        print("power_netlist: 0 passed, 1 failed")
        return 1

    # Masters
    unknown = {master for master, _ in list(power.instances.values()) + list(plain.instances.values())
               if master not in masters}
    verdict(not unknown, f"every master has a LEF macro ({len(unknown)} without){listed(unknown)}")
    if unknown:
        print(f"power_netlist: {results.count(True)} passed, {results.count(False)} failed")
        return 1

    def supply_pins(master):
        return {pin: use for pin, use in masters[master].items() if use in SUPPLY_NETS}

    def signal_pins(master):
        return {pin for pin, use in masters[master].items() if use not in SUPPLY_NETS}

    # Supply pins of every instance
    off_supply = []
    unconnected = []
    for name, (master, pins) in power.instances.items():
        for pin, use in supply_pins(master).items():
            net = pins.get((pin, None))
            if net is None:
                unconnected.append(f"{name}/{pin}")
            elif net != SUPPLY_NETS[use]:
                off_supply.append(f"{name}/{pin} on {net}")
    supplied = sum(len(supply_pins(master)) for master, _ in power.instances.values())
    print(f"FIGURE power_netlist_instances {len(power.instances)}")
    print(f"FIGURE power_netlist_supply_pins {supplied}")
    verdict(not unconnected, f"every supply pin is connected ({len(unconnected)} open){listed(unconnected)}")
    verdict(not off_supply, f"power pins on VDD and ground pins on VSS ({len(off_supply)} elsewhere){listed(off_supply)}")

    on_supply = [f"{name}/{pin}" for name, (master, pins) in power.instances.items()
                 for (pin, _), net in pins.items() if net in SUPPLY_NETS.values() and pin in signal_pins(master)]
    verdict(not on_supply, f"no signal pin on VDD or VSS ({len(on_supply)} found){listed(on_supply)}")

    # Instances and masters
    physical = {name for name, (master, _) in power.instances.items() if not signal_pins(master)}
    logical = set(power.instances) - physical
    missing = set(plain.instances) - logical
    extra = logical - set(plain.instances)
    print(f"FIGURE power_netlist_physical_only {len(physical)}")
    verdict(not missing and not extra,
            f"the same {len(plain.instances)} logic instances in both ({len(missing)} missing, {len(extra)} extra)"
            f"{listed(missing | extra)}")
    physical_in_plain = physical & set(plain.instances)
    verdict(not physical_in_plain, f"no fill, tap or decap cell in the netlist without supply pins{listed(physical_in_plain)}")

    common = logical & set(plain.instances)
    remastered = [name for name in common if power.instances[name][0] != plain.instances[name][0]]
    verdict(not remastered, f"every instance has the same master in both ({len(remastered)} differ){listed(remastered)}")

    # Signal connections
    moved = []
    for name in common:
        master = plain.instances[name][0]
        signals = signal_pins(master)
        power_pins = {key: net for key, net in power.instances[name][1].items() if key[0] in signals}
        plain_pins = {key: net for key, net in plain.instances[name][1].items() if key[0] in signals}
        for key in set(power_pins) | set(plain_pins):
            if power_pins.get(key) != plain_pins.get(key):
                pin = key[0] if key[1] is None else f"{key[0]}[{key[1]}]"
                moved.append(f"{name}/{pin} on {power_pins.get(key)} for {plain_pins.get(key)}")
    connections = sum(len(pins) for name, (_, pins) in plain.instances.items())
    print(f"FIGURE power_netlist_signal_connections {connections}")
    verdict(not moved, f"every signal pin on the same net in both ({len(moved)} differ){listed(moved)}")

    verdict(sorted(power.assigns) == sorted(plain.assigns),
            f"the same {len(plain.assigns)} assigns in both ({len(power.assigns)} in the power netlist)")

    # Ports
    supply_ports = {name: port for name, port in power_ports.items() if name in SUPPLY_NETS.values()}
    signal_ports = {name: port for name, port in power_ports.items() if name not in SUPPLY_NETS.values()}
    verdict(sorted(supply_ports) == sorted(SUPPLY_NETS.values()), f"VDD and VSS are ports{listed(supply_ports)}")
    differing = {name for name in set(signal_ports) | set(plain_ports) if signal_ports.get(name) != plain_ports.get(name)}
    verdict(not differing, f"the same {len(plain_ports)} signal ports in both ({len(differing)} differ){listed(differing)}")

    print(f"power_netlist: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
