#!/usr/bin/env python3
"""Holds the ECO layout against the base layout that it was made from.

Items: the SRAMs at the same places and orientations, the supply wiring
unchanged, the instances added and moved (at most 400 together; filler cells
aside, a spare taken over under another name counts as neither), every new or
taken-over flop on the output net of a clock leaf buffer of the base, with no
clock gate between it and clk_core, the routed wires of every clock net as in
the base, and the scan chains whole from scan_in to scan_out, each base chain
with only the new flops put into it, every new flop inside its chain's strip.
Every failed item prints a FAIL line, and the exit status is 1 if any did, or
if a file could not be read.

With --metal-only the layout must differ from the base on metal and via
layers alone: no instance added, removed, renamed, resized, moved or turned,
fillers and taps included (cells, which makes the budget moot, so it is not
held); the clock nets, the chains and the supply exactly as in the base; every
spare flop that the metal patch's description (--patch) lists, each a scan
flop moved off its base tie onto an ungated clk_core leaf of the base, and no
spare flop taken off the list; and the shapes of every net, special net and
port compared layer by layer (masks), where a layer outside --layers may not
change and no net may hold a shape on a --supply-layers layer.
"""
import argparse
import collections
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

BUDGET = 400
FILLER = re.compile(r"^FILLER")
TAP_CELL = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
SCAN_FLOP = scan_chains.SCAN_FLOP
TREE_CELL = re.compile(r"^(BUF|INV)\w*_ASAP7_75t_\w+$")
FLAVOUR = scan_chains.FLAVOUR
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# Signal wires on M2 to M7 and the via landings on M1; M8 and M9 carry the supply alone
SIGNAL_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")
SUPPLY_LAYERS = ("V7", "M8", "V8", "M9")
# A new flop may stand this far (um) outside the x range of its chain's base flops
STRIP_TOLERANCE = 10.0
PATCH_FORMAT = "yelm-metal-patch 2"


def lef_outputs(paths):
    """Output pins of every LEF macro, keyed by the name without flavour."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(FLAVOUR.sub("", macro), set())
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[FLAVOUR.sub("", macro)].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = pin = None
    return outputs


def lef_vias(paths):
    """Layers of every fixed via of the LEF files."""
    vias = {}
    for path in paths:
        via = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "VIA" and len(fields) > 1:
                    via = fields[1]
                    vias[via] = ([], "lef")
                elif fields[0] == "LAYER" and via and fields[1] not in vias[via][0]:
                    vias[via][0].append(fields[1])
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == via:
                    via = None
    return vias


def def_vias(text):
    """Layers of the vias that the DEF defines, with each definition's digest."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        for index, word in enumerate(words[:-1]):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and words[index + 1] not in layers:
                layers.append(words[index + 1])
        vias[words[1]] = (layers, hashlib.md5(" ".join(words[2:]).encode()).hexdigest()[:8])
    return vias


