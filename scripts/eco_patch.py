#!/usr/bin/env python3
"""Functional ECO patch of the routed base netlist, found by matching the nets
of the ECO synthesis netlist to base nets by random-simulation signatures."""

import argparse
import gzip
import hashlib
import heapq
import json
import os
import random
import re
import sys
import time


class PatchError(Exception):
    pass


# Liberty

LIB_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)[ \t]*;?|(\}))', re.S)
LIB_COMMENT = re.compile(r"/\*.*?\*/", re.S)


def parse_groups(text, position=0):
    """Nested Liberty groups as (kind, argument, attributes, subgroups)."""
    attributes = {}
    groups = []
    length = len(text)
    while position < length:
        match = LIB_TOKEN.match(text, position)
        if not match:
            rest = text[position:position + 60].strip()
            if not rest:
                break
            raise PatchError("liberty: cannot parse near '%s'" % rest)
        position = match.end()
        if match.group(6):
            return attributes, groups, position
        if match.group(1):
            if match.group(3) == "{":
                inner, subgroups, position = parse_groups(text, position)
                groups.append((match.group(1), match.group(2).strip().strip('"'), inner, subgroups))
            continue
        value = match.group(5).strip()
        if value.startswith('"'):
            value = value[1:-1]
        attributes[match.group(4)] = value
    return attributes, groups, position


class Expression:
    """Liberty boolean function compiled to Python on bit vectors."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise PatchError("liberty function '%s': cannot parse" % text)
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0
        self.names = []
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            raise PatchError("liberty function '%s': trailing tokens" % text)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in ("|", "+"):
            self.take()
            left = "(%s | %s)" % (left, self.parse_and())
        return left

    def parse_and(self):
        left = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in (")", "|", "+", "^", "'"):
                break
            left = "(%s & %s)" % (left, self.parse_xor())
        return left

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == "^":
            self.take()
            left = "(%s ^ %s)" % (left, self.parse_unary())
        return left

    def parse_unary(self):
        token = self.take()
        if token == "!":
            value = "(M ^ %s)" % self.parse_unary()
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise PatchError("liberty function '%s': unbalanced" % self.text)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in ("&", "*", "|", "+", "^", ")", "'"):
            raise PatchError("liberty function '%s': unexpected '%s'" % (self.text, token))
        else:
            if token not in self.names:
                self.names.append(token)
            value = "v%d" % self.names.index(token)
        while self.peek() == "'":
            self.take()
            value = "(M ^ %s)" % value
        return value

    def compile(self, order):
        """Function of M and the values of the names in 'order'."""
        missing = [name for name in self.names if name not in order]
        if missing:
            raise PatchError("liberty function '%s': unknown pins %s" % (self.text, missing))
        code = self.code
        for position, name in enumerate(self.names):
            code = code.replace("v%d)" % position, "a%d)" % order.index(name))
            code = re.sub(r"\bv%d\b" % position, "a%d" % order.index(name), code)
        arguments = ", ".join("a%d" % i for i in range(len(order)))
        return eval("lambda M, %s: %s" % (arguments, code) if order else "lambda M: %s" % code)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.next_state = None
        self.positive = True
        self.enable_pins = []
        self.buffer = False
        self.inverter = False


class Library:
    def __init__(self, paths):
        self.paths = paths
        self.texts = {}
        self.index = {}
        self.masters = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = re.sub(r"\\[ \t]*\r?\n", " ", LIB_COMMENT.sub("", handle.read()))
            self.texts[path] = text
            starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
            for number, (start, name) in enumerate(starts):
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                self.index.setdefault(name, (path, start, end))

    def master(self, name):
        if name in self.masters:
            return self.masters[name]
        if name not in self.index:
            raise PatchError("liberty: no cell %s in %s" % (name, " ".join(os.path.basename(p) for p in self.paths)))
        path, start, end = self.index[name]
        text = self.texts[path][start:end]
        text = text[text.index("{") + 1:text.rindex("}")]
        attributes, groups, _ = parse_groups(text)
        self.masters[name] = self.build(name, attributes, groups)
        return self.masters[name]

    def build(self, name, attributes, groups):
        master = Master(name)
        pins = []
        for kind, argument, inner, subgroups in groups:
            if kind == "pin":
                pins.append((argument, inner, False))
            elif kind == "bus":
                pins.append((argument, inner, True))
        bus_pins = set()
        for pin, inner, is_bus in pins:
            direction = inner.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise PatchError("liberty: %s/%s has no direction" % (name, pin))
            if direction == "internal":
                continue
            if direction == "inout":
                raise PatchError("liberty: %s/%s is inout" % (name, pin))
            master.directions[pin] = direction
            if is_bus:
                bus_pins.add(pin)
            if direction == "input":
                master.inputs.append(pin)
                if inner.get("clock") == "true":
                    master.clock_pins.add(pin)
                if inner.get("clock_gate_enable_pin") == "true" or inner.get("clock_gate_test_pin") == "true":
                    master.enable_pins.append(pin)
                if inner.get("clock_gate_clock_pin") == "true":
                    master.clock_pins.add(pin)
            else:
                master.outputs.append(pin)
                if "function" in inner:
                    master.functions[pin] = Expression(inner["function"])
                elif "state_function" in inner:
                    master.functions[pin] = Expression(inner["state_function"])
        master.bus_pins = bus_pins
        sequential = [(kind, argument, inner) for kind, argument, inner, _ in groups if kind in ("ff", "latch")]
        if "clock_gating_integrated_cell" in attributes:
            master.kind = "gate"
            master.clock_pins.update(p for p in master.inputs if p not in master.enable_pins)
        elif sequential:
            if len(sequential) > 1:
                raise PatchError("liberty: %s has more than one state element" % name)
            kind, argument, inner = sequential[0]
            master.kind = "flop"
            master.state = [part.strip() for part in argument.split(",")]
            data = inner.get("next_state") if kind == "ff" else inner.get("data_in")
            clock = inner.get("clocked_on") if kind == "ff" else inner.get("enable")
            if data is None or clock is None:
                raise PatchError("liberty: %s state element without data or clock" % name)
            # The model has no asynchronous set or clear, so such a cell stops the run
            if inner.get("clear") or inner.get("preset"):
                raise PatchError("liberty: %s has an asynchronous set or clear" % name)
            clock_expression = Expression(clock)
            master.clock_pins.update(clock_expression.names)
            master.next_state = Expression(data)
        elif not master.outputs:
            master.kind = "physical" if not master.inputs else "load"
        elif any(pin not in master.functions for pin in master.outputs):
            master.kind = "macro"
        if master.kind in ("comb",):
            for pin in master.outputs:
                names = master.functions[pin].names
                if any(n not in master.inputs for n in names):
                    raise PatchError("liberty: %s/%s function names unknown pins" % (name, pin))
            self.classify(master)
        return master

    def classify(self, master):
        """Buffers and inverters, from their truth tables."""
        if len(master.outputs) != 1:
            return
        function = master.functions[master.outputs[0]].compile(master.inputs)
        if len(master.inputs) == 1:
            values = (function(1, 0), function(1, 1))
            master.buffer = values == (0, 1)
            master.inverter = values == (1, 0)


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def odb_name(token):
    """Name as the database keeps it: escaped identifiers lose the backslash
    and keep their brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.net_names = []
        self.net_ids = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.order = []
        self.parse(open(path).read())

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def parse(self, text):
        tokens = VERILOG_TOKEN.findall(VERILOG_COMMENT.sub(" ", text))
        self.tokens = tokens
        position = 0
        modules = [i for i, t in enumerate(tokens) if t == "module"]
        if len(modules) != 1:
            raise PatchError("%s: %d modules, a flat netlist of one module is expected" % (self.path, len(modules)))
        position = modules[0] + 1
        self.top = tokens[position]
        position = tokens.index(";", position) + 1
        self.vectors = {}
        declarations = ("input", "output", "wire", "inout", "reg", "supply0", "supply1", "tri")
        while True:
            token = tokens[position]
            if token == "endmodule":
                break
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if token in declarations:
                self.declare(statement)
            elif token == "assign":
                raise PatchError("%s: assign statements are not handled (%s)" % (self.path, " ".join(statement)))
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        if kind == "inout":
            raise PatchError("%s: inout port %s" % (self.path, " ".join(statement)))
        if kind in ("supply0", "supply1", "tri"):
            raise PatchError("%s: %s declarations are not handled" % (self.path, kind))
        index = 1
        bits = None
        if statement[index] == "[":
            msb, lsb = int(statement[index + 1]), int(statement[index + 3])
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
            index += 5
        for token in statement[index:]:
            if token == ",":
                continue
            name = odb_name(token)
            names = [name] if bits is None else ["%s[%d]" % (name, b) for b in bits]
            if bits is not None:
                self.vectors[name] = bits
            for bit in names:
                self.net(bit)
                if kind == "input":
                    self.inputs.append(bit)
                elif kind == "output":
                    self.outputs.append(bit)

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits.extend(self.expression(part))
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            bits.extend(self.expression(part))
            return bits
        if "'" in tokens[0]:
            raise PatchError("%s: constant connection %s is not handled" % (self.path, tokens[0]))
        name = odb_name(tokens[0])
        if len(tokens) == 1:
            if name in self.vectors:
                return ["%s[%d]" % (name, b) for b in self.vectors[name]]
            return [name]
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return ["%s[%s]" % (name, tokens[2])]
            if len(tokens) == 6 and tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, b) for b in range(msb, lsb + step, step)]
        raise PatchError("%s: cannot read connection %s" % (self.path, " ".join(tokens)))

    def instance(self, statement):
        master_name = statement[0]
        index = 1
        if statement[index] == "#":
            raise PatchError("%s: parameterised instance %s" % (self.path, " ".join(statement[:4])))
        name = odb_name(statement[index])
        if statement[index + 1] != "(" or statement[-1] != ")":
            raise PatchError("%s: cannot read instance %s" % (self.path, " ".join(statement[:6])))
        master = self.library.master(master_name)
        body = statement[index + 2:-1]
        connections = {}
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise PatchError("%s: positional or odd connection in %s" % (self.path, name))
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            bits = self.expression(body[position + 3:end])
            position = end + 1
            if pin not in master.directions:
                raise PatchError("%s: %s has no pin %s (%s)" % (self.path, master_name, pin, name))
            if pin in master.bus_pins:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, width - 1 - offset)] = self.net(bit)
            elif len(bits) == 1:
                connections[pin] = self.net(bits[0])
            elif bits:
                raise PatchError("%s: %d bits on scalar pin %s of %s" % (self.path, len(bits), pin, name))
        if name in self.cells:
            raise PatchError("%s: instance %s twice" % (self.path, name))
        self.cells[name] = (master, connections)
        self.order.append(name)

    def pin_direction(self, master, pin):
        base = pin.split("[")[0] if pin not in master.directions else pin
        return master.directions[base]


