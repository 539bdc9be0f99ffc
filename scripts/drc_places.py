# DRC windows at given places

import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

import klayout.db as db

CONTACT = re.compile(r"^Pin column contact: (\S+) on (\S+) at ([-\d.]+) ([-\d.]+) um\b")
ROUTER_MARKER = re.compile(r"violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                           r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
WINDOW = re.compile(r"^window(\d+)\.gds$")
COORDINATE_TOLERANCE = 0.0005


class Failure(Exception):
    pass


class Place:
    def __init__(self, name, box):
        self.name = name
        self.box = box


def say(text):
    print(f"drc_places: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Tell which DRC window of each draw held each place.")
    parser.add_argument("--draw", action="append", required=True, type=Path,
                        help="sign-off DRC folder with window*.gds and violations.txt; repeat for more draws")
    parser.add_argument("--gds", required=True, type=Path, help="full GDS of the layout that the draws were cut from")
    parser.add_argument("--log", type=Path, help="final stage log; its 'Pin column contact' lines give the places")
    parser.add_argument("--drc-report", type=Path, help="router's DRC report, which gives the box of each logged place")
    parser.add_argument("--place", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"),
                        help="lower left corner of a further place in um")
    parser.add_argument("--box", nargs=2, type=float, default=[0.084, 0.024], metavar=("WIDTH", "HEIGHT"),
                        help="size of a --place box in um (default 0.084 0.024)")
    parser.add_argument("--layer", default="40/0", help="GDS layer/datatype compared (default 40/0, M4)")
    parser.add_argument("--halo", type=float, default=0.3, help="margin around a place that a window must hold, um")
    parser.add_argument("--marker-distance", type=float, default=1.0, help="markers listed within this distance, um")
    parser.add_argument("--table", type=Path, help="also write the table as tab-separated values")
    parser.add_argument("--report-only", action="store_true",
                        help="exit 0 when a place was held by no window; missing or unreadable inputs still fail")
    arguments = parser.parse_args()
    if arguments.log and not arguments.drc_report:
        parser.error("--log needs --drc-report for the box of each place")
    if not arguments.log and not arguments.place:
        parser.error("give --log with --drc-report, or --place")
    return arguments


def read_text(path, what):
    if not path.is_file():
        raise Failure(f"missing {what} {path}")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"unreadable {what} {path}: {error}")


# Take the places from the final stage's log and their boxes from the router's report
def logged_places(log_path, report_path):
    markers = []
    for match in ROUTER_MARKER.finditer(read_text(report_path, "router DRC report")):
        x1, y1, x2, y2 = (float(value) for value in match.group(3, 4, 5, 6))
        markers.append((match.group(1).strip(), match.group(7), db.DBox(x1, y1, x2, y2)))
    places = []
    for number, line in enumerate(read_text(log_path, "final stage log").splitlines(), 1):
        if "Pin column contact:" not in line:
            continue
        match = CONTACT.match(line)
        if not match:
            raise Failure(f"unparsed line {number} of {log_path}: {line}")
        net, pin = match.group(1), match.group(2)
        x, y = float(match.group(3)), float(match.group(4))
        found = [box for kind, layer, box in markers
                 if kind == "Metal Spacing" and abs(box.left - x) < COORDINATE_TOLERANCE
                 and abs(box.bottom - y) < COORDINATE_TOLERANCE]
        if len(found) != 1:
            raise Failure(f"{len(found)} Metal Spacing markers of {report_path} start at {x} {y}, expected one")
        places.append(Place(f"{net} on {pin}", found[0]))
    if not places:
        raise Failure(f"no 'Pin column contact' line in {log_path}")
    return places


def layer_options(layer):
    match = re.fullmatch(r"(\d+)/(\d+)", layer)
    if not match:
        raise Failure(f"layer {layer} is not LAYER/DATATYPE")
    info = db.LayerInfo(int(match.group(1)), int(match.group(2)))
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(info, 0)
    options.create_other_layers = False
    return info, options


# Read one layer of a GDS
# Only that layer is loaded, which keeps the 173 window files quick to read.
def read_layer(path, info, options, what):
    if not path.is_file():
        raise Failure(f"missing {what} {path}")
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise Failure(f"unreadable {what} {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{what} {path} has {len(tops)} top cells, expected one")
    index = layout.find_layer(info)
    return layout, tops[0], index


# Merge a layer's shapes inside a box, flattened, on the full GDS's grid
def shapes_in(layout, top, index, box, grid):
    region = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    if layout.dbu != grid:
        region = region.transformed(db.ICplxTrans(layout.dbu / grid))
    return (region & db.Region(box.to_itype(grid))).merged()