def wiring_shapes(words, vias):
    """Shapes of one net's or special net's wiring, each keyed by its layer first.

    A wire is one segment between two points of a path, a via counts once on
    its cut layer and once on each of its metal layers, and a patch (RECT) is
    one rectangle. Width, shape class, mask and the net's rule go into the key,
    so a wire that keeps its place but not its width counts as changed.
    """
    shapes = collections.Counter()
    count = len(words)
    rules = [words[index + 2] for index in range(count - 2) if words[index] == "+" and words[index + 1] == "NONDEFAULTRULE"]
    rule = rules[0] if rules else ""
    index = 0

    def point(start, previous):
        values = []
        position = start + 1
        while words[position] != ")":
            values.append(words[position])
            position += 1
        x = previous[0] if values[0] == "*" and previous else int(values[0])
        y = previous[1] if values[1] == "*" and previous else int(values[1])
        extension = values[2] if len(values) > 2 else ""
        return (x, y, extension), position + 1

    def path(start):
        layer = words[start]
        position = start + 1
        attributes = []
        mask = ""
        previous = None
        while position < count:
            word = words[position]
            if word == "+" and position + 1 < count and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                attributes.append(" ".join(words[position + 1:position + 3]))
                position += 3
            elif word in ("NEW", "+", ";"):
                break
            elif word == "TAPER":
                attributes.append(word)
                position += 1
            elif word in ("TAPERRULE", "STYLE"):
                attributes.append(" ".join(words[position:position + 2]))
                position += 2
            elif word == "MASK":
                mask = words[position + 1]
                position += 2
            elif word == "(":
                here, position = point(position, previous)
                if previous is not None:
                    ends = tuple(sorted((previous, here)))
                    shapes[(layer, "wire") + ends + (" ".join(attributes), rule, mask)] += 1
                previous = here
                mask = ""
            elif word == "VIRTUAL":
                previous, position = point(position + 1, previous)
            elif word == "RECT":
                delta = [int(value) for value in words[position + 2:position + 6]]
                x, y = previous[0], previous[1]
                shapes[(layer, "rect", x + delta[0], y + delta[1], x + delta[2], y + delta[3], mask)] += 1
                mask = ""
                position += 7
            elif previous is None and re.fullmatch(r"\d+", word):
                attributes.append("width " + word)
                position += 1
            else:
                if word not in vias:
                    raise ValueError(f"the via {word} has no definition")
                layers, signature = vias[word]
                orient = ""
                if position + 1 < count and words[position + 1] in ORIENTS:
                    orient = words[position + 1]
                    position += 1
                for via_layer in layers:
                    shapes[(via_layer, "via", word, signature, previous[0], previous[1], orient, mask)] += 1
                metals = [name for name in layers if name != layer and name.startswith("M")]
                if layer in layers and metals:
                    layer = metals[0]
                mask = ""
                position += 1
        return position

    while index < count:
        word = words[index]
        if word == "(":
            while index < count and words[index] != ")":
                index += 1
            index += 1
        elif word == "+" and index + 1 < count and words[index + 1] in WIRING:
            index = path(index + 2)
        elif word == "NEW":
            index = path(index + 1)
        elif word == "+" and index + 2 < count and words[index + 1] == "NONDEFAULTRULE":
            index += 3
        elif word == "+" and index + 2 < count and words[index + 1] in ("RECT", "POLYGON"):
            layer = words[index + 2]
            position = index + 3
            corners = []
            while position < count and words[position] not in ("+", ";"):
                corners.append(words[position])
                position += 1
            shapes[(layer, words[index + 1].lower(), " ".join(corners))] += 1
            index = position
        elif word == "+" and index + 2 < count and words[index + 1] == "VIA":
            name = words[index + 2]
            if name not in vias:
                raise ValueError(f"the via {name} has no definition")
            position = index + 3
            places = []
            while position < count and words[position] not in ("+", ";"):
                places.append(words[position])
                position += 1
            for via_layer in vias[name][0]:
                shapes[(via_layer, "via", name, vias[name][1], " ".join(places))] += 1
            index = position
        else:
            index += 1
    return shapes


def port_shapes(name, statement, vias):
    """Shapes of one block pin of the PINS section, each with the place of its port."""
    shapes = collections.Counter()
    statement = " ".join(statement.split())
    for port in re.split(r"\+ PORT\b", statement):
        place = re.search(r"\+ (PLACED|FIXED|COVER) (\( -?\d+ -?\d+ \) \S+)", port)
        where = place.group(2) if place else ""
        for match in re.finditer(r"\+ (LAYER|POLYGON) (\S+)((?: [A-Z]+ \d+)*)((?: \( [^)]* \))+)", port):
            shapes[(match.group(2), "port", name, match.group(3) + match.group(4), where)] += 1
        for match in re.finditer(r"\+ VIA (\S+)((?: [A-Z]+ \d+)*) (\( [^)]* \))", port):
            if match.group(1) not in vias:
                raise ValueError(f"the via {match.group(1)} of the port {name} has no definition")
            for via_layer in vias[match.group(1)][0]:
                shapes[(via_layer, "port via", name, match.group(1), match.group(3), where)] += 1
    return shapes