# Simulation model: both netlists become the same kind of object

class Model:
    """Evaluation order, state variables and checkpoints of one netlist."""

    def __init__(self, netlist, clocks, held, label):
        self.netlist = netlist
        self.label = label
        self.net_names = netlist.net_names
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.held = held
        self.clocks = clocks
        self.build()

    def build(self):
        netlist = self.netlist
        for name in netlist.inputs:
            self.driver[netlist.net_ids[name]] = ("port", name)
        for name in netlist.order:
            master, connections = netlist.cells[name]
            for pin, net in connections.items():
                direction = netlist.pin_direction(master, pin)
                if direction == "output":
                    if self.driver[net] is not None:
                        raise PatchError("%s: net %s has two drivers (%s and %s/%s)" % (
                            self.label, self.net_names[net], self.driver[net], name, pin))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name in netlist.outputs:
            self.loads[netlist.net_ids[name]].append(("port", name))

        # Clock nets: the cone of the clock ports up to clock pins
        clock_nets = set()
        clock_cells = set()
        stack = [netlist.net_ids[p] for p in self.clocks if p in netlist.net_ids]
        while stack:
            net = stack.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for cell, pin in self.loads[net]:
                if cell == "port":
                    continue
                master, connections = netlist.cells[cell]
                if master.kind in ("flop", "macro") or (master.kind == "gate" and pin in master.clock_pins) or master.kind == "load":
                    if master.kind in ("flop", "macro") and pin not in master.clock_pins and not pin.startswith(tuple(master.clock_pins)):
                        raise PatchError("%s: clock net %s reaches data pin %s/%s" % (self.label, self.net_names[net], cell, pin))
                    if master.kind == "gate":
                        clock_cells.add(cell)
                        for out in master.outputs:
                            if out in connections:
                                stack.append(connections[out])
                    continue
                if master.kind == "gate":
                    raise PatchError("%s: clock net %s reaches enable %s/%s" % (self.label, self.net_names[net], cell, pin))
                clock_cells.add(cell)
                for out in master.outputs:
                    if out in connections:
                        stack.append(connections[out])
        self.clock_nets = clock_nets
        self.clock_cells = clock_cells

        # Cells by kind, with the order of evaluation of the logic
        self.comb = []
        self.flops = []
        self.macros = []
        self.gates = []
        for name in netlist.order:
            master, connections = netlist.cells[name]
            if name in clock_cells and master.kind != "gate":
                continue
            if master.kind == "comb":
                self.comb.append(name)
            elif master.kind == "flop":
                self.flops.append(name)
            elif master.kind == "macro":
                self.macros.append(name)
            elif master.kind == "gate":
                self.gates.append(name)
        self.levelize()
        self.compile()

    def levelize(self):
        netlist = self.netlist
        pending = {}
        users = {}
        ready = []
        for name in self.comb:
            master, connections = netlist.cells[name]
            inputs = []
            for pin in master.inputs:
                if pin not in connections:
                    raise PatchError("%s: input %s/%s is not connected" % (self.label, name, pin))
                net = connections[pin]
                driver = self.driver[net]
                if driver is None:
                    raise PatchError("%s: net %s at %s/%s has no driver" % (self.label, self.net_names[net], name, pin))
                if driver[0] != "port" and netlist.cells[driver[0]][0].kind == "comb" and driver[0] not in self.clock_cells:
                    inputs.append(driver[0])
            pending[name] = len(inputs)
            for source in inputs:
                users.setdefault(source, []).append(name)
            if not inputs:
                ready.append(name)
        order = []
        ready.reverse()
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.comb):
            raise PatchError("%s: combinational loop through %s" % (self.label, " -> ".join(self.find_loop(pending, users))))
        self.comb = order
        self.rank = {name: i for i, name in enumerate(order)}

    def find_loop(self, pending, users):
        """One loop among the cells that the ordering could not place."""
        stuck = {n for n, count in pending.items() if count > 0}
        state = {}
        for start in sorted(stuck):
            if start in state:
                continue
            stack = [(start, iter(sorted(u for u in users.get(start, ()) if u in stuck)))]
            path = [start]
            state[start] = 1
            while stack:
                node, following = stack[-1]
                nxt = next(following, None)
                if nxt is None:
                    state[node] = 2
                    stack.pop()
                    path.pop()
                    continue
                if state.get(nxt) == 1:
                    return path[path.index(nxt):] + [nxt]
                if nxt not in state:
                    state[nxt] = 1
                    path.append(nxt)
                    stack.append((nxt, iter(sorted(u for u in users.get(nxt, ()) if u in stuck))))
        return sorted(stuck)[:5]

    def compile(self):
        """Per cell: function, input nets, output nets."""
        netlist = self.netlist
        self.steps = []
        for name in self.comb:
            master, connections = netlist.cells[name]
            inputs = [connections[p] for p in master.inputs]
            for pin in master.outputs:
                if pin in connections:
                    function = self.function(master, pin)
                    self.steps.append((name, function, inputs, connections[pin]))
        # Register value in RTL sense: the value of D that was taken
        self.state_outputs = []
        self.checkpoints = {}
        for name in self.flops:
            master, connections = netlist.cells[name]
            data_pins = [p for p in master.inputs if p not in master.clock_pins]
            for pin in data_pins:
                if pin not in connections:
                    raise PatchError("%s: input %s/%s is not connected" % (self.label, name, pin))
            next_state = master.next_state.compile(data_pins)
            positive = self.polarity(master, data_pins, next_state)
            outputs = []
            for pin in master.outputs:
                if pin in connections:
                    function = master.functions[pin].compile(master.state)
                    outputs.append((function, connections[pin]))
            self.state_outputs.append(("reg:" + name, positive, outputs))
            self.checkpoints["reg:" + name] = (next_state, [connections[p] for p in data_pins], positive)
        for name in self.macros:
            master, connections = netlist.cells[name]
            for pin, net in connections.items():
                if netlist.pin_direction(master, pin) == "input" and pin.split("[")[0] not in master.clock_pins:
                    self.checkpoints["macro:%s/%s" % (name, pin)] = (lambda M, a: a, [net], True)
        for name in self.gates:
            master, connections = netlist.cells[name]
            pins = [p for p in master.enable_pins if p in connections]
            if not pins:
                raise PatchError("%s: clock gate %s has no enable connected" % (self.label, name))
            function = eval("lambda M, %s: %s" % (", ".join("a%d" % i for i in range(len(pins))),
                                                   " | ".join("a%d" % i for i in range(len(pins)))))
            self.checkpoints["gate:" + name] = (function, [connections[p] for p in pins], True)
        for name in self.netlist.outputs:
            if name in self.held_outputs():
                continue
            self.checkpoints["port:" + name] = (lambda M, a: a, [self.netlist.net_ids[name]], True)

    def held_outputs(self):
        if not hasattr(self, "held_output_set"):
            self.held_output_set = {n for n in self.netlist.outputs if n.split("[")[0] in self.excluded_ports}
        return self.held_output_set

    def function(self, master, pin):
        key = (master.name, pin)
        cache = Model.function_cache
        if key not in cache:
            cache[key] = master.functions[pin].compile(master.inputs)
        return cache[key]

    def polarity(self, master, data_pins, next_state):
        """True when the state element takes D, False when it takes !D, with
        the test pins held at 0."""
        if "D" not in data_pins:
            raise PatchError("%s: state element %s has no D pin" % (self.label, master.name))
        values = []
        for d in (0, 1):
            arguments = [d if p == "D" else 0 for p in data_pins]
            values.append(next_state(1, *arguments))
        if values == [0, 1]:
            return True
        if values == [1, 0]:
            return False
        raise PatchError("%s: cannot tell the polarity of %s" % (self.label, master.name))

    def simulate(self, variables, width, overrides=None):
        """Values of every net, from the free variables."""
        mask = (1 << width) - 1
        values = [None] * len(self.net_names)
        for name in self.netlist.inputs:
            net = self.netlist.net_ids[name]
            base = name.split("[")[0]
            if name in self.held or base in self.held:
                values[net] = mask if self.held.get(name, self.held.get(base)) else 0
            elif net in self.clock_nets:
                continue
            else:
                values[net] = variables("port:" + name)
        for key, positive, outputs in self.state_outputs:
            value = overrides[key] if overrides and key in overrides else variables(key)
            state = value if positive else value ^ mask
            for function, net in outputs:
                values[net] = function(mask, state, state ^ mask)
        for name in self.macros:
            master, connections = self.netlist.cells[name]
            for pin, net in connections.items():
                if self.netlist.pin_direction(master, pin) == "output":
                    values[net] = variables("macro:%s/%s" % (name, pin))
        for name, function, inputs, output in self.steps:
            arguments = [values[i] for i in inputs]
            if None in arguments:
                bad = inputs[arguments.index(None)]
                raise PatchError("%s: %s reads %s, which has no value (clock or undriven)" % (
                    self.label, name, self.net_names[bad]))
            values[output] = function(mask, *arguments)
        return values

    def checkpoint_values(self, values, width):
        mask = (1 << width) - 1
        result = {}
        for key, (function, inputs, positive) in self.checkpoints.items():
            arguments = [values[i] for i in inputs]
            if None in arguments:
                bad = inputs[arguments.index(None)]
                raise PatchError("%s: checkpoint %s reads %s, which has no value" % (self.label, key, self.net_names[bad]))
            value = function(mask, *arguments)
            result[key] = value if positive else value ^ mask
        return result


