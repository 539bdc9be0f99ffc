#!/usr/bin/env python3
"""Scan chain trace of a netlist"""

import argparse
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "specify", "endspecify", "parameter", "localparam", "integer", "genvar", "initial",
            "always", "function", "task"}
GATES = {"buf", "not"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.gates = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Failure(Exception):
    pass


# Read modules

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def statements(items):
    """Split a module body into statements at semicolons, keeping tokens."""
    statement = []
    for token in items:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def parse_range(items, position):
    """Read [msb:lsb] at position; return (range or None, next position)."""
    if position < len(items) and items[position] == "[":
        msb = int(items[position + 1])
        lsb = int(items[position + 3])
        return (msb, lsb), position + 5
    return None, position


def parse_declaration(module, statement):
    kind = statement[0]
    position = 1
    while position < len(statement) and statement[position] in {"wire", "reg", "logic", "signed"}:
        position += 1
    bounds, position = parse_range(statement, position)
    depth = 0
    for token in statement[position:]:
        depth += token == "["
        depth -= token == "]"
        if token in {",", "]"} or depth:
            continue
        if token == "=":
            break
        name = plain(token)
        if bounds is not None:
            module.ranges[name] = bounds
        if kind in {"input", "output", "inout"}:
            module.directions[name] = kind


def parse_expression(module, items):
    """Expand a connection expression into net bit names, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        token = items[position]
        if token in {"{", "}", ","}:
            position += 1
            continue
        if "'" in token:
            width = token.split("'", 1)[0]
            bits.extend(["constant"] * (int(width) if width else 1))
            position += 1
            continue
        name = plain(token)
        position += 1
        if position < len(items) and items[position] == "[":
            if items[position + 2] == ":":
                msb, lsb = int(items[position + 1]), int(items[position + 3])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                position += 5
            else:
                bits.append(f"{name}[{items[position + 1]}]")
                position += 3
        else:
            bits.extend(module.bits(name))
    return bits


def is_instance(statement):
    """Tell a cell or gate instance from a behavioural statement."""
    if len(statement) < 3 or statement[-1] != ")" or not NAME.fullmatch(statement[0]):
        return False
    position = 1
    if statement[position] == "#":
        return True
    if statement[position] == "(":
        return True
    return NAME.fullmatch(statement[position]) is not None and statement[position + 1] == "("


def parse_instance(module, statement):
    master = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            token = statement[position]
            depth += token == "("
            depth -= token == ")"
            position += 1
            if token == ")" and depth == 0:
                break
    if statement[position] == "(":
        name = None
        body = statement[position + 1:-1]
    else:
        name = plain(statement[position])
        body = statement[position + 2:-1]
    connections = {}
    ordered = []
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] == ".":
            pin = plain(body[position + 1])
            position += 2
            if body[position] == "[":
                pin = f"{pin}[{body[position + 1]}]"
                position += 3
            depth = 0
            end = position
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            connections[pin] = parse_expression(module, body[position + 1:end])
            position = end + 1
        else:
            depth = 0
            end = position
            while end < len(body) and not (depth == 0 and body[end] == ","):
                depth += body[end] in "({"
                depth -= body[end] in ")}"
                end += 1
            ordered.append(parse_expression(module, body[position:end]))
            position = end
    if master in GATES:
        module.gates.append((master, ordered))
    elif connections or not ordered:
        module.instances.append((master, name, connections))
    else:
        module.gates.append((master, ordered))


def read_modules(paths, texts=()):
    modules = {}
    for text in [Path(path).read_text() for path in paths] + list(texts):
        items = tokens(text)
        position = 0
        while position < len(items):
            if items[position] != "module":
                position += 1
                continue
            end = items.index("endmodule", position)
            module = Module(plain(items[position + 1]))
            body = items[position + 2:end]
            header_end = body.index(";")
            module.ports = [plain(t) for t in body[:header_end] if t not in {"(", ")", ","}]
            behavioural = "always" in body or "initial" in body
            for statement in statements(body[header_end + 1:]):
                if not statement:
                    continue
                if statement[0] in {"input", "output", "inout"}:
                    parse_declaration(module, statement)
                elif behavioural:
                    continue
                elif statement[0] in {"wire", "reg", "tri", "logic"}:
                    parse_declaration(module, statement)
                elif statement[0] == "assign":
                    equals = statement.index("=")
                    left = parse_expression(module, statement[1:equals])
                    right = parse_expression(module, statement[equals + 1:])
                    module.assigns.extend(zip(left, right))
                elif statement[0] not in KEYWORDS and is_instance(statement):
                    parse_instance(module, statement)
            modules[module.name] = module
            position = end + 1
    return modules


def cell_model_texts(directory):
    """Give the kit's cell models once for each threshold flavour; the kit models RVT cells only."""
    sources = sorted(Path(directory).glob("asap7sc7p5t_*.v"))
    if not sources:
        raise Failure(f"no cell models in {directory}")
    text = "\n".join(path.read_text() for path in sources + [Path(directory) / "empty.v"])
    return [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text) for suffix in ("R", "L", "SL")]


