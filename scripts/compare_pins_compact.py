#!/usr/bin/env python3
# Compact top pins against release 2.4 and the compact table

import argparse
import sys
from collections import Counter
from pathlib import Path

from compare_pins import REPORT_LIMIT, Unparsed, read_lef, read_table, shape_text, um
from pins_compact import BUSES, along, edge_of, is_bus, read_geometry, read_tcl

EDGES = ("west", "east", "south", "north")


def say(text):
    print(f"compare_pins_compact: {text}", flush=True)


# Order of a set of pins along an edge, from their shapes
def edge_order(shapes, edge):
    return [name for name, shape in sorted(shapes.items(), key=lambda item: (along(item[1], edge), item[0]))]


def first_difference(found, expected):
    index = next(i for i, (a, b) in enumerate(zip(found, expected)) if a != b)
    return index, found[index], expected[index]


def compare(reference, table, floorplan, macro):
    faults = []

    def fault(reason, text):
        faults.append((reason, text))

    (table_size, table_array_x), places = table
    floorplan_size = (floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1])

    # The table against the floorplan and the reference
    if table_size != floorplan_size or table_array_x != floorplan.array_x:
        fault("table", f"the table was made for a die of {um(table_size[0])} x {um(table_size[1])} um with the array at "
              f"x {um(table_array_x)} um, the floorplan has {um(floorplan_size[0])} x {um(floorplan_size[1])} um and "
              f"x {um(floorplan.array_x)} um")
    table_pins = [name for name in reference.order if not reference.pins[name].is_supply() and not is_bus(name)]
    for name in table_pins:
        if name not in places:
            fault("table", f"{name} has no row in the table")
    for name, shape in places.items():
        if name not in table_pins:
            fault("table", f"{name} of the table is not a handshake, APB, clock, reset or scan pin of the reference")
        elif floorplan.pins.get(name) != [shape]:
            fault("table", f"the floorplan holds {name} at {shape_text(floorplan.pins.get(name, []))}, "
                  f"the table at {shape_text([shape])}")

    # Outline
    if (macro.name, macro.macro_class) != (reference.name, reference.macro_class):
        fault("macro", f"{macro.name} {macro.macro_class}, release 2.4 {reference.name} {reference.macro_class}")
    if macro.size != floorplan_size or macro.origin != floorplan.die[:2]:
        fault("die", f"size {um(macro.size[0])} x {um(macro.size[1])} at origin {um(macro.origin[0])} "
              f"{um(macro.origin[1])} um, floorplan {um(floorplan_size[0])} x {um(floorplan_size[1])} at "
              f"{um(floorplan.die[0])} {um(floorplan.die[1])}")

    # Names
    for name in reference.order:
        if name not in macro.pins:
            fault("missing", f"{name} is not in the LEF")
    for name in macro.order:
        if name not in reference.pins:
            fault("extra", f"{name} is not in release 2.4")

    # Expected places: the table's pins from the table, the buses' from the floorplan
    expected_places = {name: [shape] for name, shape in places.items()}
    for name in reference.order:
        if is_bus(name):
            expected_places[name] = floorplan.pins.get(name, [])
    place_owners = {tuple(shapes): name for name, shapes in expected_places.items() if shapes}

    # Direction, layer, edge and place of each pin
    # A pin that sits exactly at another pin's expected place has changed places with it, which
    # the order along its edge reports.
    found_edges = {}
    for name in reference.order:
        if name not in macro.pins:
            continue
        expected = reference.pins[name]
        found = macro.pins[name]
        if (found.direction, found.use) != (expected.direction, expected.use):
            fault("direction", f"{name} is {found.direction} {found.use}, release 2.4 {expected.direction} {expected.use}")
        if expected.is_supply() or found.is_supply():
            outside = [shape for shape in found.shapes if not (0 <= shape[1] and 0 <= shape[2] and
                       shape[3] <= macro.size[0] and shape[4] <= macro.size[1])]
            if found.layers() != expected.layers():
                fault("supply", f"{name} is on {' '.join(found.layers())}, release 2.4 {' '.join(expected.layers())}")
            if outside:
                fault("supply", f"{name} has {len(outside)} shape(s) off the die ({shape_text(outside)})")
            continue
        expected_edge = edge_of(expected.shapes[0], reference.size) if len(expected.shapes) == 1 else None
        found_edge = edge_of(found.shapes[0], macro.size) if len(found.shapes) == 1 else None
        if found_edge != expected_edge:
            fault("edge", f"{name} is on the {found_edge or 'no'} edge with {shape_text(found.shapes)}, "
                  f"release 2.4 on the {expected_edge} edge")
            continue
        found_edges[name] = found_edge
        if found.layers() != expected.layers():
            fault("layer", f"{name} is on {' '.join(found.layers())}, release 2.4 {' '.join(expected.layers())}")
        elif name not in expected_places:
            continue
        elif sorted(found.shapes) != sorted(expected_places[name]):
            owner = place_owners.get(tuple(sorted(found.shapes)))
            if owner is None or owner == name:
                source = "the floorplan" if is_bus(name) else "the table"
                fault("place", f"{name} is at {shape_text(found.shapes)}, {source} {shape_text(expected_places[name])}")

    # Order along each edge
    # The table's pins keep release 2.4's order; each bus keeps the floorplan's, which follows
    # the SRAMs' pins.
    for edge in EDGES:
        on_edge = [name for name, found_edge in found_edges.items() if found_edge == edge]
        groups = [("the table's pins", [name for name in on_edge if not is_bus(name)], reference.pins)]
        groups += [(bus, [name for name in on_edge if name.split("[", 1)[0] == bus], None) for bus in BUSES]
        for label, names, source in groups:
            if not names:
                continue
            found = edge_order({name: macro.pins[name].shapes[0] for name in names}, edge)
            if source is None:
                if any(len(expected_places[name]) != 1 for name in names):
                    continue
                expected = edge_order({name: expected_places[name][0] for name in names}, edge)
                origin = "the floorplan"
            else:
                expected = edge_order({name: source[name].shapes[0] for name in names}, edge)
                origin = "release 2.4"
            if found != expected:
                index, found_name, expected_name = first_difference(found, expected)
                fault("order", f"on the {edge} edge, {label} number {index + 1} is {found_name}, {origin} {expected_name}")

    # Order of the signal pins in the LEF, over the names that both have
    common = {name for name in set(reference.pins) & set(macro.pins)
              if not reference.pins[name].is_supply() and not macro.pins[name].is_supply()}
    expected_order = [name for name in reference.order if name in common]
    found_order = [name for name in macro.order if name in common]
    if found_order != expected_order:
        index, found_name, expected_name = first_difference(found_order, expected_order)
        fault("sequence", f"pin {index + 1} of the LEF is {found_name}, release 2.4 {expected_name}")
    return faults


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the compact top's LEF with release 2.4's pins, the compact "
                                     "table and the compact floorplan.")
    parser.add_argument("--lef", required=True, type=Path, help="compact top LEF to read")
    parser.add_argument("--reference", required=True, type=Path, help="pin table of release 1.1, whose pins release 2.4 keeps")
    parser.add_argument("--table", required=True, type=Path, help="compact part's pin table")
    parser.add_argument("--floorplan", required=True, type=Path, help="geometry of the compact floorplan")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the inputs
    for path in (arguments.lef, arguments.reference, arguments.table, arguments.floorplan):
        if not path.is_file():
            say(f"FAIL file {path} is missing")
            return 1
    try:
        say(f"reading {arguments.lef}")
        macro = read_lef(arguments.lef)
        signal = [name for name in macro.order if not macro.pins[name].is_supply()]
        supply = [name for name in macro.order if macro.pins[name].is_supply()]
        say(f"{macro.name}: {um(macro.size[0])} x {um(macro.size[1])} um, {len(signal)} signal pins, "
            f"supply pins {' '.join(supply) or 'none'}")
        say(f"reading {arguments.reference}, {arguments.table} and {arguments.floorplan}")
        reference, _ = read_table(arguments.reference)
        table = read_tcl(arguments.table)
        floorplan = read_geometry(arguments.floorplan)
        say(f"floorplan: die {um(floorplan.die[2])} x {um(floorplan.die[3])} um, {len(floorplan.pins)} placed pins; "
            f"table: {len(table[1])} pins")
    except Unparsed as error:
        say(f"FAIL unparsed {error}")
        return 1

    # Compare and report
    faults = compare(reference, table, floorplan, macro)
    shown = Counter()
    for reason, text in faults:
        shown[reason] += 1
        if shown[reason] <= REPORT_LIMIT:
            say(f"FAIL {reason} {text}")
    for reason, count in shown.items():
        if count > REPORT_LIMIT:
            say(f"FAIL {reason} {count - REPORT_LIMIT} more not shown")
    if faults:
        say(f"{len(faults)} difference(s): {' '.join(sorted(shown))}")
        return 1
    buses = sum(1 for name in reference.order if is_bus(name))
    say(f"PASS outline is the floorplan's die, and {len(reference.order)} pins keep release 2.4's names, directions, "
        f"layers, edges and order along each edge, with {len(table[1])} at the table's places, {buses} bus pins at the "
        "floorplan's and the supply pins within the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