Model.function_cache = {}
Model.excluded_ports = set()


class Variables:
    """Free variables with the same values in both netlists: each one is drawn
    from a generator seeded by its name. Part of the patterns are biased
    towards 0 or 1, so that wide AND and OR terms switch too."""

    BIASES = (0, 0, 1, -1, 2, -2, 3, -3)

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            generator = random.Random("%s:%s" % (self.seed, key))
            chunk = self.width // len(self.BIASES)
            value = 0
            for position, bias in enumerate(self.BIASES):
                word = generator.getrandbits(chunk)
                for _ in range(abs(bias)):
                    other = generator.getrandbits(chunk)
                    word = word & other if bias > 0 else word | other
                value |= word << (position * chunk)
            self.cache[key] = value
        return self.cache[key]


# Patch search

class Patch:
    def __init__(self, base, eco, library, options):
        self.base = base
        self.eco = eco
        self.library = library
        self.options = options
        self.width = options.patterns
        self.mask = (1 << self.width) - 1
        self.new_nets = []
        self.new_cells = []
        self.new_flops = []
        self.pending_flops = []
        self.copied = {}
        self.copy_values = {}
        self.new_outputs = {}
        self.moves = {}
        self.fallback = {}
        self.rejected = {}
        self.evaluated = {}

    def log(self, text):
        if self.options.verbose:
            print("eco_patch: " + text, file=sys.stderr)

    def run(self):
        base, eco = self.base, self.eco
        variables = Variables(self.options.seed, self.width)
        self.variables = variables

        # Registers of the ECO that the base lacks
        base_regs = {k for k, _, _ in base.state_outputs}
        eco_regs = {k for k, _, _ in eco.state_outputs}
        self.new_regs = sorted(eco_regs - base_regs)
        self.gone_regs = sorted(base_regs - eco_regs)
        # Only a register that nothing reads but a chain, such as a spare, may be missing
        self.scan_nets = self.find_scan_nets()
        for key in self.gone_regs:
            master, connections = base.netlist.cells[key[4:]]
            for pin in master.outputs:
                net = connections.get(pin)
                if net is not None and base.loads[net] and net not in self.scan_nets:
                    raise PatchError("base register %s is not in the ECO netlist but drives %s" % (
                        key[4:], "/".join(base.loads[net][0])))
        if not self.new_regs:
            raise PatchError("the ECO netlist has no new register")
        self.log("new registers: %s" % ", ".join(k[4:] for k in self.new_regs))

        # Values: base, ECO with the new registers free, and idle
        started = time.time()
        self.base_values = base.simulate(variables, self.width)
        self.base_checks = base.checkpoint_values(self.base_values, self.width)
        self.eco_values = eco.simulate(variables, self.width)
        self.eco_checks = eco.checkpoint_values(self.eco_values, self.width)
        self.eco_idle = None
        for value in (0, 1):
            overrides = {k: (self.mask if value else 0) for k in self.new_regs}
            idle = eco.simulate(variables, self.width, overrides)
            if self.idle_matches(idle):
                self.eco_idle = idle
                self.inactive = {k: value for k in self.new_regs}
                break
        if self.eco_idle is None:
            raise PatchError("with the new registers held at 0 or at 1 the ECO netlist still differs from the base "
                             "at %s" % ", ".join(self.idle_mismatches[:8]))
        self.log("simulation of both netlists: %.1f s" % (time.time() - started))

        self.common = sorted(k for k in self.eco_checks if k in self.base_checks)
        self.prepare()
        self.search_moves()
        self.fix_checkpoints()
        self.build_new_flops()
        self.sweep_dead_cells()

    def idle_matches(self, idle):
        checks = self.eco.checkpoint_values(idle, self.width)
        mismatches = []
        for key, value in checks.items():
            if key in self.new_regs:
                continue
            if key not in self.base_checks:
                mismatches.append(key + " (not in the base)")
            elif self.base_checks[key] != value:
                mismatches.append(key)
        for key in self.base_checks:
            if key not in checks and key not in self.gone_regs:
                mismatches.append(key + " (not in the ECO)")
        self.idle_mismatches = sorted(mismatches)
        return not mismatches

    # Patched base: values, inputs of each cell and checkpoint, signature table

    def usable(self, net, value):
        base = self.base
        return (value is not None and value != 0 and value != self.mask and net not in base.clock_nets
                and base.driver[net] is not None and net not in self.scan_nets)

    def find_scan_nets(self):
        """Nets that only feed scan inputs, such as the hold buffers of a chain."""
        base = self.base
        scan = set()
        for net, loads in enumerate(base.loads):
            if not loads:
                continue
            for cell, pin in loads:
                if cell == "port":
                    break
                master = base.netlist.cells[cell][0]
                if master.kind != "flop" or pin == "D" or pin in master.clock_pins:
                    break
            else:
                scan.add(net)
        # and the buffers that drive only such nets
        changed = True
        while changed:
            changed = False
            for net, loads in enumerate(base.loads):
                if net in scan or not loads:
                    continue
                if all(cell != "port" and base.netlist.cells[cell][0].buffer
                       and base.netlist.cells[cell][1].get(base.netlist.cells[cell][0].outputs[0]) in scan
                       for cell, _ in loads):
                    scan.add(net)
                    changed = True
        return scan

    def source_rank(self, net):
        """Preference among equal nets: a logic or register output before a
        buffer's, a buffer's before a port, then the lower name."""
        base = self.base
        driver = base.driver[net]
        kind = 2
        if driver[0] != "port":
            kind = 1 if base.netlist.cells[driver[0]][0].buffer else 0
        return (kind, base.net_names[net])

    def prepare(self):
        base = self.base
        self.log("nets that only feed scan inputs: %d" % len(self.scan_nets))
        self.patched = list(self.base_values)
        self.table = {}
        for net, value in enumerate(self.base_values):
            if self.usable(net, value):
                self.table.setdefault(value, []).append(net)
        for value in self.table:
            self.table[value].sort(key=self.source_rank)
        self.original = {value: list(nets) for value, nets in self.table.items()}
        self.inputs = {}
        self.output_steps = {}
        for step in base.steps:
            self.inputs.setdefault(step[0], list(step[2]))
            self.output_steps.setdefault(step[0], []).append(step)
        self.check_inputs = {key: list(inputs) for key, (_, inputs, _) in base.checkpoints.items()}
        self.check_users = {}
        for key, inputs in self.check_inputs.items():
            for net in set(inputs):
                self.check_users.setdefault(net, []).append(key)
        self.cell_users = {}
        for name, inputs in self.inputs.items():
            for net in set(inputs):
                self.cell_users.setdefault(net, []).append(name)
        self.loads = {}
        self.current_checks = dict(self.base_checks)
        self.targets = {k: self.eco_checks[k] for k in self.common}
        self.total = sum(bin(self.current_checks[k] ^ self.targets[k]).count("1") for k in self.common)
        self.new_ids = {}
        self.read_by_new = set()
        self.new_readers = {}

    def distance(self):
        return self.total

    def current_loads(self, net):
        if net not in self.loads:
            self.loads[net] = list(self.base.loads[net])
        return self.loads[net]

    # Moves of base loads onto copies of ECO nets, kept where they bring the
    # checkpoints closer to the ECO

    def search_moves(self):
        base, eco = self.base, self.eco
        full, idle = self.eco_values, self.eco_idle
        dependent = [n for n in range(len(full)) if full[n] is not None and full[n] != idle[n]]
        self.dependent = set(dependent)
        rank = {}
        for position, (name, _, _, output) in enumerate(eco.steps):
            rank[output] = position
        candidates = []
        for net in dependent:
            value = idle[net]
            if value in (0, self.mask):
                continue
            if value in self.original or (value ^ self.mask) in self.original:
                candidates.append(net)
        candidates.sort(key=lambda n: (rank.get(n, -1), eco.net_names[n]))
        self.eco_by_value = {}
        for net in dependent:
            if eco.driver[net] is not None and eco.driver[net][0] != "port":
                self.eco_by_value.setdefault(full[net], []).append(net)
        for value in self.eco_by_value:
            self.eco_by_value[value].sort(key=lambda n: (rank.get(n, -1), eco.net_names[n]))
        self.candidates = candidates
        start = self.distance()
        self.log("dependent ECO nets %d, with a base counterpart %d; checkpoints that differ %d, distance %d" % (
            len(dependent), len(candidates), sum(1 for k in self.common if self.current_checks[k] != self.targets[k]), start))
        self.best_first(candidates)
        trials = 0
        sweep = 0
        limits = [limit for limit in (4, 16) if limit < self.options.max_copy] + [self.options.max_copy]
        # Moves that break no checkpoint bit come first, at every copy size
        stages = [(limit, True) for limit in limits] + [(limits[-1], False)]
        for self.copy_limit, clean in stages:
            for _ in range(self.options.sweeps):
                sweep += 1
                accepted = 0
                for net in candidates:
                    for polarity in (0, 1):
                        key = idle[net] ^ (self.mask if polarity else 0)
                        target = full[net] ^ (self.mask if polarity else 0)
                        for base_net in self.original.get(key, ()):
                            if self.patched[base_net] == target:
                                continue
                            pins = [load for load in self.current_loads(base_net) if self.movable(*load)]
                            # The whole net first, then its loads one at a time
                            groups = ([pins] if len(pins) > 1 else []) + [[load] for load in pins]
                            for group in groups:
                                if any(load not in self.current_loads(base_net) for load in group):
                                    continue
                                trials += 1
                                gain, broken, changed, checks = self.trial(group, target)
                                if gain <= 0 or (clean and broken):
                                    continue
                                if any(n in self.read_by_new for n in changed):
                                    self.rejected["read"] = self.rejected.get("read", 0) + 1
                                    continue
                                if self.accept(net, polarity, base_net, group, changed, checks):
                                    self.total -= gain
                                    accepted += 1
                                    if len(group) > 1:
                                        break
                    if self.distance() == 0:
                        break
                self.log("sweep %d, copies up to %d cells%s: %d moves kept, %d trials, distance %d, rejected %s" % (
                    sweep, self.copy_limit, ", clean" if clean else "", accepted, trials, self.distance(), self.rejected))
                if not accepted or self.distance() == 0:
                    break
            if self.distance() == 0:
                break
        self.log("moves: %d pins, %d new cells, distance %d -> %d" % (len(self.moves), len(self.new_cells), start, self.distance()))

    def best_first(self, candidates):
        """Moves taken in order of checkpoint bits gained per copied cell. A
        score only falls as moves are taken, so the best entry is scored again
        and taken once it still leads (lazy greedy)."""
        full, idle = self.eco_values, self.eco_idle
        self.copy_limit = self.options.max_copy
        entries = []
        for net in candidates:
            for polarity in (0, 1):
                key = idle[net] ^ (self.mask if polarity else 0)
                for base_net in self.original.get(key, ()):
                    pins = [load for load in self.current_loads(base_net) if self.movable(*load)]
                    if len(pins) > 1:
                        entries.append((net, polarity, base_net, tuple(pins)))
                    entries.extend((net, polarity, base_net, (load,)) for load in pins)
        version = 0
        heap = [(-float("inf"), -1, index) for index in range(len(entries))]
        heapq.heapify(heap)
        taken = 0
        evaluations = 0
        while heap:
            _, scored, index = heapq.heappop(heap)
            net, polarity, base_net, pins = entries[index]
            loads = self.current_loads(base_net)
            if any(load not in loads for load in pins):
                continue
            target = full[net] ^ (self.mask if polarity else 0)
            if scored == version:
                gain, broken, changed, checks = self.evaluated[index]
                if any(n in self.read_by_new for n in changed):
                    continue
                if self.accept(net, polarity, base_net, list(pins), changed, checks):
                    self.total -= gain
                    taken += 1
                    version += 1
                continue
            evaluations += 1
            gain, broken, changed, checks = self.trial(list(pins), target)
            if gain <= 0:
                continue
            journal = self.begin()
            self.net_for(net, polarity)
            cost = len(self.new_cells) - journal[0]
            self.rollback(journal)
            if cost > self.copy_limit:
                continue
            self.evaluated[index] = (gain, broken, changed, checks)
            heapq.heappush(heap, (-gain / (1.0 + cost), version, index))
        self.log("best first: %d moves, %d new cells, %d evaluations, distance %d" % (
            taken, len(self.new_cells), evaluations, self.distance()))

    def movable(self, cell, pin):
        if cell == "port" or cell in self.base.clock_cells:
            return False
        master, _ = self.base.netlist.cells[cell]
        if master.kind == "flop":
            return pin == "D"
        if master.kind == "macro":
            return self.base.netlist.pin_direction(master, pin) == "input" and pin.split("[")[0] not in master.clock_pins
        if master.kind == "gate":
            return pin in master.enable_pins and pin != "SE"
        return master.kind == "comb"

    def slot(self, cell, pin):
        """Where a load pin's net is read: a logic cell's input list or a checkpoint's."""
        master = self.base.netlist.cells[cell][0]
        if master.kind == "comb":
            return ("cell", cell, master.inputs.index(pin))
        key = self.checkpoint_of(cell, pin)
        return ("check", key, self.checkpoint_pins(cell, key).index(pin))

    def checkpoint_of(self, cell, pin):
        master = self.base.netlist.cells[cell][0]
        if master.kind == "flop":
            return "reg:" + cell
        if master.kind == "macro":
            return "macro:%s/%s" % (cell, pin)
        return "gate:" + cell

    def checkpoint_pins(self, cell, key):
        master, connections = self.base.netlist.cells[cell]
        if master.kind == "flop":
            return [p for p in master.inputs if p not in master.clock_pins]
        if master.kind == "macro":
            return [key.split("/", 1)[1]]
        return [p for p in master.enable_pins if p in connections]

    def trial(self, pins, value):
        """Gain in matched checkpoint bits, and bits newly broken, when the
        load pins read 'value'."""
        base = self.base
        values = self.patched
        slots = set()
        queue = []
        checks = set()
        for cell, pin in pins:
            kind, owner, position = self.slot(cell, pin)
            slots.add((owner, position))
            if kind == "cell":
                heapq.heappush(queue, (base.rank[owner], owner))
            else:
                checks.add(owner)
        changed = {}
        seen = set()
        while queue:
            _, name = heapq.heappop(queue)
            if name in seen:
                continue
            seen.add(name)
            arguments = []
            for index, net in enumerate(self.inputs[name]):
                if (name, index) in slots:
                    arguments.append(value)
                else:
                    arguments.append(changed.get(net, values[net]))
            for step in self.output_steps[name]:
                output = step[3]
                result = step[1](self.mask, *arguments)
                if result != changed.get(output, values[output]):
                    changed[output] = result
                    for user in self.cell_users.get(output, ()):
                        heapq.heappush(queue, (base.rank[user], user))
                    checks.update(self.check_users.get(output, ()))
        gain = 0
        broken = 0
        new_checks = {}
        for key in checks:
            function, _, positive = base.checkpoints[key]
            arguments = []
            for index, net in enumerate(self.check_inputs[key]):
                if (key, index) in slots:
                    arguments.append(value)
                else:
                    arguments.append(changed.get(net, values[net]))
            result = function(self.mask, *arguments)
            result = result if positive else result ^ self.mask
            new_checks[key] = result
            if key in self.targets:
                target = self.targets[key]
                before = self.current_checks[key] ^ target
                after = result ^ target
                gain += bin(before).count("1") - bin(after).count("1")
                broken += bin(after & ~before).count("1")
        return gain, broken, changed, new_checks

    def accept(self, net, polarity, base_net, pins, changed, checks):
        """Copies the ECO net and moves the pins, unless the copy grows too
        large or would read logic that a moved pin drives."""
        journal = self.begin()
        name = self.net_for(net, polarity)
        added = len(self.new_cells) - journal[0]
        if added > self.copy_limit:
            self.rollback(journal)
            self.rejected["copy"] = self.rejected.get("copy", 0) + 1
            return False
        sources = self.sources_of(name)
        if sources and any(self.reaches(cell, sources) for cell, _ in pins):
            self.rollback(journal)
            self.rejected["loop"] = self.rejected.get("loop", 0) + 1
            return False
        self.commit_move(base_net, pins, name, changed, checks)
        for cell, pin in pins:
            self.moves[(cell, pin)] = (base_net, name)
        if self.options.verbose:
            self.log("  move %d pins of %s to %s (ECO %s%s), %d cells copied, %d checkpoints" % (
                len(pins), self.base.net_names[base_net], name, "~" if polarity else "", self.eco.net_names[net],
                added, len(checks)))
        return True

    def reaches(self, cell, targets):
        """True when a net in 'targets' lies in the logic fed by 'cell'."""
        base = self.base
        master = base.netlist.cells[cell][0]
        if master.kind != "comb":
            return False
        stack = [cell]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if name in self.new_outputs:
                outputs = self.new_outputs[name]
            else:
                outputs = [step[3] for step in self.output_steps.get(name, ())]
            for output in outputs:
                if output in targets:
                    return True
                stack.extend(self.cell_users.get(output, ()))
                stack.extend(self.new_readers.get(output, ()))
        return False

    def commit_move(self, base_net, pins, name, changed, checks):
        values = self.patched
        new_id = self.new_ids[name] if name in self.new_ids else self.base.netlist.net_ids[name]
        for net, value in changed.items():
            old = values[net]
            if self.usable(net, old) and old in self.table and net in self.table[old]:
                self.table[old].remove(net)
            values[net] = value
            if self.usable(net, value):
                self.table.setdefault(value, []).append(net)
        self.current_checks.update(checks)
        for cell, pin in pins:
            kind, owner, position = self.slot(cell, pin)
            if kind == "cell":
                self.inputs[owner][position] = new_id
                self.cell_users.setdefault(new_id, []).append(owner)
            else:
                self.check_inputs[owner][position] = new_id
                self.check_users.setdefault(new_id, []).append(owner)
            self.current_loads(base_net).remove((cell, pin))

    # Copies of ECO logic into the base

    def begin(self):
        return (len(self.new_cells), len(self.new_nets), len(self.new_flops), len(self.pending_flops), list(self.copied))

    def rollback(self, journal):
        cells, nets, flops, pending, copied = journal
        for record in self.new_cells[cells:]:
            self.forget_cell(record)
        del self.new_cells[cells:]
        for name in self.new_nets[nets:]:
            self.new_ids.pop(name, None)
        del self.new_nets[nets:]
        del self.new_flops[flops:]
        del self.pending_flops[pending:]
        keep = set(copied)
        for net in [n for n in self.copied if n not in keep]:
            del self.copied[net]
        for value in [v for v, name in self.copy_values.items() if name.startswith(self.options.prefix) and name not in self.new_ids]:
            del self.copy_values[value]

    def forget_cell(self, record):
        name = record["name"]
        for net_name in record["connections"].values():
            net = self.id_of(net_name)
            readers = self.new_readers.get(net)
            if readers and name in readers:
                readers.remove(name)
        self.new_outputs.pop(name, None)

    def id_of(self, name):
        if name in self.new_ids:
            return self.new_ids[name]
        return self.base.netlist.net_ids[name]

    def new_net(self, value):
        name = "%sn%d" % (self.options.prefix, len(self.new_nets) + 1)
        self.new_nets.append(name)
        self.new_ids[name] = len(self.patched)
        self.patched.append(value)
        return name

    def sources(self, value):
        """A net that carries 'value' already: a copy, else a base net."""
        name = self.copy_values.get(value)
        if name is not None and name in self.new_ids:
            return name
        nets = self.table.get(value)
        if nets:
            return self.base.net_names[min(nets, key=self.source_rank)]
        return None

    def net_for(self, net, polarity):
        """A copy of the ECO net, or of its complement. The ECO netlist often
        has the complement as a net of its own, which saves the inverter."""
        if not polarity:
            return self.copy(net)
        value = self.eco_values[net] ^ self.mask
        found = self.sources(value)
        if found is not None:
            return found
        for other in self.eco_by_value.get(value, ()):
            journal = self.begin()
            name = self.copy(other)
            if len(self.new_cells) - journal[0] <= 1:
                return name
            self.rollback(journal)
        return self.add_inverter(None, self.copy(net), value)

    def copy(self, net):
        """Base or new net name that carries the ECO net's value."""
        eco = self.eco
        if net in self.copied and (self.copied[net] in self.new_ids or self.copied[net] in self.base.netlist.net_ids):
            return self.copied[net]
        value = self.eco_values[net]
        driver = eco.driver[net]
        if driver is None:
            raise PatchError("ECO net %s has no driver" % eco.net_names[net])
        if driver[0] == "port":
            if driver[1] not in self.base.netlist.net_ids:
                raise PatchError("ECO input %s is not a base port" % driver[1])
            return driver[1]
        master, connections = eco.netlist.cells[driver[0]]
        if master.kind == "flop" and "reg:" + driver[0] in self.new_regs:
            return self.copy_flop_output(driver[0], net)
        if value not in (0, self.mask):
            found = self.sources(value)
            if found is not None:
                return found
            inverse = self.sources(value ^ self.mask)
            if inverse is not None and (master.kind != "comb" or not self.cheap(driver[0])):
                return self.add_inverter(net, inverse, value)
        if master.kind != "comb":
            raise PatchError("ECO net %s (%s of %s) has no base counterpart" % (eco.net_names[net], driver[1], driver[0]))
        return self.copy_cell(driver[0])[net]

    def cheap(self, cell):
        """A cell whose inputs all exist already costs one cell, as an inverter does."""
        master, connections = self.eco.netlist.cells[cell]
        for pin in master.inputs:
            net = connections[pin]
            if net in self.copied:
                continue
            value = self.eco_values[net]
            if value in (0, self.mask) or self.sources(value) is None:
                return False
        return True

    def add_cell(self, master, eco_instance, connections):
        name = "%sg%d" % (self.options.prefix, len(self.new_cells) + 1)
        record = {"name": name, "master": master, "eco_instance": eco_instance, "connections": connections}
        self.new_cells.append(record)
        return record

    def register_cell(self, record, inputs, outputs):
        for pin in inputs:
            net = self.id_of(record["connections"][pin])
            self.new_readers.setdefault(net, []).append(record["name"])
            if record["connections"][pin] not in self.new_ids:
                self.read_by_new.add(net)
        self.new_outputs[record["name"]] = [self.id_of(record["connections"][p]) for p in outputs]

    def add_inverter(self, net, source, value):
        output = self.new_net(value)
        record = self.add_cell(self.options.inverter, None, {"A": source, "Y": output})
        self.register_cell(record, ["A"], ["Y"])
        if net is not None:
            self.copied[net] = output
        self.copy_values.setdefault(value, output)
        return output

    def copy_cell(self, cell):
        eco = self.eco
        master, connections = eco.netlist.cells[cell]
        record = self.add_cell(master.name, cell, {})
        outputs = {}
        for pin in master.outputs:
            if pin in connections:
                value = self.eco_values[connections[pin]]
                name = self.new_net(value)
                self.copied[connections[pin]] = name
                record["connections"][pin] = name
                outputs[connections[pin]] = name
        for pin in master.inputs:
            record["connections"][pin] = self.copy(connections[pin])
        # Known by value only once the inputs are there, or a buffer would read itself
        for net, name in outputs.items():
            self.copy_values.setdefault(self.eco_values[net], name)
        self.register_cell(record, master.inputs, [p for p in master.outputs if p in connections])
        return outputs

    def copy_flop_output(self, cell, net):
        master, connections = self.eco.netlist.cells[cell]
        record = {"name": cell, "master": master.name, "scan_master": self.options.scan_master,
                  "connections": {}, "clock": self.clock_of(cell),
                  "inactive_value": self.inactive["reg:" + cell], "eco_cell": cell}
        self.new_flops.append(record)
        for pin in master.outputs:
            if pin in connections:
                value = self.eco_values[connections[pin]]
                name = self.new_net(value)
                self.copied[connections[pin]] = name
                self.copy_values.setdefault(value, name)
                record["connections"][pin] = name
        self.pending_flops.append(cell)
        return self.copied[net]

    def sources_of(self, name):
        """Base nets in the cone of a new net."""
        found = set()
        stack = [name]
        seen = set()
        by_output = self.cells_by_output()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.new_ids:
                found.add(self.base.netlist.net_ids[current])
                continue
            record = by_output.get(current)
            if record is None:
                continue
            for pin, net in record["connections"].items():
                if net != current and net not in record.get("outputs", ()):
                    stack.append(net)
        return found

    def cells_by_output(self):
        result = {}
        for record in self.new_cells:
            master = self.library.master(record["master"])
            for pin in master.outputs:
                if pin in record["connections"]:
                    result[record["connections"][pin]] = {"connections": {p: n for p, n in record["connections"].items()
                                                                          if p in master.inputs}}
        return result

    def clock_of(self, cell):
        eco = self.eco
        master, connections = eco.netlist.cells[cell]
        pins = sorted(master.clock_pins)
        if len(pins) != 1 or pins[0] not in connections:
            raise PatchError("new register %s: clock pin not found" % cell)
        net = connections[pins[0]]
        gate = None
        for _ in range(32):
            driver = eco.driver[net]
            if driver is None:
                raise PatchError("new register %s: clock net undriven" % cell)
            if driver[0] == "port":
                return {"eco_net": eco.net_names[connections[pins[0]]], "root": driver[1], "gate": gate}
            driver_master, driver_connections = eco.netlist.cells[driver[0]]
            if driver_master.kind == "gate":
                gate = gate or driver[0]
                clock_pin = sorted(p for p in driver_master.clock_pins if p in driver_connections)[0]
                net = driver_connections[clock_pin]
            elif driver_master.buffer or driver_master.inverter:
                net = driver_connections[driver_master.inputs[0]]
            else:
                raise PatchError("new register %s: clock through %s" % (cell, driver[0]))
        raise PatchError("new register %s: clock too deep" % cell)

    def fix_checkpoints(self):
        """Checkpoints that the moves left different take a copy of their
        ECO cone at the pin itself."""
        remaining = [k for k in self.common if self.current_checks[k] != self.targets[k]]
        if not remaining:
            return
        self.log("checkpoints left different after the moves: %d" % len(remaining))
        groups = {}
        for key in remaining:
            group = re.sub(r"\\\[\d+\\\]|\[\d+\]", "[*]", key)
            groups[group] = groups.get(group, 0) + 1
        for group, count in sorted(groups.items()):
            self.log("  %4d %s" % (count, group))
        eco = self.eco
        base = self.base
        for key in remaining:
            kind, name = key.split(":", 1)
            if kind == "port":
                base_net = base.netlist.net_ids[name]
                driver = base.driver[base_net]
                master = base.netlist.cells[driver[0]][0] if driver[0] != "port" else None
                if master is None or not (master.buffer or master.inverter):
                    raise PatchError("output %s differs and is not driven by a port buffer" % name)
                pin = master.inputs[0]
                eco_net = eco.netlist.net_ids[name]
                new = self.net_for(eco_net, 1 if master.inverter else 0)
                self.fallback[(driver[0], pin)] = new
                continue
            if kind == "macro":
                cell, pin = name.split("/", 1)
                pins = [pin]
            elif kind == "reg":
                cell = name
                pins = ["D"]
            else:
                cell = name
                pins = [p for p in self.checkpoint_pins(cell, key) if p in eco.netlist.cells[cell][1]]
            eco_connections = eco.netlist.cells[cell][1]
            for pin in pins:
                if pin not in eco_connections:
                    raise PatchError("checkpoint %s: pin %s missing in the ECO netlist" % (key, pin))
                eco_net = eco_connections[pin]
                _, owner, position = self.slot(cell, pin)
                if self.eco_values[eco_net] == self.patched[self.check_inputs[owner][position]]:
                    continue
                self.fallback[(cell, pin)] = self.copy(eco_net)
        self.log("fallback moves at checkpoints: %d" % len(self.fallback))

    def build_new_flops(self):
        for key in self.new_regs:
            cell = key[4:]
            if not any(f["eco_cell"] == cell for f in self.new_flops):
                master, connections = self.eco.netlist.cells[cell]
                outputs = [connections[p] for p in master.outputs if p in connections]
                if not outputs:
                    raise PatchError("new register %s has no output" % cell)
                self.copy_flop_output(cell, outputs[0])
        done = set()
        while self.pending_flops:
            cell = self.pending_flops.pop(0)
            if cell in done:
                continue
            done.add(cell)
            master, connections = self.eco.netlist.cells[cell]
            record = [f for f in self.new_flops if f["eco_cell"] == cell][0]
            for pin in master.inputs:
                if pin not in master.clock_pins:
                    record["connections"][pin] = self.copy(connections[pin])

    # Dead cells after the moves

    def final_moves(self):
        """Load pin -> (base net it leaves, new net name)."""
        moves = dict(self.moves)
        for (cell, pin), name in self.fallback.items():
            original = self.base.netlist.cells[cell][1][pin]
            moves[(cell, pin)] = (original, name)
        return moves

    def sweep_dead_cells(self):
        base = self.base
        moves = self.final_moves()
        self.final = moves
        loads = {}
        for (cell, pin), (base_net, _) in moves.items():
            loads.setdefault(base_net, list(base.loads[base_net]))
            loads[base_net].remove((cell, pin))
        read = set()
        for record in self.new_cells + self.new_flops:
            read.update(record["connections"].values())
        read.update(name for _, name in moves.values())
        removed = []
        removed_set = set()

        def has_loads(net):
            return bool(loads.get(net, base.loads[net])) or base.net_names[net] in read

        stack = sorted((net for net in loads if not has_loads(net)), reverse=True)
        while stack:
            net = stack.pop()
            driver = base.driver[net]
            if driver is None or driver[0] == "port" or driver[0] in removed_set:
                continue
            cell = driver[0]
            master, connections = base.netlist.cells[cell]
            if master.kind != "comb" or cell in base.clock_cells:
                continue
            outputs = [connections[p] for p in master.outputs if p in connections]
            if any(has_loads(o) for o in outputs):
                continue
            removed.append(cell)
            removed_set.add(cell)
            for pin in master.inputs:
                source = connections[pin]
                current = loads.setdefault(source, list(base.loads[source]))
                if (cell, pin) in current:
                    current.remove((cell, pin))
                if not has_loads(source):
                    stack.append(source)
        self.removed = sorted(removed)
        dead_nets = set()
        for cell in removed:
            master, connections = base.netlist.cells[cell]
            for pin in master.outputs:
                if pin in connections:
                    dead_nets.add(connections[pin])
        ports = set(base.netlist.inputs) | set(base.netlist.outputs)
        self.dead_nets = sorted(base.net_names[n] for n in dead_nets if base.net_names[n] not in ports)
        self.log("dead cells: %d" % len(self.removed))

    # Description

    def description(self, inputs):
        base = self.base
        rewire = {}
        for (cell, pin), (base_net, name) in sorted(self.final.items()):
            rewire.setdefault((base.net_names[base_net], name), []).append({"inst": cell, "pin": pin})
        moves = [{"base_net": net, "new_net": new, "loads": sorted(loads, key=lambda l: (l["inst"], l["pin"]))}
                 for (net, new), loads in sorted(rewire.items())]
        used = set()
        for record in self.new_cells + self.new_flops:
            used.update(record["connections"].values())
        for move in moves:
            used.add(move["new_net"])
        flops = []
        for record in sorted(self.new_flops, key=lambda f: f["name"]):
            flops.append({key: record[key] for key in ("name", "master", "scan_master", "connections", "clock", "inactive_value")})
        return {
            "format": "yelm-eco-patch 1",
            "inputs": inputs,
            "new_nets": self.new_nets,
            "new_cells": self.new_cells,
            "new_flops": flops,
            "rewire": moves,
            "remove_cells": [{"name": c, "master": base.netlist.cells[c][0].name} for c in self.removed],
            "remove_nets": self.dead_nets,
            "summary": {
                "gates": len(self.new_cells),
                "flops": len(flops),
                "rewired_nets": len(moves),
                "moved_pins": sum(len(m["loads"]) for m in moves),
                "removed_cells": len(self.removed),
                "candidate_nets": len(self.candidates),
                "fallback_pins": len(self.fallback),
            },
        }


