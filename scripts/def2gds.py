import argparse
import re
import sys

import pya


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, tech first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths in the technology file count from the DEF's folder, so they are given here in full.
    technology = pya.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    # A block's GDS holds its own copy of every kit cell it uses, which would otherwise be added to the kit's.
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # EMPTY AND ORPHAN CELLS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"def2gds: {cell.name} has no layout and stays empty")
            else:
                print(f"def2gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"def2gds: ERROR orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("def2gds: ERROR no via cells, so the LEF vias were not read")
        errors += 1
    if errors:
        sys.exit(f"def2gds: {errors} errors, {args.out} not written")
    merged.write(args.out)
    print(f"def2gds: wrote {args.out} with {merged.cells()} cells")


main()
