#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch of the routed netlist
# ============================================================================
"""Usage: eco_patch.py LIB_DIR ROUTED.v SYNTH.v OUT_DIR

Finds the register inputs of the new synthesis whose function differs from
the routed netlist and patches the routed netlist to match. The command's
turn in the tracker is built by rule: a mask on each probe request where
the selection reads it, and the turn register with its next state, on
routed nets found by their function. A copy of the synthesis's cones would
rebuild the whole selection. Every other changed input takes a copy of its
new cone, cut at each routed net of equal function, and routed gates that
then drive nothing are removed.

Functions are compared by simulation over random states of every register,
memory output and input port, with scan held off, and the patched netlist
must equal the synthesis at every register and memory input on a second
set of states. The equivalence proof of the layout settles the rest. The
patch is written as OUT_DIR/patch.tcl, which the layout's ECO stage
sources, and OUT_DIR/patch.json.
"""

import gzip
import json
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from def_reader import CheckError  # noqa: E402
from netlist_reader import Netlist  # noqa: E402

WIDTH = 8192
SEED = 11
HELD_LOW = ("scan_en", "scan_mode")
PREFIX = "eco11"


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.storage = False
        self.clock_gate = False


def read_models(lib_dir):
    files = sorted(Path(lib_dir).glob("*_SS_*.lib*")) + sorted(Path(lib_dir).glob("fake*.lib"))
    if not files:
        raise CheckError(f"no Liberty files in {lib_dir}")
    models = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = text.replace("\\\n", " ")
        depth = 0
        cell = None
        pin = None
        direction = None
        function = None
        for line in text.splitlines():
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                if kind == "cell" and depth == 1:
                    cell = models.setdefault(name, CellModel(name))
                elif cell and kind in ("pin", "bus") and depth == 2:
                    pin, direction, function = name, None, None
                elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory") and depth == 2:
                    cell.storage = True
            if cell and "clock_gating_integrated_cell" in line:
                cell.storage = True
                cell.clock_gate = True
            if cell and pin and depth == 3:
                found = re.match(r"^\s*direction\s*:\s*\"?(\w+)", line)
                if found:
                    direction = found.group(1)
                found = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if found:
                    function = found.group(1)
            depth += line.count("{") - line.count("}")
            if pin and depth < 3:
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction in ("output", "inout"):
                    cell.outputs[pin] = function
                pin = None
            if depth <= 1:
                cell = None
    return models


