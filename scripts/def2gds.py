#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # The technology file lists its LEF relative to the DEF's folder, which loses every via when
    # the DEF lies elsewhere, so the LEFs are given here by full path.
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    # Cells come from their GDS, never from LEF geometry. A cell that no GDS holds stays empty.
    cell_layouts = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        cell_layouts.append(library)
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed cell needs a layout, apart from the abstract macros that may stay black boxes.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_instances() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        print(f"def2gds: no layout for {', '.join(sorted(empty))}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"def2gds: wrote {args.out}, top cell {top.name}, {len(list(top.each_inst()))} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