# Classify cells

def cell_kind(module):
    """Return ('flop', output pin), ('repeater', inverts) or None for a leaf cell."""
    inputs = [p for p in module.ports if module.directions.get(p) == "input"]
    outputs = [p for p in module.ports if module.directions.get(p) == "output"]
    if "SI" in inputs and "SE" in inputs:
        for pin in ("QN", "Q"):
            if pin in outputs:
                return ("flop", pin)
    if len(inputs) == 1 and len(outputs) == 1 and len(module.gates) == 1 and not module.instances:
        gate, terminals = module.gates[0]
        if gate in GATES and terminals == [[outputs[0]], [inputs[0]]]:
            return ("repeater", gate == "not")
    return None


def is_spare(name):
    """Tell whether an instance is a spare cell for metal-only fixes."""
    return name.lstrip("\\").startswith("spare_")


SPARES_HEADER = ["instance", "cell", "function", "x_um", "y_um"]


def read_spares_used(path):
    """Read the list of spares that a metal-only fix used; return {instance: cell}."""
    spares = {}
    rows = [row for row in csv.reader(line for line in Path(path).read_text().splitlines()
                                      if line.strip() and not line.startswith("#"))]
    if not rows or rows[0] != SPARES_HEADER:
        raise Failure(f"{path} does not begin with the header {','.join(SPARES_HEADER)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(SPARES_HEADER):
            raise Failure(f"{path}: entry {number} has {len(row)} fields, not {len(SPARES_HEADER)}")
        instance, cell, _, x, y = (field.strip() for field in row)
        try:
            float(x)
            float(y)
        except ValueError:
            raise Failure(f"{path}: entry {number} gives no place in um for {instance}") from None
        if instance in spares:
            raise Failure(f"{path} lists {instance} twice")
        spares[instance] = cell
    return spares


def check_spares_used(module, spares):
    """Fault each listed spare that the module does not hold as that spare cell."""
    masters = {name: master for master, name, _ in module.instances if name is not None}
    faults = []
    for instance, cell in spares.items():
        if instance not in masters:
            faults.append(f"the list of used spares names {instance}, which {module.name} does not hold")
        elif not is_spare(instance):
            faults.append(f"the list of used spares names {instance}, which is not a spare")
        elif masters[instance] != cell:
            faults.append(f"the list of used spares gives {instance} as {cell}, the netlist as {masters[instance]}")
    return faults


def read_expected(path):
    """Read an expected chain table; return {chain: (length, inversion)}."""
    expected = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[2] not in {"inverting", "non-inverting"}:
            raise Failure(f"{path}: unparsed line \"{line}\"")
        if fields[0] in expected:
            raise Failure(f"{path} gives chain {fields[0]} twice")
        expected[fields[0]] = (int(fields[1]), fields[2] == "inverting")
    if not expected:
        raise Failure(f"{path} gives no chain")
    return expected


# Trace chains

class Tracer:
    def __init__(self, modules, scan_in, scan_out, top=None, spares_used=None):
        self.modules = modules
        self.top = top
        self.spares_used = spares_used or {}
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.kinds = {}
        self.maps = {}
        self.totals = {}

    def kind(self, master):
        if master not in self.kinds:
            module = self.modules.get(master)
            if module is None:
                raise Failure(f"no model or netlist defines {master}")
            if module.instances:
                self.kinds[master] = ("block",)
            else:
                self.kinds[master] = cell_kind(module)
        return self.kinds[master]

    def chain_map(self, master):
        """Trace every chain of a block: scan_in bit to (scan_out bit, length, inversion, flops, faults)."""
        if master not in self.maps:
            self.maps[master] = self.trace_module(self.modules[master])
        return self.maps[master]

    def trace_module(self, module):
        # The list of used spares holds for the top alone
        used_spares = self.spares_used if module.name == self.top else {}

        def unlisted_spare(name):
            return is_spare(name) and name not in used_spares

        # Join nets that assigns alias
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b

        # Index loads, flop outputs and scan outputs by net
        loads = {}
        outputs_of = {}
        flop_count = 0
        for master, name, connections in module.instances:
            kind = self.kind(master)
            if kind is None:
                continue
            cell = self.modules[master]
            for pin, bits in connections.items():
                pin_bits = cell.bits(pin)
                if bits and len(pin_bits) != len(bits):
                    raise Failure(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    if net == "constant":
                        continue
                    if cell.directions.get(pin) == "input":
                        loads.setdefault(find(net), []).append((name, master, pin_bit))
                    elif cell.directions.get(pin) == "output":
                        outputs_of[(name, pin_bit)] = find(net)
            # Count the flops that must be chained
            # Spare flops stay off every chain, but a listed spare has become a register of the design.
            if kind[0] == "flop" and not unlisted_spare(name):
                flop_count += 1
            elif kind[0] == "block":
                self.chain_map(master)
                flop_count += self.totals[master]
        self.totals[module.name] = flop_count
        scan_outputs = {}
        for bit in module.bits(self.scan_out):
            scan_outputs.setdefault(find(bit), []).append(bit)

        def successors(net):
            found = []
            frontier = [(net, False, 0, ())]
            seen = set()
            while frontier:
                current, inverted, repeaters, spares = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for bit in scan_outputs.get(current, []):
                    found.append(("out", bit, spares, repeaters, inverted))
                for name, master, pin in loads.get(current, []):
                    kind = self.kind(master)
                    if kind[0] == "repeater":
                        output_pin = [p for p in self.modules[master].ports
                                      if self.modules[master].directions[p] == "output"][0]
                        following = outputs_of.get((name, output_pin))
                        if following is not None:
                            passed = spares + (name,) if unlisted_spare(name) else spares
                            frontier.append((following, inverted ^ kind[1], repeaters + 1, passed))
                    elif kind[0] == "flop" and pin == "SI":
                        found.append(("flop", name, master, spares, repeaters, inverted))
                    elif kind[0] == "block" and pin in self.chain_map(master):
                        found.append(("block", name, master, pin, spares, repeaters, inverted))
            return found

        chains = {}
        used = {}
        for start in module.bits(self.scan_in):
            net = find(start)
            length = 0
            inversion = False
            repeaters = 0
            blocks = []
            own = 0
            flops = []
            faults = []
            end = None
            after = f"port {start}"
            while True:
                found = successors(net)
                if not found:
                    faults.append(f"ends after {after}, which reaches no scan input")
                    break
                if len(found) > 1:
                    names = ", ".join(describe(item) for item in found[:4])
                    faults.append(f"splits after {after} into {names}")
                    break
                step = found[0]
                inversion ^= step[-1]
                repeaters += step[-2]
                faults.extend(f"passes the spare cell {name} after {after}, which no list of used spares names"
                              for name in step[-3])
                if step[0] == "out":
                    end = step[1]
                    break
                if step[0] == "flop":
                    name, master = step[1], step[2]
                    if name in used:
                        faults.append(f"meets {name} a second time (first on {used[name]})")
                        break
                    used[name] = start
                    if unlisted_spare(name):
                        faults.append(f"passes the spare flop {name}, which no list of used spares names")
                    length += 1
                    own += 1
                    inversion ^= self.kind(master)[1] == "QN"
                    flops.append(name)
                    net = outputs_of.get((name, self.kind(master)[1]))
                    after = name
                else:
                    name, master, pin = step[1], step[2], step[3]
                    key = f"{name}/{pin}"
                    if key in used:
                        faults.append(f"meets {key} a second time (first on {used[key]})")
                        break
                    used[key] = start
                    inner = self.chain_map(master)[pin]
                    faults.extend(f"inside {name} from {pin}: {fault}" for fault in inner["faults"])
                    if inner["end"] is None:
                        break
                    length += inner["length"]
                    blocks += [master] + inner["blocks"]
                    inversion ^= inner["inversion"]
                    repeaters += inner["repeaters"]
                    flops.extend(f"{name}/{flop}" for flop in inner["flops"])
                    net = outputs_of.get((name, inner["end"]))
                    after = f"{name}/{inner['end']}"
                if net is None:
                    faults.append(f"ends at {after}, whose output is open")
                    break
            chains[start] = {"end": end, "length": length, "inversion": inversion, "repeaters": repeaters,
                             "blocks": blocks, "own": own, "flops": flops, "faults": faults}
        return chains


def table_entry(entry):
    length, inversion = entry
    return f"{length} flops, {'inverting' if inversion else 'non-inverting'}"


def describe(item):
    if item[0] == "out":
        return f"port {item[1]}"
    if item[0] == "flop":
        return item[1]
    return f"{item[1]}/{item[3]}"


# Report

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", help="part that builds the module TOP under a name of its own, for the table's title")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", help="chain lengths and inversions to write for the simulation")
    parser.add_argument("--order", help="flop order to write")
    goal = parser.add_mutually_exclusive_group(required=True)
    goal.add_argument("--expected", help="chain table that the netlist must have")
    goal.add_argument("--table", help="chain table to write from the netlist, which must have no fault")
    parser.add_argument("--spares-used", help="list of the top's spare cells that a metal-only fix used")
    parser.add_argument("--cell-models", help="folder of the kit's cell models, read for every flavour")
    parser.add_argument("sources", nargs="+", help="netlists and cell models")
    arguments = parser.parse_args()

    # Read the expected table, the used spares and the netlists
    try:
        expected_table = read_expected(arguments.expected) if arguments.expected else {}
        spares_used = read_spares_used(arguments.spares_used) if arguments.spares_used else {}
        models = cell_model_texts(arguments.cell_models) if arguments.cell_models else []
        modules = read_modules(arguments.sources, models)
    except (Failure, OSError) as failure:
        print(f"scan_chains: FAIL {failure}")
        return 1
    if arguments.top not in modules:
        print(f"scan_chains: no module {arguments.top} in the sources")
        return 1
    top = modules[arguments.top]
    faults = check_spares_used(top, spares_used)
    if arguments.spares_used:
        print(f"scan_chains: {len(spares_used)} used spares listed in {arguments.spares_used}")
    tracer = Tracer(modules, arguments.scan_in, arguments.scan_out, arguments.top, spares_used)
    try:
        chains = tracer.chain_map(arguments.top)
    except Failure as failure:
        print(f"scan_chains: {failure}")
        return 1
    total = tracer.totals[arguments.top]

    # Check each chain's end and the flop count
    lines = []
    order = []
    passes = {}
    for index, start in enumerate(reversed(top.bits(arguments.scan_in))):
        chain = chains[start]
        number = start[len(arguments.scan_in) + 1:-1] if start.endswith("]") else str(index)
        expected = f"{arguments.scan_out}[{number}]"
        for fault in chain["faults"]:
            faults.append(f"chain {number} {fault}")
        if chain["end"] is not None and chain["end"] != expected:
            faults.append(f"chain {number} ends at {chain['end']}, not {expected}")
        lines.append(f"{number} {chain['length']} {int(chain['inversion'])}")
        passed = [f"{chain['blocks'].count(master)} chains of {master}" for master in sorted(set(chain["blocks"]))]
        passes[number] = ", ".join(passed + [f"{chain['own']} flops of {arguments.top}"])
        order.extend(f"{number} {position} {flop}" for position, flop in enumerate(chain["flops"]))
        polarity = "inverting" if chain["inversion"] else "non-inverting"
        print(f"scan_chains: chain {number}: {chain['length']} flops and {chain['repeaters']} buffers "
              f"or inverters, {polarity}, {start} to {chain['end'] or 'nowhere'}")
    chained = sum(chains[start]["length"] for start in top.bits(arguments.scan_in))
    if chained < total:
        faults.append(f"{total - chained} of {total} scan flops are on no chain")

    # Compare the chains with the expected table
    found = {line.split()[0]: (int(line.split()[1]), line.split()[2] == "1") for line in lines}
    differences = []
    for number in sorted(set(found) | set(expected_table), key=int) if arguments.expected else []:
        if number not in expected_table:
            differences.append(f"chain {number} is not in the expected table {arguments.expected}")
        elif number not in found:
            differences.append(f"chain {number} of the expected table {arguments.expected} is missing")
        elif found[number] != expected_table[number]:
            differences.append(f"chain {number} holds {table_entry(found[number])}, "
                               f"the expected table {arguments.expected} gives {table_entry(expected_table[number])}")
    if arguments.expected and not differences:
        print(f"scan_chains: every chain as the expected table {arguments.expected} gives")
    faults.extend(differences)

    # Write the table of a netlist without faults
    # Its comment after each chain names what the chain passes, which the comparison passes over.
    if arguments.table and not faults:
        title = f"{arguments.part} (module {arguments.top})" if arguments.part and arguments.part != arguments.top else arguments.top
        header = [f"# Scan chains of {title}",
                  f"# Generated by make scan-table from {', '.join(arguments.sources)}; regenerate it, do not edit it",
                  "",
                  "# chain, flops, polarity at scan_out"]
        rows = [f"{number} {length} {'inverting' if inversion else 'non-inverting'}  # {passes[number]}"
                for number, (length, inversion) in sorted(found.items(), key=lambda item: int(item[0]))]
        Path(arguments.table).write_text("\n".join(header + rows) + "\n")
        print(f"scan_chains: table of {len(rows)} chains written to {arguments.table}")
    elif arguments.table:
        print(f"scan_chains: no table written to {arguments.table}, since the chains have faults")

    if arguments.chains:
        Path(arguments.chains).write_text("\n".join(lines) + "\n")
    if arguments.order:
        Path(arguments.order).write_text("\n".join(order) + "\n")
    print(f"scan_chains: {len(lines)} chains, {chained} of {total} scan flops chained")
    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
