#!/usr/bin/env python3
# Register cone difference between two synthesized netlists

import argparse
import glob
import gzip
import os
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ASYNC_PINS = {"RESETN", "SETN"}


def progress(message):
    print(f"netlist_diff: {message}", flush=True)


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: function or None}}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "buses": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = (match.group(1), match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*(\w+)', line)
                if match and pin is not None:
                    kind, name = pin
                    if match.group(1) == "input":
                        if name not in cell["inputs"]:
                            cell["inputs"].append(name)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(name, None)
                    if kind == "bus":
                        cell["buses"][name] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None and pin[1] in cell["outputs"]:
                    cell["outputs"][pin[1]] = match.group(1)
    return cells


def compile_function(text, inputs):
    """Turn a Liberty function into a Python expression over the pin values, or None."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d+", text)
    expression = []
    for token in tokens:
        if token in ("!",):
            expression.append("~")
        elif token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token == "^":
            expression.append("^")
        elif token in ("(", ")"):
            expression.append(token)
        elif token == "1":
            expression.append("MASK")
        elif token == "0":
            expression.append("0")
        elif token in inputs:
            expression.append(f"v[{token!r}]")
        else:
            return None
    return compile("(" + " ".join(expression) + ") & MASK", text, "eval")


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.functions = {}
        self.buffers = set()
        self.inverters = set()
        for name, cell in self.cells.items():
            compiled = {}
            for pin, function in cell["outputs"].items():
                if function is None:
                    compiled = None
                    break
                code = compile_function(function, cell["inputs"])
                if code is None:
                    compiled = None
                    break
                compiled[pin] = code
            if compiled:
                self.functions[name] = compiled
                outputs = cell["outputs"]
                if len(cell["inputs"]) == 1 and len(outputs) == 1:
                    function = re.sub(r"[\s()]", "", next(iter(outputs.values())))
                    if function == cell["inputs"][0]:
                        self.buffers.add(name)
                    elif function == "!" + cell["inputs"][0]:
                        self.inverters.add(name)

    def is_logic(self, master):
        return master in self.functions

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f"no Liberty cell {master}")
        base = pin.split("[")[0]
        if base in cell["outputs"] or pin in cell["outputs"]:
            return "output"
        return "input"


# Verilog

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit name -> direction
        self.widths = {}       # bus name -> (msb, lsb)
        self.cells = {}        # instance -> (master, {pin: net})
        self.order = []
        self.read(path)

    @staticmethod
    def identifier(token):
        return token[1:].strip() if token.startswith("\\") else token.strip()

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            bits = []
            for part in self.split_concat(inner):
                bits.extend(self.expand(part))
            return bits
        match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        if expression.startswith("\\"):
            return [self.identifier(expression)]
        match = re.fullmatch(r"([A-Za-z_]\w*)\s*\[(\d+)\]", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        match = re.fullmatch(r"([A-Za-z_]\w*)\s*\[(\d+):(\d+)\]", expression)
        if match:
            msb, lsb = int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{match.group(1)}[{i}]" for i in range(msb, lsb + step, step)]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{i}]" for i in range(msb, lsb + step, step)]
        return [expression]

    @staticmethod
    def split_concat(text):
        parts = []
        depth = 0
        current = ""
        escaped = False
        for char in text:
            if escaped:
                current += char
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current += char
            elif char == "{":
                depth += 1
                current += char
            elif char == "}":
                depth -= 1
                current += char
            elif char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        if current.strip():
            parts.append(current)
        return parts

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        body = text[text.index("module"):text.rindex("endmodule")]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("//") or statement.startswith("(*"):
                statement = re.sub(r"^\(\*.*?\*\)\s*", "", statement, flags=re.S)
                if not statement:
                    continue
            match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if match:
                kind = match.group(1)
                for name in match.group(4).split(","):
                    name = self.identifier(name)
                    if match.group(2) is not None:
                        msb, lsb = int(match.group(2)), int(match.group(3))
                        self.widths[name] = (msb, lsb)
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                    else:
                        bits = [name]
                    if kind != "wire":
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                if statement.startswith("assign"):
                    raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            master = match.group(1)
            name = self.identifier(match.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                bits = self.expand(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)
            self.order.append(name)

    def build(self, library):
        """Index drivers and loads, and sort the logic cells topologically."""
        self.library = library
        self.driver = {}
        self.loads = {}
        self.registers = []
        for name in self.order:
            master, pins = self.cells[name]
            if master not in library.cells:
                raise KeyError(f"{self.path}: no Liberty cell {master} for {name}")
            if not library.is_logic(master):
                self.registers.append(name)
            for pin, net in pins.items():
                if library.direction(master, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(port, []).append(("port", port))

    def leaf(self, net):
        """The leaf name of a net that no logic cell drives, or None."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.ports and self.ports[net] == "input":
            return f"port:{net}"
        if net not in self.driver:
            return f"undriven:{net}"
        instance, pin = self.driver[net]
        master = self.cells[instance][0]
        if self.library.is_logic(master):
            return None
        return f"cell:{self.rename.get(instance, instance)}/{pin}"

    def simulate(self, rename=None):
        """Evaluate every net from random leaf values, the same for both netlists."""
        self.rename = rename or {}
        values = {}
        functions = self.library.functions
        pending = {}
        ready = []
        for net in set(self.driver) | set(self.loads):
            leaf = self.leaf(net)
            if leaf is None:
                continue
            if leaf == "1'b0":
                values[net] = 0
            elif leaf == "1'b1":
                values[net] = MASK
            else:
                values[net] = random.Random(leaf).getrandbits(WIDTH)
        for name in self.order:
            master, pins = self.cells[name]
            if master not in functions:
                continue
            inputs = [net for pin, net in pins.items() if self.library.direction(master, pin) == "input"]
            count = sum(1 for net in inputs if net not in values)
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = {}
        for name, count in pending.items():
            if count:
                master, pins = self.cells[name]
                for pin, net in pins.items():
                    if self.library.direction(master, pin) == "input" and net not in values:
                        waiting.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            inputs = {pin: values[net] for pin, net in pins.items()
                      if self.library.direction(master, pin) == "input"}
            for pin, code in functions[master].items():
                if pin not in pins:
                    continue
                net = pins[pin]
                values[net] = eval(code, {"MASK": MASK}, {"v": inputs})
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        left = [name for name, count in pending.items() if count]
        if left:
            raise ValueError(f"{self.path}: {len(left)} logic cells in a loop or undriven, e.g. {left[:3]}")
        self.values = values
        return values

    def endpoints(self):
        """Signature of every register, macro and clock-gate input pin, and of every output port."""
        signatures = {}
        for name in self.registers:
            master, pins = self.cells[name]
            key = self.rename.get(name, name)
            for pin, net in pins.items():
                if self.library.direction(master, pin) == "input":
                    signatures[(key, pin)] = self.values.get(net, 0)
        for port, direction in self.ports.items():
            if direction == "output":
                signatures[("port", port)] = self.values.get(port, 0)
        return signatures

    def single_input(self, net):
        instance, _ = self.driver[net]
        master, pins = self.cells[instance]
        inputs = [n for p, n in pins.items() if self.library.direction(master, p) == "input"]
        return master, inputs[0]

    def resolve(self, net):
        """Look through buffers and inverter pairs, which synthesis adds for drive only."""
        while self.leaf(net) is None:
            master, source = self.single_input(net)
            if master in self.library.buffers:
                net = source
            elif master in self.library.inverters and self.leaf(source) is None \
                    and self.single_input(source)[0] in self.library.inverters:
                net = self.single_input(source)[1]
            else:
                break
        return net

    def cone(self, net, stop=lambda net: False):
        """Logic cells between a net and its leaves."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            net = self.resolve(stack.pop())
            if net in seen or self.leaf(net) is not None or stop(net):
                continue
            seen.add(net)
            instance, _ = self.driver[net]
            if instance in cells:
                continue
            cells.append(instance)
            master, pins = self.cells[instance]
            for pin, input_net in pins.items():
                if self.library.direction(master, pin) == "input":
                    stack.append(input_net)
        return cells


def register_signature(netlist, name):
    master, pins = netlist.cells[name]
    return tuple(netlist.values.get(net, 0) for pin, net in sorted(pins.items())
                 if netlist.library.direction(master, pin) == "input" and pin not in ("CLK",))


def unnamed(name):
    return re.fullmatch(r"_\d+_", name) is not None


def match_unnamed(old, new):
    """Pair registers that synthesis named by number through their next-state function.
    A register read by another numbered one is found again after each round of renaming."""
    old_free = [name for name in old.registers if unnamed(name)]
    new_free = [name for name in new.registers if unnamed(name)]
    rename_new = {}
    for _ in range(4):
        old.simulate()
        new.simulate(rename_new)
        by_signature = {}
        for name in old_free:
            by_signature.setdefault((old.cells[name][0], register_signature(old, name)), []).append(name)
        changed = False
        for name in new_free:
            if name in rename_new:
                continue
            candidates = by_signature.get((new.cells[name][0], register_signature(new, name)), [])
            candidates = [c for c in candidates if c not in rename_new.values()]
            if len(candidates) == 1:
                rename_new[name] = candidates[0]
                changed = True
        if not changed:
            break
    return rename_new


def main():
    parser = argparse.ArgumentParser(description="Cone difference of two synthesized netlists")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="*", default=None)
    arguments = parser.parse_args()

    if arguments.liberty:
        liberty = arguments.liberty
    else:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        liberty = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"))
        liberty += [f"{kit}/fakeram7_128x64.lib", f"{kit}/fakeregfile_32x46.lib"]
    os.makedirs(arguments.out, exist_ok=True)

    # Read the libraries and both netlists
    progress(f"reading {len(liberty)} Liberty files")
    library = Library(liberty)
    progress(f"{len(library.functions)} logic cells of {len(library.cells)}")
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old.build(library)
    new.build(library)
    progress(f"old: {len(old.cells)} cells, {len(old.registers)} registers and macros")
    progress(f"new: {len(new.cells)} cells, {len(new.registers)} registers and macros")

    # Pair the numbered registers by function
    rename = match_unnamed(old, new)
    old_free = sorted(name for name in old.registers if unnamed(name))
    new_free = sorted(name for name in new.registers if unnamed(name))
    for name in new_free:
        progress(f"numbered register {name} matches {rename.get(name, 'nothing')} of the old netlist")
    if len(rename) != len(new_free) or len(old_free) != len(new_free):
        progress("error: numbered registers left unmatched")
        return 1

    # Pair an added register with a removed one of the same master and next state. Synthesis
    # merges registers of one next state under one name, and a patch that removes the register
    # that gave the name brings the others back under their own, which the database cell takes.
    renamed = {}
    for _ in range(4):
        old.simulate()
        new.simulate(rename)
        new_names = {rename.get(name, name): name for name in new.registers}
        by_signature = {}
        for name in sorted(set(old.registers) - set(new_names)):
            by_signature.setdefault((old.cells[name][0], register_signature(old, name)), []).append(name)
        paired = False
        for name in sorted(set(new_names) - set(old.registers)):
            instance = new_names[name]
            candidates = by_signature.get((new.cells[instance][0], register_signature(new, instance)), [])
            if len(candidates) == 1 and candidates[0] not in rename.values():
                rename[instance] = candidates[0]
                renamed[candidates[0]] = instance
                progress(f"register {instance} takes the place of {candidates[0]}, which has its next state")
                paired = True
        if not paired:
            break
    old.simulate()
    new.simulate(rename)
    new_names = {rename.get(name, name): name for name in new.registers}

    # Compare each register's inputs
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    old_registers = set(old.registers)
    new_registers = set(new_names)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    changed = {}
    swapped = {}
    for name in sorted(old_registers & new_registers):
        old_master, old_pins = old.cells[name]
        new_master, new_pins = new.cells[new_names[name]]
        pins = set(p for p in old_pins if library.direction(old_master, p) == "input")
        pins |= set(p for p in new_pins if library.direction(new_master, p) == "input")
        for pin in sorted(pins):
            # An absent asynchronous clear or set reads as inactive
            default = MASK if pin in ASYNC_PINS else None
            before = old_endpoints.get((name, pin), default)
            after = new_endpoints.get((name, pin), default)
            if before != after:
                changed.setdefault(name, []).append(pin)
        if old_master != new_master:
            swapped[name] = (old_master, new_master)
    outputs = [port for port, direction in new.ports.items() if direction == "output"
               and old_endpoints.get(("port", port)) != new_endpoints.get(("port", port))]
    if outputs:
        progress(f"error: output ports changed, which this script does not patch: {outputs[:5]}")
        return 1
    progress(f"{len(added)} registers added, {len(removed)} removed, {len(changed)} with changed inputs, "
             f"{len(swapped)} with another master")

    # Collect the new cones of the changed pins and of the added registers
    targets = []
    for name in added:
        master, pins = new.cells[new_names[name]]
        for pin in pins:
            if library.direction(master, pin) == "input" and pin != "CLK":
                targets.append((name, pin))
    for name, pins in changed.items():
        master, new_pins = new.cells[new_names[name]]
        for pin in pins:
            if pin in new_pins:
                targets.append((name, pin))
    # Index the old netlist's logic nets by function. A new cone stops at a net that
    # some old net already computes, since that net is in the database too; the
    # synthesized name is kept there unless repair buffered it away, so up to three
    # names are offered.
    by_function = {}
    for net, (instance, pin) in old.driver.items():
        if old.leaf(net) is None and not net.startswith("1'b"):
            by_function.setdefault(old.values[net], []).append(net)
    for nets in by_function.values():
        nets.sort(key=lambda net: (net.startswith("_"), net))
    reused = {}

    def existing(net):
        net = new.resolve(net)
        if new.leaf(net) is not None:
            return False
        if new.values[net] in by_function:
            reused[net] = by_function[new.values[net]][:3]
            return True
        return False

    cone_cells = []
    for name, pin in targets:
        net = new.cells[new_names[name]][1][pin]
        for cell in new.cone(net, existing):
            if cell not in cone_cells:
                cone_cells.append(cell)

    # Name the nets of the patch: leaves by what drives them, inner nets afresh
    net_names = {}
    leaves = {}

    def patch_net(net):
        net = new.resolve(net)
        if net in net_names:
            return net_names[net]
        leaf = new.leaf(net)
        if leaf is None and net in reused:
            name = f"net:{reused[net][0]}"
            leaves[name] = ("net", " ".join(reused[net]), "")
        elif leaf is None:
            name = f"eco_net_{len([n for n in net_names.values() if n.startswith('eco_net_')])}"
        elif leaf in ("1'b0", "1'b1"):
            name = leaf
        else:
            kind, reference = leaf.split(":", 1)
            if kind == "port":
                leaves[reference] = ("port", reference, "")
                name = reference
            elif kind == "cell":
                instance, pin = reference.rsplit("/", 1)
                if instance in added:
                    name = f"{instance}/{pin}"
                else:
                    leaves[reference] = ("pin", instance, pin)
                    name = reference
            else:
                raise ValueError(f"undriven leaf {leaf}")
        net_names[net] = name
        return name

    cells = []
    for index, instance in enumerate(cone_cells):
        master, pins = new.cells[instance]
        connections = [(pin, patch_net(net)) for pin, net in sorted(pins.items())]
        cells.append((f"eco_cell_{index}", master, instance, connections))
    connections = []
    for name, pin in targets:
        connections.append((name, pin, patch_net(new.cells[new_names[name]][1][pin])))
    new_flops = [(name, new.cells[new_names[name]][0]) for name in added]

    # Each new register is clocked like the existing register that it samples
    def clocked_like(name, seen=()):
        net = new.cells[new_names[name]][1]["D"]
        stack = [net]
        visited = set()
        later = []
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            leaf = new.leaf(net)
            if leaf is None:
                instance, _ = new.driver[net]
                master, pins = new.cells[instance]
                stack.extend(n for p, n in pins.items() if library.direction(master, p) == "input")
            elif leaf.startswith("cell:"):
                source = leaf[5:].rsplit("/", 1)[0]
                if source not in added:
                    return source
                if source not in seen:
                    later.append(source)
        for source in later:
            found = clocked_like(source, seen + (name,))
            if found:
                return found
        return ""

    # A reset synchronizer's flops stand at the reset port, far from the patch, so a new register
    # that samples one is clocked like the existing register that its own chain feeds
    def feeds(name, seen=()):
        stack = [net for pin, net in new.cells[new_names[name]][1].items()
                 if library.direction(new.cells[new_names[name]][0], pin) == "output"]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in new.loads.get(net, []):
                if instance == "port":
                    continue
                master, pins = new.cells[instance]
                if library.is_logic(master):
                    stack.extend(n for p, n in pins.items() if library.direction(master, p) == "output")
                elif instance in added_instances:
                    if instance not in seen:
                        found = feeds(reverse_names[instance], seen + (instance,))
                        if found:
                            return found
                elif instance in old.cells:
                    return instance
        return ""

    added_instances = {new_names[name] for name in added}
    reverse_names = {new_names[name]: name for name in added}
    clocks = {}
    for name in added:
        source = clocked_like(name)
        if source in old.cells and old.cells[source][0].startswith("DFFASRHQN") and ".u_sync.stage" in source:
            source = feeds(name) or source
        clocks[name] = source

    # Cells of the old netlist that lose their last load
    dead = []
    dead_set = set()
    reused_old = set(nets[0] for nets in reused.values())
    cut = set()
    for name, pins in changed.items():
        old_master, old_pins = old.cells[name]
        for pin in pins:
            if pin in old_pins:
                cut.add((name, pin))
    for name in removed:
        for pin in old.cells[name][1]:
            cut.add((name, pin))
    frontier = set()
    for name, pin in cut:
        net = old.cells[name][1].get(pin)
        if net and old.leaf(net) is None:
            frontier.add(old.driver[net][0])
    while frontier:
        instance = frontier.pop()
        if instance in dead_set:
            continue
        master, pins = old.cells[instance]
        outputs = [net for pin, net in pins.items() if library.direction(master, pin) == "output"]
        alive = any(net in reused_old for net in outputs)
        for net in outputs:
            for load in old.loads.get(net, []):
                if load[0] == "port" or (load[0] not in dead_set and (load[0], load[1]) not in cut):
                    alive = True
        if alive:
            continue
        dead.append(instance)
        dead_set.add(instance)
        for pin, net in pins.items():
            if library.direction(master, pin) == "input" and old.leaf(net) is None:
                frontier.add(old.driver[net][0])

    # Write the edit list as Tcl data for the ECO script
    edits = os.path.join(arguments.out, "edits.tcl")
    with open(edits, "w") as stream:
        stream.write("# Edit list of the reset-domain crossing patch\n\n")
        stream.write(f"set eco_leaves {{\n")
        for reference, (kind, instance, pin) in sorted(leaves.items()):
            stream.write(f"  {{{reference}}} {{{kind} {{{instance}}} {{{pin}}}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_registers {\n")
        for name, master in new_flops:
            stream.write(f"  {{{{{name}}} {master} {{{clocks[name]}}}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_renamed {\n")
        for name, instance in sorted(renamed.items()):
            stream.write(f"  {{{{{name}}} {{{instance}}}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_removed {\n")
        for name in removed:
            stream.write(f"  {{{name}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_swaps {\n")
        for name, (before, after) in sorted(swapped.items()):
            stream.write(f"  {{{{{name}}} {before} {after}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_cells {\n")
        for name, master, source, pins in cells:
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
            stream.write(f"  {{{name} {master} {{{source}}} {{{pin_list}}}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_connections {\n")
        for name, pin, net in connections:
            stream.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        stream.write("}\n\n")
        stream.write("set eco_dead {\n")
        for name in dead:
            stream.write(f"  {{{name}}}\n")
        stream.write("}\n")

    # Write the readable summary
    summary = os.path.join(arguments.out, "summary.txt")
    with open(summary, "w") as stream:
        stream.write(f"old netlist  {arguments.old}: {len(old.cells)} cells\n")
        stream.write(f"new netlist  {arguments.new}: {len(new.cells)} cells\n\n")
        stream.write(f"registers added          {len(added)}\n")
        stream.write(f"registers removed        {len(removed)}\n")
        stream.write(f"registers changed        {len(changed)}\n")
        stream.write(f"masters swapped          {len(swapped)}\n")
        stream.write(f"cells to add             {len(cells)} (new registers aside)\n")
        stream.write(f"cells expected dead      {len(dead)} (of the old netlist)\n")
        stream.write(f"existing nets reused     {len(reused)}\n\n")
        stream.write("numbered registers matched by function\n")
        for name in new_free:
            stream.write(f"  {name} (new) = {rename[name]} (old)\n")
        stream.write("\nregisters added, with the register whose clock net they take\n")
        for name, master in new_flops:
            stream.write(f"  {name} {master} clocked like {clocks[name]}\n")
        stream.write("\nregisters removed\n")
        for name in removed:
            stream.write(f"  {name}\n")
        stream.write("\nregisters changed, with the changed input pins\n")
        for name, pins in sorted(changed.items()):
            note = f" ({swapped[name][0]} -> {swapped[name][1]})" if name in swapped else ""
            stream.write(f"  {name} {' '.join(pins)}{note}\n")
        stream.write("\nexisting nets that a new cone reuses (first name found in the database is taken)\n")
        for net, names in sorted(reused.items(), key=lambda item: item[1][0]):
            stream.write(f"  {' or '.join(names)}\n")
        stream.write("\ncells to add\n")
        for name, master, source, pins in cells:
            pin_list = " ".join(f"{pin}={net}" for pin, net in pins)
            stream.write(f"  {name} {master} (new {source}) {pin_list}\n")
        stream.write("\nreconnections\n")
        for name, pin, net in connections:
            stream.write(f"  {name}/{pin} <- {net}\n")
        stream.write("\ncells expected dead\n")
        for name in dead:
            stream.write(f"  {name} {old.cells[name][0]}\n")
    progress(f"wrote {edits} and {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
