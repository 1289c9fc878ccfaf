#!/usr/bin/env python3
# --------------------------------------------------------------
# reset_crossings.py    Reset-domain crossings in gate-level netlists
# --------------------------------------------------------------
"""Search gate-level netlists for reset-domain crossings.

A register cleared or set by one reset must not feed, through
combinational logic alone, a register of the same clock that this reset
does not clear. A synchronizer's first stage (an instance matching
*_sync.stage1* or a listed first stage) is reported apart, and a
crossing that matches a listed place is reported with its reason.

The netlists are read in functional mode, with the case constants held
at the ports. Constants pass through tie cells and combinational cells,
and a path follows only a cell input on which the output still depends.
The capture inputs of a flop are those on which its next state depends.
A register's clock is traced back through buffers, inverters, clock
gates and constant-selected muxes to a port. Its resets are traced back
from its clear and preset pins. A port is an asynchronous root, a flop
with a clear or preset of its own passes that reset on, and a flop
without one is a synchronous root (sync:FLOP@CLOCK). Every reset
register is a source. Its synchronous roots of its own clock are left
out, and each other root that a destination of the same clock is not
reset by makes a crossing. SRAM macros are unreset registers of their
clock pins, and clock gates are unreset latches of their clock.

A partition is analysed alone first, with its own ports as roots and
clocks. In the top each of its instances stands for the registers that
its ports reach or are driven by, with the partition's clock and reset
ports mapped to the top's nets on them.

Exit status: 0 pass, 1 crossings or stale listed places, 2 no result.
"""

import argparse
import bisect
import itertools
import os
import re
import sys
import tomllib
from collections import deque

FIRST_STAGE = "*_sync.stage1*"
NAME = r"[A-Za-z_][\w\[\]]*"


class Stop(Exception):
    pass


class Lines:
    def __init__(self, path, text):
        self.path = path
        self.starts = [match.start() for match in re.finditer("\n", text)]

    def __call__(self, position):
        return "%s:%d" % (self.path, bisect.bisect(self.starts, position) + 1)


def glob(pattern, text):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), text) is not None


def group_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def merge(target, roots):
    for root, vias in roots.items():
        target[root] = target.get(root, frozenset()) | vias


# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"((?:[^"\\]|\\.)*)"|([(){}:;,])|((?:[^\s(){}:;,"\[]|\[[^\]]*\])+)|(.)', re.S)


