#!/usr/bin/env python3
"""Scan chains of a layout's DEF, traced from each scan_out port, for the scan shift testbench.

usage: scan_chains.py DESIGN.def SVH_OUT SUMMARY_OUT CELL_MODEL.v...
"""

import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(", re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
CLOCK_PORTS = ("clk_core", "clk_dma")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def output_pins(model_files):
    """Output pin names of every cell model, keyed by the name without flavour."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        starts = list(MODULE.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            names = set()
            for declaration in OUTPUT.finditer(body):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[FLAVOUR.sub("", match.group(1))] = names
    return outputs


def unescape(name):
    return name.replace("\\", "")


def sections(path):
    """Masters of the components and the connections of each regular net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[unescape(statement[1])] = statement[2]
            else:
                name = unescape(statement[1])
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((unescape(statement[index + 1]), statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    if not masters or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return masters, nets


class Netlist:
    def __init__(self, masters, nets, outputs):
        self.masters = masters
        self.driver = {}
        self.net_of = {}
        self.port_net = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.port_net[pin] = net
                    continue
                self.net_of[(instance, pin)] = net
                master = masters.get(instance)
                if master is None:
                    fail(f"net {net} names the unknown component {instance}")
                cell = FLAVOUR.sub("", master)
                if cell not in outputs:
                    fail(f"no cell model for {master}")
                if pin in outputs[cell]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        self.net_ports = {}
        for port, net in self.port_net.items():
            self.net_ports.setdefault(net, []).append(port)

    def input_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            fail(f"{instance}/{pin} is not connected")
        return net

    def clock_port(self, flop):
        """Clock port behind a flop's CLK pin, and the inversions on the way."""
        net = self.input_net(flop, "CLK")
        inversions = 0
        for _ in range(64):
            ports = [port for port in self.net_ports.get(net, []) if port in CLOCK_PORTS]
            if ports:
                return ports[0], inversions
            if net not in self.driver:
                fail(f"clock of {flop} stops at the undriven net {net}")
            instance, _ = self.driver[net]
            master = self.masters[instance]
            if CLOCK_GATE.match(master):
                net = self.input_net(instance, "CLK")
            elif BUFFER.match(master):
                net = self.input_net(instance, "A")
            elif INVERTER.match(master):
                net = self.input_net(instance, "A")
                inversions += 1
            else:
                fail(f"clock of {flop} passes through {instance} ({master})")
        fail(f"clock of {flop} is deeper than 64 cells")

    def trace(self, scan_out):
        """Flops of one chain from scan_in to scan_out, with inversions."""
        net = self.port_net.get(scan_out)
        if net is None:
            fail(f"no net on {scan_out}")
        # Walk back from the port, collecting (flop, inversions after its QN)
        reversed_chain = []
        inversions = 0
        seen = set()
        while True:
            ports = [port for port in self.net_ports.get(net, []) if port.startswith("scan_in[")]
            if ports:
                if len(ports) > 1:
                    fail(f"{scan_out} reaches several scan inputs")
                scan_in = ports[0]
                break
            if net not in self.driver:
                fail(f"{scan_out} is cut: net {net} has no driver and no scan input")
            instance, pin = self.driver[net]
            if instance in seen:
                fail(f"{scan_out} runs into a loop at {instance}")
            seen.add(instance)
            master = self.masters[instance]
            if SCAN_FLOP.match(master):
                if pin != "QN":
                    fail(f"{scan_out} leaves {instance} by {pin}")
                reversed_chain.append((instance, inversions))
                inversions = 0
                net = self.input_net(instance, "SI")
            elif BUFFER.match(master):
                net = self.input_net(instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.input_net(instance, "A")
            else:
                fail(f"{scan_out} passes through {instance} ({master})")
        # Each flop inverts once at QN; inversions now counts the inverters before the first flop
        chain = []
        parity = inversions
        for instance, after in reversed(reversed_chain):
            parity += 1
            chain.append((instance, parity % 2))
            parity += after
        return scan_in, chain, parity % 2


def verilog_name(instance):
    """Hierarchical reference to a flat netlist instance."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        return instance
    return "\\" + instance + " "


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, svh_path, summary_path, models = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    netlist = Netlist(*sections(def_path), output_pins(models))

    outputs = sorted((port for port in netlist.port_net if port.startswith("scan_out[")),
                     key=lambda port: int(port[9:-1]))
    if not outputs:
        fail("no scan_out ports")
    chains = []
    members = set()
    for index, scan_out in enumerate(outputs):
        if scan_out != f"scan_out[{index}]":
            fail(f"scan outputs are not numbered from 0: {scan_out}")
        scan_in, chain, inverts = netlist.trace(scan_out)
        if scan_in != f"scan_in[{index}]":
            fail(f"{scan_out} starts at {scan_in}")
        if not chain:
            fail(f"{scan_out} holds no flop")
        clocks = set()
        for flop, _ in chain:
            if flop in members:
                fail(f"{flop} is on two chains")
            members.add(flop)
            port, clock_inversions = netlist.clock_port(flop)
            if clock_inversions % 2:
                fail(f"{flop} is clocked on the falling edge of {port}")
            clocks.add(port)
        if len(clocks) != 1:
            fail(f"chain {index} mixes the clocks {' '.join(sorted(clocks))}")
        chains.append((clocks.pop(), chain, inverts))

    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    if scan_flops - members:
        missing = sorted(scan_flops - members)
        fail(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

    # Testbench include
    count = len(chains)
    lines = [
        "// Generated by scripts/scan_chains.py from " + def_path,
        f"localparam int CHAIN_COUNT = {count};",
        f"localparam int FLOP_COUNT = {len(members)};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(c)) for _, c, _ in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(str(i) for _, _, i in chains) + "};",
        "localparam bit CHAIN_ON_DMA [CHAIN_COUNT] = '{"
        + ", ".join("1" if clock == "clk_dma" else "0" for clock, _, _ in chains) + "};",
        "",
        "// Every flop's output against the bit it should hold",
        "task automatic check_flop_order();",
    ]
    for index, (_, chain, _) in enumerate(chains):
        for position, (flop, inverts) in enumerate(chain):
            lines.append(f"  check_flop({index}, {position}, {int(inverts)}, dut.{verilog_name(flop)}.QN);")
    lines.append("endtask")
    with open(svh_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    summary = [f"{'chain':>5} {'clock':<8} {'flops':>5} {'inverts':>7}  first / last"]
    for index, (clock, chain, inverts) in enumerate(chains):
        summary.append(f"{index:>5} {clock:<8} {len(chain):>5} {inverts:>7}  {chain[0][0]} / {chain[-1][0]}")
    summary.append(f"{len(members)} scan flops on {count} chains")
    with open(summary_path, "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
