#!/usr/bin/env python3
# Top pins against a release

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
REPORT_LIMIT = 20


class Unparsed(Exception):
    pass


class Macro:
    def __init__(self):
        self.name = None
        self.macro_class = "NONE"
        self.origin = (Decimal(0), Decimal(0))
        self.size = None
        self.pins = {}
        self.order = []
        self.obstruction_shapes = 0


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})

    def is_supply(self):
        return self.use in SUPPLY_USES


def say(text):
    print(f"compare_pins: {text}", flush=True)


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unparsed(f"{where}: '{text}' is not a number") from None


def um(value):
    return f"{value:.3f}" if value == round(value, 3) else str(value)


def statement(words, count, where):
    if len(words) != count + 2 or words[-1] != ";":
        raise Unparsed(f"{where}: expected {words[0]} with {count} value(s) and ';'")
    return words[1:-1]


# LEF reading
# Only the statements that a block abstract of this flow holds are read. Any other line stops
# the check, so that a shape in a form it does not know is never passed over.
def read_lef(path):
    lines = path.read_text().splitlines()
    macro = None
    pin = None
    layer = None
    state = ["file"]
    for line_number, text in enumerate(lines, start=1):
        where = f"{path}:{line_number}"
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        context = state[-1]

        # Library level
        if context == "file":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";" and len(words) == 3:
                continue
            if keyword == "UNITS" and len(words) == 1:
                state.append("units")
                continue
            if keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = Macro()
                macro.name = words[1]
                state.append("macro")
                continue
            if words == ["END", "LIBRARY"]:
                state.append("done")
                continue
        elif context == "units":
            if keyword == "DATABASE" and len(words) == 4 and words[1] == "MICRONS" and words[3] == ";":
                continue
            if words == ["END", "UNITS"]:
                state.pop()
                continue

        # Macro level
        elif context == "macro":
            if keyword == "FOREIGN" and words[-1] == ";" and words[1] == macro.name:
                continue
            if keyword == "CLASS":
                macro.macro_class = " ".join(statement(words, len(words) - 2, where))
                continue
            if keyword == "ORIGIN":
                values = statement(words, 2, where)
                macro.origin = tuple(number(value, where) for value in values)
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                macro.size = (number(words[1], where), number(words[3], where))
                continue
            if keyword == "SYMMETRY" and words[-1] == ";":
                continue
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    raise Unparsed(f"{where}: pin {words[1]} is written twice")
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
                macro.order.append(pin.name)
                state.append("pin")
                continue
            if words == ["OBS"]:
                layer = None
                state.append("obstruction")
                continue
            if words == ["END", macro.name]:
                state.pop()
                continue

        # Pin level
        elif context == "pin":
            if keyword == "DIRECTION":
                pin.direction = statement(words, 1, where)[0]
                continue
            if keyword == "USE":
                pin.use = statement(words, 1, where)[0]
                continue
            if keyword == "SHAPE":
                statement(words, 1, where)
                continue
            if words == ["PORT"]:
                layer = None
                state.append("port")
                continue
            if words == ["END", pin.name]:
                if not pin.shapes:
                    raise Unparsed(f"{where}: pin {pin.name} has no shape")
                pin = None
                state.pop()
                continue

        # Shapes of a pin's port or of the obstructions
        elif context in ("port", "obstruction"):
            if keyword == "LAYER":
                layer = statement(words, 1, where)[0]
                continue
            if keyword == "RECT":
                if layer is None:
                    raise Unparsed(f"{where}: RECT before any LAYER")
                box = tuple(number(value, where) for value in statement(words, 4, where))
                if context == "port":
                    pin.shapes.append((layer,) + box)
                else:
                    macro.obstruction_shapes += 1
                continue
            if words == ["END"]:
                state.pop()
                continue
        raise Unparsed(f"{where}: cannot read '{text.strip()}'")

    if state != ["file", "done"]:
        raise Unparsed(f"{path}: the file ends inside {state[-1]}")
    if macro is None or macro.size is None:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    return macro


