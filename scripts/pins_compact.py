#!/usr/bin/env python3
# Compact part's pin table

import argparse
import re
import sys
from pathlib import Path

from compare_pins import Unparsed, number, read_table, um

BUSES = ("splat_in_data", "result_data")
TITLE = "# Compact part's places of the handshake, APB, clock, reset and scan pins"
STANDARD_LINE = "# Standard floorplan: die {0} x {1} um, array at x {2} um, west list column to x {3} um"
COMPACT_LINE = "# Compact floorplan: die {0} x {1} um, array at x {2} um"
COMPACT_PATTERN = re.compile(r"# Compact floorplan: die (\S+) x (\S+) um, array at x (\S+) um$")
ROW_PATTERN = re.compile(r"fixed_pin \{(\S+)\} (\S+) (\S+) (\S+) (\S+) (\S+)$")


class Geometry:
    def __init__(self):
        self.die = None
        self.array_x = None
        self.list_east = None
        self.pins = {}


def is_bus(name):
    return name.split("[", 1)[0] in BUSES


# Geometry written by scripts/floorplan_geometry.tcl, in database units
def read_geometry(path):
    geometry = Geometry()
    units = None
    for line_number, text in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{line_number}"
        words = text.split()
        if len(words) == 2 and words[0] == "units":
            units = number(words[1], where)
            continue
        if units is None:
            raise Unparsed(f"{where}: coordinates before the units")
        if len(words) == 8 and words[0] == "pin":
            name = words[1]
            box = tuple(number(word, where) / units for word in words[4:])
            geometry.pins.setdefault(name, []).append((words[3],) + box)
            continue
        values = [number(word, where) / units for word in words[1:]]
        if len(words) == 5 and words[0] == "die":
            geometry.die = tuple(values)
        elif len(words) == 3 and words[0] == "array":
            geometry.array_x = values[0]
        elif len(words) == 4 and words[0] == "list_column":
            geometry.list_east = values[1]
        else:
            raise Unparsed(f"{where}: cannot read '{text.strip()}'")
    if geometry.die is None or geometry.array_x is None or geometry.list_east is None:
        raise Unparsed(f"{path}: no die, array or list column")
    return geometry


# Edge of a pin shape on a die from its origin to its size
def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    edges = [name for name, touches in (("west", x1 == 0), ("east", x2 == size[0]),
                                        ("south", y1 == 0), ("north", y2 == size[1])) if touches]
    return edges[0] if len(edges) == 1 else None


def along(shape, edge):
    return shape[1] if edge in ("south", "north") else shape[2]


# Move each of the table's pins with the region it serves
# South pins east of the standard part's west list column move with the array, the ones below
# it stay; west pins stay; east pins keep their distance from the east edge.
def compact_places(reference, standard, compact):
    standard_size = (standard.die[2] - standard.die[0], standard.die[3] - standard.die[1])
    compact_size = (compact.die[2] - compact.die[0], compact.die[3] - compact.die[1])
    if reference.size != standard_size or standard.die[:2] != (0, 0) or compact.die[:2] != (0, 0):
        raise Unparsed(f"the reference die {um(reference.size[0])} x {um(reference.size[1])} um is not the "
                       f"standard floorplan's {um(standard_size[0])} x {um(standard_size[1])} um at the origin")
    array_shift = compact.array_x - standard.array_x
    east_shift = compact_size[0] - standard_size[0]
    places = []
    for name in reference.order:
        pin = reference.pins[name]
        if pin.is_supply() or is_bus(name):
            continue
        if len(pin.shapes) != 1:
            raise Unparsed(f"reference pin {name} has {len(pin.shapes)} shapes, the table takes one")
        if standard.pins.get(name) != pin.shapes:
            raise Unparsed(f"the standard floorplan does not hold {name} at the reference's place")
        layer, x1, y1, x2, y2 = pin.shapes[0]
        edge = edge_of(pin.shapes[0], reference.size)
        if edge == "south" and x1 >= standard.list_east:
            x1, x2 = x1 + array_shift, x2 + array_shift
        elif edge == "east":
            x1, x2 = x1 + east_shift, x2 + east_shift
        elif edge not in ("south", "west"):
            raise Unparsed(f"reference pin {name} is on no edge that the table has a rule for")
        if not (0 <= x1 and x2 <= compact_size[0] and 0 <= y1 and y2 <= compact_size[1]):
            raise Unparsed(f"{name} would leave the compact die")
        places.append((name, (layer, x1, y1, x2, y2), edge))
    return places, compact_size