def read_markers(path):
    markers = []
    for number, line in enumerate(read_text(path, "marker list").splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
        except ValueError:
            raise Failure(f"unparsed line {number} of {path}: {line}")
        markers.append((fields[0], db.DBox(x1, y1, x2, y2)))
    return markers


def distance(first, second):
    dx = max(0.0, second.left - first.right, first.left - second.right)
    dy = max(0.0, second.bottom - first.top, first.bottom - second.top)
    return math.hypot(dx, dy)


def box_text(box):
    return f"({box.left:.4f}, {box.bottom:.4f}) - ({box.right:.4f}, {box.top:.4f})"


# Find the windows of one draw that hold each place whole
def judge_draw(folder, places, reference, info, options, full, halo):
    windows = sorted((int(WINDOW.match(path.name).group(1)), path)
                     for path in folder.iterdir() if WINDOW.match(path.name))
    if not windows:
        raise Failure(f"no window*.gds in {folder}")
    say(f"{folder}: reading {len(windows)} windows")
    held = {place.name: [] for place in places}
    partial = {place.name: [] for place in places}
    for number, path in windows:
        layout, top, index = read_layer(path, info, options, "window")
        if top.name != full.top_cell().name:
            raise Failure(f"window {path} has top cell {top.name}, the full GDS {full.top_cell().name}")
        if index is None:
            continue
        extent = top.dbbox_per_layer(index)
        for place in places:
            area = place.box.enlarged(halo, halo)
            if not extent.overlaps(area):
                continue
            difference = shapes_in(layout, top, index, area, full.dbu) ^ reference[place.name]
            if difference.is_empty():
                held[place.name].append(number)
                say(f"{folder}: window {number} holds {place.name}")
            else:
                partial[place.name].append(number)
                say(f"{folder}: window {number} reaches {place.name}, but its shapes there differ")
    return windows, held, partial


def main():
    arguments = parse_arguments()
    criterion = (f"a window holds a place when its {arguments.layer} shapes within {arguments.halo} um of the "
                 f"place's box, merged, equal the full GDS's")
    try:
        # Gather the places
        places = []
        if arguments.log:
            places += logged_places(arguments.log, arguments.drc_report)
        width, height = arguments.box
        for x, y in arguments.place:
            places.append(Place(f"place at {x} {y}", db.DBox(x, y, x + width, y + height)))
        say(f"{len(places)} places")
        for place in places:
            say(f"place {place.name}, box {box_text(place.box)}")

        # Read the full layout around each place
        info, options = layer_options(arguments.layer)
        say(f"reading {arguments.gds}")
        layout, top, index = read_layer(arguments.gds, info, options, "full GDS")
        if index is None:
            raise Failure(f"the full GDS {arguments.gds} has no layer {arguments.layer}")
        digest = hashlib.sha256(arguments.gds.read_bytes()).hexdigest()
        say(f"full GDS {arguments.gds}, top cell {top.name}, sha256 {digest}")
        reference = {}
        for place in places:
            region = shapes_in(layout, top, index, place.box.enlarged(arguments.halo, arguments.halo), layout.dbu)
            if region.is_empty():
                raise Failure(f"the full GDS has no {arguments.layer} shape within {arguments.halo} um of {place.name}")
            reference[place.name] = region
            say(f"{place.name}: {region.count()} merged {arguments.layer} polygons within the halo in the full GDS")
        say(f"criterion: {criterion}")

        # Judge each draw and list its markers near each place
        results = []
        for folder in arguments.draw:
            if not folder.is_dir():
                raise Failure(f"missing draw folder {folder}")
            markers = read_markers(folder / "violations.txt")
            windows, held, partial = judge_draw(folder, places, reference, info, options, layout, arguments.halo)
            say(f"{folder}: {len(windows)} windows, {len(markers)} markers in violations.txt")
            for place in places:
                near = sorted((distance(place.box, box), rule, box) for rule, box in markers
                              if distance(place.box, box) <= arguments.marker_distance)
                windows_text = ", ".join(str(number) for number in held[place.name]) or "none"
                say(f"{folder}: {place.name}: held by window {windows_text}; "
                    f"{len(near)} markers within {arguments.marker_distance} um")
                for gap, rule, box in near:
                    say(f"{folder}:   marker {rule} {box_text(box)}, {gap:.3f} um away")
                nearest = min((distance(place.box, box), rule, box) for rule, box in markers) if markers else None
                if nearest and not near:
                    say(f"{folder}:   nearest marker {nearest[1]} {box_text(nearest[2])}, {nearest[0]:.3f} um away")
                results.append((place, folder, held[place.name], partial[place.name], near,
                                nearest[0] if nearest else None))
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1

    # Tabulate, one row for each place and draw
    say(f"criterion: {criterion}; window files are read as the draw left them")
    for number, folder in enumerate(arguments.draw, 1):
        say(f"draw {number}: {folder}")
    rows = [("place", "draw", "held by window", "reached, not held", f"markers within {arguments.marker_distance} um",
             "nearest marker (um)")]
    for place, folder, held, partial, near, nearest in results:
        counts = {}
        for _, rule, _ in near:
            counts[rule] = counts.get(rule, 0) + 1
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items(), key=lambda item: -item[1]))
        rows.append((place.name, f"draw {arguments.draw.index(folder) + 1}", ", ".join(map(str, held)) or "none",
                     ", ".join(map(str, partial)) or "-", f"{len(near)} ({rules})" if near else "0",
                     "-" if nearest is None else f"{nearest:.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if arguments.table:
        arguments.table.write_text("".join("\t".join(row) + "\n" for row in rows))
        say(f"wrote {arguments.table}")

    # Fail on a place that no draw held
    missed = [place.name for place in places
              if not any(held for judged, _, held, _, _, _ in results if judged is place)]
    for name in missed:
        say(f"{'MISS' if arguments.report_only else 'FAIL'} {name} was held by no window of any draw")
    if missed and not arguments.report_only:
        return 1
    held_count = len(places) - len(missed)
    say(f"{'PASS' if not missed else 'DONE'} {held_count} of {len(places)} places held by a window "
        f"of {len(arguments.draw)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
