#!/usr/bin/env python3
# Reset-domain crossing check

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
import time

CLOCK_RESETS = {"clk": "rst_n", "pclk": "presetn"}
RESET_PORTS = ("rst_n", "presetn")
CASE_ANALYSIS = {"test_mode": 0, "scan_en": 0}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_FLAVOURS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram7_128x64", "fakeregfile_32x46")
X = 2


class CheckError(Exception):
    pass


def progress(message):
    print(f"reset domains: {message}", flush=True)


# Three-valued logic
def logic_not(a):
    return (1, 0, X)[a]


def logic_and(*values):
    if 0 in values:
        return 0
    return X if X in values else 1


def logic_or(*values):
    if 1 in values:
        return 1
    return X if X in values else 0


def logic_xor(a, b):
    return X if X in (a, b) else a ^ b


# Parse a Liberty function into a Python expression over a value tuple
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match or match.end() == position:
                raise CheckError(f"cannot parse Liberty function '{self.text}'")
            self.tokens.append(match.group(match.lastindex))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot parse Liberty function '{self.text}'")
        self.variables = sorted(self.collect(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", [tree, self.parse_unary()])
        return tree

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_unary()])
        tree = self.parse_primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree

    def parse_primary(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"cannot parse Liberty function '{self.text}'")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot parse Liberty function '{self.text}'")
        return ("var", token)

    def collect(self, tree):
        if tree[0] == "var":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.collect(child) for child in tree[1]))

    def python(self, tree, order):
        kind = tree[0]
        if kind == "var":
            return f"v[{order[tree[1]]}]"
        if kind == "const":
            return str(tree[1])
        children = ", ".join(self.python(child, order) for child in tree[1])
        return {"not": "logic_not", "and": "logic_and", "or": "logic_or", "xor": "logic_xor"}[kind] + f"({children})"

    def compile(self, order):
        missing = [name for name in self.variables if name not in order]
        if missing:
            raise CheckError(f"Liberty function '{self.text}' names unknown pins {missing}")
        return eval("lambda v: " + self.python(self.tree, order))


# Read cells from Liberty
GROUP_START = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clocked_on|next_state|clear|preset|clear_preset_var1|"
                       r"clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin|"
                       r"clock_gate_test_pin|clock_gate_out_pin)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    pin = None
    group = None
    with opener(path, "rt") as stream:
        for line in stream:
            opened = line.count("{")
            closed = line.count("}")
            if opened:
                start = GROUP_START.match(line)
                if start:
                    kind, argument = start.group(1), start.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = {"pins": {}, "ff": None, "latch": False, "icg": False, "bus": set()}
                        cells[argument] = cell
                    elif kind in ("pin", "bus") and depth == 2 and cell is not None:
                        pin = cell["pins"].setdefault(argument, {})
                        if kind == "bus":
                            cell["bus"].add(argument)
                    elif kind == "ff" and depth == 2 and cell is not None:
                        names = [name.strip() for name in argument.split(",")]
                        cell["ff"] = {"variables": names}
                        group = "ff"
                    elif kind in ("latch", "statetable") and depth == 2 and cell is not None:
                        cell["latch"] = True
            elif ":" in line:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    if depth == 2 and name == "clock_gating_integrated_cell":
                        cell["icg"] = True
                    elif depth == 3 and group == "ff":
                        cell["ff"][name] = value
                    elif depth == 3 and pin is not None:
                        pin[name] = value
            depth += opened - closed
            if depth <= 2:
                pin = None
                group = None
            if depth <= 1:
                cell = None


def read_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for group in LIBRARY_GROUPS:
        for flavour in LIBRARY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_SS_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour} SS library in {folder}, found {len(found)}")
            paths += found
    for macro in MACROS:
        path = os.path.join(folder, f"{macro}.lib")
        if not os.path.exists(path):
            raise CheckError(f"no Liberty for macro {macro} in {folder}")
        paths.append(path)
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    progress(f"{len(cells)} cells read from {len(paths)} Liberty files")
    return cells


