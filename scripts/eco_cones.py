#!/usr/bin/env python3
"""Functional ECO: find the logic that differs between two netlists of one top."""

import argparse
import gzip
import itertools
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
            if not pins:
                continue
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


# Metal-only change on spare cells
# The old netlist is the frozen layout's own, so every net that the plan names is a net of the
# layout. A new register becomes a spare flop, and each changed endpoint keeps its old logic: the
# new function is found as a small function of the old driver's net and a few other nets.
BUFFER_CELL = re.compile(r"^(BUF|HB)")
SCAN_PINS = ("SI", "SE")


def evaluate_nets(logic, values, nets, mask):
    """Fill values for the given nets, evaluating their cones."""
    for net in nets:
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = logic.driver.get(current)
            if source is None:
                fail(f"{logic.netlist.path}: net {current} has no driver")
            if source[0] == "leaf":
                fail(f"{logic.netlist.path}: leaf net {current} has no value")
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
    return values


def leaf_values(logic, columns_or_patterns, seed, mask):
    values = {"const0": 0, "const1": mask}
    for net, key in logic.leaf.items():
        if isinstance(columns_or_patterns, dict):
            if key in columns_or_patterns:
                values[net] = columns_or_patterns[key]
        else:
            values[net] = leaf_value(key, columns_or_patterns, seed)
    return values


