#!/usr/bin/env python3
"""Proves each register copy of the metal patch on a gate netlist: after a
clock edge with scan_en low, the copy's QN equals its reference evaluated on
the outputs that the same edge gave the registers it reads.

Usage: metal_copy_proof.py --description metal.json --netlist NETLIST.v
       --models KIT_MODEL.v... --work DIR --report FILE [--only INSTANCE...]
Exit 0 when every copy is proved, 1 when one is not (a counterexample, an
undecided or timed-out proof, or an error) or when a copy's data input is not
on the net that the description gives.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_patch import CONSTANTS, FUNCTIONS  # noqa: E402

KIT_MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SRAM_MASTER = "fakeram_256x128"


class ProofError(Exception):
    pass


def key(name):
    """A net or instance name without escapes, as the description and the
    netlist both give it."""
    return name.replace("\\", "").strip()


def identifier(name):
    plain = key(name)
    return plain if PLAIN.fullmatch(plain) else "\\" + plain + " "


# Cell models

def kit_models(paths):
    """The kit's functions of each cell, by name without flavour, as Yosys
    reads them: the specify blocks and the timing-check delays go, and the
    kit's flop and latch tables become processes."""
    models = {}
    for path in paths:
        for match in KIT_MODULE.finditer(open(path).read()):
            name, ports, body = match.group(1), match.group(2), match.group(3)
            directions = {}
            for declaration in DECLARATION.finditer(body.split("// Function")[0]):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            if "// Function" not in body:
                models[name] = {"ports": ports, "directions": directions, "lines": [], "state": None}
                continue
            function = body.split("// Function", 1)[1].split("// Timing", 1)[0]
            function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
            lines = []
            state = None
            for line in function.strip().splitlines():
                line = line.strip()
                primitive = re.match(r"(altos_\w+)\s*\(([^)]*)\)\s*;", line)
                if not primitive:
                    if line:
                        lines.append(line)
                    continue
                kind, arguments = primitive.group(1), [a.strip() for a in primitive.group(2).split(",")]
                if kind == "altos_dff_err":
                    continue
                if kind == "altos_dff":
                    output, _, clock, data, _ = arguments
                    lines += ["reg %s_state;" % output, "always @(posedge %s) %s_state <= %s;" % (clock, output, data),
                              "assign %s = %s_state;" % (output, output)]
                    state = "flop"
                elif kind == "altos_latch":
                    output, _, enable, data = arguments
                    lines += ["reg %s_state;" % output, "always @* if (%s) %s_state = %s;" % (enable, output, data),
                              "assign %s = %s_state;" % (output, output)]
                    state = "latch"
                else:
                    lines = None
                    break
            if lines is None:
                # Set and reset tables: no such cell is expected in the netlist
                models[name] = {"ports": ports, "directions": directions, "lines": None, "state": "other"}
                continue
            models[name] = {"ports": ports, "directions": directions, "lines": lines, "state": state}
    return models


def split_master(master):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        return None, None
    return match.group(1), match.group(2)


