# Rebuilt release against its record

import argparse
import csv
import json
import math
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_EVEN
from pathlib import Path

HEADER = ["name", "figure", "value"]
EXACT_FIGURES = ("exceptions", "excepted_endpoints")


class Failure(Exception):
    pass


def say(text):
    print(f"release_compare: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare a rebuilt release's sign-off runs with its recorded figures.")
    parser.add_argument("--record", required=True, type=Path, help="the release commit's runs/signoff.csv")
    parser.add_argument("--reports", action="append", required=True, type=Path,
                        help="sign-off output folder holding NAME/report.json; repeat for more folders")
    parser.add_argument("--skip", action="append", default=[], metavar="NAME",
                        help="a recorded configuration that the rebuilt steps do not sign off; repeat for more")
    parser.add_argument("--percent", type=float, default=2.0,
                        help="bar in percent of the recorded figure, or of the period for a time (default 2)")
    return parser.parse_args()


# Read the record, one figure per line
# Every line must parse, and a figure may stand once per configuration.
def read_record(path):
    if not path.is_file():
        raise Failure(f"missing record {path}")
    record = {}
    with path.open(newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != HEADER:
            raise Failure(f"{path} line 1: expected the header {','.join(HEADER)}, found {header}")
        for row in rows:
            line = rows.line_num
            if len(row) != 3 or not row[0] or not row[1]:
                raise Failure(f"{path} line {line}: unparsed line {','.join(row)!r}")
            name, figure, text = row
            try:
                value = float(text)
            except ValueError:
                raise Failure(f"{path} line {line}: unparsed value {text!r} of {name} {figure}")
            if not math.isfinite(value):
                raise Failure(f"{path} line {line}: unparsed value {text!r} of {name} {figure}")
            figures = record.setdefault(name, {})
            if figure in figures:
                raise Failure(f"{path} line {line}: {name} {figure} is recorded twice")
            figures[figure] = (value, text.strip())
    if not record:
        raise Failure(f"{path} records no figure")
    return record


# Find a configuration's report in exactly one of the folders
def find_report(name, folders):
    found = [folder / name / "report.json" for folder in folders if (folder / name / "report.json").is_file()]
    if not found:
        raise Failure(f"{name}: no report.json in " + ", ".join(str(folder / name) for folder in folders))
    if len(found) > 1:
        raise Failure(f"{name}: more than one report: " + ", ".join(str(path) for path in found))
    path = found[0]
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{name}: unreadable report {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise Failure(f"{name}: {path} has no figures")
    return path, report


# Tell whether a measured figure equals its record at the record's own precision
# The measured value is rounded half-even to the last decimal place that the record's text gives.
def equal_at_precision(measured, text):
    try:
        recorded = Decimal(text)
        rounded = Decimal(repr(float(measured))).quantize(Decimal(1).scaleb(recorded.as_tuple().exponent),
                                                          rounding=ROUND_HALF_EVEN)
    except InvalidOperation:
        return False
    return rounded == recorded


# Give the bar of one figure
# A time is held to a share of the period. The exception counts are recorded so that a widened
# exception shows, and must not change at all.
def bar_of(figure, recorded, period, percent):
    if figure in EXACT_FIGURES:
        return 0.0
    if figure.endswith("_ns"):
        return percent / 100 * period
    return percent / 100 * abs(recorded)


def compare(record, folders, percent):
    rows = []
    failures = []
    equal_counts = {}
    for name in sorted(record):
        equal_counts[name] = 0
        try:
            path, report = find_report(name, folders)
        except Failure as failure:
            failures.append(str(failure))
            rows.append((name, "report", "", "missing", "", "", "FAIL"))
            continue
        verdict = report.get("verdict")
        release = report.get("release")
        say(f"{name}: {path}, verdict {verdict}, release bars {'yes' if release is True else 'no'}")
        if report.get("name") != name:
            failures.append(f"{name}: {path} is the report of {report.get('name')!r}")
        if verdict != "PASS":
            failures.append(f"{name}: verdict {verdict}, not PASS")
        if release is not True:
            failures.append(f"{name}: the run did not apply the release bars (--release)")
        rows.append((name, "verdict", "PASS", f"{verdict}{'' if release is True else ' (not --release)'}", "",
                     "", "ok" if verdict == "PASS" and release is True else "FAIL"))

        # Take the period from the record, else from the report
        figures = report["figures"]
        period = record[name]["period_ns"][0] if "period_ns" in record[name] else figures.get("period_ns")
        for figure, (recorded, text) in sorted(record[name].items()):
            measured = figures.get(figure)
            if isinstance(measured, bool) or not isinstance(measured, (int, float)) or not math.isfinite(measured):
                failures.append(f"{name} {figure}: recorded as {recorded:g}, not measured ({measured!r})")
                rows.append((name, figure, f"{recorded:g}", "missing", "", "", "FAIL"))
                continue
            equal = equal_at_precision(measured, text)
            equal_counts[name] += equal
            if figure.endswith("_ns") and not isinstance(period, (int, float)):
                failures.append(f"{name} {figure}: no period to set the bar of a time")
                rows.append((name, figure, f"{recorded:g}", f"{measured:g}", "", "yes" if equal else "no", "FAIL"))
                continue
            bar = bar_of(figure, recorded, period, percent)
            distance = abs(measured - recorded)
            within = distance <= bar + 1e-9 * max(1.0, abs(recorded))
            if not within:
                failures.append(f"{name} {figure}: {measured:g} against {recorded:g}, {distance:g} apart, bar {bar:g}")
            rows.append((name, figure, f"{recorded:g}", f"{measured:g}", f"{bar:g}", "yes" if equal else "no",
                         "ok" if within else "FAIL"))
    return rows, failures, equal_counts


# Leave out the recorded configurations that the rebuilt steps do not sign off
# A name to leave out must be in the record, and no folder may hold a report of it, so that a
# configuration that the steps do sign off is never left out.
def leave_out(record, names, folders):
    for name in names:
        if name not in record:
            raise Failure(f"{name}: to be left out, but the record has no such configuration")
        found = [str(folder / name / "report.json") for folder in folders if (folder / name / "report.json").is_file()]
        if found:
            raise Failure(f"{name}: to be left out, but the rebuild signed it off: {', '.join(found)}")
        say(f"{name}: {len(record.pop(name))} recorded figures left out, since the rebuilt steps do not sign it off")
    if not record:
        raise Failure("every recorded configuration was left out")


def print_table(rows):
    header = ("configuration", "figure", "recorded", "measured", "bar", "equal", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip(), flush=True)


def main():
    arguments = parse_arguments()
    try:
        record = read_record(arguments.record)
        count = sum(len(figures) for figures in record.values())
        say(f"record {arguments.record}: {count} figures of {len(record)} configurations "
            f"({', '.join(sorted(record))})")
        leave_out(record, arguments.skip, arguments.reports)
        count = sum(len(figures) for figures in record.values())
        rows, failures, equal_counts = compare(record, arguments.reports, arguments.percent)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    print_table(rows)

    # Count the figures equal to the record, apart from their bars
    for name in sorted(record):
        say(f"{name}: {equal_counts[name]} of {len(record[name])} figures equal to the record at its precision")
    say(f"{sum(equal_counts.values())} of {count} figures equal to the record at its precision")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL {len(failures)} misses against {arguments.record}")
        return 1
    say(f"PASS {len(record)} configurations passed at the release bars, and {count} recorded figures "
        f"lie within their bars")
    return 0


if __name__ == "__main__":
    sys.exit(main())
