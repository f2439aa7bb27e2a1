#!/usr/bin/env python3
"""GDS merge of the final layout

Reads the final DEF with the platform's layer map, puts the kit's cell
layouts in place of the LEF views and writes one GDS whose top cell holds
every cell as an instance. A cell that no GDS holds fails the merge unless
its name matches --allow-empty.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a DEF with the cells' GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) that holds the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEF files given here, by full path, because the
    # technology's own LEF paths count from the DEF's folder and a miss there
    # drops the vias with only a warning
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: no top cell {args.top} in the DEF", file=sys.stderr)
        return 1

    # Empty every cell that came from a LEF view; vias made from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Bring in the kit's layouts
    for path in args.gds:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # Keep the top cell's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Check for cells without a layout and for cells outside the tree
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays an empty black box", flush=True)
            else:
                print(f"gds: ERROR {cell.name} has no layout in any GDS given", flush=True)
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is outside the top cell's tree", flush=True)
            errors += 1

    instances = sum(1 for _ in merged_top.each_inst())
    texts = 0
    pins = 0
    for layer_index in merged.layer_indexes():
        info = merged.get_info(layer_index)
        shapes = merged_top.shapes(layer_index)
        texts += shapes.size() if info.datatype == 2 else 0
        pins += shapes.size() if info.datatype == 251 else 0
    print(f"gds: {instances} instances in {args.top}, {pins} pin shapes, {texts} labels", flush=True)
    if errors:
        print(f"gds: {errors} errors, nothing written", flush=True)
        return 1
    merged.write(args.out)
    print(f"gds: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
