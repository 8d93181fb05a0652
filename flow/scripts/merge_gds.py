#!/usr/bin/env python3
"""Layout of the design as one GDS file"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Read the DEF with the LEF files named here
    # The technology's own LEF paths count from the DEF's folder, so a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"GDS: read {args.def_file}, top cell {top.name}", flush=True)

    # Empty the cells that the LEF files define, keeping the vias, then load the cells' own layouts in their place
    masters = set()
    for path in args.lef:
        with open(path) as handle:
            masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    instantiated = {layout.cell(index).name for index in top.each_child_cell()} & masters
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"GDS: merged {path}", flush=True)

    # Keep the top cell's tree alone, dropping library cells that the design does not use
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # Fail on an empty cell that is not allowed to be one
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.is_empty() and cell.name in instantiated)
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print(f"GDS: {name} has no layout{'' if name in refused else ', written as an empty cell'}", flush=True)
    if refused:
        print(f"GDS: FAIL, {len(refused)} cells without layout", flush=True)
        return 1

    merged.write(args.out)
    print(f"GDS: wrote {args.out}, {merged.cells()} cells", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
