#!/usr/bin/env python3
"""Scan enable of one flop tied low"""
# Fails: scan shift: chain 0 FAIL
# Fails: SCAN FAIL: 1 of

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one flop's scan enable tied low.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="flop order of a traced, good netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    order = [line.split(maxsplit=2) for line in Path(arguments.order).read_text().splitlines() if line]
    text = Path(arguments.netlist).read_text()

    # Take the flop halfway along chain 0
    # The chain stays whole, so only the simulation can see that this flop loads its D.
    flops = [name for number, _, name in order if number == "0" and "/" not in name]
    if not flops:
        raise SystemExit("scan_enable_tied: chain 0 has no flop of its own")
    name = flops[len(flops) // 2]
    written = re.escape("\\" + name) if re.search(r"[^A-Za-z0-9_]", name) else r"\b" + re.escape(name)
    match = re.search(r"^\s*\S+\s+" + written + r"\s+\(", text, flags=re.M)
    if match is None:
        raise SystemExit(f"scan_enable_tied: no instance {name} in the netlist")
    end = text.index(");", match.end()) + 2

    # Tie its SE low
    statement = text[match.start():end]
    enable = re.search(r"\.SE\(([^()]*)\)", statement)
    if enable is None:
        raise SystemExit(f"scan_enable_tied: {name} has no SE connection")
    text = text[:match.start()] + statement.replace(enable.group(0), ".SE(1'b0)") + text[end:]
    Path(arguments.output).write_text(text)
    print(f"scan_enable_tied: tied SE of {name} (chain 0, was {enable.group(1).strip()}) low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
