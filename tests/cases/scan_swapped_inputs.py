#!/usr/bin/env python3
"""Scan inputs swapped between two chains"""
# Fails: chain 0 ends at scan_out[1], not scan_out[0]
# Fails: chain 1 ends at scan_out[0], not scan_out[1]
# Fails: scan shift: chain 0 FAIL
# Fails: scan shift: chain 1 FAIL
# Fails: SCAN FAIL: 2 of

import argparse
import re
import sys
from pathlib import Path


def own_flops(order, chain):
    """List the flops of a chain that the netlist's own module holds, in chain order."""
    return [name for number, _, name in order if number == chain and "/" not in name]


def instance_span(text, name):
    """Find an instance statement by name; return its start and end in the text."""
    written = re.escape("\\" + name) + r"\s" if re.search(r"[^A-Za-z0-9_]", name) else r"\b" + re.escape(name) + r"\s"
    match = re.search(r"^\s*\S+\s+" + written + r"\s*\(", text, flags=re.M)
    if match is None:
        raise SystemExit(f"scan_swapped_inputs: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with two scan inputs swapped.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="flop order of a traced, good netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    order = [line.split(maxsplit=2) for line in Path(arguments.order).read_text().splitlines() if line]
    text = Path(arguments.netlist).read_text()

    # Take a flop two thirds along chain 0 and one a third along chain 1
    # The positions differ, so both chains also change length.
    first_chain = own_flops(order, "0")
    second_chain = own_flops(order, "1")
    if len(first_chain) < 3 or len(second_chain) < 3:
        raise SystemExit("scan_swapped_inputs: chains 0 and 1 need three flops of their own each")
    first = first_chain[2 * len(first_chain) // 3]
    second = second_chain[len(second_chain) // 3]

    # Swap their SI connections
    spans = sorted([instance_span(text, first), instance_span(text, second)])
    statements = [text[start:end] for start, end in spans]
    inputs = [re.search(r"\.SI\(([^()]*)\)", statement) for statement in statements]
    if None in inputs:
        raise SystemExit("scan_swapped_inputs: a chosen flop has no SI connection")
    swapped = [statements[0].replace(inputs[0].group(0), inputs[1].group(0)),
               statements[1].replace(inputs[1].group(0), inputs[0].group(0))]
    text = (text[:spans[0][0]] + swapped[0] + text[spans[0][1]:spans[1][0]] + swapped[1]
            + text[spans[1][1]:])
    Path(arguments.output).write_text(text)
    print(f"scan_swapped_inputs: swapped SI of {first} (chain 0, {inputs[0].group(1).strip()}) "
          f"and {second} (chain 1, {inputs[1].group(1).strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
