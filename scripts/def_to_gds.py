#!/usr/bin/env python3
# ---------------------------------------------------------------
# def_to_gds.py: routed DEF merged with cell and SRAM GDS
# ---------------------------------------------------------------

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layout of cells and macros")
    parser.add_argument("--map", required=True, help="LEF/DEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layouts of the cells, looked up by the DEF's component names
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    drawn = {cell.name for library in libraries for cell in library.each_cell()}

    # LEF paths are given whole: a DEF read with paths taken from its own
    # folder loses its vias, with a warning only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(pathlib.Path(args.map).resolve())
    config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    # Every placed cell must come from a layout, not from its LEF abstract
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA"))
    if missing:
        sys.exit(f"cells without a layout: {', '.join(missing[:10])}")

    # Routed vias come in as via cells placed in the top cell
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))
    if vias == 0:
        sys.exit("no via in the routed layout: the DEF's vias were lost")

    layout.write(args.out)
    print(f"{args.out}: {len(placed)} cell kinds, {vias} via instances, top {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
