#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map and cell layouts."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's LEF/DEF options and absolute LEF paths
    print(f"stream: reading {args.def_file}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"stream: FAIL, no cell {args.design} in {args.def_file}")

    # Empty the cells that the DEF reader built from LEF, keeping its vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the cell layouts
    for gds in args.gds:
        print(f"stream: merging {gds}")
        layout.read(gds)

    # Copy the design's tree alone
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.design).copy_tree(top)

    # Every cell needs a layout, except the named black boxes
    errors = 0
    black_boxes = 0
    for cell in output.each_cell():
        if cell.name == args.design or not cell.is_empty():
            continue
        if cell.name in args.black_box:
            black_boxes += 1
            print(f"stream: {cell.name} kept as a black box")
        else:
            print(f"stream: FAIL, {cell.name} has no layout")
            errors += 1
    for cell in output.each_cell():
        if cell.name != args.design and cell.parent_cells() == 0:
            print(f"stream: FAIL, orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(1)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    output.write(args.output, save)
    instances = sum(1 for _ in output.cell(args.design).each_inst())
    print(f"stream: wrote {args.output}, {output.cells()} cells, {instances} instances, {black_boxes} black boxes")


if __name__ == "__main__":
    main()
