#!/usr/bin/env python3
"""Functional ECO: find the logic that differs between two netlists of one top."""

import argparse
import gzip
import random
import re
import sys

# Yosys marks a register's cell type at the end of its name ($_SDFFE_PP1P_ for a set, enabled
# register), so a changed reset value renames the register. Names are compared without it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def report(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    print(f"eco_cones: FAIL {message}", flush=True)
    sys.exit(1)


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


# Liberty
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        direction = None
        function = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", line)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None and pin is None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                    function = None
                elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell.sequential = True
            elif pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match and depth == pin_depth + 1:
                    direction = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and depth == pin_depth + 1:
                    function = match.group(1)
                if re.match(r"clock\s*:\s*true", line) and depth == pin_depth + 1:
                    cell.clocks.add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell.name, cell)
                cell = None
    return cells


# Liberty functions as Python expressions over bit vectors
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'&*|+^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(~{parse_unary()} & mask)"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = "mask" if token == "1" else "0"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            value = f"(~{value} & mask)"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text}")
    return eval(f"lambda v, mask: {expression}")


# Netlist
class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.read(path, top)

    def find(self, net):
        while net in self.aliases and self.aliases[net] != net:
            net = self.aliases[net]
        return net

    def read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"{path} has no module {top}")
        body = match.group(1)
        self.ranges = {}
        statements = self.split(body)
        if statements and statements[0].startswith("("):
            statements = statements[1:]
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$",
                                 statement, re.S)
                names = [name.strip() for name in match.group(5).split(",") if name.strip()]
                for name in names:
                    bits = self.declare(name, match.group(3), match.group(4))
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
                    elif keyword == "inout":
                        fail(f"{path}: inout {name} is not handled")
            elif keyword == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                left = self.bits(match.group(1))
                right = self.bits(match.group(2))
                if len(left) != len(right):
                    fail(f"{path}: assign widths differ in '{statement}'")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif keyword.startswith("("):
                fail(f"{path}: unparsed statement '{statement[:60]}'")
            else:
                match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                                 statement, re.S)
                if not match:
                    fail(f"{path}: unparsed statement '{statement[:60]}'")
                master, name, connections = match.group(1), match.group(2), match.group(3)
                pins = {}
                for pin, expression in self.connections(connections):
                    pins[pin] = self.bits(expression)
                self.instances[self.plain(name)] = (master, pins)

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    @staticmethod
    def split(body):
        statements = []
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
            elif character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        return statements

    def declare(self, name, high, low):
        name = self.plain(name)
        if high is None:
            self.ranges[name] = None
            return [name]
        high, low = int(high), int(low)
        self.ranges[name] = (high, low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    @staticmethod
    def connections(text):
        result = []
        position = 0
        while True:
            match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, position)
            if not match:
                if text[position:].strip(" \n\t,"):
                    fail(f"unparsed connection '{text[position:position + 60]}'")
                return result
            depth = 1
            index = match.end()
            while depth:
                if text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                index += 1
            result.append((match.group(1), text[match.end():index - 1].strip()))
            position = index

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            bits = []
            for part in self.split_concatenation(inner):
                bits.extend(self.bits(part))
            return bits
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"const{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(-?\d+)\s*\]$", expression)
        if match:
            return [f"{self.plain(match.group(1))}[{match.group(2)}]"]
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$", expression)
        if match:
            name = self.plain(match.group(1))
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        name = self.plain(expression)
        if name in self.ranges and self.ranges[name] is not None:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_concatenation(text):
        parts = []
        depth = 0
        current = []
        for character in text:
            if character == "," and depth == 0:
                parts.append("".join(current))
                current = []
                continue
            depth += character in "{"
            depth -= character in "}"
            current.append(character)
        parts.append("".join(current))
        return [part for part in parts if part.strip()]


