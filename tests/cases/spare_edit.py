#!/usr/bin/env python3
# ============================================================================
# spare_edit.py  Copies of a spare layout broken for the spare checks
# ============================================================================
"""Usage: spare_edit.py group DEF OUT [GROUP]
       spare_edit.py slot DEF OUT [GROUP SLOT]
       spare_edit.py clock NETLIST OUT [FLOP]

group: one spare group is removed with its tie nets. Without GROUP it is
       the group whose loss leaves the farthest cell from the others.
slot:  one cell of one group is removed (the first group's nor2 unless
       given).
clock: one spare flop (the first unless given) has its clock moved from
       its tie net to a leaf net of clk_core's tree.
"""

import re
import sys

import numpy

SPARE = re.compile(r"spare_g(\d\d)_(\w+)$")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;\n(.*?)^\s*END {name}\b", text, flags=re.M | re.S)
    if not match:
        raise SystemExit(f"no {name} section")
    return match


def drop(text, name, entry):
    """Text with the entries of one section that entry() rejects removed."""
    match = section(text, name)
    entries = re.findall(r"\s*-\s.*?;[^\n]*\n", match.group(2), flags=re.S)
    if "".join(entries) != match.group(2):
        raise SystemExit(f"unparsed text in the {name} section")
    kept = [item for item in entries if entry(item)]
    body = "".join(kept)
    head = match.group(0)[:match.start(2) - match.start(0)].replace(match.group(1), str(len(kept)), 1)
    return text[:match.start()] + head + body + text[match.end(2):]


def without_cells(text, names):
    def keep_component(item):
        return item.split()[1] not in names

    # A removed tie cell takes its net along
    tie_nets = {re.sub(r"_tie_(low|high)$", r"_\1", name) for name in names if re.search(r"_tie_(low|high)$", name)}

    def keep_net(item):
        return item.split()[1] not in tie_nets

    text = drop(text, "COMPONENTS", keep_component)
    text = drop(text, "NETS", keep_net)
    pattern = "|".join(re.escape(name) for name in names)
    return re.sub(rf"\(\s*(?:{pattern})\s+\S+\s*\)\s*", "", text)


# ----------------------------------------------------------------------------
# Group to remove
# ----------------------------------------------------------------------------
# Cell origins stand in for centres, which is close enough to choose a group.
def worst_group(text):
    cells = []
    groups = {}
    for name, master, x, y in PLACED.findall(section(text, "COMPONENTS").group(2)):
        point = (int(x), int(y))
        spare = SPARE.fullmatch(name)
        if spare:
            groups.setdefault(f"g{spare.group(1)}", []).append(point)
        elif "_ASAP7_75t_" in master and not re.match(r"(FILLER|TAPCELL|DECAP)", master) \
                and not name.startswith("spare_"):
            cells.append(point)
    if len(groups) < 2:
        raise SystemExit("fewer than two spare groups")
    names = sorted(groups)
    cells = numpy.array(cells, dtype=float)
    distance = numpy.empty((len(cells), len(names)))
    for index, group in enumerate(names):
        points = numpy.array(groups[group], dtype=float)
        distance[:, index] = (numpy.abs(cells[:, None, 0] - points[None, :, 0]) +
                              numpy.abs(cells[:, None, 1] - points[None, :, 1])).max(axis=1)
    order = numpy.argsort(distance, axis=1)
    first = distance[numpy.arange(len(cells)), order[:, 0]]
    second = distance[numpy.arange(len(cells)), order[:, 1]]
    losses = []
    for index in range(len(names)):
        alone = order[:, 0] == index
        losses.append(max(first[~alone].max(initial=0.0), second[alone].max(initial=0.0)))
    best = int(numpy.argmax(losses))
    return names[best], losses[best] / 1000.0


# ----------------------------------------------------------------------------
# Clock leaf of clk_core
# ----------------------------------------------------------------------------
def instances(text):
    found = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            found[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return found


# A leaf of the free-running tree is taken where one exists, ahead of one
# behind a clock gate.
def clock_leaf(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))
    return trace_leaf(cells, loads, gates=False) or trace_leaf(cells, loads, gates=True)


def trace_leaf(cells, loads, gates):
    queue = ["clk_core"]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        for name, master, pin in loads.get(net, []):
            pins = cells[name][1]
            if master.startswith("SDFH") and pin == "CLK" and not name.startswith("spare_"):
                return net
            if re.match(r"(BUF|HB|CKINV|INV)", master) and pin == "A":
                following = pins.get("Y")
            elif gates and master.startswith("ICG") and pin == "CLK":
                following = pins.get("GCLK")
            else:
                continue
            if following and following not in seen:
                seen.add(following)
                queue.append(following)
    return None


def main(argv):
    if len(argv) < 3 or argv[0] not in ("group", "slot", "clock"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    mode, source, out = argv[:3]
    text = open(source).read()

    if mode == "group":
        if len(argv) > 3:
            group = argv[3]
        else:
            group, loss = worst_group(text)
            print(f"group {group}: farthest cell about {loss:.1f} um from the other groups")
        names = set(re.findall(rf"^\s*-\s+(spare_{group}_\w+)\s", section(text, "COMPONENTS").group(2), flags=re.M))
        if not names:
            raise SystemExit(f"no spare group {group}")
        text = without_cells(text, names)

    elif mode == "slot":
        components = section(text, "COMPONENTS").group(2)
        if len(argv) > 4:
            name = f"spare_{argv[3]}_{argv[4]}"
        else:
            name = min(re.findall(r"^\s*-\s+(spare_g\d\d_nor2)\s", components, flags=re.M), default=None)
        if not name or not re.search(rf"^\s*-\s+{name}\s", components, flags=re.M):
            raise SystemExit(f"no spare cell {name}")
        print(f"slot: {name} removed")
        text = without_cells(text, {name})

    else:
        cells = instances(text)
        flops = sorted(name for name, (master, _) in cells.items()
                       if name.startswith("spare_") and master.startswith("SDFH"))
        flop = argv[3] if len(argv) > 3 else (flops[0] if flops else None)
        if flop not in flops:
            raise SystemExit(f"no spare flop {flop}")
        leaf = clock_leaf(cells)
        if not leaf:
            raise SystemExit("no scan flop on clk_core's tree")
        statement = re.compile(rf"(\bSDFH\w*\s+{re.escape(flop)}\s*\([^;]*?\.CLK\s*\(\s*)([^()]*?)(\s*\))", re.S)
        text, changed = statement.subn(lambda match: match.group(1) + leaf + match.group(3), text, count=1)
        if not changed:
            raise SystemExit(f"{flop} has no clock pin")
        print(f"clock: {flop} moved to {leaf}")

    open(out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
