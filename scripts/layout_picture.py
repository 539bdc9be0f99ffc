# Layout picture

import argparse
import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Dither patterns of KLayout's standard set
SOLID = 0
HOLLOW = 1

# Layers drawn, lowest first, as GDS layer, datatype, name, colour and dither pattern
# The lower metals are drawn pale, so that they show where the cells stand without hiding the
# straps, buses and pins of the upper metals. Pins are a darker shade of their metal. M8 and M9
# are left out: they carry only the top's supply straps, which cover most of the die.
LAYERS = [
    (19, 0, "M1", 0xd8d8d8, SOLID),
    (20, 0, "M2", 0xc8c8d8, SOLID),
    (30, 0, "M3", 0xb8c8b8, SOLID),
    (40, 0, "M4", 0x4a90d9, SOLID),
    (50, 0, "M5", 0x2ca02c, SOLID),
    (60, 0, "M6", 0xd62728, SOLID),
    (70, 0, "M7", 0x9467bd, SOLID),
    (40, 251, "M4 pins", 0x1f3f8f, SOLID),
    (50, 251, "M5 pins", 0x145214, SOLID),
    (60, 251, "M6 pins", 0x8b1010, SOLID),
    (235, 0, "die", 0x000000, HOLLOW),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a layout as a small PNG.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="GDS file of the layout")
    source.add_argument("--def", dest="def_file", help="DEF file of the layout, read with --lef and --tech")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--tech", help="KLayout technology file whose layer map the DEF reader takes")
    parser.add_argument("--output", required=True, help="PNG file to write")
    parser.add_argument("--size", type=int, default=800, help="longest side of the picture in pixels")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the die to draw, in um; the whole die by default")
    parser.add_argument("--mark", type=float, nargs=4, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"),
                        help="a box to outline in black, in um")
    arguments = parser.parse_args()
    if arguments.def_file and not (arguments.lef and arguments.tech):
        parser.error("--def needs --lef and --tech")
    return arguments


def load_options(arguments):
    # Read a DEF with its LEFs and the platform's layer map
    # The map gives the DEF's layers the GDS numbers that the drawn layers are found by.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    return options


def add_layer(view, layer, datatype, name, colour, pattern):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 2 if pattern == HOLLOW else 1
    view.insert_layer(view.end_layers(), node)


def main():
    arguments = parse_arguments()
    source = arguments.gds or arguments.def_file
    if not os.path.isfile(source):
        print(f"No layout at {source}")
        sys.exit(1)

    # Draw on a white ground, without grid, texts or instance frames
    # Instance frames and empty cells would otherwise be drawn in black over the standard cells.
    start = time.time()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")

    # Read the layout
    if arguments.gds:
        view.load_layout(source, True)
    else:
        view.load_layout(source, load_options(arguments), True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    box = top.dbbox()
    print(f"Layout: {top.name}, {box.width():.2f} x {box.height():.2f} um, read in {time.time() - start:.1f} s")

    # Keep the drawn layers that the layout has
    present = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    drawn = [entry for entry in LAYERS if (entry[0], entry[1]) in present]
    if not drawn:
        print("None of the drawn layers is in the layout")
        sys.exit(1)
    view.clear_layers()
    for entry in drawn:
        add_layer(view, *entry)

    # Outline the marked boxes on a layer of their own
    if arguments.mark:
        marks = layout.layer(1000, 0)
        for mark in arguments.mark:
            top.shapes(marks).insert(db.DBox(*mark))
        add_layer(view, 1000, 0, "marks", 0x000000, HOLLOW)
    print("Layers: " + ", ".join(entry[2] for entry in drawn))

    # Draw every level of the hierarchy
    view.max_hier()

    # Fit the longest side to the picture size, with a margin that keeps edge pins in view
    # A window is drawn as given, and must lie on the die.
    if arguments.window:
        window = db.DBox(*arguments.window)
        if window.empty() or not window.overlaps(box):
            print(f"The window {window} does not lie on the die {box}")
            sys.exit(1)
        box = window
    else:
        margin = 0.02 * max(box.width(), box.height())
        box = box.enlarged(margin, margin)
    scale = arguments.size / max(box.width(), box.height())
    width = max(1, round(box.width() * scale))
    height = max(1, round(box.height() * scale))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    view.save_image_with_options(arguments.output, width, height, 0, 0, 0, box, False)
    print(f"Wrote {arguments.output}: {width} x {height} px in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
