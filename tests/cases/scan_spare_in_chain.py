#!/usr/bin/env python3
"""Spare flop stitched into a chain"""
# Fails: passes the spare flop

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """Find an instance statement by name; return its start and end in the text."""
    written = re.escape("\\" + name) + r"\s" if re.search(r"[^A-Za-z0-9_]", name) else r"\b" + re.escape(name) + r"\s"
    match = re.search(r"^\s*\S+\s+" + written + r"\s*\(", text, flags=re.M)
    if match is None:
        raise SystemExit(f"scan_spare_in_chain: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with a spare flop stitched into chain 0.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="flop order of a traced, good netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    order = [line.split(maxsplit=2) for line in Path(arguments.order).read_text().splitlines() if line]
    text = Path(arguments.netlist).read_text()

    # Take the flop halfway along chain 0 and the first spare flop
    flops = [name for number, _, name in order if number == "0" and "/" not in name]
    if not flops:
        raise SystemExit("scan_spare_in_chain: chain 0 has no flop of its own")
    chained = flops[len(flops) // 2]
    spare = re.search(r"^\s*SDFH\w+\s+(spare_\w+)\s*\(", text, flags=re.M)
    if spare is None:
        raise SystemExit("scan_spare_in_chain: the netlist has no spare flop")
    spare = spare.group(1)

    # Put the spare flop ahead of the chained one
    spans = sorted([instance_span(text, chained), instance_span(text, spare)])
    statements = [text[start:end] for start, end in spans]
    chained_index = 0 if statements[0].split()[1].lstrip("\\") == chained else 1
    link = re.search(r"\.SI\(([^()]*)\)", statements[chained_index])
    spare_input = re.search(r"\.SI\(([^()]*)\)", statements[1 - chained_index])
    if link is None or spare_input is None:
        raise SystemExit("scan_spare_in_chain: a chosen flop has no SI connection")
    statements[chained_index] = statements[chained_index].replace(link.group(0), ".SI(scan_spare_link)")
    statements[1 - chained_index] = statements[1 - chained_index].replace(
        spare_input.group(0), f".SI({link.group(1).strip()}),\n    .QN(scan_spare_link)")
    text = text[:spans[0][0]] + statements[0] + text[spans[0][1]:spans[1][0]] + statements[1] + text[spans[1][1]:]
    declaration = re.search(r"^\s*wire\s", text, flags=re.M)
    if declaration is None:
        raise SystemExit("scan_spare_in_chain: the netlist declares no wire")
    text = text[:declaration.start()] + "\n wire scan_spare_link;" + text[declaration.start():]
    Path(arguments.output).write_text(text)
    print(f"scan_spare_in_chain: stitched {spare} into chain 0 ahead of {chained}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