# Reference table
def write_table(macro, path, source):
    rows = [f"# Outline and pins of {source}, generated by make pins-reference; do not edit.",
            "# Coordinates in um. One row per pin shape, in the LEF's order: a signal pin has one row,",
            "# a supply pin one row per strap end and strap.",
            f"macro {macro.name} {macro.macro_class.replace(' ', '_')}",
            f"origin {um(macro.origin[0])} {um(macro.origin[1])}",
            f"size {um(macro.size[0])} {um(macro.size[1])}"]
    for name in macro.order:
        pin = macro.pins[name]
        for layer, *box in pin.shapes:
            rows.append(" ".join(["pin", name, pin.direction, pin.use, layer] + [um(value) for value in box]))
    path.write_text("\n".join(rows) + "\n")


def read_table(path):
    macro = Macro()
    source = None
    for line_number, text in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{line_number}"
        if text.startswith("#"):
            if source is None:
                source = text.lstrip("# ")
            continue
        words = text.split()
        if len(words) == 3 and words[0] == "macro":
            macro.name = words[1]
            macro.macro_class = words[2].replace("_", " ")
        elif len(words) == 3 and words[0] in ("origin", "size"):
            values = (number(words[1], where), number(words[2], where))
            setattr(macro, words[0], values)
        elif len(words) == 9 and words[0] == "pin":
            name = words[1]
            if name not in macro.pins:
                macro.pins[name] = Pin(name)
                macro.order.append(name)
            elif macro.order[-1] != name:
                raise Unparsed(f"{where}: rows of pin {name} are not together")
            pin = macro.pins[name]
            pin.direction, pin.use = words[2], words[3]
            pin.shapes.append((words[4],) + tuple(number(value, where) for value in words[5:]))
        else:
            raise Unparsed(f"{where}: cannot read '{text.strip()}'")
    if macro.name is None or macro.size is None or not macro.pins:
        raise Unparsed(f"{path}: no macro, size or pin rows")
    return macro, source


