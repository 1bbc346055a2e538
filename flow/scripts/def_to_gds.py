#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL def_to_gds: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of masters that have no layout")
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to a folder of its own, so every LEF is given here
    # with its full path; without the technology LEF the vias of the routes would be lost.
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_cells = list(layout.top_cells())
    if len(top_cells) != 1:
        fail(f"the DEF gave {len(top_cells)} top cells")
    top = top_cells[0]
    masters = {layout.cell(index).name for index in top.each_child_cell()}

    # Each kit library is read into the same layout, and its cells fill the empty cells
    # that the DEF left for them.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in arguments.gds:
        layout.read(path, merge)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    allowed_empty = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            if allowed and allowed.fullmatch(name):
                allowed_empty.append(name)
            else:
                empty.append(name)
    if empty:
        fail(f"no layout for {len(empty)} masters: {', '.join(empty[:10])}")

    layout.write(arguments.out)
    print(f"wrote {arguments.out}: top {top.name}, {len(masters)} masters, "
          f"{len(allowed_empty)} empty by allowance ({', '.join(allowed_empty) or 'none'})")


if __name__ == "__main__":
    main()
