"""Stream the routed DEF to GDS with the layouts of the kit's cells merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--black-box", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Reader settings
    # The layer map, pin and label layers come from the kit's technology file. Its LEF list is
    # relative to a folder of the stock flow, so the LEFs are named here with their full paths,
    # without which the DEF's vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # Cells without a layout
    # A cell that no GDS file holds comes in drawn from its LEF. Payload macros of the kit have
    # no layout at all, so they are emptied and stay as black boxes. Any other such cell is an error.
    black_box = re.compile(args.black_box)
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    missing = set()
    emptied = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in macros or cell.name in library_cells:
            continue
        if black_box.search(cell.name):
            cell.clear_shapes()
            cell.clear_insts()
            emptied.add(cell.name)
        else:
            missing.add(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing)[:10])}")

    # Library cells that the design does not use would stand as extra top cells.
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells remain")

    labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: {args.out}: {len(list(top.called_cells()))} cells, {labels} labels, "
          f"black boxes {', '.join(sorted(emptied)) or 'none'}, dbu {layout.dbu:g} um")


if __name__ == "__main__":
    main()