class Group:
    def __init__(self, kind, args, place):
        self.kind, self.args, self.place = kind, args, place
        self.attrs, self.groups = {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    lines = Lines(path, text)
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.lastindex == 4:
            raise Stop("%s: cannot read '%s'" % (lines(match.start()), match.group(4)))
        if match.lastindex:
            tokens.append(("sbw"[match.lastindex - 1], match.group(match.lastindex), match.start()))
    tokens += [("b", "", len(text))] * 3
    stack = [Group("file", [], path)]
    index = 0
    while index < len(tokens) - 3:
        kind, word, position = tokens[index]
        follow = tokens[index + 1]
        if kind == "b" and (word == ";" or word == "}" and len(stack) > 1):
            if word == "}":
                stack.pop()
            index += 1
        elif kind == "w" and follow[:2] == ("b", ":") and tokens[index + 2][0] != "b":
            stack[-1].attrs[word] = tokens[index + 2][1]
            index += 3
        elif kind == "w" and follow[:2] == ("b", "("):
            close = index + 2
            while tokens[close][0] != "b" or tokens[close][1] == ",":
                close += 1
            if tokens[close][1] != ")":
                raise Stop("%s: unparsed arguments of %s" % (lines(position), word))
            args = [token[1] for token in tokens[index + 2:close] if token[0] != "b"]
            if tokens[close + 1][:2] == ("b", "{"):
                group = Group(word, args, lines(position))
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attrs[word] = args
                index = close + 1
        else:
            raise Stop("%s: unparsed statement at '%s'" % (lines(position), word))
    if len(stack) != 1:
        raise Stop("%s: unbalanced braces" % path)
    return stack[0].groups


class Function:
    """A Liberty function, evaluated by brute force under constants."""

    def __init__(self, text, place):
        self.text, self.names, self.cache = text, [], {}
        stream = re.findall(NAME + r"|[01]|[!'*&+|^()]|\S", text) + [None]
        position = 0

        def fail():
            raise Stop("%s: cannot read function '%s'" % (place, text))

        def operand():
            nonlocal position
            token = stream[position]
            position += 1
            if token == "!":
                return "(1-%s)" % operand()
            if token == "(":
                result = "(%s)" % expression()
                if stream[position] != ")":
                    fail()
                position += 1
            elif token in ("0", "1"):
                result = token
            elif token and re.fullmatch(NAME, token):
                if token not in self.names:
                    self.names.append(token)
                result = "v[%d]" % self.names.index(token)
            else:
                fail()
            while stream[position] == "'":
                position += 1
                result = "(1-%s)" % result
            return result

        # Sums of products of exclusive ors, and a space is an AND
        def expression():
            nonlocal position
            terms = [[[operand()]]]
            while stream[position] not in (None, ")"):
                token = stream[position]
                position += token in ("+", "|", "^", "*", "&")
                if token in ("+", "|"):
                    terms.append([[operand()]])
                elif token == "^":
                    terms[-1][-1].append(operand())
                else:
                    terms[-1].append([operand()])
            return "|".join("&".join("(%s)" % "^".join(factor) for factor in term) for term in terms)

        source = expression()
        if stream[position] is not None:
            fail()
        self.evaluate = eval("lambda v: " + source)

    def depend(self, known):
        """The constant value or None, and the inputs the value depends on."""
        pattern = tuple(known.get(name) for name in self.names)
        if pattern not in self.cache:
            free = [index for index, value in enumerate(pattern) if value is None]
            if len(free) > 6:
                raise Stop("function '%s' has %d free inputs" % (self.text, len(free)))
            values, live = set(), set()
            for bits in itertools.product((0, 1), repeat=len(free)):
                vector = [value or 0 for value in pattern]
                for index, bit in zip(free, bits):
                    vector[index] = bit
                result = self.evaluate(vector)
                values.add(result)
                for index in free:
                    vector[index] ^= 1
                    if self.evaluate(vector) != result:
                        live.add(self.names[index])
                    vector[index] ^= 1
            self.cache[pattern] = (values.pop() if len(values) == 1 else None, frozenset(live))
        return self.cache[pattern]


# --------------------------------------------------------------
# Cell models
# --------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name, self.kind = name, "comb"
        self.bits, self.direction, self.functions = {}, {}, {}
        self.clocks, self.setup, self.state = set(), {}, {}


def cell_model(group, types):
    cell = Cell(group.args[0])
    place = "%s: cell %s" % (group.place, cell.name)

    def add_pin(name, bits, body, direction):
        direction = body.attrs.get("direction", direction)
        if direction not in ("input", "output", "internal"):
            raise Stop("%s: pin %s has direction %s" % (place, name, direction))
        if direction == "internal":
            return
        cell.bits[name] = bits
        arcs = [arc.attrs.get("related_pin") for member in [body] + body.children("pin")
                for arc in member.children("timing") if arc.attrs.get("timing_type", "").startswith("setup")]
        for bit in bits:
            cell.direction[bit] = direction
            cell.setup[bit] = arcs[0] if arcs else None
        if body.attrs.get("clock") == "true":
            cell.clocks.update(bits)
        text = body.attrs.get("function", body.attrs.get("state_function"))
        if text is not None and direction == "output":
            cell.functions[name] = Function(text, place)

    for child in group.groups:
        if child.kind == "pin":
            for name in child.args:
                add_pin(name, [name], child, None)
        elif child.kind == "bus":
            kind = types.get(child.attrs.get("bus_type"))
            if kind is None:
                raise Stop("%s: bus %s has no known type" % (place, child.args[0]))
            high, low = int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])
            members = [pin.attrs["direction"] for pin in child.children("pin") if "direction" in pin.attrs]
            add_pin(child.args[0], bit_names(child.args[0], high, low), child, (members or [None])[0])

    storage = group.children("ff") + group.children("latch")
    table = group.children("statetable")
    if storage:
        cell.kind = storage[0].kind
        for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
            if key in storage[0].attrs:
                cell.state[key] = Function(storage[0].attrs[key], place)
        cell.state.setdefault("clock", cell.state.get("clocked_on", cell.state.get("enable")))
        cell.state.setdefault("data", cell.state.get("next_state", cell.state.get("data_in")))
        if not cell.state["clock"] or not cell.state["data"]:
            raise Stop("%s: storage group without clock or data" % place)
    elif table and "clock_gating_integrated_cell" in group.attrs:
        # The gate's latch is open while its clock is low.
        cell.kind = "gate"
        inputs = table[0].args[0].split()
        clock = [name for name in inputs if name in cell.clocks]
        if len(clock) != 1:
            raise Stop("%s: clock gate without one clock pin" % place)
        rows = [[part.split() for part in row.split(":")] for row in table[0].attrs["table"].replace("\\", "").split(",")]
        enables = [name for name in inputs if name != clock[0]]
        terms = []
        for bits in itertools.product("LH", repeat=len(enables)):
            levels = dict(zip(enables, bits), **{clock[0]: "L"})
            row = next((row for row in rows if all(entry in ("-", levels[name]) for name, entry in zip(inputs, row[0]))), None)
            if row is None or row[-1] not in (["L"], ["H"]):
                raise Stop("%s: open clock gate state is not set by its table" % place)
            if row[-1] == ["H"]:
                terms.append("(%s)" % "*".join(name if bit == "H" else "!" + name for name, bit in zip(enables, bits)))
        cell.state = {"clock": Function(clock[0], place), "data": Function("+".join(terms) or "0", place)}
    elif group.children("memory") or cell.clocks:
        cell.kind = "macro"
    outputs = [name for name, bits in cell.bits.items() if cell.direction[bits[0]] == "output"]
    if cell.kind == "comb":
        if any(name not in cell.functions or set(cell.functions[name].names) - set(cell.bits) for name in outputs):
            raise Stop("%s: an output has no function of the inputs" % place)
        if not any(cell.functions[name].names for name in outputs):
            cell.kind = "tie"
    return cell


