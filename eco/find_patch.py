#!/usr/bin/env python3
"""Functional patch between two gate netlists."""

import argparse
import glob
import gzip
import os
import random
import re
import sys
import zlib

# Pattern blocks, each with its own chance of a one
# Register offsets and small values are sparse, so most blocks are biased to
# zeros or ones to reach address compares that random halves would miss.
BLOCK_BITS = 1024
BLOCK_ODDS = [(1, 1), (5, 0), (-5, 0), (3, 0), (-3, 0), (2, 0), (-2, 0), (6, 0), (-6, 0), (4, 0), (-4, 0),
              (1, 1)]
WIDTH = BLOCK_BITS * len(BLOCK_ODDS)
MASK = (1 << WIDTH) - 1

# Ports held in functional mode
HELD = {"scan_en": 0, "scan_mode": 0}


# Read cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "state": None, "kind": "comb"}
    if "clock_gating_integrated_cell" in body or re.search(r"\blatch\s*\(", body):
        cell["kind"] = "cut"
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(match.group(1))
        elif direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            cell["outputs"][match.group(1)] = function.group(1) if function else None
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
    if flop:
        flop_body = group_body(body, flop.end() - 1)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
        cell["kind"] = "flop"
        cell["state"] = (flop.group(1), flop.group(2), next_state)
    if any(function is None for function in cell["outputs"].values()) and cell["kind"] == "comb":
        cell["kind"] = "cut"
    return cell


# Turn a Liberty function into a Python expression over a dictionary
def compile_function(function):
    text = function.replace("'", " '")
    tokens = re.findall(r"\w+|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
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
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(~{parse_not()} & M)"
        return parse_postfix()

    def parse_postfix():
        token = take()
        if token == "(":
            value = parse_or()
            take()
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    expression = parse_or()
    return eval(f"lambda v, M: {expression}")


# Read a flat structural netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    inputs, outputs, instances, aliases = [], [], {}, []
    for statement in split_statements(text):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output"):
            bits = declared_bits(words[1])
            (inputs if keyword == "input" else outputs).extend(bits)
        elif keyword in ("wire", "module", "endmodule", "inout", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            target, source = words[1].split("=", 1)
            aliases.append((net_name(target), net_name(source)))
        else:
            master = keyword
            rest = words[1].strip()
            name, pins = instance_name(rest)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net:
                    connections[pin] = net_name(net)
            instances[name] = (master, connections)
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "aliases": aliases}


def split_statements(text):
    statement = []
    escaped = False
    for character in text:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
        elif character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


def declared_bits(declaration):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration)
    names = []
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        for name in match.group(3).split(","):
            name = net_name(name)
            step = 1 if high >= low else -1
            names.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
    else:
        names.extend(net_name(name) for name in declaration.split(","))
    return names


def instance_name(rest):
    if rest.startswith("\\"):
        end = re.search(r"\s", rest).start()
        return rest[1:end], rest[end:]
    match = re.match(r"([\w$\[\].]+)\s*(.*)", rest, flags=re.S)
    return match.group(1), match.group(2)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    match = re.fullmatch(r"\d*'[bh]([01])", text)
    if match:
        return "1'b" + match.group(1)
    return re.sub(r"\s+", "", text)


# Strip the mapping suffix from a register name
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Random patterns for a free variable, the same in every netlist
# A block of k > 0 has ones with a chance of 1/2^k, and one of -k zeros.
def pattern(name, seed):
    generator = random.Random(zlib.crc32(f"{seed}:{name}".encode()))
    full = (1 << BLOCK_BITS) - 1
    value = 0
    for index, (words, _) in enumerate(BLOCK_ODDS):
        word = full
        for _ in range(abs(words)):
            word &= generator.getrandbits(BLOCK_BITS)
        if words < 0:
            word ^= full
        value |= word << (index * BLOCK_BITS)
    return value


