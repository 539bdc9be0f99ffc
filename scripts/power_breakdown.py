#!/usr/bin/env python3
# Power by unit and kind

import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("clock tree", "registers", "logic", "SRAM", "tiles", "leakage")

# Buffers that layout adds, by the names that its repairs give them; they count as logic.
ADDED_BUFFERS = (("hold buffers", re.compile(r"hold\d+$")),
                 ("slew and load repair buffers", re.compile(r"(load_slew|max_length|max_cap)\d+$")),
                 ("setup repair buffers", re.compile(r"rebuffer\d+$")))

# Sums are compared in mW, and the tables print three decimals.
ROUNDING_MW = 0.0005


class Failure(Exception):
    pass


def progress(text):
    print(f"power-breakdown: {text}", flush=True)


# Read one figure of the sign-off report
def figure(report, path, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path} has no figure {name}")


def read_report(path):
    if not path.is_file():
        raise Failure(f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    for key in ("name", "top"):
        if key not in report:
            raise Failure(f"{path} has no {key}")
    return report


# Read the instance table, line by line
def read_instances(path):
    if not path.is_file():
        raise Failure(f"missing instance table {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                raise Failure(f"{path} has no column {column}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
            name, cell, *values = [fields[i] for i in index]
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in values)
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed power figures {values}")
            if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise Failure(f"{path} line {number}: unparsed line")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path} line {number}: the parts of {name} do not add up to its total")
            rows.append((name, cell, internal, switching, leakage))
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


# Find the Liberty files that the power check read
def liberty_files(power):
    path = power / "power.tcl"
    if not path.is_file():
        raise Failure(f"missing power script {path}")
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", path.read_text())
    if not match:
        raise Failure(f"{path} names no Liberty files")
    files = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]

    # Read the macros' files beside the script where the run was made in another place and copied
    origin = path.resolve().parent
    here = re.search(r'set ::so::here "([^"]+)"', path.read_text())
    if here and Path(here.group(1)) != origin:
        files = [origin / file.name if file.parent == Path(here.group(1)) else file for file in files]
    for file in files:
        if not file.is_file():
            raise Failure(f"missing Liberty file {file}")
    return files, origin


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.sequential = False
        self.clock_gate = False
        self.inputs = []
        self.outputs = {}

    def is_buffer(self):
        # Take a one-input cell whose output is that input or its inverse
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = next(iter(self.outputs.values())) or ""
        return function.replace(" ", "").strip("()") in (self.inputs[0], "!" + self.inputs[0])


