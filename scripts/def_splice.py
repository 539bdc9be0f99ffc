#!/usr/bin/env python3
"""Take the wiring of some nets from one DEF into another."""

import argparse
import re
import sys


def report(message):
    print(f"def_splice: {message}", flush=True)


def fail(message):
    print(f"def_splice: FAIL {message}", flush=True)
    sys.exit(1)


def read_nets(path):
    """Lines before the NETS section, its entries by net name, and the lines after it."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"{path}: text outside a net entry: {line.strip()[:60]}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: the entry of {current} has no end")
    if len(order) != int(lines[start].split()[1]):
        fail(f"{path}: NETS counts {lines[start].split()[1]} nets, the section holds {len(order)}")
    return lines[:start + 1], entries, order, lines[end:]


def section_names(lines, section):
    """Start, end and entry names of a section in a list of lines, or None."""
    start = next((index for index, line in enumerate(lines) if re.match(rf"{section} \d+ ;", line)), None)
    if start is None:
        return None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {section}"))
    names = [match.group(1) for line in lines[start + 1:end] for match in [re.match(r"\s*- (\S+)", line)] if match]
    return start, end, names


def replace_section(lines, routed_path, section):
    """Put the routed DEF's section in place of the base's, which it must hold whole."""
    with open(routed_path) as handle:
        routed = handle.readlines()
    found = section_names(routed, section)
    if found is None:
        return lines
    start, end, names = found
    base = section_names(lines, section)
    if base is None:
        fail(f"the base DEF has no {section} section to take the new entries")
    missing = set(base[2]) - set(names)
    if missing:
        fail(f"{section} of the routed DEF lacks {sorted(missing)[:5]}")
    added = [name for name in names if name not in base[2]]
    report(f"{section}: {len(added)} new entries {' '.join(added)}".rstrip())
    return lines[:base[0]] + routed[start:end + 1] + lines[base[1] + 1:]


def connections(entry):
    """The pins of a net entry, without its wiring and properties."""
    text = " ".join(line.strip() for line in entry)
    head = re.split(r"\s\+\s", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF that gives the wiring")
    parser.add_argument("--nets", required=True, help="file of the net names, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    report(f"taking the wiring of {len(names)} nets from {args.routed} into {args.base}")
    head, base, order, tail = read_nets(args.base)
    _, routed, _, _ = read_nets(args.routed)

    # Check each net before its entry is replaced
    for name in names:
        if name not in base:
            fail(f"net {name} is not in {args.base}")
        if name not in routed:
            fail(f"net {name} is not in {args.routed}")
        if connections(base[name]) != connections(routed[name]):
            fail(f"net {name} has other pins in {args.routed}")
        if not any("ROUTED" in line for line in routed[name]):
            fail(f"net {name} has no wiring in {args.routed}")
        base[name] = routed[name]

    # Take the rules and vias that the new wiring uses
    for section in ("VIAS", "NONDEFAULTRULES"):
        head = replace_section(head, args.routed, section)

    with open(args.output, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(base[name])
        handle.writelines(tail)
    report(f"wrote {args.output}")


if __name__ == "__main__":
    main()
