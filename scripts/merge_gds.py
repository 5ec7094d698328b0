"""Streams a routed DEF to GDS with KLayout and merges in the cells' layout.

The DEF is read with the LEF/DEF options and layer map of the platform's
KLayout technology, with the LEF files given by absolute path, so that the
result does not depend on where the DEF lies. Every standard cell is then
replaced by its drawn layout from the kit's GDS. A macro that the kit
ships without layout (the SRAM) is named with --black-box and written as an
empty cell, as the kit has it: its LEF pins drawn into the GDS would read as
the macro's own metal, and the LEF's supply straps stand closer to its
signal pins than the M4 spacing rule allows. Any other cell that no GDS
draws stops the merge.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="macros with no layout, left empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options.dup()
    options.lefdef_config.lef_files = list(args.lef)
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"merge_gds: the DEF gave {len(tops)} top cells")
        return 1
    top_name = tops[0].name

    # Cells that the kit draws lose their LEF shapes and take the drawing
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.name != top_name and (cell.name in drawn or cell.name in args.black_box):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    # Via cells come from the DEF itself
    undrawn = sorted(name for name in {merged.cell(index).name for index in top.each_child_cell()} - drawn
                     if not name.startswith("VIA_"))
    unknown = [name for name in undrawn if name not in args.black_box]
    for name in undrawn:
        if name in args.black_box:
            print(f"merge_gds: {name} has no layout and is written as an empty cell")
    if unknown:
        print(f"merge_gds: no GDS draws {' '.join(unknown)}")
        return 1

    merged.write(args.out)
    print(f"merge_gds: wrote {args.out}, top cell {top_name}, {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
