#!/usr/bin/env python3
"""Holds a routed DEF of yelm_vlsu to the targets that the layout must keep.

Items: routed utilization (reported), SLVT share of the standard cells (at
most 25%), no signal or clock wire above M7, and no cell and no wire on M1
to M4 in the 30 x 30 um keep-out at the northeast corner of the die.
Utilization counts standard cells and macros against the rows' outline,
filler and tap cells aside. Every failed item prints a FAIL line, and the
exit status is 1 if any did, or if the DEF or a LEF could not be read.
"""
import argparse
import re
import sys

SLVT_LIMIT_PCT = 25.0
TOP_SIGNAL_LAYER = 7
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}


def read_lef_sizes(paths):
    """{macro name: (width, height, is_block)} in um."""
    sizes = {}
    for path in paths:
        name = None
        block = False
        size = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name, block, size = fields[1], False, None
                elif fields[0] == "CLASS" and name and len(fields) > 1:
                    block = fields[1] == "BLOCK"
                elif fields[0] == "SIZE" and name:
                    size = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    if size:
                        sizes[name] = (*size, block)
                    name = None
    return sizes


def sections(text):
    """The DEF's statements, split at ';', by section."""
    found = {}
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        found[section] = match.group(1) if match else None
    return found


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keepout", type=float, default=30.0, help="keep-out size in um")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = sections(text)
    if found["COMPONENTS"] is None or found["NETS"] is None:
        print("check_routed: FAIL, the DEF has no COMPONENTS or NETS section")
        return 1
    failures = 0

    def result(ok, item, detail):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'} {item:<14} {detail}")
        if not ok:
            failures += 1

    keepout = (die[2] - args.keepout, die[3] - args.keepout, die[2], die[3])

    def in_keepout(x0, y0, x1, y1):
        return max(x0, x1) > keepout[0] and max(y0, y1) > keepout[1] and min(x0, x1) < keepout[2] and min(y0, y1) < keepout[3]

    # Rows give the core outline
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        print("check_routed: FAIL, the DEF has no rows")
        return 1
    core = [min(float(row[1]) for row in rows) / units, min(float(row[2]) for row in rows) / units, 0.0, 0.0]
    for site, x, y, _orient, count, _by, step_x, _step_y in rows:
        height = sizes[site][1] if site in sizes else 0.27
        core[2] = max(core[2], (float(x) + int(count) * float(step_x)) / units)
        core[3] = max(core[3], float(y) / units + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Cells: area, threshold flavour, keep-out
    cell_area = 0.0
    macro_area = 0.0
    flavours = {"R": 0, "L": 0, "SL": 0}
    counted = 0
    inside = []
    missing = set()
    for statement in found["COMPONENTS"].split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        if master not in sizes:
            missing.add(master)
            continue
        width, height, block = sizes[master]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            x, y = float(place.group(1)) / units, float(place.group(2)) / units
            turned = place.group(3) in ("E", "W", "FE", "FW")
            x1, y1 = (x + height, y + width) if turned else (x + width, y + height)
            if in_keepout(x, y, x1, y1):
                inside.append(name)
        if block:
            macro_area += width * height
            continue
        if re.match(r"(FILLER|TAPCELL)", master):
            continue
        cell_area += width * height
        counted += 1
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour:
            flavours[flavour.group(1)] += 1
    if missing:
        print(f"check_routed: FAIL, no LEF for {' '.join(sorted(missing)[:5])}")
        return 1
    if not counted:
        print("check_routed: FAIL, no standard cells in the DEF")
        return 1

    print(f"info utilization   {100.0 * (cell_area + macro_area) / core_area:.2f}% routed "
          f"(cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um)")
    slvt = 100.0 * flavours["SL"] / counted
    result(slvt <= SLVT_LIMIT_PCT, "slvt_share", f"{slvt:.1f}% of {counted} cells (at most {SLVT_LIMIT_PCT:.0f}%), "
           f"LVT {100.0 * flavours['L'] / counted:.1f}%, RVT {100.0 * flavours['R'] / counted:.1f}%")
    result(not inside, "keepout_cells", f"{len(inside)} instances in it {' '.join(inside[:4])}")

    # Signal and clock wires: layers, and M1 to M4 in the keep-out
    by_layer = {}
    high = []
    crossing = []
    for statement in found["NETS"].split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        if "+ ROUTED" not in statement:
            continue
        routed = statement.split("+ ROUTED", 1)[1].split(" + ")[0]
        for segment in re.split(r"\sNEW\s", routed):
            fields = segment.split()
            if not fields:
                continue
            layer = fields[0]
            level = layer_level(layer)
            if level is None:
                continue
            by_layer[layer] = by_layer.get(layer, 0) + 1
            if level > TOP_SIGNAL_LAYER and net not in high:
                high.append(net)
            if layer in KEEPOUT_LAYERS:
                last = None
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
                    x = last[0] if x == "*" and last else float(x) / units
                    y = last[1] if y == "*" and last else float(y) / units
                    start = last if last else (x, y)
                    if in_keepout(start[0], start[1], x, y) and net not in crossing:
                        crossing.append(net)
                    last = (x, y)
    if not by_layer:
        print("check_routed: FAIL, no routed wires in the DEF")
        return 1
    print("info wires         " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items(), key=lambda item: layer_level(item[0]))))
    result(not high, "routing_layers", f"{len(high)} signal nets above M{TOP_SIGNAL_LAYER} {' '.join(high[:4])}")
    result(not crossing, "keepout_metal", f"{len(crossing)} signal nets with M1 to M4 in it {' '.join(crossing[:4])}")

    print(f"check_routed: {failures} items failed" if failures else "check_routed: all items passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