# Read the flat netlist
NETLIST_TOKEN = re.compile(r"\s*(?:/\*.*?\*/\s*|//[^\n]*\n\s*|\(\*.*?\*\)\s*)*"
                           r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S)", re.S)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.tokens = [match.group(1) for match in NETLIST_TOKEN.finditer(text)]
        self.position = 0
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.module = None
        while self.position < len(self.tokens):
            token = self.take()
            if token == "module":
                if self.module is not None:
                    raise CheckError(f"{path} holds more than one module, so it is not flat")
                self.module = self.take()
                self.skip_to(";")
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire", "reg"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.append((left, right))
            else:
                self.instance(token)
        if self.module is None:
            raise CheckError(f"no module in {path}")

    def take(self):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise CheckError(f"netlist: expected '{wanted}', found '{token}' (token {self.position})")

    def skip_to(self, wanted):
        while self.take() != wanted:
            pass

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.name(self.take())
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: cannot read the declaration of {name}")

    def bits_of(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    self.take()
                    inner = self.expression()
                    while self.peek() == ",":
                        self.take()
                        inner += self.expression()
                    self.expect("}")
                    bits += inner * count
                else:
                    bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"netlist: cannot read a concatenation near token {self.position}")
        constant = re.fullmatch(r"(\d+)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
            if base == "b":
                bits = digits
            elif base == "h":
                bits = "".join(("x" * 4 if digit in "xX" else "z" * 4 if digit in "zZ" else f"{int(digit, 16):04b}")
                               for digit in digits)
            else:
                bits = f"{int(digits):b}"
            bits = bits.rjust(size, "0")[-size:]
            return ["$" + ("x" if bit in "xXzZ" else bit) for bit in bits]
        if not re.match(r"[\\A-Za-z_]", token):
            raise CheckError(f"netlist: unexpected '{token}' near token {self.position}")
        name = self.name(token)
        if self.peek() != "[":
            return self.bits_of(name)
        self.take()
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self, cell):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameterized instance of {cell}, so it is not a mapped netlist")
        name = self.name(self.take())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))


