"""Streams a routed DEF to GDS with the kit's cell layouts and the hardened blocks' own GDS."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # The DEF reader's via cells are kept under the level's own name, so that a block's vias never
    # meet the top's. Every other cell is emptied and takes its layout from the kit or a block.
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"
        else:
            cell.clear()
    for path in args.cells:
        layout.read(path)

    # A block's GDS is read into the layout with every cell that the layout already holds skipped, so that
    # its instances take the kit's standard cells and no standard cell is drawn twice. The block's own
    # empty cell from the DEF steps aside first, and its instances then take the block as read. Copying
    # the block's shapes by a cell mapping instead left out every standard cell placed in the block.
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.block:
        names = db.Layout()
        names.read(path)
        name = names.top_cell().name
        placeholder = layout.cell(name)
        if placeholder is None:
            print(f"block {name} is not in {args.def_file}")
            return 1
        placeholder.name = f"{name}__from_def"
        layout.read(path, skip)
        block = layout.cell(name)
        for parent_index in placeholder.each_parent_cell():
            parent = layout.cell(parent_index)
            for instance in parent.each_inst():
                if instance.cell_index == placeholder.cell_index():
                    instance.cell_index = block.cell_index()
        layout.delete_cell(placeholder.cell_index())

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (empty and empty.match(cell.name)):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed under {args.top}")
            errors += 1
    result.write(args.out)
    print(f"{args.out}: {result.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())