def model_text(models, masters):
    """Models of the netlist's masters. A cell that holds state is free by
    default (its outputs take any value in every cycle), and its kit function
    stands under NAME__kept for the flops that a proof follows."""
    lines = ["// Written by scripts/metal_copy_proof.py from the kit's cell models"]
    for master in sorted(masters):
        if master == SRAM_MASTER:
            lines += ["module %s (rd_out, addr_in, we_in, wd_in, clk, ce_in);" % SRAM_MASTER,
                      "  output [127:0] rd_out;", "  input [7:0] addr_in;", "  input we_in, clk, ce_in;",
                      "  input [127:0] wd_in;", "  assign rd_out = $anyseq;", "endmodule"]
            continue
        name, _ = split_master(master)
        if name is None or name not in models:
            raise ProofError("no kit model for %s" % master)
        model = models[name]
        declarations = ["  %s %s;" % (model["directions"][port], port) for port in model["ports"]]
        outputs = [port for port in model["ports"] if model["directions"][port] == "output"]

        def module(module_name, body):
            return ["module %s (%s);" % (module_name, ", ".join(model["ports"]))] + declarations + \
                ["  " + line for line in body] + ["endmodule"]

        if model["state"] is None:
            lines += module(master, model["lines"])
            continue
        lines += module(master, ["assign %s = $anyseq;" % port for port in outputs])
        if model["state"] == "flop":
            lines += module(master + "__kept", model["lines"])
    return "\n".join(lines) + "\n"


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.md5 = hashlib.md5(self.text.encode()).hexdigest()
        header_end = self.text.index(");") + 2
        self.top = re.search(r"module\s+(\S+)", self.text).group(1)
        self.ports = {}
        self.vectors = set()
        for match in PORT_DECLARATION.finditer(self.text):
            for name in match.group(4).split(","):
                self.ports[name.strip()] = match.group(1)
                if match.group(2) is not None:
                    self.vectors.add(name.strip())
        self.cells = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text, header_end):
            master = match.group(2)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: key(net) for pin, net in CONNECTION.findall(match.group(6))}
            self.cells[key(match.group(4))] = {"master": master, "pins": pins, "span": match.span(2)}

    def index_drivers(self, models):
        for name, cell in self.cells.items():
            model_name, _ = split_master(cell["master"])
            model = models.get(model_name)
            for pin, net in cell["pins"].items():
                if net and ((model and model["directions"].get(pin) == "output") or
                            (cell["master"] == SRAM_MASTER and pin == "rd_out")):
                    self.drivers[net] = (name, pin)

    def net(self, name):
        """A net as the netlist writes it: a port bit as it is, anything
        else as a plain or escaped identifier."""
        base = key(name).split("[")[0]
        if base in self.vectors and key(name) != base:
            return key(name)
        return identifier(name)


def clock_path(netlist, instance, clock):
    """Checks that a flop is clocked from the clock port through buffers and
    an even count of inverters only, so that it loads on every rising edge."""
    net = netlist.cells[instance]["pins"].get("CLK")
    inverted = False
    steps = 0
    while net not in netlist.ports:
        if net not in netlist.drivers:
            raise ProofError("the clock of %s stops at net %s, which has no driver" % (instance, net))
        driver, _ = netlist.drivers[net]
        master = netlist.cells[driver]["master"]
        if master.startswith(INVERTERS):
            inverted = not inverted
        elif not master.startswith(BUFFERS):
            raise ProofError("the clock of %s passes through %s (%s), which the proof does not model" % (
                instance, driver, master))
        net = netlist.cells[driver]["pins"]["A"]
        steps += 1
        if steps > 64:
            raise ProofError("the clock of %s has no end" % instance)
    if net != clock or inverted:
        raise ProofError("%s is clocked by %s%s, not by the rising edge of %s" % (
            instance, "the inverse of " if inverted else "", net, clock))
    return steps


# Proof of one copy

def reference_lines(copy, inputs, models):
    """The copy's reference as cells and assigns on the register ports."""
    lines = []
    local = {gate["output"] for gate in copy["reference"]["gates"]}

    def read(net):
        if net in CONSTANTS:
            return "1'b0" if net == "<0>" else "1'b1"
        if net in local:
            return identifier(net)
        if net not in inputs:
            raise ProofError("the reference of %s reads %s, which is no register it lists" % (copy["instance"], net))
        return inputs[net]

    for net in sorted(local):
        lines.append("  wire %s;" % identifier(net))
    for number, gate in enumerate(copy["reference"]["gates"]):
        if gate["master"]:
            name, _ = split_master(gate["master"])
            model = models.get(name)
            if model is None or model["state"] is not None:
                raise ProofError("the reference of %s uses %s, which has no combinational kit model" % (
                    copy["instance"], gate["master"]))
            outputs = [p for p in model["ports"] if model["directions"][p] == "output"]
            pins = [p for p in model["ports"] if model["directions"][p] == "input"]
            if len(outputs) != 1 or sorted(pins) != sorted(gate["inputs"]):
                raise ProofError("the reference of %s connects %s as %s" % (
                    copy["instance"], gate["master"], sorted(gate["inputs"])))
            connections = [".%s(%s)" % (p, read(gate["inputs"][p])) for p in pins]
            connections.append(".%s(%s)" % (outputs[0], identifier(gate["output"])))
            lines.append("  %s reference_%d (%s);" % (gate["master"], number, ", ".join(connections)))
        else:
            pins, expression, _ = FUNCTIONS[gate["function"]]
            text = re.sub(r"[A-Za-z]\w*", lambda m: read(gate["inputs"][m.group(0)]) if m.group(0) in pins
                          else m.group(0), expression)
            text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
            lines.append("  assign %s = %s;" % (identifier(gate["output"]), text))
    return lines, read(copy["reference"]["output"])


