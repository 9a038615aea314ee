#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # layer map and DEF options of the kit, with LEF paths made absolute
    # The technology file names its LEF relative to its own flow folder, which
    # would drop every via of the routing without an error.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream.py: {args.def_file} has no cell {args.top}")

    # cells from the kit's GDS in place of their LEF abstracts
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    placed = [layout.cell(index) for index in top.called_cells()]
    placed = [cell for cell in placed if cell.name in masters]
    for cell in placed:
        cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, gds_options)

    # every placed cell must now have a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in placed:
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream.py: {cell.name} has no layout and stays empty")
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"stream.py: no layout for {', '.join(sorted(missing))}")

    # one top cell, as the DEF names it
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"stream.py: wrote {args.out} with {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
