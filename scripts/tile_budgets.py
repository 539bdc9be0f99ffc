#!/usr/bin/env python3
# Tile port budgets from the flat split

import argparse
import csv
import fnmatch
import math
import os
import re
import sys


class Failure(Exception):
    pass


def read_table(path, what, maker):
    """Read a tab-separated table with a header line."""
    if not os.path.isfile(path):
        raise Failure(f"missing {what} {path}; {maker} writes it")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} holds no row")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"unparsed {key} in {path}: {row}")


def read_budgets(path):
    """Read the tile's port budgets, one group per list of ports, in the file's order."""
    if not os.path.isfile(path):
        raise Failure(f"missing budgets {path}")
    delay = re.compile(r"^\s*set_(input|output)_delay\b")
    budget = re.compile(
        r"^\s*set_(input|output)_delay \{\*\}\$outside -(max|min) ([-0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]\s*$")
    groups = {}
    with open(path) as handle:
        for line in handle:
            if not delay.match(line):
                continue
            match = budget.match(line)
            if not match:
                raise Failure(f"unparsed budget in {path}: {line.strip()}")
            direction, side, value, ports = match.groups()
            ports = " ".join(ports.split())
            group = groups.setdefault(ports, {"direction": direction, "patterns": ports.split()})
            if group["direction"] != direction:
                raise Failure(f"{path} gives {ports} both an input and an output delay")
            if side in group:
                raise Failure(f"{path} gives {ports} two -{side} budgets")
            group[side] = float(value)
    if not groups:
        raise Failure(f"{path} gives no port budget")
    for ports, group in groups.items():
        for side in ("max", "min"):
            if side not in group:
                raise Failure(f"{path} gives {ports} no -{side} budget")
    return groups


def group_of(port, groups):
    """Give the budget group of a tile port, matched as the flat check matches it."""
    bare = re.sub(r"\[\d+\]$", "", port)
    found = [ports for ports, group in groups.items()
             if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(bare, pattern)
                    for pattern in group["patterns"])]
    if len(found) != 1:
        raise Failure(f"tile port {port} falls in {len(found)} budget groups, not one")
    return found[0]


def read_offsets(path, corner):
    rows = read_table(path, f"clock offsets at {corner}", f"make clock-alignment-{corner}")
    offsets = {}
    for row in rows:
        if row.get("corner") != corner:
            raise Failure(f"{path} holds a row of corner {row.get('corner')}, not {corner}")
        offsets[row["tile"]] = number(row, "mean", path)
    return offsets


def read_split(path, check, corner, groups, offsets, window):
    """Read one check's rows of the flat split and move each top's part to its worse window edge.

    Both parts count from the tile's mean clock arrival, so a tile clocked earlier by d lengthens
    the top's part of its inputs by d and shortens that of its outputs by d. At setup an input is
    worst with the tile at -window and an output at +window; at hold the other way round.
    """
    rows = read_table(path, f"flat split at {corner}", f"make flat-func-{corner}")
    split = {ports: [] for ports in groups}
    totals = set()
    for row in rows:
        if row.get("check") != check:
            continue
        tile = row["tile"]
        port = row["port"]
        if tile not in offsets:
            raise Failure(f"{tile} of {path} has no clock offset at {corner}")
        outside = number(row, "outside", path)
        inside = number(row, "inside", path)
        totals.add(round(number(row, "budget", path) + number(row, "budget_inside", path), 1))
        ports = group_of(port, groups)
        offset = offsets[tile]

        # Move the tile's clock from its offset to the worse edge
        is_input = groups[ports]["direction"] == "input"
        edge = -window if is_input == (check == "setup") else window
        earlier = offset - edge
        shifted = outside + earlier if is_input else outside - earlier
        split[ports].append({"tile": tile, "port": port, "offset": offset, "edge": edge, "outside": outside,
                             "shifted": shifted, "inside": inside})
    if len(totals) != 1:
        raise Failure(f"the {check} rows of {path} do not share one total of the two parts: {sorted(totals)}")
    for ports, entries in split.items():
        if not entries:
            raise Failure(f"{path} has no {check} row of {ports}")
    return split, totals.pop()


