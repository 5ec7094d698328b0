#!/usr/bin/env python3
"""Compares two GDS files mask by mask: a tiled XOR of each layer of the flattened top cells."""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(technology_file):
    """Names of the kit's layers by (layer, datatype).

    The technology's LEF/DEF layer map names the layers that the flow writes
    (M1, V1, M1.PIN), and the layer properties beside it name the rest
    (Active drawing). Where both name a layer, the layer map's name is kept,
    because the allowed list is written in those names.
    """
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options.dup()
    properties = os.path.join(os.path.dirname(os.path.abspath(technology_file)), technology.layer_properties_file)

    names = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        match = re.match(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if not match:
            raise ValueError(f"unread layer map entry '{line}' in {technology_file}")
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))

    described = {}
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = (node.findtext("source") or "").strip()
        name = (node.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)@\d+$", source)
        label = re.match(r"^\d+\s*/\s*\d+\s+(\S.*)$", name)
        if match and label:
            described[(int(match.group(1)), int(match.group(2)))] = " ".join(label.group(1).split())
    if not names or not described:
        raise ValueError(f"no layer names in {technology_file} or {properties}")
    for key, description in described.items():
        names.setdefault(key, description)
    return names, described, options


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def box_text(box):
    return f"({um(box.left)}, {um(box.bottom)}) to ({um(box.right)}, {um(box.top)}) um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--revised", required=True, help="GDS of the revised layout")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt), with its .lyp beside it")
    parser.add_argument("--allowed", nargs="+", required=True, help="names of the layers that may change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--name", nargs="+", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="a layer that the kit names without a number, as the GDS writer numbered it")
    args = parser.parse_args()
    started = time.time()
    failures = []

    def fail(detail):
        print(f"FAIL masks_gds {detail}")
        failures.append(detail)

    def finish(changed, compared):
        seconds = time.time() - started
        verdict = "FAIL" if failures else "PASS"
        print(f"masks_gds: {verdict}, masks changed: {' '.join(changed) if changed else 'none'} "
              f"({len(changed)} of {compared} layers), {len(failures)} failures, {seconds:.0f} s")
        return 1 if failures else 0

    # Kit layer names
    try:
        names, described, options = layer_names(args.tech)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        fail(f"the kit's layer map could not be read: {error}")
        return finish([], 0)
    for item in args.name:
        match = re.match(r"^(\d+)/(\d+)=(\S+)$", item)
        if not match:
            fail(f"--name {item} is not LAYER/DATATYPE=NAME")
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            fail(f"--name {item}: the kit names {key[0]}/{key[1]} {names[key]} already")
            continue
        names[key] = match.group(3)
    for name in args.allowed:
        if name not in names.values():
            fail(f"the allowed layer {name} is not in the kit's layer map")

    # Both layouts, each with exactly one top cell
    layouts = {}
    for role, path in (("base", args.base), ("revised", args.revised)):
        if not os.path.isfile(path):
            fail(f"no {role} GDS at {path}")
            continue
        layout = db.Layout()
        try:
            layout.read(path, options)
        except RuntimeError as error:
            fail(f"the {role} GDS {path} could not be read: {error}")
            continue
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"the {role} GDS {path} has {len(tops)} top cells ({' '.join(top.name for top in tops[:4])})")
            continue
        layouts[role] = (layout, tops[0])
        print(f"info read  {role:<7} {path}: top cell {tops[0].name}, {layout.cells()} cells, "
              f"{len(layout.layer_indexes())} layers, {time.time() - started:.0f} s")
    if len(layouts) != 2:
        return finish([], 0)
    (base, base_top), (revised, revised_top) = layouts["base"], layouts["revised"]
    if base_top.name != revised_top.name:
        fail(f"the top cells differ: {base_top.name} in the base, {revised_top.name} in the revised GDS")
    if abs(base.dbu - revised.dbu) > 1e-12:
        fail(f"the database units differ: {base.dbu} um in the base, {revised.dbu} um in the revised GDS")
        return finish([], 0)

    # Every layer of either file, each an input of both layouts
    keys = sorted({(info.layer, info.datatype) for layout in (base, revised) for info in layout.layer_infos()})
    indexes = {}
    for key in keys:
        info = db.LayerInfo(*key)
        indexes[key] = (base.find_layer(info), revised.find_layer(info))
    empty_base = base.layer()
    empty_revised = revised.layer()

    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.frame = base_top.dbbox() + revised_top.dbbox()
    added = {}
    removed = {}
    for number, key in enumerate(keys):
        base_index, revised_index = indexes[key]
        processor.input(f"base{number}", base, base_top.cell_index(),
                        empty_base if base_index is None else base_index)
        processor.input(f"revised{number}", revised, revised_top.cell_index(),
                        empty_revised if revised_index is None else revised_index)
        added[key] = db.Region()
        removed[key] = db.Region()
        processor.output(f"added{number}", added[key])
        processor.output(f"removed{number}", removed[key])
        processor.queue(f"_output(added{number}, revised{number} - base{number}); "
                        f"_output(removed{number}, base{number} - revised{number});")
    try:
        processor.execute("XOR of every layer")
    except RuntimeError as error:
        fail(f"the layers could not be compared: {error}")
        return finish([], len(keys))
    print(f"info xor   {len(keys)} layers in tiles of {um(args.tile)} um on {args.threads} threads, "
          f"{time.time() - started:.0f} s")

    # Labels carry no area, so they are compared as strings at their places
    def labels(layout, top, index):
        if index is None or not any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None)
                                    for cell in layout.each_cell()):
            return collections.Counter()
        return collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())

    allowed = set(args.allowed)
    changed = []
    outside = []
    unnamed = []
    scale = base.dbu * base.dbu
    for key in keys:
        name = names.get(key)
        base_index, revised_index = indexes[key]
        try:
            plus = added[key].merged()
            minus = removed[key].merged()
            difference = (plus + minus).merged()
            base_labels = labels(base, base_top, base_index)
            revised_labels = labels(revised, revised_top, revised_index)
        except RuntimeError as error:
            fail(f"{key[0]}/{key[1]} {name or ''} could not be compared: {error}")
            continue
        labels_added = revised_labels - base_labels
        labels_removed = base_labels - revised_labels
        shapes = difference.count() + sum(labels_added.values()) + sum(labels_removed.values())
        title = f"{key[0]}/{key[1]}"
        description = described.get(key, "")
        label = name or "unnamed"
        if description and description != name:
            label += f" ({description})"
        where = "in both" if None not in indexes[key] else ("base only" if revised_index is None else "revised only")
        text = (f"info layer {title:<7} {label:<30} added {plus.area() * scale:.4f} um2, removed "
                f"{minus.area() * scale:.4f} um2, {shapes} XOR shapes")
        if labels_added or labels_removed:
            text += f" ({sum(labels_added.values())} labels added, {sum(labels_removed.values())} removed)"
        print(f"{text}, {where}")
        if name is None:
            unnamed.append((title, shapes))
        if not shapes:
            continue
        changed.append(name or title)
        if name not in allowed:
            boxes = [polygon.bbox() for polygon in difference.each()]
            boxes += [db.Box(x, y, x, y) for _, x, y in labels_added + labels_removed]
            first = min(boxes, key=lambda box: (box.bottom, box.left))
            extent = db.Box()
            for box in boxes:
                extent += box
            outside.append((title, name or "unnamed", shapes, first.to_dtype(base.dbu), extent.to_dtype(base.dbu)))

    for title, shapes in unnamed:
        fail(f"{title} has no name in the kit's layer map ({os.path.basename(args.tech)} and its layer properties), "
             f"{'changed' if shapes else 'unchanged'}")
    for title, name, shapes, first, extent in outside:
        fail(f"{name} ({title}) changed outside the allowed layers: {shapes} XOR shapes, "
             f"the first at {box_text(first)}, all within {box_text(extent)}")
    if not failures:
        print(f"pass masks_gds {len(changed)} layers changed ({' '.join(changed) if changed else 'none'}), "
              f"all among {' '.join(args.allowed)}; {len(keys)} layers compared")
    return finish(changed, len(keys))


if __name__ == "__main__":
    sys.exit(main())
