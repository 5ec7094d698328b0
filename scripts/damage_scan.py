#!/usr/bin/env python3
"""Copy of a layout netlist with one scan chain damaged, as a bad input for the scan shift check.

usage: damage_scan.py DESIGN.def NETLIST.v OUTPUT.v KIND ARGS... -- CELL_MODEL.v...
  cut CHAIN POSITION          the flop's scan input is tied low
  swap CHAIN FIRST SECOND     two flops trade places in the chain (positions from scan_in)
"""

import re
import sys

import scan_chains


def scan_input_net(text, instance):
    """Span and net of the SI connection of one instance in a flat netlist."""
    name = re.escape(scan_chains.verilog_name(instance).strip())
    match = re.search(r"(?:^|\s)" + name + r"\s*\(", text)
    if match is None:
        sys.exit(f"damage_scan: {instance} is not in the netlist")
    end = text.index(";", match.end())
    connection = re.compile(r"\.SI\(\s*([^()\s]+)\s*\)").search(text, match.end(), end)
    if connection is None:
        sys.exit(f"damage_scan: {instance} has no SI connection")
    return connection.span(1), connection.group(1)


def main():
    if "--" not in sys.argv or len(sys.argv) < 6:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    def_path, netlist_path, output_path, kind = sys.argv[1:5]
    numbers = [int(word) for word in sys.argv[5:split]]
    models = sys.argv[split + 1:]

    netlist = scan_chains.Netlist(*scan_chains.sections(def_path), scan_chains.output_pins(models))
    text = open(netlist_path).read()

    chain_index = numbers[0]
    _, chain, _ = netlist.trace(f"scan_out[{chain_index}]")
    flops = [flop for flop, _ in chain]

    # New SI net for each flop to change
    changes = {}
    if kind == "cut" and len(numbers) == 2:
        position = numbers[1]
        changes[flops[position]] = "1'b0"
        note = f"chain {chain_index} cut at flop {position} ({flops[position]})"
    elif kind == "swap" and len(numbers) == 3:
        first, second = sorted(numbers[1:])
        if second < first + 2 or second + 1 >= len(flops):
            sys.exit("damage_scan: swap needs two flops at least two apart, and not the last one")
        nets = {position: scan_input_net(text, flops[position])[1]
                for position in (first, first + 1, second, second + 1)}
        changes[flops[first]] = nets[second]
        changes[flops[second]] = nets[first]
        changes[flops[first + 1]] = nets[second + 1]
        changes[flops[second + 1]] = nets[first + 1]
        note = f"chain {chain_index}: flops {first} ({flops[first]}) and {second} ({flops[second]}) swapped"
    else:
        sys.exit(__doc__)

    # Edit from the end of the file so earlier spans stay valid
    edits = sorted(((scan_input_net(text, flop)[0], net) for flop, net in changes.items()), reverse=True)
    for (start, end), net in edits:
        text = text[:start] + net + text[end:]
    with open(output_path, "w") as stream:
        stream.write(text)
    print(f"damage_scan: {note}, written to {output_path}")


if __name__ == "__main__":
    main()