# Check of a patch description against both netlists

class PatchedNetlist:
    """The base netlist with a patch description applied, in the form the
    model reads."""

    def __init__(self, base_netlist, patch, library, prefix):
        self.path = base_netlist.path + " + patch"
        self.library = library
        self.net_names = list(base_netlist.net_names)
        self.net_ids = dict(base_netlist.net_ids)
        self.inputs = list(base_netlist.inputs)
        self.outputs = list(base_netlist.outputs)
        self.top = base_netlist.top
        cells = {name: (master, dict(connections)) for name, (master, connections) in base_netlist.cells.items()}
        order = list(base_netlist.order)
        problems = []

        def existing(net, where):
            if net not in self.net_ids:
                problems.append("%s: net %s does not exist" % (where, net))
                return None
            return self.net_ids[net]

        for name in patch["new_nets"]:
            if not name.startswith(prefix):
                problems.append("new net %s lacks the prefix %s" % (name, prefix))
            if name in self.net_ids:
                problems.append("new net %s exists already" % name)
                continue
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        for record in patch["new_cells"] + patch["new_flops"]:
            name = record["name"]
            if name in cells:
                problems.append("new cell %s exists already" % name)
                continue
            try:
                master = library.master(record["master"])
            except PatchError as error:
                problems.append(str(error))
                continue
            connections = {}
            for pin, net in record["connections"].items():
                if pin not in master.directions:
                    problems.append("%s: %s has no pin %s" % (name, master.name, pin))
                    continue
                net_id = existing(net, name)
                if net_id is not None:
                    connections[pin] = net_id
            if record in patch["new_flops"]:
                for pin in master.clock_pins:
                    root = record["clock"]["root"]
                    gate = record["clock"]["gate"]
                    if gate:
                        gate_cell = cells.get(gate)
                        if gate_cell is None:
                            problems.append("%s: clock gate %s is not in the base" % (name, gate))
                            continue
                        output = [p for p in gate_cell[0].outputs if p in gate_cell[1]]
                        connections[pin] = gate_cell[1][output[0]]
                    else:
                        net_id = existing(root, name)
                        if net_id is not None:
                            connections[pin] = net_id
            else:
                for pin in master.inputs + master.outputs:
                    if pin not in connections:
                        problems.append("%s: pin %s is not connected" % (name, pin))
            cells[name] = (master, connections)
            order.append(name)
        for move in patch["rewire"]:
            old = existing(move["base_net"], "rewire")
            new = existing(move["new_net"], "rewire")
            if old is None or new is None:
                continue
            for load in move["loads"]:
                if "port" in load:
                    problems.append("rewire of output port %s is not supported by the check" % load["port"])
                    continue
                cell = cells.get(load["inst"])
                if cell is None:
                    problems.append("rewire: no instance %s" % load["inst"])
                    continue
                if cell[1].get(load["pin"]) != old:
                    problems.append("rewire: %s/%s is not on %s" % (load["inst"], load["pin"], move["base_net"]))
                    continue
                cell[1][load["pin"]] = new
        for record in patch["remove_cells"]:
            name = record["name"]
            if name not in cells:
                problems.append("remove: no instance %s" % name)
                continue
            cells.pop(name)
            order.remove(name)
        if problems:
            raise PatchError("the patch does not apply: " + "; ".join(problems[:10]))
        # Removed cells must leave no load behind
        readers = {}
        for name, (master, connections) in cells.items():
            for pin, net in connections.items():
                if base_direction(master, pin) == "input":
                    readers.setdefault(net, []).append(name)
        for record in patch["remove_cells"]:
            master, connections = base_netlist.cells[record["name"]]
            for pin in master.outputs:
                net = connections.get(pin)
                if net is not None and (readers.get(net) or self.net_names[net] in self.outputs):
                    problems.append("removed %s still drives %s" % (record["name"], (readers.get(net) or ["a port"])[0]))
        for name in patch["remove_nets"]:
            net = self.net_ids.get(name)
            if net is None:
                problems.append("remove: no net %s" % name)
            elif readers.get(net):
                problems.append("removed net %s still has loads" % name)
        if problems:
            raise PatchError("the patch does not apply: " + "; ".join(problems[:10]))
        self.cells = cells
        self.order = order
        self.vectors = {}

    def pin_direction(self, master, pin):
        return base_direction(master, pin)


