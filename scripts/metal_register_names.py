#!/usr/bin/env python3
"""Writes a copy of the metal layout's netlist for the equivalence check.
The spare flops that took the guard's registers stand under those registers'
names, as the metal patch lists them (flops: instance, register). The layout
keeps the spares' names; the equivalence checker pairs registers by name
first and found no partner for the four otherwise.

A register copy (flops: copy_of) has no register of its own in the RTL. Its
flop is left out of this netlist, and its QN net is driven instead by the
copy's reference, the patch's logic from the registers' current outputs,
which the checker then compares with the RTL. Kept with its QN on a net of
its own, the flop would read nothing that the checker compares either, and
would only add a register without a partner. The gates that feed its data
input are left without a load here; that the flop's QN equals its reference
after each clock edge with scan_en low is proved apart (metal_copy_proof.py).
Nothing else changes.

Usage: metal_register_names.py PATCH.json NETLIST.v OUT.v
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_patch import CONSTANTS, FUNCTIONS  # noqa: E402


def escaped(name):
    """A database name as a Verilog identifier: plain if it can be, else escaped."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_pattern(name):
    return re.compile(r"^(\s*\S+\s+)" + re.escape(name) + r"(\s*\()", re.M)


def reference_text(flop, vectors, text):
    """The copy's reference as assigns and cells, driving the flop's QN net."""
    reference = flop["reference"]
    local = {gate["output"] for gate in reference["gates"]}

    def net(name):
        if name in CONSTANTS:
            return "1'b0" if name == "<0>" else "1'b1"
        plain = name.replace("\\", "")
        if plain.split("[")[0] in vectors and "[" in plain:
            return plain
        return escaped(name)

    lines = [" // Reference of the register copy on %s" % flop["instance"]]
    for name in sorted(local):
        if name.replace("\\", "") in text:
            sys.exit(f"metal_register_names: {name} is already a name in the netlist")
        lines.append(" wire %s;" % net(name))
    for number, gate in enumerate(reference["gates"]):
        if gate["master"] and not gate["inputs"] and gate["master"].startswith(("TIEHI", "TIELO")):
            lines.append(" assign %s = 1'b%d;" % (net(gate["output"]), gate["master"].startswith("TIEHI")))
        elif gate["master"]:
            pins = ", ".join(".%s(%s)" % (pin, net(value)) for pin, value in sorted(gate["inputs"].items()))
            lines.append(" %s %s (%s, .Y(%s));" % (gate["master"], escaped("ref_%s_%d" % (flop["instance"], number)),
                                                   pins, net(gate["output"])))
        else:
            pins, expression, _ = FUNCTIONS[gate["function"]]
            body = re.sub(r"[A-Za-z]\w*", lambda m: net(gate["inputs"][m.group(0)]) if m.group(0) in pins
                          else m.group(0), expression)
            lines.append(" assign %s = %s;" % (net(gate["output"]),
                                               body.replace("!", "~").replace("*", " & ").replace("+", " | ")))
    lines.append(" assign %s = %s;" % (net(flop["qn"]), net(reference["output"])))
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    patch = json.load(open(sys.argv[1]))
    text = open(sys.argv[2]).read()
    vectors = {match.group(1) for match in re.finditer(r"^\s*(?:input|output|wire)\s+\[\d+:\d+\]\s+(\S+)\s*;", text, re.M)}
    references = []
    for flop in patch["flops"]:
        pattern = instance_pattern(flop["instance"])
        if flop.get("copy_of"):
            matches = list(pattern.finditer(text))
            if len(matches) != 1:
                sys.exit(f"metal_register_names: {flop['instance']} found {len(matches)} times in {sys.argv[2]}")
            start = matches[0].start()
            end = text.index(");", matches[0].end()) + 2
            statement = text[start:end]
            qn = re.search(r"\.QN\(\s*(\\\S+|[^()\s]+)\s*\)", statement)
            if not qn or qn.group(1).replace("\\", "") != flop["qn"].replace("\\", ""):
                sys.exit(f"metal_register_names: {flop['instance']} does not drive {flop['qn']} in {sys.argv[2]}")
            text = text[:start] + text[end:]
            references.append(flop)
            continue
        text, count = pattern.subn(lambda m: m.group(1) + escaped(flop["register"]) + m.group(2), text)
        if count != 1:
            sys.exit(f"metal_register_names: {flop['instance']} found {count} times in {sys.argv[2]}")
    if references:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(reference_text(flop, vectors, text) for flop in references) + text[end:]
    with open(sys.argv[3], "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
