#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of the kit's cells merged in (KLayout)."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # paths in the technology file count from the DEF's folder, so the LEFs are given here
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    allowed = re.compile(args.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    # placeholders of macros without a layout keep their name and no shapes
    for index in top.called_cells():
        cell = layout.cell(index)
        if allowed.search(cell.name):
            cell.clear()

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
