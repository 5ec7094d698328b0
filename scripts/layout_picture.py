#!/usr/bin/env python3
# Floorplan picture of a placed or routed DEF: macros, keep-out, rows, cells and pins, without wires

import argparse
import re

import klayout.db as db
import klayout.lay as lay

SAMPLE_BANKS = 8

# Colours: fill, frame, and the dither pattern index of KLayout's stock set
STYLE = {
    "die": (0xffffff, 0x202020, 0),
    "rows": (0xdfe5ec, 0xdfe5ec, 0),
    "cells": (0xaab2be, 0xaab2be, 0),
    "soft": (0xf3e9c6, 0xf3e9c6, 0),
    "sample": (0x3d6fb0, 0x1b3a66, 0),
    "coefficient": (0x2f8f83, 0x145048, 0),
    "macro_pins": (0x10203a, 0x10203a, 0),
    "keepout": (0xd0342c, 0xd0342c, 5),
    "west": (0xe07b00, 0xe07b00, 0),
    "east": (0x2a9d3a, 0x2a9d3a, 0),
    "south": (0x8a3ab9, 0x8a3ab9, 0),
    "north": (0x8a3ab9, 0x8a3ab9, 0),
    "label": (0xffffff, 0xffffff, 0),
    "note": (0x202020, 0x202020, 0),
}

# The strips between and beside the SRAM columns, west to east
STRIPS = ["west strip", "channel A", "", "channel B", "DMA strip"]

LEGEND = [
    ("sample", "sample bank SRAM"),
    ("keepout", "keep-out: no cells, no M1 to M4"),
    ("coefficient", "coefficient bank SRAM"),
    ("west", "core pins, west edge"),
    ("macro_pins", "SRAM pin side"),
    ("east", "DMA pins, east edge"),
    ("rows", "standard-cell rows"),
    ("south", "clock and scan pins, south edge"),
    ("cells", "standard cells"),
    ("soft", "soft placement blockage"),
]

FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        macro = None
        site = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2:
                    site = True
                elif words[0] == "SIZE" and len(words) >= 4:
                    if macro is not None:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif site and site_height is None:
                        site_height = float(words[3])
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
                elif words[0] == "END" and site:
                    site = False
    return sizes, site_height


def read_def(path):
    design = {"rows": [], "components": [], "pins": [], "blockages": [], "soft": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design["dbu"] = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
            elif key == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), words[5], int(words[7]), float(words[11])))
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = key
            elif key == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif key in ("NETS", "SPECIALNETS"):
                break
            elif section == "COMPONENTS" and key == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    design["components"].append((words[1], words[2], float(match.group(1)), float(match.group(2)),
                                                 match.group(3)))
            elif section == "PINS":
                if key == "-":
                    pin = {"name": words[1]}
                    design["pins"].append(pin)
                elif key == "+" and len(words) > 2 and words[1] in ("PLACED", "FIXED"):
                    pin["at"] = (float(words[3]), float(words[4]))
            elif section == "BLOCKAGES" and key == "-":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if words[1] == "PLACEMENT" and "SOFT" in words:
                    design["soft"].append(numbers[-4:])
                elif words[1] == "PLACEMENT":
                    design["blockages"].append(numbers[-4:])
    return design