def exhaustive_columns(keys):
    keys = sorted(keys)
    patterns = 1 << len(keys)
    mask = (1 << patterns) - 1
    columns = {}
    for index, key in enumerate(keys):
        half = 1 << index
        block = ((1 << half) - 1) << half
        columns[key] = block * (mask // ((1 << (2 * half)) - 1))
    return columns, mask


def verilog_function(text, inputs, names):
    """A Liberty function as a Verilog expression over the given names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'&*|+^]|\S", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or token in inputs or token in ("0", "1")
        if previous is not None and operand_start and (previous == ")" or previous == "'" or
                                                        previous in inputs or previous in ("0", "1")):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "'":
            # A postfix inversion applies to the operand just written
            depth = 0
            index = len(output) - 1
            while index >= 0:
                if output[index] == ")":
                    depth += 1
                elif output[index] == "(":
                    depth -= 1
                if depth == 0:
                    break
                index -= 1
            output.insert(index, "~")
        elif token in inputs:
            output.append(names[token])
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        else:
            output.append(token)
        previous = token
    return "(" + " ".join(output) + ")"


class MetalOnly:
    def __init__(self, old, new, args):
        self.old = old
        self.new = new
        self.args = args
        self.patterns = args.patterns
        self.mask = (1 << args.patterns) - 1
        self.loads = {}
        for name, (master, pins) in old.netlist.instances.items():
            if master not in old.cells:
                continue
            for pin, bits in pins.items():
                if pin in old.cells[master].inputs:
                    self.loads.setdefault(old.netlist.find(bits[0]), []).append((name, pin))
        for bit in old.netlist.outputs:
            self.loads.setdefault(old.netlist.find(bit), []).append(("port", bit))

    def ignored(self, endpoint):
        kind, name, pin, index = endpoint
        if kind == "port":
            return any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
                       for pattern in self.args.ignore_ports)
        return name.startswith("spare_") or pin in SCAN_PINS

    def old_instance(self, base):
        matches = [name for name in self.old.netlist.instances if base_name(name) == base]
        if len(matches) != 1:
            fail(f"{base} matches {len(matches)} instances of the frozen layout")
        return matches[0]

    def rank(self, net):
        """Prefer logic outputs, then the buffer behind a port, then ports and registers.

        A register's QN is a weak driver and often far from the spares, so a gate or buffer that
        carries the same value, or its inverse, is taken where the layout has one."""
        source = self.old.driver.get(net)
        if source is None:
            return (9, net)
        if source[0] == "leaf":
            key = source[1]
            if key[0] == "port":
                return (2 if self.loads.get(net) else 3, net)
            return (5, net)
        master = self.old.netlist.instances[source[0]][0]
        if BUFFER_CELL.match(master):
            pins = self.old.netlist.instances[source[0]][1]
            driver = self.old.driver.get(self.old.netlist.find(pins["A"][0]))
            if driver is not None and driver[0] == "leaf" and driver[1][0] == "port":
                return (1, net)
            return (4, net)
        if source[0].startswith("spare_") or master.startswith("TIE"):
            return (9, net)
        return (0, net)

    def layout_clone(self, endpoint, net):
        """Tell whether an endpoint is a clock gate's copy that the layout made, on its gate's net.

        The layout clones a clock gate where its registers spread, and each copy takes the gate's
        clock, enable and test enable, so its enable pin is the gate's endpoint once more."""
        kind, name, pin, index = endpoint
        match = re.fullmatch(r"(.*)_clone_\d+", name)
        if kind != "register" or match is None:
            return False
        source = (kind, match.group(1), pin, index)
        if source not in self.old.endpoints:
            return False
        return self.behind_buffers(self.old.endpoints[source]) == self.behind_buffers(net)

    def behind_buffers(self, net):
        """Give the net ahead of every buffer that drives a net, as repair buffers a gate's enable."""
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.old.driver.get(net)
            if source is None or source[0] == "leaf":
                return net
            master, pins = self.old.netlist.instances[source[0]]
            if not BUFFER_CELL.match(master) or "A" not in pins:
                return net
            net = self.old.netlist.find(pins["A"][0])
        return net

    def run(self):
        old, new, args = self.old, self.new, self.args
        old_endpoints = {key: net for key, net in old.endpoints.items()
                         if not self.ignored(key) and not self.layout_clone(key, net)}
        new_endpoints = {key: net for key, net in new.endpoints.items() if not self.ignored(key)}
        only_old = sorted(set(old_endpoints) - set(new_endpoints))
        if only_old:
            for endpoint in only_old[:20]:
                report(f"only in the frozen layout: {endpoint}")
            fail(f"{len(only_old)} endpoints only in the frozen layout; a metal-only change removes no register, port or macro")
        old_bases = {base_name(name) for name in old.netlist.instances}
        new_registers = {}
        for endpoint in sorted(set(new_endpoints) - set(old_endpoints)):
            kind, name, pin, index = endpoint
            if kind != "register" or name in old_bases:
                fail(f"endpoint {endpoint} is only in the new netlist and is no new register")
            new_registers.setdefault(name, []).append(pin)
        for name, pins in new_registers.items():
            if pins != ["D"]:
                fail(f"new register {name} has inputs {pins}; a spare flop gives D alone")
        new_leaf_keys = {(name, "QN", None) for name in new_registers}
        extra = set(new.leaf.values()) - set(old.leaf.values()) - new_leaf_keys
        if extra:
            fail(f"{len(extra)} register, macro or port outputs only in the new netlist: {sorted(extra)[:5]}")
        report(f"{len(new_registers)} new registers: {', '.join(sorted(new_registers)) or 'none'}")

        report(f"simulating every net on {self.patterns} random patterns")
        self.old_values = evaluate_nets(old, leaf_values(old, self.patterns, args.seed, self.mask), old.driver, self.mask)
        self.new_values = evaluate_nets(new, leaf_values(new, self.patterns, args.seed, self.mask), new.driver, self.mask)
        self.by_value = {}
        for net, value in self.old_values.items():
            if net.startswith("const") or value in (0, self.mask):
                continue
            self.by_value.setdefault(value, []).append(net)
        changed = [key for key in sorted(old_endpoints)
                   if self.old_values[old_endpoints[key]] != self.new_values[new_endpoints[key]]]
        report(f"{len(old_endpoints)} endpoints in both; {len(changed)} differ; the others are equal on "
               f"{self.patterns} random patterns, and sign-off's equivalence check proves them")
        if not changed and not new_registers:
            fail("no endpoint differs, so there is nothing to change")

        self.inputs = {}
        self.input_order = []
        self.outputs = []
        self.body = []
        self.registers = []
        for endpoint in changed:
            self.change_endpoint(endpoint, old_endpoints[endpoint], new_endpoints[endpoint], new_leaf_keys)
        for name in sorted(new_registers):
            self.new_register(name, new_leaf_keys)
        self.write()

    # Nets of the layout that a new net equals, as (net, inverted)
    def old_match(self, value):
        matches = [(self.rank(net), inverted, net) for inverted, key in ((False, value), (True, self.mask ^ value))
                   for net in self.by_value.get(key, [])]
        if not matches:
            return None
        rank, inverted, net = min(matches)
        return net, inverted

    def input_label(self, kind, name):
        key = (kind, name)
        if key not in self.inputs:
            label = f"in_{len(self.inputs)}"
            self.inputs[key] = label
            self.input_order.append((label, kind, name))
        return self.inputs[key]

    def change_endpoint(self, endpoint, old_net, new_net, new_leaf_keys):
        old, new = self.old, self.new
        kind, name, pin, index = endpoint
        # Walk back through the buffers in front of the endpoint
        if kind == "port":
            head = ("port", name)
        else:
            head = (self.old_instance(name), pin if index is None else f"{pin}[{index}]")
        net = old_net
        while True:
            source = old.driver.get(net)
            if source is None or source[0] == "leaf":
                break
            master, pins = old.netlist.instances[source[0]]
            if not BUFFER_CELL.match(master) or (net != old_net and len(self.loads.get(net, [])) != 1):
                break
            head = (source[0], "A")
            net = old.netlist.find(pins["A"][0])
        target = self.new_values[new_net]
        base = self.old_values[net]

        # Candidates: nets of the new cone that the layout has, and new registers
        order, leaves = new.cone(new_net)
        candidates = []
        seen = set()
        cone_nets = list(leaves) + [new.netlist.find(new.netlist.instances[cell][1][out][0])
                                    for cell in order for out in new.cells[new.netlist.instances[cell][0]].outputs
                                    if out in new.netlist.instances[cell][1]]
        for candidate in cone_nets:
            if candidate == new_net or candidate.startswith("const"):
                continue
            key = new.leaf.get(candidate)
            if key in new_leaf_keys:
                entry = ("register", key[0], self.new_values[candidate])
            else:
                match = self.old_match(self.new_values[candidate])
                if match is None:
                    continue
                entry = ("net", match[0], self.old_values[match[0]])
            if entry[:2] not in seen and entry[1] != net:
                seen.add(entry[:2])
                candidates.append(entry)
        found = None
        for size in range(0, min(self.args.difference_inputs, len(candidates)) + 1):
            for subset in itertools.combinations(candidates, size):
                table = self.function_of(target, [base] + [entry[2] for entry in subset])
                if table is not None:
                    found = (subset, table)
                    break
            if found:
                break
        if not found:
            fail(f"{kind} {name} {pin}: the new function is no function of the old driver's net {net} and "
                 f"at most {self.args.difference_inputs} other nets of the layout")
        subset, table = found
        inputs = self.with_complements([("net", net)] + [(entry[0], entry[1]) for entry in subset])
        exact = self.exact_table(new_net, inputs)
        if exact is None:
            report(f"{kind} {name}: more than {self.args.exhaustive_leaves} leaves, so the table rests on random patterns")
        names = [self.input_label(kind_of, name_of) for kind_of, name_of in inputs]
        label = f"out_{len(self.outputs)}"
        self.outputs.append((label, "endpoint", head))
        self.write_table(label, exact if exact is not None else table, names, exact is not None)
        report(f"changed: {kind} {name} {pin}{'' if index is None else f'[{index}]'}: old driver net {net}, "
               f"cut at {head[0]}/{head[1]}, new function of {len(names)} nets "
               f"({', '.join(entry[1] for entry in subset) or 'the old net alone'})")

    def with_complements(self, inputs):
        """Add, for each layout net among the inputs, a net of the layout that carries its inverse.

        The table then leaves every combination in which the two agree free, so the mapping
        may read either polarity and save the inverter."""
        result = list(inputs)
        for kind, name in inputs:
            if not self.args.complements or kind != "net" or len(result) >= self.args.table_inputs:
                continue
            value = self.mask ^ self.old_values[name]
            complements = [net for net in self.by_value.get(value, []) if self.rank(net)[0] < 9]
            if complements:
                complement = min(complements, key=self.rank)
                if ("net", complement) not in result:
                    result.append(("net", complement))
        return result

    def exact_table(self, target_net, inputs):
        """The truth table of a new net over layout nets and new registers, on every value of their leaves.

        inputs are ("net", old net) or ("register", name). Combinations that no leaf value gives
        are left out, so that the mapping may take them as it likes. Returns None where the
        leaves are too many to enumerate, and fails where the target is no function of the inputs."""
        old, new = self.old, self.new
        keys = set(leaf_keys(new, new.cone(target_net)[1]))
        for kind, name in inputs:
            if kind == "net":
                keys |= leaf_keys(old, old.cone(name)[1])
            else:
                keys.add((name, "QN", None))
        keys = {key for key in keys if not (isinstance(key, str) and key.startswith("const"))}
        if len(keys) > self.args.exhaustive_leaves:
            return None
        columns, mask = exhaustive_columns(keys)
        old_values = evaluate_nets(old, leaf_values(old, columns, 0, mask),
                                   [name for kind, name in inputs if kind == "net"], mask)
        new_values = evaluate_nets(new, leaf_values(new, columns, 0, mask), [target_net], mask)
        values = [old_values[name] if kind == "net" else columns[(name, "QN", None)] for kind, name in inputs]
        table = self.function_of(new_values[target_net], values, mask)
        if table is None:
            fail(f"{target_net} is no function of {[name for kind, name in inputs]} on every leaf value")
        return table

    def function_of(self, target, inputs, mask=None):
        """The truth table of target over inputs on the patterns, or None if it is not their function."""
        mask = self.mask if mask is None else mask
        table = {}
        for combination in range(1 << len(inputs)):
            selected = mask
            for position, value in enumerate(inputs):
                selected &= value if (combination >> position) & 1 else mask ^ value
            if not selected:
                continue
            hit = target & selected
            if hit == selected:
                table[combination] = 1
            elif hit == 0:
                table[combination] = 0
            else:
                return None
        return table

    def write_table(self, label, table, names, free):
        """A truth table as a case statement; with free, combinations that never occur are x."""
        self.tables = getattr(self, "tables", 0) + 1
        register = f"t_{self.tables}"
        self.regs = getattr(self, "regs", []) + [register]
        width = len(names)
        lines = ["  always @(*) begin", f"    case ({{{', '.join(reversed(names))}}})"]
        for combination, value in sorted(table.items()):
            lines.append(f"      {width}'b{combination:0{width}b}: {register} = 1'b{value};")
        lines.append(f"      default: {register} = 1'b{'x' if free else '0'};")
        lines += ["    endcase", "  end", f"  assign {label} = {register};"]
        self.body.extend(lines)

    @staticmethod
    def sum_of_products(table, names):
        terms = []
        for combination, value in sorted(table.items()):
            if value:
                literals = [name if (combination >> position) & 1 else f"~{name}" for position, name in enumerate(names)]
                terms.append("(" + " & ".join(literals) + ")")
        return " | ".join(terms) if terms else "1'b0"

    def new_register(self, name, new_leaf_keys):
        old, new = self.old, self.new
        instances = [instance for instance in new.netlist.instances if base_name(instance) == name]
        master, pins = new.netlist.instances[instances[0]]
        clock_like = self.args.clock_like
        like = [instance for instance in new.netlist.instances if base_name(instance) == clock_like]
        if len(like) != 1:
            fail(f"the clock reference {clock_like} matches {len(like)} registers of the new netlist")
        clock = new.netlist.find(pins["CLK"][0])
        like_clock = new.netlist.find(new.netlist.instances[like[0]][1]["CLK"][0])
        if clock != like_clock:
            fail(f"new register {name} is clocked by {clock}, not by the net of {clock_like} ({like_clock})")
        outputs = [pin for pin in pins if pin in new.cells[master].outputs]
        if outputs != ["QN"]:
            fail(f"new register {name} ({master}) has outputs {outputs}; the spare flops give QN alone")

        # Cut the D cone where a net equals one of the layout's
        cells = []
        done = {}

        def cut(net):
            if net in done:
                return done[net]
            if net.startswith("const"):
                done[net] = f"1'b{net[-1]}"
                return done[net]
            key = new.leaf.get(net)
            if key in new_leaf_keys:
                done[net] = self.input_label("register", key[0])
                if ("register", key[0]) not in self.cut_inputs:
                    self.cut_inputs.append(("register", key[0]))
                return done[net]
            match = self.old_match(self.new_values[net])
            if match is not None and net != d_net:
                label = self.input_label("net", match[0])
                if ("net", match[0]) not in self.cut_inputs:
                    self.cut_inputs.append(("net", match[0]))
                done[net] = f"~{label}" if match[1] else label
                return done[net]
            source = new.driver.get(net)
            if source is None or source[0] == "leaf":
                fail(f"new register {name}: {net} is neither in the layout nor made by a cell")
            instance, pin = source
            cell_master, cell_pins = new.netlist.instances[instance]
            cell = new.cells[cell_master]
            names = {input_pin: cut(new.netlist.find(cell_pins[input_pin][0])) for input_pin in cell.inputs}
            wire = f"w_{len(cells)}"
            cells.append(f"  assign {wire} = {verilog_function(cell.outputs[pin], cell.inputs, names)};")
            done[net] = wire
            return wire

        d_net = new.netlist.find(pins["D"][0])
        self.cut_inputs = []
        root = cut(d_net)
        label = f"out_{len(self.outputs)}"
        self.outputs.append((label, "register", (name, "D")))
        inputs = self.with_complements(self.cut_inputs) if len(self.cut_inputs) <= self.args.table_inputs else []
        exact = self.exact_table(d_net, inputs) if inputs else None
        if exact is not None:
            names = [self.input_label(kind, input_name) for kind, input_name in inputs]
            self.write_table(label, exact, names, True)
        else:
            self.wires = getattr(self, "wires", []) + [line.split()[1] for line in cells]
            self.body.extend(cells)
            self.body.append(f"  assign {label} = {root};")
        q_label = self.input_label("register", name)
        chain_label = f"out_{len(self.outputs)}"
        self.outputs.append((chain_label, "chain", (name, "QN")))
        self.body.append(f"  assign {chain_label} = ~{q_label};")
        self.registers.append((name, master, self.old_instance(clock_like), label, q_label, chain_label))
        report(f"new register {name} ({master}): D cone of {len(cells)} cells over {len(inputs)} nets, "
               f"{'as a table on every leaf value' if exact is not None else 'as synthesized'}, clocked like {clock_like}")

    def write(self):
        labels = [entry[0] for entry in self.input_order] + [entry[0] for entry in self.outputs]
        lines = [f"// Logic of the metal-only change, written by scripts/eco_cones.py", "",
                 f"module eco_logic ({', '.join(labels)});"]
        lines += [f"  input {entry[0]};" for entry in self.input_order]
        lines += [f"  output {entry[0]};" for entry in self.outputs]
        lines += [f"  wire {wire};" for wire in getattr(self, "wires", [])]
        lines += [f"  reg {register};" for register in getattr(self, "regs", [])]
        lines += self.body
        lines += ["endmodule", ""]
        with open(self.args.logic, "w") as handle:
            handle.write("\n".join(lines))
        plan = ["# Inputs, outputs and new registers of the metal-only change, written by scripts/eco_cones.py", ""]
        plan.append("set eco_inputs {}")
        for label, kind, name in self.input_order:
            plan.append(f"lappend eco_inputs [list {label} {kind} {tcl_word(name)}]")
        plan.append("set eco_outputs {}")
        for label, kind, (first, second) in self.outputs:
            plan.append(f"lappend eco_outputs [list {label} {kind} {tcl_word(first)} {tcl_word(second)}]")
        plan.append("set eco_complements {}")
        for label, kind, name in self.input_order:
            if kind != "net":
                continue
            value = self.mask ^ self.old_values[name]
            inverses = [net for net in self.by_value.get(value, []) if self.rank(net)[0] < 9]
            if inverses:
                plan.append(f"lappend eco_complements [list {label} {tcl_word(min(inverses, key=self.rank))}]")
        plan.append("set eco_registers {}")
        for name, master, like, d_label, q_label, chain_label in self.registers:
            plan.append(f"lappend eco_registers [list {tcl_word(name)} {master} {tcl_word(like)} {d_label} {q_label} {chain_label}]")
        plan.append("")
        with open(self.args.plan, "w") as handle:
            handle.write("\n".join(plan))
        report(f"logic: {len(self.input_order)} inputs, {len(self.outputs)} outputs, written to {self.args.logic}")
        report(f"plan: {len(self.outputs)} outputs, {len(self.registers)} new registers, written to {self.args.plan}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", help="netlist of the frozen design")
    parser.add_argument("--new", help="netlist of the changed RTL")
    parser.add_argument("--top")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cell views")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="views of macros and hardened blocks")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive-leaves", type=int, default=20)
    parser.add_argument("--plan", help="Tcl file that the layout's ECO stage sources")
    parser.add_argument("--metal-only", action="store_true",
                        help="the old netlist is the frozen layout's, and the change goes onto spare cells")
    parser.add_argument("--logic", help="Verilog of the changed logic, for the mapping onto the spare kinds")
    parser.add_argument("--clock-like", help="register whose clock net a new register takes")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that scan rewires")
    parser.add_argument("--difference-inputs", type=int, default=3,
                        help="most nets besides the old driver's that a changed endpoint may read")
    parser.add_argument("--table-inputs", type=int, default=12,
                        help="most cut nets of a new register's D cone that are written as one table")
    parser.add_argument("--complements", action="store_true",
                        help="offer the mapping a net of the opposite value beside each layout net")
    args = parser.parse_args()

    report(f"reading {len(args.liberty)} cell views and {len(args.macro_liberty)} macro views")
    cells = read_liberty(args.liberty)
    missing = [flag for flag, value in (("--old", args.old), ("--new", args.new), ("--top", args.top),
                                        ("--plan", args.plan)) if not value]
    if args.metal_only:
        missing += [flag for flag, value in (("--logic", args.logic), ("--clock-like", args.clock_like)) if not value]
    if missing:
        fail(f"missing {' '.join(missing)}")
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
    if args.metal_only:
        MetalOnly(old, new, args).run()
        return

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
