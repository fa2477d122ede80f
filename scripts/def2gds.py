#!/usr/bin/env python3
# GDS merge of a routed DEF

import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may have no shapes")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def fail(message):
    print(f"def2gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    args = parse_args()

    # Read the DEF with the LEFs named here, not those beside it
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.map_file = args.map
    options.lefdef_config = lefdef
    layout = db.Layout()
    print(f"def2gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        fail("the DEF gave no single top cell")

    # Collect the names of the cells that each GDS holds
    provided = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        print(f"def2gds: {path} holds {len(names)} cells")
        provided |= names

    # Empty the abstracts that a GDS replaces, then read the GDS over them
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    missing = sorted(placed - provided)
    if missing:
        fail(f"no GDS holds {len(missing)} placed cells, such as {missing[:5]}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in provided:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Check that every placed cell now has shapes
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed
                   if layout.cell(name).bbox().empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        fail(f"{len(empty)} placed cells are empty after the merge, such as {empty[:5]}")

    # Keep only what the top cell uses
    if len(layout.top_cells()) > 1:
        for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
            other.prune_cell()
    print(f"def2gds: {len(placed)} distinct cells placed in {top.name}, writing {args.out}")
    layout.write(args.out)


if __name__ == "__main__":
    main()
