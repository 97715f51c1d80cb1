#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map and merge the cells' own layouts.

usage: stream_gds.py --def DEF --top NAME --out GDS --lef LEF... --gds GDS... [--allow-empty REGEX]
"""
import argparse
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # The technology's LEF paths would count from the DEF's folder, so every LEF is given absolute.
    technology = db.Technology()
    technology.load(os.path.join(KIT, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.map_file = os.path.join(KIT, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # LEF abstracts are emptied and then filled from the cells' GDS; vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("ERROR the layout has no via cells")
        errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors")

    merged.write(args.out)
    print(f"stream_gds: {args.out}, {merged.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