# Logic of one netlist: drivers, leaves and endpoints
class Logic:
    def __init__(self, netlist, cells, macro_pins):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.leaf = {}
        self.endpoints = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            if master in cells and not cells[master].sequential:
                cell = cells[master]
                for pin, bits in pins.items():
                    if pin in cell.outputs:
                        self.drive(netlist.find(bits[0]), (name, pin))
                continue
            directions = self.directions(master, pins, macro_pins)
            kind = "register" if master in cells else "macro"
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = netlist.find(bit)
                    key = (base_name(name), pin, index if len(bits) > 1 else None)
                    if directions[pin] == "output":
                        self.drive(net, ("leaf", key))
                        self.leaf[net] = key
                    elif pin not in self.clock_pins(master, macro_pins):
                        self.endpoints[(kind,) + key] = net
        for bit in netlist.inputs:
            net = netlist.find(bit)
            self.drive(net, ("leaf", ("port", bit, None)))
            self.leaf[net] = ("port", bit, None)
        for bit in netlist.outputs:
            self.endpoints[("port", bit, None, None)] = netlist.find(bit)

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            fail(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = source

    def directions(self, master, pins, macro_pins):
        if master in self.cells:
            cell = self.cells[master]
            return {pin: ("output" if pin in cell.outputs else "input") for pin in pins}
        if master not in macro_pins:
            fail(f"{self.netlist.path}: no view gives the pins of {master}")
        result = {}
        for pin in pins:
            if pin not in macro_pins[master]:
                fail(f"{self.netlist.path}: {master} has no pin {pin} in its view")
            result[pin] = macro_pins[master][pin]
        return result

    def clock_pins(self, master, macro_pins):
        if master in self.cells:
            return self.cells[master].clocks
        return set()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            text = cell.outputs[pin]
            if text is None:
                fail(f"{master} pin {pin} has no function")
            self.functions[key] = compile_function(text, cell.inputs)
        return self.functions[key]

    def cone(self, net):
        """Combinational cells behind a net, in evaluation order, and the leaves they read."""
        order = []
        leaves = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current.startswith("const"):
                leaves.add(current)
                continue
            source = self.driver.get(current)
            if source is None:
                fail(f"{self.netlist.path}: net {current} has no driver")
            if source[0] == "leaf":
                leaves.add(current)
                continue
            instance = source[0]
            if done:
                order.append(instance)
                continue
            if instance in seen:
                continue
            seen.add(instance)
            stack.append((current, True))
            master, pins = self.netlist.instances[instance]
            for pin in self.cells[master].inputs:
                stack.append((self.netlist.find(pins[pin][0]), False))
        return order, leaves


# Evaluate every endpoint on the same random leaf values in both netlists
def leaf_value(key, patterns, seed):
    generator = random.Random(f"{seed}:{key}")
    return generator.getrandbits(patterns)


def simulate(logic, patterns, seed):
    mask = (1 << patterns) - 1
    values = {"const0": 0, "const1": mask}
    for net, key in logic.leaf.items():
        values[net] = leaf_value(key, patterns, seed)

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = logic.driver.get(current)
            if source is None:
                fail(f"{logic.netlist.path}: net {current} has no driver")
            instance, pin = source
            master, pins = logic.netlist.instances[instance]
            inputs = [logic.netlist.find(pins[name][0]) for name in logic.cells[master].inputs]
            missing = [name for name in inputs if name not in values]
            if missing:
                if len(stack) > 100000:
                    fail(f"{logic.netlist.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            values[current] = logic.function(master, pin)([values[name] for name in inputs], mask)
            stack.pop()
        return values[net]

    return {endpoint: value(net) for endpoint, net in logic.endpoints.items()}


def exhaustive_equal(old, new, old_net, new_net, leaves):
    """Compare two cones on every assignment of their leaves."""
    leaves = sorted(leaves)
    count = len(leaves)
    patterns = 1 << count
    mask = (1 << patterns) - 1
    columns = {}
    for index, key in enumerate(leaves):
        half = 1 << index
        block = ((1 << half) - 1) << half
        repeat = mask // ((1 << (2 * half)) - 1)
        columns[key] = block * repeat

    def evaluate(logic, net):
        values = {"const0": 0, "const1": mask}
        for leaf_net, key in logic.leaf.items():
            if key in columns:
                values[leaf_net] = columns[key]
        order, _ = logic.cone(net)
        for instance in order:
            master, pins = logic.netlist.instances[instance]
            inputs = [values[logic.netlist.find(pins[name][0])] for name in logic.cells[master].inputs]
            for pin in logic.cells[master].outputs:
                if pin in pins:
                    values[logic.netlist.find(pins[pin][0])] = logic.function(master, pin)(inputs, mask)
        return values[net]

    return evaluate(old, old_net) == evaluate(new, new_net)


def leaf_keys(logic, leaves):
    return {logic.leaf[net] if net in logic.leaf else net for net in leaves}


# Write the plan as Tcl for the layout's ECO stage
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cell views")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="views of macros and hardened blocks")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive-leaves", type=int, default=20)
    parser.add_argument("--plan", required=True, help="Tcl file that the layout's ECO stage sources")
    args = parser.parse_args()

    report(f"reading {len(args.liberty)} cell views and {len(args.macro_liberty)} macro views")
    cells = read_liberty(args.liberty)
    macros = read_liberty(args.macro_liberty)
    macro_pins = {}
    for name, cell in macros.items():
        pins = {pin: "input" for pin in cell.inputs}
        pins.update({pin: "output" for pin in cell.outputs})
        macro_pins[name] = pins
    report(f"{len(cells)} cells and {len(macros)} macros in the views")

    # Bus pins of macros come as single bits in the views
    for name, pins in list(macro_pins.items()):
        for pin in list(pins):
            match = re.match(r"(.+)\[(\d+)\]$", pin)
            if match:
                pins.setdefault(match.group(1), pins[pin])

    report(f"reading {args.old} and {args.new}")
    old = Logic(Netlist(args.old, args.top), cells, macro_pins)
    new = Logic(Netlist(args.new, args.top), cells, macro_pins)
    report(f"old: {len(old.netlist.instances)} instances, {len(old.endpoints)} endpoints; "
           f"new: {len(new.netlist.instances)} instances, {len(new.endpoints)} endpoints")

    only_old = sorted(set(old.endpoints) - set(new.endpoints))
    only_new = sorted(set(new.endpoints) - set(old.endpoints))
    if only_old or only_new:
        for endpoint in only_old[:20]:
            report(f"only in the frozen netlist: {endpoint}")
        for endpoint in only_new[:20]:
            report(f"only in the new netlist: {endpoint}")
        fail(f"{len(only_old)} endpoints only in the frozen netlist and {len(only_new)} only in the new one; "
             "this stage changes logic, not registers, ports or macros")

    old_leaves = set(old.leaf.values())
    new_leaves = set(new.leaf.values())
    if old_leaves != new_leaves:
        fail(f"the netlists' register, macro and port outputs differ "
             f"({len(old_leaves - new_leaves)} only in the frozen one, {len(new_leaves - old_leaves)} only in the new one)")

    report(f"simulating {args.patterns} random patterns")
    old_values = simulate(old, args.patterns, args.seed)
    new_values = simulate(new, args.patterns, args.seed)

    changed = []
    unproved = []
    proved = 0
    for endpoint in sorted(old.endpoints):
        if old_values[endpoint] != new_values[endpoint]:
            changed.append(endpoint)
            continue
        old_order, old_leaf_nets = old.cone(old.endpoints[endpoint])
        new_order, new_leaf_nets = new.cone(new.endpoints[endpoint])
        old_keys = leaf_keys(old, old_leaf_nets)
        new_keys = leaf_keys(new, new_leaf_nets)
        same_shape = len(old_order) == len(new_order) and old_keys == new_keys and all(
            old.netlist.instances[a][0] == new.netlist.instances[b][0] for a, b in zip(old_order, new_order))
        if same_shape:
            continue
        keys = old_keys | new_keys
        if len(keys) <= args.exhaustive_leaves:
            if exhaustive_equal(old, new, old.endpoints[endpoint], new.endpoints[endpoint], keys):
                proved += 1
            else:
                changed.append(endpoint)
        else:
            unproved.append(endpoint)
    report(f"{len(changed)} endpoints differ; {proved} restructured cones proved equal on every input; "
           f"{len(unproved)} equal on {args.patterns} random patterns only")
    for endpoint in unproved[:20]:
        report(f"equal on random patterns only, left to the equivalence check: {endpoint}")
    if not changed:
        fail("no endpoint differs, so there is nothing to change")

    # Write each changed endpoint's new cone
    lines = ["# Cones of the changed logic, written by scripts/eco_cones.py", ""]
    lines.append(f"set eco_old_netlist {tcl_word(args.old)}")
    lines.append(f"set eco_new_netlist {tcl_word(args.new)}")
    lines.append("set eco_endpoints {}")
    lines.append("set eco_cells {}")
    lines.append("set eco_leaves {}")
    names = {}
    leaf_names = {}
    total_cells = 0
    for endpoint in changed:
        kind, instance, pin, index = endpoint
        order, leaves = new.cone(new.endpoints[endpoint])
        old_instance = None
        if kind in ("register", "macro"):
            matches = [name for name in old.netlist.instances if base_name(name) == instance]
            if len(matches) != 1:
                fail(f"{instance} matches {len(matches)} instances of the frozen netlist")
            old_instance = matches[0]
        report(f"changed: {kind} {old_instance or instance} pin {pin}"
               f"{'' if index is None else f'[{index}]'}: {len(order)} cells, {len(leaves)} leaves")

        def net_name(net):
            if net.startswith("const"):
                fail(f"cone of {instance} reads a constant net; tie cells are expected")
            if net in new.leaf:
                key = new.leaf[net]
                if key not in leaf_names:
                    leaf_names[key] = f"eco_leaf_{len(leaf_names)}"
                    lines.append(f"lappend eco_leaves [list {leaf_names[key]} {key[0] if key[0] == 'port' else 'pin'} "
                                 f"{tcl_word(key[1] if key[0] == 'port' else leaf_instance(key))} "
                                 f"{tcl_word('' if key[0] == 'port' else leaf_pin(key))}]")
                return leaf_names[key]
            if net not in names:
                names[net] = f"eco_net_{len(names)}"
            return names[net]

        def leaf_instance(key):
            matches = [name for name in old.netlist.instances if base_name(name) == key[0]]
            if len(matches) != 1:
                fail(f"leaf {key[0]} matches {len(matches)} instances of the frozen netlist")
            return matches[0]

        def leaf_pin(key):
            return key[1] if key[2] is None else f"{key[1]}[{key[2]}]"

        for cell_instance in order:
            master, pins = new.netlist.instances[cell_instance]
            connections = []
            for cell_pin in new.cells[master].inputs + list(new.cells[master].outputs):
                if cell_pin in pins:
                    connections.append(f"{cell_pin} {net_name(new.netlist.find(pins[cell_pin][0]))}")
            lines.append(f"lappend eco_cells [list eco_{total_cells} {master} [list {' '.join(connections)}]]")
            total_cells += 1
        root = net_name(new.endpoints[endpoint])
        target = old_instance if old_instance else instance
        target_pin = pin if index is None else f"{pin}[{index}]"
        lines.append(f"lappend eco_endpoints [list {kind} {tcl_word(target)} {tcl_word(target_pin)} {root}]")
    lines.append("")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines))
    report(f"plan: {len(changed)} endpoints, {total_cells} cells, {len(leaf_names)} leaves, written to {args.plan}")


if __name__ == "__main__":
    main()
