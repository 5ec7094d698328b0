#!/usr/bin/env python3
"""Writes a small base GDS on the kit's layers, a metal-only change of it, and copies of that change with one planted shape each.

usage: make_gds.py OUT_FOLDER

The base (base.gds) holds an array of one small cell drawn on the base
layers (fin, active, gate, V0, M1 and its pins), signal wires on M2 and M3
with their via cells, supply straps on M7 and M8 joined by V7, and a port on
M4. The change (metal.gds) adds a net from one cell pin to another on V1, M2,
V2 and M3, with its V1 landing inside the cell's M1 pin, and shortens a base
M3 wire. Each bad_<case>.gds is that change with one shape more: on the
active layer, on V7, on layer 31/0, which the kit does not name, and a port
label on M4.
"""
import os
import sys

import klayout.db as db

DBU = 0.00025
LAYERS = {"fin": (2, 0), "gate": (7, 0), "active": (11, 0), "v0": (18, 0), "m1": (19, 0), "m1_pin": (19, 251),
          "m2": (20, 0), "v1": (21, 0), "v2": (25, 0), "m3": (30, 0), "m4": (40, 0), "m4_label": (40, 2),
          "m4_pin": (40, 251), "m7": (70, 0), "v7": (75, 0), "m8": (80, 0), "boundary": (100, 0),
          "die_area": (235, 0), "unnamed": (31, 0)}
CELL_WIDTH = 0.432
ROW_HEIGHT = 0.27
ORIGIN = (1.0, 1.0)


def pin_centre(column, row):
    return ORIGIN[0] + CELL_WIDTH * column + 0.144, ORIGIN[1] + ROW_HEIGHT * row + 0.135


class Case:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.layers = {name: self.layout.layer(*number) for name, number in LAYERS.items()}
        self.top = self.layout.create_cell("masks_case")
        self.vias = {}
        self.base_cell()
        self.via_cell("VIA_case12", ("m1", 0.018, 0.022), ("v1", 0.009, 0.009), ("m2", 0.022, 0.018))
        self.via_cell("VIA_case23", ("m2", 0.022, 0.018), ("v2", 0.009, 0.009), ("m3", 0.018, 0.022))
        self.via_cell("VIA_case78", ("m7", 0.2, 0.2), ("v7", 0.1, 0.1), ("m8", 0.2, 0.2))

    def box(self, cell, layer, left, bottom, right, top):
        cell.shapes(self.layers[layer]).insert(db.DBox(left, bottom, right, top))

    def base_cell(self):
        cell = self.layout.create_cell("case_nand")
        self.box(cell, "boundary", 0, 0, CELL_WIDTH, ROW_HEIGHT)
        for y in (0.021, 0.075, 0.129, 0.183, 0.237):
            self.box(cell, "fin", 0, y, CELL_WIDTH, y + 0.006)
        self.box(cell, "active", 0.03, 0.05, 0.40, 0.10)
        self.box(cell, "active", 0.03, 0.17, 0.40, 0.22)
        for x in (0.081, 0.189, 0.297):
            self.box(cell, "gate", x, 0, x + 0.016, ROW_HEIGHT)
        self.box(cell, "v0", 0.135, 0.126, 0.153, 0.144)
        self.box(cell, "v0", 0.243, 0.126, 0.261, 0.144)
        for x in (0.126, 0.234):
            self.box(cell, "m1", x, 0.06, x + 0.036, 0.21)
            self.box(cell, "m1_pin", x, 0.06, x + 0.036, 0.21)
        self.box(cell, "m1", 0, -0.009, CELL_WIDTH, 0.009)
        self.box(cell, "m1", 0, ROW_HEIGHT - 0.009, CELL_WIDTH, ROW_HEIGHT + 0.009)
        self.top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(*ORIGIN), db.DVector(CELL_WIDTH, 0),
                                          db.DVector(0, ROW_HEIGHT), 30, 24))

    def via_cell(self, name, *shapes):
        cell = self.layout.create_cell(name)
        for layer, half_width, half_height in shapes:
            self.box(cell, layer, -half_width, -half_height, half_width, half_height)
        self.vias[name] = cell

    def via(self, name, x, y):
        self.top.insert(db.DCellInstArray(self.vias[name].cell_index(), db.DTrans(x, y)))

    # A net from one cell pin to another: M2 out along the row, M3 across the rows
    def net(self, start, end):
        (x0, y0), (x1, y1) = pin_centre(*start), pin_centre(*end)
        self.via("VIA_case12", x0, y0)
        self.via("VIA_case12", x1, y1)
        turn = x1
        self.box(self.top, "m2", min(x0, turn) - 0.022, y0 - 0.018, max(x0, turn) + 0.022, y0 + 0.018)
        if y1 != y0:
            self.via("VIA_case23", turn, y0)
            self.via("VIA_case23", turn, y1)
            self.box(self.top, "m3", turn - 0.018, min(y0, y1) - 0.022, turn + 0.018, max(y0, y1) + 0.022)

    def base(self, wire_top=7.5):
        self.box(self.top, "die_area", 0, 0, 16, 9)
        self.net((0, 0), (5, 0))
        self.net((2, 3), (6, 9))
        self.net((12, 1), (20, 14))
        self.box(self.top, "m3", 9.0, 1.2, 9.036, wire_top)
        for x in (4.0, 12.0):
            self.box(self.top, "m7", x - 0.2, 0.5, x + 0.2, 8.5)
        for y in (2.0, 6.0):
            self.box(self.top, "m8", 0.5, y - 0.2, 15.5, y + 0.2)
            for x in (4.0, 12.0):
                self.via("VIA_case78", x, y)
        self.box(self.top, "m4", 10.0, 0, 10.1, 0.4)
        self.box(self.top, "m4_pin", 10.0, 0, 10.1, 0.4)
        self.top.shapes(self.layers["m4_label"]).insert(db.DText("data_in", db.DTrans(10.05, 0.2)))
        return self

    def metal(self):
        self.base(wire_top=5.0)
        self.net((8, 2), (14, 10))
        return self

    def write(self, path):
        self.layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    Case().base().write(os.path.join(folder, "base.gds"))
    Case().metal().write(os.path.join(folder, "metal.gds"))
    planted = {"active": ("active", 14.0, 8.0, 14.2, 8.054), "v7": ("v7", 8.0, 6.0, 8.2, 6.2),
               "unnamed": ("unnamed", 2.0, 7.0, 3.0, 8.0)}
    for name, (layer, *box) in planted.items():
        case = Case().metal()
        case.box(case.top, layer, *box)
        case.write(os.path.join(folder, f"bad_{name}.gds"))

    # A port label has no area and is compared as text
    case = Case().metal()
    case.top.shapes(case.layers["m4_label"]).insert(db.DText("scan_en", db.DTrans(12.0, 0.2)))
    case.write(os.path.join(folder, "bad_label.gds"))


if __name__ == "__main__":
    main()
