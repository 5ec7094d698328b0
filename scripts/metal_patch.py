#!/usr/bin/env python3
"""Metal-only ECO: the ECO revision's patch mapped onto the spare cells of the
base layout, so that no cell is added, removed, resized or moved.

Output (--out), JSON with "format": "yelm-metal-patch 2". Names are as the
database keeps them (brackets escaped, as in the ECO patch).

  inputs      base netlist and DEF, ECO netlist and ECO patch, with md5 sums
  mapping     the mapping taken: name, functions, script, freed cells allowed
  new_nets    nets to create, named metal_n<k>
  gates       one entry for each spare gate, or freed base cell, taken:
                instance  instance name (kept)
                master    its master (kept)
                site      arbiter, stall or bridge; "freed" for a base cell
                          that the ECO revision removed
                kind      nand, nor, inv, aoi, oai, mux or buf (a freed
                          cell: its master)
                function  what it computes in the patch (NAND2, AND2, ...)
                part      what it serves: mask (the forced-cycle mask),
                          masks (nets masked by it), held (nets that keep
                          their value in the forced cycle, and the stall),
                          counter (the guard registers' inputs), cones (the
                          ECO patch's cones where those are mapped as such)
                inputs    {pin: net} after the change; a pin that stays on
                          its tie net keeps that net
                lifted    input pins that leave their tie net (a freed cell:
                          its base net)
                output    {"pin": pin, "net": net}, always a new net
                was       {pin: net} before the change, for each pin changed;
                          "" for a pin that was on no net (a spare's output)
  flops       one entry for each spare flop that takes a register:
              {"instance", "register", "d", "d_was", "qn"}; qn is the
              spare's own output net, kept, which also feeds the next scan
              input, so the chain shifts the register inverted. A register
              copy (--copy) has "register" empty and "copy_of" (the base net,
              "mask", or "!mask" for the mask's complement), "registers" (the
              flop output nets that its value is computed from) and
              "reference": {"gates": [{"function" or "master", "inputs",
              "output"}], "output"}, the gates that compute the value it
              holds from those registers' current outputs (local nets named
              ref_*); its data input computes the same from their next values
  moves       {"from": base net, "to": net, "loads": [{"instance", "pin"}]}
  dead_cells  base cells that the ECO revision removed, left placed and
              driving no live load: {"instance", "master", "output_net",
              "loads_left"}, loads_left 0
  reused_cells  base cells that the ECO revision removed whose output keeps
              live loads here (a net taken whole gives them new inputs), in
              the same form, loads_left the live pins on the output
  kept_cells  cells the ECO revision removed whose output the patch reads
              as it is: {"instance", "master", "output_net"}
  emptied_nets  base nets left without pins (a freed cell's old output)
  ties        one entry for each lifted spare input: {"instance", "pin",
              "tie_net", "tie_cell", "pins_left"}; only the pin leaves the
              tie net, and the tie cell stays, with pins_left pins on it
  usage       {site: {kind: {"used", "available"}}}, flops included
  spills      gates on a spare away from the site nearest the place they
              want: {"instance", "function", "kind", "site", "wanted_site",
              "reason" (short: no free spare of the kind there; cheaper),
              "wanted_um"}
  shortfall   {site: {kind: n}}: gates that found no spare, by the site
              nearest to where they want to be; empty when the patch fits.
              When it is not empty, "unplaced" lists those gates and no
              connection is given
  wire        half-perimeter from the DEF's pin places (um): "new_nets"
              {net: um}, "base_nets" {net: um added by the new loads},
              "total_um"
  loop        delay estimate at each output: "outputs" (arrival, delay
              through the patch from the net it replaces, required time,
              slack), "paths" and "through" (their stages)
  trials      every mapping tried: name, gates by function, gates without
              a spare, shortfall, wire, worst slack estimate
  self_check  {"patterns", "seed", "checkpoints", "mismatches"}

Beyond the mapping of release 1.1: --copy puts the mask (and its
complement) on free spare flops a clock early; --take-all gives a masked
net every load of its base net, so that the nets after it need no mask of
their own; --push-mask moves the mask of such a net onto the early inputs of
the net's driver (or of a copy of a gate that feeds it), each pin with gates
of its own; --or-form writes a held output whose base net is already low in
the forced cycle as that net OR the cofactor (specification, Metal-only ECO
revision, third attempt).

The delay estimate starts from the base layout's arrivals at the patch's
inputs and its required times at the moved loads (--base-timing, written by
metal_timing.tcl), and steps through the patch by the slow Liberty tables,
with the pins' load and the half-perimeter wire at the flow's signal RC,
worst of rise and fall. It ranks the mappings; metal_estimate.tcl times the
one taken. Given --routed-slack, the slack of each moved net as measured on
a routed metal layout weighs the placement instead, and the site nearest the
late loads is kept for the gates on late paths.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Library, Model, Netlist, PatchedNetlist, PatchError, Variables, md5  # noqa: E402

FORMAT = "yelm-metal-patch 2"
SITES = ("arbiter", "stall", "bridge")
SPARE_NAME = re.compile(r"^spare_(arbiter|stall|bridge)_([a-z]+)(\d+)$")
NET_PREFIX = "metal_n"

# Functions of the mapping. AND2 and OR2 have no spare kind of their own: an
# AO22 or a freed base cell computes them.
FUNCTIONS = {
    "INV": (["A"], "!A", lambda M, a: M ^ a),
    "BUF": (["A"], "A", lambda M, a: a),
    "NAND2": (["A", "B"], "!(A*B)", lambda M, a, b: M ^ (a & b)),
    "NOR2": (["A", "B"], "!(A+B)", lambda M, a, b: M ^ (a | b)),
    "AOI21": (["A1", "A2", "B"], "!((A1*A2)+B)", lambda M, a1, a2, b: M ^ ((a1 & a2) | b)),
    "OAI21": (["A1", "A2", "B"], "!((A1+A2)*B)", lambda M, a1, a2, b: M ^ ((a1 | a2) & b)),
    "AO22": (["A1", "A2", "B1", "B2"], "(A1*A2)+(B1*B2)", lambda M, a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
    "AND2": (["A", "B"], "A*B", lambda M, a, b: a & b),
    "OR2": (["A", "B"], "A+B", lambda M, a, b: a | b),
    "MUX2": (["S", "A", "B"], "(S*A)+(!S*B)", lambda M, s, a, b: (s & a) | ((M ^ s) & b)),
}
# Constant nets of a network before mapping
CONSTANTS = ("<0>", "<1>")
# Output key of a net that every mapping keeps, and that has no load of its own
MASK_KEY = "_mask"
KIND_FUNCTION = {"nand": "NAND2", "nor": "NOR2", "inv": "INV", "aoi": "AOI21", "oai": "OAI21", "mux": "AO22",
                 "buf": "BUF"}
FUNCTION_KIND = {"NAND2": "nand", "NOR2": "nor", "INV": "inv", "AOI21": "aoi", "OAI21": "oai", "AO22": "mux",
                 "BUF": "buf", "AND2": "mux", "OR2": "mux"}

# Signal wire of the flow's RC settings, kohm and fF per um
WIRE_R = 0.0323151
WIRE_C = 0.173323


def fail(message):
    raise PatchError(message)


def plain_register(name):
    """Register name without escapes and synthesis suffix."""
    return re.sub(r"\$.*$", "", name.replace("\\", ""))


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# Places from the DEF, pin offsets from the LEF

class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        for path in paths:
            macro = pin = None
            rects = []
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                        self.pins.setdefault(macro, {})
                    elif macro is None:
                        continue
                    elif words[0] == "SIZE":
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                        rects = []
                    elif pin and words[0] == "RECT":
                        x0, y0, x1, y1 = map(float, words[1:5])
                        rects.append(((x0 + x1) / 2, (y0 + y1) / 2))
                    elif words[0] == "END" and len(words) > 1:
                        if pin and words[1] == pin:
                            if rects:
                                self.pins[macro][pin] = (sum(r[0] for r in rects) / len(rects),
                                                         sum(r[1] for r in rects) / len(rects))
                            pin = None
                        elif words[1] == macro:
                            macro = None


class Def:
    """Component and port places of a DEF (um)."""

    COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

    def __init__(self, path, lef):
        self.lef = lef
        self.components = {}
        self.ports = {}
        section = None
        units = 1000.0
        port = None
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("PINS "):
                        section = "pins"
                    elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                        break
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    match = self.COMPONENT.match(line)
                    if match:
                        self.components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                           int(match.group(4)) / units, match.group(5))
                else:
                    words = line.split()
                    if words[:1] == ["-"]:
                        port = words[1]
                    elif port and ("PLACED" in words or "FIXED" in words):
                        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                        self.ports[port] = (int(words[at + 2]) / units, int(words[at + 3]) / units)

    def place(self, instance, pin=None):
        """Place of an instance's pin, or of its centre where the LEF gives no pin."""
        if instance not in self.components:
            fail("instance %s is not in the DEF" % instance)
        master, x, y, orient = self.components[instance]
        width, height = self.lef.sizes.get(master, (0.0, 0.0))
        offset = self.lef.pins.get(master, {}).get(pin) if pin else None
        if offset is None or orient not in ("N", "FS", "S", "FN"):
            return (x + width / 2, y + height / 2)
        px, py = offset
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("S", "FN"):
            px = width - px
        return (x + px, y + py)


# Liberty tables of the cells that the estimate needs

LIB_WORD = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|[{}();:,]')


def liberty_groups(text):
    """Liberty text as attributes and [name, arguments, attributes, groups]."""
    words = LIB_WORD.findall(text.replace("\\\n", " "))
    position = 0

    def body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(words):
            name = words[position]
            position += 1
            if name == "}":
                break
            if position >= len(words):
                break
            if words[position] == ":":
                # One token, since some cells leave out the semicolon
                attributes[name] = words[position + 1].strip('"')
                position += 2
                if position < len(words) and words[position] == ";":
                    position += 1
                continue
            if words[position] != "(":
                continue
            position += 1
            arguments = []
            while words[position] != ")":
                if words[position] != ",":
                    arguments.append(words[position].strip('"'))
                position += 1
            position += 1
            if position < len(words) and words[position] == "{":
                position += 1
                inner, subgroups = body()
                groups.append([name, arguments, inner, subgroups])
            else:
                if position < len(words) and words[position] == ";":
                    position += 1
                attributes.setdefault(name, arguments)
        return attributes, groups

    return body()


class Timing:
    def __init__(self, library):
        self.library = library
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.library.index:
            fail("liberty: no cell %s" % name)
        path, start, end = self.library.index[name]
        text = self.library.texts[path][start:end]
        _, groups = liberty_groups(text[text.index("{") + 1:text.rindex("}")])
        caps = {}
        arcs = {}
        for kind, arguments, attributes, subgroups in groups:
            if kind != "pin":
                continue
            pin = arguments[0]
            if "capacitance" in attributes:
                caps[pin] = float(attributes["capacitance"])
            for sub_kind, _, sub_attributes, tables in subgroups:
                if sub_kind != "timing" or "related_pin" not in sub_attributes:
                    continue
                arc = {}
                for table_kind, _, table_attributes, _ in tables:
                    if table_kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        index_1 = [float(v) for v in ",".join(table_attributes["index_1"]).split(",")]
                        index_2 = [float(v) for v in ",".join(table_attributes["index_2"]).split(",")]
                        rows = [[float(v) for v in row.split(",")] for row in table_attributes["values"]]
                        arc[table_kind] = (index_1, index_2, rows)
                arcs[(sub_attributes["related_pin"], pin)] = arc
        self.cells[name] = (caps, arcs)
        return self.cells[name]

    @staticmethod
    def lookup(table, slew, load):
        index_1, index_2, rows = table

        def bracket(index, value):
            for i in range(len(index) - 2):
                if value <= index[i + 1]:
                    return i
            return len(index) - 2

        i = bracket(index_1, slew)
        j = bracket(index_2, load)
        tx = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
        ty = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
        return (rows[i][j] * (1 - tx) * (1 - ty) + rows[i][j + 1] * (1 - tx) * ty
                + rows[i + 1][j] * tx * (1 - ty) + rows[i + 1][j + 1] * tx * ty)

    def stage(self, master, in_pin, out_pin, slew, load):
        """Worst delay and output slew of one arc (ps)."""
        arc = self.cell(master)[1].get((in_pin, out_pin))
        if not arc:
            fail("liberty: %s has no arc from %s to %s" % (master, in_pin, out_pin))
        delay = max(self.lookup(arc[k], slew, load) for k in ("cell_rise", "cell_fall") if k in arc)
        out_slew = max(self.lookup(arc[k], slew, load) for k in ("rise_transition", "fall_transition") if k in arc)
        return delay, out_slew

    def pin_cap(self, master, pin):
        return self.cell(master)[0].get(pin, 0.0)


# How a cell computes a gate's function

def table_inputs(count):
    rows = 1 << count
    columns = []
    for position in range(count):
        value = 0
        for row in range(rows):
            if (row >> position) & 1:
                value |= 1 << row
        columns.append(value)
    return (1 << rows) - 1, columns


class Realizer:
    """Each input pin of the cell on one of the gate's inputs or, where
    allowed, left on the tie (0); None when the cell cannot do it."""

    def __init__(self, library):
        self.library = library
        self.cache = {}

    def realize(self, master_name, function, constants):
        key = (master_name, function, constants)
        if key not in self.cache:
            self.cache[key] = self.search(master_name, function, constants)
        return self.cache[key]

    def search(self, master_name, function, constants):
        pins, _, evaluate = FUNCTIONS[function]
        mask, columns = table_inputs(len(pins))
        target = evaluate(mask, *columns)
        master = self.library.master(master_name)
        if master.kind != "comb" or len(master.outputs) != 1 or not master.inputs:
            return None
        compiled = master.functions[master.outputs[0]].compile(master.inputs)
        choices = list(range(len(pins))) + ([None] if constants else [])
        best = None
        for assignment in self.assignments(len(master.inputs), choices, len(pins)):
            values = [0 if c is None else columns[c] for c in assignment]
            if compiled(mask, *values) != target:
                continue
            # Pins on the tie first, then as few pins sharing an input
            score = (-sum(1 for c in assignment if c is None),
                     sum(1 for c in assignment if c is not None) - len(set(c for c in assignment if c is not None)))
            if best is None or score < best[0]:
                best = (score, assignment)
        if best is None:
            return None
        template = {pin: (None if c is None else pins[c]) for pin, c in zip(master.inputs, best[1])}
        return {"pins": template, "output": master.outputs[0]}

    @staticmethod
    def assignments(count, choices, needed):
        def walk(prefix):
            if len(prefix) == count:
                if set(range(needed)) <= set(prefix):
                    yield tuple(prefix)
                return
            for choice in choices:
                yield from walk(prefix + [choice])
        yield from walk([])


# Patch network: gates on named nets

class Gate:
    def __init__(self, name, function, inputs, output, master=None):
        self.name = name
        self.function = function
        self.inputs = inputs
        self.output = output
        self.master = master

    def copy(self):
        return Gate(self.name, self.function, dict(self.inputs), self.output, self.master)


class Network:
    def __init__(self, gates, outputs):
        self.gates = gates
        self.outputs = outputs

    def copy(self):
        return Network([g.copy() for g in self.gates], dict(self.outputs))

    def drivers(self):
        return {g.output: g for g in self.gates}

    def inputs(self):
        driven = self.drivers()
        found = set()
        for gate in self.gates:
            found.update(net for net in gate.inputs.values() if net not in driven)
        found.update(net for net in self.outputs.values() if net not in driven)
        return found - set(CONSTANTS)

    def ordered(self):
        driven = self.drivers()
        order = []
        state = {}
        for gate in self.gates:
            stack = [(gate, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current.name] = 2
                    order.append(current)
                    continue
                if current.name in state:
                    if state[current.name] == 1:
                        fail("the patch has a loop through %s" % current.name)
                    continue
                state[current.name] = 1
                stack.append((current, True))
                for net in current.inputs.values():
                    if net in driven and state.get(driven[net].name) != 2:
                        stack.append((driven[net], False))
        return order

    def rename(self, replace):
        def resolve(net):
            seen = 0
            while net in replace:
                net = replace[net]
                seen += 1
                if seen > 1000:
                    fail("renaming loop at %s" % net)
            return net
        for gate in self.gates:
            gate.inputs = {pin: resolve(net) for pin, net in gate.inputs.items()}
        self.outputs = {key: resolve(net) for key, net in self.outputs.items()}

    def sweep_dead(self):
        driven = self.drivers()
        needed = set()
        stack = list(self.outputs.values())
        while stack:
            net = stack.pop()
            if net in needed:
                continue
            needed.add(net)
            if net in driven:
                stack.extend(driven[net].inputs.values())
        self.gates = [g for g in self.gates if g.output in needed]


# Mapping with Yosys and ABC onto a library of the spare kinds alone

def write_liberty(path, functions, areas):
    lines = ["library (spare_kinds) {", '  time_unit : "1ps";', "  capacitive_load_unit (1,ff);",
             '  voltage_unit : "1V";', '  current_unit : "1mA";']
    # ABC stops on a library without a buffer, so one is always given
    areas = dict(areas)
    if "BUF" not in functions:
        functions = list(functions) + ["BUF"]
        areas["BUF"] = 10.0
    for function in functions:
        pins, text, _ = FUNCTIONS[function]
        lines.append("  cell (%s) {" % function)
        lines.append("    area : %g;" % areas.get(function, 1.0))
        lines += ["    pin (%s) { direction : input; capacitance : 1; }" % pin for pin in pins]
        lines.append('    pin (Y) { direction : output; function : "%s"; }' % text)
        lines.append("  }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def verilog_expression(gate, library, name_of):
    if gate.master:
        expression = library.master(gate.master).functions[library.master(gate.master).outputs[0]]
        code = expression.code.replace("(M ^ ", "(~")
        code = re.sub(r"\bM\b", "1'b1", code)
        return re.sub(r"\bv(\d+)\b", lambda m: name_of(gate.inputs[expression.names[int(m.group(1))]]), code)
    code = FUNCTIONS[gate.function][1].replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z]\d?)\b", lambda m: "(%s)" % name_of(gate.inputs[m.group(1)]), code)