def derive(groups, setup_split, setup_total, hold_split, hold_total, setup_margin, input_hold_margin,
           output_hold_margin):
    """Apply the floorplan document's rule to each group and its two checks.

    A present budget stays where the top's part at the window's edge still lies within it and the
    tile's part fits in the rest; otherwise the budget moves to the top's part with its margin.
    Every change re-closes the tile, whose recovery then spends the room it is given, and moves
    the top's layout, whose parts moved by up to 200 ps between layouts, so a budget that holds
    is kept.
    """
    results = []
    for ports, group in groups.items():
        entries = setup_split[ports]
        worst = max(entries, key=lambda entry: entry["shifted"])
        budget = math.ceil((worst["shifted"] + setup_margin) / 5.0) * 5
        tile_part = max(entries, key=lambda entry: entry["inside"])
        if worst["shifted"] <= group["max"] and tile_part["inside"] <= setup_total - group["max"]:
            budget = int(round(group["max"]))
        room = setup_total - budget
        results.append({"ports": ports, "group": group, "check": "setup", "side": "max", "worst": worst,
                        "margin": setup_margin, "budget": budget, "present": group["max"], "tile": tile_part,
                        "room": room, "fits": tile_part["inside"] <= room})

        entries = hold_split[ports]
        worst = min(entries, key=lambda entry: entry["shifted"])
        margin = input_hold_margin if group["direction"] == "input" else output_hold_margin
        budget = math.floor((worst["shifted"] - margin) / 5.0) * 5
        tile_part = min(entries, key=lambda entry: entry["inside"])
        if worst["shifted"] >= group["min"] and tile_part["inside"] >= hold_total - group["min"]:
            budget = int(round(group["min"]))
        room = hold_total - budget
        results.append({"ports": ports, "group": group, "check": "hold", "side": "min", "worst": worst,
                        "margin": -margin, "budget": budget, "present": group["min"], "tile": tile_part,
                        "room": room, "fits": tile_part["inside"] >= room})
    return results


def table(results, window, setup_total, hold_total):
    lines = [
        f"Tile port budgets from the flat split of the functional mode, setup at SS and hold at FF (ps).",
        f"Each top's part is moved to the edge of the +/-{window:g} ps tile clock window that is worse for it,",
        f"from the tile's offset measured by the clock alignment. A setup budget leaves the tile at most",
        f"{setup_total:g} ps less the budget, and a hold budget asks the tile for at least {hold_total:g} ps less the budget.",
        "Budgets are rounded outwards to 5 ps.",
        "",
        f"{'ports':<32} {'check':<5} {'top part':>8}  {'at':<28} {'offset':>7} {'edge':>5} {'at edge':>8} {'margin':>6} "
        f"{'budget':>6} {'present':>7} {'tile part':>9} {'tile room':>10}  verdict",
    ]
    for result in results:
        worst = result["worst"]
        direction = "in" if result["group"]["direction"] == "input" else "out"
        room = ("<= " if result["check"] == "setup" else ">= ") + f"{result['room']:g}"
        lines.append(
            f"{result['ports'] + ', ' + direction:<32} {result['check']:<5} {worst['outside']:8.1f}  "
            f"{worst['tile'] + '/' + worst['port']:<28} {worst['offset']:+7.1f} {worst['edge']:+5g} {worst['shifted']:8.1f} "
            f"{result['margin']:+6g} {result['budget']:6d} {result['present']:7g} {result['tile']['inside']:9.1f} "
            f"{room:>10}  {'fits' if result['fits'] else 'OVER'}")
    return lines


