#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chains of a netlist and their shift simulation
# ============================================================================
"""Usage:
  scan_shift.py prepare NETLIST OUT_DIR   trace the chains and write their plusargs
  scan_shift.py judge LOG OUT_DIR         read the simulation log against the traced chains
"""

import json
import re
import sys
from pathlib import Path

CHAINS = 8


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    try:
        source = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path} cannot be read ({error})")
    source = re.sub(r"//.*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    if not re.search(r"^\s*module\s+pwc\b", source, flags=re.M):
        raise CheckError(f"{path} holds no module pwc")

    instances = {}
    aliases = {}
    for statement in source.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|input|output|inout|wire|endmodule)\b", statement):
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        header = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not header:
            raise CheckError(f"unparsed statement in {path}: {statement[:100]}")
        master, name, body = header.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[net_name(name)] = (master, pins)
    return instances, aliases


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Buffers and inverters that repair puts on scan nets are followed, and each
# inverter flips the chain's parity. A scan flop inverts too, since SDFH has
# only QN.
def is_scan_flop(master):
    return master.startswith("SDFH")


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def trace_chains(instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_scan_flop(master) and pin == "SI":
                loads.setdefault(net, []).append((name, "SI"))
            elif is_repeater(master) and pin == "A":
                loads.setdefault(net, []).append((name, "A"))
    port_of = {}
    for port, net in aliases.items():
        match = re.fullmatch(r"scan_out\[(\d)\]", port)
        if match:
            port_of.setdefault(net, []).append(int(match.group(1)))

    scan_flops = {name for name, (master, _) in instances.items() if is_scan_flop(master)}
    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inverters = 0
        while True:
            # Follow repeaters to the next scan inputs and ports
            frontier = [(net, 0)]
            next_flops = []
            ends = []
            while frontier:
                current, parity = frontier.pop()
                ends += [(port, parity) for port in port_of.get(current, [])]
                if current == f"scan_out[{chain}]":
                    ends.append((chain, parity))
                for inst, pin in loads.get(current, []):
                    master, pins = instances[inst]
                    if pin == "SI":
                        next_flops.append((inst, parity))
                    elif "Y" in pins:
                        frontier.append((pins["Y"], parity + (1 if "INV" in master else 0)))
            if not next_flops:
                if [port for port, _ in ends] != [chain]:
                    raise CheckError(f"chain {chain} ends after {length} flops at ports {ends}, not scan_out[{chain}]")
                inverters += ends[0][1]
                break
            if len(next_flops) != 1:
                raise CheckError(f"chain {chain} forks after {length} flops into {[name for name, _ in next_flops]}")
            flop, parity = next_flops[0]
            if flop in seen:
                raise CheckError(f"chain {chain} meets flop {flop} a second time")
            seen.add(flop)
            inverters += parity
            length += 1
            net = instances[flop][1].get("QN")
            if net is None:
                raise CheckError(f"chain {chain}: flop {flop} drives nothing")
        chains.append({"chain": chain, "length": length, "invert": (length + inverters) % 2})
    spares, faults, unchained = split_spares(instances, scan_flops - seen)
    for fault in faults:
        print(f"FAIL {fault}")
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops on no chain")
    if faults:
        raise CheckError(f"{len(faults)} spare flops on no chain without every pin tied low")
    return chains, spares


# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# The spares of release 1.3 include scan flops on no chain, with clock, data,
# scan-in and scan-enable on a net driven by a tie-low cell. They are listed
# apart. A spare with any of those pins elsewhere fails, because a spare in
# use that stays off the chains is an unscanned register.
SPARE_PINS = ("CLK", "D", "SI", "SE")


def split_spares(instances, flops):
    tied_low = {pins["L"] for master, pins in instances.values() if master.startswith("TIELO") and pins.get("L")}
    spares = []
    faults = []
    unchained = []
    for name in sorted(flops):
        if not name.startswith("spare_"):
            unchained.append(name)
            continue
        pins = instances[name][1]
        loose = [f"{pin} on {pins.get(pin) or 'no net'}" for pin in SPARE_PINS if pins.get(pin) not in tied_low]
        if loose:
            faults.append(f"spare flop {name}: {', '.join(loose)}, not tied low, on no chain (an unscanned register)")
        else:
            spares.append(name)
    return spares, faults, unchained


def spare_line(name):
    return f"SPARE {name}: {', '.join(SPARE_PINS)} tied low, on no chain (spare of release 1.3)"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def prepare(netlist, out_dir):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    instances, aliases = read_netlist(netlist)
    chains, spares = trace_chains(instances, aliases)
    (out / "chains.json").write_text(json.dumps(chains, indent=1))
    (out / "spares.json").write_text(json.dumps(spares, indent=1))
    with open(out / "chains.args", "w") as args:
        for entry in chains:
            args.write(f"+length{entry['chain']}={entry['length']} +invert{entry['chain']}={entry['invert']}\n")
    for entry in chains:
        print(f"scan chain {entry['chain']}: {entry['length']} flops, "
              f"{'inverts' if entry['invert'] else 'keeps polarity'}")
    for name in spares:
        print(spare_line(name))


def judge(log, out_dir):
    chains = json.loads((Path(out_dir) / "chains.json").read_text())
    spares = json.loads((Path(out_dir) / "spares.json").read_text())
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise CheckError(f"{log} cannot be read ({error})")
    passed = 0
    for entry in chains:
        pattern = rf"^scan chain {entry['chain']}: (\d+) flops, (\d+) of (\d+) bits, first at clock (\d+)$"
        found = re.search(pattern, text, flags=re.M)
        if not found:
            print(f"FAIL scan chain {entry['chain']}: no result in {log}")
            continue
        length, matched, total, first = (int(value) for value in found.groups())
        good = length == entry["length"] and matched == total > 0 and first == entry["length"]
        print(f"{'PASS' if good else 'FAIL'} scan chain {entry['chain']}: {length} flops, "
              f"{matched} of {total} bits, first at clock {first}")
        passed += good
    if not re.search(r"^SCAN SHIFT DONE$", text, flags=re.M):
        print(f"FAIL the simulation did not finish ({log})")
        passed = min(passed, CHAINS - 1)
    failed = CHAINS - passed
    longest = max(entry["length"] for entry in chains)
    for name in spares:
        print(spare_line(name))
    print(f"FIGURE scan_chains_shifted {passed} of {CHAINS}, longest {longest} flops")
    if spares:
        print(f"FIGURE scan_spare_flops {len(spares)}")
    print(f"scan_shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    try:
        if len(argv) == 3 and argv[0] == "prepare":
            prepare(argv[1], argv[2])
            return 0
        if len(argv) == 3 and argv[0] == "judge":
            return judge(argv[1], argv[2])
    except CheckError as error:
        print(f"FAIL {error}")
        print("FIGURE scan_chains_shifted 0 of 8")
        print("scan_shift: 0 passed, 1 failed")
        return 1
    print(__doc__.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
