# Static drop map

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

# Pixels per micron and the map's colours
SCALE = 2
BACKGROUND = (235, 235, 235)
OUTLINE = (40, 40, 40)
MARK = (0, 0, 0)

# Digits and signs of the legend, five columns by seven rows each
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the static drop of each rail as a PNG map.")
    parser.add_argument("--rail", action="append", required=True, metavar="NET=FILE",
                        help="rail and its voltage file from the drop analysis, such as VDD=ir/VDD.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis, in V")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die and the macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of each macro drawn as an outline")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in percent at the top of the colour scale")
    parser.add_argument("--output", required=True, help="PNG file to write")
    return parser.parse_args()


# Read the size of each macro, in microns
def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("drop map: FAIL no macro size in " + " ".join(lef_files))
    return sizes


# Read the die and the placed macros from the DEF
def read_layout(def_file, sizes):
    units = None
    die = None
    macros = []
    text = open(def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match and units:
        die = [int(value) / units for value in match.groups()]
    if die is None:
        sys.exit(f"drop map: FAIL no units or die area in {def_file}")
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, int(x) / units, int(y) / units, width, height))
    return die, macros


# Read a rail's drop at every point, in percent of the supply
def read_drops(net, path, supply):
    points = []
    with open(path) as table:
        reader = csv.DictReader(table)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"drop map: FAIL {path} line {reader.line_num} does not parse")
            drop = supply - voltage if net != "VSS" else voltage
            points.append((x, y, 100.0 * drop / supply))
    if not points:
        sys.exit(f"drop map: FAIL {path} has no points")
    return numpy.array(points)


# Map a drop to a colour, from blue through green and yellow to red
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.65, (240, 220, 40)), (0.85, (240, 120, 30)), (1.0, (200, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def draw_text(image, text, left, top, size=2):
    for index, char in enumerate(text):
        rows = FONT[char]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 6 + column) * size
                    y = top + row * size
                    image[y:y + size, x:x + size] = MARK


def draw_box(image, x1, y1, x2, y2, height, rgb, width=1):
    rows, columns = image.shape[:2]
    left, right = int(x1 * SCALE), min(int(x2 * SCALE), columns - 1)
    top, bottom = height - 1 - min(int(y2 * SCALE), height - 1), height - 1 - int(y1 * SCALE)
    image[top:top + width, left:right + 1] = rgb
    image[bottom - width + 1:bottom + 1, left:right + 1] = rgb
    image[top:bottom + 1, left:left + width] = rgb
    image[top:bottom + 1, right - width + 1:right + 1] = rgb


# Draw one rail's map with the macros' outlines and its worst point ringed
def draw_rail(net, points, die, macros, full_scale):
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    worst = numpy.full((height, width), -1.0)
    for x, y, drop in points:
        column = int((x - die[0]) * SCALE)
        row = height - 1 - int((y - die[1]) * SCALE)
        if 0 <= row < height and 0 <= column < width:
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    r, c = row + dy, column + dx
                    if 0 <= r < height and 0 <= c < width and drop > worst[r, c]:
                        worst[r, c] = drop
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    for row, column in zip(*numpy.nonzero(worst >= 0)):
        image[row, column] = colour(worst[row, column] / full_scale)
    for name, x, y, macro_width, macro_height in macros:
        draw_box(image, x - die[0], y - die[1], x - die[0] + macro_width, y - die[1] + macro_height, height, OUTLINE)
    peak = points[numpy.argmax(points[:, 2])]
    x, y = (peak[0] - die[0]) * SCALE, (peak[1] - die[1]) * SCALE
    for radius in (9, 10):
        draw_box(image, (x - radius * 2) / SCALE, (y - radius * 2) / SCALE, (x + radius * 2) / SCALE,
                 (y + radius * 2) / SCALE, height, MARK)
    label = numpy.zeros((24, width, 3), dtype=numpy.uint8)
    label[:, :] = (255, 255, 255)
    draw_text(label, f"{net} {peak[2]:.2f}%", 4, 5)
    return numpy.vstack([label, image]), peak


# Draw the colour scale with its ends and its middle
def draw_legend(width, full_scale):
    legend = numpy.zeros((40, width, 3), dtype=numpy.uint8)
    legend[:, :] = (255, 255, 255)
    bar_left, bar_right = 40, width - 80
    for column in range(bar_left, bar_right):
        legend[4:16, column] = colour((column - bar_left) / (bar_right - bar_left))
    for value, x in ((0.0, bar_left), (full_scale / 2, (bar_left + bar_right) // 2), (full_scale, bar_right)):
        text = f"{value:.1f}%"
        draw_text(legend, text, max(0, x - len(text) * 6), 20)
    return legend


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    sizes = read_macro_sizes(arguments.lef)
    die, macros = read_layout(arguments.def_file, sizes)
    print(f"drop map: die {die[2] - die[0]:.1f} by {die[3] - die[1]:.1f} um, {len(macros)} macros outlined")
    panels = []
    for rail in arguments.rail:
        net, _, path = rail.partition("=")
        if not path:
            sys.exit(f"drop map: FAIL rail {rail} is not NET=FILE")
        points = read_drops(net, path, arguments.supply)
        panel, peak = draw_rail(net, points, die, macros, arguments.full_scale)
        print(f"drop map: {net} worst {peak[2]:.2f}% at ({peak[0]:.1f}, {peak[1]:.1f}) um over {len(points)} points")
        panels.append(panel)
    gap = numpy.full((panels[0].shape[0], 12, 3), 255, dtype=numpy.uint8)
    row = panels[0]
    for panel in panels[1:]:
        row = numpy.hstack([row, gap, panel])
    image = numpy.vstack([row, draw_legend(row.shape[1], arguments.full_scale)])
    write_png(arguments.output, image)
    print(f"drop map: wrote {arguments.output}, {image.shape[1]} by {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
