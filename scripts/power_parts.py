# Top power by part and unit

import argparse
import collections
import csv
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Sum the top's power of a sign-off run by part and by unit.")
    parser.add_argument("--run", required=True, help="sign-off run folder of the top, holding power/")
    return parser.parse_args()


# Read the clock and sequential groups that the power check wrote
def read_groups(path):
    groups = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"GROUP (clock|sequential) (\S+)$", line.strip())
            if match:
                groups[match.group(2)] = match.group(1)
    if not groups:
        sys.exit(f"power parts: FAIL no GROUP lines in {path}")
    return groups


# Name the part of the top that a cell belongs to
def part_of(name, cell, groups):
    if cell.startswith("fakeram"):
        return "SRAMs (Liberty view)"
    if cell == "rast_tile":
        return "tiles (their views)"
    if groups.get(name) == "clock":
        return "clock tree and gates"
    if groups.get(name) == "sequential":
        return "registers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    return "other logic"


# Name the unit of a cell, or the kind of cell that layout added
def unit_of(name, groups):
    match = re.match(r"(u_[a-z_]+)", name)
    if match:
        return match.group(1)
    if name.startswith("tile_clock_"):
        return "tile clock buffers, feeds and relays"
    if groups.get(name) == "clock":
        return "clock tree buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith(("FILLER", "TAP", "PHY", "spare")):
        return "fill, taps and spares"
    return "repeaters and repair buffers"


def main():
    arguments = parse_arguments()
    groups = read_groups(f"{arguments.run}/power/clocks.log")
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(float)
    rows = 0
    with open(f"{arguments.run}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                total = float(row["total_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                sys.exit(f"power parts: FAIL instances.tsv row {rows + 2} does not parse")
            name = row["instance"].replace("\\", "")
            part = parts[part_of(name, row["cell"], groups)]
            part[0] += 1
            part[1] += total
            part[2] += leakage
            if row["cell"] not in ("rast_tile",) and not row["cell"].startswith("fakeram"):
                units[unit_of(name, groups)] += total
            rows += 1
    if rows == 0:
        sys.exit("power parts: FAIL instances.tsv has no rows")
    print(f"power parts: {rows} instances of {arguments.run}")
    print("part\tcells\ttotal_mw\tleakage_mw")
    own = 0.0
    for name in sorted(parts, key=lambda key: -parts[key][1]):
        count, total, leakage = parts[name]
        print(f"{name}\t{count}\t{total:.3f}\t{leakage:.3f}")
        if not name.startswith(("SRAMs", "tiles")):
            own += total
    print(f"top's own cells\t\t{own:.3f}\t")
    print("unit\ttotal_mw")
    for name in sorted(units, key=lambda key: -units[key]):
        print(f"{name}\t{units[name]:.3f}")


if __name__ == "__main__":
    main()
