#!/usr/bin/env python3
# ============================================================================
# metal_change.py  Spare assignment of a metal-only change
# ============================================================================
"""Usage: metal_change.py CHANGE NETLIST BINDING STATE PLAN

CHANGE names the change's nets (metal_CHANGE_N). NETLIST is the change
module mapped onto the kit's cell types, and BINDING ties its ports to the
layout, one port a line:

    input   PORT  NET                  layout net that drives the input
    output  PORT  INSTANCE/PIN ...     sink pins that move onto the output
    fast    PORT                       the output's cone takes SLVT first
    at      INSTANCE  GROUP            a register or kept cell of the change
                                       goes to this spare group

Registers and the cells named by 'at' are placed one by one. The logic
in front of a register that feeds nothing else goes to the register's
group, and every other cone to the nearest group that can hold it.

STATE is the layout stage's list of spares and end points, and PLAN is
written for the layout stage to carry out.
"""

import math
import re
import sys
from collections import defaultdict

OUTPUT_PINS = ("Y", "QN")
FLAVOUR_SPEED = {"R": 0, "L": 1, "SL": 2}


class PlanError(Exception):
    pass


def cell_kind(master):
    """Function, strength and flavour of an ASAP7 master."""
    found = re.match(r"^(.+?)x(p?\d+(?:p\d+)?)_ASAP7_75t_(R|L|SL)$", master)
    if not found:
        raise PlanError(f"master {master} is no ASAP7 standard cell")
    function, strength, flavour = found.groups()
    strength = float(strength.replace("p", ".") if not strength.startswith("p") else "0." + strength[1:])
    return function, strength, flavour


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def words_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line.split()


def read_binding(path):
    inputs, outputs, fast, pinned = {}, {}, set(), {}
    for number, words in words_of(path):
        kind = words[0]
        if kind == "input" and len(words) == 3:
            inputs[words[1]] = words[2]
        elif kind == "output" and len(words) >= 3:
            outputs[words[1]] = words[2:]
        elif kind == "fast" and len(words) == 2:
            fast.add(words[1])
        elif kind == "at" and len(words) == 3:
            pinned[words[1]] = words[2]
        else:
            raise PlanError(f"{path}:{number}: not understood: {' '.join(words)}")
    for port in fast:
        if port not in outputs:
            raise PlanError(f"{path}: fast names {port}, which is no bound output")
    return inputs, outputs, fast, pinned


def read_state(path):
    spares, places = [], {}
    for number, words in words_of(path):
        if words[0] == "spare" and len(words) == 8:
            cell, master, group, slot, x, y, free = words[1:]
            spares.append({"cell": cell, "master": master, "group": group, "slot": slot,
                           "x": float(x), "y": float(y), "free": free == "1"})
        elif words[0] in ("input", "output") and len(words) == 5:
            places[(words[0], words[1], words[2])] = (float(words[3]), float(words[4]))
        else:
            raise PlanError(f"{path}:{number}: not understood")
    if not spares:
        raise PlanError(f"{path} lists no spare")
    return spares, places


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]+|[().,;=]|\S")


