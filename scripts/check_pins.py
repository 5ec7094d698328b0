#!/usr/bin/env python3
"""Outline, pins, pin order and keep-out of a layout against a reference DEF"""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
BLOCKAGE = re.compile(r"^\s*-\s+(LAYER\s+\S+|PLACEMENT(?:\s+\+\s+SOFT)?)\s.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Layout:
    """Outline, core, signal pins and blockages of a DEF, read up to its nets"""

    def __init__(self, path):
        self.path = path
        self.die = None
        self.rows = []
        self.pins = {}
        self.blockages = []
        section = None
        done = set()
        record = ""
        with open(path) as lines:
            for line in lines:
                if section is None:
                    die = DIE.match(line)
                    if die:
                        self.die = tuple(int(value) for value in die.groups())
                    row = ROW.match(line)
                    if row:
                        self.rows.append(tuple(int(value) for value in row.groups()))
                    if line.startswith("PINS "):
                        section = "pins"
                    elif line.startswith("BLOCKAGES "):
                        section = "blockages"
                    elif line.startswith(("SPECIALNETS ", "NETS ")):
                        break
                    continue
                if line.startswith("END "):
                    done.add(section)
                    section = None
                    continue
                if section == "blockages":
                    blockage = BLOCKAGE.match(line)
                    if blockage:
                        kind = blockage.group(1).replace("LAYER ", "")
                        self.blockages.append((kind,) + tuple(int(value) for value in blockage.groups()[1:]))
                    continue
                record += " " + line.strip()
                if not record.rstrip().endswith(";"):
                    continue
                self.add_pin(record)
                record = ""
        if self.die is None or not self.rows:
            raise ValueError(f"{path}: no DIEAREA or no rows")
        if "pins" not in done:
            raise ValueError(f"{path}: no complete PINS section")

    def add_pin(self, record):
        name = PIN_START.match(record)
        if not name:
            raise ValueError(f"{self.path}: a pin record without a name: {record[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", record):
            return
        shapes = SHAPE.findall(record)
        place = PLACE.search(record)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            raise ValueError(f"{self.path}: pin {name.group(1)} is not one placed shape in orientation N")
        layer, *box = shapes[0]
        x, y = int(place.group(2)), int(place.group(3))
        x0, y0, x1, y1 = (int(value) for value in box)
        self.pins[name.group(1).replace("\\", "")] = (layer, x + x0, y + y0, x + x1, y + y1)

    def core(self):
        """Box of the rows: the lowest row's pitch gives the top row's height"""
        heights = sorted({row[1] for row in self.rows})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0
        return (min(row[0] for row in self.rows), heights[0],
                max(row[0] + row[2] * row[3] for row in self.rows), heights[-1] + pitch)

    def keepout(self):
        """Blockages whose box ends at the die's northeast corner"""
        return sorted(blockage for blockage in self.blockages
                      if blockage[3] == self.die[2] and blockage[4] == self.die[3])

    def pin_order(self):
        """Pins on each edge of the die, in order along it"""
        x0, y0, x1, y1 = self.die
        edges = {"west": [], "east": [], "south": [], "north": [], "inside": []}
        for name, (layer, px0, py0, px1, py1) in self.pins.items():
            if px0 <= x0:
                edges["west"].append(((py0 + py1) / 2, name))
            elif px1 >= x1:
                edges["east"].append(((py0 + py1) / 2, name))
            elif py0 <= y0:
                edges["south"].append(((px0 + px1) / 2, name))
            elif py1 >= y1:
                edges["north"].append(((px0 + px1) / 2, name))
            else:
                edges["inside"].append(((px0 + px1) / 2, name))
        return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def um(values):
    return "(" + ", ".join(f"{value / 1000:.3f}" for value in values) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF whose frame the layout must keep")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout")
    args = parser.parse_args()
    try:
        reference = Layout(args.reference)
        layout = Layout(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL read           {error}")
        print("check_pins: the layouts could not be read")
        return 1

    failures = 0

    def result(ok, item, text):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'} {item:14s} {text}")
        failures += not ok

    ok = layout.die == reference.die and layout.core() == reference.core()
    result(ok, "outline", f"die {um(layout.die)} and core {um(layout.core())} um, "
           f"{'as' if ok else 'against'} the reference's die {um(reference.die)} and core {um(reference.core())}")

    missing = sorted(set(reference.pins) - set(layout.pins))
    extra = sorted(set(layout.pins) - set(reference.pins))
    moved = sorted(name for name in set(layout.pins) & set(reference.pins) if layout.pins[name] != reference.pins[name])
    details = [f"{name} on {layout.pins[name][0]} at {um(layout.pins[name][1:])}, the reference's on "
               f"{reference.pins[name][0]} at {um(reference.pins[name][1:])}" for name in moved[:4]]
    result(not (missing or extra or moved), "pins",
           f"{len(layout.pins)} signal pins against {len(reference.pins)}: {len(moved)} differ in layer or shape, "
           f"{len(missing)} missing, {len(extra)} not in the reference {details + missing[:4] + extra[:4]}")

    order = layout.pin_order()
    reference_order = reference.pin_order()
    changed = [edge for edge in order if order[edge] != reference_order[edge]]
    result(not changed, "pin_order", ", ".join(f"{edge} {len(order[edge])}" for edge in order if order[edge] or reference_order[edge])
           + f" pins; {len(changed)} edges in another order than the reference's {changed}")

    keepout = layout.keepout()
    reference_keepout = reference.keepout()
    result(bool(reference_keepout) and keepout == reference_keepout, "keepout",
           f"{len(keepout)} blockages at the northeast corner, {len(reference_keepout)} in the reference: "
           + ", ".join(f"{blockage[0]} {um(blockage[1:])}" for blockage in keepout[:2]))

    print(f"check_pins: {failures} items failed" if failures else "check_pins: all items passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