def read_library(paths):
    groups, types, models = {}, {}, {}
    for path in paths:
        for library in read_liberty(path):
            types.update((kind.args[0], kind) for kind in library.children("type"))
            groups.update((cell.args[0], cell) for cell in library.children("cell"))

    def model(name):
        if name in groups and name not in models:
            models[name] = cell_model(groups[name], types)
        return models.get(name)
    return model


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|(\d+'[bBhH][0-9a-fA-F_]+)|([A-Za-z_][\w$]*)|(\d+|[()\[\]{}:;,.=])|(.)", re.S)


class Module:
    def __init__(self, name, path):
        self.name, self.path = name, path
        self.ports, self.direction, self.ranges = [], {}, {}
        self.instances, self.assigns = [], []

    def bits(self, name, span=None):
        span = span or self.ranges.get(name)
        return bit_names(name, *span) if span else [name]


def read_netlist(path):
    text = open(path).read()
    lines = Lines(path, text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.lastindex == 5:
            raise Stop("%s: cannot read '%s'" % (lines(match.start()), match.group(5)))
        if match.lastindex:
            tokens.append((match.group(match.lastindex), match.start(), match.lastindex in (1, 3)))
    tokens.append(("", len(text), False))
    at = 0

    def peek():
        return tokens[at][0]

    def take(expected=None, name=False):
        nonlocal at
        word, position, is_name = tokens[at]
        if (expected is not None and word != expected) or (name and not is_name):
            raise Stop("%s: expected %s, found '%s'" % (lines(position), expected or "a name", word))
        at += 1
        return word

    def span():
        take("[")
        high = low = int(take())
        if peek() == ":":
            take()
            low = int(take())
        take("]")
        return high, low

    def nets(module):
        if peek() == "{":
            take()
            result = nets(module)
            while peek() == ",":
                take()
                result += nets(module)
            take("}")
            return result
        if "'" in peek():
            width, value = take().split("'")
            number = int(value[1:].replace("_", ""), 2 if value[0] in "bB" else 16)
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]
        if peek() in (")", ","):
            return []
        net = take(name=True)
        return module.bits(net, span() if peek() == "[" else None)

    modules = []
    while peek():
        take("module")
        module = Module(take(name=True), path)
        modules.append(module)
        take("(")
        while peek() != ")":
            module.ports.append(take(name=True))
            if peek() == ",":
                take()
        take(")")
        take(";")
        while peek() != "endmodule":
            start = lines(tokens[at][1])
            word = take()
            if word in ("input", "output", "inout", "wire"):
                if peek() == "wire":
                    take()
                width = span() if peek() == "[" else None
                while True:
                    item = take(name=True)
                    if width:
                        module.ranges[item] = width
                    if word != "wire":
                        if item not in module.ports:
                            raise Stop("%s: %s is not in the port list" % (start, item))
                        module.direction.update((bit, word) for bit in module.bits(item))
                    if peek() != ",":
                        break
                    take()
                take(";")
            elif word == "assign":
                left = nets(module)
                take("=")
                right = nets(module)
                if peek() != ";" or len(left) != len(right) or not left:
                    raise Stop("%s: assign is not a plain connection" % start)
                take(";")
                module.assigns.append((left, right, start))
            elif tokens[at - 1][2]:
                instance = take(name=True)
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take(name=True)
                    take("(")
                    pins[pin] = nets(module)
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((word, instance, pins, start))
            else:
                raise Stop("%s: unparsed statement at '%s'" % (start, word))
        take("endmodule")
        for port in module.ports:
            if any(bit not in module.direction for bit in module.bits(port)):
                raise Stop("%s: port %s has no direction" % (path, port))
    if len(modules) != 1:
        raise Stop("%s: %d modules, one expected" % (path, len(modules)))
    return modules[0]


# --------------------------------------------------------------
# One level of the hierarchy
# --------------------------------------------------------------

ASSIGN = Cell("assign")
ASSIGN.bits, ASSIGN.direction = {"A": ["A"], "Y": ["Y"]}, {"A": "input", "Y": "output"}
ASSIGN.functions = {"Y": Function("A", "assign")}


class Register:
    def __init__(self, name, kind):
        self.name, self.group, self.kind = name, group_of(name), kind
        self.clock, self.captures, self.resets, self.reset_pins = None, {}, {}, []


class Level:
    def __init__(self, module, model, partition, constants):
        self.module, self.partition, self.path = module, partition, module.path
        self.cells, self.driver, self.loads = {}, {}, {}
        self.const = {"1'b0": 0, "1'b1": 1}
        self.outputs = {bit for bit, direction in module.direction.items() if direction == "output"}
        for bit, direction in module.direction.items():
            if direction == "inout":
                raise Stop("%s: inout port %s is not handled" % (self.path, bit))
            if direction == "input":
                self.driver[bit] = ("", bit)
        for port, value in constants.items():
            if module.direction.get(port) != "input":
                raise Stop("%s: no input port %s for its constant" % (self.path, port))
            self.const[port] = value

        # Cells and nets
        instances = list(module.instances)
        for left, right, start in module.assigns:
            instances += [("assign", "assign@%s[%d]" % (start.rsplit(":", 1)[1], index), {"A": [source], "Y": [target]}, start)
                          for index, (target, source) in enumerate(zip(left, right))]
        for cell, name, pins, start in instances:
            kind = ASSIGN if cell == "assign" else partition if partition and cell == partition.name else model(cell)
            if kind is None or name in self.cells:
                raise Stop("%s: %s %s: %s" % (start, cell, name, "unknown cell" if kind is None else "name used twice"))
            connections = {}
            for pin, nets in pins.items():
                if nets and len(kind.bits.get(pin, ())) != len(nets):
                    raise Stop("%s: %s %s: pin %s has %d bits, not %d" % (start, cell, name, pin, len(kind.bits.get(pin, ())), len(nets)))
                for bit, net in zip(kind.bits.get(pin, ()), nets):
                    connections[bit] = net
                    if kind.direction[bit] == "input":
                        self.loads.setdefault(net, []).append((name, bit))
                    elif net in self.driver:
                        raise Stop("%s: %s %s: net %s has a second driver" % (start, cell, name, net))
                    else:
                        self.driver[net] = (name, bit)
            self.cells[name] = (kind, connections)

        # Constants, then the paths through the logic
        queue = deque(self.const)
        for name, (kind, pins) in self.cells.items():
            if kind.kind == "tie":
                for output, function in kind.functions.items():
                    if output in pins:
                        self.const[pins[output]] = function.depend({})[0]
                        queue.append(pins[output])
        while queue:
            for name, _ in self.loads.get(queue.popleft(), ()):
                kind, pins = self.cells[name]
                for output, function in kind.functions.items() if kind.kind == "comb" else ():
                    if pins.get(output) not in self.const and output in pins:
                        value = function.depend(self.known(pins))[0]
                        if value is not None:
                            self.const[pins[output]] = value
                            queue.append(pins[output])
        self.live, self.fanout = {}, {}
        for name, (kind, pins) in self.cells.items():
            for output, function in kind.functions.items() if kind.kind == "comb" else ():
                value, live = function.depend(self.known(pins))
                self.live[(name, output)] = live
                if value is None and output in pins:
                    for pin in live & set(pins):
                        self.fanout.setdefault(pins[pin], []).append((pins[output], "%s/%s" % (name, pin)))

        self.registers, self.clocks, self.roots, self.active = {}, {}, {}, set()
        for name, (kind, pins) in self.cells.items():
            if kind.kind in ("ff", "latch", "gate", "macro"):
                self.register(name)

    def known(self, pins):
        return {pin: self.const[net] for pin, net in pins.items() if net in self.const}

    def input_net(self, name, pin, purpose):
        if pin not in self.cells[name][1]:
            raise Stop("%s: %s pin %s/%s is not connected" % (self.path, purpose, name, pin))
        return self.cells[name][1][pin]

    # ----------------------------------------------------------
    # Clocks and resets
    # ----------------------------------------------------------

    def clock_of(self, net, user):
        seen = []
        while net not in self.clocks and net not in self.const:
            if net not in self.driver or net in seen:
                raise Stop("%s: clock of %s: net %s is undriven or in a loop" % (self.path, user, net))
            seen.append(net)
            name, pin = self.driver[net]
            kind = self.cells[name][0] if name else None
            if not name:
                self.clocks[net] = pin
            elif kind.kind == "comb" and len(self.live[(name, pin)]) == 1:
                net = self.input_net(name, next(iter(self.live[(name, pin)])), "clock")
            elif kind.kind == "gate":
                net = self.input_net(name, kind.state["clock"].names[0], "clock")
            else:
                raise Stop("%s: clock of %s passes %s/%s, which is no buffer, inverter, clock gate or selected mux"
                           % (self.path, user, name, pin))
        result = self.clocks.get(net)
        self.clocks.update((item, result) for item in seen)
        return result

    def roots_of(self, net):
        """Reset roots of a net, each with the staged flops it passes."""
        if net in self.const:
            return {}
        if net not in self.roots:
            if net not in self.driver or net in self.active:
                raise Stop("%s: reset net %s is undriven or in a loop" % (self.path, net))
            self.active.add(net)
            name, pin = self.driver[net]
            kind = self.cells[name][0] if name else None
            roots = {}
            if not name:
                roots[pin] = frozenset()
            elif kind.kind in ("comb", "tie"):
                for input_pin in self.live[(name, pin)]:
                    merge(roots, self.roots_of(self.input_net(name, input_pin, "reset")))
            elif kind.kind in ("ff", "latch"):
                stage = self.register(name)
                for input_pin in stage.reset_pins:
                    merge(roots, {root: frozenset([stage.group]) for root in self.roots_of(self.input_net(name, input_pin, "reset"))})
                if not stage.reset_pins:
                    roots["sync:%s@%s" % (name.split("$", 1)[0], stage.clock)] = frozenset()
            else:
                raise Stop("%s: reset net %s is driven by %s/%s" % (self.path, net, name, pin))
            self.active.discard(net)
            self.roots[net] = roots
        return self.roots[net]

    def register(self, name):
        if name in self.registers:
            return self.registers[name]
        kind, pins = self.cells[name]
        register = self.registers[name] = Register(name, kind.kind)
        known = self.known(pins)
        if kind.kind == "macro":
            clocks = {pin: self.clock_of(pins[pin], name) for pin in kind.clocks if pin in pins}
            for pin, related in kind.setup.items():
                if clocks.get(related) and pin in pins and pins[pin] not in self.const:
                    register.captures[pin] = clocks[related]
            register.clock = "+".join(sorted(set(filter(None, clocks.values())))) or None
            return register
        clock_pins = kind.state["clock"].depend(known)[1]
        if len(clock_pins) > 1:
            raise Stop("%s: register %s has several clock pins" % (self.path, name))
        if clock_pins:
            register.clock = self.clock_of(self.input_net(name, next(iter(clock_pins)), "clock"), name)
            register.captures = {pin: register.clock for pin in kind.state["data"].depend(known)[1] if pin in pins}
        for key in ("clear", "preset"):
            if key in kind.state:
                value, live = kind.state[key].depend(known)
                if value == 1:
                    raise Stop("%s: register %s is held in %s" % (self.path, name, key))
                register.reset_pins += sorted(live)
        for pin in register.reset_pins:
            merge(register.resets, self.roots_of(self.input_net(name, pin, "reset")))
        return register

    def search(self, starts):
        parent = dict.fromkeys(starts)
        queue = deque(starts)
        while queue:
            net = queue.popleft()
            for target, label in self.fanout.get(net, ()):
                if target not in parent:
                    parent[target] = (net, label)
                    queue.append(target)
        return parent

    @staticmethod
    def trace(parent, net):
        labels = []
        while parent[net] is not None:
            net, label = parent[net]
            labels.append(label)
        return net, labels[::-1]


# --------------------------------------------------------------
# Sources, destinations and partitions
# --------------------------------------------------------------

class Endpoint:
    def __init__(self, name, pin, clock, resets, group=None, extra=()):
        self.name, self.pin, self.clock, self.resets = name, pin, clock, resets
        self.group, self.extra = group or group_of(name), list(extra)


def endpoints(level):
    """Sources with their start nets, and destinations by net."""
    sources, captures = [], {}
    for name, register in level.registers.items():
        kind, pins = level.cells[name]
        for pin, clock in register.captures.items():
            captures.setdefault(pins[pin], []).append(Endpoint(name, pin, clock, register.resets))
        if register.resets and register.clock:
            starts = {net: "%s/%s" % (name, pin) for pin, net in pins.items() if kind.direction[pin] == "output"}
            sources.append((Endpoint(name, "", register.clock, register.resets), starts))
    return sources, captures


class Partition:
    """A partition's ports, seen from the top as the registers behind them."""

    def __init__(self, level, sources, captures, searched):
        self.name, self.kind = level.module.name, "partition"
        self.bits = {port: level.module.bits(port) for port in level.module.ports}
        self.direction = level.module.direction
        self.inputs, self.outputs, self.through = {}, {}, {}
        for port, direction in self.direction.items():
            if direction == "input" and port not in level.const:
                parent = level.search([port])
                for net in parent:
                    for endpoint in captures.get(net, ()):
                        self.inputs.setdefault(port, []).append((endpoint, [port] + level.trace(parent, net)[1]))
                    if net in level.outputs:
                        self.through.setdefault(port, []).append(net)
        for endpoint, starts in sources:
            parent = searched(starts)
            for net in level.outputs & parent.keys():
                start, labels = level.trace(parent, net)
                self.outputs.setdefault(net, []).append((endpoint, [starts[start]] + labels + [net]))

    def place(self, level, name, sources, captures):
        pins = level.cells[name][1]

        def clock(port):
            return level.clock_of(level.input_net(name, port, "partition clock"), "%s/%s" % (name, port))

        def resets(roots):
            mapped = {}
            for root, vias in roots.items():
                inner = frozenset("%s/%s" % (name, via) for via in vias)
                if root.startswith("sync:"):
                    flop, port = root[5:].rsplit("@", 1)
                    merge(mapped, {"sync:%s/%s@%s" % (name, flop, clock(port)): inner})
                else:
                    top = level.roots_of(level.input_net(name, root, "partition reset"))
                    merge(mapped, {key: inner or value for key, value in top.items()})
            return mapped

        def inside(endpoint, labels):
            return Endpoint("%s/%s" % (name, endpoint.name), endpoint.pin, clock(endpoint.clock), resets(endpoint.resets),
                            "%s/%s" % (name, endpoint.group), ["%s/%s" % (name, label) for label in labels])

        for port, entries in self.inputs.items():
            if pins.get(port, "1'b0") not in level.const:
                for endpoint, labels in entries:
                    captures.setdefault(pins[port], []).append(inside(endpoint, labels))
        for port, targets in self.through.items():
            for target in targets:
                if port in pins and target in pins:
                    level.fanout.setdefault(pins[port], []).append((pins[target], "%s/%s>%s" % (name, port, target)))
        for port, entries in self.outputs.items():
            if pins.get(port, "1'b0") not in level.const:
                for endpoint, labels in entries:
                    sources.append((inside(endpoint, labels[:-1]), {pins[port]: "%s/%s" % (name, port)}))


def analyse(module, model, partition, constants, first_stages):
    level = Level(module, model, partition, constants)
    sources, captures = endpoints(level)
    for name, (kind, _) in list(level.cells.items()):
        if partition and kind is partition:
            partition.place(level, name, sources, captures)

    # Sources on one partition port share their start, so only the last
    # search is kept, which bounds the memory.
    sources.sort(key=lambda item: sorted(item[1]))
    last = {}

    def searched(starts):
        key = tuple(sorted(starts))
        if key not in last:
            last.clear()
            last[key] = level.search(list(key))
        return last[key]

    found, skipped = {}, 0
    for source, starts in sources:
        effective = sorted(root for root in source.resets if not root.endswith("@" + source.clock) or not root.startswith("sync:"))
        if not effective:
            skipped += 1
            continue
        parent = searched(starts)
        for net in parent:
            for target in captures.get(net, ()):
                if target.clock != source.clock:
                    continue
                for root in effective:
                    if root in target.resets:
                        continue
                    stage = glob(FIRST_STAGE, target.name) or any(glob(item, target.group) for item in first_stages)
                    entry = found.setdefault((module.name, root, source.group, target.group, stage),
                                             {"sources": set(), "targets": set(), "path": None, "vias": set(), "resets": {}})
                    entry["sources"].add(source.name)
                    entry["targets"].add(target.name)
                    entry["vias"] |= source.resets[root]
                    merge(entry["resets"], target.resets)
                    start, labels = level.trace(parent, net)
                    labels = source.extra + [starts[start]] + labels + target.extra + ["%s/%s" % (target.name, target.pin)]
                    if entry["path"] is None or len(labels) < len(entry["path"]):
                        entry["path"] = labels
    return level, sources, captures, searched, found, skipped


# --------------------------------------------------------------
# Listed places and report
# --------------------------------------------------------------

def read_places(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Stop("%s: %s" % (path, error))
    fields = {"place": {"source", "destination", "reset", "reason"}, "first_stage": {"register", "reason"}}
    if set(data) - set(fields):
        raise Stop("%s: unknown tables %s" % (path, ", ".join(sorted(set(data) - set(fields)))))
    for table, keys in fields.items():
        for entry in data.get(table, []):
            if set(entry) != keys or not all(isinstance(entry[key], str) and entry[key] for key in keys):
                raise Stop("%s: each %s entry needs exactly %s" % (path, table, ", ".join(sorted(keys))))
    return data.get("place", []), data.get("first_stage", [])


def describe(roots):
    return ", ".join(root + (" via " + ", ".join(sorted(vias)) if vias else "") for root, vias in sorted(roots.items())) or "none"


def crossing_lines(key, entry, reason=None):
    level, root, source, target = key[:4]
    lines = ["  %-9s %-9s %s x%d -> %s x%d" % (level, root, source, len(entry["sources"]), target, len(entry["targets"])),
             "      source reset       %s" % describe({root: entry["vias"]}),
             "      destination reset  %s" % describe(entry["resets"])]
    if reason:
        lines.append("      reason             %s" % reason)
    return lines + ["      path               %s" % " > ".join(entry["path"])]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty files")
    parser.add_argument("--top", required=True, help="netlist of the top level")
    parser.add_argument("--partition", help="netlist of a partition that the top instantiates")
    parser.add_argument("--constant", nargs="*", default=[], help="case constants as PORT=0 or PORT=1")
    parser.add_argument("--places", required=True, help="TOML file of listed places and first stages")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)

    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise Stop("constant %s is not PORT=0 or PORT=1" % item)
        constants[port] = int(value)
    places, first_stages = read_places(args.places)
    model = read_library(args.liberty)

    # Partition alone, then the top
    levels, partition = [], None
    if args.partition:
        level, sources, captures, searched, found, skipped = analyse(read_netlist(args.partition), model, None, constants,
                                                                     [entry["register"] for entry in first_stages])
        partition = Partition(level, sources, captures, searched)
        levels.append((args.partition, level, sources, found, skipped))
    module = read_netlist(args.top)
    if partition and not any(cell == partition.name for cell, _, _, _ in module.instances):
        raise Stop("%s has no instance of %s" % (args.top, partition.name))
    level, sources, _, _, found, skipped = analyse(module, model, partition, constants, [entry["register"] for entry in first_stages])
    levels.append((args.top, level, sources, found, skipped))

    # Crossings against the listed places
    failures, listed, stages = [], [], []
    used = [0] * len(places)
    for key, entry in sorted(item for level in levels for item in level[3].items()):
        matches = [index for index, place in enumerate(places)
                   if glob(place["reset"], key[1]) and glob(place["source"], key[2]) and glob(place["destination"], key[3])]
        if key[4]:
            stages.append((key, entry, None))
        elif matches:
            listed.append((key, entry, places[matches[0]]["reason"]))
        else:
            failures.append((key, entry, None))
        for index in matches if not key[4] else ():
            used[index] += 1
    stale = [place for place, count in zip(places, used) if not count]

    report = []

    def section(title, rows=()):
        report.extend(["", title, "-" * len(title)] + list(rows))
        print(title)

    rows = ["  %-9s %8s %9s %6s %6s %10s  %s" % ("level", "cells", "registers", "srams", "gates", "partitions", "netlist")]
    for path, level, sources, found, skipped in levels:
        kinds = [register.kind for register in level.registers.values()]
        rows.append("  %-9s %8d %9d %6d %6d %10d  %s" % (
            level.module.name, len(level.cells), kinds.count("ff") + kinds.count("latch"), kinds.count("macro"),
            kinds.count("gate"), sum(kind is level.partition for kind, _ in level.cells.values()), path))
    rows.append("  constants %s" % (" ".join("%s=%d" % item for item in sorted(constants.items())) or "none"))
    if partition:
        rows.append("  %s ports: %d input bits reach registers, %d output bits are driven by reset registers, %d paths pass through"
                    % (partition.name, len(partition.inputs), len(partition.outputs), sum(map(len, partition.through.values()))))
    section("Netlists", rows)

    rows = ["  %-9s %-8s %-6s %6s  %s" % ("level", "clock", "kind", "count", "resets")]
    for path, level, sources, found, skipped in levels:
        counts = {}
        for register in level.registers.values():
            key = (str(register.clock), register.kind, " + ".join(sorted(register.resets)) or "none")
            counts[key] = counts.get(key, 0) + 1
        rows += ["  %-9s %-8s %-6s %6d  %s" % ((level.module.name,) + key[:2] + (count, key[2])) for key, count in sorted(counts.items())]
        rows.append("  %-9s %d sources searched, %d with only synchronous roots of their own clock" % (
            level.module.name, len(sources) - skipped, skipped))
    section("Registers by clock and reset", rows)

    rows = ["  %-9s %-30s %9s  %s" % ("level", "root", "registers", "through")]
    for path, level, sources, found, skipped in levels:
        roots = {}
        for register in level.registers.values():
            for root, vias in register.resets.items():
                roots.setdefault(root, [0, set()])[0] += 1
                roots[root][1].update(vias)
        rows += ["  %-9s %-30s %9d  %s" % (level.module.name, root, count, ", ".join(sorted(vias)) or "-")
                 for root, (count, vias) in sorted(roots.items())]
    section("Roots", rows)

    targets = set().union(*(entry["targets"] for _, entry, _ in failures))
    section("Crossings (%d groups, %d destination registers)" % (len(failures), len(targets)),
            [line for item in failures for line in crossing_lines(*item)] +
            ["  stale listed place: source %s, destination %s, reset %s" % (place["source"], place["destination"], place["reset"])
             for place in stale])
    section("Listed places (%d groups, %d entries)" % (len(listed), len(places)),
            [line for item in listed for line in crossing_lines(*item)])
    section("Synchronizer first stages (%d groups)" % len(stages), [line for item in stages for line in crossing_lines(*item)])

    verdict = "reset_crossings: pass"
    if failures or stale:
        verdict = "reset_crossings: FAIL (%d crossings%s)" % (len(failures), ", %d stale places" % len(stale) if stale else "")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report[1:] + ["", verdict]) + "\n")
    print(verdict)
    return 1 if failures or stale else 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except Exception as error:
        message = str(error) if isinstance(error, Stop) else "%s: %s" % (type(error).__name__, error)
        print("reset_crossings: %s" % message, file=sys.stderr)
        print("reset_crossings: FAIL (no result)")
        sys.exit(2)