def bank_label(instance):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", instance)
    if not match:
        return None, instance
    bank = int(match.group(1))
    if bank < SAMPLE_BANKS:
        return "sample", f"S{bank}"
    return "coefficient", f"C{bank - SAMPLE_BANKS}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=320)
    parser.add_argument("--notes", action="store_true", help="name the strips and the keep-out")
    args = parser.parse_args()

    sizes, site_height = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    scale = 1.0 / design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [v * scale for v in design["die"]]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for order, name in enumerate(STYLE):
        layers[name] = layout.layer(db.LayerInfo(order + 1, 0, name))

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # Text as polygons of the stock font, centred on (x, y) or left-aligned at x
    font = db.TextGenerator.default_generator()

    def text(layer, label, x, y, size, vertical=False, left=False):
        region = font.text(label, layout.dbu, size / font.dheight())
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        bounds = region.bbox()
        dx = round(x / layout.dbu) - (bounds.left if left else bounds.center().x)
        dy = round(y / layout.dbu) - bounds.center().y
        top.shapes(layers[layer]).insert(region.moved(dx, dy))

    box("die", die_x0, die_y0, die_x1, die_y1)

    # Rows, every other one tinted so that the rows show in the large picture
    for x, y, orient, count, step in design["rows"]:
        if orient == "N":
            box("rows", x * scale, y * scale, (x + count * step) * scale, y * scale + site_height)

    for x0, y0, x1, y1 in design["soft"]:
        box("soft", x0 * scale, y0 * scale, x1 * scale, y1 * scale)

    # Logic cells; fill, decap and tap cells would hide the density
    macros = []
    for instance, cell, x, y, orient in design["components"]:
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        if height > 10 * site_height:
            macros.append((instance, cell, x * scale, y * scale, orient))
        elif not FILL_CELL.match(cell):
            box("cells", x * scale, y * scale, x * scale + width, y * scale + height)

    # Macros, labelled, with a dark edge on the pin side
    label_size = 0.5 * min(sizes[cell][0] for _, cell, _, _, _ in macros)
    pin_edge = 0.012 * (die_x1 - die_x0)
    for instance, cell, x, y, orient in macros:
        width, height = sizes[cell]
        kind, label = bank_label(instance)
        box(kind or "sample", x, y, x + width, y + height)
        text("label", label, x + width / 2, y + height / 2, label_size)
        if orient in ("N", "FS"):
            box("macro_pins", x, y, x + pin_edge, y + height)
        else:
            box("macro_pins", x + width - pin_edge, y, x + width, y + height)

    for x0, y0, x1, y1 in design["blockages"]:
        box("keepout", x0 * scale, y0 * scale, x1 * scale, y1 * scale)

    # Pins as ticks outside the die edge, coloured by side
    tick = 0.025 * (die_x1 - die_x0)
    pixel = 1.1 * (die_x1 - die_x0) / args.width
    for pin in design["pins"]:
        if "at" not in pin or pin["name"] in ("VDD", "VSS"):
            continue
        x, y = pin["at"][0] * scale, pin["at"][1] * scale
        half = max(0.15, 0.6 * pixel)
        if x <= die_x0 + 0.5:
            box("west", die_x0 - tick, y - half, die_x0, y + half)
        elif x >= die_x1 - 0.5:
            box("east", die_x1, y - half, die_x1 + tick, y + half)
        elif y <= die_y0 + 0.5:
            box("south", x - half, die_y0 - tick, x + half, die_y0)
        else:
            box("north", x - half, die_y1, x + half, die_y1 + tick)

    margin = 2.2 * tick
    target = db.DBox(die_x0 - margin, die_y0 - margin, die_x1 + margin, die_y1 + margin)

    # Strip names, the keep-out's name and a legend below the die
    if args.notes:
        note_size = 0.4 * label_size
        columns = sorted({(x, x + sizes[cell][0]) for _, cell, x, _, _ in macros})
        edges = [die_x0] + [edge for column in columns for edge in column] + [die_x1]
        middle = (die_y0 + die_y1) / 2
        for index, name in enumerate(STRIPS):
            if name and index < len(edges) // 2:
                west, east = edges[2 * index], edges[2 * index + 1]
                text("note", name, (west + east) / 2, middle, note_size, vertical=True)
        for x0, y0, x1, y1 in design["blockages"]:
            text("note", "keep-out", (x0 + x1) / 2 * scale, (y0 + y1) / 2 * scale, note_size)

        swatch = 1.2 * note_size
        row_pitch = 2.0 * note_size
        column_width = (die_x1 - die_x0) / 2
        top_y = die_y0 - margin - row_pitch
        for index, (style, words) in enumerate(LEGEND):
            x = die_x0 + (index % 2) * column_width
            y = top_y - (index // 2) * row_pitch
            box(style, x, y - swatch / 2, x + swatch, y + swatch / 2)
            text("note", words, x + 1.6 * swatch, y, note_size, left=True)
        bottom = top_y - ((len(LEGEND) + 1) // 2) * row_pitch - note_size
        target = db.DBox(target.left, bottom, target.right, target.top)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", "3")
    index = view.show_layout(layout, False)
    view.max_hier()
    for name, (fill, frame, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(STYLE).index(name) + 1}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)


if __name__ == "__main__":
    main()