class Design:
    """A netlist with its cell functions and simulated signatures."""

    def __init__(self, netlist, library, seed):
        self.library = library
        self.seed = seed
        self.inputs = set(netlist["inputs"])
        self.outputs = list(netlist["outputs"])
        self.outputs_set = set(self.outputs)
        self.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist["instances"].items()}
        self.aliases = list(netlist["aliases"])
        for number, (target, source) in enumerate(self.aliases):
            self.instances[f"=alias{number}"] = ("_ALIAS_", {"A": source, "Y": target})
        self.patterns = {}
        self.index()

    def cell(self, master):
        return self.library.get(master)

    # Find drivers and loads of every net
    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cell(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.data = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cell(master)
            if cell and cell["kind"] == "flop":
                self.data[register_key(name)] = (name, pins.get("D"))
        self._order = None
        self._fanout = {}

    def free(self, name):
        if name not in self.patterns:
            self.patterns[name] = pattern(name, self.seed)
        return self.patterns[name]

    # Simulate every net from ports, register states and macro outputs
    def simulate(self, states, forced=None):
        forced = forced or {}
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            values[port] = MASK if HELD.get(port) else (0 if port in HELD else self.free(port))
        self.state_of = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cell(master)
            if cell is None or cell["kind"] == "cut":
                for pin, net in pins.items():
                    if cell is None or pin in cell["outputs"]:
                        if cell is None and net in self.driver:
                            continue
                        values.setdefault(net, self.free(f"{name}/{pin}"))
            elif cell["kind"] == "flop":
                state = states[register_key(name)]
                first, second, next_state = cell["state"]
                polarity = flop_polarity(next_state)
                variables = {first: state if polarity else (~state & MASK)}
                variables[second] = ~variables[first] & MASK
                for pin, function in cell["outputs"].items():
                    if pin in pins:
                        values[pins[pin]] = compile_cached(function)(variables, MASK)
        for net, value in forced.items():
            values[net] = value
        for name in self.order():
            self.evaluate(name, values, forced)
        self.values = values
        return values

    def evaluate(self, name, values, forced):
        master, pins = self.instances[name]
        cell = self.cell(master)
        variables = {}
        for pin in cell["inputs"]:
            key = (name, pin)
            if key in forced:
                variables[pin] = forced[key]
            elif pin in pins:
                variables[pin] = values.get(pins[pin], 0)
            else:
                variables[pin] = 0
        for pin, function in cell["outputs"].items():
            if pin in pins and pins[pin] not in forced:
                values[pins[pin]] = compile_cached(function)(variables, MASK)

    # Order the logic gates from the cut points
    def order(self):
        if getattr(self, "_order", None) is not None:
            return self._order
        gates = [name for name, (master, _) in self.instances.items()
                 if self.cell(master) and self.cell(master)["kind"] == "comb"]
        ready = {}
        users = {}
        for name in gates:
            master, pins = self.instances[name]
            count = 0
            for pin in self.cell(master)["inputs"]:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and self.is_comb(source[0]):
                    count += 1
                    users.setdefault(source[0], []).append(name)
            ready[name] = count
        queue = [name for name in gates if ready[name] == 0]
        result = []
        while queue:
            name = queue.pop()
            result.append(name)
            for user in users.get(name, []):
                ready[user] -= 1
                if ready[user] == 0:
                    queue.append(user)
        if len(result) != len(gates):
            raise SystemExit(f"find_patch: a combinational loop among {len(gates) - len(result)} gates")
        self._order = result
        self.position = {name: index for index, name in enumerate(result)}
        return result

    def is_comb(self, name):
        cell = self.cell(self.instances[name][0])
        return cell is not None and cell["kind"] == "comb"

    # Next state of every register, by name
    def next_states(self, values):
        return {key: values.get(net, 0) for key, (_, net) in self.data.items()}

    # Gates between a net and the registers and ports it reaches
    def fanout_gates(self, net):
        if net in self._fanout:
            return self._fanout[net]
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.loads.get(current, []):
                if name in found or not self.is_comb(name):
                    continue
                found.add(name)
                master, pins = self.instances[name]
                for output in self.cell(master)["outputs"]:
                    if output in pins:
                        stack.append(pins[output])
        self._fanout[net] = sorted(found, key=lambda name: self.position[name])
        return self._fanout[net]

    def cone_nets(self, nets, depth):
        found = set()
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in found:
                    continue
                found.add(net)
                source = self.driver.get(net)
                if source and self.is_comb(source[0]):
                    master, pins = self.instances[source[0]]
                    following.extend(pins[pin] for pin in self.cell(master)["inputs"] if pin in pins)
            frontier = following
        return found


_compiled = {}
_polarity = {}


def flop_polarity(next_state):
    if next_state not in _polarity:
        _polarity[next_state] = compile_function(next_state)({"D": MASK, "SE": 0, "SI": 0}, MASK) & 1
    return _polarity[next_state]


class Bdd:
    """Reduced ordered decision diagrams, for exact compares in a small region."""

    def __init__(self, cap=None):
        self.cap = cap
        self.nodes = [None, None]
        self.unique = {}
        self.memo = {}

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if self.cap and len(self.nodes) > self.cap:
                raise OverflowError("decision node cap")
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    # Drop the nodes made after a mark
    def rollback(self, mark):
        if len(self.nodes) == mark:
            return
        for node in range(mark, len(self.nodes)):
            del self.unique[self.nodes[node]]
        del self.nodes[mark:]
        self.memo.clear()

    def level(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 30

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if len(self.memo) > 1000000:
            self.memo.clear()
        result = self.memo.get(key)
        if result is not None:
            return result
        top = min(self.level(f), self.level(g), self.level(h))
        f0, f1 = self.branches(f, top)
        g0, g1 = self.branches(g, top)
        h0, h1 = self.branches(h, top)
        result = self.make(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.memo[key] = result
        return result

    def branches(self, node, top):
        if node > 1 and self.nodes[node][0] == top:
            return self.nodes[node][1], self.nodes[node][2]
        return node, node


class Function:
    """A decision diagram that the compiled Liberty functions can combine."""

    __slots__ = ("bdd", "node")

    def __init__(self, bdd, node):
        self.bdd, self.node = bdd, node

    def __and__(self, other):
        return Function(self.bdd, self.bdd.ite(self.node, other.node, 0))

    def __or__(self, other):
        return Function(self.bdd, self.bdd.ite(self.node, 1, other.node))

    def __xor__(self, other):
        return Function(self.bdd, self.bdd.ite(self.node, self.bdd.ite(other.node, 0, 1), other.node))

    def __invert__(self):
        return Function(self.bdd, self.bdd.ite(self.node, 0, 1))

    def __rand__(self, other):
        return self if other else Function(self.bdd, 0)

    def __ror__(self, other):
        return Function(self.bdd, 1) if other else self


class Exact:
    """Exact functions of the nets around the registers in scope."""

    def __init__(self, design, variables, bdd):
        self.design, self.variables, self.bdd = design, variables, bdd
        self.values = {"1'b0": 0, "1'b1": 1}
        self.true = Function(bdd, 1)
        self.base = len(bdd.nodes)

    # Build every net that the given nets depend on
    def build(self, nets):
        design = self.design
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = design.driver.get(net)
            if source and design.is_comb(source[0]):
                gates.add(source[0])
                master, pins = design.instances[source[0]]
                stack.extend(pins[pin] for pin in design.cell(master)["inputs"] if pin in pins)
            elif net not in self.values:
                self.values[net] = self.variables(design, net)
        for gate in sorted(gates, key=lambda name: design.position[name]):
            self.evaluate(gate, self.values, {})
        self.base = max(self.base, len(self.bdd.nodes))

    def evaluate(self, gate, values, forced):
        master, pins = self.design.instances[gate]
        cell = self.design.cell(master)
        inputs = {}
        for pin in cell["inputs"]:
            if (gate, pin) in forced:
                inputs[pin] = forced[(gate, pin)]
            else:
                inputs[pin] = values.get(pins.get(pin), 0)
        outputs = [pin for pin in cell["outputs"] if pin in pins]
        if any(value is None for value in inputs.values()):
            for pin in outputs:
                values[pins[pin]] = None
            return
        arguments = {pin: Function(self.bdd, value) for pin, value in inputs.items()}
        for pin in outputs:
            result = compile_cached(cell["outputs"][pin])(arguments, self.true)
            values[pins[pin]] = result.node if isinstance(result, Function) else (1 if result else 0)


class Variables:
    """Decision variables of the cut points, shared by both netlists."""

    def __init__(self, correspondence, bdd):
        self.bdd = bdd
        self.register = {}
        for unit, group, polarity in zip(correspondence.units, correspondence.classes, correspondence.polarity):
            for design, key in unit:
                self.register[(id(design), key)] = (group, polarity)
        self.levels = {}

    # Key of a cut point and whether it is inverted
    def key(self, design, net):
        if net in design.inputs:
            if net in HELD:
                return None, HELD[net]
            return ("port", net), 0
        source = design.driver.get(net)
        if source is None:
            return ("undriven", id(design), net), 0
        name, pin = source
        master, pins = design.instances[name]
        cell = design.cell(master)
        if cell and cell["kind"] == "flop":
            group, polarity = self.register[(id(design), register_key(name))]
            first, second, next_state = cell["state"]
            stored = flop_polarity(next_state)
            variables = {first: MASK if stored else 0, second: 0 if stored else MASK}
            output = compile_cached(cell["outputs"][pin])(variables, MASK) & 1
            return ("class", group), polarity ^ (1 - output)
        return ("pin", name, pin), 0

    # Give the most read cut points the first levels
    def order(self, regions):
        counts = {}
        for design, nets in regions:
            seen = set()
            stack = list(nets)
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                source = design.driver.get(net)
                if source and design.is_comb(source[0]):
                    master, pins = design.instances[source[0]]
                    for pin in design.cell(master)["inputs"]:
                        if pin in pins:
                            stack.append(pins[pin])
                            key, _ = self.key(design, pins[pin]) if not self.driven(design, pins[pin]) else (None, 0)
                            if key is not None:
                                counts[key] = counts.get(key, 0) + 1
        for key in sorted(counts, key=lambda item: (-counts[item], str(item))):
            self.levels[key] = len(self.levels)

    def driven(self, design, net):
        source = design.driver.get(net)
        return bool(source) and design.is_comb(source[0])

    def __call__(self, design, net):
        key, invert = self.key(design, net)
        if key is None:
            return 1 if invert else 0
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        node = self.bdd.make(self.levels[key], 0, 1)
        return self.bdd.ite(node, 0, 1) if invert else node


class Correspondence:
    """Registers of both netlists grouped by equal state, up to inversion."""

    def __init__(self, old, new, scope):
        self.old, self.new = old, new
        self.units = []
        paired = set()
        for key in sorted(set(old.data) & set(new.data)):
            if key.startswith(scope):
                self.units.append(((old, key), (new, key)))
                paired.add(key)
        for design in (old, new):
            for key in sorted(design.data):
                if key not in paired:
                    self.units.append(((design, key),))
        self.classes = [0] * len(self.units)
        self.polarity = [0] * len(self.units)

    # Give each register its class's pattern, inverted where its polarity says
    def states(self, seed):
        values = {id(self.old): {}, id(self.new): {}}
        patterns = {}
        for unit, group, polarity in zip(self.units, self.classes, self.polarity):
            if group not in patterns:
                patterns[group] = pattern(f"class:{group}", seed)
            value = patterns[group] ^ (MASK if polarity else 0)
            for design, key in unit:
                values[id(design)][key] = value
        return values

    def simulate(self, seed):
        values = self.states(seed)
        old_values = self.old.simulate(values[id(self.old)])
        new_values = self.new.simulate(values[id(self.new)])
        return old_values, new_values

    # Split the classes until every member has the same next state
    def refine(self, seed, limit=200):
        for round_number in range(limit):
            old_values, new_values = self.simulate(seed)
            old_next = self.old.next_states(old_values)
            new_next = self.new.next_states(new_values)
            keys = {}
            classes, polarity = [], []
            for unit, group in zip(self.units, self.classes):
                signature = tuple((old_next if design is self.old else new_next)[key] for design, key in unit)
                flip = signature[0] & 1
                if flip:
                    signature = tuple(value ^ MASK for value in signature)
                key = (group, signature)
                classes.append(keys.setdefault(key, len(keys)))
                polarity.append(flip)
            stable = len(keys) == len(set(self.classes))
            self.classes, self.polarity = classes, polarity
            if stable:
                print(f"find_patch: {len(keys)} register classes after {round_number + 1} rounds")
                return old_values, new_values
        raise SystemExit(f"find_patch: register classes still splitting after {limit} rounds")

    # Registers of the new netlist with no start register of equal state
    def unmatched(self):
        has_old = set()
        for unit, group in zip(self.units, self.classes):
            if any(design is self.old for design, _ in unit):
                has_old.add(group)
        return [key for unit, group in zip(self.units, self.classes) for design, key in unit
                if design is self.new and group not in has_old]

    # Paired registers whose next state differs
    def changed(self, old_values, new_values):
        old_next = self.old.next_states(old_values)
        new_next = self.new.next_states(new_values)
        return sorted(unit[0][1] for unit in self.units
                      if len(unit) == 2 and old_next[unit[0][1]] != new_next[unit[1][1]])


def compile_cached(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


def data_net(design, register):
    return design.data[register]


# Gates of the new netlist needed to build a net from matched nets
def patch_cone(new, net, matched, cone=None):
    cone = {} if cone is None else cone
    if net in matched or net in cone:
        return cone
    source = new.driver.get(net)
    if source is None or not new.is_comb(source[0]):
        return None
    master, pins = new.instances[source[0]]
    cone[net] = source[0]
    for pin in new.cell(master)["inputs"]:
        if pin in pins and patch_cone(new, pins[pin], matched, cone) is None:
            return None
    return cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the start design")
    parser.add_argument("new", help="netlist synthesized from the changed RTL")
    parser.add_argument("--scope", required=True, help="register prefix that may change")
    parser.add_argument("--patch", required=True, help="patch file to write")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cells and nets")
    parser.add_argument("--depth", type=int, default=6, help="logic levels searched for a point")
    parser.add_argument("--cap", type=int, default=300000, help="decision nodes for one register")
    parser.add_argument("--liberty", nargs="*", default=None)
    arguments = parser.parse_args()

    # Read the cell functions
    paths = arguments.liberty
    if not paths:
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
        paths = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_TT_nldm_*.lib*"))
        paths = [path for path in paths if "SRAM" not in path and "FAKE" not in path]
        paths.append(f"{folder}/fakeregfile_128x64.lib")
    if not paths:
        raise SystemExit("find_patch: no Liberty file found")
    library = read_liberty(paths)
    library["_ALIAS_"] = {"inputs": ["A"], "outputs": {"Y": "A"}, "state": None, "kind": "comb"}
    print(f"find_patch: {len(library)} cells read from {len(paths)} Liberty files")

    old = Design(read_netlist(arguments.old), library, 1)
    new = Design(read_netlist(arguments.new), library, 1)
    for design, label in ((old, "start"), (new, "changed")):
        unknown = sorted({master for master, _ in design.instances.values() if master not in library})
        print(f"find_patch: {label} netlist has {len(design.instances)} cells, "
              f"{len(unknown)} masters without Liberty ({' '.join(unknown[:6])})")

    # Match the registers of both netlists
    correspondence = Correspondence(old, new, arguments.scope)
    old_values, new_values = correspondence.refine(1)
    unmatched = correspondence.unmatched()
    if unmatched:
        raise SystemExit(f"find_patch: {len(unmatched)} registers of the changed netlist match no start register, "
                         f"such as {unmatched[:6]}")
    outputs = [port for port in new.outputs if new_values.get(port) != old_values.get(port)]
    if outputs:
        raise SystemExit(f"find_patch: outputs change outside registers: {outputs[:8]}")
    outside = correspondence.changed(old_values, new_values)
    outside = [key for key in outside if not key.startswith(arguments.scope)]
    if outside:
        raise SystemExit(f"find_patch: registers outside {arguments.scope} change: {outside[:8]}")

    # Compare each register in scope exactly, in a diagram of its own
    scoped = sorted(key for key in new.data if key.startswith(arguments.scope))
    changed, opaque = [], []
    for key in scoped:
        bdd = Bdd(arguments.cap)
        variables = Variables(correspondence, bdd)
        variables.order([(old, [old.data[key][1]]), (new, [new.data[key][1]])])
        try:
            old_exact = Exact(old, variables, bdd)
            new_exact = Exact(new, variables, bdd)
            old_exact.build([old.data[key][1]])
            new_exact.build([new.data[key][1]])
        except OverflowError:
            opaque.append(key)
            continue
        if old_exact.values[old.data[key][1]] != new_exact.values[new.data[key][1]]:
            changed.append(key)
    print(f"find_patch: {len(scoped)} registers in scope, {len(opaque)} of them over {arguments.cap} "
          f"decision nodes and compared on random patterns only")
    if opaque:
        differ = set(correspondence.changed(old_values, new_values)) & set(opaque)
        if differ:
            raise SystemExit(f"find_patch: registers over the node cap differ: {sorted(differ)[:4]}")
    print(f"find_patch: {len(changed)} registers change their next state")
    for key in changed:
        print(f"  {key}")
    if not changed:
        raise SystemExit("find_patch: no difference found")

    # Build one diagram over the changed registers
    bdd = Bdd(arguments.cap * 4)
    variables = Variables(correspondence, bdd)
    variables.order([(old, [old.data[key][1] for key in changed]), (new, [new.data[key][1] for key in changed])])
    old_exact = Exact(old, variables, bdd)
    new_exact = Exact(new, variables, bdd)
    old_exact.build([old.data[key][1] for key in changed])
    new_exact.build([new.data[key][1] for key in changed])
    targets = {key: new_exact.values[new.data[key][1]] for key in changed}
    print(f"find_patch: {len(bdd.nodes)} decision nodes over the changed logic")

    added = []
    reconnected = []
    nets_made = 0
    while True:
        remaining = [key for key in changed if old_exact.values[old.data[key][1]] != targets[key]]
        if not remaining:
            break

        # Index the start netlist's nets by function
        # A port's net is taken only where no buffered copy exists, because a
        # port drives its input buffer alone.
        by_node = {0: "1'b0", 1: "1'b1"}
        ports = old.inputs | old.outputs_set
        for net, node in sorted(old_exact.values.items(), key=lambda item: item[0] in ports):
            if node is not None and not net.startswith("1'b"):
                by_node.setdefault(node, net)
        matched = {net: by_node[node] for net, node in new_exact.values.items()
                   if node is not None and node in by_node}

        # Try each load pin near the changed registers against each new net
        data_nets = [old.data[key][1] for key in remaining]
        remaining_data = set(data_nets)
        points = []
        for net in old.cone_nets(data_nets, arguments.depth):
            for name, pin in old.loads.get(net, []):
                if reaches(old, name, remaining_data):
                    points.append((name, pin, net))

        # Build the other registers that those points reach
        reached = set()
        for name, _, _ in points:
            master, pins = old.instances[name]
            if old.is_comb(name):
                for output in old.cell(master)["outputs"]:
                    if output in pins:
                        reached.add(pins[output])
                        for gate in old.fanout_gates(pins[output]):
                            gate_master, gate_pins = old.instances[gate]
                            reached.update(gate_pins[pin] for pin in old.cell(gate_master)["outputs"]
                                           if pin in gate_pins)
        related = [key for key, (_, net) in old.data.items()
                   if net in reached and key not in changed and old_exact.values.get(net) is None]
        skipped = 0
        for key in related:
            try:
                old_exact.build([old.data[key][1]])
            except OverflowError:
                skipped += 1
        if related:
            print(f"find_patch: {len(related) - skipped} more registers built, {skipped} over the cap")
        new_data = [new.data[key][1] for key in remaining]
        candidates = []
        for net in new.cone_nets(new_data, arguments.depth):
            if new_exact.values.get(net) is None:
                continue
            cone = patch_cone(new, net, matched)
            if cone is not None:
                candidates.append((len(cone), net, cone))
        candidates.sort(key=lambda item: (item[0], item[1]))
        print(f"find_patch: {len(remaining)} registers left, {len(points)} points, {len(candidates)} new nets")

        best = None
        for size, net, cone in candidates:
            if best and size > -best[0][1] and best[0][0] == len(remaining):
                break
            value = new_exact.values[net]
            for name, pin, old_net in points:
                if old_exact.values.get(old_net) == value:
                    continue
                fixed = try_points(old_exact, [(name, pin, old_net)], value, remaining, targets)
                if not fixed:
                    continue
                score = (fixed, -size, -leaves_dead(old, old_net, 1))
                if best is None or score > best[0]:
                    best = (score, net, cone, [(name, pin, old_net)])
        if best is None:
            raise SystemExit("find_patch: no single point repairs a changed register")

        # Join every load pin of the same net that the same value also repairs
        (fixed, negative_size, negative_dead), net, cone, pins = best
        name, pin, old_net = pins[0]
        for other_name, other_pin in old.loads.get(old_net, []):
            if (other_name, other_pin) == (name, pin):
                continue
            if leaves_dead(old, old_net, len(pins) + 1):
                continue
            trial = try_points(old_exact, pins + [(other_name, other_pin, old_net)],
                               new_exact.values[net], remaining, targets)
            if trial is not None and trial >= fixed:
                pins.append((other_name, other_pin, old_net))

        # Copy the new gates and move the pins
        mapping = dict(matched)
        for source_net in sorted(cone, key=lambda item: new.position[cone[item]]):
            gate = cone[source_net]
            master, gate_pins = new.instances[gate]
            cell_name = f"{arguments.prefix}cell{len(added)}"
            connections = {}
            for gate_pin, gate_net in gate_pins.items():
                if gate_net not in mapping:
                    mapping[gate_net] = f"{arguments.prefix}net{nets_made}"
                    nets_made += 1
                connections[gate_pin] = mapping[gate_net]
            added.append((cell_name, master, connections, gate))
            old.instances[cell_name] = (master, connections)
        target = mapping[net]
        for pin_name, pin_pin, pin_net in pins:
            old.instances[pin_name][1][pin_pin] = target
            reconnected.append((pin_name, pin_pin, pin_net, target))
        old.index()
        old.order()
        old_exact = Exact(old, variables, bdd)
        old_exact.build([old.data[key][1] for key in changed])
        print(f"find_patch: {len(cone)} gates added, {len(pins)} pins moved to {target}, "
              f"{fixed} registers repaired")

    # Check the patched netlist with other patterns
    check = Correspondence(old, new, arguments.scope)
    check.classes, check.polarity = correspondence.classes, correspondence.polarity
    old_values, new_values = check.refine(2)
    wrong = check.changed(old_values, new_values)
    wrong += [port for port in new.outputs if old_values.get(port) != new_values.get(port)]
    wrong += check.unmatched()
    if wrong:
        raise SystemExit(f"find_patch: the patched netlist differs at {wrong[:8]}")

    # List start gates left without a load
    dead = []
    for name, (master, pins) in old.instances.items():
        cell = old.cell(master)
        if cell and cell["kind"] == "comb" and not name.startswith(arguments.prefix):
            if all(not old.loads.get(pins[pin]) for pin in cell["outputs"] if pin in pins):
                if any(pin in pins for pin in cell["outputs"]):
                    dead.append(name)
    dead_before = count_dead(Design(read_netlist(arguments.old), library, 1), arguments.prefix)

    # Write the patch
    with open(arguments.patch, "w") as handle:
        handle.write(f"# Functional patch from {os.path.basename(arguments.new)}, written by eco/find_patch.py\n")
        for register in changed:
            handle.write(f"changed {register}\n")
        for cell_name, master, connections, gate in added:
            pins_text = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
            handle.write(f"cell {cell_name} {master} {pins_text}\n")
        for name, pin, before, after in reconnected:
            if not name.startswith(arguments.prefix):
                handle.write(f"move {name} {pin} {before} {after}\n")
    reconnected = [move for move in reconnected if not move[0].startswith(arguments.prefix)]
    print(f"find_patch: {len(changed)} registers, {len(added)} cells added, {len(reconnected)} pins moved, "
          f"{len(dead) - dead_before} start gates left without a load")
    print(f"find_patch: the patched netlist matches the changed one at every register and output "
          f"over {WIDTH} patterns of a second seed")
    print(f"find_patch: wrote {arguments.patch}")


def count_dead(design, prefix):
    count = 0
    for name, (master, pins) in design.instances.items():
        cell = design.cell(master)
        if cell and cell["kind"] == "comb":
            if any(pin in pins for pin in cell["outputs"]):
                if all(not design.loads.get(pins[pin]) for pin in cell["outputs"] if pin in pins):
                    count += 1
    return count


# Whether moving that many load pins off a net leaves its driving gate unread
def leaves_dead(design, net, moved):
    source = design.driver.get(net)
    if not source or not design.is_comb(source[0]):
        return 0
    master, pins = design.instances[source[0]]
    loads = sum(len(design.loads.get(pins[pin], [])) for pin in design.cell(master)["outputs"] if pin in pins)
    return 1 if loads <= moved else 0


# Whether a load pin's cell leads to one of the given data nets
def reaches(design, name, data_nets):
    master, pins = design.instances[name]
    cell = design.cell(master)
    if cell is None:
        return False
    if cell["kind"] == "flop":
        return pins.get("D") in data_nets
    if cell["kind"] != "comb":
        return False
    for output in cell["outputs"]:
        if output in pins:
            if pins[output] in data_nets:
                return True
            for gate in design.fanout_gates(pins[output]):
                gate_master, gate_pins = design.instances[gate]
                if any(gate_pins.get(pin) in data_nets for pin in design.cell(gate_master)["outputs"]):
                    return True
    return False


# Registers repaired when a function is forced onto load pins
# A point whose effect leaves the built region, or changes a register or
# output that must keep its function, is refused.
def try_points(exact, pins, value, remaining, targets):
    design = exact.design
    trial = dict(exact.values)
    forced = {(name, pin): value for name, pin, _ in pins}
    gates = set()
    for name, _, _ in pins:
        if design.is_comb(name):
            gates.add(name)
            master, gate_pins = design.instances[name]
            for output in design.cell(master)["outputs"]:
                if output in gate_pins:
                    gates.update(design.fanout_gates(gate_pins[output]))
    touched = set()
    bdd = exact.bdd
    mark, cap = len(bdd.nodes), bdd.cap
    bdd.cap = mark + 200000
    try:
        for gate in sorted(gates, key=lambda item: design.position[item]):
            master, gate_pins = design.instances[gate]
            outputs = [gate_pins[output] for output in design.cell(master)["outputs"] if output in gate_pins]
            if any(net not in exact.values for net in outputs):
                return None
            exact.evaluate(gate, trial, forced)
            touched.update(outputs)
    except OverflowError:
        return None
    finally:
        bdd.cap = cap
        if len(bdd.nodes) > exact.base + 500000:
            bdd.rollback(exact.base)
    for net in touched:
        if net in design.outputs_set and trial[net] != exact.values[net]:
            return None
    fixed = 0
    for key, (register, data) in design.data.items():
        if (register, "D") in forced:
            current = forced[(register, "D")]
        elif data in touched:
            current = trial[data]
        else:
            continue
        if key in remaining:
            if current == targets[key]:
                fixed += 1
        elif current != exact.values.get(data):
            return None
    return fixed


if __name__ == "__main__":
    sys.exit(main())