# Build the cell graph
class Design:
    def __init__(self, netlist, library):
        self.net_ids = {}
        self.net_names = []
        self.drivers = []
        self.fanout = []
        self.cells = []
        self.flops = []
        self.gates = []
        self.macros = []
        self.combinational = []
        self.library = library
        self.compiled = {}

        for constant in ("$0", "$1", "$x"):
            self.net(constant)
        for name, direction in netlist.directions.items():
            for bit in netlist.bits_of(name):
                net = self.net(bit)
                if direction == "input":
                    self.drive(net, ("port", name))
        self.outputs = {net for name, direction in netlist.directions.items() if direction == "output"
                        for net in map(self.net, netlist.bits_of(name))}
        for left, right in netlist.assigns:
            if len(left) != len(right):
                raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                self.add_cell("$assign", f"assign {target}", {"A": [source], "Y": [target]}, buffer=True)
        for cell, name, pins in netlist.instances:
            self.add_cell(cell, name, pins)
        progress(f"{len(self.cells)} cells: {len(self.flops)} flops, {len(self.gates)} clock gates, "
                 f"{len(self.macros)} macros, {len(self.combinational)} logic cells")
        self.order()

    def net(self, name):
        net = self.net_ids.get(name)
        if net is None:
            net = len(self.net_names)
            self.net_ids[name] = net
            self.net_names.append(name)
            self.drivers.append(None)
            self.fanout.append([])
        return net

    def drive(self, net, driver):
        if self.drivers[net] is not None:
            raise CheckError(f"net {self.net_names[net]} has two drivers")
        self.drivers[net] = driver

    def function(self, cell_type, text, order):
        key = (cell_type, text, tuple(order))
        if key not in self.compiled:
            self.compiled[key] = Function(text).compile({name: index for index, name in enumerate(order)})
        return self.compiled[key]

    def add_cell(self, cell_type, name, pins, buffer=False):
        index = len(self.cells)
        if buffer:
            cell = {"name": name, "type": cell_type, "kind": "comb", "inputs": ["A"],
                    "in_nets": [self.net(pins["A"][0])], "outs": []}
            out = self.net(pins["Y"][0])
            self.drive(out, ("cell", index, "Y"))
            cell["outs"].append((out, lambda v: v[0], "A"))
            self.fanout[cell["in_nets"][0]].append((index, "A"))
            self.cells.append(cell)
            self.combinational.append(index)
            return
        entry = self.library.get(cell_type)
        if entry is None:
            raise CheckError(f"unknown cell {cell_type} ({name})")
        for pin in pins:
            if pin not in entry["pins"]:
                raise CheckError(f"cell {cell_type} has no pin {pin} ({name})")
        nets = {}
        for pin, bits in pins.items():
            if pin in entry["bus"] or cell_type in MACROS:
                nets[pin] = [self.net(bit) for bit in bits]
            elif len(bits) > 1:
                raise CheckError(f"{name}: {len(bits)} bits on the one-bit pin {pin}")
            elif bits:
                nets[pin] = self.net(bits[0])
        inputs = [pin for pin, data in entry["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in entry["pins"].items() if data.get("direction") == "output"]
        cell = {"name": name, "type": cell_type}

        # Black boxes: outputs are sources, inputs only recorded
        if cell_type in MACROS:
            cell["kind"] = "macro"
            for pin in outputs:
                for bit, net in enumerate(nets.get(pin, [])):
                    self.drive(net, ("cell", index, f"{pin}[{bit}]"))
            for pin in inputs:
                for net in nets.get(pin, []):
                    self.fanout[net].append((index, pin))
            self.cells.append(cell)
            self.macros.append(index)
            return

        for pin in inputs:
            if pin not in nets:
                raise CheckError(f"{name}: input {pin} of {cell_type} is not connected")
            self.fanout[nets[pin]].append((index, pin))
        cell["pins"] = nets

        # Clock gates: enable is the OR of the enable and test pins
        if entry["icg"]:
            roles = {role: [pin for pin, data in entry["pins"].items() if data.get(f"clock_gate_{role}_pin") == "true"]
                     for role in ("clock", "enable", "test", "out")}
            if len(roles["clock"]) != 1 or len(roles["out"]) != 1 or not roles["enable"]:
                raise CheckError(f"clock gate {cell_type} has no clock, enable and output pins in Liberty")
            cell["kind"] = "gate"
            cell["clock"] = nets[roles["clock"][0]]
            cell["enable_pins"] = roles["enable"] + roles["test"]
            cell["enable"] = lambda v: logic_or(*v)
            out = nets.get(roles["out"][0])
            if out is not None:
                self.drive(out, ("cell", index, roles["out"][0]))
            self.cells.append(cell)
            self.gates.append(index)
            return
        if entry["latch"]:
            raise CheckError(f"cell {cell_type} ({name}) is a latch or state table, which the check does not model")

        # Flops: clock, data and asynchronous pins from the ff group
        if entry["ff"]:
            ff = entry["ff"]
            if "clocked_on" not in ff or "next_state" not in ff:
                raise CheckError(f"flop {cell_type} has no clocked_on or next_state in Liberty")
            clock = Function(ff["clocked_on"]).variables
            if len(clock) != 1:
                raise CheckError(f"flop {cell_type}: cannot read clocked_on '{ff['clocked_on']}'")
            cell["kind"] = "flop"
            cell["clock"] = nets[clock[0]]
            cell["data_pins"] = Function(ff["next_state"]).variables
            cell["next"] = self.function(cell_type, ff["next_state"], cell["data_pins"])
            async_pins = set()
            for role in ("clear", "preset"):
                if role in ff:
                    async_pins |= set(Function(ff[role]).variables)
            cell["async_pins"] = sorted(async_pins)
            cell["clear"] = self.function(cell_type, ff["clear"], cell["async_pins"]) if "clear" in ff else None
            cell["preset"] = self.function(cell_type, ff["preset"], cell["async_pins"]) if "preset" in ff else None
            cell["both"] = {"L": 0, "H": 1}.get(ff.get("clear_preset_var1"), X)
            state = ff["variables"]
            cell["outs"] = []
            for pin in outputs:
                if pin in nets:
                    text = entry["pins"][pin].get("function")
                    if text is None:
                        raise CheckError(f"flop {cell_type} output {pin} has no function")
                    self.drive(nets[pin], ("cell", index, pin))
                    cell["outs"].append((nets[pin], self.function(cell_type, text, state)))
            self.cells.append(cell)
            self.flops.append(index)
            return

        # Logic: every output has a function of the inputs
        cell["kind"] = "comb"
        cell["inputs"] = inputs
        cell["in_nets"] = [nets[pin] for pin in inputs]
        cell["outs"] = []
        for pin in outputs:
            text = entry["pins"][pin].get("function")
            if text is None:
                raise CheckError(f"output {pin} of {cell_type} has no function in Liberty")
            if pin in nets:
                self.drive(nets[pin], ("cell", index, pin))
                cell["outs"].append((nets[pin], self.function(cell_type, text, inputs), text))
        self.cells.append(cell)
        self.combinational.append(index)

    def order(self):
        waiting = {}
        users = {}
        for index in self.combinational:
            count = 0
            for net in set(self.cells[index]["in_nets"]):
                driver = self.drivers[net]
                if driver and driver[0] == "cell" and self.cells[driver[1]]["kind"] == "comb":
                    count += 1
                    users.setdefault(driver[1], []).append(index)
            waiting[index] = count
        ready = [index for index, count in waiting.items() if count == 0]
        self.topological = []
        while ready:
            index = ready.pop()
            self.topological.append(index)
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.topological) != len(self.combinational):
            raise CheckError(f"{len(self.combinational) - len(self.topological)} logic cells sit in combinational loops")


# Evaluate the logic with some source nets fixed
def evaluate(design, sources):
    values = bytearray([X]) * len(design.net_names)
    values[design.net_ids["$0"]] = 0
    values[design.net_ids["$1"]] = 1
    for net, value in sources.items():
        values[net] = value
    cells = design.cells
    for index in design.topological:
        cell = cells[index]
        inputs = tuple(values[net] for net in cell["in_nets"])
        for out, function, _ in cell["outs"]:
            if out not in sources:
                values[out] = function(inputs)
    return values


def flop_async(cell, values):
    if not cell["async_pins"]:
        return X
    inputs = tuple(values[cell["pins"][pin]] for pin in cell["async_pins"])
    clear = cell["clear"](inputs) if cell["clear"] else 0
    preset = cell["preset"](inputs) if cell["preset"] else 0
    if clear == 1 and preset == 0:
        return 0
    if preset == 1 and clear == 0:
        return 1
    if clear == 1 and preset == 1:
        return cell["both"]
    return X


def flop_next(design, cell, values):
    if cell["async_pins"]:
        inputs = tuple(values[cell["pins"][pin]] for pin in cell["async_pins"])
        clear = cell["clear"](inputs) if cell["clear"] else 0
        preset = cell["preset"](inputs) if cell["preset"] else 0
        if clear or preset:
            return flop_async(cell, values)

    # A clock gate that holds, or may hold, leaves the state unknown
    for gate in cell["gates"]:
        gate_cell = design.cells[gate]
        enable = gate_cell["enable"](tuple(values[gate_cell["pins"][pin]] for pin in gate_cell["enable_pins"]))
        if enable != 1:
            return X
    return cell["next"](tuple(values[cell["pins"][pin]] for pin in cell["data_pins"]))


def flop_outputs(cell, state):
    return {out: function((state, logic_not(state))) for out, function in cell["outs"]}


# Find which inputs can change an output under the case analysis
def sensitive(function, constants):
    free = [position for position, value in enumerate(constants) if value == X]
    result = []
    for position in free:
        others = [other for other in free if other != position]
        for combination in itertools.product((0, 1), repeat=len(others)):
            values = list(constants)
            for other, value in zip(others, combination):
                values[other] = value
            values[position] = 0
            low = function(tuple(values))
            values[position] = 1
            if function(tuple(values)) != low:
                result.append(position)
                break
    return result


def case_analysis(design, netlist):
    for port in list(CASE_ANALYSIS) + list(RESET_PORTS) + list(CLOCK_RESETS):
        if netlist.directions.get(port) != "input":
            raise CheckError(f"the netlist has no input port {port}")
    sources = {design.net_ids[port]: value for port, value in CASE_ANALYSIS.items()}
    design.baseline = evaluate(design, sources)
    baseline = design.baseline
    cache = {}

    def pick(key, function, nets):
        constants = tuple(baseline[net] for net in nets)
        key = (key, constants)
        if key not in cache:
            cache[key] = sensitive(function, constants)
        return [nets[position] for position in cache[key]]

    for index in design.combinational:
        cell = design.cells[index]
        cell["sensitive"] = [pick((cell["type"], text), function, cell["in_nets"])
                             for _, function, text in cell["outs"]]
    for index in design.gates:
        cell = design.cells[index]
        nets = [cell["pins"][pin] for pin in cell["enable_pins"]]
        cell["sensitive"] = set(pick((cell["type"], "enable"), cell["enable"], nets))
    for index in design.flops:
        cell = design.cells[index]
        nets = [cell["pins"][pin] for pin in cell["data_pins"]]
        cell["data_nets"] = set(pick((cell["type"], "next"), cell["next"], nets))
        nets = [cell["pins"][pin] for pin in cell["async_pins"]]
        async_nets = set()
        for role in ("clear", "preset"):
            if cell[role]:
                async_nets |= set(pick((cell["type"], role), cell[role], nets))
        cell["async_nets"] = async_nets


# Trace each flop clock to a port through buffers and clock gates
def trace_clocks(design):
    memo = {}

    def trace(net, seen):
        if net in memo:
            return memo[net]
        if net in seen:
            raise CheckError(f"clock loop at {design.net_names[net]}")
        seen.add(net)
        driver = design.drivers[net]
        if driver is None:
            raise CheckError(f"clock net {design.net_names[net]} has no driver")
        if driver[0] == "port":
            result = (driver[1], ())
        else:
            cell = design.cells[driver[1]]
            if cell["kind"] == "gate":
                root, gates = trace(cell["clock"], seen)
                result = (root, gates + (driver[1],))
            elif cell["kind"] == "comb":
                position = [out for out, _, _ in cell["outs"]].index(net)
                inputs = cell["sensitive"][position]
                if len(inputs) != 1:
                    raise CheckError(f"clock net {design.net_names[net]} comes from {cell['type']} "
                                     f"{cell['name']} with {len(inputs)} live inputs")
                result = trace(inputs[0], seen)
            else:
                raise CheckError(f"clock net {design.net_names[net]} comes from {cell['kind']} {cell['name']}")
        memo[net] = result
        return result

    for index in design.flops:
        cell = design.cells[index]
        root, gates = trace(cell["clock"], set())
        if root not in CLOCK_RESETS:
            raise CheckError(f"flop {cell['name']} is clocked from port {root}, which is not a clock")
        cell["root"] = root
        cell["gates"] = gates
    design.gate_flops = {}
    for index in design.flops:
        for gate in design.cells[index]["gates"]:
            design.gate_flops.setdefault(gate, []).append(index)


# Find synchronizer first stages: the stage1 flop of a tpe_sync instance (named *sync) whose Q, through buffers,
# drives only the D pin of the same instance's stage2 on the same clock. Plain pipeline pairs do not
# count, since a register behind one still changes when the reset of its domain asserts.
SYNCHRONIZER_STAGE = re.compile(r"^(.*sync)\.stage1(_reg)?$")


def find_synchronizers(design):
    pairs = {}
    for index in design.flops:
        cell = design.cells[index]
        stage = SYNCHRONIZER_STAGE.match(cell["name"].lstrip("\\"))
        if not stage:
            continue
        sinks = []
        stack = [out for out, _ in cell["outs"]]
        while stack:
            net = stack.pop()
            if net in design.outputs:
                sinks.append(("port", None))
            for user, pin in design.fanout[net]:
                user_cell = design.cells[user]
                if user_cell["kind"] == "comb" and len(user_cell["in_nets"]) == 1 and len(user_cell["outs"]) == 1 \
                        and user_cell["sensitive"][0]:
                    stack.append(user_cell["outs"][0][0])
                else:
                    sinks.append((user, pin))
        if len(sinks) != 1 or sinks[0][0] == "port":
            continue
        target, pin = sinks[0]
        target_cell = design.cells[target]
        if target_cell["kind"] != "flop" or target == index or target_cell["root"] != cell["root"]:
            continue
        if target_cell["name"].lstrip("\\") not in (stage.group(1) + ".stage2", stage.group(1) + ".stage2_reg"):
            continue
        if pin in target_cell["data_pins"] and target_cell["data_nets"] == {target_cell["pins"][pin]}:
            pairs[target] = index
    design.second_stages = pairs


# Forward reach from a set of nets; flops and clock gates pass it on through join
def spread(design, start, join, reached=None):
    if reached is None:
        reached = bytearray(len(design.net_names))
    queue = []
    for net in start:
        if not reached[net]:
            reached[net] = 1
            queue.append(net)
    while queue:
        net = queue.pop()
        for index, pin in design.fanout[net]:
            cell = design.cells[index]
            if cell["kind"] == "comb":
                outs = [out for (out, _, _), inputs in zip(cell["outs"], cell["sensitive"]) if net in inputs]
            elif cell["kind"] in ("flop", "gate"):
                outs = join(index, net)
            else:
                continue
            for out in outs:
                if not reached[out]:
                    reached[out] = 1
                    queue.append(out)
    return reached


def out_nets(design, index):
    return [out for out, _ in design.cells[index]["outs"]]


# Rule parts 1 and 2: asynchronous and reset nets of each port
def reset_nets(design, port):
    port_net = design.net_ids[port]
    asynchronous = set()

    def join_async(index, net):
        cell = design.cells[index]
        if cell["kind"] == "flop" and net in cell["async_nets"] and index not in asynchronous:
            asynchronous.add(index)
            return out_nets(design, index)
        return []

    async_reach = spread(design, [port_net], join_async)

    pipeline = set()
    while True:
        only = bytearray(len(design.net_names))
        for net, value in enumerate(design.baseline):
            if value != X:
                only[net] = 1
        only[port_net] = 1
        for index in asynchronous | pipeline:
            for out in out_nets(design, index):
                only[out] = 1
        for index in design.topological:
            cell = design.cells[index]
            for (out, _, _), inputs in zip(cell["outs"], cell["sensitive"]):
                if all(only[net] for net in inputs):
                    only[out] = 1
        # A flop with a constant D follows no reset, so it is left out
        added = [index for index in design.flops if index not in asynchronous and index not in pipeline
                 and design.cells[index]["data_nets"]
                 and all(only[net] for net in design.cells[index]["data_nets"])]
        if not added:
            break
        pipeline |= set(added)
    return asynchronous, pipeline, async_reach


# Rule part 3: evaluate every flop with the reset asserted
def settle(design, port, asynchronous, pipeline):
    fixed = {design.net_ids[name]: value for name, value in CASE_ANALYSIS.items()}
    fixed[design.net_ids[port]] = 0
    states = {}
    for _ in range(len(design.flops) + 2):
        sources = dict(fixed)
        for index, state in states.items():
            sources.update(flop_outputs(design.cells[index], state))
        values = evaluate(design, sources)
        updated = {}
        for index in asynchronous:
            updated[index] = flop_async(design.cells[index], values)
        for index in pipeline:
            updated[index] = flop_next(design, design.cells[index], values)
        if updated == states:
            return values
        states = updated
    raise CheckError(f"the reset network of {port} does not settle")


def domains(design):
    design.asynchronous = {}
    design.pipeline = {}
    design.cleared = {}
    design.immediate = {}
    for port in RESET_PORTS:
        asynchronous, pipeline, _ = reset_nets(design, port)
        design.asynchronous[port] = asynchronous
        design.pipeline[port] = pipeline
        values_async = settle(design, port, asynchronous, set())
        values_reset = settle(design, port, asynchronous, pipeline)
        cleared = set()
        immediate = set(asynchronous)
        for index in design.flops:
            cell = design.cells[index]
            if index in asynchronous or flop_next(design, cell, values_reset) != X:
                cleared.add(index)
            if flop_next(design, cell, values_async) != X:
                immediate.add(index)
        design.cleared[port] = cleared
        design.immediate[port] = immediate & cleared
        progress(f"{port}: {len(asynchronous)} flops with an asynchronous clear, {len(pipeline)} in reset "
                 f"pipelines, {len(cleared)} cleared, {len(design.immediate[port])} at the first edge")
    for index in design.flops:
        cell = design.cells[index]
        cell["domains"] = {port for port in RESET_PORTS if index in design.cleared[port]}
        cell["data_register"] = not cell["domains"]
        if not cell["domains"]:
            cell["domains"] = {CLOCK_RESETS[cell["root"]]}


# Rule parts 4 and 5: taint of each reset and the crossings it makes
def taint(design, port):
    cells = design.cells
    immediate = design.immediate[port]
    reached = {}
    exempt = set()
    joined = set()

    def reach(index, route):
        cell = cells[index]
        reached.setdefault(index, set()).add(route)
        if port in cell["domains"] and index not in immediate and index not in joined:
            joined.add(index)
            return out_nets(design, index)
        return []

    # A clock gate enable counts for every flop behind the gate
    def join(index, net):
        cell = cells[index]
        if cell["kind"] == "gate":
            outs = []
            if net in cell["sensitive"]:
                for flop in design.gate_flops.get(index, []):
                    outs += reach(flop, "gate")
            return outs
        if net not in cell["data_nets"]:
            return []
        if index in design.second_stages:
            if index not in immediate:
                exempt.add(index)
            return []
        return reach(index, "data")

    start = [design.net_ids[port]]
    for index in design.asynchronous[port] | immediate:
        start += out_nets(design, index)
    tainted = spread(design, start, join)
    crossings = [index for index in reached if port not in cells[index]["domains"]]
    return tainted, joined, crossings, exempt


# Trace a crossing back to the tainted registers and ports it reads
def reads(design, index, tainted):
    cell = design.cells[index]
    start = set(cell["data_nets"]) if index not in design.second_stages else set()
    for gate in cell["gates"]:
        start |= design.cells[gate]["sensitive"]
    found = set()
    seen = set()
    stack = [net for net in start if tainted[net]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers[net]
        if driver[0] == "port":
            found.add(("port", driver[1]))
            continue
        source = design.cells[driver[1]]
        if source["kind"] == "flop":
            found.add(("flop", driver[1]))
        elif source["kind"] == "comb":
            position = [out for out, _, _ in source["outs"]].index(net)
            stack += [net for net in source["sensitive"][position] if tainted[net]]
    return found


def entries(design, port, index, tainted):
    first = design.immediate[port] | design.asynchronous[port]
    result = set()
    seen = set()
    stack = [index]
    while stack:
        current = stack.pop()
        for kind, source in reads(design, current, tainted):
            if kind == "port" or source in first:
                result.add(((kind, source), None) if current == index else (("flop", current), (kind, source)))
            elif source not in seen:
                seen.add(source)
                stack.append(source)
    return result


# Group bus bits and generate indices for the report
def register_name(design, index):
    name = design.cells[index]["name"]
    return name[:-4] if name.endswith("_reg") else name


def ranges(values):
    values = sorted(values)
    parts = []
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(str(start) if start == previous else f"{start}..{previous}")
        if value is not None:
            start = previous = value
    return ",".join(parts)


def group_names(names):
    groups = {}
    for name in names:
        indices = [int(index) for index in re.findall(r"\[(\d+)\]", name)]
        key = re.sub(r"\[\d+\]", "[#]", name)
        groups.setdefault(key, []).append(indices)
    result = []
    for key, members in sorted(groups.items()):
        text = key
        for position in range(key.count("[#]")):
            text = text.replace("[#]", f"[{ranges({member[position] for member in members})}]", 1)
        result.append(text)
    return result


def source_names(design, sources):
    names = []
    for kind, source in sources:
        names.append(source if kind == "port" else register_name(design, source))
    return group_names(names)


# Read the allow list
def glob_pattern(text):
    return re.compile(re.escape(text).replace(r"\*", ".*") + "$")


def read_allow(path):
    allowed = []
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line[0].isspace():
            if current is None:
                raise CheckError(f"{path}:{number}: reason without an entry")
            current["reason"] += " " + line.strip()
            continue
        fields = line.split()
        if len(fields) not in (5, 7) or fields[1] != "from" or fields[3] != "to" \
                or fields[2] not in RESET_PORTS or fields[4] not in RESET_PORTS \
                or len(fields) == 7 and fields[5] != "via":
            raise CheckError(f"{path}:{number}: expected 'REGISTER from RESET to DOMAIN [via REGISTER,...]'")
        via = [glob_pattern(text) for text in fields[6].split(",")] if len(fields) == 7 else []
        current = {"text": " ".join(fields), "pattern": glob_pattern(fields[0]), "from": fields[2], "to": fields[4],
                   "via": via, "reason": "", "line": number, "used": 0}
        allowed.append(current)
    for entry in allowed:
        if not entry["reason"].strip():
            raise CheckError(f"{path}:{entry['line']}: entry {entry['text']} has no reason")
    return allowed


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossing check of a flat ASAP7 netlist")
    parser.add_argument("netlist")
    parser.add_argument("--allow")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    start = time.time()

    try:
        allowed = read_allow(arguments.allow) if arguments.allow else []
        library = read_libraries()
        progress(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        design = Design(netlist, library)
        case_analysis(design, netlist)
        trace_clocks(design)
        find_synchronizers(design)
        progress(f"{len(design.second_stages)} synchronizer pairs")
        domains(design)

        # Collect the crossings bit by bit
        crossings = {}
        pairs_used = set()
        for port in RESET_PORTS:
            tainted, joined, found, exempt = taint(design, port)
            progress(f"{port}: {len(joined)} flops take the reset's change later, {len(found)} crossing flops")
            for index in exempt:
                pairs_used.add((design.second_stages[index], index, port))
            for index in found:
                cell = design.cells[index]
                name = register_name(design, index)
                sources = reads(design, index, tainted)
                source_texts = [source if kind == "port" else register_name(design, source) for kind, source in sources]
                match = None
                for entry in allowed:
                    if entry["from"] == port and entry["to"] in cell["domains"] and entry["pattern"].match(name) \
                            and all(any(via.match(text) for via in entry["via"]) for text in source_texts):
                        match = entry
                        break
                if match:
                    match["used"] += 1
                targets = "+".join(sorted(cell["domains"]))
                key = (port, targets, re.sub(r"\[\d+\]", "[#]", name), match["text"] if match else None)
                group = crossings.setdefault(key, {"names": [], "reads": set(), "entries": set()})
                group["names"].append(name)
                group["reads"] |= sources
                group["entries"] |= entries(design, port, index, tainted)
    except CheckError as error:
        print(f"reset domains: FAIL, cannot check: {error}", flush=True)
        return 2
    except Exception as error:
        print(f"reset domains: FAIL, cannot check: {type(error).__name__}: {error}", flush=True)
        raise

    # Write the report
    lines = [f"Reset-domain crossings of {os.path.abspath(arguments.netlist)}",
             f"Case analysis: " + ", ".join(f"{port} = {value}" for port, value in CASE_ANALYSIS.items()),
             ""]
    lines.append(f"{'reset':8} {'async flops':>11} {'pipeline':>8} {'cleared':>8} {'first edge':>10} {'data regs':>9}")
    for port in RESET_PORTS:
        data = sum(1 for index in design.flops if design.cells[index]["data_register"]
                   and port in design.cells[index]["domains"])
        lines.append(f"{port:8} {len(design.asynchronous[port]):>11} {len(design.pipeline[port]):>8} "
                     f"{len(design.cleared[port]):>8} {len(design.immediate[port]):>10} {data:>9}")
    lines.append("")
    for port in RESET_PORTS:
        lines.append(f"Reset pipeline of {port}: " + ", ".join(
            group_names(register_name(design, index) for index in design.pipeline[port])))
    lines.append("")
    lines.append("Synchronizer pairs that stop a reset's change:")
    used = {}
    for first, second, port in pairs_used:
        key = f"{register_name(design, first)} -> {register_name(design, second)}"
        used.setdefault(key, set()).add(port)
    grouped = {}
    for key, ports in used.items():
        grouped.setdefault(("+".join(sorted(ports)), re.sub(r"\[\d+\]", "[#]", key)), []).append(key)
    for (ports, _), keys in sorted(grouped.items(), key=lambda item: item[0][1]):
        first_names = group_names(key.split(" -> ")[0] for key in keys)
        second_names = group_names(key.split(" -> ")[1] for key in keys)
        lines.append(f"  {', '.join(first_names)} -> {', '.join(second_names)} ({ports})")
    if not grouped:
        lines.append("  none")
    lines.append("")
    lines.append(f"{'register':48} {'bits':>4} {'reset':8} {'domain':14} {'status':8} reads / enters at")
    allowed_count = 0
    for (port, targets, _, entry), group in sorted(crossings.items(), key=lambda item: (item[0][0], item[0][2])):
        name = ", ".join(group_names(group["names"]))
        status = "allowed" if entry else "FAIL"
        allowed_count += 1 if entry else 0
        lines.append(f"{name:48} {len(group['names']):>4} {port:8} {targets:14} {status:8} "
                     f"reads {', '.join(source_names(design, group['reads']))}")
        direct = [entry for entry, source in group["entries"] if source is None]
        if direct:
            lines.append(f"{'':88} enters at {', '.join(source_names(design, direct))}")
        delayed = [entry for entry, source in group["entries"] if source is not None]
        if delayed:
            sources = [source for entry, source in group["entries"] if source is not None]
            lines.append(f"{'':88} enters at {', '.join(source_names(design, delayed))} "
                         f"from {', '.join(source_names(design, sources))}")
    if not crossings:
        lines.append("  none")
    lines.append("")
    for entry in allowed:
        lines.append(f"Allowed: {entry['text']} ({entry['used']} bits): "
                     f"{entry['reason'].strip()}")

    # Fail on an allow entry that matches nothing, because the list no longer fits the design
    unused = [entry for entry in allowed if entry["used"] == 0]
    for entry in unused:
        lines.append(f"reset domains: allow entry on line {entry['line']} matches no crossing: {entry['text']}")
    lines.append("")
    count = len(crossings)
    lines.append(f"reset domains: {count} crossings, {allowed_count} allowed, {count - allowed_count} not allowed")
    verdict = "PASS" if count == allowed_count and not unused else "FAIL"
    lines.append(f"reset domains: {verdict} ({time.time() - start:.1f} s)")
    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    if unused:
        return 2
    return 0 if verdict == "PASS" else 1


# Exit with 2 on a crash too, because 1 means crossings
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