class Layout:
    def __init__(self, path, outputs, shapes=False):
        text = open(path).read()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.places = {}
        self.statuses = {}
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not components:
            raise ValueError(f"{path} has no COMPONENTS section")
        for statement in components.group(1).split(";"):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            self.places[scan_chains.unescape(name)] = (master, location)
            self.statuses[scan_chains.unescape(name)] = place.group(1) if place else None
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        if not special:
            raise ValueError(f"{path} has no SPECIALNETS section")
        self.special = {}
        for statement in special.group(1).split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                self.special[words[1]] = " ".join(words[2:])
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not nets:
            raise ValueError(f"{path} has no NETS section")
        self.wiring = {}
        statements = {}
        for statement in nets.group(1).split(";"):
            words = statement.split(None, 2)
            if len(words) > 1 and words[0] == "-":
                self.wiring[words[1]] = hashlib.md5(statement.encode()).digest()
                statements[scan_chains.unescape(words[1])] = statement
        # Every net's statement and the ports' shapes, kept for the mask comparison
        self.statements = statements if shapes else {}
        self.ports = {}
        self.vias = def_vias(text) if shapes else {}
        if shapes:
            ports = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
            for statement in ports.group(1).split(";") if ports else []:
                words = statement.split(None, 2)
                if len(words) > 1 and words[0] == "-":
                    self.ports[words[1]] = statement
        del text
        masters, self.pins = scan_chains.sections(path)
        self.netlist = scan_chains.Netlist(masters, self.pins, outputs)
        self.clock_nets = self.clock_tree(outputs)
        self.clock_statements = {net: statements[net] for net in self.clock_nets if net in statements}
        del statements

    def clock_tree(self, outputs):
        """Every net from the clock ports through buffers, inverters and clock gates.

        Each net maps to its port, the inversions on the way and the clock
        gates passed, found by walking forward from the port, not by name.
        """
        tree = {}
        front = []
        for port in scan_chains.CLOCK_PORTS:
            net = self.netlist.port_net.get(port)
            if net is None:
                raise ValueError(f"{self.path} has no net on {port}")
            tree[net] = (port, 0, ())
            front.append(net)
        while front:
            net = front.pop()
            port, inversions, gates = tree[net]
            for instance, pin in self.pins.get(net, []):
                if instance == "PIN":
                    continue
                master = self.netlist.masters[instance]
                if scan_chains.CLOCK_GATE.match(master) and pin == "CLK":
                    step = (port, inversions, gates + (instance,))
                elif scan_chains.BUFFER.match(master) and pin == "A":
                    step = (port, inversions, gates)
                elif scan_chains.INVERTER.match(master) and pin == "A":
                    step = (port, inversions + 1, gates)
                else:
                    continue
                for output in outputs[FLAVOUR.sub("", master)]:
                    out_net = self.netlist.net_of.get((instance, output))
                    if out_net is not None and out_net not in tree:
                        tree[out_net] = step
                        front.append(out_net)
        return tree

    def clock_net(self, net, renamed):
        """Properties, pins (under their base names) and wire segments of one clock net."""
        words = self.clock_statements[net].split()[2:]
        pins = set()
        while len(words) >= 4 and words[0] == "(":
            pins.add((renamed.get(scan_chains.unescape(words[1]), scan_chains.unescape(words[1])), words[2]))
            words = words[4:]
        properties = []
        segments = []
        segment = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
                properties.append(words[index + 1])
                segment = []
                segments.append(segment)
                index += 2
                continue
            if word == "+":
                segment = None
            if segment is None:
                properties.append(word)
            elif word == "NEW":
                segment = []
                segments.append(segment)
            else:
                segment.append(word)
            index += 1
        return " ".join(properties), pins, collections.Counter(" ".join(segment) for segment in segments)

    def centre_x(self, name):
        return self.places[name][1][0] / self.units

    def chains(self):
        """Flop lists of every chain by scan_out port, or a reason why one can't be traced."""
        ports = sorted((port for port in self.netlist.port_net if port.startswith("scan_out[")),
                       key=lambda port: int(port[9:-1]))
        chains = {}
        for port in ports:
            try:
                scan_in, chain, _ = self.netlist.trace(port)
            except SystemExit as stop:
                return None, str(stop)
            if scan_in != "scan_in[" + port[9:]:
                return None, f"{port} starts at {scan_in}"
            chains[port] = [flop for flop, _ in chain]
        return chains, None