# Comparison
def shape_text(shapes):
    text = ", ".join(f"{layer} ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)})" for layer, x1, y1, x2, y2 in shapes[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare(reference, macro):
    faults = []

    def fault(reason, text):
        faults.append((reason, text))

    # Outline
    if (macro.name, macro.macro_class) != (reference.name, reference.macro_class):
        fault("macro", f"{macro.name} {macro.macro_class}, reference {reference.name} {reference.macro_class}")
    if macro.size != reference.size or macro.origin != reference.origin:
        fault("die", f"size {um(macro.size[0])} x {um(macro.size[1])} at origin {um(macro.origin[0])} "
              f"{um(macro.origin[1])} um, reference {um(reference.size[0])} x {um(reference.size[1])} at "
              f"{um(reference.origin[0])} {um(reference.origin[1])}")

    # Names
    for name in reference.order:
        if name not in macro.pins:
            fault("missing", f"{name} is not in the LEF")
    for name in macro.order:
        if name not in reference.pins:
            fault("extra", f"{name} is not in the reference")

    # Direction, layer and place of each pin
    # A signal pin that sits exactly where another pin of the reference sits has changed
    # places with it, which is told apart from a pin moved to a new place.
    reference_places = {tuple(sorted(pin.shapes)): name for name, pin in reference.pins.items()}
    for name in reference.order:
        if name not in macro.pins:
            continue
        expected = reference.pins[name]
        found = macro.pins[name]
        if (found.direction, found.use) != (expected.direction, expected.use):
            fault("direction", f"{name} is {found.direction} {found.use}, "
                  f"reference {expected.direction} {expected.use}")
        if Counter(found.shapes) == Counter(expected.shapes):
            continue
        if expected.is_supply() or found.is_supply():
            lost = list((Counter(expected.shapes) - Counter(found.shapes)).elements())
            gained = list((Counter(found.shapes) - Counter(expected.shapes)).elements())
            fault("supply", f"{name} lacks {len(lost)} reference shape(s) ({shape_text(lost)}) and has "
                  f"{len(gained)} other(s) ({shape_text(gained)})")
        elif found.layers() != expected.layers():
            fault("layer", f"{name} is on {' '.join(found.layers())}, reference {' '.join(expected.layers())}")
        elif tuple(sorted(found.shapes)) in reference_places:
            fault("order", f"{name} sits at the reference place of "
                  f"{reference_places[tuple(sorted(found.shapes))]}: {shape_text(found.shapes)}")
        else:
            fault("place", f"{name} is at {shape_text(found.shapes)}, reference {shape_text(expected.shapes)}")

    # Order of the signal pins in the LEF, over the names that both have
    # A layout read back from DEF holds its supply pins ahead of the signals, so the supply pins'
    # place in the file says nothing of the pins; their shapes are compared above.
    common = {name for name in set(reference.pins) & set(macro.pins)
              if not reference.pins[name].is_supply() and not macro.pins[name].is_supply()}
    expected_order = [name for name in reference.order if name in common]
    found_order = [name for name in macro.order if name in common]
    if found_order != expected_order:
        index = next(i for i, (a, b) in enumerate(zip(found_order, expected_order)) if a != b)
        fault("sequence", f"pin {index + 1} of the LEF is {found_order[index]}, reference {expected_order[index]}")
    return faults


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare a top LEF's outline and pins with a release's table.")
    parser.add_argument("--lef", required=True, type=Path, help="top LEF to read")
    parser.add_argument("--reference", required=True, type=Path, help="pin table of the release")
    parser.add_argument("--write", action="store_true", help="write the table from the LEF instead of comparing")
    parser.add_argument("--source", help="what the LEF is, for the table's header; needed with --write")
    arguments = parser.parse_args()
    if arguments.write and not arguments.source:
        parser.error("--write needs --source")
    return arguments


def main():
    arguments = parse_arguments()

    # Read the inputs
    inputs = [arguments.lef] if arguments.write else [arguments.lef, arguments.reference]
    for path in inputs:
        if not path.is_file():
            say(f"FAIL file {path} is missing")
            return 1
    try:
        say(f"reading {arguments.lef}")
        macro = read_lef(arguments.lef)
        signal = [name for name in macro.order if not macro.pins[name].is_supply()]
        supply = [name for name in macro.order if macro.pins[name].is_supply()]
        supply_shapes = sum(len(macro.pins[name].shapes) for name in supply)
        say(f"{macro.name}: {um(macro.size[0])} x {um(macro.size[1])} um, {len(signal)} signal pins, "
            f"supply pins {' '.join(supply) or 'none'} with {supply_shapes} shapes, "
            f"{macro.obstruction_shapes} obstruction shapes (not compared)")

        # Write the table
        if arguments.write:
            write_table(macro, arguments.reference, arguments.source)
            shapes = sum(len(pin.shapes) for pin in macro.pins.values())
            say(f"wrote {arguments.reference}: {len(macro.order)} pins, {shapes} shapes")
            return 0

        say(f"reading {arguments.reference}")
        reference, source = read_table(arguments.reference)
        say(f"reference: {source}")
    except Unparsed as error:
        say(f"FAIL unparsed {error}")
        return 1

    # Compare and report
    faults = compare(reference, macro)
    shown = Counter()
    for reason, text in faults:
        shown[reason] += 1
        if shown[reason] <= REPORT_LIMIT:
            say(f"FAIL {reason} {text}")
    for reason, count in shown.items():
        if count > REPORT_LIMIT:
            say(f"FAIL {reason} {count - REPORT_LIMIT} more not shown")
    if faults:
        say(f"{len(faults)} difference(s) from the reference: {' '.join(sorted(shown))}")
        return 1
    say(f"PASS outline and {len(reference.order)} pins match the reference: names, directions, layers, "
        "shapes and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
