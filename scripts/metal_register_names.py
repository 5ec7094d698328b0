#!/usr/bin/env python3
"""Writes a copy of the metal layout's netlist in which the spare flops that
took the guard's registers stand under those registers' names, as the
metal patch lists them (flops: instance, register). The layout keeps the
spares' names; the equivalence checker pairs registers by name first and
found no partner for the four otherwise. Nothing else changes.

Usage: metal_register_names.py PATCH.json NETLIST.v OUT.v
"""
import json
import re
import sys


def escaped(name):
    """A database name as a Verilog identifier: plain if it can be, else escaped."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    patch = json.load(open(sys.argv[1]))
    text = open(sys.argv[2]).read()
    for flop in patch["flops"]:
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(flop["instance"]) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + escaped(flop["register"]) + m.group(2), text)
        if count != 1:
            sys.exit(f"metal_register_names: {flop['instance']} found {count} times in {sys.argv[2]}")
    with open(sys.argv[3], "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
