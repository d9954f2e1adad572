"""Streams a routed DEF to GDS with KLayout: the DEF's wires, vias and pins,
with each cell's layout taken from the kit's GDS files.

Usage: python3 flow/gds.py --def D --lef TECH.lef CELLS.lef ... --gds CELLS.gds ...
       --lyt KIT.lyt --top NAME --empty MACRO ... --out OUT.gds
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit's .lyt names its LEF relative to the DEF's folder, and a DEF
    # read with the wrong folder loses its vias with only a warning; we give
    # every LEF by its full path instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cells from the LEF are abstracts: empty them, and fill them from the GDS.
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    masters = set(library_cells) | set(args.empty)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the top's tree goes into the output.
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    placed = {output.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed
                     if output.cell(output.cell_by_name(name)).is_empty() and name not in args.empty
                     and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters: {', '.join(missing[:10])}")

    # Every via layer that the DEF routes on must carry shapes.
    counts = {}
    for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45)):
        index = output.find_layer(number, 0)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        counts[name] = region.count()
    if not all(counts.values()):
        sys.exit(f"gds: via layers without shapes: {counts}")

    # No timestamps, so that the same DEF streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(args.out, save)
    print(f"gds: {args.out}: {len(placed)} masters, vias {counts}")


if __name__ == "__main__":
    main()
