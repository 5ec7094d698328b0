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
"""
import argparse
import collections
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

BUDGET = 400
FILLER = re.compile(r"^FILLER")
SCAN_FLOP = scan_chains.SCAN_FLOP
TREE_CELL = re.compile(r"^(BUF|INV)\w*_ASAP7_75t_\w+$")
FLAVOUR = scan_chains.FLAVOUR
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
# A new flop may stand this far (um) outside the x range of its chain's base flops
STRIP_TOLERANCE = 10.0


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


class Layout:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.places = {}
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", default="fakeram_256x128", help="SRAM master")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    try:
        base = Layout(args.base, outputs)
        eco = Layout(args.eco, outputs)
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
    print(f"info instances   {len(added)} added, {len(moved)} moved, {len(removed)} removed, {len(resized)} resized, "
          f"{len(renamed)} renamed (spares taken over)")
    for name, old in sorted(renamed.items()):
        print(f"info renamed     {old} -> {name}")
    result(len(added) + len(moved) <= BUDGET, "budget",
           f"{len(added) + len(moved)} instances added or moved (at most {BUDGET})"
           + (f", moved: {' '.join(moved[:4])}" if moved else ""))

    rerouted = sum(1 for net in set(base.wiring) & set(eco.wiring) if base.wiring[net] != eco.wiring[net])
    print(f"info nets        {len(set(eco.wiring) - set(base.wiring))} added, {len(set(base.wiring) - set(eco.wiring))} removed, "
          f"{rerouted} kept with other pins or wires")

    # New and taken-over flops on ungated clk_core leaves of the base
    new_flops = [name for name in added + list(renamed) if SCAN_FLOP.match(eco_cells[name][0])]
    off_leaf = []
    for flop in new_flops:
        net = eco.netlist.net_of.get((flop, "CLK"))
        driver = eco.netlist.driver.get(net)
        base_driver = base.netlist.driver.get(net)
        if driver is None or driver != base_driver or not TREE_CELL.match(base.places[driver[0]][0]):
            off_leaf.append(f"{flop} (clock net {net})")
            continue
        base_sinks = [instance for instance, pin in base.pins.get(net, []) if pin == "CLK"
                      and SCAN_FLOP.match(base.places[instance][0])]
        if net not in eco.clock_nets:
            off_leaf.append(f"{flop} (on {net}, which no clock port reaches)")
            continue
        port, inversions, gates = eco.clock_nets[net]
        if gates:
            off_leaf.append(f"{flop} (on {net}, behind the clock gate {gates[-1]})")
        elif not base_sinks or port != "clk_core" or inversions % 2:
            off_leaf.append(f"{flop} (on {net}, {port})")
    result(not off_leaf, "flop_clock",
           f"{len(new_flops)} new or taken-over flops on ungated clk_core leaf nets of the base"
           + (f", not: {' '.join(off_leaf)}" if off_leaf else ""))

    # Clock nets: the same nets, pins and wires as in the base
    listed = {(flop, "CLK") for flop in new_flops if flop not in renamed}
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
           + (f"pins and wires as in the base, {len(renamed)} spares under new names" if not changed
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
        inserted = set(new_flops)
        for port in sorted(eco_chains, key=lambda port: int(port[9:-1])):
            chain = eco_chains[port]
            chained.update(chain)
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
    result(not problems, "scan_chains",
           f"{len(eco_chains or {})} chains whole, base order kept, {len(new_flops)} new or taken-over flops in their strips"
           if not problems else "; ".join(problems[:4]))

    print(f"check_eco: {failures} items failed" if failures else "check_eco: all items passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