def prepare(copy, netlist, models, folder, clock, scan_enable, timeout):
    instance = copy["instance"]
    if instance not in netlist.cells:
        raise ProofError("%s is not in %s" % (instance, netlist.path))
    cell = netlist.cells[instance]
    qn = cell["pins"].get("QN")
    if qn != key(copy["qn"]):
        raise ProofError("%s drives %s, the description gives %s" % (instance, qn, copy["qn"]))

    # The flops that the proof follows: the copy and the registers it reads
    followed = {instance}
    for register in copy["registers"]:
        driver = netlist.drivers.get(key(register))
        if driver is None:
            raise ProofError("register net %s of %s has no driver in %s" % (register, instance, netlist.path))
        name, pin = driver
        master_name, _ = split_master(netlist.cells[name]["master"])
        if models.get(master_name, {}).get("state") != "flop" or pin not in ("Q", "QN"):
            raise ProofError("register net %s of %s comes from %s/%s, not from a flop output" % (
                register, instance, name, pin))
        followed.add(name)
    for name in sorted(followed):
        clock_path(netlist, name, clock)

    # Followed flops take the kit function. Every other flop and each SRAM
    # is free in both frames, which loses nothing: the second frame reads
    # only the followed flops, and the first frame's state is free anyway.
    pieces = []
    position = 0
    for name in sorted(followed, key=lambda n: netlist.cells[n]["span"][0]):
        start, end = netlist.cells[name]["span"]
        pieces += [netlist.text[position:start], netlist.cells[name]["master"] + "__kept"]
        position = end
    pieces.append(netlist.text[position:])
    text = "".join(pieces)

    # Property on the top's nets
    inputs = {register: "register_%d" % number for number, register in enumerate(copy["registers"])}
    body, reference = reference_lines(copy, inputs, models)
    ports = ["clock", "scan_enable", "copy_qn"] + list(inputs.values())
    property_text = ["// Written by scripts/metal_copy_proof.py for %s, copy of %s" % (instance, copy["copy_of"]),
                     "module copy_property (%s);" % ", ".join(ports),
                     "  input %s;" % ", ".join(ports),
                     "  reg checked = 1'b0;"] + body + [
                     "",
                     "  always @(posedge clock)",
                     "    checked <= !scan_enable;",
                     "",
                     "  always @*",
                     "    if (checked)",
                     "      assert (copy_qn == %s);" % reference,
                     "endmodule", ""]
    connections = [".clock(%s)" % netlist.net(clock), ".scan_enable(%s)" % netlist.net(scan_enable),
                   ".copy_qn(%s)" % netlist.net(qn)]
    connections += [".%s(%s)" % (port, netlist.net(register)) for register, port in inputs.items()]
    end = text.rindex("endmodule")
    text = text[:end] + " copy_property copy_check (%s);\n" % ", ".join(connections) + text[end:]

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "netlist.v"), "w") as handle:
        handle.write(text)
    with open(os.path.join(folder, "property.v"), "w") as handle:
        handle.write("\n".join(property_text))
    with open(os.path.join(folder, "model.ys"), "w") as handle:
        handle.write("\n".join([
            "read_verilog -sv -formal ../cells.v property.v",
            "read_verilog netlist.v",
            "hierarchy -check -top %s" % netlist.top,
            "proc",
            "flatten",
            "delete t:$scopeinfo",
            # The top's outputs are no part of the property
            "delete -port %s/o:*" % netlist.top,
            "opt_clean",
            "select -assert-none t:$dlatch t:$adlatch t:$sr t:$dffsr t:$adff t:$aldff",
            "setundef -undriven -anyseq",
            "opt -fast",
            "stat",
            "write_rtlil model.il", ""]))
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]", "mode bmc", "depth 2", "timeout %d" % timeout, "",
            "[engines]", "smtbmc yices", "",
            "[script]", "read_rtlil model.il", "prep -top %s" % netlist.top, "",
            "[files]", "model.il", ""]))
    return len(followed)


