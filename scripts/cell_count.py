#!/usr/bin/env python3
"""Cell counts of a gate netlist: all cells, logic cells (buffers and ties
aside), flops, clock gates, SRAMs and the share of each threshold flavour."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count(path):
    text = open(path).read()
    body = text[text.index(");") + 2:] if ");" in text else text
    masters = collections.Counter()
    for master, _ in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"):
            continue
        masters[master] += 1
    return masters


def main():
    masters = count(sys.argv[1])
    total = sum(masters.values())
    kit = {m: n for m, n in masters.items() if FLAVOUR.search(m)}
    macros = {m: n for m, n in masters.items() if m.startswith("fakeram")}
    other = {m: n for m, n in masters.items() if m not in kit and m not in macros}
    buffers = sum(n for m, n in kit.items() if m.startswith(("BUF", "HB")))
    ties = sum(n for m, n in kit.items() if m.startswith("TIE"))
    taps = sum(n for m, n in kit.items() if m.startswith(("TAPCELL", "FILLER", "DECAP")))
    flops = sum(n for m, n in kit.items() if m.startswith(("DFF", "SDF")))
    scan = sum(n for m, n in kit.items() if m.startswith("SDF"))
    gates = sum(n for m, n in kit.items() if m.startswith("ICG"))
    flavours = collections.Counter()
    for m, n in kit.items():
        if not m.startswith(("TAPCELL", "FILLER", "DECAP")):
            flavours[FLAVOUR.search(m).group(1)] += n
    cells = total - taps
    print(f"cells            {cells}")
    print(f"logic_cells      {cells - buffers - ties - sum(macros.values())}  (buffers {buffers}, ties {ties}, SRAMs {sum(macros.values())} aside)")
    print(f"flops            {flops}  (scan {scan})")
    print(f"clock_gates      {gates}")
    print(f"srams            {sum(macros.values())}")
    print(f"physical         {taps}")
    standard = sum(flavours.values())
    for name in ("R", "L", "SL"):
        share = 100.0 * flavours[name] / standard if standard else 0.0
        print(f"vt_{name:<13}  {flavours[name]}  ({share:.1f}%)")
    if other:
        print("unknown          " + " ".join(f"{m}:{n}" for m, n in sorted(other.items())))


if __name__ == "__main__":
    main()