def constraints(results):
    lines = []
    for result in results:
        ports = result["ports"]
        ports = f"{{{ports}}}" if " " in ports else ports
        command = f"set_{result['group']['direction']}_delay"
        lines.append(f"{command} {{*}}$outside -{result['side']} {result['budget']} [get_ports {ports}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Derive the tile's port budgets from the flat split.")
    parser.add_argument("--setup-split", required=True, help="ports_func_SS.tsv of the flat check")
    parser.add_argument("--hold-split", required=True, help="ports_func_FF.tsv of the flat check")
    parser.add_argument("--setup-offsets", required=True, help="tile_offsets_SS.tsv of the clock alignment")
    parser.add_argument("--hold-offsets", required=True, help="tile_offsets_FF.tsv of the clock alignment")
    parser.add_argument("--budgets", required=True, help="the tile's budgets, for their groups")
    parser.add_argument("--out", required=True, help="folder of the report and the constraints")
    parser.add_argument("--window", type=float, default=10.0)
    arguments = parser.parse_args()

    try:
        print(f"tile_budgets: reading the groups of {arguments.budgets}")
        groups = read_budgets(arguments.budgets)
        print(f"tile_budgets: reading the clock offsets {arguments.setup_offsets} and {arguments.hold_offsets}")
        setup_offsets = read_offsets(arguments.setup_offsets, "SS")
        hold_offsets = read_offsets(arguments.hold_offsets, "FF")
        print(f"tile_budgets: reading the split {arguments.setup_split} and {arguments.hold_split}")
        setup_split, setup_total = read_split(arguments.setup_split, "setup", "SS", groups, setup_offsets,
                                              arguments.window)
        hold_split, hold_total = read_split(arguments.hold_split, "hold", "FF", groups, hold_offsets,
                                            arguments.window)
    except Failure as failure:
        print(f"tile_budgets: FAIL {failure}")
        return 1

    # Derive and report
    results = derive(groups, setup_split, setup_total, hold_split, hold_total, 20.0, 20.0, 10.0)
    report = table(results, arguments.window, setup_total, hold_total)
    sdc = constraints(results)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "tile_budgets.rpt"), "w") as handle:
        handle.write("\n".join(report + [""] + sdc) + "\n")
    with open(os.path.join(arguments.out, "tile_budgets.sdc"), "w") as handle:
        handle.write("# Tile port budgets derived by scripts/tile_budgets.py (make tile-budgets)\n")
        handle.write("\n".join(sdc) + "\n")
    print("\n".join(report))
    print()
    print("\n".join(sdc))
    print(f"tile_budgets: report and constraints in {arguments.out}")

    # Judge what each budget leaves the tile
    # A group whose setup budget leaves the tile less than its own part must be shortened in the
    # top. A hold budget that asks the tile for more than its part keeps is noted: the tile, which
    # is closed again against the derived budgets, adds that much hold delay inside, and the flat
    # check then judges its part against the new budget.
    failures = []
    for result in results:
        if result["fits"]:
            continue
        tile = result["tile"]
        worst = result["worst"]
        if result["check"] == "hold":
            print(f"tile_budgets: note hold {result['ports']}: the derived budget {result['budget']} ps asks the tile for "
                  f"at least {result['room']:g} ps, and its part in {tile['tile']}/{tile['port']} takes "
                  f"{tile['inside']:.1f} ps today; the tile adds the difference when it closes against this budget")
            continue
        room = f"leaves the tile at most {result['room']:g} ps"
        mend = "shorten the top's part"
        failures.append(
            f"{result['check']} {result['ports']}: the derived budget {result['budget']} ps {room}, and its part "
            f"in {tile['tile']}/{tile['port']} takes {tile['inside']:.1f} ps; {mend} from {worst['tile']}/"
            f"{worst['port']} ({worst['shifted']:.1f} ps at the window's edge)")
    for failure in failures:
        print(f"tile_budgets: FAIL {failure}")
    if failures:
        print(f"tile_budgets: FAIL {len(failures)} of {len(results)} group checks leave the tile less than its setup part")
        return 1
    print(f"tile_budgets: PASS every one of {len(results)} derived budgets leaves the tile its setup part")
    return 0


if __name__ == "__main__":
    sys.exit(main())