def map_network(network, library, trial, work, label, yosys, boundary=()):
    """The network mapped onto the trial's functions, outputs kept by key.
    A boundary net stays one net: its readers see it as an input, so that
    the mapping cannot copy its cone into theirs."""
    network = network.copy()
    driven = network.drivers()
    cuts = {}
    for number, net in enumerate(sorted(set(boundary) & set(driven))):
        cuts["cut%d" % number] = net
        for gate in network.gates:
            gate.inputs = {pin: ("<cut>" + value if value == net else value) for pin, value in gate.inputs.items()}
        network.outputs = {key: ("<cut>" + value if value == net else value) for key, value in network.outputs.items()}
        network.outputs["cut%d" % number] = net
    names = {}

    def name_of(net):
        if net in CONSTANTS:
            return "1'b%s" % net[1]
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    primary = sorted(network.inputs())
    outputs = sorted(network.outputs.items())
    for net in primary:
        name_of(net)
    ordered = network.ordered()
    lines = ["module cone(%s);" % ", ".join([name_of(n) for n in primary] + ["o_%s" % key for key, _ in outputs])]
    lines += ["  input %s;" % name_of(net) for net in primary]
    lines += ["  output o_%s;" % key for key, _ in outputs]
    lines += ["  wire %s;" % name_of(gate.output) for gate in ordered]
    lines += ["  assign %s = %s;" % (name_of(g.output), verilog_expression(g, library, name_of)) for g in ordered]
    lines += ["  assign o_%s = %s;" % (key, name_of(net)) for key, net in outputs]
    lines.append("endmodule")
    source = os.path.join(work, label + ".v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    liberty = os.path.join(work, label + ".lib")
    write_liberty(liberty, trial["functions"], trial["areas"])
    mapped = os.path.join(work, label + "_mapped.v")
    abc = "abc -liberty %s" % liberty + (' -script "%s"' % trial["script"] if trial["script"] else "")
    commands = ("read_verilog %s; synth -top cone -flatten -run begin:fine; opt -full; techmap; opt -fast; "
                "%s; opt_clean -purge; write_verilog -noattr %s" % (source, abc, mapped))
    # ABC hangs on a long TMPDIR or a dumb terminal
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    log = os.path.join(work, label + ".log")
    with open(log, "w") as handle:
        status = subprocess.call([yosys, "-p", commands], stdout=handle, stderr=subprocess.STDOUT,
                                 env=environment, timeout=900)
    if status != 0:
        fail("mapping %s: yosys ended with %d, see %s" % (label, status, log))
    result = read_mapped(mapped, {v: k for k, v in names.items()}, [key for key, _ in outputs], label)
    joins = {"<cut>" + net: result.outputs.pop(key) for key, net in cuts.items()}
    result.rename(joins)
    return result


def read_mapped(path, by_name, keys, label):
    text = open(path).read()
    cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
    assigns = re.findall(r"^\s*assign\s+(\\?\S+)\s*=\s*(\\?[^;\s]+)\s*;", text, re.M)
    local = {}

    def net(name):
        name = name.strip()
        if name in by_name:
            return by_name[name]
        if re.match(r"\d+'[bh]", name):
            fail("mapping %s: constant %s in the mapped patch" % (label, name))
        if name not in local:
            local[name] = "%s_w%d" % (label, len(local))
        return local[name]

    gates = []
    for function, _, body in cells:
        if function not in FUNCTIONS:
            if function not in ("module",):
                fail("mapping %s: cell %s is not a spare function" % (label, function))
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        inputs = {pin: net(value) for pin, value in pins.items() if pin != "Y"}
        gates.append(Gate("%s_g%d" % (label, len(gates)), function, inputs, net(pins["Y"])))
    replace = {}
    for target, source in assigns:
        replace[net(target)] = net(source)
    network = Network(gates, {key: net("o_" + key) for key in keys})
    network.rename(replace)
    network.sweep_dead()
    return network


# Places of the gates on the spares

class Placement:
    """Gates on slots for least wire. A maximum matching first places as
    many gates as the slots allow, then single moves and swaps lower the
    half-perimeter of every net that the patch touches."""

    def __init__(self, network, slots, options, fixed, base_pins, substitute_cost):
        self.gates = network.gates
        self.slots = slots
        self.options = options
        self.fixed = fixed
        self.base_pins = base_pins
        self.substitute_cost = substitute_cost
        self.driver = {g.output: i for i, g in enumerate(self.gates)}
        self.readers = {}
        for index, gate in enumerate(self.gates):
            for net in set(gate.inputs.values()):
                self.readers.setdefault(net, set()).add(index)
        self.nets_of = [set(g.inputs.values()) | {g.output} for g in self.gates]
        self.base_span = {net: hpwl(points) for net, points in base_pins.items()}
        self.weights = {}

    def wanted_places(self):
        """Each gate at the mean of what it connects to, repeated."""
        places = [None] * len(self.gates)
        for _ in range(40):
            for index, gate in enumerate(self.gates):
                points = []
                for net in gate.inputs.values():
                    if net in self.driver and places[self.driver[net]] is not None:
                        points.append(places[self.driver[net]])
                    elif net in self.fixed and self.fixed[net]["driver"] is not None:
                        points.append(self.fixed[net]["driver"])
                if gate.output in self.fixed:
                    points += [place for place, _ in self.fixed[gate.output]["loads"]]
                points += [places[r] for r in self.readers.get(gate.output, ()) if places[r] is not None]
                if points:
                    places[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        self.wanted = [p or (0.0, 0.0) for p in places]
        return self.wanted

    def where(self, assignment, index):
        slot = assignment[index]
        return self.slots[slot]["place"] if slot is not None else self.wanted[index]

    def net_points(self, net, assignment):
        points = []
        entry = self.fixed.get(net)
        if net in self.driver:
            points.append(self.where(assignment, self.driver[net]))
        elif entry and entry["driver"] is not None:
            points.append(entry["driver"])
        if entry:
            points += [place for place, _ in entry["loads"]]
        points += [self.where(assignment, r) for r in self.readers.get(net, ())]
        return points

    def net_cost(self, net, assignment):
        points = self.net_points(net, assignment)
        if net in self.base_pins:
            return hpwl(self.base_pins[net] + points) - self.base_span[net]
        return hpwl(points)

    def cost(self, net, assignment):
        return self.weights.get(net, 1.0) * self.net_cost(net, assignment)

    def penalty(self, index, slot):
        return 0.0 if slot is None else self.options[index][slot]["penalty"]

    def nets(self):
        found = set(self.fixed)
        for nets in self.nets_of:
            found |= nets
        return found

    def total(self, assignment):
        return sum(self.net_cost(net, assignment) for net in self.nets())

    def extend(self, start):
        """The gates of 'start' keep their slots; each gate after them takes
        the free slot nearest the place that it wants."""
        self.wanted_places()
        assignment = list(start) + [None] * (len(self.gates) - len(start))
        taken = {slot for slot in assignment if slot is not None}
        for index in range(len(start), len(self.gates)):
            free = [slot for slot in self.options[index] if slot not in taken]
            if not free:
                continue
            place = self.wanted[index]
            slot = min(free, key=lambda s: abs(self.slots[s]["place"][0] - place[0])
                       + abs(self.slots[s]["place"][1] - place[1]) + self.penalty(index, s))
            assignment[index] = slot
            taken.add(slot)
        self.assignment = assignment
        self.wire = self.total(assignment)
        return assignment

    def run(self, start=None):
        self.wanted_places()
        count = len(self.gates)

        # Maximum matching, cheapest slots tried first
        def distance(index, slot):
            place = self.slots[slot]["place"]
            return (abs(place[0] - self.wanted[index][0]) + abs(place[1] - self.wanted[index][1])
                    + self.penalty(index, slot))
        preference = [sorted(self.options[i], key=lambda s: distance(i, s)) for i in range(count)]
        owner = {}

        def augment(index, seen):
            for slot in preference[index]:
                if slot in seen:
                    continue
                seen.add(slot)
                if slot not in owner or augment(owner[slot], seen):
                    owner[slot] = index
                    return True
            return False
        if start is None:
            order = sorted(range(count), key=lambda i: len(preference[i]))
            for index in order:
                augment(index, set())
            assignment = [None] * count
            for slot, index in owner.items():
                assignment[index] = slot
        else:
            assignment = list(start)

        # Moves and swaps
        for _ in range(50):
            improved = False
            taken = {s: i for i, s in enumerate(assignment) if s is not None}
            for index in range(count):
                if assignment[index] is None:
                    continue
                for slot in preference[index]:
                    if slot == assignment[index]:
                        continue
                    other = taken.get(slot)
                    if other is not None and assignment[index] not in self.options[other]:
                        continue
                    touched = set(self.nets_of[index]) | (self.nets_of[other] if other is not None else set())
                    before = sum(self.cost(n, assignment) for n in touched) + self.penalty(index, assignment[index]) \
                        + (self.penalty(other, slot) if other is not None else 0.0)
                    trial = list(assignment)
                    trial[index] = slot
                    if other is not None:
                        trial[other] = assignment[index]
                    after = sum(self.cost(n, trial) for n in touched) + self.penalty(index, slot) \
                        + (self.penalty(other, assignment[index]) if other is not None else 0.0)
                    if after < before - 1e-6:
                        assignment = trial
                        taken = {s: i for i, s in enumerate(assignment) if s is not None}
                        improved = True
            if not improved:
                break
        self.assignment = assignment
        self.wire = self.total(assignment)
        return assignment


# The metal patch

class MetalPatch:
    def __init__(self, options):
        self.options = options
        self.library = Library(options.lib)
        self.timing = Timing(self.library)
        self.realizer = Realizer(self.library)
        started = time.time()
        self.base_netlist = Netlist(options.base, self.library)
        self.eco_netlist = Netlist(options.eco, self.library)
        self.held = {}
        for item in options.hold:
            name, _, value = item.partition("=")
            self.held[name] = int(value or 0)
        Model.excluded_ports = set(options.exclude_ports)
        self.base = Model(self.base_netlist, options.clocks, self.held, "base")
        self.eco = Model(self.eco_netlist, options.clocks, self.held, "ECO")
        self.log("netlists read in %.1f s" % (time.time() - started))
        self.eco_patch = json.load(open(options.patch))
        if self.eco_patch.get("inputs", {}).get("base_md5") != md5(options.base):
            fail("the ECO patch %s was computed from another base netlist than %s" % (options.patch, options.base))
        if self.eco_patch.get("self_check", {}).get("mismatches", 1) != 0:
            fail("the ECO patch's own check did not pass")

    def log(self, text):
        print("metal_patch: " + text)
        sys.stdout.flush()

    # Spares, dead cells and the registers' flops

    def read_layout(self):
        self.lef = Lef(self.options.lef)
        self.layout = Def(self.options.def_file, self.lef)
        self.log("DEF read: %d components" % len(self.layout.components))

    def read_spares(self):
        base = self.base_netlist
        self.spares = {}
        self.tie_of = {}
        for name in base.order:
            match = SPARE_NAME.match(name)
            if not match:
                continue
            master, connections = base.cells[name]
            if match.group(2) == "tie":
                for net in connections.values():
                    self.tie_of[base.net_names[net]] = name
                continue
            self.spares[name] = {"site": match.group(1), "kind": match.group(2), "master": master.name}
        for name, spare in self.spares.items():
            master, connections = base.cells[name]
            if spare["kind"] == "flop":
                continue
            if spare["kind"] not in KIND_FUNCTION:
                fail("spare %s is of no known kind" % name)
            if any(pin in connections for pin in master.outputs):
                fail("spare %s already drives a net" % name)
            for pin in master.inputs:
                if pin not in connections or base.net_names[connections[pin]] not in self.tie_of:
                    fail("spare %s/%s is not on a tie net" % (name, pin))
        # Spares held back (the shortfall's failing case): SITE:KIND takes
        # every spare of that kind at that site out
        for item in self.options.withhold:
            site, _, kind = item.partition(":")
            gone = [n for n, spare in self.spares.items() if spare["site"] == site and spare["kind"] == kind]
            if not gone:
                fail("--withhold %s: no such spares" % item)
            for name in gone:
                del self.spares[name]
            self.log("withheld %d spares: %s" % (len(gone), item))
        self.available = {}
        for spare in self.spares.values():
            site = self.available.setdefault(spare["site"], {})
            site[spare["kind"]] = site.get(spare["kind"], 0) + 1
        self.log("spares: " + "; ".join("%s %s" % (site, ", ".join("%s %d" % item for item in sorted(
            self.available.get(site, {}).items()))) for site in SITES))

    def read_eco_patch(self):
        patch = self.eco_patch
        base = self.base_netlist
        self.dead = [record["name"] for record in patch["remove_cells"]]
        for name in self.dead:
            if name not in base.cells:
                fail("removed cell %s is not in the base netlist" % name)

        # Registers onto the spare flops that the ECO layout gave them
        wanted = dict(item.split("=", 1) for item in self.options.flop)
        self.flop_map = {}
        for flop in patch["new_flops"]:
            key = plain_register(flop["name"])
            spare = wanted.get(key)
            if spare is None:
                fail("no spare flop given for register %s (--flop %s=SPARE)" % (flop["name"], key))
            if self.spares.get(spare, {}).get("kind") != "flop":
                fail("%s is not a spare flop" % spare)
            connections = base.cells[spare][1]
            d_net = base.net_names[connections["D"]]
            if d_net not in self.tie_of:
                fail("spare flop %s has its D on %s, not on a tie net" % (spare, d_net))
            self.flop_map[flop["name"]] = {"instance": spare, "qn": base.net_names[connections["QN"]], "d_was": d_net,
                                           "eco_qn": flop["connections"]["QN"], "eco_d": flop["connections"]["D"],
                                           "key": "d_" + spare}
        if len(set(f["instance"] for f in self.flop_map.values())) != len(self.flop_map):
            fail("two registers on one spare flop")

        # The cones of the ECO patch, the new flops' outputs on the spares'
        rename = {f["eco_qn"]: f["qn"] for f in self.flop_map.values()}
        gates = []
        for cell in patch["new_cells"]:
            master = self.library.master(cell["master"])
            inputs = {pin: rename.get(cell["connections"][pin], cell["connections"][pin]) for pin in master.inputs}
            gates.append(Gate(cell["name"], None, inputs, cell["connections"][master.outputs[0]], cell["master"]))
        # A dead cell keeps its inputs: it stays placed and drives nothing
        outputs = {}
        self.move_groups = []
        self.dead_loads = 0
        dead = set(self.dead)
        for number, move in enumerate(patch["rewire"]):
            key = "m%d" % number
            loads = []
            for load in move["loads"]:
                if "inst" not in load:
                    fail("a load move to the port %s is not handled" % load.get("port"))
                if load["inst"] in dead:
                    self.dead_loads += 1
                    continue
                loads.append((load["inst"], load["pin"]))
            if loads:
                outputs[key] = rename.get(move["new_net"], move["new_net"])
                self.move_groups.append({"key": key, "from": move["base_net"], "loads": loads})
        for flop in self.flop_map.values():
            outputs[flop["key"]] = rename.get(flop["eco_d"], flop["eco_d"])
        self.cones = Network(gates, outputs)
        self.cones.sweep_dead()
        self.log("ECO patch: %d gates, %d load groups, %d flop inputs, %d input nets; %d loads on dead cells stay" % (
            len(self.cones.gates), len(self.move_groups), len(self.flop_map), len(self.cones.inputs()), self.dead_loads))

        # A base net copied on a spare flop gives the copy every load it has,
        # those that the ECO patch leaves on it too
        self.extra_loads = {}
        for item in self.options.copy + self.options.take_all:
            net = item.partition("=")[0]
            if net in ("mask", "!mask", "mask2"):
                continue
            net_id = base.net_ids.get(net)
            if net_id is None:
                fail("--copy %s: no net %s in the base netlist" % (item, net))
            # The ECO revision's removed cells among them too: they stay
            # placed here, and on the copy they compute the new values
            loads = [(cell, pin) for cell, pin in self.base.loads[net_id] if cell != "port"]
            if any(cell == "port" for cell, _ in self.base.loads[net_id]):
                fail("--copy %s: %s reaches an output port" % (item, net))
            groups = [g for g in self.move_groups if g["from"] == net]
            if len(groups) > 1:
                fail("--copy %s: %d load groups move off %s" % (item, len(groups), net))
            if not groups and item in self.options.take_all:
                fail("--take-all %s: no load group of the ECO patch moves off that net" % net)
            if groups:
                extra = [load for load in loads if load not in groups[0]["loads"]]
                groups[0]["loads"] = groups[0]["loads"] + extra
                self.extra_loads[net] = extra

    # Timing of the base layout at the moved loads

    def read_base_timing(self):
        """Required times at the moved loads and arrivals at the nets'
        drivers, from the base layout's timing at SS."""
        self.required = {}
        self.arrival = {}
        self.crossings = {}
        if not self.options.base_timing:
            return
        loads = {}
        with open(self.options.base_timing) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] == "clock":
                    continue
                if words[0] == "load" and len(words) == 6:
                    arrival_rise, arrival_fall, slack_rise, slack_fall = map(float, words[2:])
                    required = [a + s for a, s in ((arrival_rise, slack_rise), (arrival_fall, slack_fall))
                                if abs(s) < 1e20]
                    if required:
                        loads[words[1]] = min(required)
                elif words[0] == "net" and len(words) == 5:
                    self.arrival[words[1]] = (max(float(words[2]), float(words[3])), float(words[4]))
                else:
                    fail("%s: cannot read '%s'" % (self.options.base_timing, line.strip()))
        for group in self.move_groups:
            times = [loads["%s/%s" % load] for load in group["loads"] if "%s/%s" % load in loads]
            if times:
                self.required[group["key"]] = min(times)
        missing = [g["from"] for g in self.move_groups if g["key"] not in self.required]
        self.log("base timing: required times at %d of %d load groups%s, arrivals at %d nets" % (
            len(self.required), len(self.move_groups), (", none at " + " ".join(missing)) if missing else "",
            len(self.arrival)))

        # Outputs whose loads reach, through base logic, a base net that
        # another output replaces: their paths cross the patch again
        cells = self.base_netlist.cells
        targets = {self.base_netlist.net_ids[g["from"]]: g["key"] for g in self.move_groups}
        self.crossings = {}
        for group in self.move_groups:
            seen = set()
            stack = []
            for instance, _ in group["loads"]:
                master, connections = cells[instance]
                if master.kind == "comb":
                    stack += [connections[p] for p in master.outputs if p in connections]
            found = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in targets and targets[net] != group["key"]:
                    found.add(targets[net])
                for cell, _ in self.base.loads[net]:
                    if cell != "port" and cells[cell][0].kind == "comb" and cell not in self.base.clock_cells:
                        master, connections = cells[cell]
                        stack += [connections[p] for p in master.outputs if p in connections]
            self.crossings[group["key"]] = sorted(found)

    def read_routed_slack(self):
        """Slack of each group of moved loads and of each spare flop's input
        on a routed metal layout (metal_timing.tcl on its description)."""
        self.routed = {}
        if not self.options.routed_slack:
            return
        keys = {}
        for group in self.move_groups:
            keys.setdefault(group["from"], []).append(group["key"])
        keys.update({flop["instance"]: [flop["key"]] for flop in self.flop_map.values()})
        with open(self.options.routed_slack) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 3 or words[0] not in ("group", "flop"):
                    fail("%s: cannot read '%s'" % (self.options.routed_slack, line.strip()))
                if words[1] not in keys:
                    fail("%s: %s is not a moved net or spare flop of this patch" % (self.options.routed_slack, words[1]))
                for key in keys[words[1]]:
                    self.routed[key] = min(self.routed.get(key, float("inf")), float(words[2]))
        self.log("routed slack: %d groups, worst %.1f ps" % (len(self.routed), min(self.routed.values())))

    # Values of the base nets, and the nets that a gate may stand on

    def prepare_values(self):
        """Values of every base net with the ECO patch's cones in place of
        the moved loads and the dead cells kept, so that a net in a moved
        load's fan-out has its new value; the new registers take the values
        of the spare flops that stand for them."""
        self.width = self.options.patterns
        self.mask = (1 << self.width) - 1
        patch = json.loads(json.dumps(self.eco_patch))
        dead = set(self.dead)
        patch["remove_cells"] = []
        patch["remove_nets"] = []
        for move in patch["rewire"]:
            move["loads"] = [load for load in move["loads"] if load.get("inst") not in dead]
        patch["rewire"] = [move for move in patch["rewire"] if move["loads"]]
        for net, extra in self.extra_loads.items():
            move = [m for m in patch["rewire"] if m["base_net"] == net][0]
            move["loads"] = move["loads"] + [{"inst": cell, "pin": pin} for cell, pin in extra]
        patched = PatchedNetlist(self.base_netlist, patch, self.library, self.options.eco_prefix)
        model = Model(patched, self.options.clocks, self.held, "ECO patch in the base")
        spares = {"reg:" + name: "reg:" + flop["instance"] for name, flop in self.flop_map.items()}
        variables = Variables(self.options.seed, self.width)
        values = model.simulate(lambda key: variables(spares.get(key, key)), self.width)
        self.values = values[:len(self.base_netlist.net_names)]
        base = self.base
        cells = self.base_netlist.cells

        # The moved loads' fan-out changes, and reading it would close a loop
        stack = []
        for group in self.move_groups:
            for instance, _ in group["loads"]:
                master, connections = cells[instance]
                if master.kind == "comb":
                    stack += [connections[p] for p in master.outputs if p in connections]
        forbidden = set()
        while stack:
            net = stack.pop()
            if net in forbidden:
                continue
            forbidden.add(net)
            for cell, _ in base.loads[net]:
                if cell != "port" and cells[cell][0].kind == "comb" and cell not in base.clock_cells:
                    master, connections = cells[cell]
                    stack += [connections[p] for p in master.outputs if p in connections]
        self.forbidden = forbidden
        self.dead_output = {}
        for name in self.dead:
            master, connections = cells[name]
            for pin in master.outputs:
                if pin in connections:
                    self.dead_output[connections[pin]] = name

        # Logic, register and SRAM outputs by value, dead cells' last
        table = {}
        for net, value in enumerate(self.values):
            if value is None or value in (0, self.mask) or net in forbidden or net in base.clock_nets:
                continue
            driver = base.driver[net]
            if driver is None or driver[0] == "port":
                continue
            if SPARE_NAME.match(driver[0]) and self.spares.get(driver[0], {}).get("kind") != "flop":
                continue
            if cells[driver[0]][0].kind not in ("comb", "flop", "macro"):
                continue
            table.setdefault(value, []).append(net)
        for nets in table.values():
            nets.sort(key=lambda n: (n in self.dead_output, cells[base.driver[n][0]][0].buffer,
                                     self.base_netlist.net_names[n]))

        # Outputs that the patch must not load: read through their complement
        self.unloaded = {}
        for item in self.options.unloaded:
            instance, _, pin = item.rpartition("/")
            if instance not in cells or pin not in cells[instance][1]:
                fail("--unloaded %s: no such pin in the base netlist" % item)
            net = cells[instance][1][pin]
            self.unloaded[net] = item
        self.table = table
        for net, item in self.unloaded.items():
            if self.base_net(self.values[net] ^ self.mask, False) is None:
                fail("--unloaded %s: no base net carries its complement" % item)
        self.log("base nets by value: %d, %d nets in the moved loads' fan-out" % (len(table), len(forbidden)))

    def value_of(self, net, values):
        if net in values:
            return values[net]
        if net in CONSTANTS:
            return 0 if net == "<0>" else self.mask
        net_id = self.base_netlist.net_ids.get(net)
        if net_id is None or self.values[net_id] is None:
            fail("net %s has no value" % net)
        return self.values[net_id]

    def evaluate(self, gate, values):
        if gate.master:
            master = self.library.master(gate.master)
            compiled = master.functions[master.outputs[0]].compile(master.inputs)
            return compiled(self.mask, *[self.value_of(gate.inputs[p], values) for p in master.inputs])
        pins, _, function = FUNCTIONS[gate.function]
        return function(self.mask, *[self.value_of(gate.inputs[p], values) for p in pins])

    def network_values(self, network):
        values = {}
        for gate in network.ordered():
            values[gate.output] = self.evaluate(gate, values)
        return values

    def base_net(self, value, allow_dead):
        for net in self.table.get(value, ()):
            if allow_dead or net not in self.dead_output:
                return self.base_netlist.net_names[net]
        return None

    def sweep(self, network, allow_dead):
        """A gate whose value a base net carries goes, its loads on that net;
        equal gates become one; an inverter of a net whose complement a base
        net carries goes too."""
        values = {}
        replace = {}
        by_value = {}
        removed = 0
        kept = []
        for gate in network.ordered():
            gate.inputs = {pin: replace.get(net, net) for pin, net in gate.inputs.items()}
            value = self.evaluate(gate, values)
            values[gate.output] = value
            if value in (0, self.mask):
                replace[gate.output] = "<0>" if value == 0 else "<1>"
                removed += 1
                continue
            same = self.base_net(value, allow_dead) or by_value.get(value)
            if same is not None:
                replace[gate.output] = same
                removed += 1
                continue
            by_value[value] = gate.output
            kept.append(gate)
        network.gates = kept
        network.rename(replace)
        network.sweep_dead()
        return removed

    def unload(self, network):
        """Every read of an unloaded net becomes an inverter of its
        complement."""
        names = self.base_netlist.net_names
        replace = {}
        for net in self.unloaded:
            complement = self.base_net(self.values[net] ^ self.mask, False)
            replace[names[net]] = complement
        # With --unload-flops, a register's own output that the patch reads
        # gives way to a logic net of the same value, or else to an inverter
        # of its complement's, since a x1 flop output slows every path from
        # it with each new load (the second copy's flops excepted)
        same = {}
        if self.options.unload_flops:
            copies = {copy["qn"] for copy in getattr(self, "copies", [])}
            cells = self.base_netlist.cells
            for net in network.inputs():
                net_id = self.base_netlist.net_ids.get(net)
                if net_id is None or net in copies or net_id in self.unloaded or net_id in self.base.clock_nets:
                    continue
                driver = self.base.driver[net_id]
                if not driver or driver[0] == "port" or cells[driver[0]][0].kind != "flop":
                    continue
                if self.spares.get(driver[0], {}).get("kind") == "flop":
                    continue
                for candidate in self.table.get(self.values[net_id], ()):
                    other = self.base.driver[candidate]
                    if candidate != net_id and other and cells[other[0]][0].kind == "comb" \
                            and candidate not in self.dead_output:
                        same[net] = names[candidate]
                        break
                else:
                    complement = self.base_net(self.values[net_id] ^ self.mask, False)
                    if complement is not None and cells[self.base.driver[
                            self.base_netlist.net_ids[complement]][0]][0].kind == "comb":
                        replace[net] = complement
            if same or replace:
                self.log("unloaded register outputs: %s" % " ".join(sorted(set(same) | {
                    n for n in replace if n not in (names[u] for u in self.unloaded)})))
        for gate in network.gates:
            gate.inputs = {pin: same.get(net, net) for pin, net in gate.inputs.items()}
        network.outputs = {key: same.get(net, net) for key, net in network.outputs.items()}
        added = {}

        def inverter(net):
            if net not in added:
                added[net] = "%s_unloaded" % net
                network.gates.append(Gate("unload_%s" % net, "INV", {"A": replace[net]}, added[net]))
            return added[net]
        for gate in list(network.gates):
            gate.inputs = {pin: inverter(net) if net in replace else net for pin, net in gate.inputs.items()}
        network.outputs = {key: inverter(net) if net in replace else net for key, net in network.outputs.items()}
        return len(added)

    def rewrite_complements(self, network, allow_dead):
        """A gate whose complement a base net carries becomes an inverter of
        that net, which the next mapping takes into the gates after it."""
        values = self.network_values(network)
        count = 0
        for gate in network.gates:
            if gate.function == "INV":
                continue
            other = self.base_net(values[gate.output] ^ self.mask, allow_dead)
            if other is not None:
                gate.function, gate.master, gate.inputs = "INV", None, {"A": other}
                count += 1
        network.sweep_dead()
        return count

    def check_network(self, network, label):
        """Outputs against the ECO patch's on the same values."""
        expected = getattr(self, "expected", None) or self.cones
        reference = self.network_values(expected)
        values = self.network_values(network)
        for key, net in expected.outputs.items():
            if self.value_of(network.outputs[key], values) != self.value_of(net, reference):
                fail("mapping %s: output %s differs from the ECO patch" % (label, key))

    # The cones rebuilt around a mask

    def masked_cones(self):
        """An output that equals the base net it replaces masked by one
        signal becomes one gate on that net. An output that equals that net
        only while the mask lets it through becomes a mux of the net and the
        output's cone with the mask's value put in. The rest keep their
        cones. A replaced net in another output's fan-out is read with its
        new value, and since every replaced net lies before its own loads no
        loop can close."""
        cones = self.cones
        values = self.network_values(cones)
        mask = self.mask
        names = self.base_netlist.net_names
        self.forms = {}
        divisors = []
        seen = set()
        for gate in cones.ordered():
            if values[gate.output] not in seen:
                seen.add(values[gate.output])
                divisors.append((values[gate.output], gate.output))
        base_divisors = []
        for value, nets in self.table.items():
            live = [n for n in nets if n not in self.dead_output]
            if live and value not in seen:
                base_divisors.append((value, names[live[0]]))

        # out ^ io = (from ^ if) & (d ^ id), cone nodes tried first
        forms = {}
        for group in self.move_groups:
            key = group["key"]
            out = self.value_of(cones.outputs[key], values)
            source = self.value_of(group["from"], {})
            found = []
            for invert_out in (False, True):
                target = out ^ (mask if invert_out else 0)
                for invert_from in (False, True):
                    kept = source ^ (mask if invert_from else 0)
                    if target & (mask ^ kept):
                        continue
                    for pool, limit in ((divisors, len(divisors)), (base_divisors, 2)):
                        hits = 0
                        for value, net in pool:
                            if net == cones.outputs[key]:
                                continue
                            for invert_d in (False, True):
                                if ((value ^ (mask if invert_d else 0)) ^ target) & kept == 0:
                                    found.append((net, invert_d, invert_from, invert_out))
                                    hits += 1
                                    break
                            if hits >= limit:
                                break
            forms[key] = found
        count = {}
        for found in forms.values():
            for net, invert_d, _, _ in set((f[0], f[1], 0, 0) for f in found):
                count[(net, invert_d)] = count.get((net, invert_d), 0) + 1
        if not count:
            return None
        (mask_net, mask_inverted), covered = max(count.items(), key=lambda item: (item[1], item[0][0] in values))
        self.log("mask %s%s covers %d of %d load groups" % ("!" if mask_inverted else "", mask_net, covered,
                                                            len(self.move_groups)))
        mask_value = self.value_of(mask_net, values) ^ (mask if mask_inverted else 0)

        gates = [g.copy() for g in cones.gates]
        outputs = dict(cones.outputs)
        serial = [0]

        def gate(function, inputs):
            serial[0] += 1
            name = "mask_g%d" % serial[0]
            gates.append(Gate(name, function, inputs, "mask_n%d" % serial[0]))
            return gates[-1].output

        def polarity(net, inverted):
            return gate("INV", {"A": net}) if inverted else net

        cofactors = 0
        for group in self.move_groups:
            key = group["key"]
            chosen = [f for f in forms[key] if (f[0], f[1]) == (mask_net, mask_inverted)]
            if chosen:
                self.forms[key] = "mask"
                _, invert_d, invert_from, invert_out = chosen[0]
                both = gate("AND2", {"A": polarity(group["from"], invert_from), "B": polarity(mask_net, invert_d)})
                outputs[key] = polarity(both, invert_out)
                continue
            out = self.value_of(cones.outputs[key], values)
            source = self.value_of(group["from"], {})
            for invert_from in (False, True):
                kept = source ^ (mask if invert_from else 0)
                if (out ^ kept) & mask_value:
                    continue
                # The cone with the mask's net held at its value where the mask is low
                held = "<1>" if mask_inverted else "<0>"
                copies = {}
                driven = {g.output: g for g in cones.gates}
                stack = [cones.outputs[key]]
                cone = []
                while stack:
                    net = stack.pop()
                    if net in copies or net not in driven or net == mask_net:
                        continue
                    copies[net] = "%s_c%s" % (net, key)
                    cone.append(driven[net])
                    stack.extend(driven[net].inputs.values())
                for original in cone:
                    inputs = {}
                    for pin, net in original.inputs.items():
                        inputs[pin] = held if net == mask_net else copies.get(net, net)
                    gates.append(Gate(original.name + "_c" + key, original.function, inputs, copies[original.output],
                                      original.master))
                rest = copies.get(cones.outputs[key], cones.outputs[key])
                # Where the base net is low whenever the mask stops it (its
                # cone already reads masked nets), the output is the base net
                # OR the cofactor in the forced cycle: one stage on the base
                # net, the cofactor early
                if self.options.or_form:
                    probe = Network(gates + [], {"rest": rest})
                    rest_value = self.value_of(rest, self.network_values(probe))
                    if kept & (mask ^ mask_value) & (mask ^ rest_value) == 0:
                        forced = gate("INV", {"A": mask_net}) if not mask_inverted else mask_net
                        term = gate("AND2", {"A": forced, "B": rest})
                        outputs[key] = gate("OR2", {"A": polarity(group["from"], invert_from), "B": term})
                        cofactors += 1
                        self.forms[key] = "held"
                        self.log("held output %s: base net OR the forced cycle's cofactor" % group["from"])
                        break
                if not mask_inverted:
                    outputs[key] = gate("MUX2", {"S": mask_net, "A": polarity(group["from"], invert_from), "B": rest})
                else:
                    outputs[key] = gate("MUX2", {"S": mask_net, "A": rest, "B": polarity(group["from"], invert_from)})
                cofactors += 1
                self.forms[key] = "held"
                break
        # The mask stays one net, which the mapping must not copy
        outputs[MASK_KEY] = mask_net
        network = Network(gates, outputs)
        network.sweep_dead()
        self.check_network(network, "masked cones")
        self.log("masked cones: %d gates before mapping, %d outputs as a mux with a cofactored cone" % (
            len(network.gates), cofactors))
        return network

    # Masks pushed to early inputs

    def earliest_equal(self, net, load_ps=None):
        """The base net that carries the value of 'net' or its complement with
        the earliest arrival on the base layout: (name, inverted)."""
        names = self.base_netlist.net_names
        value = self.value_of(net, {})
        best = (self.arrival.get(net, (float("inf"),))[0], net, False)
        for inverted, wanted in ((False, value), (True, value ^ self.mask)):
            for net_id in self.table.get(wanted, ()):
                name = names[net_id]
                if net_id in self.unloaded or net_id in self.dead_output:
                    continue
                # A register's own output is left alone: a new load on a
                # x1 flop output slows every path from it
                driver = self.base.driver[net_id]
                if driver and driver[0] != "port" and self.base_netlist.cells[driver[0]][0].kind == "flop":
                    continue
                arrival = self.arrival.get(name, (float("inf"),))[0]
                # Each pushed gate already on a net counts against it, so
                # that the loads spread over the nets of one value
                arrival += (self.options.push_load_ps if load_ps is None else load_ps) * self.push_uses.get(name, 0)
                if arrival < best[0]:
                    best = (arrival, name, inverted)
        return best[1], best[2], best[0]

    def push_masks(self, network):
        """A masked pending net whose driver is a gate of AND and OR terms
        takes the mask on the driver's early inputs instead: the subset of
        its input pins (and of the pins of a gate that feeds it alone) whose
        masking gives the masked value, cheapest by the base arrival of the
        net that carries the pin's value (or its complement) plus the wire
        from that net's driver through the nearest spare site to the pin.
        The net's loads then stay where they are. Each pushed pin gets gates
        of its own after the mapping (pushed_gates), so that no mapping joins
        two pins' masks into one net across the block."""
        from itertools import combinations
        base = self.base_netlist
        cells = base.cells
        mask = self.mask
        if MASK_KEY not in network.outputs:
            fail("--push-mask: the patch has no mask")
        mask_net = network.outputs[MASK_KEY]
        values = self.network_values(network)
        through = self.value_of(mask_net, values)
        self.pushed = []
        self.push_uses = {}
        site_places = {}
        for name, spare in self.spares.items():
            site_places.setdefault(spare["site"], []).append(self.layout.place(name))
        centres = {site: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
                   for site, places in site_places.items()}

        def cost(cell, pin, root=None):
            source, inverted, arrival = self.earliest_equal(base.net_names[cells[cell][1][pin]])
            start = self.driver_place(source)
            # A pin of a feeder reaches the driver through a copy of that
            # feeder: its wire ends at the driver's pin, and the copy is one
            # stage more
            end = self.layout.place(*root) if root else self.layout.place(cell, pin)
            arrival += self.options.push_stage_ps if root else 0.0
            hop = min(abs(start[0] - c[0]) + abs(start[1] - c[1]) + abs(c[0] - end[0]) + abs(c[1] - end[1])
                      for c in centres.values())
            return arrival + self.options.push_ps_per_um * hop
        for net in self.options.push_mask:
            groups = [g for g in self.move_groups if g["from"] == net and g["key"] in network.outputs]
            if len(groups) != 1:
                fail("--push-mask %s: not one load group on that net" % net)
            group = groups[0]
            target = self.value_of(network.outputs[group["key"]], values)
            factor = mask_net
            through = self.value_of(mask_net, values)
            if self.forms.get(group["key"]) != "mask":
                # A held output that is its base net AND a factor: the
                # factor is the output's cone with the base net at 1
                factor = self.cofactor(network, network.outputs[group["key"]], net)
                values = self.network_values(network)
                through = self.value_of(factor, values)
                if target != self.value_of(net, {}) & through:
                    self.log("push-mask %s: the output is not its base net AND a factor; it stays" % net)
                    continue
            driver = self.base.driver[base.net_ids[net]]
            master, connections = cells[driver[0]]
            if master.kind != "comb":
                fail("--push-mask %s: driven by %s, not by logic" % (net, driver[0]))
            feeders = {}
            candidates = []
            for pin in master.inputs:
                candidates.append((driver[0], pin))
                feeder = self.base.driver[connections[pin]]
                # A feeder with other loads is copied for this pin if one
                # of its own pins is chosen
                if feeder and feeder[0] != "port" and cells[feeder[0]][0].kind == "comb" \
                        and feeder[0] not in self.base.clock_cells and len(cells[feeder[0]][0].outputs) == 1 \
                        and (self.options.push_copy_feeders or len(self.base.loads[connections[pin]]) == 1):
                    feeders[pin] = feeder[0]
                    candidates += [(feeder[0], p) for p in cells[feeder[0]][0].inputs]

            root_of = {f: (driver[0], p) for p, f in feeders.items()
                       if len(self.base.loads[connections[p]]) > 1}

            def output_with(masked):
                def read(cell, pin):
                    value = self.values[cells[cell][1][pin]]
                    return value & through if (cell, pin) in masked else value
                inputs = []
                for pin in master.inputs:
                    if pin in feeders:
                        inner = cells[feeders[pin]][0]
                        function = inner.functions[inner.outputs[0]].compile(inner.inputs)
                        inputs.append(function(mask, *[read(feeders[pin], p) for p in inner.inputs]))
                        if (driver[0], pin) in masked:
                            inputs[-1] &= through
                    else:
                        inputs.append(read(driver[0], pin))
                return master.functions[driver[1]].compile(master.inputs)(mask, *inputs)
            found = None
            for size in (1, 2, 3):
                for subset in combinations(candidates, size):
                    if output_with(set(subset)) != target:
                        continue
                    latest = max(cost(c, p, root_of.get(c)) for c, p in subset)
                    if found is None or latest < found[0]:
                        found = (latest, subset)
                if found:
                    break
            if found is None:
                self.log("push-mask %s: no subset of early pins gives the masked value; it stays masked" % net)
                continue
            del network.outputs[group["key"]]
            self.move_groups.remove(group)
            shared = {}
            for cell, pin in found[1]:
                root_pin = [p for p, f in feeders.items() if f == cell and cell != driver[0]]
                if root_pin and len(self.base.loads[connections[root_pin[0]]]) > 1:
                    shared.setdefault((cell, root_pin[0]), []).append(pin)
            for (feeder, root_pin), pins in shared.items():
                # The feeder's copy with its chosen pins masked drives the
                # driver's pin; the feeder keeps its other loads unchanged.
                # Its gates are mapped on their own after the mapping.
                inner, inner_connections = cells[feeder]
                inputs = {}
                for p in inner.inputs:
                    net_name = base.net_names[inner_connections[p]]
                    source, inverted, _ = self.earliest_equal(net_name)
                    self.push_uses[source] = self.push_uses.get(source, 0) + 1
                    inputs[p] = {"source": source, "inverted": inverted, "masked": p in pins}
                key = "p%d" % (len(self.pushed) + 1)
                self.pushed.append({"key": key, "kind": "feeder", "feeder": feeder, "master": inner.name,
                                    "inputs": inputs, "factor": factor, "through": through,
                                    "cell": driver[0], "pin": root_pin})
                if factor != mask_net:
                    network.outputs["f" + key] = factor
                self.forms[key] = "mask"
                self.move_groups.append({"key": key, "from": base.net_names[connections[root_pin]],
                                         "loads": [(driver[0], root_pin)]})
                self.log("push-mask %s: %s/%s takes a copy of %s with %s masked" % (
                    net, driver[0], root_pin, feeder, " ".join(pins)))
            for cell, pin in found[1]:
                if any(cell == f for f, _ in shared):
                    continue
                source, inverted, arrival = self.earliest_equal(base.net_names[cells[cell][1][pin]])
                self.push_uses[source] = self.push_uses.get(source, 0) + 1
                key = "p%d" % (len(self.pushed) + 1)
                self.pushed.append({"key": key, "source": source, "inverted": inverted, "cell": cell, "pin": pin,
                                    "factor": factor, "through": through})
                if factor != mask_net:
                    network.outputs["f" + key] = factor
                self.forms[key] = "mask"
                self.move_groups.append({"key": key, "from": base.net_names[cells[cell][1][pin]],
                                         "loads": [(cell, pin)]})
                self.log("push-mask %s: %s/%s takes %s%s masked (%.0f ps on the base, %.0f with the wire)" % (
                    net, cell, pin, "!" if inverted else "", source, arrival, cost(cell, pin, root_of.get(cell))))
        for net in self.options.push_direct:
            # Groups whose new net is their base net masked: each load gets
            # its own pair of gates from the earliest net of that value, after
            # the pushed masks, whose loads count against a source net
            groups = [g for g in self.move_groups if g["from"] == net and g["key"] in network.outputs]
            if not groups:
                fail("--push-direct %s: no load group on that net" % net)
            for group in groups:
                target = self.value_of(network.outputs[group["key"]], values)
                through = self.value_of(mask_net, values)
                # The net held low in the forced cycle, or held high
                if target == self.value_of(net, {}) & through:
                    mode = "and"
                elif target == self.value_of(net, {}) | (through ^ mask):
                    mode = "or"
                else:
                    fail("--push-direct %s: the group's new net is not the net held in the forced cycle" % net)
                del network.outputs[group["key"]]
                self.move_groups.remove(group)
                for cell, pin in group["loads"]:
                    source, inverted, arrival = self.earliest_equal(net, self.options.push_direct_load_ps)
                    self.push_uses[source] = self.push_uses.get(source, 0) + 1
                    key = "p%d" % (len(self.pushed) + 1)
                    self.pushed.append({"key": key, "source": source, "inverted": inverted, "cell": cell,
                                        "pin": pin, "factor": mask_net, "through": through, "mode": mode})
                    self.forms[key] = "mask"
                    self.move_groups.append({"key": key, "from": net, "loads": [(cell, pin)]})
                    self.log("push-direct %s: %s/%s takes %s%s masked (%.0f ps on the base)" % (
                        net, cell, pin, "!" if inverted else "", source, arrival))
        network.sweep_dead()
        # The mask stays an input of the network while pushed gates read it
        self.pushed_mask = mask_net
        self.pushed_through = through

    def cofactor(self, network, net, base_net):
        """A copy of the cone of 'net' with the base net held at 1."""
        driven = network.drivers()
        copies = {}
        stack = [net]
        cone = []
        while stack:
            current = stack.pop()
            if current in copies or current not in driven:
                continue
            copies[current] = "%s_at1_%s" % (current, base_net)
            cone.append(driven[current])
            stack.extend(driven[current].inputs.values())
        for original in cone:
            inputs = {pin: ("<1>" if value == base_net else copies.get(value, value))
                      for pin, value in original.inputs.items()}
            network.gates.append(Gate(original.name + "_at1", original.function, inputs, copies[original.output],
                                      original.master))
        return copies.get(net, net)

    def pushed_gates(self, network, trial=None, label="push"):
        """The pushed masks' gates, added after the mapping: a NOR2 of the
        complement and the inverted mask copy's output where both exist,
        else a NAND2 and an INV."""
        if not getattr(self, "pushed", None):
            return
        mask_net = self.pushed_mask
        for copy in self.copies:
            if copy["source"] == mask_net or copy["of"] == "mask":
                mask_net = copy["qn"]
        # A second copy of the mask, where one is given, drives the pushed
        # gates, so that neither copy's output carries every mask reader
        for copy in self.copies:
            if copy["of"] == "mask2":
                mask_net = copy["qn"]
        forced = None
        for copy in self.copies:
            if copy["of"] == "!mask":
                forced = copy["qn"]
        for item in self.pushed:
            output = "push_%s" % item["key"]
            if item.get("kind") == "feeder":
                # A copy of the feeder with its masked pins, mapped alone so
                # that no other pin's mask joins it
                factor = network.outputs["f" + item["key"]] if item["factor"] != self.pushed_mask else mask_net
                gates = []
                inputs = {}
                for pin, entry in item["inputs"].items():
                    data = entry["source"]
                    if entry["inverted"]:
                        data = "%s_%s_inv" % (output, pin)
                        gates.append(Gate(data, "INV", {"A": entry["source"]}, data))
                    if entry["masked"]:
                        masked = "%s_%s_masked" % (output, pin)
                        gates.append(Gate(masked, "AND2", {"A": data, "B": factor}, masked))
                        data = masked
                    inputs[pin] = data
                gates.append(Gate(output, None, inputs, output, item["master"]))
                small = map_network(Network(gates, {"y": output}), self.library, trial, self.options.work,
                                    "%s_%s" % (label, item["key"]), self.options.yosys)
                if forced:
                    for gate in small.gates:
                        if gate.function == "INV" and gate.inputs["A"] == mask_net:
                            small.rename({gate.output: forced})
                    small.sweep_dead()
                network.gates.extend(small.gates)
                network.outputs[item["key"]] = small.outputs["y"]
                continue
            if item["factor"] != self.pushed_mask:
                # A held output's factor: mapped with the rest, read here
                factor = network.outputs["f" + item["key"]]
                data = item["source"]
                if item["inverted"]:
                    data = "push_%s_inv" % item["key"]
                    network.gates.append(Gate("push_%s_inv" % item["key"], "INV", {"A": item["source"]}, data))
                nand = "push_%s_nand" % item["key"]
                network.gates.append(Gate("push_%s_nand" % item["key"], "NAND2", {"A": data, "B": factor}, nand))
                network.gates.append(Gate("push_%s_out" % item["key"], "INV", {"A": nand}, output))
                network.outputs[item["key"]] = output
                continue
            if item.get("mode") == "or":
                # The net OR the forced cycle: a NAND2 of its complement and
                # the mask
                data = item["source"]
                if not item["inverted"]:
                    data = "push_%s_inv" % item["key"]
                    network.gates.append(Gate("push_%s_inv" % item["key"], "INV", {"A": item["source"]}, data))
                network.gates.append(Gate("push_%s_nand" % item["key"], "NAND2", {"A": data, "B": mask_net}, output))
            elif item["inverted"] and forced:
                network.gates.append(Gate("push_%s_nor" % item["key"], "NOR2", {"A": item["source"], "B": forced},
                                          output))
            else:
                data = item["source"]
                if item["inverted"]:
                    data = "push_%s_inv" % item["key"]
                    network.gates.append(Gate("push_%s_inv" % item["key"], "INV", {"A": item["source"]}, data))
                nand = "push_%s_nand" % item["key"]
                network.gates.append(Gate("push_%s_nand" % item["key"], "NAND2", {"A": data, "B": mask_net}, nand))
                network.gates.append(Gate("push_%s_out" % item["key"], "INV", {"A": nand}, output))
            network.outputs[item["key"]] = output
        values = self.network_values(network)
        cells = self.base_netlist.cells
        for item in self.pushed:
            if item.get("kind") == "feeder":
                inner, inner_connections = cells[item["feeder"]]
                function = inner.functions[inner.outputs[0]].compile(inner.inputs)
                expected = function(self.mask, *[self.values[inner_connections[p]] & item["through"]
                                                 if item["inputs"][p]["masked"] else self.values[inner_connections[p]]
                                                 for p in inner.inputs])
            elif item.get("mode") == "or":
                expected = self.values[cells[item["cell"]][1][item["pin"]]] | (item["through"] ^ self.mask)
            else:
                expected = self.values[cells[item["cell"]][1][item["pin"]]] & item["through"]
            if self.value_of(network.outputs[item["key"]], values) != expected:
                fail("the pushed mask of %s/%s does not mask its net" % (item["cell"], item["pin"]))

    # Register copies

    def taken_flops(self):
        """The spare flops that take a register, then those that take a copy."""
        return list(self.flop_map.values()) + getattr(self, "copies", [])

    def moved_target(self, network):
        """(instance, pin) of each load that the patch moves, to its new net."""
        target = {}
        for group in self.move_groups:
            if group["key"] in network.outputs:
                for load in group["loads"]:
                    target[load] = network.outputs[group["key"]]
        return target

    def reference(self, network, net):
        """The gates that compute a patch net from register outputs alone: its
        cone in the patch, then the base cells behind the base nets it reads
        (with the patch's connections where a base cell's input moves), up to
        flop outputs. Returns (gates in order, flop output nets)."""
        base = self.base_netlist
        driven = network.drivers()
        moved = self.moved_target(network)
        gates = {}
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in gates or current in leaves or current in CONSTANTS:
                continue
            if current in driven:
                gate = driven[current]
                gates[current] = gate.copy()
                stack.extend(gate.inputs.values())
                continue
            net_id = base.net_ids.get(current)
            if net_id is None:
                fail("copy: net %s is neither in the patch nor in the base" % current)
            driver = self.base.driver[net_id]
            if driver is None or driver[0] == "port":
                fail("copy: %s comes from %s, not from registers alone" % (current, driver))
            master, connections = base.cells[driver[0]]
            if master.kind == "flop":
                leaves.add(current)
                continue
            if master.kind != "comb" or driver[0] in self.base.clock_cells or len(master.outputs) != 1:
                fail("copy: %s is driven by %s (%s), not by logic of one output" % (current, driver[0], master.name))
            inputs = {}
            for pin in master.inputs:
                inputs[pin] = moved.get((driver[0], pin), base.net_names[connections[pin]])
            gates[current] = Gate("ref_" + driver[0], None, inputs, current, master.name)
            stack.extend(inputs.values())
        order = Network(list(gates.values()), {"out": net}).ordered()
        return order, leaves

    def next_state(self, network, leaf, gates, suffix):
        """A gate list computing the value that the flop output net 'leaf'
        takes after the next clock edge with scan_en low: the flop's data
        input as the patch leaves it, through the output's own function."""
        base = self.base_netlist
        instance, pin = self.base.driver[base.net_ids[leaf]]
        master, connections = base.cells[instance]
        if "D" not in master.inputs or pin not in ("Q", "QN"):
            fail("copy: %s/%s is not the Q or QN of a D flop" % (instance, pin))
        # A copy takes its registers' data inputs as their next values,
        # which holds only for a register on the copy's own clock, ungated
        clock = [connections[p] for p in master.clock_pins if p in connections]
        if len(clock) != 1:
            fail("copy: %s has no single clock pin" % instance)
        net = clock[0]
        for _ in range(100):
            driver = self.base.driver[net]
            if driver is None:
                fail("copy: the clock of %s has no driver" % instance)
            if driver[0] == "port":
                if driver[1] != self.options.clocks[0]:
                    fail("copy: %s is clocked from %s, not %s" % (instance, driver[1], self.options.clocks[0]))
                break
            cell_master, cell_connections = base.cells[driver[0]]
            if cell_master.kind == "gate" or not cell_master.buffer or len(cell_master.inputs) != 1:
                fail("copy: %s's clock passes %s (%s), not buffers alone" % (instance, driver[0], cell_master.name))
            net = cell_connections[cell_master.inputs[0]]
        else:
            fail("copy: the clock of %s is not traced" % instance)
        data = None
        for flop in self.flop_map.values():
            if flop["instance"] == instance:
                data = network.outputs[flop["key"]]
        if data is None:
            data = self.moved_target(network).get((instance, "D"), base.net_names[connections["D"]])
        if pin == "Q":
            return data
        output = "%s%s" % (leaf, suffix)
        gates.append(Gate("next_" + output, "INV", {"A": data}, output))
        return output

    def drop_redundant(self):
        """With a copied net's every load on its copy, a load group whose new
        value its base net already carries moves nothing."""
        values = self.network_values(self.cones)
        copied = {item.partition("=")[0] for item in self.options.copy + self.options.take_all}
        dropped = []
        for group in list(self.move_groups):
            if group["from"] in copied:
                continue
            out = self.cones.outputs[group["key"]]
            if self.value_of(out, values) == self.value_of(group["from"], {}):
                self.move_groups.remove(group)
                del self.cones.outputs[group["key"]]
                self.cones.rename({out: group["from"]})
                dropped.append(group["from"])
        self.cones.sweep_dead()
        self.log("load groups whose base net carries the new value once the copies take every load: %s" % (
            " ".join(dropped) or "none"))

    def drop_dead_groups(self, network, dead_cells):
        """Load groups whose loads all lie on cells that now drive nothing."""
        dropped = []
        for group in list(self.move_groups):
            if group["loads"] and all(cell in dead_cells for cell, _ in group["loads"]):
                self.move_groups.remove(group)
                del network.outputs[group["key"]]
                dropped.append(group["from"])
        network.sweep_dead()
        if dropped:
            self.log("load groups onto cells that drive nothing after the copies: %s" % " ".join(dropped))

    def apply_copies(self, network):
        """Each --copy NET=SPARE puts the value of a patch net on a free spare
        flop a clock early: the flop's data input computes the net's cone
        from the registers' next values, so that its QN equals the net in
        every cycle after a clock edge with scan_en low. NET names a moved
        base net (the loads that the patch moves off it go to the copy) or
        'mask' (every reader of the mask reads the copy)."""
        base = self.base_netlist
        taken = {f["instance"] for f in self.flop_map.values()}
        mask = self.mask
        bare = []
        emptied = set()
        # '!mask' and 'mask2' first: they read the mask before a copy of it
        # replaces it
        for item in sorted(self.options.copy, key=lambda i: not (i.startswith("!") or i.startswith("mask2="))):
            name, _, spare = item.partition("=")
            inverted = name.startswith("!")
            second = name == "mask2"
            if inverted:
                name = name[1:]
                if name != "mask":
                    fail("--copy %s: only the mask has an inverted copy" % item)
            if second:
                name = "mask"
            if self.spares.get(spare, {}).get("kind") != "flop":
                fail("--copy %s: %s is not a spare flop" % (item, spare))
            if spare in taken:
                fail("--copy %s: %s is taken already" % (item, spare))
            taken.add(spare)
            connections = base.cells[spare][1]
            d_was = base.net_names[connections["D"]]
            if d_was not in self.tie_of:
                fail("--copy %s: %s has its D on %s, not on a tie net" % (item, spare, d_was))
            qn = base.net_names[connections["QN"]]
            if name == "mask":
                if MASK_KEY not in network.outputs:
                    fail("--copy mask: the patch has no mask")
                source = network.outputs[MASK_KEY]
                groups = []
            else:
                groups = [g for g in self.move_groups if g["from"] == name and g["key"] in network.outputs]
                if len({network.outputs[g["key"]] for g in groups}) > 1:
                    fail("--copy %s: the groups moving off %s get different nets" % (item, name))
                if groups:
                    source = network.outputs[groups[0]["key"]]
                else:
                    # No group: the net's own value, which the patch may
                    # change through its driver's inputs
                    source = name
                    net_id = base.net_ids[name]
                    bare.append({"from": name, "loads": [(cell, pin) for cell, pin in self.base.loads[net_id]
                                                         if cell != "port"]})
                    groups = [bare[-1]]
            suffix = "_next_%s" % spare
            order, leaves = self.reference(network, source)
            cone = []
            after = {}
            for leaf in sorted(leaves):
                after[leaf] = self.next_state(network, leaf, cone, suffix)
            for gate in order:
                inputs = {pin: after.get(net, net) for pin, net in gate.inputs.items()}
                output = gate.output + suffix
                cone.append(Gate(gate.name + suffix, gate.function, inputs, output, gate.master))
                after[gate.output] = output
            if self.options.copy_simplify:
                self.simplify_cone(network, cone, after[source], [after[leaf] for leaf in sorted(leaves)], spare)
            data = "%s_d" % spare
            value = self.value_of(source, self.network_values(network))
            if second:
                # A second copy of the mask: only the pushed masks' gates
                # read it (pushed_gates), the network's gates keep the first
                cone.append(Gate("copy_" + spare, "INV", {"A": after[source]}, data))
                network.gates.extend(cone)
                network.outputs["d_" + spare] = data
                self.values[base.net_ids[qn]] = value
                self.copies.append({"instance": spare, "key": "d_" + spare, "d_was": d_was, "qn": qn,
                                    "of": "mask2", "source": source, "loads": [],
                                    "reference": [{"function": g.function, "master": g.master,
                                                   "inputs": dict(g.inputs), "output": g.output} for g in order],
                                    "registers": sorted(leaves)})
                self.log("second copy of the mask on %s, for the pushed masks' gates" % spare)
                continue
            if inverted:
                # The flop takes the next value itself, so its QN is the
                # complement; the patch's gates read it wherever they need
                # that complement (the sweeps find it by value)
                cone.append(Gate("copy_" + spare, "BUF", {"A": after[source]}, data))
                order = order + [Gate("ref_not", "INV", {"A": source}, "not_" + source)]
                network.gates.extend(cone)
                network.outputs["d_" + spare] = data
                qn_id = base.net_ids[qn]
                self.values[qn_id] = value ^ mask
                self.table.setdefault(value ^ mask, []).insert(0, qn_id)
                self.copies.append({"instance": spare, "key": "d_" + spare, "d_was": d_was, "qn": qn,
                                    "of": "!" + name, "source": "not_" + source, "loads": [],
                                    "reference": [{"function": g.function, "master": g.master,
                                                   "inputs": dict(g.inputs), "output": g.output} for g in order],
                                    "registers": sorted(leaves)})
                self.log("inverted copy of %s on %s: %d gates from the next values of %d flop outputs" % (
                    name, spare, len(cone), len(leaves)))
                continue
            cone.append(Gate("copy_" + spare, "INV", {"A": after[source]}, data))
            # The copy's QN carries the source's value from here on
            for gate in network.gates:
                gate.inputs = {pin: (qn if net == source else net) for pin, net in gate.inputs.items()}
            for group in groups:
                if "key" in group:
                    del network.outputs[group["key"]]
                    self.move_groups.remove(group)
                driver = self.base.driver[base.net_ids[group["from"]]]
                if driver and driver[0] != "port":
                    emptied.add(driver[0])
            if name == "mask":
                del network.outputs[MASK_KEY]
            network.outputs = {key: (qn if net == source else net) for key, net in network.outputs.items()}
            network.gates.extend(cone)
            network.outputs["d_" + spare] = data
            self.values[base.net_ids[qn]] = value
            loads = [load for group in groups for load in group["loads"]]
            self.copies.append({"instance": spare, "key": "d_" + spare, "d_was": d_was, "qn": qn, "of": name,
                                "source": source, "loads": loads,
                                "reference": [{"function": g.function, "master": g.master, "inputs": dict(g.inputs),
                                               "output": g.output} for g in order],
                                "registers": sorted(leaves)})
            self.log("copy of %s on %s: %d gates from the next values of %d flop outputs, %d loads" % (
                name, spare, len(cone), len(leaves), len(loads)))
            if value in (0, mask):
                fail("--copy %s: the net is constant" % item)
        network.sweep_dead()
        self.drop_dead_groups(network, emptied)
        self.check_copies(network)

    def simplify_cone(self, network, cone, output, inputs, spare):
        """A next value that the copy's value does not depend on, given the
        others, is held constant in its cone, so that the mapping leaves it
        out: judged on the patterns of the base nets' values (8,192 states
        and inputs), and proved afterwards by the copy proof. The valid
        register's next value is one: the force flop's next value is high
        only while the request waits, so the request is still there."""
        base_values = self.network_values(network)

        def value_with(replace):
            values = dict(base_values)
            for gate in cone:
                held = Gate(gate.name, gate.function, {p: replace.get(n, n) for p, n in gate.inputs.items()},
                            gate.output, gate.master)
                values[gate.output] = self.evaluate(held, values)
            return values[output]
        reference = value_with({})
        replace = {}
        for net in inputs:
            for constant in CONSTANTS:
                trial = dict(replace, **{net: constant})
                if value_with(trial) == reference:
                    replace = trial
                    self.log("copy on %s: its value does not depend on %s, held at %s" % (spare, net, constant))
                    break
        for gate in cone:
            gate.inputs = {p: replace.get(n, n) for p, n in gate.inputs.items()}

    def check_copies(self, network):
        """A copy whose data input is constant holds nothing; the copies
        themselves are checked one cycle on by the self-check."""
        values = self.network_values(network)
        for copy in self.copies:
            if self.value_of(network.outputs[copy["key"]], values) in (0, self.mask):
                fail("copy on %s: its data input is constant" % copy["instance"])

    # Mappings

    def trials(self):
        total = {}
        for site in self.available.values():
            for kind, count in site.items():
                total[kind] = total.get(kind, 0) + count
        largest = max(total.values())

        def weight(kind, extra=0.0):
            return extra + largest / max(total.get(kind, 0), 1)
        scarce = {"NAND2": weight("nand"), "NOR2": weight("nor"), "INV": weight("inv"), "AOI21": weight("aoi"),
                  "OAI21": weight("oai"), "AO22": weight("mux"), "AND2": weight("mux", 1.0),
                  "OR2": weight("mux", 1.0), "BUF": 1.0}
        unit = {}
        simple = ["NAND2", "NOR2", "INV"]
        complex_ = simple + ["AOI21", "OAI21"]
        full = complex_ + ["AO22"]
        scripts = (("default", None), ("area", "+strash;dch -f;map -a;topo"),
                   ("rewrite", "+strash;dc2;balance;rewrite;refactor;balance;rewrite;rewrite -z;balance;"
                               "refactor -z;rewrite -z;balance;dch -f;map -a;topo"),
                   ("depth", "+strash;dc2;balance;dch -f;map;topo"))
        found = []
        for cut in ("masked", "eco"):
            for name, functions, areas in (("nand-nor", simple, unit), ("aoi-oai", complex_, unit),
                                           ("ao22", full, unit), ("weighted", full, scarce),
                                           ("and-or", full + ["AND2", "OR2"], scarce)):
                for script_name, script in scripts:
                    for freed in (False, True):
                        found.append({"name": "%s/%s/%s/%s" % (cut, name, script_name, "freed" if freed else "spares"),
                                      "cut": cut, "functions": functions, "areas": areas, "script": script,
                                      "freed": freed, "script_name": script_name})
        return found

    def map_trial(self, trial, label):
        """The cones swept, mapped, swept again, while the mapping shrinks."""
        if trial["cut"] == "masked":
            if self.masked is None:
                return None
            network = self.masked.copy()
        else:
            network = self.cones.copy()
        allow_dead = trial["freed"]
        self.sweep(network, allow_dead)
        best = None
        for round_number in range(self.options.rounds):
            self.rewrite_complements(network, allow_dead)
            boundary = [network.outputs[MASK_KEY]] if MASK_KEY in network.outputs else []
            mapped = map_network(network, self.library, trial, self.options.work, "%s_%d" % (label, round_number),
                                 self.options.yosys, boundary)
            self.sweep(mapped, allow_dead)
            self.check_network(mapped, trial["name"])
            if best is not None and len(mapped.gates) >= len(best.gates):
                break
            best = mapped
            network = mapped.copy()
        # A sweep that finds a gate constant leaves its readers on the
        # constant: map again, which takes the constant into them
        for extra in range(4):
            if best is None or not any(net in CONSTANTS for g in best.gates for net in g.inputs.values()):
                break
            boundary = [best.outputs[MASK_KEY]] if MASK_KEY in best.outputs else []
            best = map_network(best, self.library, trial, self.options.work, "%s_c%d" % (label, extra),
                               self.options.yosys, boundary)
            self.sweep(best, allow_dead)
            self.check_network(best, trial["name"])
        if best is not None and any(net in CONSTANTS for g in best.gates for net in g.inputs.values()):
            fail("mapping %s: a gate still reads a constant" % trial["name"])
        # The pushed masks' own gates, which no mapping may join
        if best is not None:
            self.pushed_gates(best, trial, label + "_push")
        # After the mapping, so that its choice of gates stays as it was
        if best is not None and self.unload(best):
            self.check_network(best, trial["name"])
        return best

    # Slots and fixed pins

    def slots(self, freed, kept):
        slots = []
        for name in sorted(self.spares):
            spare = self.spares[name]
            if spare["kind"] != "flop":
                slots.append({"instance": name, "site": spare["site"], "kind": spare["kind"], "master": spare["master"],
                              "place": self.layout.place(name), "constants": True})
        if freed:
            read_by_dead = set()
            for name in self.dead:
                master, connections = self.base_netlist.cells[name]
                read_by_dead.update(connections[p] for p in master.inputs if p in connections)
            for name in self.dead:
                master, connections = self.base_netlist.cells[name]
                outputs = [connections[p] for p in master.outputs if p in connections]
                # A freed cell whose output another dead cell reads stays, so
                # that no placed input is left floating
                if master.kind != "comb" or not master.inputs or name in kept or read_by_dead & set(outputs):
                    continue
                slots.append({"instance": name, "site": "freed", "kind": master.name, "master": master.name,
                              "place": self.layout.place(name), "constants": False})
        return slots

    def options_for(self, network, slots):
        options = []
        for gate in network.gates:
            choices = {}
            for index, slot in enumerate(slots):
                template = self.realizer.realize(slot["master"], gate.function, slot["constants"])
                if template is None:
                    continue
                exact = slot["site"] == "freed" or KIND_FUNCTION.get(slot["kind"]) == gate.function
                choices[index] = {"template": template, "penalty": 0.0 if exact else self.options.substitute_cost}
            options.append(choices)
        return options

    def driver_place(self, net):
        net_id = self.base_netlist.net_ids.get(net)
        if net_id is None:
            fail("net %s is not in the base netlist" % net)
        driver = self.base.driver[net_id]
        if driver is None:
            fail("base net %s has no driver" % net)
        if driver[0] == "port":
            return self.layout.ports.get(driver[1])
        return self.layout.place(driver[0], driver[1])

    def load_cap(self, instance, pin):
        master = self.base_netlist.cells[instance][0]
        return self.timing.pin_cap(master.name, pin)

    def fixed_pins(self, network):
        """Pins of each patch net that lie outside the patch's gates: the
        driver (a base net's) and the moved loads and flop inputs."""
        driven = network.drivers()
        pins = {}

        def entry(net):
            if net not in pins:
                pins[net] = {"driver": None if net in driven else self.driver_place(net), "loads": []}
            return pins[net]
        for net in network.inputs():
            entry(net)
        for group in self.move_groups:
            target = entry(network.outputs[group["key"]])
            for instance, pin in group["loads"]:
                target["loads"].append((self.layout.place(instance, pin), self.load_cap(instance, pin)))
        for flop in self.taken_flops():
            target = entry(network.outputs[flop["key"]])
            target["loads"].append((self.layout.place(flop["instance"], "D"), self.load_cap(flop["instance"], "D")))
        return pins

    def base_net_pins(self, net):
        net_id = self.base_netlist.net_ids[net]
        points = [self.driver_place(net)]
        for cell, pin in self.base.loads[net_id]:
            points.append(self.layout.ports.get(pin) if cell == "port" else self.layout.place(cell, pin))
        return [p for p in points if p is not None]

    def nearest_site(self, point):
        best = None
        for site in SITES:
            places = [self.layout.place(n) for n, s in self.spares.items() if s["site"] == site]
            centre = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            distance = abs(centre[0] - point[0]) + abs(centre[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, site)
        return best[1]

    def place(self, network, freed):
        """Gates onto spares and buffers, then the split of the mask copies'
        readers, in which every other gate keeps its spare."""
        placement = self.place_gates(network, freed)
        if placement.missing:
            return placement
        split = self.split_copies(network, placement) if self.options.split_copies else None
        if split is not None:
            trial = self.place_once(split, freed, start=placement.assignment)
            if trial.missing:
                self.log("split copies: no spare inverter left")
            else:
                network.gates, network.outputs = split.gates, split.outputs
                placement = trial
        if self.options.late_copy:
            late = self.late_copies(network)
            trial = self.place_once(late, freed, start=placement.assignment)
            if trial.missing:
                fail("late copies: the placement lost a spare")
            network.gates, network.outputs = late.gates, late.outputs
            placement = trial
        return placement

    def late_copies(self, network):
        """Each --late-copy NET=SPARE, once the gates are placed: the patch's
        readers of NET read a spare flop that holds NET's value a clock
        early. Its data input goes on a net that already carries the
        complement of NET's next value, so that no gate is added and the
        placement stays as it was."""
        base = self.base_netlist
        late = network.copy()
        taken = {flop["instance"] for flop in self.flop_map.values()} | {copy["instance"] for copy in self.copies}
        values = self.network_values(late)
        for item in self.options.late_copy:
            name, _, spare = item.partition("=")
            if self.spares.get(spare, {}).get("kind") != "flop" or spare in taken:
                fail("--late-copy %s: %s is no free spare flop" % (item, spare))
            taken.add(spare)
            connections = base.cells[spare][1]
            d_was = base.net_names[connections["D"]]
            if d_was not in self.tie_of:
                fail("--late-copy %s: %s has its D on %s, not on a tie net" % (item, spare, d_was))
            qn = base.net_names[connections["QN"]]
            readers = [gate for gate in late.gates if name in gate.inputs.values()]
            if not readers:
                fail("--late-copy %s: no gate of the patch reads %s" % (item, name))
            suffix = "_next_%s" % spare
            order, leaves = self.reference(late, name)
            cone = []
            after = {}
            for leaf in sorted(leaves):
                after[leaf] = self.next_state(late, leaf, cone, suffix)
            for gate in order:
                inputs = {pin: after.get(net, net) for pin, net in gate.inputs.items()}
                cone.append(Gate(gate.name + suffix, gate.function, inputs, gate.output + suffix, gate.master))
                after[gate.output] = gate.output + suffix
            known = dict(values)
            for gate in cone:
                known[gate.output] = self.evaluate(gate, known)
            wanted = self.value_of(after[name], known) ^ self.mask
            data = next((net for net, value in values.items() if value == wanted), None) or self.base_net(wanted, False)
            if data is None:
                fail("--late-copy %s: no net carries the complement of the next value of %s" % (item, name))
            for gate in readers:
                gate.inputs = {pin: (qn if net == name else net) for pin, net in gate.inputs.items()}
            late.outputs["d_" + spare] = data
            self.values[base.net_ids[qn]] = self.value_of(name, {})
            self.copies.append({"instance": spare, "key": "d_" + spare, "d_was": d_was, "qn": qn, "of": name,
                                "source": name, "loads": [],
                                "reference": [{"function": g.function, "master": g.master, "inputs": dict(g.inputs),
                                               "output": g.output} for g in order],
                                "registers": sorted(leaves)})
            self.log("late copy of %s on %s for %d readers, data input on %s" % (name, spare, len(readers), data))
        return late

    def place_gates(self, network, freed):
        """Gates onto spares, then buffers on the heaviest nets where spare
        buffers are left and the worst slack gains by them."""
        if self.options.duplicate:
            self.duplicate(network)
        placement = self.place_once(network, freed)
        if self.options.max_slew_ps and not placement.missing:
            slow = self.slow_outputs(network, placement)
            if slow:
                buffered = self.buffer_nets(network, placement, only=set(slow))
                if buffered is not None:
                    trial = self.place_once(buffered, freed)
                    if not trial.missing:
                        self.log("slew: a buffer after %s (estimated %s ps at SS)" % (
                            " ".join(slow), " ".join("%.0f" % v for v in slow.values())))
                        network.gates, network.outputs = buffered.gates, buffered.outputs
                        placement = trial
                    else:
                        self.log("slew: no spare buffer left for %s" % " ".join(slow))
        if not self.options.buffer_load or placement.missing or not (self.arrival and self.required):
            return placement
        estimate = self.estimates(network, placement)
        if not estimate or not estimate["slack"]:
            return placement
        worst = min(estimate["slack"].values())
        buffered = self.buffer_nets(network, placement)
        if buffered is None:
            return placement
        trial = self.place_once(buffered, freed)
        if trial.missing:
            return placement
        estimate = self.estimates(buffered, trial)
        if estimate and estimate["slack"] and min(estimate["slack"].values()) > worst:
            network.gates, network.outputs = buffered.gates, buffered.outputs
            trial.buffers = len(buffered.gates) - len(placement.gates)
            return trial
        return placement

    def duplicate(self, network):
        """A gate read both by a gate that drives moved loads and by other
        gates is copied for the former, so that each can sit near its own
        loads."""
        outputs = {net for key, net in network.outputs.items() if key != MASK_KEY}
        readers = {}
        for index, gate in enumerate(network.gates):
            for net in set(gate.inputs.values()):
                readers.setdefault(net, []).append(index)
        copies = 0
        for gate in list(network.gates):
            if gate.output in outputs or gate.output == network.outputs.get(MASK_KEY):
                continue
            reading = readers.get(gate.output, [])
            final = [i for i in reading if network.gates[i].output in outputs]
            if not final or len(final) == len(reading):
                continue
            copy = "%s_copy" % gate.output
            network.gates.append(Gate(gate.name + "_copy", gate.function, dict(gate.inputs), copy, gate.master))
            for index in final:
                reader = network.gates[index]
                reader.inputs = {pin: copy if net == gate.output else net for pin, net in reader.inputs.items()}
            copies += 1
        return copies

    def split_copies(self, network, placement):
        """Readers of a mask copy at another site than the copy's read the
        complementary copy through an inverter there, since that copy's wire
        already runs to those sites: the copy's own output then stays short."""
        copies = {copy["of"]: copy for copy in self.copies}
        split = network.copy()

        def site_of(index):
            slot = placement.assignment[index]
            return placement.slots[slot]["site"] if slot is not None else None
        if "mask" not in copies or "!mask" not in copies:
            return None

        def far_readers(copy):
            home = self.spares[copy["instance"]]["site"]
            return sorted(i for i in placement.readers.get(copy["qn"], ()) if site_of(i) not in (None, home))

        # One of the two splits: the complement then carries both values to
        # the far sites, so the copy with the more far readers gets it
        pair = [(copies["!mask"], copies["mask"]), (copies["mask"], copies["!mask"])]
        pair.sort(key=lambda item: -len(far_readers(item[0])))
        for copy, complement in pair[:1]:
            far = far_readers(copy)
            reached = {site_of(i) for i in placement.readers.get(complement["qn"], ())}
            reached -= {None, self.spares[complement["instance"]]["site"]}
            if not far or not reached:
                continue
            output = "%s_far" % copy["qn"]
            for index in far:
                gate = split.gates[index]
                gate.inputs = {pin: (output if net == copy["qn"] else net) for pin, net in gate.inputs.items()}
            split.gates.append(Gate("split_" + copy["instance"], "INV", {"A": complement["qn"]}, output))
            self.log("split copies: %d readers of %s at %s read an inverter of %s" % (
                len(far), copy["instance"], " ".join(sorted({site_of(i) for i in far})), complement["instance"]))
        return split if len(split.gates) > len(network.gates) else None

    def slow_outputs(self, network, placement):
        """Gates whose output transition at SS, on the estimated load (pins
        and half-perimeter wire), is over --max-slew-ps."""
        slow = {}
        for index, gate in enumerate(network.gates):
            slot = placement.assignment[index]
            if slot is None:
                continue
            entry = placement.fixed.get(gate.output)
            cap = sum(c for _, c in entry["loads"]) if entry else 0.0
            for reader in placement.readers.get(gate.output, ()):
                other = placement.assignment[reader]
                if other is not None:
                    template = placement.options[reader][other]["template"]
                    for pin, source in template["pins"].items():
                        if source is not None and network.gates[reader].inputs[source] == gate.output:
                            cap += self.timing.pin_cap(placement.slots[other]["master"], pin)
            load = cap + WIRE_C * hpwl(placement.net_points(gate.output, placement.assignment))
            master = placement.slots[slot]["master"]
            template = placement.options[index][slot]["template"]
            worst = 0.0
            for pin, source in template["pins"].items():
                if source is not None and self.timing.cell(master)[1].get((pin, template["output"])):
                    worst = max(worst, self.timing.stage(master, pin, template["output"], 40.0, load)[1])
            if worst > self.options.max_slew_ps:
                slow[gate.output] = worst
        return slow

    def buffer_nets(self, network, placement, only=None):
        """The network with a buffer after each gate whose output load is
        over the limit, heaviest first, as many as the spare buffers allow;
        with 'only', after each of those gates' outputs whatever its load."""
        free = sum(count.get("buf", 0) for count in self.available.values())
        loads = []
        for index, gate in enumerate(network.gates):
            entry = placement.fixed.get(gate.output)
            cap = sum(c for _, c in entry["loads"]) if entry else 0.0
            for reader in placement.readers.get(gate.output, ()):
                slot = placement.assignment[reader]
                if slot is not None:
                    template = placement.options[reader][slot]["template"]
                    for pin, source in template["pins"].items():
                        if source is not None and network.gates[reader].inputs[source] == gate.output:
                            cap += self.timing.pin_cap(placement.slots[slot]["master"], pin)
            load = cap + WIRE_C * hpwl(placement.net_points(gate.output, placement.assignment))
            if (gate.output in only) if only is not None else load >= self.options.buffer_load:
                loads.append((load, gate.output))
        if not loads:
            return None
        buffered = network.copy()
        number = 0
        # Buffer names go on from those of an earlier round
        serial = sum(1 for gate in network.gates if gate.name.startswith("buffer_g"))
        for _, net in sorted(loads, reverse=True):
            if number >= free:
                break
            groups = self.reader_groups(network, placement, net) if self.options.split_sites else None
            if groups:
                # Readers at other sites get a buffer each, those beside the
                # driver stay on it
                for site, readers in sorted(groups.items()):
                    if number >= free:
                        break
                    output = "%s_buffered_%s" % (net, site)
                    for index in readers:
                        gate = buffered.gates[index]
                        gate.inputs = {pin: (output if value == net else value) for pin, value in gate.inputs.items()}
                    buffered.gates.append(Gate("buffer_g%d" % (serial + number), "BUF", {"A": net}, output))
                    number += 1
                continue
            output = "%s_buffered" % net
            for gate in buffered.gates:
                gate.inputs = {pin: (output if value == net else value) for pin, value in gate.inputs.items()}
            buffered.outputs = {key: (output if value == net and key != MASK_KEY else value)
                                for key, value in buffered.outputs.items()}
            buffered.gates.append(Gate("buffer_g%d" % (serial + number), "BUF", {"A": net}, output))
            number += 1
        return buffered

    def reader_groups(self, network, placement, net):
        """Readers of a gate's output by the site of their spare, for the
        sites other than the driver's that hold at least two of them; None
        where the net has loads of its own or no such site."""
        if placement.fixed.get(net, {}).get("loads"):
            return None
        driver = placement.assignment[placement.driver[net]]
        home = placement.slots[driver]["site"] if driver is not None else None
        groups = {}
        for reader in placement.readers.get(net, ()):
            slot = placement.assignment[reader]
            if slot is None:
                return None
            groups.setdefault(placement.slots[slot]["site"], []).append(reader)
        remote = {site: readers for site, readers in groups.items()
                  if site != home and len(readers) >= self.options.split_readers}
        return remote or None

    def place_once(self, network, freed, start=None):
        kept = self.kept_dead(network)
        slots = self.slots(freed, kept)
        options = self.options_for(network, slots)
        fixed = self.fixed_pins(network)
        base_pins = {net: self.base_net_pins(net) for net in fixed if net in self.base_netlist.net_ids}
        # Slack measured on a routed metal layout weighs the nets first, since
        # the estimate reads wires from placement and misses their detours
        if self.routed:
            self.reserve(network, slots, options)
        placement = Placement(network, slots, options, fixed, base_pins, self.options.substitute_cost)
        if self.routed:
            placement.weights = self.net_weights(network, {"slack": self.routed}, {})
        if start is not None:
            placement.extend(start)
        else:
            placement.run()

        # Nets on paths with little slack weigh more, a few rounds, and the
        # best worst slack is kept
        if self.arrival and self.required and start is None:
            best = None
            for _ in range(self.options.timing_rounds):
                estimate = self.estimates(network, placement)
                if not estimate or not estimate["slack"] or None in placement.assignment:
                    break
                worst = min(estimate["slack"].values())
                if best is None or worst > best[0] + 0.05:
                    best = (worst, list(placement.assignment), dict(placement.weights))
                placement.weights = self.net_weights(network, estimate, placement.weights)
                placement.run(start=placement.assignment)
            if best is not None:
                estimate = self.estimates(network, placement)
                if estimate and estimate["slack"] and min(estimate["slack"].values()) < best[0]:
                    placement.assignment = best[1]
                    placement.weights = best[2]
                placement.wire = placement.total(placement.assignment)
        usage = {}
        shortfall = {}
        for index, gate in enumerate(network.gates):
            slot = placement.assignment[index]
            if slot is None:
                site = self.nearest_site(placement.wanted[index])
                kind = FUNCTION_KIND.get(gate.function, gate.function)
                shortfall.setdefault(site, {})[kind] = shortfall.get(site, {}).get(kind, 0) + 1
                continue
            site, kind = slots[slot]["site"], slots[slot]["kind"]
            usage.setdefault(site, {})[kind] = usage.get(site, {}).get(kind, 0) + 1
        placement.usage = usage
        placement.shortfall = shortfall
        placement.missing = sum(sum(v.values()) for v in shortfall.values())
        placement.kept = kept
        return placement

    @staticmethod
    def least_slack(network, slack):
        """Least slack of the outputs that each gate's output reaches."""
        least = {}
        for key, net in network.outputs.items():
            if key in slack:
                least[net] = min(least.get(net, float("inf")), slack[key])
        readers = {}
        for gate in network.gates:
            for net in gate.inputs.values():
                readers.setdefault(net, []).append(gate)
        for gate in reversed(network.ordered()):
            reached = [least.get(g.output, float("inf")) for g in readers.get(gate.output, ())]
            least[gate.output] = min([least.get(gate.output, float("inf"))] + reached)
        return least

    def reserve(self, network, slots, options):
        """The site nearest the loads of the outputs that miss on the routed
        layout is kept for the gates on late paths: a gate whose outputs all
        keep more than --reserve-slack pays for a slot there."""
        late = [load for group in self.move_groups if self.routed.get(group["key"], 0.0) < self.options.reserve_slack
                for load in group["loads"]]
        if not late or not self.options.reserve_cost:
            return None
        points = [self.layout.place(instance, pin) for instance, pin in late]
        site = self.nearest_site((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        least = self.least_slack(network, self.routed)
        for index, gate in enumerate(network.gates):
            if least.get(gate.output, float("-inf")) <= self.options.reserve_slack:
                continue
            for slot, choice in options[index].items():
                if slots[slot]["site"] == site:
                    choice["penalty"] += self.options.reserve_cost
        return site

    def net_weights(self, network, estimate, weights):
        """Weight of each net by the least slack of the outputs that its
        gate reaches; a weight only grows from round to round."""
        least = self.least_slack(network, estimate["slack"])
        scale = self.options.timing_scale
        found = dict(weights)
        for gate in network.gates:
            slack = least.get(gate.output, float("inf"))
            if slack == float("inf"):
                continue
            weight = 1.0 + self.options.timing_weight * max(0.0, (scale - slack) / scale)
            for net in list(gate.inputs.values()) + [gate.output]:
                found[net] = max(found.get(net, 1.0), weight)
        return found

    def kept_dead(self, network):
        """Dead cells whose output the patch reads, with the dead cells
        behind them."""
        kept = set()
        stack = [self.base_netlist.net_ids[net] for net in network.inputs() if net in self.base_netlist.net_ids]
        while stack:
            name = self.dead_output.get(stack.pop())
            if name is None or name in kept:
                continue
            kept.add(name)
            master, connections = self.base_netlist.cells[name]
            stack += [connections[p] for p in master.inputs if p in connections]
        return kept

    # Delay estimate

    def input_arrivals(self, network, placement):
        """Arrival and slew at each input net of the patch: the base
        layout's, with the change of its driver's delay under the load that
        the patch gives it (the patch's pins and wire added, the moved loads
        taken away)."""
        cells = self.base_netlist.cells
        moved = {load for group in self.move_groups for load in group["loads"]}
        gained = {}
        for index, gate in enumerate(network.gates):
            slot = placement.assignment[index]
            if slot is None:
                continue
            template = placement.options[index][slot]["template"]
            for cell_pin, source in template["pins"].items():
                if source is not None:
                    entry = gained.setdefault(gate.inputs[source], [0.0, []])
                    entry[0] += self.timing.pin_cap(placement.slots[slot]["master"], cell_pin)
                    entry[1].append(placement.slots[slot]["place"])

        layout = self.layout

        def place(cell, pin):
            return layout.place(cell, pin) if cell in layout.components else None

        arrivals = {}
        for net in network.inputs():
            if net not in self.arrival or net not in self.base_netlist.net_ids:
                continue
            arrival, slew = self.arrival[net]
            net_id = self.base_netlist.net_ids[net]
            driver = self.base.driver[net_id]
            if driver[0] == "port":
                arrivals[net] = (arrival, slew)
                continue
            before = [place(*driver)]
            after = [place(*driver)]
            cap_before = cap_after = 0.0
            for cell, pin in self.base.loads[net_id]:
                at = layout.ports.get(pin) if cell == "port" else place(cell, pin)
                cap = 0.0 if cell == "port" else self.timing.pin_cap(cells[cell][0].name, pin)
                before.append(at)
                cap_before += cap
                if (cell, pin) not in moved:
                    after.append(at)
                    cap_after += cap
            cap_after += gained.get(net, [0.0, []])[0]
            after += gained.get(net, [0.0, []])[1]
            load_before = cap_before + WIRE_C * hpwl([p for p in before if p])
            load_after = cap_after + WIRE_C * hpwl([p for p in after if p])
            master, connections = cells[driver[0]]
            sources = sorted(master.clock_pins) if master.kind == "flop" else master.inputs
            change = 0.0
            slew_change = 0.0
            for source in sources:
                if self.timing.cell(master.name)[1].get((source, driver[1])):
                    delay_after, slew_after = self.timing.stage(master.name, source, driver[1], 40.0, load_after)
                    delay_before, slew_before = self.timing.stage(master.name, source, driver[1], 40.0, load_before)
                    change = max(change, delay_after - delay_before)
                    slew_change = max(slew_change, slew_after - slew_before)
            arrivals[net] = (arrival + change, max(slew + slew_change, 5.0))
        return arrivals

    def path_estimate(self, network, placement, arrivals):
        """Arrival (ps) at each output through the patch's gates on their
        cells, from the given arrivals and slews of its input nets."""
        slots = placement.slots
        assignment = placement.assignment
        readers = {}
        for index, gate in enumerate(network.gates):
            for pin, net in gate.inputs.items():
                readers.setdefault(net, []).append((index, pin))

        def cell_pins(index, gate_pin):
            slot = assignment[index]
            template = placement.options[index][slot]["template"]
            return [pin for pin, source in template["pins"].items() if source == gate_pin]

        def load_of(net):
            entry = placement.fixed.get(net)
            cap = sum(c for _, c in entry["loads"]) if entry else 0.0
            for index, pin in readers.get(net, ()):
                if assignment[index] is not None:
                    master = slots[assignment[index]]["master"]
                    cap += sum(self.timing.pin_cap(master, p) for p in cell_pins(index, pin))
            return cap, hpwl(placement.net_points(net, assignment))

        arrival = {net: (value[0], value[1], None) for net, value in arrivals.items()}
        for gate in network.ordered():
            index = placement.driver[gate.output]
            slot = assignment[index]
            if slot is None:
                continue
            master = slots[slot]["master"]
            template = placement.options[index][slot]["template"]
            pin_cap, length = load_of(gate.output)
            load = pin_cap + WIRE_C * length
            wire = WIRE_R * length * (WIRE_C * length / 2 + pin_cap)
            best = None
            for pin, net in gate.inputs.items():
                if net not in arrival:
                    continue
                start, slew, _ = arrival[net]
                for cell_pin in cell_pins(index, pin):
                    delay, out_slew = self.timing.stage(master, cell_pin, template["output"], slew, load)
                    if best is None or start + delay + wire > best[0]:
                        best = (start + delay + wire, out_slew,
                                {"from": net, "instance": slots[slot]["instance"], "master": master, "pin": cell_pin,
                                 "delay_ps": round(delay, 1), "wire_ps": round(wire, 1), "wire_um": round(length, 1),
                                 "load_ff": round(load, 2), "net": gate.output})
            if best:
                arrival[gate.output] = best
        result = {}
        for key, net in network.outputs.items():
            if key == MASK_KEY or net not in arrival or arrival[net][2] is None:
                continue
            stages = []
            current = net
            while current in arrival and arrival[current][2] is not None:
                stages.append(arrival[current][2])
                current = arrival[current][2]["from"]
            result[key] = {"arrival_ps": round(arrival[net][0], 1), "start": current,
                           "start_ps": round(arrival[current][0], 1), "stages": list(reversed(stages))}
        return result

    def estimates(self, network, placement):
        """Arrivals at the patch's outputs from the base layout's arrivals at
        its inputs; for every output that reads the base net it replaces,
        the delay through the patch from that net; and the slack left at the
        moved loads, less the delay of the patch where a path crosses it
        again further on."""
        if not self.arrival:
            return None
        arrivals = self.input_arrivals(network, placement)
        from_inputs = self.path_estimate(network, placement, arrivals)
        through = {}
        inputs = network.inputs()
        for group in self.move_groups:
            if group["from"] in inputs:
                paths = self.path_estimate(network, placement, {group["from"]: (0.0, 40.0)})
                if group["key"] in paths:
                    through[group["key"]] = paths[group["key"]]
        slack = {}
        for key, required in self.required.items():
            if key not in from_inputs:
                continue
            again = max([through[j]["arrival_ps"] for j in self.crossings.get(key, ()) if j in through] or [0.0])
            slack[key] = round(required - from_inputs[key]["arrival_ps"] - again, 1)

        return {"from_start": from_inputs, "through": through, "slack": slack}

    # The description

    def describe(self, network, placement, trial):
        slots = placement.slots
        base = self.base_netlist
        order = network.ordered()
        names = {}
        for gate in order:
            names[gate.output] = "%s%d" % (NET_PREFIX, len(names) + 1)
        for name in names.values():
            if name in base.net_ids:
                fail("new net %s exists in the base" % name)

        def real(net):
            return names.get(net, net)

        # What each gate serves: the mask, the guard's registers, a masked
        # net, or a net held in the forced cycle
        served = {}
        readers = {}
        for gate in order:
            for net in gate.inputs.values():
                readers.setdefault(net, []).append(gate)
        for key, net in network.outputs.items():
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                served.setdefault(current, set()).add(key)
                driver = network.drivers().get(current)
                if driver:
                    stack.extend(driver.inputs.values())
        flop_keys = {flop["key"] for flop in self.flop_map.values()}
        copy_keys = {copy["key"] for copy in self.copies}
        forms = getattr(self, "forms", {}) if trial["cut"] == "masked" else {}

        def part(net):
            keys = served.get(net, set())
            if MASK_KEY in keys:
                return "mask"
            if keys and keys <= copy_keys:
                return "copy"
            if keys and keys <= flop_keys:
                return "counter"
            if not forms:
                return "cones"
            if any(forms.get(k) == "mask" for k in keys) and not any(forms.get(k) != "mask" for k in keys
                                                                       if k not in flop_keys):
                return "masks"
            return "held"

        gates = []
        ties = []
        for gate in order:
            index = placement.driver[gate.output]
            slot = slots[placement.assignment[index]]
            template = placement.options[index][placement.assignment[index]]["template"]
            master, connections = base.cells[slot["instance"]]
            inputs = {}
            lifted = []
            was = {}
            for pin in master.inputs:
                old = base.net_names[connections[pin]]
                source = template["pins"][pin]
                if source is None:
                    inputs[pin] = old
                    continue
                inputs[pin] = real(gate.inputs[source])
                lifted.append(pin)
                was[pin] = old
            output = {"pin": template["output"], "net": real(gate.output)}
            was[template["output"]] = (base.net_names[connections[template["output"]]]
                                       if template["output"] in connections else "")
            gates.append({"instance": slot["instance"], "master": master.name, "site": slot["site"], "kind": slot["kind"],
                          "function": gate.function, "part": part(gate.output), "inputs": inputs, "lifted": lifted,
                          "output": output, "was": was})
        flops = []
        for register, flop in sorted(self.flop_map.items()):
            flops.append({"instance": flop["instance"], "register": register, "d": real(network.outputs[flop["key"]]),
                          "d_was": flop["d_was"], "qn": flop["qn"]})
        # A copy's reference: the gates that compute its value from the
        # current registers, for the proofs (base nets by name; the patch's
        # nets by the names given here, or a reference net of its own)
        for copy in self.copies:
            local = {g["output"] for g in copy["reference"]}

            def ref_net(net):
                return "ref_%s_%s" % (copy["instance"], net) if net in local else net
            reference = [{"function": g["function"], "master": g["master"],
                          "inputs": {pin: ref_net(net) for pin, net in g["inputs"].items()},
                          "output": ref_net(g["output"])} for g in copy["reference"]]
            flops.append({"instance": copy["instance"], "register": "", "copy_of": copy["of"],
                          "d": real(network.outputs[copy["key"]]), "d_was": copy["d_was"], "qn": copy["qn"],
                          "reference": {"gates": reference, "output": ref_net(copy["source"])},
                          "registers": copy["registers"]})
        moves = []
        for copy in self.copies:
            if copy["loads"]:
                moves.append({"from": copy["of"], "to": copy["qn"],
                              "loads": [{"instance": i, "pin": p} for i, p in copy["loads"]]})
        for group in self.move_groups:
            target = real(network.outputs[group["key"]])
            if target == group["from"]:
                continue
            moves.append({"from": group["from"], "to": target,
                          "loads": [{"instance": i, "pin": p} for i, p in group["loads"]]})

        # Ties: each lifted spare pin, and the pins left on its tie net
        lifted_by_net = {}
        for entry in gates + [{"instance": f["instance"], "site": "flop", "was": {"D": f["d_was"]}, "lifted": ["D"]}
                              for f in flops]:
            if entry["site"] == "freed":
                continue
            for pin in entry["lifted"]:
                lifted_by_net.setdefault(entry["was"][pin], []).append((entry["instance"], pin))
        for net, pins in sorted(lifted_by_net.items()):
            total = len(self.base.loads[base.net_ids[net]])
            for instance, pin in pins:
                ties.append({"instance": instance, "pin": pin, "tie_net": net, "tie_cell": self.tie_of[net],
                             "pins_left": total - len(pins)})

        # Dead cells, kept cells and emptied nets
        reused = {g["instance"] for g in gates if g["site"] == "freed"}
        moved = {(load["instance"], load["pin"]) for move in moves for load in move["loads"]}
        dead = set(self.dead) - placement.kept - reused
        dead_cells = []
        reused_cells = []
        for name in self.dead:
            if name not in dead:
                continue
            master, connections = base.cells[name]
            outputs = [connections[p] for p in master.outputs if p in connections]
            left = 0
            for net in outputs:
                for cell, pin in self.base.loads[net]:
                    if cell == "port" or ((cell, pin) not in moved and cell not in dead):
                        left += 1
            entry = {"instance": name, "master": master.name,
                     "output_net": base.net_names[outputs[0]] if outputs else None, "loads_left": left}
            # A cell that the ECO revision removed but whose output still has
            # live loads carries the function here: it is reused, not dead
            (reused_cells if left else dead_cells).append(entry)
        kept_cells = []
        for name in sorted(placement.kept):
            master, connections = base.cells[name]
            kept_cells.append({"instance": name, "master": master.name,
                               "output_net": base.net_names[connections[master.outputs[0]]]})
        emptied = sorted(g["was"][g["output"]["pin"]] for g in gates if g["was"].get(g["output"]["pin"]))

        # Wire of every net the patch touches
        wire_new = {}
        wire_base = {}
        for net in sorted(placement.nets()):
            cost = placement.net_cost(net, placement.assignment)
            if net in names:
                wire_new[names[net]] = round(cost, 2)
            elif net in base.net_ids:
                wire_base[net] = round(cost, 2)

        usage = {}
        for site in SITES:
            usage[site] = {}
            for kind in sorted(self.available.get(site, {})):
                used = placement.usage.get(site, {}).get(kind, 0)
                if kind == "flop":
                    used = sum(1 for f in flops if self.spares[f["instance"]]["site"] == site)
                usage[site][kind] = {"used": used, "available": self.available[site][kind]}
        if placement.usage.get("freed"):
            usage["freed"] = {kind: {"used": count, "available": None} for kind, count in placement.usage["freed"].items()}
        return {
            "format": FORMAT,
            "mapping": {"name": trial["name"], "functions": trial["functions"], "script": trial["script"],
                        "freed_cells": trial["freed"]},
            "new_nets": [names[g.output] for g in order],
            "gates": gates,
            "flops": flops,
            "moves": moves,
            "dead_cells": dead_cells,
            "reused_cells": reused_cells,
            "kept_cells": kept_cells,
            "emptied_nets": emptied,
            "ties": ties,
            "usage": usage,
            "shortfall": placement.shortfall,
            "spills": self.spills(network, placement),
            "wire": {"new_nets": wire_new, "base_nets": wire_base,
                     "total_um": round(sum(wire_new.values()) + sum(wire_base.values()), 2)},
        }, names

    def run(self):
        self.read_layout()
        self.read_spares()
        self.read_eco_patch()
        self.read_base_timing()
        self.read_routed_slack()
        self.prepare_values()
        if self.options.copy or self.options.take_all:
            self.drop_redundant()
        self.masked = self.masked_cones()
        self.copies = []
        if self.options.copy or self.options.push_mask:
            if self.masked is None:
                fail("register copies and pushed masks need the cones rebuilt around the mask")
            if self.options.push_mask:
                self.push_masks(self.masked)
            if self.options.copy:
                self.apply_copies(self.masked)
            self.expected = self.masked.copy()
        os.makedirs(self.options.work, exist_ok=True)
        results = []
        for number, trial in enumerate(self.trials()):
            if self.options.only and not re.search(self.options.only, trial["name"]):
                continue
            started = time.time()
            network = self.map_trial(trial, "t%02d" % number)
            if network is None:
                continue
            placement = self.place(network, trial["freed"])
            estimate = self.estimates(network, placement) if not placement.missing else None
            slack = min(estimate["slack"].values()) if estimate and estimate["slack"] else None
            functions = {}
            for gate in network.gates:
                functions[gate.function] = functions.get(gate.function, 0) + 1
            summary = {"name": trial["name"], "gates": len(network.gates), "functions": functions,
                       "missing": placement.missing, "shortfall": placement.shortfall,
                       "wire_um": round(placement.wire, 1), "slack_ps": slack,
                       "freed_used": sum(placement.usage.get("freed", {}).values())}
            results.append((summary, trial, network, placement, estimate))
            self.log("trial %-26s %3d gates, %2d without a spare, wire %7.1f um, slack %s, %s (%.0f s)" % (
                trial["name"], len(network.gates), placement.missing, placement.wire,
                "%6.1f" % slack if slack is not None else "-",
                " ".join("%s %d" % item for item in sorted(functions.items())), time.time() - started))
        if not results:
            fail("no mapping was tried")

        # Fewest gates without a spare, then the guard's latest arrival (in
        # steps, since the estimate is rough), then wire
        def rank(result):
            summary = result[0]
            loop = -summary["slack_ps"] if summary["slack_ps"] is not None else float("inf")
            step = round(loop / self.options.loop_step) if loop != float("inf") else float("inf")
            return (summary["missing"], step, summary["wire_um"], summary["gates"])
        results.sort(key=rank)
        summary, trial, network, placement, estimate = results[0]
        self.log("taken: %s" % trial["name"])
        if placement.missing:
            description = self.shortfall_description(network, placement, trial)
        else:
            description, names = self.describe(network, placement, trial)
            description["loop"] = self.loop_report(estimate, names)
        description["trials"] = [r[0] for r in results]
        description["inputs"] = {"base_netlist": self.options.base, "base_md5": md5(self.options.base),
                                 "base_def": self.options.def_file, "eco_netlist": self.options.eco,
                                 "eco_md5": md5(self.options.eco), "eco_patch": self.options.patch,
                                 "eco_patch_md5": md5(self.options.patch), "base_timing": self.options.base_timing}
        return description

    def spills(self, network, placement):
        """Gates on a spare away from the site nearest the place they want
        (the mean of what they connect to): where that site is short of the
        kind, or where the placement found another site cheaper."""
        found = []
        for index, gate in enumerate(network.gates):
            slot = placement.assignment[index]
            if slot is None or placement.slots[slot]["site"] == "freed":
                continue
            wanted = self.nearest_site(placement.wanted[index])
            site = placement.slots[slot]["site"]
            if site == wanted:
                continue
            kind = placement.slots[slot]["kind"]
            free = self.available.get(wanted, {}).get(kind, 0) - placement.usage.get(wanted, {}).get(kind, 0)
            found.append({"instance": placement.slots[slot]["instance"], "function": gate.function, "kind": kind,
                          "site": site, "wanted_site": wanted,
                          "reason": "short" if free <= 0 else "cheaper",
                          "wanted_um": [round(c, 2) for c in placement.wanted[index]]})
        return found

    def shortfall_description(self, network, placement, trial):
        """What the spares lack for the best mapping, and where the gates
        without a spare want to be; no connection is given then."""
        unplaced = []
        for index, gate in enumerate(network.gates):
            if placement.assignment[index] is None:
                unplaced.append({"function": gate.function, "site": self.nearest_site(placement.wanted[index]),
                                 "wanted_um": [round(c, 2) for c in placement.wanted[index]]})
        usage = {}
        for site in SITES:
            usage[site] = {kind: {"used": placement.usage.get(site, {}).get(kind, 0), "available": count}
                           for kind, count in sorted(self.available.get(site, {}).items())}
        return {"format": FORMAT, "mapping": {"name": trial["name"], "functions": trial["functions"],
                                              "script": trial["script"], "freed_cells": trial["freed"]},
                "usage": usage, "shortfall": placement.shortfall, "unplaced": unplaced, "gates": [], "flops": [],
                "moves": [], "new_nets": [], "ties": [], "dead_cells": [], "kept_cells": [], "emptied_nets": [],
                "wire": {"new_nets": {}, "base_nets": {}, "total_um": round(placement.wire, 1)}}

    def loop_report(self, estimate, names):
        """Each output's estimate, and the stages of its worst path."""
        if estimate is None:
            return {}

        def named(path):
            stages = []
            for stage in path["stages"]:
                stage = dict(stage)
                stage["net"] = names.get(stage["net"], stage["net"])
                stage["from"] = names.get(stage["from"], stage["from"])
                stages.append(stage)
            return dict(path, stages=stages)
        labels = {}
        for group in self.move_groups:
            loads = [self.base_netlist.cells[i][0].kind for i, _ in group["loads"]]
            labels[group["key"]] = {"net": group["from"], "loads": len(group["loads"]),
                                    "into": "register" if all(k == "flop" for k in loads) else "logic"}
        for flop in self.taken_flops():
            labels[flop["key"]] = {"net": "%s/D" % flop["instance"], "loads": 1, "into": "register"}
        rows = []
        for key, label in labels.items():
            row = dict(label)
            row["required_ps"] = round(self.required[key], 1) if key in self.required else None
            row["crosses_again"] = [labels[j]["net"] for j in self.crossings.get(key, ()) if j in labels]
            start = estimate["from_start"].get(key)
            through = estimate["through"].get(key)
            row["arrival_ps"] = start["arrival_ps"] if start else None
            row["through_ps"] = through["arrival_ps"] if through else None
            row["slack_ps"] = estimate["slack"].get(key)
            rows.append(row)
        return {"outputs": rows,
                "paths": {labels[k]["net"]: named(p) for k, p in estimate["from_start"].items() if k in labels},
                "through": {labels[k]["net"]: named(p) for k, p in estimate["through"].items() if k in labels}}


# Applying a description to the base netlist

VERILOG_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
INSTANCE_HEAD = re.compile(r"^ (\w+) (\\\S+|[A-Za-z_][\w$]*)\s+\(", re.M)


def verilog_net(name, netlist):
    if VERILOG_NAME.match(name):
        return name
    match = re.match(r"^([A-Za-z_][\w$]*)\[(\d+)\]$", name)
    if match and match.group(1) in netlist.vectors:
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def edits_of(description, base_netlist):
    """Pin changes by instance: {instance: {pin: net}}, and the new nets."""
    edits = {}

    def change(instance, pin, net):
        if instance not in base_netlist.cells:
            fail("instance %s is not in the base netlist" % instance)
        if pin in edits.get(instance, {}):
            fail("%s/%s is changed twice" % (instance, pin))
        edits.setdefault(instance, {})[pin] = net
    new_nets = set(description["new_nets"])
    for name in new_nets:
        if not name.startswith(NET_PREFIX) or name in base_netlist.net_ids:
            fail("new net %s is not a fresh %s name" % (name, NET_PREFIX))
    for gate in description["gates"]:
        master, connections = base_netlist.cells[gate["instance"]]
        if master.name != gate["master"]:
            fail("%s is a %s, not a %s" % (gate["instance"], master.name, gate["master"]))
        for pin, net in gate["inputs"].items():
            if pin not in master.inputs:
                fail("%s has no input %s" % (gate["instance"], pin))
            old = base_netlist.net_names[connections[pin]]
            if net != old:
                change(gate["instance"], pin, net)
        change(gate["instance"], gate["output"]["pin"], gate["output"]["net"])
    for flop in description["flops"]:
        change(flop["instance"], "D", flop["d"])
    for move in description["moves"]:
        for load in move["loads"]:
            connections = base_netlist.cells[load["instance"]][1]
            if base_netlist.net_names[connections[load["pin"]]] != move["from"]:
                fail("%s/%s is not on %s" % (load["instance"], load["pin"], move["from"]))
            change(load["instance"], load["pin"], move["to"])
    for instance, pins in edits.items():
        for net in pins.values():
            if net not in new_nets and net not in base_netlist.net_ids:
                fail("%s reads %s, which is neither new nor in the base" % (instance, net))
    return edits


def write_netlist(description, base_netlist, out_path, registers=False):
    """The base netlist's text with the changed instances written again;
    with 'registers', the spare flops under their registers' names."""
    edits = edits_of(description, base_netlist)
    renamed = {flop["instance"]: flop["register"] for flop in description["flops"]
               if not flop.get("copy_of")} if registers else {}
    text = open(base_netlist.path).read()
    spans = {}
    for match in INSTANCE_HEAD.finditer(text):
        token = match.group(2)
        name = token[1:].replace("[", "\\[").replace("]", "\\]") if token.startswith("\\") else token
        if name in edits:
            end = text.index(");", match.end()) + 2
            spans[name] = (match.start(), end, match.group(1), token)
    missing = sorted(set(edits) - set(spans))
    if missing:
        fail("instances not found in %s: %s" % (base_netlist.path, ", ".join(missing[:5])))
    pieces = []
    position = 0
    first = INSTANCE_HEAD.search(text).start()
    pieces.append(text[:first])
    pieces.append("".join(" wire %s;\n" % verilog_net(n, base_netlist).rstrip() for n in description["new_nets"]))
    position = first
    for name, (start, end, master, token) in sorted(spans.items(), key=lambda item: item[1][0]):
        pieces.append(text[position:start])
        statement = text[start:end]
        body = statement[statement.index("(") + 1:statement.rindex(")")]
        connections = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        pins = [pin for pin, _ in connections]
        values = dict(connections)
        for pin, net in edits[name].items():
            if pin not in values:
                pins.append(pin)
            values[pin] = verilog_net(net, base_netlist)
        if name in renamed:
            token = verilog_net(renamed[name], base_netlist).rstrip()
        pieces.append(" %s %s (%s);" % (master, token,
                                        ",\n    ".join(".%s(%s)" % (pin, values[pin]) for pin in pins)))
        position = end
    pieces.append(text[position:])
    with open(out_path + ".new", "w") as handle:
        handle.write("".join(pieces))
    os.replace(out_path + ".new", out_path)


def evaluate_reference(reference, value_of, library, mask):
    """Value of a copy's reference net from the values of the nets it reads."""
    values = {}
    for gate in reference["gates"]:
        def read(net):
            if net in values:
                return values[net]
            if net in CONSTANTS:
                return 0 if net == "<0>" else mask
            return value_of(net)
        if gate["master"]:
            master = library.master(gate["master"])
            compiled = master.functions[master.outputs[0]].compile(master.inputs)
            values[gate["output"]] = compiled(mask, *[read(gate["inputs"][p]) for p in master.inputs])
        else:
            pins, _, function = FUNCTIONS[gate["function"]]
            values[gate["output"]] = function(mask, *[read(gate["inputs"][p]) for p in pins])
    if reference["output"] not in values:
        fail("a copy's reference does not compute %s" % reference["output"])
    return values[reference["output"]]


def self_check(description, base_netlist, eco_model, library, options, netlist_path, seed, width):
    """The written netlist against the ECO netlist on fresh patterns, every
    register, SRAM input, clock gate enable and output port; the spare flops
    stand under their registers' names for the comparison. A register copy
    starts from its reference's value on the other registers (what holds
    after a clock edge with scan_en low), and one cycle on it must equal its
    reference again: the registers then take the values that their data
    inputs had."""
    patched = Netlist(netlist_path, library)
    copies = [flop for flop in description["flops"] if flop.get("copy_of")]
    for flop in description["flops"]:
        if flop["instance"] not in patched.cells:
            fail("spare flop %s is not in the written netlist" % flop["instance"])
        if flop.get("copy_of"):
            continue
        patched.cells[flop["register"]] = patched.cells.pop(flop["instance"])
        patched.order[patched.order.index(flop["instance"])] = flop["register"]
    model = Model(patched, options.clocks, eco_model.held, "metal")
    mask = (1 << width) - 1
    variables = Variables(seed, width)

    def reference_values(values):
        found = {}
        for copy in copies:
            def value_of(net):
                net_id = patched.net_ids.get(net)
                if net_id is None or values[net_id] is None:
                    fail("the reference of %s reads %s, which has no value" % (copy["instance"], net))
                return values[net_id]
            found[copy["instance"]] = evaluate_reference(copy["reference"], value_of, library, mask)
        return found

    overrides = {}
    if copies:
        start = reference_values(model.simulate(variables, width))
        overrides = {"reg:" + name: value ^ mask for name, value in start.items()}
    values = model.simulate(variables, width, overrides)
    patched_checks = model.checkpoint_values(values, width)
    eco_checks = eco_model.checkpoint_values(eco_model.simulate(variables, width), width)
    base_regs = {key for key, _ in base_netlist_regs(base_netlist)}
    mismatches = []
    for key in sorted(set(eco_checks) | set(patched_checks)):
        if key not in patched_checks:
            mismatches.append(key + " missing in the metal netlist")
        elif key not in eco_checks:
            if key.startswith("reg:") and key in base_regs:
                continue
            mismatches.append(key + " missing in the ECO netlist")
        elif patched_checks[key] != eco_checks[key]:
            mismatches.append(key)
    if copies:
        if reference_values(values) != start:
            mismatches.append("a copy's reference reads a copy")
        following = {key: value for key, value in patched_checks.items() if key.startswith("reg:")}
        later = model.simulate(Variables(seed + 1, width), width, following)
        again = reference_values(later)
        for copy in copies:
            if following["reg:" + copy["instance"]] ^ mask != again[copy["instance"]]:
                mismatches.append("copy:%s one cycle on" % copy["instance"])
    return len(eco_checks) + len(copies), mismatches


def base_netlist_regs(netlist):
    for name in netlist.order:
        if netlist.cells[name][0].kind == "flop":
            yield "reg:" + name, name


FAULTS = ("wrong-pin", "swapped-flops", "unmoved-load", "copy-neighbour")


def plant(description, fault):
    """A description made wrong on purpose, for the check's failing cases."""
    description = json.loads(json.dumps(description))
    if fault == "wrong-pin":
        for gate in description["gates"]:
            if gate["lifted"] and gate["site"] != "freed":
                pin = gate["lifted"][0]
                others = [g["output"]["net"] for g in description["gates"] if g["output"]["net"] != gate["inputs"][pin]
                          and g["output"]["net"] != gate["output"]["net"] and g is not gate]
                # An earlier gate's output, so that no loop is made
                earlier = [n for n in others if description["new_nets"].index(n) < description["new_nets"].index(
                    gate["output"]["net"])]
                if earlier:
                    print("metal_patch: planted %s/%s on %s instead of %s" % (gate["instance"], pin, earlier[0],
                                                                           gate["inputs"][pin]))
                    gate["inputs"][pin] = earlier[0]
                    return description
        fail("planted fault wrong-pin: no spare input to move")
    if fault == "swapped-flops":
        flops = description["flops"]
        if len(flops) < 2:
            fail("planted fault swapped-flops: fewer than two flops")
        flops[0]["d"], flops[1]["d"] = flops[1]["d"], flops[0]["d"]
        print("metal_patch: planted the data inputs of %s and %s swapped" % (flops[0]["instance"], flops[1]["instance"]))
        return description
    if fault == "unmoved-load":
        for move in description["moves"]:
            if len(move["loads"]) > 1:
                load = move["loads"].pop()
                print("metal_patch: planted %s/%s left on %s" % (load["instance"], load["pin"], move["from"]))
                return description
        fail("planted fault unmoved-load: no move with two loads")
    if fault == "copy-neighbour":
        copies = [flop for flop in description["flops"] if flop.get("copy_of")]
        if not copies:
            fail("planted fault copy-neighbour: no register copy")
        copy = copies[0]
        # The net of the gate written just before the one that drives the
        # copy's data input: a neighbour in the patch
        nets = description["new_nets"]
        if copy["d"] not in nets or nets.index(copy["d"]) == 0:
            fail("planted fault copy-neighbour: %s has no neighbouring net" % copy["d"])
        neighbour = nets[nets.index(copy["d"]) - 1]
        print("metal_patch: planted the data input of %s on %s instead of %s" % (copy["instance"], neighbour, copy["d"]))
        copy["d"] = neighbour
        return description
    fail("unknown fault %s" % fault)


def report_text(description):
    lines = ["Metal-only ECO patch of %s" % description["inputs"]["base_netlist"],
             "from the ECO patch %s" % description["inputs"]["eco_patch"], "",
             "mapping          %s" % description["mapping"]["name"],
             "gates            %d (%s)" % (len(description["gates"]), ", ".join(
                 "%s %d" % (f, sum(1 for g in description["gates"] if g["function"] == f))
                 for f in sorted({g["function"] for g in description["gates"]}))),
             "spare flops      %d" % len(description["flops"]),
             "new nets         %d" % len(description["new_nets"]),
             "moved load pins  %d on %d nets" % (sum(len(m["loads"]) for m in description["moves"]),
                                                  len({m["from"] for m in description["moves"]})),
             "lifted tie pins  %d" % len(description["ties"]),
             "dead cells       %d, left placed" % len(description["dead_cells"]),
             "reused cells     %d (removed by the ECO revision, live loads here)" % len(
                 description.get("reused_cells", [])),
             "kept cells       %d" % len(description["kept_cells"]),
             "wire             %.1f um (new nets %.1f, added to base nets %.1f)" % (
                 description["wire"]["total_um"], sum(description["wire"]["new_nets"].values()),
                 sum(description["wire"]["base_nets"].values())),
             "",
             "%-8s %s" % ("site", "  ".join("%-9s" % k for k in ("nand", "nor", "inv", "aoi", "oai", "mux", "buf", "flop")))]
    for site in SITES:
        usage = description["usage"].get(site, {})
        lines.append("%-8s %s" % (site, "  ".join("%-9s" % ("%d/%d" % (usage[k]["used"], usage[k]["available"])
                                                           if k in usage else "-")
                                                  for k in ("nand", "nor", "inv", "aoi", "oai", "mux", "buf", "flop"))))
    if "freed" in description["usage"]:
        lines.append("freed    %s" % ", ".join("%s %d" % (k, v["used"]) for k, v in description["usage"]["freed"].items()))
    if description["gates"]:
        parts = ("mask", "masks", "held", "counter", "copy", "cones")
        lines += ["", "Gates by site and part (mask: the forced-cycle mask; masks: the nets masked by it;",
                  "held: nets that keep their value in the forced cycle, and the stall; counter: the wait",
                  "counter and force register inputs; copy: the data inputs of register copies; cones: the",
                  "ECO patch's own cones)",
                  "%-8s %s" % ("site", "  ".join("%-8s" % p for p in parts))]
        for site in SITES + ("freed",):
            counts = [sum(1 for g in description["gates"] if g["site"] == site and g["part"] == p) for p in parts]
            if any(counts):
                lines.append("%-8s %s" % (site, "  ".join("%-8d" % c for c in counts)))
    spills = description.get("spills", [])
    if spills:
        lines += ["", "Spills: %d gates on a spare away from the site nearest their place (short: that site has no "
                  "free spare of the kind; cheaper: the placement found less wire there)" % len(spills)]
        for spill in spills:
            lines.append("  SPILL %-22s %-6s %-5s at %-8s wants %-8s %s" % (
                spill["instance"], spill["function"], spill["kind"], spill["site"], spill["wanted_site"],
                spill["reason"]))
    elif "spills" in description:
        lines += ["", "Spills: none"]
    if description["shortfall"]:
        lines.append("")
        lines.append("SHORTFALL " + "; ".join("%s: %s" % (site, ", ".join("%s %d" % kv for kv in sorted(kinds.items())))
                                              for site, kinds in sorted(description["shortfall"].items())))
    loop = description.get("loop", {})
    if loop.get("outputs"):
        lines += ["", "Delay estimate at SS (ps): arrival at each output from the base layout's arrivals at the",
                  "patch's inputs, delay through the patch from the base net an output replaces, required time",
                  "at its loads from the base layout's timing, and the slack left after a later crossing",
                  "  %-12s %5s %-8s %8s %8s %8s %8s" % ("replaces", "loads", "into", "arrival", "through", "required",
                                                        "slack")]

        def figure(value):
            return "%8.1f" % value if value is not None else "%8s" % "-"
        for row in loop["outputs"]:
            lines.append("  %-12s %5d %-8s %s %s %s %s" % (
                row["net"][:12], row["loads"], row["into"], figure(row["arrival_ps"]), figure(row["through_ps"]),
                figure(row["required_ps"]), figure(row["slack_ps"])))
    lines += ["", "Trials, best first: gates, gates without a spare, wire (um), worst slack estimate (ps)"]
    for trial in description["trials"]:
        lines.append("  %-30s %3d %3d %8.1f %7s  %s" % (
            trial["name"], trial["gates"], trial["missing"], trial["wire_um"],
            "%.1f" % trial["slack_ps"] if trial["slack_ps"] is not None else "-",
            " ".join("%s %d" % kv for kv in sorted(trial["functions"].items()))))
    check = description.get("self_check")
    if check:
        lines += ["", "self-check: %d checkpoints, %d patterns, seed %d, %d differ" % (
            check["checkpoints"], check["patterns"], check["seed"], check["mismatches"])]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="routed base netlist (Verilog)")
    parser.add_argument("--def", dest="def_file", help="base DEF, for the places")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and SRAM LEF files, for pin places")
    parser.add_argument("--eco", required=True, help="synthesized ECO netlist (Verilog)")
    parser.add_argument("--patch", help="the ECO revision's patch (JSON)")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files")
    parser.add_argument("--out", help="metal patch description to write (JSON)")
    parser.add_argument("--netlist", help="patched netlist to write (Verilog)")
    parser.add_argument("--registers-netlist",
                        help="the same netlist with the spare flops under their registers' names, for the proof")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--work", default="metal_work", help="folder for the mapping runs")
    parser.add_argument("--check", help="only check this description")
    parser.add_argument("--fault", choices=FAULTS, help="plant this fault into the description before the check")
    parser.add_argument("--flop", nargs="+", default=[], help="REGISTER=SPARE_FLOP, register without escapes or suffix")
    parser.add_argument("--only", help="try only the mappings whose name matches")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_dma"])
    parser.add_argument("--hold", nargs="+", default=["scan_en=0"], help="inputs held constant")
    parser.add_argument("--exclude-ports", nargs="+", default=["scan_out"], help="outputs that are not compared")
    parser.add_argument("--patterns", type=int, default=8192, help="patterns of the base nets' values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-patterns", type=int, default=32768)
    parser.add_argument("--check-seed", type=int, default=2)
    parser.add_argument("--rounds", type=int, default=4, help="most rounds of sweep and mapping")
    parser.add_argument("--eco-prefix", default="eco_", help="prefix of the ECO patch's new names")
    parser.add_argument("--substitute-cost", type=float, default=2.0,
                        help="um of wire that a gate on a spare of another kind must save")
    parser.add_argument("--base-timing", help="arrival and slack at the moved loads on the base layout (metal_timing.tcl)")
    parser.add_argument("--timing-rounds", type=int, default=4, help="rounds of slack-weighted placement")
    parser.add_argument("--buffer-load", type=float, default=12.0,
                        help="load (fF) over which a gate's output gets a spare buffer; 0 for none")
    parser.add_argument("--timing-scale", type=float, default=150.0, help="slack (ps) below which a net weighs more")
    parser.add_argument("--timing-weight", type=float, default=3.0, help="added weight of a net at zero slack")
    parser.add_argument("--routed-slack", help="slack by moved net on a routed metal layout (metal_timing.tcl)")
    parser.add_argument("--reserve-slack", type=float, default=0.0,
                        help="routed slack (ps) above which a gate pays for a slot at the late outputs' site")
    parser.add_argument("--reserve-cost", type=float, default=40.0,
                        help="um of wire that such a gate pays there; 0 for none")
    parser.add_argument("--duplicate", type=int, default=1,
                        help="1: a gate shared by a moved net's last gate and others is copied for the former")
    parser.add_argument("--split-sites", type=int, default=1,
                        help="1: a heavy net's readers at another site get a buffer of their own")
    parser.add_argument("--split-readers", type=int, default=2, help="least readers at a site for its own buffer")
    parser.add_argument("--unloaded", nargs="+", default=[],
                        help="output pins (INSTANCE/PIN) that the patch must not load; it reads their complement")
    parser.add_argument("--copy", nargs="+", default=[],
                        help="NET=SPARE_FLOP: the value of the patch net that replaces the base net NET (or of "
                             "'mask') held on a free spare flop, a clock early")
    parser.add_argument("--push-ps-per-um", type=float, default=2.5,
                        help="ps per um of wire that a pushed mask's pin choice counts (x1 spare at SS, routed)")
    parser.add_argument("--withhold", nargs="+", default=[], metavar="SITE:KIND",
                        help="spares taken out of the patch's reach (for the shortfall's failing case)")
    parser.add_argument("--unload-flops", type=int, default=0,
                        help="1: no register output takes a load of the patch where a logic net carries its value")
    parser.add_argument("--late-copy", nargs="+", default=[], metavar="NET=SPARE_FLOP",
                        help="after placement, the patch's readers of NET read a copy of it on SPARE_FLOP")
    parser.add_argument("--split-copies", type=int, default=0,
                        help="1: readers of a mask copy at other sites read its complement through an inverter")
    parser.add_argument("--max-slew-ps", type=float, default=0.0,
                        help="estimated output transition at SS above which a spare buffer follows a gate; 0: none")
    parser.add_argument("--copy-simplify", type=int, default=1,
                        help="1: a next value that a copy does not depend on is held constant in its cone")
    parser.add_argument("--push-direct-load-ps", type=float, default=15.0,
                        help="the same for --push-direct, whose gates are chosen after the pushed masks'")
    parser.add_argument("--push-load-ps", type=float, default=0.0,
                        help="ps that each pushed gate already on a net adds to that net as a source")
    parser.add_argument("--push-stage-ps", type=float, default=40.0,
                        help="ps that a feeder's copy adds to a pushed mask's pin choice")
    parser.add_argument("--push-copy-feeders", type=int, default=0,
                        help="1: a pushed mask may go onto a pin of a gate that feeds the driver and others, "
                             "through a copy of that gate")
    parser.add_argument("--push-direct", nargs="+", default=[],
                        help="base nets whose load groups are the net masked: each load gets its own gates")
    parser.add_argument("--push-mask", nargs="+", default=[],
                        help="masked nets (taken whole) whose mask moves onto their driver's early inputs")
    parser.add_argument("--take-all", nargs="+", default=[],
                        help="base nets whose every load takes the patch's new net, not only those the ECO patch moves")
    parser.add_argument("--or-form", type=int, default=0,
                        help="1: a held output whose base net is low in the forced cycle is that net OR the cofactor")
    parser.add_argument("--loop-step", type=float, default=5.0,
                        help="ps within which two mappings' loop estimates count as equal")
    options = parser.parse_args()

    try:
        if options.check:
            description = json.load(open(options.check))
            if description.get("format") != FORMAT:
                fail("%s is not a %s description" % (options.check, FORMAT))
            library = Library(options.lib)
            base_netlist = Netlist(options.base, library)
            if description["inputs"]["base_md5"] != md5(options.base):
                fail("the description was computed from another base netlist than %s" % options.base)
            eco_netlist = Netlist(options.eco, library)
            held = dict((item.partition("=")[0], int(item.partition("=")[2] or 0)) for item in options.hold)
            Model.excluded_ports = set(options.exclude_ports)
            eco_model = Model(eco_netlist, options.clocks, held, "ECO")
            if options.fault:
                description = plant(description, options.fault)
            netlist_path = options.netlist or os.path.join(options.work, "check.v")
            os.makedirs(os.path.dirname(os.path.abspath(netlist_path)), exist_ok=True)
            write_netlist(description, base_netlist, netlist_path)
            count, mismatches = self_check(description, base_netlist, eco_model, library, options, netlist_path,
                                           options.check_seed, options.check_patterns)
            if mismatches:
                print("metal_patch: check FAILED, %d of %d checkpoints differ: %s" % (
                    len(mismatches), count, ", ".join(mismatches[:8])))
                return 1
            print("metal_patch: check passed, %d checkpoints equal on %d patterns" % (count, options.check_patterns))
            return 0

        for name in ("def_file", "patch", "out", "netlist"):
            if not getattr(options, name):
                fail("--%s is needed to compute a patch" % name.replace("_file", "").replace("_", "-"))
        started = time.time()
        metal = MetalPatch(options)
        description = metal.run()
        if description["shortfall"]:
            text = report_text(description)
            if options.report:
                with open(options.report, "w") as handle:
                    handle.write(text)
            print(text, end="")
            with open(options.out, "w") as handle:
                json.dump(description, handle, indent=1)
                handle.write("\n")
            print("metal_patch: the spares fall short, see the shortfall above; no netlist is written")
            return 2
        write_netlist(description, metal.base_netlist, options.netlist)
        if options.registers_netlist:
            write_netlist(description, metal.base_netlist, options.registers_netlist, registers=True)
        count, mismatches = self_check(description, metal.base_netlist, metal.eco, metal.library, options,
                                       options.netlist, options.check_seed, options.check_patterns)
        description["self_check"] = {"patterns": options.check_patterns, "seed": options.check_seed,
                                     "checkpoints": count, "mismatches": len(mismatches)}
        text = report_text(description)
        if options.report:
            with open(options.report, "w") as handle:
                handle.write(text)
        print(text, end="")
        print("metal_patch: run time %.0f s" % (time.time() - started))
        if mismatches:
            print("metal_patch: self-check FAILED, %d checkpoints differ: %s" % (len(mismatches), ", ".join(mismatches[:8])))
            return 1
        with open(options.out + ".new", "w") as handle:
            json.dump(description, handle, indent=1)
            handle.write("\n")
        os.replace(options.out + ".new", options.out)
        return 0
    except PatchError as error:
        print("metal_patch: error: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
