# Stream a routed DEF to GDS

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--blackbox", action="append", default=[], help="macro left as an empty cell")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Take the layer map and reader settings from the platform
    # The platform's map puts pins on datatype 251 and labels on 2, as the sign-off decks read them.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False

    # Read the cell layouts
    cell_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"Cells: {layout.cells()} from {path}")

    # Place the cell layouts by the LEF macros' FOREIGN names, never their LEF geometry
    # Each standard cell then stays an instance of the kit's own layout.
    lefdef.macro_layouts = cell_layouts
    lefdef.macro_resolution_mode = 2
    design = db.Layout()
    design.read(arguments.def_file, options)
    top = design.top_cell()
    print(f"Design: {top.name} from {arguments.def_file}")

    # Stop at a placed cell without a layout
    # A black box, such as a memory that the kit gives no layout for, stays an empty cell.
    missing = sorted(design.cell(index).name for index in top.called_cells()
                     if design.cell(index).is_empty() and design.cell(index).name not in arguments.blackbox)
    for name in missing:
        print(f"No layout for {name}")
    if missing:
        sys.exit(1)

    design.write(arguments.output)
    print(f"Wrote {arguments.output}: {top.child_instances()} instances, {design.cells()} cells")


if __name__ == "__main__":
    main()
