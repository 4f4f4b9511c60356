import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP
    # The kit's technology file gives the LEF and DEF layer map. Its own LEF path is relative
    # to where the DEF lies, so the LEF files are named here instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = True

    # Placement blockages and regions are no drawn layers, and would land on free layer numbers.
    config.produce_placement_blockages = False
    config.produce_regions = False

    # CELL LAYOUTS
    # The cells' GDS is read in by the DEF reader in place of their LEF abstracts, so every
    # placed cell stays an instance of the kit's own cell.
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {args.top}")

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

    instances = top.child_instances()
    layout.write(args.out)
    print(f"{args.out}: {instances} instances of {len(list(top.each_child_cell()))} cells")


if __name__ == "__main__":
    main()
