#!/usr/bin/env python3
"""Writes a copy of the metal layout's netlist with one register copy's data
input planted wrong.

reset-only: the patch gates behind the data input are cloned, and each input
of theirs that carries only the reset registers is tied to its value with
the resets released, so the data input is right except after a reset edge.
It keeps its net name, and every other load of that net keeps the original
gates.

buffered: the data input moves onto a new net that a buffer drives from its
own net, so its function is right and its net is not the description's.

Usage: plant.py --kind reset-only|buffered --description metal.json
       --netlist LAYOUT.v --models KIT_MODEL.v... --out PLANTED.v
       [--copy INSTANCE]
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from metal_copy_proof import CONNECTION, INSTANCE, Netlist, identifier, key, kit_models, split_master  # noqa: E402

PRIMITIVE = re.compile(r"^(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;$")
LOADED = re.compile(r"^always @\(posedge \w+\) (\w+) <= (\w+);$")
ASSIGNED = re.compile(r"^assign (\w+) = (\w+);$")
SOURCE_LIMIT = 200
BUFFER = "BUFx2_ASAP7_75t_R"


def fail(message):
    sys.exit("plant: " + message)


def evaluate(model, inputs):
    """Output values of a kit cell from its function lines, with a flop
    taken as loaded from its data input."""
    values = dict(inputs)
    pending = list(model["lines"])
    while pending:
        left = []
        for line in pending:
            primitive = PRIMITIVE.match(line)
            loaded = LOADED.match(line)
            assigned = ASSIGNED.match(line)
            if primitive:
                kind = primitive.group(1)
                output, *operands = [a.strip() for a in primitive.group(2).split(",")]
                if any(o not in values for o in operands):
                    left.append(line)
                    continue
                bits = [values[o] for o in operands]
                if kind in ("and", "nand"):
                    value = int(all(bits))
                elif kind in ("or", "nor"):
                    value = int(any(bits))
                elif kind in ("xor", "xnor"):
                    value = sum(bits) % 2
                else:
                    value = bits[0]
                values[output] = value ^ (kind in ("nand", "nor", "xnor", "not"))
            elif loaded or assigned:
                target, source = (loaded or assigned).groups()
                if source not in values:
                    left.append(line)
                    continue
                values[target] = values[source]
            elif not re.match(r"^(wire|reg)\b", line):
                raise ValueError("no evaluation of '%s'" % line)
        if len(left) == len(pending):
            raise ValueError("lines without inputs: %s" % "; ".join(left))
        pending = left
    return values


class Planter:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models

    def model(self, name):
        model = self.models.get(split_master(self.netlist.cells[name]["master"])[0])
        if model is None:
            fail("no kit model for %s (%s)" % (name, self.netlist.cells[name]["master"]))
        return model

    def pins(self, name, direction):
        model = self.model(name)
        return [pin for pin in model["ports"] if model["directions"].get(pin) == direction]

    def sources(self, net):
        """Flops and inputs that a net is computed from, through gates alone."""
        found, seen, work = set(), set(), [net]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                found.add("input " + net)
                continue
            if self.model(driver[0])["state"] is not None:
                found.add(driver[0])
                continue
            if len(seen) > SOURCE_LIMIT:
                return {"more than %d nets" % SOURCE_LIMIT}
            cell = self.netlist.cells[driver[0]]
            work += [cell["pins"][pin] for pin in self.pins(driver[0], "input") if cell["pins"].get(pin)]
        return found

    def released(self, net, flops):
        """Value of a net with every flop that it reads loaded with 1."""
        name, pin = self.netlist.drivers[net]
        cell = self.netlist.cells[name]
        model = self.model(name)
        if model["state"] == "flop":
            flops.add(name)
            inputs = {input_pin: int(input_pin == "D") for input_pin in self.pins(name, "input")}
        else:
            inputs = {input_pin: self.released(cell["pins"][input_pin], flops) for input_pin in self.pins(name, "input")}
        return evaluate(model, inputs)[pin]

    def write(self, path, moved, declarations, cells):
        """The netlist with the pins of 'moved' ((instance, pin) to net) on
        their new nets, the new wires declared and the new cells added."""
        netlist = self.netlist
        text = netlist.text
        header_end = text.index(");") + 2
        pieces, position, done = [], header_end, set()
        for match in INSTANCE.finditer(text, header_end):
            if match.group(2) in ("module", "input", "output", "wire", "assign"):
                continue
            name = key(match.group(4))

            def connection(found):
                if (name, found.group(1)) not in moved:
                    return found.group(0)
                done.add((name, found.group(1)))
                return ".%s(%s)" % (found.group(1), netlist.net(moved[(name, found.group(1))]))

            body = CONNECTION.sub(connection, match.group(6))
            if body != match.group(6):
                start, end = match.span(6)
                pieces += [text[position:start], body]
                position = end
        pieces.append(text[position:])
        if done != set(moved):
            fail("pins not found in %s: %s" % (netlist.path, ", ".join("%s/%s" % pin for pin in sorted(set(moved) - done))))
        body = "".join(pieces)
        end = body.rindex("endmodule")
        wires = "".join(" wire %s;\n" % netlist.net(net).rstrip() for net in declarations)
        with open(path, "w") as handle:
            handle.write(text[:header_end] + "\n" + wires + body[:end] + "\n".join(cells) + "\n" + body[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--kind", required=True, choices=("reset-only", "buffered"))
    parser.add_argument("--description", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", help="copy to plant (the description's first copy by default)")
    parser.add_argument("--reset-flops", default=r"(^|\.)u_(core_reset|reset_pipe)\.stage_n\[",
                        help="instances of the reset registers, which hold 1 once released (regular expression)")
    options = parser.parse_args()

    description = json.load(open(options.description))
    copies = [flop for flop in description["flops"] if flop.get("copy_of")]
    if options.copy:
        copies = [copy for copy in copies if copy["instance"] == options.copy]
    if not copies:
        fail("no register copy%s in %s" % (" " + options.copy if options.copy else "", options.description))
    copy = copies[0]
    instance = copy["instance"]

    models = kit_models(options.models)
    netlist = Netlist(options.netlist)
    netlist.index_drivers(models)
    planter = Planter(netlist, models)
    data_net = netlist.cells.get(instance, {}).get("pins", {}).get("D")
    if data_net != key(copy["d"]):
        fail("%s's data input is on %s in %s, the description gives %s" % (instance, data_net, options.netlist, copy["d"]))

    if options.kind == "buffered":
        buffered = "plant_buffered_" + data_net
        cell = " %s %s (.A(%s), .Y(%s));" % (BUFFER, identifier("plant_buffer"), netlist.net(data_net),
                                             netlist.net(buffered))
        planter.write(options.out, {(instance, "D"): buffered}, [buffered], [cell])
        print("plant: planted the data input of %s on %s, a buffer of %s" % (instance, buffered, data_net))
        return 0

    # The patch gates behind the copy's data input, and their inputs that
    # carry only the reset registers
    patch_gates = {gate["instance"] for gate in description["gates"]}
    cone, ties, flops, work = [], {}, set(), [data_net]
    while work:
        net = work.pop()
        driver = netlist.drivers.get(net)
        if driver and driver[0] in patch_gates and planter.model(driver[0])["state"] is None:
            if driver[0] not in cone:
                cone.append(driver[0])
                work += [netlist.cells[driver[0]]["pins"][pin] for pin in planter.pins(driver[0], "input")]
            continue
        found = planter.sources(net)
        if found and all(re.search(options.reset_flops, source) for source in found):
            try:
                ties[net] = planter.released(net, flops)
            except (KeyError, ValueError) as error:
                fail("%s was not evaluated: %s" % (net, error))
    if not ties:
        fail("no input of the patch gates behind %s's data input carries the resets alone" % instance)

    # The clone drives the copy's data input under its net name; the
    # original gates drive every other pin of that net on a kept net
    renamed = {}
    for name in cone:
        outputs = planter.pins(name, "output")
        if len(outputs) != 1:
            fail("patch gate %s has %d outputs" % (name, len(outputs)))
        net = netlist.cells[name]["pins"][outputs[0]]
        renamed[net] = net if net == data_net else "plant_" + net
    kept = "plant_kept_" + data_net
    moved = {(name, pin): kept for name, cell in netlist.cells.items() for pin, net in cell["pins"].items()
             if net == data_net and (name, pin) != (instance, "D")}
    if not moved:
        fail("no driver or load of %s besides %s was found" % (data_net, instance))

    def clone_net(net):
        if net in ties:
            return "1'b%d" % ties[net]
        return netlist.net(renamed.get(net, net)).rstrip()

    cells = []
    for name in cone:
        cell = netlist.cells[name]
        connections = [".%s(%s)" % (pin, clone_net(net)) for pin, net in cell["pins"].items()]
        cells.append(" %s %s (%s);" % (cell["master"], identifier("plant_" + name), ", ".join(connections)))
    planter.write(options.out, moved, [kept] + sorted(set(renamed.values()) - {data_net}), cells)

    tied = ", ".join("%s to %d" % (net, value) for net, value in sorted(ties.items()))
    print("plant: planted the data input of %s (%s) from %d cloned patch gates with %s, its value with the "
          "resets released (%s)" % (instance, data_net, len(cone), tied, ", ".join(sorted(flops))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
