#!/usr/bin/env python3
"""Fit a metal-only change onto the free spares of the cluster nearest to it."""

import argparse
import csv
import re
import subprocess
import sys
import time


def report(message):
    print(f"spare_fit: {message}", flush=True)


def fail(message):
    print(f"spare_fit: FAIL {message}", flush=True)
    sys.exit(1)


# Spare cells by the function that they give, with their pins in order
KIND_OF_CELL = {"INVx1": "INV", "INVx4": "INV", "BUFx2": "BUF", "BUFx4": "BUF", "NAND2x1": "NAND2",
                "NOR2x1": "NOR2", "AOI21x1": "AOI21", "OAI21x1": "OAI21", "AOI22x1": "AOI22",
                "OAI22x1": "OAI22", "XOR2x2": "XOR2", "AO22x1": "AO22", "SDFHx1": "FLOP"}
PINS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "XOR2": ["A", "B"],
        "AOI21": ["A1", "A2", "B"], "OAI21": ["A1", "A2", "B"],
        "AOI22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"], "AO22": ["A1", "A2", "B1", "B2"]}

# Ways to make each mapped function from a spare kind
# Each way gives the kind and, for each of its input pins, the mapped pin that it takes or the
# cluster's low tie. The kit has no OR gate, so an inverter may be a NAND2 or NOR2 with both
# inputs on one net, and an OR or AND the AO22 with its inputs paired. The high ties stay
# unused: the layout leaves their outputs open, and a new net on one would add it to the netlist.
WAYS = {
    "INV": [("INV", {"A": "A"}), ("NOR2", {"A": "A", "B": "tie_lo"}), ("NAND2", {"A": "A", "B": "A"}),
            ("AOI21", {"A1": "A", "A2": "A", "B": "tie_lo"}), ("OAI21", {"A1": "A", "A2": "tie_lo", "B": "A"}),
            ("AOI22", {"A1": "A", "A2": "A", "B1": "tie_lo", "B2": "tie_lo"}),
            ("OAI22", {"A1": "A", "A2": "tie_lo", "B1": "A", "B2": "tie_lo"})],
    "BUF": [("BUF", {"A": "A"}), ("XOR2", {"A": "A", "B": "tie_lo"}),
            ("AO22", {"A1": "A", "A2": "A", "B1": "tie_lo", "B2": "tie_lo"})],
    "NAND2": [("NAND2", {"A": "A", "B": "B"}), ("AOI21", {"A1": "A", "A2": "B", "B": "tie_lo"}),
              ("OAI21", {"A1": "A", "A2": "tie_lo", "B": "B"}),
              ("AOI22", {"A1": "A", "A2": "B", "B1": "tie_lo", "B2": "tie_lo"}),
              ("OAI22", {"A1": "A", "A2": "tie_lo", "B1": "B", "B2": "tie_lo"})],
    "NOR2": [("NOR2", {"A": "A", "B": "B"}), ("AOI21", {"A1": "A", "A2": "A", "B": "B"}),
             ("AOI22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}),
             ("OAI22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"})],
    "AOI21": [("AOI21", {"A1": "A1", "A2": "A2", "B": "B"}),
              ("AOI22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "OAI21": [("OAI21", {"A1": "A1", "A2": "A2", "B": "B"}),
              ("OAI22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "AOI22": [("AOI22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "OAI22": [("OAI22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "XOR2": [("XOR2", {"A": "A", "B": "B"})],
    "AO22": [("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "AO21": [("AO22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "AND2": [("AO22", {"A1": "A", "A2": "B", "B1": "tie_lo", "B2": "tie_lo"})],
    "OR2": [("AO22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
}


def mapped_kind(master):
    cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x\d+$", "", re.sub(r"x\d+f?$", "", cell))


# Inputs
def read_plan(path):
    """The plan's Tcl lists as Python lists of words."""
    lists = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"lappend (\w+) \[list (.*)\]\s*$", line)
            if match:
                words = re.findall(r"\{([^}]*)\}|(\S+)", match.group(2))
                lists.setdefault(match.group(1), []).append([a or b for a, b in words])
    return lists


def read_mapped(path):
    """Cells of the mapped netlist: name, mapped kind and pin to net; and its assigns."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_R)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^)]+)\)", body))
        cells.append({"name": name, "kind": mapped_kind(master), "pins": {pin: net.strip() for pin, net in pins.items()}})
    aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return cells, aliases


def read_tables(path):
    """The case tables of the logic: output label to (input labels, rows, value of each listed row)."""
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for names, body, register in re.findall(r"case \(\{([^}]*)\}\)(.*?)endcase\s*end\s*assign (\w+) = \w+;",
                                            text, re.S):
        names = [name.strip() for name in names.split(",")]
        rows = {}
        for bits, value in re.findall(r"\d+'b([01]+): \w+ = 1'b([01])", body):
            rows[int(bits, 2)] = value == "1"
        tables[register] = (names, rows)
    return tables


def read_def(path, nets):
    """Places of every component, pins and the pins of the named nets."""
    places = {}
    masters = {}
    pins = {}
    net_pins = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                    masters[match.group(1)] = match.group(2)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    current = match.group(1)
                match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    pins[current] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                if current in nets:
                    net_pins.setdefault(current, []).extend(re.findall(r"\( (\S+) (\S+) \)", line))
    return places, pins, net_pins, masters


def load_budget(net, net_pins, masters):
    """New loads that a layout net may take: two behind a port or a cell of drive 2 or more, else one.

    The spares stand some 60 um from the block, so each new load adds a long branch, which a
    register's QN or a small gate that already drives several loads cannot take twice in time."""
    for instance, pin in net_pins.get(net, []):
        if instance == "PIN":
            return 2
        if pin in ("Y", "QN", "Q"):
            match = re.search(r"x(\d+)", masters.get(unescape(instance), masters.get(instance, "")))
            return 2 if match and int(match.group(1)) >= 2 else 1
    return 1


def unescape(name):
    return name.replace("\\", "")


# Matching of cells to instances
def assign(cells, instances):
    """Give each cell an instance and a way, the strong instances to the cells that ask for them.

    cells: dicts with kind and optional "strong"; instances: dicts with kind and strength.
    Returns a list of (instance index, way) per cell, or None where some cell finds no place."""
    options = []
    for cell in cells:
        choices = []
        for way_kind, pin_map in WAYS.get(cell["kind"], []):
            for index, instance in enumerate(instances):
                if instance["kind"] == way_kind:
                    choices.append((index, (way_kind, pin_map)))
        if cell.get("strong"):
            # The chain's inverter is a true inverter, which the scan checks trace, and the strongest
            choices = [choice for choice in choices if choice[1][0] == "INV"]
            choices.sort(key=lambda choice: -instances[choice[0]]["strength"])
        options.append(choices)
    owner = {}

    def place(cell_index, seen):
        for index, way in options[cell_index]:
            if index in seen:
                continue
            seen.add(index)
            if index not in owner or place(owner[index][0], seen):
                owner[index] = (cell_index, way)
                return True
        return False

    order = sorted(range(len(cells)), key=lambda index: (not cells[index].get("strong"), len(options[index])))
    for cell_index in order:
        if not place(cell_index, set()):
            return None
    result = [None] * len(cells)
    for index, (cell_index, way) in owner.items():
        result[cell_index] = (index, way)
    return result


# Exact synthesis of one table on a stock of kinds
def function_text(kind, pins):
    a = pins
    return {
        "INV": f"(not {a[0]})", "BUF": a[0],
        "NAND2": f"(not (and {a[0]} {a[1]}))", "NOR2": f"(not (or {a[0]} {a[1]}))",
        "XOR2": f"(xor {a[0]} {a[1]})",
        "AOI21": f"(not (or (and {a[0]} {a[1]}) {a[2]}))", "OAI21": f"(not (and (or {a[0]} {a[1]}) {a[2]}))",
        "AOI22": f"(not (or (and {a[0]} {a[1]}) (and {a[2]} {a[3]})))",
        "OAI22": f"(not (and (or {a[0]} {a[1]}) (or {a[2]} {a[3]})))",
        "AO22": f"(or (and {a[0]} {a[1]}) (and {a[2]} {a[3]}))"}[kind]


def evaluate(kind, values):
    a = values
    return {"INV": lambda: not a[0], "BUF": lambda: a[0], "NAND2": lambda: not (a[0] and a[1]),
            "NOR2": lambda: not (a[0] or a[1]), "XOR2": lambda: a[0] != a[1],
            "AOI21": lambda: not ((a[0] and a[1]) or a[2]), "OAI21": lambda: not ((a[0] or a[1]) and a[2]),
            "AOI22": lambda: not ((a[0] and a[1]) or (a[2] and a[3])),
            "OAI22": lambda: not ((a[0] or a[1]) and (a[2] or a[3])),
            "AO22": lambda: (a[0] and a[1]) or (a[2] and a[3])}[kind]()


def exact(sources, rows, stock, gates, work, seconds, threads, first_seed, budgets):
    """A network of at most stock[kind] gates of each kind that gives rows, or None.

    sources: list of (label, value by row). The low tie is a source too, so a gate may hold an
    input low; a pin may also share another pin's source."""
    sources = sources + [("tie_lo", {row: False for row in rows})]
    kinds = [kind for kind in stock if stock[kind] > 0]
    lines = []
    for gate in range(gates):
        count = len(sources) + gate
        lines += [f"(declare-const t{gate}_{kind} Bool)" for kind in kinds]
        lines.append(f"(assert ((_ pbeq 1 {' '.join('1' for _ in kinds)}) {' '.join(f't{gate}_{kind}' for kind in kinds)}))")
        for pin in range(4):
            lines += [f"(declare-const s{gate}_{pin}_{source} Bool)" for source in range(count)]
            lines.append(f"(assert ((_ pbeq 1 {' '.join('1' for _ in range(count))}) "
                         f"{' '.join(f's{gate}_{pin}_{source}' for source in range(count))}))")
        lines += [f"(declare-const v{gate}_{row} Bool)" for row in rows]
    for gate in range(gates):
        for row in rows:
            pins = []
            for pin in range(4):
                terms = [f"s{gate}_{pin}_{index}" for index, (label, values) in enumerate(sources) if values[row]]
                terms += [f"(and s{gate}_{pin}_{len(sources) + other} v{other}_{row})" for other in range(gate)]
                pins.append("(or false " + " ".join(terms) + ")")
            for kind in kinds:
                lines.append(f"(assert (=> t{gate}_{kind} (= v{gate}_{row} {function_text(kind, pins)})))")
    for kind in kinds:
        lines.append(f"(assert ((_ at-most {stock[kind]}) {' '.join(f't{gate}_{kind}' for gate in range(gates))}))")

    # Hold each layout net to its budget of new loads
    for index, (label, values) in enumerate(sources):
        if label not in budgets:
            continue
        uses = [f"(or {' '.join(f's{gate}_{pin}_{index}' for pin in range(4))})" for gate in range(gates)]
        lines.append(f"(assert ((_ at-most {max(0, budgets[label])}) {' '.join(uses)}))")

    for row, value in rows.items():
        lines.append(f"(assert (= v{gates - 1}_{row} {'true' if value else 'false'}))")
    lines += ["(check-sat)", "(get-model)"]
    query = f"{work}_{gates}.smt2"
    with open(query, "w") as handle:
        handle.write("\n".join(lines))

    # Run the solver from several seeds at once and take the answer of the first seed in turn
    # Its time on one query varies by a factor of ten from seed to seed. A later seed's answer is
    # taken only once every earlier seed has ended without one, so that a build repeats exactly.
    start = time.time()
    # Each run writes to a file of its own, since a model fills a pipe and would stop the run.
    runs = []
    for seed in range(first_seed, first_seed + threads):
        answer_file = f"{query}.{seed}"
        with open(answer_file, "w") as handle:
            runs.append((subprocess.Popen(["z3", f"-T:{seconds}", f"sat.random_seed={seed}", f"smt.random_seed={seed}",
                                           query], stdout=handle, stderr=subprocess.STDOUT), answer_file))
    output = ""
    answer = "unknown"
    while runs and answer not in ("sat", "unsat"):
        run, answer_file = runs[0]
        run.wait()
        runs.pop(0)
        with open(answer_file) as handle:
            text = handle.read()
        first = text.split("\n", 1)[0].strip()
        if first in ("sat", "unsat"):
            answer, output = first, text
    for run, answer_file in runs:
        run.kill()
        run.wait()
    report(f"exact synthesis with {gates} gates: {answer} after {time.time() - start:.0f} s")
    if answer != "sat":
        return None
    model = dict(re.findall(r"\(define-fun (\S+) \(\) Bool\s+(true|false)\)", output))
    network = []
    for gate in range(gates):
        kind = next(kind for kind in kinds if model.get(f"t{gate}_{kind}") == "true")
        inputs = []
        for pin in range(len(PINS[kind])):
            index = next(source for source in range(len(sources) + gate) if model.get(f"s{gate}_{pin}_{source}") == "true")
            inputs.append(sources[index][0] if index < len(sources) else f"x_{index - len(sources)}")
        network.append((kind, inputs))

    # Check the network on every row before it is taken
    values = dict(sources)
    for gate, (kind, inputs) in enumerate(network):
        values[f"x_{gate}"] = {row: evaluate(kind, [values[label][row] for label in inputs]) for row in rows}
    if any(values[f"x_{gates - 1}"][row] != value for row, value in rows.items()):
        fail("the exact synthesis gave a network that differs from its table")

    # Put the low tie in place of a gate whose output is always low, and drop gates that feed nothing
    constant = {}
    for gate in range(gates - 1):
        seen = set(values[f"x_{gate}"].values())
        if len(seen) == 1:
            if not seen.pop():
                constant[f"x_{gate}"] = "tie_lo"
    network = [(kind, [constant.get(label, label) for label in gate_inputs]) for kind, gate_inputs in network]
    alive = {f"x_{gates - 1}"}
    for gate in range(gates - 1, -1, -1):
        if f"x_{gate}" in alive:
            alive |= set(network[gate][1])
    kept = [gate for gate in range(gates) if f"x_{gate}" in alive]
    rename = {f"x_{old}": f"x_{new}" for new, old in enumerate(kept)}
    network = [(network[gate][0], [rename.get(label, label) for label in network[gate][1]]) for gate in kept]
    if len(network) < gates:
        report(f"{gates - len(network)} gates of constant or unread output dropped")
    return network


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the frozen layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the frozen layout")
    parser.add_argument("--reach", type=float, default=80.0, help="um from the change to the cluster's cells")
    parser.add_argument("--most-gates", type=int, default=9, help="largest network that exact synthesis tries")
    parser.add_argument("--seconds", type=int, default=600, help="time of each exact synthesis")
    parser.add_argument("--threads", type=int, default=12, help="solver runs side by side")
    parser.add_argument("--first-seed", type=int, default=22,
                        help="seed of the first solver run; on release 2.2's change it answered in under three minutes")
    parser.add_argument("--cells", required=True, help="Tcl list of the cells on their spares")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    inputs = {entry[0]: entry[1:] for entry in plan.get("eco_inputs", [])}
    outputs = {entry[0]: entry[1:] for entry in plan.get("eco_outputs", [])}
    registers = plan.get("eco_registers", [])
    complements = {entry[0]: entry[1] for entry in plan.get("eco_complements", [])}
    cells, aliases = read_mapped(args.mapped)
    tables = read_tables(args.logic)
    report(f"{len(cells)} mapped cells, {len(inputs)} inputs, {len(outputs)} outputs, {len(registers)} new registers")

    # Find the change's place from the layout pins on its nets
    layout_nets = {name for kind, name in inputs.values() if kind == "net"} | set(complements.values())
    places, port_places, net_pins, masters = read_def(args.def_path, layout_nets)
    points = []
    for net in layout_nets:
        for instance, pin in net_pins.get(net, []):
            if instance in places:
                points.append(places[instance])
            elif instance == "PIN" and pin in port_places:
                points.append(port_places[pin])
    for kind, first, second in outputs.values():
        if kind == "endpoint" and first in places:
            points.append(places[first])
    if not points:
        fail("no pin of the change's nets is placed in the DEF")
    anchor = (sum(x for x, y in points) / len(points) / 1000, sum(y for x, y in points) / len(points) / 1000)
    report(f"the change's pins lie around ({anchor[0]:.2f}, {anchor[1]:.2f}) um")

    # Ports that nothing read until now need a buffer of their own
    port_buffers = []
    for label, (kind, name) in inputs.items():
        if kind == "net" and [pin for pin in net_pins.get(name, []) if pin[0] != "PIN"] == [] \
                and any(pin[0] == "PIN" for pin in net_pins.get(name, [])):
            port_buffers.append(label)

    # Take the nearest cluster of free spares within reach
    clusters = {}
    with open(args.spares) as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#"))]
    header = rows[0]
    for row in rows[1:]:
        entry = dict(zip(header, row))
        if entry["state"] != "free":
            continue
        match = re.match(r"spare_(.+?_\d+_\d+)_", entry["instance"])
        cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", entry["cell"])
        if not match or cell not in KIND_OF_CELL:
            continue
        x, y = float(entry["x_um"]), float(entry["y_um"])
        clusters.setdefault(match.group(1), []).append({
            "name": entry["instance"], "cell": entry["cell"], "kind": KIND_OF_CELL[cell], "x": x, "y": y,
            "strength": int(re.search(r"x(\d+)", cell).group(1))})
    distance = {name: min(abs(cell["x"] - anchor[0]) + abs(cell["y"] - anchor[1]) for cell in members)
                for name, members in clusters.items()}
    reachable = sorted((name for name in clusters if distance[name] <= args.reach), key=distance.get)
    for name in sorted(clusters, key=distance.get)[:3]:
        report(f"cluster {name}: {len(clusters[name])} free spares, {distance[name]:.1f} um from the change")
    if not reachable:
        fail(f"no free spare lies within {args.reach} um of the change")
    cluster = reachable[0]
    stock = clusters[cluster]
    flops = [cell for cell in stock if cell["kind"] == "FLOP"]
    gates = [cell for cell in stock if cell["kind"] != "FLOP"]
    if len(flops) < len(registers):
        fail(f"cluster {cluster} holds {len(flops)} free flops for {len(registers)} new registers; "
             "the nearby spares cannot hold this change")

    # The chain output drives a chain flop far away, so it asks for the strongest inverter
    chain_labels = {label for label, (kind, first, second) in outputs.items() if kind == "chain"}
    needed = [{"kind": cell["kind"], "strong": cell["pins"].get("Y") in chain_labels, "cell": cell} for cell in cells]
    needed += [{"kind": "BUF", "port": label} for label in port_buffers]
    placed = assign(needed, gates)
    if placed is None:
        # Keep the mapping outside the largest table and build that table again on what is left
        largest = max((label for label in tables), key=lambda label: len(tables[label][0]))
        names, rows = tables[largest]
        report(f"the mapped cells do not fit cluster {cluster}; {largest} is built again on the cells left")
        # The cone holds the cells that serve the table alone
        cone = set()
        frontier = [aliases.get(largest, largest)]
        drivers = {cell["pins"].get("Y"): cell for cell in cells}
        while frontier:
            net = frontier.pop()
            if net in drivers and drivers[net]["name"] not in cone and (net == aliases.get(largest, largest)
                                                                       or net not in outputs):
                cone.add(drivers[net]["name"])
                frontier += [value for pin, value in drivers[net]["pins"].items() if pin != "Y"]
        shared = True
        while shared:
            shared = False
            for cell in cells:
                if cell["name"] in cone:
                    continue
                for pin, net in cell["pins"].items():
                    if pin != "Y" and net in drivers and drivers[net]["name"] in cone:
                        cone.discard(drivers[net]["name"])
                        shared = True
        kept = [entry for entry in needed if "cell" not in entry or entry["cell"]["name"] not in cone]
        kept_place = assign(kept, gates)
        if kept_place is None:
            fail(f"cluster {cluster} cannot hold the change even without {largest}; the nearby spares cannot hold this change")
        left = [index for index in range(len(gates)) if index not in {place[0] for place in kept_place}]
        left_stock = {}
        for index in left:
            left_stock[gates[index]["kind"]] = left_stock.get(gates[index]["kind"], 0) + 1
        left_stock.pop("BUF", None)
        report(f"cells left for {largest}: {', '.join(f'{count} {kind}' for kind, count in sorted(left_stock.items()))}")

        # Columns of the table's inputs, with the layout's inverted copies and the chain outputs
        width = len(names)
        sources = []
        for position, name in enumerate(names):
            column = {row: bool((row >> (width - 1 - position)) & 1) for row in rows}
            sources.append((name, column))
            inverse = complements.get(name)
            if inverse is not None:
                sources.append((f"complement:{name}", {row: not value for row, value in column.items()}))
        for label in chain_labels:
            register = outputs[label][1]
            q_label = next(entry[4] for entry in registers if entry[0] == register)
            if q_label in names:
                column = sources[[source[0] for source in sources].index(q_label)][1]
                sources.append((label, {row: not value for row, value in column.items()}))
        # Budgets of new loads on the layout nets, less what the kept cells take
        budgets = {}
        for label, _ in sources:
            name = label.replace("complement:", "")
            if label.startswith("complement:"):
                net = complements.get(name)
            elif inputs.get(name, [None])[0] == "net":
                net = inputs[name][1]
            else:
                continue
            pin_label = name + "_n" if label.startswith("complement:") else name
            kept_uses = sum(1 for entry in kept if "cell" in entry
                            and pin_label in [value for pin, value in entry["cell"]["pins"].items() if pin != "Y"])
            budgets[label] = load_budget(net, net_pins, masters) - kept_uses
        report("load budgets of the layout nets: " + ", ".join(f"{label} {value}" for label, value in budgets.items()))
        network = None
        # Try the most gates that the cluster has left, where the solver is freest; gates that the
        # network leaves unread are dropped afterwards
        most = min(args.most_gates, sum(left_stock.values()))
        for count in range(most, 0, -1):
            network = exact(sources, rows, left_stock, count, args.cells.replace(".tcl", ""), args.seconds, args.threads,
                            args.first_seed, budgets)
            if network is not None:
                break
        if network is None:
            fail(f"{largest} cannot be built on the {sum(left_stock.values())} cells left in cluster {cluster}; "
                 "the nearby spares cannot hold this change")

        # Replace the cone by the new network
        new_cells = []
        for gate, (kind, gate_inputs) in enumerate(network):
            output = largest if gate == len(network) - 1 else f"x_{gate}"
            pins = {pin: (label.replace("complement:", "") + "_n" if label.startswith("complement:") else label)
                    for pin, label in zip(PINS[kind], gate_inputs)}
            pins["Y"] = output
            new_cells.append({"name": f"exact_{gate}", "kind": kind, "pins": pins})
        cells = [cell for cell in cells if cell["name"] not in cone] + new_cells
        aliases.pop(largest, None)
        needed = [entry for entry in kept] + [{"kind": cell["kind"], "cell": cell} for cell in new_cells]
        placed = assign(needed, gates)
        if placed is None:
            fail(f"the rebuilt change does not fit cluster {cluster}; the nearby spares cannot hold this change")

    # Write each cell with its spare and the spare's pins
    used = {place[0] for place in placed}
    lines = [f"# Cells of the metal-only change on the spares of cluster {cluster}, written by scripts/spare_fit.py", "",
             "set eco_aliases {}"]
    for target, source in sorted(aliases.items()):
        lines.append(f"lappend eco_aliases [list {{{target}}} {{{source}}}]")
    lines.append("set eco_complement_nets {}")
    for label, net in sorted(complements.items()):
        lines.append(f"lappend eco_complement_nets [list {label}_n {{{net}}}]")
    lines.append("set eco_cells {}")
    for entry, (index, (way_kind, pin_map)) in zip(needed, placed):
        instance = gates[index]
        if "port" in entry:
            connections = [f"{pin} {role}" for pin, role in pin_map.items()]
            lines.append(f"lappend eco_cells [list {instance['name']} {{port buffer}} "
                         f"[list {' '.join(connections)}] {entry['port']}]")
            continue
        cell = entry["cell"]
        connections = [f"{pin} {{{role if role.startswith('tie_') else cell['pins'][role]}}}" for pin, role in pin_map.items()]
        connections.append(f"Y {{{cell['pins']['Y']}}}")
        lines.append(f"lappend eco_cells [list {instance['name']} {cell['kind']} [list {' '.join(connections)}] {{}}]")
    lines.append("set eco_flops {}")
    for entry, flop in zip(registers, sorted(flops, key=lambda cell: abs(cell["x"] - anchor[0]) + abs(cell["y"] - anchor[1]))):
        lines.append(f"lappend eco_flops [list {{{entry[0]}}} {flop['name']}]")
    lines.append("")
    with open(args.cells, "w") as handle:
        handle.write("\n".join(lines))
    report(f"{len(placed)} gates and {len(registers)} flops on cluster {cluster}, "
           f"{len(gates) - len(used)} of its gates left free; written to {args.cells}")


if __name__ == "__main__":
    main()
