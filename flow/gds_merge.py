"""GDS of a routed level: its DEF with the layouts of its cells, memories and blocks."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    known = set()
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        libraries.append(library)
        known.update(cell.name for cell in library.each_cell())

    # Every macro takes its layout from the cell GDS files by name, never
    # from its LEF
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    # The reader looks for relative LEF paths beside the DEF, not here
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.dbu = 0.001

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        sys.exit(f"expected one top cell {args.top}, found {[cell.name for cell in tops]}")
    top = tops[0]

    # Pin shapes go to the drawing datatype too, where the kit's checks look
    # for metal; on IHP the pin purpose alone is datatype 2
    copied = 0
    for info in [layout.get_info(index) for index in layout.layer_indexes()]:
        if info.datatype != 2:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() and cell.child_cells() == 0 and cell.name not in known:
            if allowed is None or not allowed.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"cells without a layout: {missing[:10]}")

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: top {args.top}, {layout.cells()} cells, {copied} pin shapes copied to datatype 0")


if __name__ == "__main__":
    main()
