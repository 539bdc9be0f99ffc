#!/usr/bin/env python3
"""Draw a top's global route congestion as a PNG map and count the nets that leave a macro face."""

import argparse
import sys

import numpy

from drop_map import BACKGROUND, FONT, OUTLINE, SCALE, colour, draw_box, draw_legend, draw_text, read_layout, \
    read_macro_sizes, write_png

# Letter of each panel's label
FONT["H"] = ["10001", "10001", "10001", "11111", "10001", "10001", "10001"]

# Signal layers, direction and track pitch in um
LAYERS = {
    "M2": ("horizontal", 0.054), "M3": ("vertical", 0.036), "M4": ("horizontal", 0.048),
    "M5": ("vertical", 0.048), "M6": ("horizontal", 0.064), "M7": ("vertical", 0.064),
}


def fail(reason):
    print(f"congestion map: FAIL {reason}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True, help="global route guides of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die and the macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of each macro drawn as an outline")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size of the guides in um")
    parser.add_argument("--cuts", type=float, nargs="*", default=[], help="x of each vertical cut in um")
    parser.add_argument("--cut-bottom", type=float, help="lowest y of the cuts in um")
    parser.add_argument("--cut-top", type=float, help="highest y of the cuts in um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="region whose gcells are summarized, in um")
    parser.add_argument("--label", default="", help="name of the layout in the printed lines")
    parser.add_argument("--output", required=True, help="PNG file to write")
    return parser.parse_args()


# Read every guide box as (net, layer, x1, y1, x2, y2) in um
def read_guides(path, units):
    boxes = []
    net = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and net is not None:
            try:
                x1, y1, x2, y2 = (int(word) / units for word in words[:4])
            except ValueError:
                fail(f"{path}:{number}: unparsed guide '{line}'")
            boxes.append((net, words[4], x1, y1, x2, y2))
        elif words not in ([], ["("], [")"]):
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not boxes:
        fail(f"{path} holds no guide")
    return boxes


# Count the nets on each gcell of each layer, against the tracks that cross it
def gcell_usage(boxes, die, gcell):
    columns = int((die[2] - die[0]) / gcell) + 1
    rows = int((die[3] - die[1]) / gcell) + 1
    demand = {direction: numpy.zeros((rows, columns)) for direction in ("horizontal", "vertical")}
    tracks = {direction: 0.0 for direction in demand}
    for layer, (direction, pitch) in LAYERS.items():
        tracks[direction] += gcell / pitch
    for net, layer, x1, y1, x2, y2 in boxes:
        if layer not in LAYERS:
            continue
        left, right = int((x1 - die[0]) / gcell + 1e-6), int((x2 - die[0]) / gcell - 1e-6)
        bottom, top = int((y1 - die[1]) / gcell + 1e-6), int((y2 - die[1]) / gcell - 1e-6)
        demand[LAYERS[layer][0]][bottom:top + 1, left:right + 1] += 1
    return {direction: demand[direction] / tracks[direction] for direction in demand}


# Draw one direction's usage with the macros' outlines
def draw_usage(direction, usage, die, macros, gcell):
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    for row in range(height):
        for column in range(width):
            cell_row = int((height - 1 - row) / SCALE / gcell)
            cell_column = int(column / SCALE / gcell)
            if cell_row < usage.shape[0] and cell_column < usage.shape[1] and usage[cell_row, cell_column] > 0:
                image[row, column] = colour(usage[cell_row, cell_column])
    for name, x, y, macro_width, macro_height in macros:
        draw_box(image, x - die[0], y - die[1], x - die[0] + macro_width, y - die[1] + macro_height, height, OUTLINE)
    label = numpy.zeros((24, width, 3), dtype=numpy.uint8)
    label[:, :] = (255, 255, 255)
    draw_text(label, f"{direction[0].upper()} {usage.max() * 100:.0f}%", 4, 5)
    return numpy.vstack([label, image])


def main():
    arguments = parse_arguments()
    sizes = read_macro_sizes(arguments.lef)
    die, macros = read_layout(arguments.def_file, sizes)
    units = 1000
    boxes = read_guides(arguments.guide, units)
    print(f"congestion map: {arguments.label} {len(boxes)} guides, die {die[2] - die[0]:.1f} by {die[3] - die[1]:.1f} um")

    # Summarize the whole die and the window
    usage = gcell_usage(boxes, die, arguments.gcell)
    for direction, values in usage.items():
        print(f"congestion map: {arguments.label} {direction} layers: gcells at or above 90%: "
              f"{(values >= 0.9).sum()}, peak {values.max() * 100:.0f}%")
    if arguments.window:
        x1, y1, x2, y2 = arguments.window
        rows = slice(int((y1 - die[1]) / arguments.gcell), int((y2 - die[1]) / arguments.gcell) + 1)
        columns = slice(int((x1 - die[0]) / arguments.gcell), int((x2 - die[0]) / arguments.gcell) + 1)
        for direction, values in usage.items():
            region = values[rows, columns]
            print(f"congestion map: {arguments.label} window x {x1:.2f} to {x2:.2f}, y {y1:.2f} to {y2:.2f} um, "
                  f"{direction} layers: mean {region.mean() * 100:.0f}%, peak {region.max() * 100:.0f}%, "
                  f"gcells at or above 90%: {(region >= 0.9).sum()} of {region.size}")

    # Count the nets that cross each cut on the horizontal layers
    for cut in arguments.cuts:
        if arguments.cut_bottom is None or arguments.cut_top is None:
            fail("a cut needs --cut-bottom and --cut-top")
        crossing = {layer: set() for layer, (direction, pitch) in LAYERS.items() if direction == "horizontal"}
        for net, layer, x1, y1, x2, y2 in boxes:
            if layer in crossing and x1 < cut < x2 and y2 > arguments.cut_bottom and y1 < arguments.cut_top:
                crossing[layer].add(net)
        height = arguments.cut_top - arguments.cut_bottom
        nets = set().union(*crossing.values())
        parts = [f"{layer} {len(names)} of {int(height / LAYERS[layer][1])} tracks" for layer, names in crossing.items()]
        print(f"congestion map: {arguments.label} cut at x {cut:.2f} um: {len(nets)} nets; " + ", ".join(parts))

    # Draw both directions side by side
    panels = [draw_usage(direction, values, die, macros, arguments.gcell) for direction, values in usage.items()]
    gap = numpy.full((panels[0].shape[0], 12, 3), 255, dtype=numpy.uint8)
    row = numpy.hstack([panels[0], gap, panels[1]])
    image = numpy.vstack([row, draw_legend(row.shape[1], 100.0)])
    write_png(arguments.output, image)
    print(f"congestion map: wrote {arguments.output}, {image.shape[1]} by {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