def prove(folder, yosys, sby):
    """Verdict of one prepared proof: proved, counterexample or undecided."""
    started = time.time()
    built = subprocess.run([yosys, "-q", "-l", "model.log", "-s", "model.ys"], cwd=folder,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if built.returncode != 0:
        return "undecided", "the model was not built (model.log)", time.time() - started
    # An assertion that the model lost would pass without a proof
    if not re.search(r"^\s+1\s+\$(check|assert)$", open(os.path.join(folder, "model.log")).read(), re.M):
        return "undecided", "the model holds no assertion (model.log)", time.time() - started
    subprocess.run([sby, "-f", "proof.sby"], cwd=folder, stdout=open(os.path.join(folder, "proof.log"), "w"),
                   stderr=subprocess.STDOUT)
    seconds = time.time() - started
    log = open(os.path.join(folder, "proof.log")).read()
    status = re.findall(r"DONE \((\w+)", log)
    status = status[-1] if status else "no status"
    if status == "PASS" and "Checking assertions in step 1" in log:
        return "proved", "", seconds
    if status == "FAIL" and "Assert failed in" in log:
        return "counterexample", "trace in %s/proof/engine_0" % folder, seconds
    return "undecided", "%s (proof.log)" % status, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--description", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--only", nargs="+", default=[])
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    options = parser.parse_args()

    with open(options.description, "rb") as handle:
        data = handle.read()
    description = json.loads(data)
    description_md5 = hashlib.md5(data).hexdigest()
    copies = [flop for flop in description["flops"] if flop.get("copy_of")]
    if options.only:
        missing = set(options.only) - {copy["instance"] for copy in copies}
        if missing:
            sys.exit("metal_copy_proof: no copy on %s in %s" % (", ".join(sorted(missing)), options.description))
        copies = [copy for copy in copies if copy["instance"] in options.only]
    if not copies:
        sys.exit("metal_copy_proof: %s lists no register copy" % options.description)

    models = kit_models(options.models)
    netlist = Netlist(options.netlist)
    netlist.index_drivers(models)
    os.makedirs(options.work, exist_ok=True)
    masters = {cell["master"] for cell in netlist.cells.values()}
    for copy in copies:
        masters |= {gate["master"] for gate in copy["reference"]["gates"] if gate["master"]}
    try:
        text = model_text(models, masters)
    except ProofError as error:
        sys.exit("metal_copy_proof: %s" % error)
    with open(os.path.join(options.work, "cells.v"), "w") as handle:
        handle.write(text)

    results = {}
    prepared = []
    for copy in copies:
        folder = os.path.join(os.path.abspath(options.work), copy["instance"])
        try:
            count = prepare(copy, netlist, models, folder, options.clock, options.scan_enable, options.timeout)
            prepared.append((copy, folder))
            print("metal_copy_proof: %s follows %d flops" % (copy["instance"], count))
        except ProofError as error:
            results[copy["instance"]] = ("undecided", str(error), 0.0)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {copy["instance"]: pool.submit(prove, folder, options.yosys, options.sby) for copy, folder in prepared}
        for instance, future in futures.items():
            results[instance] = future.result()

    lines = ["# Each register copy's QN after a clock edge of %s against its reference on the registers' new" % options.clock,
             "# outputs. Assumed: %s low in the cycle before the edge. Free: every state and input before" % options.scan_enable,
             "# it, reset asserted or not, and in both cycles every flop other than the copy and its registers",
             "# netlist %s (md5 %s)" % (options.netlist, netlist.md5),
             "# description %s (md5 %s)" % (options.description, description_md5)]
    failed = 0
    for copy in copies:
        verdict, detail, seconds = results[copy["instance"]]
        notes = [] if verdict == "proved" else ["%s%s" % (verdict, ": " + detail if detail else "")]

        # A data input off the description's net fails even where the proof
        # holds, since the layout then differs from what the patch records
        cell = netlist.cells.get(copy["instance"])
        data_net = cell["pins"].get("D") if cell else None
        if cell and not data_net:
            notes.append("data input unconnected, the description gives %s" % copy["d"])
        elif cell and data_net != key(copy["d"]):
            notes.append("data input on %s, the description gives %s" % (data_net, copy["d"]))
        if verdict == "proved" and notes:
            notes.insert(0, "proved")
        word = "FAILED" if notes else "proved"
        failed += word == "FAILED"
        note = "  " + "; ".join(notes) if notes else ""
        lines.append("%-22s copy of %-10s %-7s %6.1f s%s" % (copy["instance"], copy["copy_of"], word, seconds, note))
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[5:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