def cells_item(base, eco, result):
    """Every instance of the base under its own name, master, place and orientation, and no other."""
    added = sorted(set(eco.places) - set(base.places))
    removed = sorted(set(base.places) - set(eco.places))
    vacated = {}
    for name in removed:
        vacated.setdefault(base.places[name], []).append(name)
    renamed = {}
    for name in added:
        if vacated.get(eco.places[name]):
            renamed[name] = vacated[eco.places[name]].pop(0)
    added = [name for name in added if name not in renamed]
    removed = [name for name in removed if name not in renamed.values()]
    common = sorted(set(base.places) & set(eco.places))
    resized = [f"{name} ({base.places[name][0]} to {eco.places[name][0]})" for name in common
               if base.places[name][0] != eco.places[name][0]]
    moved = [name for name in common if (base.places[name][1] or ())[:2] != (eco.places[name][1] or ())[:2]]
    turned = [f"{name} ({base.places[name][1][2]} to {eco.places[name][1][2]})" for name in common
              if name not in moved and base.places[name][1] and base.places[name][1] != eco.places[name][1]]
    released = [name for name in common if base.statuses[name] != eco.statuses[name]]
    faults = [("added", added), ("removed", removed), ("renamed", [f"{old} to {new}" for new, old in sorted(renamed.items())]),
              ("resized", resized), ("moved", moved), ("turned", turned)]
    # Logic cells first, fillers after
    def filler(entry):
        name = entry.split()[0]
        return bool(FILLER.match((base.places.get(name) or eco.places[name])[0]))

    faults = [(label, sorted(names, key=lambda entry: (filler(entry), entry))) for label, names in faults]
    for label, names in faults:
        if names:
            fillers = sum(1 for entry in names if filler(entry))
            print(f"info cells       {len(names)} {label} ({fillers} of them fillers): {' '.join(names[:10])}"
                  + (" ..." if len(names) > 10 else ""))
    if released:
        print(f"info cells       {len(released)} with another placement status, such as {released[0]} "
              f"({base.statuses[released[0]]} to {eco.statuses[released[0]]})")
    fillers = sum(1 for master, _ in eco.places.values() if FILLER.match(master))
    taps = sum(1 for master, _ in eco.places.values() if TAP_CELL.match(master))
    failed = [f"{len(names)} {label}: {' '.join(names[:4])}" for label, names in faults if names]
    result(not failed, "cells",
           f"{len(eco.places)} instances as in the base by name, master, place and orientation "
           f"({fillers} fillers and {taps} taps among them)" if not failed else "; ".join(failed))


def taken_flops(base, eco, listed=(), moved=()):
    """Spare flops whose data input the base tied and the ECO layout did not.

    A spare flop is told by its function in the base, not by its name: its
    data input on a tie cell and its output on scan inputs alone. A flop that
    the patch lists is only noted here, whatever its output feeds. The other
    flops that left their tie are returned apart, those whose data input the
    patch moves (a base register's) aside.
    """
    taken = []
    unaccounted = []
    for name, (master, _) in sorted(eco.places.items()):
        if not SCAN_FLOP.match(master) or name not in base.places:
            continue
        base_net = base.netlist.net_of.get((name, "D"))
        driver = base.netlist.driver.get(base_net)
        if driver is None or not TIE_CELL.match(base.places[driver[0]][0]):
            continue
        net = eco.netlist.net_of.get((name, "D"))
        driver = eco.netlist.driver.get(net)
        if driver is not None and TIE_CELL.match(eco.places[driver[0]][0]):
            continue
        loads = [(instance, pin) for instance, pin in base.pins.get(base.netlist.net_of.get((name, "QN")), [])
                 if (instance, pin) != (name, "QN")]
        others = [f"{instance}/{pin}" for instance, pin in loads
                  if not (pin == "SI" or (instance == "PIN" and pin.startswith("scan_out[")))]
        if not others:
            print(f"info spare flop  {name}: D from {base_net} to {net or 'no net'}"
                  + ("" if name in listed else ", not in the patch's list"))
            taken.append(name)
        elif name in listed:
            print(f"info spare flop  {name}: D from {base_net} to {net or 'no net'}, listed by the patch; "
                  f"its base output also feeds {' '.join(sorted(others)[:4])}")
        elif name in moved:
            print(f"info flop        {name}, a base register: D from {base_net} (a tie) to {net or 'no net'}, "
                  "moved by the patch")
        else:
            print(f"info flop        {name}: D from {base_net} (a tie) to {net or 'no net'}, "
                  f"neither listed nor moved by the patch; its base output also feeds {' '.join(sorted(others)[:4])}")
            unaccounted.append((name, base_net, net))
    return taken, unaccounted


def read_patch(path):
    """Instances of the spare flops that the metal patch's description lists and of the flops whose
    data input it moves, or the reason it can't be read."""
    try:
        with open(path) as stream:
            patch = json.load(stream)
    except (OSError, ValueError) as error:
        return None, f"{path} could not be read: {error}"
    if not isinstance(patch, dict) or patch.get("format") != PATCH_FORMAT:
        found = patch.get("format") if isinstance(patch, dict) else None
        return None, f"{path} is no metal patch description (format {found!r}, not {PATCH_FORMAT!r})"
    flops = patch.get("flops")
    if not isinstance(flops, list):
        return None, f"{path} has no list of flops"
    names = []
    for index, entry in enumerate(flops):
        if not isinstance(entry, dict) or not isinstance(entry.get("instance"), str) or not entry["instance"]:
            return None, f"{path}: entry {index} of its flops names no instance"
        names.append(scan_chains.unescape(entry["instance"]))
    moved = set()
    moves = patch.get("moves", [])
    if not isinstance(moves, list):
        return None, f"{path} has moves that are no list"
    for index, move in enumerate(moves):
        loads = move.get("loads") if isinstance(move, dict) else None
        if not isinstance(loads, list) or not all(isinstance(load, dict) and "instance" in load for load in loads):
            return None, f"{path}: entry {index} of its moves has no list of loads"
        moved.update(scan_chains.unescape(load["instance"]) for load in loads if load.get("pin") == "D")
    return (names, moved), None


