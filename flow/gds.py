#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def merge_copies(layout):
    """A block's own layout brings copies of the cells and macros that the top
    also places, which the reader renames NAME$N. Every copy must match its
    original in extent and content, and its instances then take the original."""
    copies = []
    for cell in layout.each_cell():
        base, mark, number = cell.name.rpartition("$")
        original = layout.cell(base) if mark and number.isdigit() else None
        if original is None:
            continue
        if cell.bbox() != original.bbox() or cell.child_cells() != original.child_cells() \
                or shape_count(cell) != shape_count(original):
            sys.exit(f"gds: {cell.name} differs from {base}")
        copies.append((cell.cell_index(), original.cell_index()))
    for copy, original in copies:
        for parent_index in layout.cell(copy).each_parent_cell():
            parent = layout.cell(parent_index)
            for instance in [item for item in parent.each_inst() if item.cell_index == copy]:
                instance.cell_index = original
    for copy, original in copies:
        layout.delete_cell(copy)
    return len(copies)


def shape_count(cell):
    layout = cell.layout()
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with each cell's own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every path is absolute, since the reader would otherwise look for the LEFs
    # beside the DEF and lose the vias with only a warning.
    config = db.LEFDEFReaderConfiguration()
    config.paths_relative_to_cwd = True
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    merged = merge_copies(layout)

    # CHECKS
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected {args.top}")

    known = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        known.update(cell.name for cell in library.each_cell())

    top = layout.cell(args.top)
    placed = {instance.cell_index for instance in top.each_inst()}
    missing = []
    for index in placed:
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        if cell.name not in known or cell.is_empty():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout of their own: {' '.join(sorted(missing)[:20])}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(placed)} kinds of cells placed in {args.top}, {merged} copies merged, "
          f"{len(layout.layer_indexes())} layers")


if __name__ == "__main__":
    main()
