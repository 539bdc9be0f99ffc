#!/usr/bin/env python3
"""Used spare flop left out of the list of used spares"""
# Fails: passes the spare flop
# Fails: which no list of used spares names

import argparse
import re
import sys
from pathlib import Path

HEADER = "instance,cell,function,x_um,y_um"


def instance_span(text, name):
    """Find an instance statement by name; return its start and end in the text."""
    written = re.escape("\\" + name) + r"\s" if re.search(r"[^A-Za-z0-9_]", name) else r"\b" + re.escape(name) + r"\s"
    match = re.search(r"^\s*\S+\s+" + written + r"\s*\(", text, flags=re.M)
    if match is None:
        raise SystemExit(f"scan_spare_unlisted: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def connection(statement, pin):
    """Give the net on a pin of an instance statement."""
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if match is None:
        raise SystemExit(f"scan_spare_unlisted: no {pin} connection in {statement.split()[1]}")
    return match


def places(netlist):
    """Read the instance places in um from the DEF beside the netlist, where there is one."""
    found = {}
    definition = netlist.with_suffix(".def")
    if not definition.exists():
        return found
    units = 1000.0
    for line in definition.open():
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*- (spare_\S+) \S+ .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match:
            found[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with a spare flop joined to a scan chain as a "
                                     "metal-only fix joins it, and write the list of the spares used.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="flop order of a traced, good netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--spares", help="list of used spares to write (spares_used.csv beside the output)")
    parser.add_argument("--after", default="u_apb_regs.error_q$_SDFFE_PP0P_",
                        help="chained flop that the spare follows, where the netlist has it")
    parser.add_argument("--listed", choices=["inverter", "flop", "both"], default="inverter",
                        help="spares to list as used; with both the check must pass")
    parser.add_argument("--add-entry", action="append", default=[], metavar="INSTANCE,CELL",
                        help="list a further instance as used")
    parser.add_argument("--list-chained", action="store_true",
                        help="list the chained flop that the spare follows, which is not a spare, as used")
    parser.add_argument("--facts", help="file to write the chosen spares, chained flop and chain to")
    arguments = parser.parse_args()

    order = [line.split(maxsplit=2) for line in Path(arguments.order).read_text().splitlines() if line]
    netlist = Path(arguments.netlist)
    text = netlist.read_text()

    # Take the chained flop and the one after it
    # Without the APB register the spare follows the flop halfway along chain 0.
    own = [(number, int(position), name) for number, position, name in order if "/" not in name]
    chosen = [entry for entry in own if entry[2] == arguments.after]
    if not chosen:
        chain_zero = [entry for entry in own if entry[0] == "0"]
        if not chain_zero:
            raise SystemExit("scan_spare_unlisted: chain 0 has no flop of its own")
        chosen = [chain_zero[len(chain_zero) // 2]]
    chain, position, before = chosen[0]
    following = [name for number, place, name in own if number == chain and place == position + 1]
    if not following:
        raise SystemExit(f"scan_spare_unlisted: {before} has no flop of its own after it on chain {chain}")
    after = following[0]

    # Take a spare flop and an inverter of its cluster, the APB region's where there is one
    flops = re.findall(r"^\s*SDFH\w+\s+(spare_(\w+?)_flop_\d+)\s*\(", text, flags=re.M)
    flops.sort(key=lambda found: not found[1].startswith("apb"))
    if not flops:
        raise SystemExit("scan_spare_unlisted: the netlist has no spare flop")
    spare_flop, cluster = flops[0]
    spare_inverter = f"spare_{cluster}_inv_0"

    # Clock the spare from the chained flop's leaf, with its scan enable
    # SI takes the net that fed the next flop, and that flop's SI now comes from the spare
    # inverter, so the chain grows by one flop and keeps its polarity.
    spans = sorted([instance_span(text, name) for name in (before, after, spare_flop, spare_inverter)])
    statements = {text[start:end].split()[1].lstrip("\\"): text[start:end] for start, end in spans}
    clock = connection(statements[before], "CLK").group(1).strip()
    enable = connection(statements[before], "SE").group(1).strip()
    link = connection(statements[after], "SI")
    statement = statements[spare_flop]
    for pin, net in (("CLK", clock), ("SE", enable), ("SI", link.group(1).strip())):
        statement = statement.replace(connection(statement, pin).group(0), f".{pin}({net})")
    statements[spare_flop] = statement.replace(");", ",\n    .QN(scan_spare_output));", 1)
    inverter = statements[spare_inverter]
    statements[spare_inverter] = inverter.replace(connection(inverter, "A").group(0),
                                                  ".A(scan_spare_output),\n    .Y(scan_spare_link)")
    statements[after] = statements[after].replace(link.group(0), ".SI(scan_spare_link)")
    pieces = []
    previous = 0
    for start, end in spans:
        pieces.append(text[previous:start])
        pieces.append(statements[text[start:end].split()[1].lstrip("\\")])
        previous = end
    pieces.append(text[previous:])
    text = "".join(pieces)
    declaration = re.search(r"^\s*wire\s", text, flags=re.M)
    if declaration is None:
        raise SystemExit("scan_spare_unlisted: the netlist declares no wire")
    text = text[:declaration.start()] + "\n wire scan_spare_output;\n wire scan_spare_link;" + text[declaration.start():]
    Path(arguments.output).write_text(text)
    print(f"scan_spare_unlisted: {spare_flop} on {clock} and {enable}, after {before} on chain {chain}, "
          f"and {spare_inverter} ahead of {after}")

    # Write the list of used spares
    found = places(netlist)
    cells = {name: re.search(r"^\s*(\S+)\s+" + name + r"\s*\(", text, flags=re.M).group(1)
             for name in (spare_flop, spare_inverter)}
    entries = []
    if arguments.listed in {"flop", "both"}:
        entries.append((spare_flop, "scan test register after " + before))
    if arguments.listed in {"inverter", "both"}:
        entries.append((spare_inverter, "scan chain inverter after " + spare_flop))
    lines = [f"# Spare cells used by the scan chain case, written by {Path(__file__).name}", HEADER]
    for name, function in entries:
        x, y = found.get(name, (0.0, 0.0))
        lines.append(f"{name},{cells[name]},{function},{x:.3f},{y:.3f}")
    for entry in arguments.add_entry:
        name, cell = entry.split(",", 1)
        lines.append(f"{name},{cell},added by the case,0.000,0.000")
    if arguments.list_chained:
        cell = statements[before].split()[0]
        lines.append(f"{before},{cell},chained flop listed by the case,0.000,0.000")
    spares = Path(arguments.spares) if arguments.spares else Path(arguments.output).with_name("spares_used.csv")
    spares.write_text("\n".join(lines) + "\n")
    listed = ", ".join(line.split(",")[0] for line in lines[2:])
    print(f"scan_spare_unlisted: {spares} lists {listed or 'nothing'}")

    # Name what the case chose, for the messages that the check must give
    if arguments.facts:
        Path(arguments.facts).write_text(f"flop {spare_flop}\ninverter {spare_inverter}\nchained {before}\n"
                                         f"chain {chain}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