def read_netlist(path):
    """Ports, cells and assignments of one flat module of scalar nets."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = [part.strip() for part in text.split(";")]
    inputs, outputs, cells, assigns = [], [], [], {}
    module = None
    for statement in statements:
        if not statement:
            continue
        tokens = VERILOG_TOKEN.findall(statement)
        head = tokens[0]
        if head == "module":
            module = tokens[1]
        elif head in ("input", "output"):
            if "[" in statement:
                raise PlanError(f"{path}: bus port in '{statement}': write the change with scalar ports")
            names = [token for token in tokens[1:] if token not in (",", "wire")]
            (inputs if head == "input" else outputs).extend(names)
        elif head == "wire":
            if "[" in statement:
                raise PlanError(f"{path}: bus wire in '{statement}'")
        elif head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise PlanError(f"{path}: assignment '{statement}' is no plain connection")
            assigns[tokens[1]] = tokens[3]
        elif head == "endmodule":
            pass
        elif len(tokens) >= 3 and tokens[2] == "(":
            master, name = tokens[0], tokens[1]
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w$']+)\s*\)", statement))
            cells.append({"name": name, "master": master, "pins": pins})
        else:
            raise PlanError(f"{path}: statement not understood: '{statement[:60]}'")
    if module is None:
        raise PlanError(f"{path} holds no module")
    return inputs, outputs, cells, assigns


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def resolve(net, assigns):
    seen = set()
    while net in assigns:
        if net in seen:
            raise PlanError(f"assignments loop at {net}")
        seen.add(net)
        net = assigns[net]
    return net


def is_register(cell):
    return cell_kind(cell["master"])[0] == "SDFH"


def data_pins(cell):
    """Input pins that carry the change's logic (a register's clock and
    scan pins are wired by the layout stage)."""
    skip = ("CLK", "SE", "SI") if is_register(cell) else ()
    return [(pin, net) for pin, net in sorted(cell["pins"].items()) if pin not in OUTPUT_PINS and pin not in skip]


def find_cones(inputs, outputs, cells, assigns, bound_outputs, pinned):
    """Registers and pinned cells stand alone. The logic cells between them,
    the module inputs and the bound outputs form cones, and cones that share
    a cell are one."""
    for name in pinned:
        if name not in [cell["name"] for cell in cells]:
            raise PlanError(f"'at' names {name}, which the change does not hold")
    anchors = [cell for cell in cells if is_register(cell) or cell["name"] in pinned]
    anchor_names = {cell["name"] for cell in anchors}
    driver = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = cell

    # Cells behind each sink: a bound output or an input pin of an anchor
    sinks = [("output", port, resolve(port, assigns)) for port in bound_outputs]
    for port in bound_outputs:
        if port not in outputs:
            raise PlanError(f"the binding names output {port}, which the module lacks")
    for cell in anchors:
        for pin, net in data_pins(cell):
            sinks.append(("anchor", f"{cell['name']}/{pin}", resolve(net, assigns)))

    pieces = []
    for kind, name, net in sinks:
        members, reached, sources = [], set(), set()
        stack, visited = [net], set()
        while stack:
            net = resolve(stack.pop(), assigns)
            if net in visited:
                continue
            visited.add(net)
            if net in inputs:
                reached.add(net)
                continue
            cell = driver.get(net)
            if cell is None:
                if re.match(r"^\d+'[bB]", net):
                    raise PlanError(f"{name} depends on the constant {net}")
                raise PlanError(f"net {net} behind {name} has no driver")
            if cell_kind(cell["master"])[0].startswith("TIE"):
                raise PlanError(f"{name} needs a constant ({cell['name']}): bind that input to a tie net")
            if cell["name"] in anchor_names:
                sources.add(cell["name"])
                continue
            if cell not in members:
                members.append(cell)
                stack.extend(source for _, source in data_pins(cell))
        pieces.append({"outputs": [name] if kind == "output" else [],
                       "feeds": [name] if kind == "anchor" else [],
                       "cells": members, "inputs": reached, "sources": sources})

    # Pieces that share a cell form one cone
    cones = []
    for piece in pieces:
        joined = [cone for cone in cones if any(cell in cone["cells"] for cell in piece["cells"])]
        for other in joined:
            cones.remove(other)
            piece["outputs"] = other["outputs"] + piece["outputs"]
            piece["feeds"] = other["feeds"] + piece["feeds"]
            piece["cells"] = other["cells"] + [cell for cell in piece["cells"] if cell not in other["cells"]]
            piece["inputs"] |= other["inputs"]
            piece["sources"] |= other["sources"]
        cones.append(piece)
    return anchors, cones


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def pick_spares(cone, free, fast):
    """Spares of one group for every cell of the cone, or None."""
    taken = {}
    used = set()
    by_function = defaultdict(list)
    for spare in free:
        by_function[cell_kind(spare["master"])[0]].append(spare)
    for cell in sorted(cone["cells"], key=lambda cell: cell["name"]):
        function, strength, _ = cell_kind(cell["master"])
        choices = [spare for spare in by_function[function] if spare["cell"] not in used]
        if not choices:
            return None

        def rank(spare):
            _, spare_strength, flavour = cell_kind(spare["master"])
            if fast:
                return (-FLAVOUR_SPEED[flavour], -spare_strength, spare["slot"])
            return (abs(math.log(spare_strength / strength)), -spare_strength, spare["slot"])

        best = min(choices, key=rank)
        used.add(best["cell"])
        taken[cell["name"]] = best
    return taken


def plan_change(change, netlist, binding, state):
    inputs, outputs, cells, assigns = netlist
    bound_inputs, bound_outputs, fast_outputs, pinned = binding
    spares, places = state

    for port in bound_inputs:
        if port not in inputs:
            raise PlanError(f"the binding names input {port}, which the module lacks")
    for port in inputs:
        if port not in bound_inputs and any(port in cell["pins"].values() for cell in cells):
            raise PlanError(f"module input {port} is used but not bound")
    for port in outputs:
        if port not in bound_outputs:
            raise PlanError(f"module output {port} is not bound")

    anchors, cones = find_cones(inputs, outputs, cells, assigns, list(bound_outputs), pinned)
    groups = defaultdict(list)
    for spare in spares:
        groups[spare["group"]].append(spare)
    centres = {group: (sum(s["x"] for s in members) / len(members), sum(s["y"] for s in members) / len(members))
               for group, members in groups.items()}
    for name, group in pinned.items():
        if group not in groups:
            raise PlanError(f"'at' puts {name} in {group}, which is no spare group")
    taken_cells = set()
    placed = {}

    def points_of(input_ports, output_ports, neighbours):
        keys = [("input", port, bound_inputs[port]) for port in sorted(input_ports)]
        keys += [("output", port, pin) for port in output_ports for pin in bound_outputs[port]]
        missing = [key for key in keys if key not in places]
        if missing:
            raise PlanError(f"the layout's state has no place for {missing[0][1]} on {missing[0][2]}")
        return [places[key] for key in keys] + [centres[placed[name]] for name in neighbours if name in placed]

    def distance_to(group, centre):
        return abs(centres[group][0] - centre[0]) + abs(centres[group][1] - centre[1])

    def take(unit, points, fast, first, label):
        centre = None
        if points:
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        order = [first] if first else []
        if centre is not None:
            order += sorted(groups, key=lambda group: (distance_to(group, centre), group))
        if not order:
            raise PlanError(f"{label} has no end point in the layout: name its group with 'at'")
        for group in order:
            free = [spare for spare in groups[group] if spare["free"] and spare["cell"] not in taken_cells]
            taken = pick_spares({"cells": unit}, free, fast)
            if taken:
                break
            if first and group == first and any(cell["name"] in pinned for cell in unit):
                raise PlanError(f"{group} has no free spare for {label}")
        else:
            raise PlanError(f"no group has free spares for {label}")
        taken_cells.update(spare["cell"] for spare in taken.values())
        distance = distance_to(group, centre) if centre is not None else 0.0
        return group, taken, distance

    assignments = []

    # Registers and pinned cells, pinned ones first
    output_net = {cell["name"]: net for cell in cells for pin, net in cell["pins"].items() if pin in OUTPUT_PINS}
    for cell in sorted(anchors, key=lambda cell: (cell["name"] not in pinned, cell["name"])):
        direct_inputs = {resolve(net, assigns) for _, net in data_pins(cell)} & set(bound_inputs)
        direct_outputs = [port for port in bound_outputs if resolve(port, assigns) == output_net.get(cell["name"])]
        group, taken, distance = take([cell], points_of(direct_inputs, direct_outputs, []), False,
                                      pinned.get(cell["name"]), cell["name"])
        placed[cell["name"]] = group
        assignments.append((cell["name"], [cell], group, taken, distance))

    # Logic between them
    report = []
    for index, cone in enumerate(cones, 1):
        label = " ".join(cone["outputs"] + cone["feeds"])
        if not cone["cells"]:
            if cone["outputs"]:
                report.append(f"metal_change: cone {index} ({label}) needs no cell")
            continue
        fed = [name.rpartition("/")[0] for name in cone["feeds"]]
        first = placed[fed[0]] if fed and not cone["outputs"] else None
        points = points_of(cone["inputs"], cone["outputs"], sorted(cone["sources"]) + fed)
        fast = any(port in fast_outputs for port in cone["outputs"])
        group, taken, distance = take(cone["cells"], points, fast, first, f"cone {index} ({label})")
        assignments.append((label, cone["cells"], group, taken, distance))
        report.append(f"metal_change: cone {index} ({label}) to {group}, "
                      f"{distance:.1f} um from its end points, {len(taken)} cells{', fast' if fast else ''}")
    for name, unit, group, taken, distance in assignments:
        if len(unit) == 1 and unit[0]["name"] == name:
            report.append(f"metal_change: {name} to {group}{' (at)' if name in pinned else ''}, "
                          f"{distance:.1f} um from its end points")

    # New nets, then the pins onto them
    plan = []
    counter = 0
    net_of = {port: bound_inputs[port] for port in bound_inputs}
    for _, unit, _, _, _ in assignments:
        for cell in reversed(unit):
            for pin, net in cell["pins"].items():
                if pin in OUTPUT_PINS and net not in net_of:
                    counter += 1
                    net_of[net] = f"metal_{change}_{counter}"
                    plan.append(["net", net_of[net]])
    for label, unit, group, taken, distance in assignments:
        for cell in reversed(unit):
            spare = taken[cell["name"]]
            for pin, net in sorted(cell["pins"].items()):
                if is_register(cell) and pin in ("SE", "SI"):
                    continue
                net = resolve(net, assigns)
                if net not in net_of:
                    raise PlanError(f"{cell['name']}/{pin} is on {net}, which is neither bound nor driven")
                plan.append(["connect", spare["cell"], pin, net_of[net]])
            if is_register(cell):
                plan.append(["flop", spare["cell"]])
            plan.append(["use", spare["cell"], spare["master"], cell["name"], cell["master"], group,
                         label.replace(" ", ","), f"{distance:.1f}"])

    for port in bound_outputs:
        source = resolve(port, assigns)
        if source not in net_of:
            raise PlanError(f"output {port} is on {source}, which is neither bound nor driven")
        for pin in bound_outputs[port]:
            instance, _, pin_name = pin.rpartition("/")
            plan.append(["move", instance, pin_name, net_of[source], port])
    return plan, report


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    change, netlist_path, binding_path, state_path, plan_path = argv
    try:
        netlist = read_netlist(netlist_path)
        binding = read_binding(binding_path)
        state = read_state(state_path)
        plan, report = plan_change(change, netlist, binding, state)
    except (OSError, PlanError) as error:
        print(f"metal_change: {error}", file=sys.stderr)
        return 1
    with open(plan_path, "w") as handle:
        for row in plan:
            handle.write("\t".join(row) + "\n")
    for line in report:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
