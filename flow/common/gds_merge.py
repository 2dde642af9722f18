"""Streams a routed DEF to GDS with the standard cells' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--allow-empty", help="regular expression naming cells that may stay empty, "
                        "such as macros whose platform ships no layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # READER
    # The layer map comes from the platform's technology. Its LEF paths count
    # from the DEF's folder, so they are replaced by absolute ones, or the
    # vias would be dropped with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]

    layout = db.Layout()
    layout.read(args.def_file, options)

    # CHECKS
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]
    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index() and cell.is_empty()
        and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name))
    )
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

    # OUTPUT
    # Every library and structure date is written as zero, so that a rebuild
    # of the same DEF gives the same bytes and the hand-off hashes repeat.
    output = db.SaveLayoutOptions()
    output.format = "GDS2"
    output.gds2_write_timestamps = False
    layout.write(args.gds_file, output)
    print(f"{args.gds_file}: top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