# Read each cell's pins and storage from Liberty
# A macro's Liberty lies in the power folder, written there by sign-off.
def read_liberty(files, power):
    cells = {}
    cell = None
    pin = None
    for file in files:
        opener = gzip.open if file.suffix == ".gz" else open
        macro = file.parent.resolve() == power.resolve()
        with opener(file, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = Cell(match.group(1), macro)
                    cells.setdefault(cell.name, cell)
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if line.startswith("pg_pin"):
                    pin = None
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell.sequential = True
                elif line.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
    return cells


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


# Read the netlist's instances and the nets on their pins
def read_netlist(path):
    if not path.is_file():
        raise Failure(f"missing netlist {path}")
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    outputs = set()
    statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in text.split(";"):
        head = statement.strip().split(None, 1)
        if head and head[0] == "output":
            outputs.add(head[1].split()[-1].lstrip("\\"))
        if not head or head[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        if head[0] == "endmodule" or statement.strip().startswith("endmodule"):
            continue
        match = statement_pattern.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed statement {statement.strip()[:80]}")
        cell, name, body = match.groups()
        instance = Instance(name.lstrip("\\"), cell)
        for pin, nets in connection_pattern.findall(body):
            instance.pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances[instance.name] = instance
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances, outputs


# Find the clock ports of the mode that power was computed in
def clock_ports(power):
    path = power / "mode.sdc"
    if not path.is_file():
        raise Failure(f"missing constraints {path}")
    ports = re.findall(r"create_clock\b.*\[get_ports \{?([\w\[\]]+)\}?\]", path.read_text())
    if not ports:
        raise Failure(f"{path} creates no clock on a port")
    return ports


# Walk the clock nets from the clock ports
# Buffers, inverters and clock gates whose input is on a clock net belong to the tree, and
# their outputs are clock nets too. Registers and macros end a branch. Any other cell on a
# clock net is an error, since its power could not be given a kind.
def trace_clock_tree(instances, cells, ports):
    readers = defaultdict(list)
    for instance in instances.values():
        for pin, nets in instance.pins.items():
            for net in nets:
                readers[net].append((instance, pin))
    tree = set()
    sinks = 0
    queue = deque(ports)
    seen = set(ports)
    while queue:
        net = queue.popleft()
        for instance, pin in readers[net]:
            cell = cells.get(instance.cell)
            if cell is None:
                raise Failure(f"clock net {net} reaches {instance.name}, whose cell {instance.cell} has no Liberty")
            if pin in cell.outputs:
                continue
            if cell.macro or (cell.sequential and not cell.clock_gate):
                sinks += 1
                continue
            if cell.clock_gate and pin != "CLK":
                continue
            if not (cell.clock_gate or cell.is_buffer()):
                raise Failure(f"clock net {net} reaches {instance.name} ({instance.cell}), which is neither a buffer, an inverter, a clock gate, a register nor a macro")
            tree.add(instance.name)
            for output in cell.outputs:
                for next_net in instance.pins.get(output, []):
                    if next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
    if not tree:
        raise Failure(f"no clock-tree cell found from the ports {', '.join(ports)}")
    return tree, sinks, readers


# Read the units of a module from its RTL
# A unit is an instance of the module, with the labels of the generate blocks around it,
# whose indices are written as [N]. Returns the units and the module's own identifiers.
def rtl_units(path):
    if not path.is_file():
        raise Failure(f"missing RTL {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    labels = []
    units = []
    pending = None
    for token in re.finditer(r"\bbegin\b\s*(?::\s*(\w+))?|\bend\b|(?:^|;|\))\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(|\)\s*(u_\w+)\s*\(", text, re.S | re.M):
        word = token.group(0)
        if word.startswith("begin"):
            labels.append(token.group(1))
        elif word == "end":
            if not labels:
                raise Failure(f"{path}: unbalanced end")
            labels.pop()
        else:
            name = token.group(3) or token.group(4)
            path_labels = [label + "[N]" for label in labels if label]
            units.append(".".join(path_labels + [name]))
    if not units:
        raise Failure(f"{path} instantiates no unit")
    identifiers = set(re.findall(r"\blogic\b[^;]*?\b(\w+)\s*(?:\[[^\]]*\]\s*)*[;,=]", text))
    return units, identifiers


# Give each instance its unit row
# Names outside every unit are grouped by their stem, which layout and synthesis give them.
def unit_of(name, patterns, module, identifiers):
    for unit, pattern in patterns:
        if pattern.match(name):
            return unit
    stem = re.split(r"[\d\[$]", name, maxsplit=1)[0].rstrip("_")
    if stem in identifiers:
        return f"{module}, own registers and logic"
    if stem == "":
        return "unnamed synthesized logic (_N_)"
    if stem.startswith("spare_"):
        return "spare cells (spare_*)"
    if stem.startswith("clkbuf"):
        return "clock tree (clkbuf_*)"
    return f"no unit ({stem}*)"


# Give a cell outside every unit to the units that it drives
# The walk goes forward through other such cells, and the cell's power is shared equally by
# the units first reached (registers, named cells or macros), or by the output ports.
def driven_units(start, instances, cells, readers, unit_names, output_ports):
    instance = instances[start]
    cell = cells[instance.cell]
    frontier = [net for pin in cell.outputs for net in instance.pins.get(pin, [])]
    seen_nets = set(frontier)
    seen = {start}
    while frontier:
        reached = set()
        following = []
        for net in frontier:
            if net.lstrip("\\").split("[")[0] in output_ports:
                reached.add("output ports")
            for reader, pin in readers[net]:
                reader_cell = cells[reader.cell]
                if pin in reader_cell.outputs or reader.name in seen:
                    continue
                seen.add(reader.name)
                if reader.name in unit_names:
                    reached.add(unit_names[reader.name])
                    continue
                for output in reader_cell.outputs:
                    for next_net in reader.pins.get(output, []):
                        if next_net not in seen_nets:
                            seen_nets.add(next_net)
                            following.append(next_net)
        if reached:
            return sorted(reached)
        frontier = following
    return []


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows if row) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off folder of one level")
    parser.add_argument("--limits", type=Path, required=True, help="limits with the [power] macro_mw table")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--netlist", type=Path, help="final netlist (default: the run's layout/final.v)")
    parser.add_argument("--block-run", action="append", default=[], metavar="CELL=FOLDER",
                        help="sign-off folder of a hardened block (default: the sibling folder of the same grade)")
    parser.add_argument("--double-view", action="append", default=[], metavar="CELL",
                        help="SRAM whose view's internal power and leakage count twice in a second figure")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        run = args.run
        power = run / "power"
        report_path = run / "report.json"
        report = read_report(report_path)
        name, module = report["name"], report["top"]
        power_mw = figure(report, report_path, "power_mw")
        progress(f"{name}: reading {power / 'instances.tsv'}")
        rows = read_instances(power / "instances.tsv")

        # Read the macro additions of the limits
        if not args.limits.is_file():
            raise Failure(f"missing limits {args.limits}")
        limits = tomllib.loads(args.limits.read_text())
        additions = limits.get("power", {}).get("macro_mw", {})

        progress(f"{name}: reading Liberty and the netlist")
        cells = read_liberty(*liberty_files(power))
        netlist = args.netlist or run / "layout" / "final.v"
        instances, output_ports = read_netlist(netlist)
        ports = clock_ports(power)
        tree, sinks, readers = trace_clock_tree(instances, cells, ports)
        progress(f"{name}: clock tree of {len(tree)} cells from {', '.join(ports)}, ending at {sinks} clock pins")

        # Find each hardened block's own power
        # The grade is the run name's last part, _1200 also for the compact part's haro_rast_c_1200.
        blocks = {}
        given = dict(item.split("=", 1) for item in args.block_run)
        grade = re.search(r"_\d+$", name)
        grade = grade.group(0) if grade else name[len(module):]
        used = {row[1] for row in rows}
        for cell_name in sorted(used):
            cell = cells.get(cell_name)
            if cell is None or not cell.macro or cell_name in additions:
                continue
            folder = Path(given.get(cell_name, run.parent / f"{cell_name}{grade}"))
            block_report = read_report(folder / "report.json")
            blocks[cell_name] = figure(block_report, folder / "report.json", "power_mw")
            progress(f"{name}: {cell_name} counts with {blocks[cell_name]:.3f} mW from {folder}")

        # Find the SRAMs whose view power counts twice in the second figure
        # Each must be an SRAM with a macro_mw in the limits and have instances in the run.
        doubled = {}
        for cell_name in args.double_view:
            found = [row for row in rows if row[1] == cell_name]
            if not found:
                raise Failure(f"{name} has no instance of {cell_name}, whose view power was to count twice")
            cell = cells.get(cell_name)
            if cell is None or not cell.macro or cell_name not in additions:
                raise Failure(f"{cell_name} is not an SRAM with a macro_mw in {args.limits}")
            doubled[cell_name] = (len(found), sum(row[2] for row in found), sum(row[4] for row in found))
            progress(f"{name}: {len(found)} instances of {cell_name}, view power counted twice in the second figure")

        units, identifiers = rtl_units(args.rtl / f"{module}.sv")
        patterns = [(unit.replace("[N]", "[*]"),
                     re.compile(re.escape(unit).replace(re.escape("[N]"), r"\[\d+\]") + r"(\.|$)"))
                    for unit in units]

        # Sort each instance into its unit and kind
        table = defaultdict(lambda: defaultdict(float))
        groups = defaultdict(float)
        placed = {}
        counts = defaultdict(int)
        sums = defaultdict(float)
        macro_mw = 0.0
        added = {label: [0, 0.0, 0.0] for label, _ in ADDED_BUFFERS}
        for instance, cell_name, internal, switching, leakage in rows:
            sums["internal"] += internal
            sums["switching"] += switching
            sums["leakage"] += leakage
            dynamic = internal + switching
            cell = cells.get(cell_name)
            if instance not in instances:
                # Physical cells are left out of the netlist and must draw nothing.
                if internal or switching or leakage:
                    raise Failure(f"{instance} ({cell_name}) draws power but is not in {netlist}")
                unit = "fill, taps and decaps"
                kind = "logic"
            else:
                if cell is None:
                    raise Failure(f"{instance} has cell {cell_name}, which no Liberty file holds")
                unit = unit_of(instance, patterns, module, identifiers)
                if cell_name in blocks:
                    kind = "tiles"
                    dynamic += blocks[cell_name]
                    macro_mw += internal + switching + leakage + blocks[cell_name]
                elif cell.macro:
                    if cell_name not in additions:
                        raise Failure(f"macro {instance} ({cell_name}) has no macro_mw in {args.limits}")
                    kind = "SRAM"
                    dynamic += float(additions[cell_name])
                    macro_mw += internal + switching + leakage + float(additions[cell_name])
                elif instance in tree:
                    kind = "clock tree"
                elif cell.sequential:
                    kind = "registers"
                else:
                    kind = "logic"
                    for label, pattern in ADDED_BUFFERS:
                        if pattern.match(instance):
                            added[label][0] += 1
                            added[label][1] += dynamic
                            added[label][2] += leakage
            table[unit][kind] += dynamic
            table[unit]["leakage"] += leakage
            counts[unit] += 1
            groups[kind] += internal + switching + leakage
            placed[instance] = (unit, kind, dynamic + leakage)

        # Share the cells outside every unit among the units that they drive
        progress(f"{name}: following the cells outside every unit to the units that they drive")
        real_units = {unit for unit, _ in patterns} | {f"{module}, own registers and logic"}
        unit_names = {instance: unit for instance, (unit, _, _) in placed.items() if unit in real_units}
        driven = defaultdict(float)
        undriven = 0.0
        for instance, (unit, kind, power_part) in placed.items():
            if unit in real_units or kind == "clock tree" or instance not in instances or not power_part:
                continue
            reached = driven_units(instance, instances, cells, readers, unit_names, output_ports)
            if not reached:
                undriven += power_part
            for target in reached:
                driven[target] += power_part / len(reached)

        # Compare the sums with sign-off's figures
        kinds = [kind for kind in KINDS if any(table[unit][kind] for unit in table)]
        totals = {kind: sum(table[unit][kind] for unit in table) for kind in kinds}
        total = sum(totals.values())
        checks = [("power_mw", total, power_mw),
                  ("internal_power_mw", sums["internal"], figure(report, report_path, "internal_power_mw")),
                  ("switching_power_mw", sums["switching"], figure(report, report_path, "switching_power_mw")),
                  ("leakage_power_mw", sums["leakage"], figure(report, report_path, "leakage_power_mw")),
                  ("macro_power_mw", macro_mw, figure(report, report_path, "macro_power_mw"))]
        # Compare the kinds with sign-off's groups, which hold their own leakage
        checks += [("clock_power_mw", groups["clock tree"], figure(report, report_path, "clock_power_mw")),
                   ("sequential_power_mw", groups["registers"], figure(report, report_path, "sequential_power_mw")),
                   ("combinational_power_mw", groups["logic"], figure(report, report_path, "combinational_power_mw"))]
        # Name the hardened blocks where sign-off left their power out, as it does when its levels
        # check fails
        block_mw = sum(blocks[cell] * sum(1 for row in rows if row[1] == cell) for cell in blocks)
        for label, ours, theirs in checks:
            if abs(ours - theirs) > ROUNDING_MW:
                left_out = ""
                if block_mw and label in ("power_mw", "macro_power_mw") and abs(ours - block_mw - theirs) <= ROUNDING_MW:
                    left_out = f", which leaves out the {block_mw:.4f} mW of {', '.join(sorted(blocks))} (see its levels check)"
                raise Failure(f"{name}: the table gives {ours:.4f} mW where sign-off's {label} is {theirs:.4f} mW{left_out}")
            progress(f"{name}: {label} {theirs:.4f} mW, table {ours:.4f} mW, equal within {ROUNDING_MW} mW")
    except Failure as failure:
        print(f"power-breakdown: FAIL {failure}", file=sys.stderr)
        return 1

    # Write the tables
    order = sorted(table, key=lambda unit: (-sum(table[unit].values()), unit))
    header = ["unit", "cells"] + [f"{kind}, mW" for kind in kinds] + ["total, mW", "share"]
    unit_rows = []
    for unit in order:
        unit_total = sum(table[unit].values())
        unit_rows.append([unit, f"{counts[unit]:,}"] + [f"{table[unit][kind]:.3f}" for kind in kinds]
                         + [f"{unit_total:.3f}", f"{100 * unit_total / total:.1f}%"])
    unit_rows.append(None)
    unit_rows.append(["total", f"{sum(counts.values()):,}"] + [f"{totals[kind]:.3f}" for kind in kinds]
                     + [f"{total:.3f}", "100.0%"])
    kind_rows = [[kind, f"{totals[kind]:.3f}", f"{100 * totals[kind] / total:.1f}%"] for kind in kinds]
    kind_rows.append(None)
    kind_rows.append(["total", f"{total:.3f}", "100.0%"])
    figures = [[label, f"{theirs:.3f}", f"{ours:.3f}"] for label, ours, theirs in checks]
    own = {unit: sum(table[unit].values()) for unit in real_units}
    driven_rows = []
    for unit in sorted(set(own) | {unit for unit in driven if driven[unit]}, key=lambda unit: (-(own.get(unit, 0) + driven[unit]), unit)):
        combined = own.get(unit, 0) + driven[unit]
        driven_rows.append([unit, f"{own.get(unit, 0):.3f}", f"{driven[unit]:.3f}", f"{combined:.3f}",
                            f"{100 * combined / total:.1f}%"])
    added_rows = [[label, f"{count:,}", f"{dynamic:.3f}", f"{leakage:.3f}", f"{dynamic + leakage:.3f}"]
                  for label, (count, dynamic, leakage) in added.items()]
    driven_rows.append(None)
    driven_rows.append(["not reaching a unit or port", "", f"{undriven:.3f}", f"{undriven:.3f}",
                        f"{100 * undriven / total:.1f}%"])
    sections = []
    if doubled:
        extra_internal = sum(internal for _, internal, _ in doubled.values())
        extra_leakage = sum(leakage for _, _, leakage in doubled.values())
        second = power_mw + extra_internal + extra_leakage
        names = ", ".join(f"{count} {cell_name}" for cell_name, (count, _, _) in doubled.items())
        sections = [
            f"The second figure counts the view's internal power and leakage twice for {names}, "
            "as sign-off's instance table gives them, since a real 256-bit access costs about two "
            "128-bit ones and the view charges the narrower macro's figures.",
            rst_table(["figure", "sign-off, mW", "view power doubled, mW"],
                      [["SRAM", f"{totals.get('SRAM', 0.0):.3f}", f"{totals.get('SRAM', 0.0) + extra_internal:.3f}"],
                       ["leakage", f"{totals.get('leakage', 0.0):.3f}", f"{totals.get('leakage', 0.0) + extra_leakage:.3f}"],
                       None,
                       ["power_mw", f"{power_mw:.3f}", f"{second:.3f}"]])]
        progress(f"{name}: power_mw {power_mw:.3f} mW as sign-off counts it, {second:.3f} mW with the view power "
                 f"of {names} doubled (+{extra_internal:.3f} mW internal, +{extra_leakage:.3f} mW leakage)")
        print(f"POWER {name} signoff_mw {power_mw:.3f} view_doubled_mw {second:.3f}")
    text = "\n\n".join([
        f"{args.title}\n{'=' * len(args.title)}",
        f"Sign-off run ``{name}`` of ``{module}`` ({run}), power at TT on the workload. "
        "Clock tree, registers and logic hold each cell's internal and switching power, and the clock "
        "tree is every buffer, inverter and clock gate reached from a clock port through buffers, "
        "inverters and gates. SRAM holds each SRAM's internal and switching power and the limits' "
        "macro_mw for it, tiles hold each tile's own power_mw, and leakage holds every cell's leakage. "
        "The kinds add up to sign-off's power_mw, within 0.0005 mW.",
        rst_table(["kind", "power, mW", "share"], kind_rows),
        rst_table(header, unit_rows),
        "Buffers that layout added, by the names that its repairs give them, counted in logic above:",
        rst_table(["buffers", "cells", "dynamic, mW", "leakage, mW", "total, mW"], added_rows),
        "Cells outside every unit, except the clock tree, given to the units that they drive:",
        rst_table(["unit", "own cells, mW", "driven into it, mW", "together, mW", "share"], driven_rows),
        rst_table(["sign-off figure", "sign-off, mW", "this table, mW"], figures),
    ] + sections) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text)
    progress(f"{name}: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