def base_direction(master, pin):
    if pin in master.directions:
        return master.directions[pin]
    return master.directions[pin.split("[")[0]]


def self_check(base_netlist, eco_model, patch, library, options, seed, width):
    """Patched base against the ECO netlist at every register, SRAM input,
    clock gate enable and output port, on fresh patterns."""
    patched = PatchedNetlist(base_netlist, patch, library, options.prefix)
    model = Model(patched, options.clocks, eco_model.held, "patched base")
    variables = Variables(seed, width)
    patched_values = model.simulate(variables, width)
    eco_values = eco_model.simulate(variables, width)
    patched_checks = model.checkpoint_values(patched_values, width)
    eco_checks = eco_model.checkpoint_values(eco_values, width)
    mismatches = []
    for key in sorted(set(eco_checks) | set(patched_checks)):
        if key not in patched_checks:
            if key.startswith("reg:") or key.startswith("port:") or key.startswith("macro:") or key.startswith("gate:"):
                mismatches.append(key + " missing in the patched base")
            continue
        if key not in eco_checks:
            if key[4:] in options.removed_regs:
                continue
            mismatches.append(key + " missing in the ECO netlist")
            continue
        if patched_checks[key] != eco_checks[key]:
            mismatches.append(key)
    return len(eco_checks), mismatches


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        digest.update(handle.read())
    return digest.hexdigest()


