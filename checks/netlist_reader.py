# ============================================================================
# netlist_reader.py  Flat gate netlists and Liberty pin directions
# ============================================================================

import re

from def_reader import CheckError, read_text

SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.storage = False


def read_liberty(paths):
    """Pin directions of each cell, and whether it stores state."""
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in paths:
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        for line in read_text(path).splitlines():
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                if kind == "cell" and depth == 1:
                    cell = cells.setdefault(name, Cell(name))
                elif cell and kind in ("pin", "bus") and depth == 2:
                    pin, pin_depth = name, depth + 1
                elif cell and kind in SEQUENTIAL_GROUPS and depth == 2:
                    cell.storage = True
            if cell and re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                cell.storage = True
            if cell and pin and depth == pin_depth:
                found = direction.match(line)
                if found:
                    side = found.group(1)
                    (cell.outputs if side in ("output", "inout") else cell.inputs).add(pin)
            depth += line.count("{") - line.count("}")
            if pin and depth < pin_depth:
                pin = None
            if depth <= 1:
                cell = None
        if depth != 0:
            raise CheckError(f"{path} has unbalanced braces")
    if not cells:
        raise CheckError("no Liberty cells read")
    return cells


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,|\(|\)|\.|=|#)")


def tokens(text, where):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                break
            raise CheckError(f"unparsed text in {where}: {rest[:60]!r}")
        found.append(match.group(1))
        position = match.end()
    return found


class Netlist:
    """One flat module: instances with their pins by bit, and assigns."""

    def __init__(self, path):
        self.path = str(path)
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s", text, flags=re.M)
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, one flat module expected")
        text = re.sub(r"\bendmodule\b", ";", text)

        self.ranges = {}
        self.instances = {}
        self.assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = tokens(statement, path)
            keyword = words[0]
            if keyword == "module":
                continue
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(words[1:], statement)
            elif keyword == "assign":
                self.assign(words[1:], statement)
            else:
                self.instance(words, statement)

    def fail(self, statement):
        raise CheckError(f"unparsed construct in {self.path}: {statement[:80]!r}")

    def declare(self, words, statement):
        width = None
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                self.fail(statement)
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        names = words[0::2]
        if any(separator != "," for separator in words[1::2]) or not names:
            self.fail(statement)
        for name in names:
            if width:
                self.ranges[name] = width

    def bits(self, words, statement):
        """Bits of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{" and words[-1] == "}":
            found = []
            part = []
            level = 0
            for word in words[1:-1]:
                if word == "," and level == 0:
                    found += self.bits(part, statement)
                    part = []
                    continue
                level += (word == "{") - (word == "}")
                part.append(word)
            return found + self.bits(part, statement)
        constant = re.fullmatch(r"(\d+)'[sS]?[bBhHdDoO]\w+", words[0])
        if constant and len(words) == 1:
            return [None] * int(constant.group(1))
        name = words[0]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
            self.fail(statement)
        if len(words) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{int(words[2])}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.fail(statement)

    def assign(self, words, statement):
        if "=" not in words:
            self.fail(statement)
        split = words.index("=")
        left = self.bits(words[:split], statement)
        right = self.bits(words[split + 1:], statement)
        if len(left) != len(right):
            self.fail(statement)
        self.assigns += [(source, target) for source, target in zip(right, left) if source and target]

    def instance(self, words, statement):
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            self.fail(statement)
        master, name = words[0], words[1].lstrip("\\")
        pins = {}
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                self.fail(statement)
            pin = body[position + 1]
            level = 0
            end = position + 2
            while True:
                level += (body[end] == "(") - (body[end] == ")")
                if level == 0:
                    break
                end += 1
                if end >= len(body):
                    self.fail(statement)
            connected = self.bits(body[position + 3:end], statement)
            width = len(connected)
            for offset, net in enumerate(connected):
                if net:
                    pins[(pin, width - 1 - offset if width > 1 else None)] = net
            position = end + 1
        self.instances[name] = (master, pins)

    def loads(self, cells):
        """Input pins on each net, and assigns as net to net edges."""
        loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    raise CheckError(f"cell {master} of {name} is in no Liberty file")
                continue
            for (pin, bit), net in pins.items():
                if pin in cell.inputs:
                    loads.setdefault(net, []).append((name, pin, bit))
                elif pin not in cell.outputs:
                    raise CheckError(f"pin {pin} of {name} ({master}) has no direction in Liberty")
        for source, target in self.assigns:
            loads.setdefault(source, []).append((None, target, None))
        return loads


def fan_out(netlist, cells, loads, start):
    """Pins where the combinational cone of the start nets ends."""
    ends = set()
    seen = set(start)
    queue = list(start)
    while queue:
        net = queue.pop()
        for name, pin, bit in loads.get(net, ()):
            if name is None:
                following = [pin]
            else:
                master, pins = netlist.instances[name]
                if cells[master].storage:
                    ends.add((name, pin, bit))
                    continue
                following = [driven for (output, _), driven in pins.items() if output in cells[master].outputs]
            for driven in following:
                if driven not in seen:
                    seen.add(driven)
                    queue.append(driven)
    return ends
