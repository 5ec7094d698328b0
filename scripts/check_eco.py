#!/usr/bin/env python3
"""Holds the ECO layout against the base layout that it was made from.

Items: the SRAMs at the same places and orientations, the supply wiring
unchanged, the instances added and moved (at most 400 together; filler cells
aside, a spare taken over under another name counts as neither), every new or
taken-over flop on the output net of a clock leaf buffer of the base, and the
scan chains whole from scan_in to scan_out, each base chain with only the new
flops put into it, every new flop inside its chain's strip. Every failed item
prints a FAIL line, and the exit status is 1 if any did, or if a file could
not be read.
"""
import argparse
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
        for statement in nets.group(1).split(";"):
            words = statement.split(None, 2)
            if len(words) > 1 and words[0] == "-":
                self.wiring[words[1]] = hashlib.md5(statement.encode()).digest()
        del text
        self.netlist = scan_chains.Netlist(*scan_chains.sections(path), outputs)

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

    # New and taken-over flops on clock leaves of the base
    new_flops = [name for name in added + list(renamed) if SCAN_FLOP.match(eco_cells[name][0])]
    off_leaf = []
    for flop in new_flops:
        net = eco.netlist.net_of.get((flop, "CLK"))
        driver = eco.netlist.driver.get(net)
        base_driver = base.netlist.driver.get(net)
        if driver is None or driver != base_driver or not TREE_CELL.match(base.places[driver[0]][0]):
            off_leaf.append(f"{flop} (clock net {net})")
            continue
        base_sinks = [instance for instance, pin in scan_chains_pins(base, net) if pin == "CLK"
                      and SCAN_FLOP.match(base.places[instance][0])]
        try:
            port, inversions = eco.netlist.clock_port(flop)
        except SystemExit as stop:
            off_leaf.append(f"{flop} ({stop})")
            continue
        if not base_sinks or port != "clk_core" or inversions % 2:
            off_leaf.append(f"{flop} (on {net}, {port})")
    result(not off_leaf, "flop_clock",
           f"{len(new_flops)} new or taken-over flops on clk_core leaf nets of the base"
           + (f", not: {' '.join(off_leaf[:4])}" if off_leaf else ""))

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


def scan_chains_pins(layout, net):
    return [(instance, pin) for (instance, pin), other in layout.netlist.net_of.items() if other == net]


if __name__ == "__main__":
    sys.exit(main())