def listed_flop_fault(base, eco, name):
    """Why a flop that the patch lists is not a spare scan flop moved off its base tie, or None."""
    for label, layout in (("base", base), ("ECO", eco)):
        if name not in layout.places:
            return f"is listed but not in the {label} layout"
        if not SCAN_FLOP.match(layout.places[name][0]):
            return f"is listed but not a scan flop in the {label} layout ({layout.places[name][0]})"
    base_net = base.netlist.net_of.get((name, "D"))
    driver = base.netlist.driver.get(base_net)
    if driver is None or not TIE_CELL.match(base.places[driver[0]][0]):
        return f"is listed but its data input was on no tie in the base ({base_net or 'no net'})"
    net = eco.netlist.net_of.get((name, "D"))
    driver = eco.netlist.driver.get(net)
    if net is None or net == base_net:
        return f"is listed but its data input is not moved off its base tie {base_net} (now {net or 'no net'})"
    if driver is None or TIE_CELL.match(eco.places[driver[0]][0]):
        return (f"is listed but its data input left its base tie {base_net} for {net}, "
                + ("which has no driver" if driver is None else f"another tie ({driver[0]})"))
    return None


def layer_order(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    return (int(match.group(2)) * 2 + (match.group(1) == "V"), layer) if match else (100, layer)


def masks_item(base, eco, lef, allowed, supply_only, result):
    """Shapes added and removed on each layer, from every net, special net and port whose statement changed."""
    base_vias = dict(lef, **base.vias)
    eco_vias = dict(lef, **eco.vias)
    sources = []
    for net in sorted(set(base.statements) | set(eco.statements)):
        if base.statements.get(net) != eco.statements.get(net):
            sources.append((net, base.statements.get(net), eco.statements.get(net), "net"))
    for net in sorted(set(base.special) | set(eco.special)):
        if base.special.get(net) != eco.special.get(net):
            sources.append((net, base.special.get(net), eco.special.get(net), "special"))
    for port in sorted(set(base.ports) | set(eco.ports)):
        if base.ports.get(port) != eco.ports.get(port):
            sources.append((port, base.ports.get(port), eco.ports.get(port), "port"))

    def shapes(kind, name, statement, vias):
        if statement is None:
            return collections.Counter()
        if kind == "port":
            return port_shapes(name, statement, vias)
        return wiring_shapes(statement.split()[2:] if kind == "net" else statement.split(), vias)

    try:
        changes = []
        before = collections.Counter()
        after = collections.Counter()
        for name, base_statement, eco_statement, kind in sources:
            old = shapes(kind, name, base_statement, base_vias)
            new = shapes(kind, name, eco_statement, eco_vias)
            before.update(old)
            after.update(new)
            changes.append((name, new - old, old - new))
    except (ValueError, IndexError, TypeError) as error:
        result(False, "masks", f"the wiring could not be read: {error}")
        return

    # A shape that only passed from one net to another leaves the masks as they are
    gained = after - before
    lost = before - after
    counts = collections.defaultdict(lambda: [0, 0, set(), collections.Counter()])
    for key, number in gained.items():
        counts[key[0]][0] += number
        counts[key[0]][3][key[1]] += number
    for key, number in lost.items():
        counts[key[0]][1] += number
        counts[key[0]][3][key[1]] += number
    for name, new, old in changes:
        for key in new:
            if key in gained:
                counts[key[0]][2].add(name)
        for key in old:
            if key in lost:
                counts[key[0]][2].add(name)
    changed = sorted(counts, key=layer_order)
    for layer in changed:
        added, removed, names, kinds = counts[layer]
        print(f"info masks       {layer:<4} {added} shapes added, {removed} removed "
              f"({', '.join(f'{kind} {number}' for kind, number in sorted(kinds.items()))}), "
              f"on {len(names)} nets or ports such as {sorted(names)[0]}")

    # Signal wires on the supply layers, whether new or not
    tokens = set(supply_only) | {name for name, (layers, _) in eco_vias.items() if set(layers) & set(supply_only)}
    pattern = re.compile(r"(?<!\S)(" + "|".join(re.escape(token) for token in sorted(tokens)) + r")(?!\S)")
    on_supply = []
    for net, statement in eco.statements.items():
        start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        found = start and sorted(set(pattern.findall(statement, start.start())))
        if found:
            on_supply.append(f"{net} ({' '.join(found)})")

    outside = [f"{layer} ({counts[layer][0]} added, {counts[layer][1]} removed, on {sorted(counts[layer][2])[0]})"
               for layer in changed if layer not in allowed]
    faults = []
    if outside:
        faults.append("changed outside " + f"{allowed[0]} to {allowed[-1]}: " + " ".join(outside[:4]))
    if on_supply:
        faults.append(f"{len(on_supply)} nets on supply layers: " + " ".join(sorted(on_supply)[:4]))
    if faults:
        result(False, "masks", "; ".join(faults))
    elif changed:
        result(True, "masks", f"{len(changed)} layers changed ({' '.join(changed)}), all within "
                              f"{allowed[0]} to {allowed[-1]}; no net on {' '.join(supply_only)}")
    else:
        result(True, "masks", f"no shape changed; no net on {' '.join(supply_only)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", default="fakeram_256x128", help="SRAM master")
    parser.add_argument("--metal-only", action="store_true",
                        help="the ECO layout may differ from the base on metal and via layers alone")
    parser.add_argument("--layers", nargs="+", default=list(SIGNAL_LAYERS),
                        help="layers whose shapes may change in metal-only mode")
    parser.add_argument("--supply-layers", nargs="+", default=list(SUPPLY_LAYERS),
                        help="layers that no net of the ECO layout may use in metal-only mode")
    parser.add_argument("--patch", help=f"the metal patch's description ({PATCH_FORMAT}), whose flops list "
                                        "the spare flops taken; required in metal-only mode")
    args = parser.parse_args()
    if args.patch is not None and not args.metal_only:
        parser.error("--patch serves --metal-only alone")

    outputs = lef_outputs(args.lef)
    try:
        base = Layout(args.base, outputs, args.metal_only)
        eco = Layout(args.eco, outputs, args.metal_only)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_eco: FAIL, {error}")
        return 1
    except SystemExit as stop:
        print(f"check_eco: FAIL, {stop}")
        return 1
    failures = 0

    def result(ok, item, detail):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'} {item:<12} {detail}")
        if not ok:
            failures += 1

    # Spare flops that the metal patch takes, from its own description
    patch_flops = None
    patch_moved = set()
    if args.metal_only:
        if args.patch is None:
            result(False, "patch", "no --patch: the metal patch's description must list the spare flops taken")
        else:
            listing, error = read_patch(args.patch)
            if error:
                result(False, "patch", error)
            else:
                patch_flops, patch_moved = listing
                print(f"info patch       {args.patch} ({PATCH_FORMAT}): {len(patch_flops)} spare flops listed, "
                      f"{len(patch_moved)} flops' data inputs moved")

    # SRAMs
    base_srams = {name: place for name, place in base.places.items() if place[0] == args.sram}
    eco_srams = {name: place for name, place in eco.places.items() if place[0] == args.sram}
    changed = sorted(name for name in set(base_srams) | set(eco_srams) if base_srams.get(name) != eco_srams.get(name))
    kept = sum(1 for name in base_srams if eco_srams.get(name) == base_srams[name])
    result(base_srams and not changed, "macros",
           f"{kept} of {len(base_srams)} {args.sram} at their base place and orientation"
           + (f", changed: {' '.join(changed[:4])}" if changed else ""))

    # Supply wiring
    changed = sorted(net for net in set(base.special) | set(eco.special) if base.special.get(net) != eco.special.get(net))
    result(base.special and not changed, "supply",
           f"{len(eco.special)} special nets, wiring as in the base" if not changed else f"wiring differs on {' '.join(changed)}")

    # Instances added, moved and removed, filler cells aside
    base_cells = {name: place for name, place in base.places.items() if not FILLER.match(place[0])}
    eco_cells = {name: place for name, place in eco.places.items() if not FILLER.match(place[0])}
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][1] != eco_cells[name][1])
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    # A cell that kept master and place under a new name is a spare taken over
    vacated = {}
    for name in removed:
        vacated.setdefault(base_cells[name], []).append(name)
    renamed = {}
    for name in added:
        if vacated.get(eco_cells[name]):
            renamed[name] = vacated[eco_cells[name]].pop(0)
    added = [name for name in added if name not in renamed]
    removed = [name for name in removed if name not in renamed.values()]
    if not args.metal_only:
        print(f"info instances   {len(added)} added, {len(moved)} moved, {len(removed)} removed, {len(resized)} resized, "
              f"{len(renamed)} renamed (spares taken over)")
        for name, old in sorted(renamed.items()):
            print(f"info renamed     {old} -> {name}")
        result(len(added) + len(moved) <= BUDGET, "budget",
               f"{len(added) + len(moved)} instances added or moved (at most {BUDGET})"
               + (f", moved: {' '.join(moved[:4])}" if moved else ""))
    else:
        cells_item(base, eco, result)
        renamed = {}

    rerouted = sum(1 for net in set(base.wiring) & set(eco.wiring) if base.wiring[net] != eco.wiring[net])
    print(f"info nets        {len(set(eco.wiring) - set(base.wiring))} added, {len(set(base.wiring) - set(eco.wiring))} removed, "
          f"{rerouted} kept with other pins or wires")

    # New and taken-over flops on ungated clk_core leaves of the base. In
    # metal-only mode the patch's list names them: a spare whose output
    # reaches its chain through a hold buffer reads as a base register by
    # function, so the function only finds flops that the list left out, and
    # such a flop off the list must be a base register whose data input the
    # patch moves.
    listing_faults = []
    if args.metal_only:
        found, unaccounted = taken_flops(base, eco, set(patch_flops or []), patch_moved)
        new_flops = sorted(set(patch_flops or []))
        twice = sorted(name for name, count in collections.Counter(patch_flops or []).items() if count > 1)
        listing_faults += [(name, "is listed twice") for name in twice]
        for name in new_flops:
            fault = listed_flop_fault(base, eco, name)
            if fault:
                listing_faults.append((name, fault))
        listing_faults += [(name, "is taken but not in the patch's list") for name in found if name not in new_flops]
        listing_faults += [(name, f"left its base tie {base_net} for {net or 'no net'}, but the patch neither lists it "
                                  "nor moves its data input") for name, base_net, net in unaccounted]
        faulty = {name for name, _ in listing_faults}
        leaf_flops = [name for name in new_flops if name not in faulty]
    else:
        new_flops = [name for name in added + list(renamed) if SCAN_FLOP.match(eco_cells[name][0])]
        leaf_flops = new_flops
    off_leaf = []
    for flop in leaf_flops:
        net = eco.netlist.net_of.get((flop, "CLK"))
        driver = eco.netlist.driver.get(net)
        base_driver = base.netlist.driver.get(net)
        if driver is None or driver != base_driver or not TREE_CELL.match(base.places[driver[0]][0]):
            off_leaf.append((flop, f"clock net {net}"))
            continue
        base_sinks = [instance for instance, pin in base.pins.get(net, []) if pin == "CLK"
                      and SCAN_FLOP.match(base.places[instance][0])]
        if net not in eco.clock_nets:
            off_leaf.append((flop, f"on {net}, which no clock port reaches"))
            continue
        port, inversions, gates = eco.clock_nets[net]
        if gates:
            off_leaf.append((flop, f"on {net}, behind the clock gate {gates[-1]}"))
        elif not base_sinks or port != "clk_core" or inversions % 2:
            off_leaf.append((flop, f"on {net}, {port}"))
        elif args.metal_only:
            print(f"info flop_clock  {flop} on {net}")
    if not args.metal_only:
        result(not off_leaf, "flop_clock",
               f"{len(new_flops)} new or taken-over flops on ungated clk_core leaf nets of the base"
               + (f", not: {' '.join(f'{flop} ({reason})' for flop, reason in off_leaf)}" if off_leaf else ""))
    elif patch_flops is None:
        result(False, "flop_clock", "not judged: no list of the spare flops taken, since the patch's description was not read")
    else:
        faults = [f"{name} {fault}" for name, fault in listing_faults]
        faults += [f"{flop} is off an ungated clk_core leaf ({reason})" for flop, reason in off_leaf]
        result(not faults, "flop_clock",
               f"{len(new_flops)} spare flops judged, from the patch's list ({os.path.basename(args.patch)}): "
               f"each moved off its base tie, on an ungated clk_core leaf net of the base; "
               f"{sum(1 for name in found if name in new_flops)} of them also found by function"
               if not faults else "; ".join(faults))

    # Clock nets: the same nets, pins and wires as in the base
    listed = set() if args.metal_only else {(flop, "CLK") for flop in new_flops if flop not in renamed}
    changed = []
    for net in sorted(set(base.clock_nets) - set(eco.clock_nets)):
        changed.append(net)
        print(f"info clock net   {net} ({base.clock_nets[net][0]}) is no longer reached from its port")
    for net in sorted(set(eco.clock_nets) - set(base.clock_nets)):
        changed.append(net)
        print(f"info clock net   {net} ({eco.clock_nets[net][0]}) is not a clock net of the base")
    compared = sorted(set(base.clock_nets) & set(eco.clock_nets))
    for net in compared:
        base_properties, base_pins, base_segments = base.clock_net(net, {})
        eco_properties, eco_pins, eco_segments = eco.clock_net(net, renamed)
        gained = sorted(eco_pins - base_pins)
        lost = sorted(base_pins - eco_pins)
        unlisted = [pin for pin in gained if pin not in listed]
        gained_wires = eco_segments - base_segments
        lost_wires = base_segments - eco_segments
        notes = []
        if eco_properties != base_properties:
            notes.append(f"properties {eco_properties!r}, base {base_properties!r}")
        if gained:
            notes.append("gains " + " ".join(f"{instance}/{pin}" + ("" if (instance, pin) in listed else " (not a new flop)")
                                             for instance, pin in gained))
        if lost:
            notes.append("loses " + " ".join(f"{instance}/{pin}" for instance, pin in lost))
        if lost_wires:
            notes.append(f"base segments gone: {sum(lost_wires.values())}, first {next(iter(lost_wires))}")
        if gained_wires:
            notes.append(f"segments added: {sum(gained_wires.values())}, first {next(iter(gained_wires))}")
        if notes:
            print(f"info clock net   {net} ({eco.clock_nets[net][0]}): " + "; ".join(notes))
        # A new flop on a leaf brings its own wire, but the base wires of that leaf must stay
        joined = gained and not unlisted
        if eco_properties != base_properties or unlisted or lost or lost_wires or (gained_wires and not joined):
            changed.append(net)
    ports = collections.Counter(base.clock_nets[net][0] for net in compared)
    result(base.clock_nets and not changed, "clock_wires",
           f"{len(compared)} clock nets compared ("
           + ", ".join(f"{ports[port]} {port}" for port in scan_chains.CLOCK_PORTS) + "), "
           + ("pins and wires as in the base" + ("" if args.metal_only else f", {len(renamed)} spares under new names")
              if not changed
              else f"{len(changed)} differ: {' '.join(changed[:8])}"))

    # Chains: whole, and each the base chain with new flops put in
    base_chains, base_error = base.chains()
    eco_chains, eco_error = eco.chains()
    problems = []
    if base_error or eco_error:
        problems.append(f"base: {base_error}" if base_error else f"eco: {eco_error}")
    else:
        if set(base_chains) != set(eco_chains):
            problems.append("the scan_out ports differ")
        chained = set()
        inserted = set() if args.metal_only else set(new_flops)
        for port in sorted(eco_chains, key=lambda port: int(port[9:-1])):
            chain = eco_chains[port]
            chained.update(chain)
            if args.metal_only:
                if chain != base_chains.get(port):
                    gained = [flop for flop in chain if flop not in base_chains.get(port, [])]
                    lost = [flop for flop in base_chains.get(port, []) if flop not in chain]
                    problems.append(f"{port} is not its base chain"
                                    + (f", gains {' '.join(gained[:4])}" if gained else "")
                                    + (f", loses {' '.join(lost[:4])}" if lost else "")
                                    + ("" if gained or lost else ", same flops in another order"))
                continue
            old_names = [renamed.get(flop, flop) for flop in chain if flop not in added]
            if old_names != base_chains.get(port):
                problems.append(f"{port} is not its base chain with flops put in")
            span = [base.centre_x(flop) for flop in base_chains.get(port, [])]
            for flop in chain:
                if flop in inserted and span:
                    x = eco.centre_x(flop)
                    if not min(span) - STRIP_TOLERANCE <= x <= max(span) + STRIP_TOLERANCE:
                        problems.append(f"{flop} at x {x:.1f} um is outside the strip of {port}")
        unchained = sorted(name for name, place in eco_cells.items() if SCAN_FLOP.match(place[0]) and name not in chained)
        if unchained:
            problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
        for flop in new_flops:
            if flop in chained:
                port = next(port for port, chain in eco_chains.items() if flop in chain)
                print(f"info chain       {flop} on {port}")
    if args.metal_only:
        summary = f"{len(eco_chains or {})} chains whole, each exactly its base chain, {len(new_flops)} taken spare flops in place"
    else:
        summary = f"{len(eco_chains or {})} chains whole, base order kept, {len(new_flops)} new or taken-over flops in their strips"
    result(not problems, "scan_chains", summary if not problems else "; ".join(problems[:4]))

    if args.metal_only:
        masks_item(base, eco, lef_vias(args.lef), args.layers, args.supply_layers, result)

    print(f"check_eco: {failures} items failed" if failures else "check_eco: all items passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