def check_def_names(path, patch):
    """Every base instance and net that the patch names must be in the DEF."""
    components = set()
    nets = set()
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else None
            elif stripped.startswith("END "):
                section = None
            elif section and stripped.startswith("- "):
                name = stripped.split()[1]
                (components if section == "components" else nets).add(name)
    missing = []
    new_nets = set(patch["new_nets"])
    for record in patch["new_cells"]:
        for net in record["connections"].values():
            if net not in new_nets and net not in nets:
                missing.append("net " + net)
    for move in patch["rewire"]:
        if move["base_net"] not in nets:
            missing.append("net " + move["base_net"])
        for load in move["loads"]:
            if "inst" in load and load["inst"] not in components:
                missing.append("instance " + load["inst"])
    for record in patch["remove_cells"]:
        if record["name"] not in components:
            missing.append("instance " + record["name"])
    for record in patch["new_cells"] + patch["new_flops"]:
        if record["name"] in components:
            missing.append("new instance %s exists in the DEF" % record["name"])
    return sorted(set(missing))


def report_text(patch, timing, check, extra):
    summary = patch["summary"]
    lines = [
        "ECO patch of %s" % patch["inputs"]["base_netlist"],
        "ECO netlist %s" % patch["inputs"]["eco_netlist"],
        "",
        "new gates          %5d" % summary["gates"],
        "new flops          %5d" % summary["flops"],
        "rewired nets       %5d" % summary["rewired_nets"],
        "moved load pins    %5d" % summary["moved_pins"],
        "removed cells      %5d" % summary["removed_cells"],
        "removed nets       %5d" % len(patch["remove_nets"]),
        "added instances    %5d  (gates and flops)" % (summary["gates"] + summary["flops"]),
        "",
        "candidate nets     %5d  (ECO nets changed by the new registers that have a base counterpart)" % summary["candidate_nets"],
        "fallback pins      %5d  (checkpoints fed from a copy of their ECO cone)" % summary["fallback_pins"],
        "",
    ]
    lines.extend(extra)
    lines.append("self-check: %d checkpoints, %d patterns, seed %d, %d differ" % (
        check["checkpoints"], check["patterns"], check["seed"], check["mismatches"]))
    lines.append("run time %.1f s" % timing)
    lines.append("")
    lines.append("New flops")
    for flop in patch["new_flops"]:
        lines.append("  %-48s %s  clock %s%s" % (flop["name"], flop["master"], flop["clock"]["root"],
                                                   (" via " + flop["clock"]["gate"]) if flop["clock"]["gate"] else ""))
    lines.append("Rewired nets")
    for move in patch["rewire"]:
        lines.append("  %-40s -> %-10s %d pins" % (move["base_net"], move["new_net"], len(move["loads"])))
    lines.append("Removed cells")
    for record in patch["remove_cells"]:
        lines.append("  %s %s" % (record["name"], record["master"]))
    return "\n".join(lines) + "\n"