# Every edge keeps the reference's order
def check_order(reference, places, compact_size):
    for edge in ("west", "east", "south", "north"):
        on_edge = [(name, shape) for name, shape, _ in places if edge_of(shape, compact_size) == edge]
        found = [name for name, shape in sorted(on_edge, key=lambda item: (along(item[1], edge), item[0]))]
        expected = [name for name, _ in sorted(((name, reference.pins[name].shapes[0]) for name, _ in on_edge),
                                               key=lambda item: (along(item[1], edge), item[0]))]
        if found != expected:
            raise Unparsed(f"the {edge} edge's pins change their order")


def write_tcl(path, places, reference_path, standard_path, compact_path, standard, compact):
    standard_size = (standard.die[2], standard.die[3])
    rows = [TITLE,
            f"# Generated by make pins-compact (pins.mk) from {reference_path} and the floorplans in "
            f"{standard_path} and {compact_path}; do not edit.",
            STANDARD_LINE.format(um(standard_size[0]), um(standard_size[1]), um(standard.array_x),
                                 um(standard.list_east)),
            COMPACT_LINE.format(um(compact.die[2]), um(compact.die[3]), um(compact.array_x)),
            ""]
    for name, (layer, x1, y1, x2, y2), _ in places:
        rows.append(f"fixed_pin {{{name}}} {layer} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}")
    path.write_text("\n".join(rows) + "\n")


# Table reading for the pin check
def read_tcl(path):
    compact = None
    places = {}
    for line_number, text in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{line_number}"
        match = COMPACT_PATTERN.match(text)
        if match:
            width, height, array_x = (number(value, where) for value in match.groups())
            compact = ((width, height), array_x)
            continue
        if not text.strip() or text.startswith("#"):
            continue
        match = ROW_PATTERN.match(text)
        if not match:
            raise Unparsed(f"{where}: cannot read '{text.strip()}'")
        name, layer = match.group(1), match.group(2)
        if name in places:
            raise Unparsed(f"{where}: pin {name} is placed twice")
        places[name] = (layer,) + tuple(number(value, where) for value in match.groups()[2:])
    if compact is None or not places:
        raise Unparsed(f"{path}: no compact floorplan line or no pin rows")
    return compact, places


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the compact part's pin table from release 1.1's and both floorplans.")
    parser.add_argument("--reference", required=True, type=Path, help="pin table of release 1.1")
    parser.add_argument("--standard", required=True, type=Path, help="geometry of the standard top")
    parser.add_argument("--standard-source", required=True, help="database that the standard geometry comes from")
    parser.add_argument("--compact", required=True, type=Path, help="geometry of the compact floorplan")
    parser.add_argument("--compact-source", required=True, help="database that the compact geometry comes from")
    parser.add_argument("--output", required=True, type=Path, help="table to write")
    return parser.parse_args()


def shift_text(shift):
    return f"{um(abs(shift))} um {'west' if shift < 0 else 'east'}"


def say(text):
    print(f"pins_compact: {text}", flush=True)


def main():
    arguments = parse_arguments()
    for path in (arguments.reference, arguments.standard, arguments.compact):
        if not path.is_file():
            say(f"FAIL file {path} is missing")
            return 1
    try:
        say(f"reading {arguments.reference}, {arguments.standard} and {arguments.compact}")
        reference, _ = read_table(arguments.reference)
        standard = read_geometry(arguments.standard)
        compact = read_geometry(arguments.compact)
        say(f"standard: die {um(standard.die[2])} x {um(standard.die[3])} um, array at x {um(standard.array_x)} um, "
            f"west list column to x {um(standard.list_east)} um")
        say(f"compact: die {um(compact.die[2])} x {um(compact.die[3])} um, array at x {um(compact.array_x)} um, "
            f"so south pins east of x {um(standard.list_east)} um move {shift_text(compact.array_x - standard.array_x)} "
            f"and east pins {shift_text(compact.die[2] - standard.die[2])}")
        places, compact_size = compact_places(reference, standard, compact)
        check_order(reference, places, compact_size)
    except Unparsed as error:
        say(f"FAIL {error}")
        return 1
    write_tcl(arguments.output, places, arguments.reference, arguments.standard_source, arguments.compact_source,
              standard, compact)
    counts = {}
    for name, shape, edge in places:
        moved = shape != reference.pins[name].shapes[0]
        counts[(edge, moved)] = counts.get((edge, moved), 0) + 1
    summary = ", ".join(f"{count} {edge} {'moved' if moved else 'kept'}" for (edge, moved), count in sorted(counts.items()))
    say(f"wrote {arguments.output}: {len(places)} pins ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
