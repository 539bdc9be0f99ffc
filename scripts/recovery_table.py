#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FLAVOURS = ("SLVT", "LVT", "RVT")
SHARES = re.compile(r"^Vt shares at .*: RVT ([\d.]+)% \((\d+)\), LVT ([\d.]+)% \((\d+)\), "
                    r"SLVT ([\d.]+)% \((\d+)\) of (\d+) cells$", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


class Failure(Exception):
    pass


# Read one figure of a sign-off report
def figure(report, path, name):
    if name not in report.get("figures", {}):
        raise Failure(f"missing figure {name} in {path}")
    return float(report["figures"][name])


# Sum the negative setup slack of every endpoint
# The report holds the worst slack only; the timing folder lists each endpoint's.
def total_negative_slack(run, mode, corner):
    path = run / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Failure(f"missing endpoint slacks {path}")
    total = 0.0
    endpoints = 0
    with path.open() as table:
        for row in csv.reader(table, delimiter="\t"):
            if len(row) >= 5 and row[0] == "slack" and row[1] == "max":
                endpoints += 1
                total += min(float(row[4]), 0.0)
    if endpoints == 0:
        raise Failure(f"no setup endpoint in {path}")
    return total


# Sum the leakage of the level's own cells
# Macros are left out, since they are not the level's own cells.
def own_leakage(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"missing power table {path}")
    total = 0.0
    cells = 0
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if KIT_CELL.search(row["cell"]):
                cells += 1
                total += float(row["leakage_w"])
    if cells == 0:
        raise Failure(f"no kit cell in {path}")
    return total


# Read the Vt shares that a database printed
def vt_shares(path):
    if not path.is_file():
        raise Failure(f"missing Vt shares log {path}")
    found = SHARES.findall(path.read_text())
    if len(found) != 1:
        raise Failure(f"expected one line of Vt shares in {path}, found {len(found)}")
    rvt, rvt_count, lvt, lvt_count, slvt, slvt_count, total = found[0]
    return {"RVT": (float(rvt), int(rvt_count)), "LVT": (float(lvt), int(lvt_count)),
            "SLVT": (float(slvt), int(slvt_count)), "cells": int(total)}


# Gather the figures of one layout
def gather(run, shares_log, with_ir, layout=None):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"missing sign-off report {path}")
    report = json.loads(path.read_text())
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            figures[f"setup {mode} {corner}"] = 1000 * figure(report, path, f"setup_slack_{mode}_{corner}_ns")
            figures[f"tns {mode} {corner}"] = 1000 * total_negative_slack(run, mode, corner)
            figures[f"hold {mode} {corner}"] = 1000 * figure(report, path, f"hold_slack_{mode}_{corner}_ns")
    figures["leakage"] = 1e6 * own_leakage(run)
    figures["power"] = figure(report, path, "power_mw")
    if with_ir:
        figures["ir"] = figure(report, path, "ir_drop_pct")
    figures["shares"] = vt_shares(shares_log)
    # An ECO's run also reads its start layout, so the judged one may be named
    defs = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if layout is not None:
        if layout not in defs:
            raise Failure(f"{layout} is not among the inputs of {path}")
        defs = [layout]
    if len(defs) != 1:
        raise Failure(f"expected one layout among the inputs of {path}, found {len(defs)}")
    figures["layout"] = defs[0]
    failed = [name for name, check in report.get("checks", {}).items() if check.get("status") not in ("pass", "n/a")]
    figures["verdict"] = report.get("verdict", "?") + (", failed: " + ", ".join(failed) if failed else "")
    return figures


# Write the table as an RST fragment
def write_table(title, before, after, output, source, columns, with_ir):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f"setup WNS, {mode}, {corner} (ps)", f"setup {mode} {corner}"))
        for corner in CORNERS:
            rows.append((f"setup TNS, {mode}, {corner} (ps)", f"tns {mode} {corner}"))
        for corner in CORNERS:
            rows.append((f"worst hold, {mode}, {corner} (ps)", f"hold {mode} {corner}"))
    lines = [
        f".. Written by scripts/recovery_table.py from {source}.",
        "",
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "",
        "   * - figure",
        f"     - {columns[0]}",
        f"     - {columns[1]}",
    ]
    for label, key in rows:
        lines += [f"   * - {label}", f"     - {before[key]:.1f}", f"     - {after[key]:.1f}"]
    for flavour in FLAVOURS:
        cells = [f"{side['shares'][flavour][0]:.1f}% ({side['shares'][flavour][1]})" for side in (before, after)]
        lines += [f"   * - {flavour} share of logic cells", f"     - {cells[0]}", f"     - {cells[1]}"]
    lines += [
        "   * - leakage of the level's own cells at TT (uW)",
        f"     - {before['leakage']:.2f}",
        f"     - {after['leakage']:.2f}",
        "   * - total power at TT, sign-off workload (mW)",
        f"     - {before['power']:.2f}",
        f"     - {after['power']:.2f}",
    ]
    if with_ir:
        lines += [
            "   * - static IR drop, worst rail (%)",
            f"     - {before['ir']:.2f}",
            f"     - {after['ir']:.2f}",
        ]
    lines += [
        "   * - layout judged",
        f"     - ``{before['layout']}``",
        f"     - ``{after['layout']}``",
        "   * - sign-off verdict",
        f"     - {before['verdict']}",
        f"     - {after['verdict']}",
        "",
    ]
    output.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--before", type=Path, required=True, help="sign-off folder of the routed layout")
    parser.add_argument("--after", type=Path, required=True, help="sign-off folder of the final layout")
    parser.add_argument("--before-shares", type=Path, required=True)
    parser.add_argument("--after-shares", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--source", default="the sign-off runs in build/recovery (make recovery)",
                        help="where the runs come from, for the table's first line")
    parser.add_argument("--columns", nargs=2, default=["before", "after"])
    parser.add_argument("--with-ir", action="store_true", help="add the worst rail's static IR drop")
    parser.add_argument("--after-layout", help="the DEF that the after run judged, where it read more than one")
    arguments = parser.parse_args()

    # Read both layouts, then write the table
    try:
        print(f"recovery_table: reading {arguments.before}")
        before = gather(arguments.before, arguments.before_shares, arguments.with_ir)
        print(f"recovery_table: reading {arguments.after}")
        after = gather(arguments.after, arguments.after_shares, arguments.with_ir, arguments.after_layout)
    except Failure as failure:
        print(f"recovery_table: FAIL {failure}")
        return 1
    write_table(arguments.title, before, after, arguments.output, arguments.source, arguments.columns,
                arguments.with_ir)
    print(f"recovery_table: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