def compile_function(text, inputs):
    """Python expression over the pins' bit vectors; M is the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = or_expression()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise CheckError(f"function {text!r} names {token}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def and_expression():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_expression():
        value = and_expression()
        while peek() == "^":
            take()
            value = f"({value} ^ {and_expression()})"
        return value

    def or_expression():
        value = xor_expression()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_expression()})"
        return value

    expression = or_expression()
    if position != len(tokens):
        raise CheckError(f"unparsed function {text!r}")
    return expression


# ----------------------------------------------------------------------------
# Netlist as a simulation graph
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}
        self.loads = {}
        self.states = {}
        self.gates = []
        for name, (master, pins) in netlist.instances.items():
            model = models.get(master)
            if model is None:
                if pins:
                    raise CheckError(f"{master} of {name} has no Liberty model")
                continue
            for (pin, bit), net in pins.items():
                if pin in model.outputs:
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin, bit)
                else:
                    self.loads.setdefault(net, []).append((name, pin, bit))
            if not model.storage and any(model.outputs.values()):
                self.gates.append(name)
        self.gate_set = set(self.gates)
        for source, target in netlist.assigns:
            self.driver[target] = ("=", source, None)
            self.loads.setdefault(source, []).append(("=", target, None))

    def state_name(self, name, pin, bit):
        """Free variable of a storage or memory output, by owner."""
        master = self.netlist.instances[name][0]
        model = self.models[master]
        function = model.outputs.get(pin) or ""
        if model.storage and not model.clock_gate:
            inverted = "IQN" in function or function.strip().startswith("!")
            return name, inverted
        return f"{name}/{pin}[{bit}]", False

    def order(self):
        """Gates in an order that evaluates every input first."""
        gate_set = set(self.gates)
        pending = {}
        waiting = {}
        ready = []
        for name in self.gates:
            master, pins = self.netlist.instances[name]
            model = self.models[master]
            inputs = {pins.get((pin, None)) for pin in model.inputs} - {None}
            count = 0
            for net in inputs:
                source = self.driver.get(net)
                while source and source[0] == "=":
                    source = self.driver.get(source[1])
                if source and source[0] in gate_set:
                    count += 1
                    waiting.setdefault(source[0], []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for follower in waiting.get(name, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(ordered) != len(self.gates):
            raise CheckError(f"{len(self.gates) - len(ordered)} gates lie on combinational loops")
        return ordered


class Simulator:
    current = {}

    @staticmethod
    def net_value(graph, net):
        return Simulator.current[id(graph)].net(net)

    def __init__(self, graph, variables, mask, compiled, held=None):
        self.graph = graph
        self.variables = variables
        self.mask = mask
        self.compiled = compiled
        self.held = held or {}
        self.values = {}
        Simulator.current.setdefault(id(graph), self)

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in HELD_LOW:
            value = 0
        else:
            source = self.graph.driver.get(net)
            if source is None:
                value = self.variables.value(f"port:{net}")
            elif source[0] == "=":
                value = self.net(source[1])
            else:
                name, pin, bit = source
                variable, inverted = self.graph.state_name(name, pin, bit)
                if name in self.graph.gate_set:
                    raise CheckError(f"gate {name} read before evaluation")
                value = self.held[variable] if variable in self.held else self.variables.value(variable)
                if inverted:
                    value ^= self.mask
        self.values[net] = value
        return value

    def run(self):
        graph = self.graph
        for name in graph.order():
            master, pins = graph.netlist.instances[name]
            model = graph.models[master]
            inputs = [self.net(pins[(pin, None)]) if (pin, None) in pins else 0 for pin in model.inputs]
            for pin, function in model.outputs.items():
                net = pins.get((pin, None))
                if net is None:
                    continue
                self.values[net] = self.compiled(master, pin)(inputs, self.mask)
        return self


class Variables:
    """Random bit vectors with a bias that changes from pattern to pattern."""

    def __init__(self, width, seed):
        self.width = width
        self.generator = numpy.random.default_rng(seed)
        self.levels = self.generator.choice([0.02, 0.05, 0.1, 0.2, 0.35, 0.5, 0.65, 0.8, 0.9, 0.95, 0.98], width)
        self.cache = {}

    def value(self, name):
        if name not in self.cache:
            bits = self.generator.random(self.width) < self.levels
            self.cache[name] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
        return self.cache[name]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def endpoints(graph):
    """Data inputs of registers and clock gates, memory inputs, and outputs."""
    found = {}
    for name, (master, pins) in graph.netlist.instances.items():
        model = graph.models.get(master)
        if model is None:
            continue
        for (pin, bit), net in pins.items():
            if pin not in model.inputs:
                continue
            if model.clock_gate:
                if pin == "ENA":
                    found[(name, pin, bit)] = net
            elif model.storage and model.outputs and all(model.outputs.values()):
                if pin == "D":
                    found[(name, pin, bit)] = net
            elif not any(model.outputs.values()):
                if pin not in ("clk", "CLK") and not pin.startswith("clk"):
                    found[(name, pin, bit)] = net
    return found


def read_ports(path):
    """Port bits of the module, which no sweep removes a driver of."""
    text = Path(path).read_text()
    found = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                   text, flags=re.M):
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    found.add(f"{name}[{index}]")
            else:
                found.add(name)
    if not found:
        raise CheckError(f"no ports read from {path}")
    return found


class Patch:
    """New cells and connections, built from the new synthesis."""

    def __init__(self, models, synth, new, by_value, mask):
        self.models = models
        self.synth = synth
        self.new = new
        self.by_value = by_value
        self.mask = mask
        self.cells = []
        self.nets = []
        self.connections = []
        self.moves = []
        self.memo = {}

    def new_net(self, label):
        name = f"{PREFIX}_{label}_net{len(self.nets) + len(self.cells) + 1}"
        self.nets.append(name)
        return name

    def add_cell(self, label, master, kind, clock=None, name=None):
        name = name or f"{PREFIX}_{label}_{len(self.nets) + len(self.cells) + 1}"
        self.cells.append({"name": name, "master": master, "kind": kind, "label": label, "clock": clock})
        return name

    def resolve(self, net, label):
        if net in self.memo:
            return self.memo[net]
        value = self.new.net(net)
        if value in self.by_value:
            self.memo[net] = self.by_value[value][0]
            return self.memo[net]
        source = self.synth.driver.get(net)
        if source is None:
            raise CheckError(f"synthesized net {net} has no driver and no routed equal")
        if source[0] == "=":
            self.memo[net] = self.resolve(source[1], label)
            return self.memo[net]
        name, pin, _ = source
        master, pins = self.synth.netlist.instances[name]
        model = self.models[master]
        made = self.new_net(label)
        self.memo[net] = made
        if model.storage:
            cell = self.add_cell(label, master, "register", pins.get(("CLK", None)), name)
        else:
            cell = self.add_cell(label, master, "gate")
        self.connections.append((cell, pin, made))
        for input_pin in model.inputs:
            input_net = pins.get((input_pin, None))
            if input_net is None or (model.storage and input_pin == "CLK"):
                continue
            self.connections.append((cell, input_pin, self.resolve(input_net, label)))
        return made

    def apply(self, netlist):
        """A copy of the routed netlist with the patch in it, for simulation."""
        patched = type("Patched", (), {})()
        patched.assigns = netlist.assigns
        patched.instances = dict(netlist.instances)
        for cell in self.cells:
            patched.instances[cell["name"]] = (cell["master"], {})
        for cell, pin, net in self.connections:
            master, pins = patched.instances[cell]
            patched.instances[cell] = (master, {**pins, (pin, None): net})
        for name, pin, old_net, net in self.moves:
            master, pins = patched.instances[name]
            patched.instances[name] = (master, {**pins, (pin, None): net})
        return patched


def mismatches(patch, routed, models, compiled, variables, new, new_ends, old_ends, mask):
    """Register and memory inputs where the patched netlist differs."""
    patched = patch.apply(routed.netlist)
    check = Simulator(Graph(patched, models), variables, mask, compiled).run()
    wrong = []
    for key, net in sorted(new_ends.items()):
        name, pin, bit = key
        pins = patched.instances.get(name, (None, {}))[1]
        ours = pins.get((pin, bit))
        if ours is None:
            wrong.append(f"{name}/{pin} missing")
        elif check.net(ours) != new.net(net):
            wrong.append(f"{name}/{pin}")
    return wrong


# ----------------------------------------------------------------------------
# Release 1.1: the command's turn after a probe-hit selection
# ----------------------------------------------------------------------------
ENTRIES = 35
TRACKER = "u_tracker."
TURN = "u_tracker.command_turn_q$_DFFE_PP_"


def register(field, entry=None):
    index = "" if entry is None else f"[{entry}]"
    suffix = "$_DFF_P_" if field == "reset_q" else "$_DFFE_PP_"
    return f"{TRACKER}{field}{index}{suffix}"


def find(by_value, value, what):
    found = by_value.get(value)
    if not found:
        raise CheckError(f"no routed net carries {what}")
    return found


def routed_fanin(routed, models, start):
    """Gates of the combinational fan-in of a net."""
    gates = set()
    queue = [start]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        source = routed.driver.get(net)
        if source is None:
            continue
        if source[0] == "=":
            queue.append(source[1])
            continue
        if source[0] not in routed.gate_set:
            continue
        gates.add(source[0])
        master, pins = routed.netlist.instances[source[0]]
        queue += [pins[(pin, None)] for pin in models[master].inputs if (pin, None) in pins]
    return gates


def root(routed, models, nets):
    """The net of a group that is not a buffered copy of another."""
    group = set(nets)
    for net in sorted(group):
        source = routed.driver.get(net)
        if source and source[0] in routed.gate_set:
            master, pins = routed.netlist.instances[source[0]]
            inputs = models[master].inputs
            if len(inputs) == 1 and pins.get((inputs[0], None)) in group:
                continue
        return net
    raise CheckError("a group of equal nets has no root")


def lightest(routed, nets):
    """The copy with the fewest loads, so that a new load slows no critical net."""
    return min(sorted(nets), key=lambda net: len(routed.loads.get(net, ())))


def command_turn_patch(models, routed, synth, new, variables, by_value, mask, old_ends):
    """Gates of the change, on routed nets found by their function."""
    state = variables.value
    probe_any = 0
    command_any = 0
    for entry in range(ENTRIES):
        collecting = state(register("valid_q", entry)) & (mask ^ state(register("flushing_q", entry)))
        probe_any |= collecting & state(register("probe_request_q", entry))
        command_any |= collecting & state(register("command_request_q", entry))

    # Selection load: the enable of the selected-entry register
    hold = mask
    for entry in range(ENTRIES):
        name = register("sel_onehot_q", entry)
        data = Simulator.net_value(routed, old_ends[(name, "D", None)])
        hold &= mask ^ (data ^ state(name))
    load_nets = [net for value, nets in by_value.items()
                 if value & ~hold & mask == ~hold & mask and bin(value & hold).count("1") < 64 for net in nets]
    if not load_nets:
        raise CheckError("no routed net is the selection's load enable")
    load_value = min({Simulator.net_value(routed, net) for net in load_nets}, key=lambda v: bin(v).count("1"))

    probe_none = root(routed, models, find(by_value, probe_any ^ mask, "the inverse of probe_any"))
    command = lightest(routed, find(by_value, command_any, "command_any"))
    command_none = lightest(routed, find(by_value, command_any ^ mask, "the inverse of command_any"))
    load = lightest(routed, find(by_value, load_value, "the selection load"))
    load_none = lightest(routed, find(by_value, load_value ^ mask, "the inverse of the selection load"))
    running = lightest(routed, find(by_value, state(register("reset_q")) ^ mask, "the inverse of reset_q"))
    print(f"eco_patch: probe_any inverted on {probe_none}, command_any on {command} and {command_none}, "
          f"load on {load} and {load_none}, reset inverted on {running}")

    patch = Patch(models, synth, new, by_value, mask)
    label = "command_turn"

    def carrying(value, what):
        """A routed net of the value, or an inverter on its complement."""
        if value in by_value:
            return root(routed, models, by_value[value])
        if value ^ mask in by_value:
            net = patch.new_net(label)
            gate = patch.add_cell(label, "INVx1_ASAP7_75t_R", "gate")
            patch.connections.extend([(gate, "A", root(routed, models, by_value[value ^ mask])), (gate, "Y", net)])
            return net
        raise CheckError(f"no routed net carries {what}")

    # Some command block that a probe hits: one term an entry, from the
    # routed complements of collecting, command request and probe request
    level = []
    for entry in range(ENTRIES):
        collecting = state(register("valid_q", entry)) & (mask ^ state(register("flushing_q", entry)))
        inputs = [carrying(collecting ^ mask, f"not collecting of entry {entry}"),
                  carrying(state(register("command_request_q", entry)) ^ mask, f"no command of entry {entry}"),
                  carrying(state(register("probe_request_q", entry)) ^ mask, f"no probe of entry {entry}")]
        net = patch.new_net(label)
        gate = patch.add_cell(label, "NOR3x1_ASAP7_75t_R", "gate")
        patch.connections.extend([(gate, pin, source) for pin, source in zip("ABC", inputs)])
        patch.connections.append((gate, "Y", net))
        level.append(net)
    while len(level) > 1:
        following = []
        for first in range(0, len(level), 4):
            group = level[first:first + 4]
            if len(group) == 1:
                following.append(group[0])
                continue
            net = patch.new_net(label)
            size = "x2" if len(group) == 2 else "x1"
            gate = patch.add_cell(label, f"OR{len(group)}{size}_ASAP7_75t_R", "gate")
            patch.connections.extend([(gate, pin, source) for pin, source in zip("ABCD", group)])
            patch.connections.append((gate, "Y", net))
            following.append(net)
        level = following
    probe_command = level[0]

    # probe_any after the mask, from its lightest copy
    probe_tap = lightest(routed, by_value.get(probe_any, []) + [probe_none])
    if probe_tap != probe_none:
        probe_tap = patch.new_net(label)
        gate = patch.add_cell(label, "INVx1_ASAP7_75t_R", "gate")
        patch.connections.extend([(gate, "A", lightest(routed, by_value[probe_any])), (gate, "Y", probe_tap)])
    turn_none = patch.new_net(label)
    turn = patch.new_net(label)
    taken = patch.new_net(label)
    data = patch.new_net(label)
    master = synth.netlist.instances[TURN][0]
    flop = patch.add_cell(label, master, "register", synth.netlist.instances[TURN][1].get(("CLK", None)), TURN)
    inverter = patch.add_cell(label, "INVx8_ASAP7_75t_R", "gate")
    give = patch.add_cell(label, "NOR3x1_ASAP7_75t_R", "gate")
    select = patch.add_cell(label, "AO33x2_ASAP7_75t_R", "gate")
    patch.connections += [
        (flop, "QN", turn_none), (flop, "D", data),
        (inverter, "A", turn_none), (inverter, "Y", turn),
        # At a selection the turn takes probe_first, command_any and no probe
        # hit on a command block, else it holds. probe_any is of the masked
        # requests, so it is probe_first.
        (give, "A", probe_tap), (give, "B", command_none), (give, "C", probe_command), (give, "Y", taken),
        (select, "A1", running), (select, "A2", load), (select, "A3", taken),
        (select, "B1", running), (select, "B2", load_none), (select, "B3", turn), (select, "Y", data),
    ]
    blocked = turn

    def unblocked():
        return turn_none

    # Each probe request reaches the selection through a mask, and its own
    # next state without one
    label = "probe_mask"
    own = set()
    for entry in range(ENTRIES):
        own |= routed_fanin(routed, models, old_ends[(register("probe_request_q", entry), "D", None)])
    for entry in range(ENTRIES):
        name = register("probe_request_q", entry)
        outputs = [net for (pin, _), net in routed.netlist.instances[name][1].items() if pin in ("QN", "Q")]
        if len(outputs) != 1 or routed.netlist.instances[name][1].get(("QN", None)) != outputs[0]:
            raise CheckError(f"{name} does not drive one QN net")
        request_none = outputs[0]

        # Through the buffers and inverters that also feed its own next
        # state, to the first gates that only the selection reads
        moving = []
        queue = [(request_none, True)]
        while queue:
            net, inverted = queue.pop()
            for load_name, pin, _ in routed.loads.get(net, ()):
                if load_name not in routed.gate_set:
                    continue
                if load_name not in own:
                    moving.append((load_name, pin, net, inverted))
                    continue
                load_master, load_pins = routed.netlist.instances[load_name]
                model = models[load_master]
                if len(model.inputs) != 1:
                    continue
                function = next(iter(model.outputs.values()))
                flips = function.strip().startswith("!")
                for (out_pin, _), out_net in load_pins.items():
                    if out_pin in model.outputs:
                        queue.append((out_net, inverted != flips))
        if not moving:
            raise CheckError(f"{name} reaches no selection gate")
        masked = {}
        for load_name, pin, net, inverted in moving:
            if net not in masked:
                masked[net] = patch.new_net(label)
                if inverted:
                    gate = patch.add_cell(label, "OR2x4_ASAP7_75t_R", "gate")
                    patch.connections += [(gate, "A", net), (gate, "B", blocked), (gate, "Y", masked[net])]
                else:
                    gate = patch.add_cell(label, "AND2x2_ASAP7_75t_R", "gate")
                    patch.connections += [(gate, "A", net), (gate, "B", unblocked()), (gate, "Y", masked[net])]
            patch.moves.append((load_name, pin, net, masked[net]))
    return patch


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    lib_dir, routed_path, synth_path, out_dir = argv
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    models = read_models(lib_dir)
    cache = {}

    def compiled(master, pin):
        key = (master, pin)
        if key not in cache:
            model = models[master]
            expression = compile_function(model.outputs[pin], model.inputs)
            cache[key] = eval(f"lambda v, M: {expression}")
        return cache[key]

    routed = Graph(Netlist(routed_path), models)
    synth = Graph(Netlist(synth_path), models)
    mask = (1 << WIDTH) - 1
    variables = Variables(WIDTH, SEED)
    old = Simulator(routed, variables, mask, compiled).run()
    new = Simulator(synth, variables, mask, compiled).run()
    ports = read_ports(synth_path)
    print(f"eco_patch: {len(routed.gates)} routed gates, {len(synth.gates)} synthesized gates simulated")

    # Register inputs and outputs whose function changed
    old_ends = endpoints(routed)
    new_ends = endpoints(synth)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(key)
        elif old.net(old_ends[key]) != new.net(net):
            changed.append(key)
    removed_ends = [key for key in old_ends if key not in new_ends
                    and not key[0].endswith("_q_inverter") and key[1] == "D"]
    print(f"eco_patch: {len(changed)} changed and {len(added)} new register or memory inputs")
    for key in changed + added:
        print(f"  {'changed' if key in changed else 'new'} {key[0]}/{key[1]}")

    # Routed nets by function, skipping constants that random states never move
    by_value = {}
    for net, value in old.values.items():
        if value in (0, mask) and not (routed.driver.get(net) and routed.driver[net][0] != "="
                                       and routed.netlist.instances[routed.driver[net][0]][0].startswith("TIE")):
            continue
        by_value.setdefault(value, []).append(net)

    labels = {key: re.sub(r"\W+", "_", key[0].split("$")[0].split(".")[-1]).strip("_")
              for key in changed + added}

    # A copy of every changed cone, for comparison only
    copy = Patch(models, synth, new, by_value, mask)
    for key in changed + added:
        copy.resolve(new_ends[key], labels[key])
    print(f"eco_patch: a copy of the changed cones would add {len(copy.cells)} cells")

    chosen = command_turn_patch(models, routed, synth, new, variables, by_value, mask, old_ends)

    # Register inputs that the turn leaves different take a copy of their
    # new cone, cut at every routed net of equal function
    wrong = mismatches(chosen, routed, models, compiled, variables, new, new_ends, old_ends, mask)
    print(f"eco_patch: {len(wrong)} register inputs left after the turn's gates")
    for text in wrong:
        name, pin = text.rsplit(" ", 1)[0].rsplit("/", 1) if text.endswith(" missing") else text.rsplit("/", 1)
        key = (name, pin, None)
        if key in added:
            continue
        if key not in old_ends:
            raise CheckError(f"{text} is neither a routed nor a new register input")
        label = "command_clean" if name.startswith("u_flush.") else \
            re.sub(r"\W+", "_", name.split("$")[0].split(".")[-1].split("[")[0]).strip("_")
        chosen.moves.append((name, pin, old_ends[key], chosen.resolve(new_ends[key], label)))
    cells, nets, connections = chosen.cells, chosen.nets, chosen.connections
    rewired = chosen.moves

    # The patch on fresh states, every register input compared
    fresh = Variables(WIDTH, SEED + 1)
    fresh_new = Simulator(synth, fresh, mask, compiled).run()
    wrong = mismatches(chosen, routed, models, compiled, fresh, fresh_new, new_ends, old_ends, mask)
    if wrong:
        raise CheckError(f"the patched netlist differs from the synthesis at {len(wrong)} inputs, "
                         f"first {wrong[0]}")
    print(f"eco_patch: the patched netlist equals the synthesis at all {len(new_ends)} register "
          f"and memory inputs on {WIDTH} fresh random states")

    # Routed gates left without loads
    loads = {net: list(entries) for net, entries in routed.loads.items()}
    for name, pin, old_net, _ in rewired:
        loads[old_net] = [entry for entry in loads.get(old_net, []) if entry[:2] != (name, pin)]
    for cell, pin, net in connections:
        if net in routed.driver or net in loads:
            loads.setdefault(net, []).append((cell, pin, None))
    removed = []
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in ports or net in HELD_LOW:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "=" or source[0] not in routed.gate_set or source[0] in removed:
            continue
        name = source[0]
        master, pins = routed.netlist.instances[name]
        model = models[master]
        outputs = [n for (pin, _), n in pins.items() if pin in model.outputs]
        if any(loads.get(n) or n in ports for n in outputs) or master.startswith("TIE"):
            continue
        removed.append(name)
        for (pin, _), input_net in pins.items():
            if pin in model.inputs:
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != name]
                queue.append(input_net)

    print(f"eco_patch: {len(cells)} cells to add, {len(removed)} routed gates to remove, "
          f"{len(rewired)} gate inputs to reconnect")
    result = {"changed": [f"{k[0]}/{k[1]}" for k in changed], "added_inputs": [f"{k[0]}/{k[1]}" for k in added],
              "cells": cells, "nets": nets, "connections": connections,
              "rewired": [list(entry) for entry in rewired], "removed": removed,
              "removed_register_inputs": [f"{k[0]}/{k[1]}" for k in removed_ends]}
    (out / "patch.json").write_text(json.dumps(result, indent=1) + "\n")
    write_tcl(out / "patch.tcl", result)
    return 0


def write_tcl(path, result):
    lines = ["# Generated by flow/eco_patch.py from the routed and the new synthesized netlist", ""]
    lines.append("# New cells")
    for cell in result["cells"]:
        lines.append(f"eco_add_cell {{{cell['name']}}} {cell['master']} {cell['kind']} {cell['label']}")
    lines.append("")
    lines.append("# New nets")
    for net in result["nets"]:
        lines.append(f"eco_add_net {{{net}}}")
    lines.append("")
    lines.append("# Connections of the new cells")
    for cell, pin, net in result["connections"]:
        lines.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")
    lines.append("")
    lines.append("# Register inputs moved to the new functions")
    for name, pin, old_net, net in result["rewired"]:
        lines.append(f"eco_reconnect {{{name}}} {pin} {{{old_net}}} {{{net}}}")
    lines.append("")
    lines.append("# Gates that drive nothing after the patch")
    for name in result["removed"]:
        lines.append(f"eco_remove_cell {{{name}}}")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print(f"FAIL eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
