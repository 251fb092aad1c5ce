"""Stream a routed DEF to GDS with the layouts of its cells and macros."""
import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"gds merge: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the PDK")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH LAYOUTS
    # Every path is given whole, so nothing depends on the folder of the DEF. The layer map puts pins on
    # the PDK's pin datatype and their names on its text datatype. The LEF views of the cells are
    # replaced by their layouts as the DEF is read.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.read_lef_with_def = False
    lefdef.lef_files = args.lef
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 0
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_lef_pins = True
    lefdef.produce_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_labels = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    try:
        layout.read(args.def_file, options)
    except RuntimeError as error:
        fail(f"{args.def_file} cannot be read: {error}")

    # CHECKS
    top = layout.cell(args.top)
    if top is None:
        fail(f"no top cell {args.top}")
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    loaded = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        loaded |= {cell.name for cell in library.each_cell()}
    missing = sorted(name for name in masters if name not in loaded and not name.startswith("VIA"))
    if missing:
        fail(f"{len(missing)} masters have no layout: {' '.join(missing[:10])}")
    empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
    if empty:
        fail(f"{len(empty)} masters are empty: {' '.join(empty[:10])}")
    if top.bbox().empty():
        fail("the top cell is empty")

    # OUTPUT
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()]:
        fail(f"cell {layout.cell(index).name} has no layout")
    layout.write(args.out)
    width = top.dbbox().width()
    height = top.dbbox().height()
    print(f"gds merge: {args.out}, {len(masters)} masters in {args.top}, {width:.2f} x {height:.2f} um")


if __name__ == "__main__":
    main()