PLANTED = ("unmoved-load", "wrong-master", "swapped-flops", "missing-flop")


def plant(patch, fault):
    """A patch made wrong on purpose, for the check's own test."""
    patch = json.loads(json.dumps(patch))
    if fault == "unmoved-load":
        kept = [m for m in patch["rewire"] if m["base_net"] not in patch["remove_nets"]]
        if not kept:
            raise PatchError("planted fault unmoved-load: no rewired net keeps its driver")
        kept[0]["loads"].pop()
        if not kept[0]["loads"]:
            patch["rewire"].remove(kept[0])
    elif fault == "wrong-master":
        for cell in patch["new_cells"]:
            match = re.match(r"(AND|OR)(\d+x\d+_.*)$", cell["master"])
            if match:
                cell["master"] = {"AND": "OR", "OR": "AND"}[match.group(1)] + match.group(2)
                return patch
        raise PatchError("planted fault wrong-master: no AND or OR gate to swap")
    elif fault == "swapped-flops":
        if len(patch["new_flops"]) < 2:
            raise PatchError("planted fault swapped-flops: fewer than two new flops")
        first, second = patch["new_flops"][0], patch["new_flops"][1]
        first["name"], second["name"] = second["name"], first["name"]
    elif fault == "missing-flop":
        patch["new_flops"].pop()
    return patch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed base netlist (Verilog)")
    parser.add_argument("--eco", required=True, help="synthesized ECO netlist (Verilog)")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files")
    parser.add_argument("--def", dest="def_file", help="base DEF, to check the names of the patch")
    parser.add_argument("--out", help="patch description to write (JSON)")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--check", help="only check this patch description")
    parser.add_argument("--plant", choices=PLANTED, help="check the patch with this fault planted into it")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_dma"])
    parser.add_argument("--hold", nargs="+", default=["scan_en=0"], help="inputs held constant")
    parser.add_argument("--exclude-ports", nargs="+", default=["scan_out"], help="outputs that are not compared")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--check-patterns", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--attempts", type=int, default=3, help="searches, each on twice the patterns, until the self-check passes")
    parser.add_argument("--check-seed", type=int, default=2)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--sweeps", type=int, default=3)
    parser.add_argument("--max-copy", type=int, default=40, help="most cells copied for one moved pin")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()
    started = time.time()
    held = {}
    for item in options.hold:
        name, _, value = item.partition("=")
        held[name] = int(value or 0)
    Model.excluded_ports = set(options.exclude_ports)

    try:
        library = Library(options.lib)
        base_netlist = Netlist(options.base, library)
        eco_netlist = Netlist(options.eco, library)
        for name in list(base_netlist.net_ids) + list(base_netlist.cells):
            if name.startswith(options.prefix):
                raise PatchError("base name %s already starts with %s" % (name, options.prefix))
        base = Model(base_netlist, options.clocks, held, "base")
        eco = Model(eco_netlist, options.clocks, held, "ECO")
        options.removed_regs = set(r[4:] for r in {k for k, _, _ in base.state_outputs} - {k for k, _, _ in eco.state_outputs})

        if options.check:
            patch = json.load(open(options.check))
            if options.plant:
                patch = plant(patch, options.plant)
            count, mismatches = self_check(base_netlist, eco, patch, library, options, options.check_seed, options.check_patterns)
            if mismatches:
                print("eco_patch: check FAILED, %d of %d checkpoints differ: %s" % (
                    len(mismatches), count, ", ".join(mismatches[:8])))
                return 1
            print("eco_patch: check passed, %d checkpoints equal on %d patterns" % (count, options.check_patterns))
            return 0

        # A patch that the self-check rejects is searched again on twice the
        # patterns, since a rare difference can hide from a short signature
        inputs = {"base_netlist": options.base, "base_md5": md5(options.base),
                  "eco_netlist": options.eco, "eco_md5": md5(options.eco),
                  "base_def": options.def_file}
        first_patterns, first_seed = options.patterns, options.seed
        for attempt in range(options.attempts):
            options.patterns = first_patterns << attempt
            options.seed = first_seed + attempt
            check_seed = options.check_seed + attempt
            patch_search = Patch(base, eco, library, options)
            patch_search.run()
            patch = patch_search.description(inputs)
            count, mismatches = self_check(base_netlist, eco, json.loads(json.dumps(patch)), library, options,
                                           check_seed, options.check_patterns)
            if not mismatches:
                break
            print("eco_patch: search %d on %d patterns (seed %d): self-check found %d differences: %s" % (
                attempt + 1, options.patterns, options.seed, len(mismatches), ", ".join(mismatches[:4])))
        extra = ["new registers      %s" % ", ".join(k[4:] for k in patch_search.new_regs),
                 "base registers not in the ECO: %d" % len(patch_search.gone_regs),
                 "search: %d patterns, seed %d, attempt %d of %d" % (options.patterns, options.seed, attempt + 1,
                                                                     options.attempts), ""]
        if options.def_file:
            missing = check_def_names(options.def_file, patch)
            if missing:
                raise PatchError("names not found in %s: %s" % (options.def_file, ", ".join(missing[:8])))
            extra.append("every base name of the patch is in %s" % options.def_file)
        patch["self_check"] = {"patterns": options.check_patterns, "checkpoints": count,
                               "mismatches": len(mismatches), "seed": check_seed}
        text = report_text(patch, time.time() - started, patch["self_check"], extra)
        if options.report:
            with open(options.report, "w") as handle:
                handle.write(text)
        print(text, end="")
        if mismatches:
            print("eco_patch: self-check FAILED, %d checkpoints differ: %s" % (len(mismatches), ", ".join(mismatches[:8])))
            return 1
        if options.out:
            with open(options.out + ".new", "w") as handle:
                json.dump(patch, handle, indent=1, sort_keys=False)
                handle.write("\n")
            os.replace(options.out + ".new", options.out)
        return 0
    except PatchError as error:
        print("eco_patch: error: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
