# Random signatures only propose which released nets a copied cone may reuse. ABC proves each reuse and each
# unchanged register input, and sign-off's equivalence check proves the result.

import argparse
import json
import re
import subprocess
import sys

import numpy as np

WORDS = 1024
LEAST_ONES = 24


# liberty: direction, clock flag and function of each pin
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth:
                    brace = body.find("{", position)
                    close = body.find("}", position)
                    if brace != -1 and brace < close:
                        depth += 1
                        position = brace + 1
                    else:
                        depth -= 1
                        position = close + 1
                pin_body = body[pin_start:position]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[bus.end():])
                clock = re.match(r"[^{}]*\bclock\s*:\s*true", body[bus.end():])
                pins.setdefault(bus.group(1), {"direction": direction.group(1) if direction else "input",
                                               "function": None, "clock": bool(clock), "bus": True})
                sequential = True
            for pin_name, pin_info in pins.items():
                if pin_info["direction"] is None:
                    bus = pins.get(pin_name.split("[")[0]) if "[" in pin_name else None
                    pin_info["direction"] = bus["direction"] if bus and bus["direction"] else "input"
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# liberty functions as Python expressions over numpy words
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^]|\d", function)
    position = 0

    def expression():
        nonlocal position
        left = term()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            right = term()
            left = f"({left} {'^' if operator == '^' else '|'} {right})"
        return left

    def term():
        nonlocal position
        left = factor()
        while position < len(tokens) and (tokens[position] in ("*", "&") or tokens[position] == "(" or
                                          tokens[position] == "!" or re.match(r"[A-Za-z_]", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            right = factor()
            left = f"({left} & {right})"
        return left

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = f"(~{factor()})"
        elif token == "(":
            value = expression()
            position += 1
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "ONE"
        else:
            value = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(~{value})"
        return value

    source = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function!r}")
    return source


def pin_of(cell, pin):
    found = cell["pins"].get(pin)
    if found is None and "[" in pin:
        found = cell["pins"].get(pin[:pin.index("[")])
    return found


def truth_rows(function, inputs):
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    variables = {}
    for index, name in enumerate(inputs):
        pattern = 0
        for row in range(size):
            if (row >> index) & 1:
                pattern |= 1 << row
        variables[name] = pattern
    value = eval(compile_function(function), {"ZERO": 0, "ONE": mask, "v": variables}) & mask
    return [row for row in range(size) if (value >> row) & 1]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.buses = {}
        self.read(path)
        self.index()

    # Synthesis names a register by its signal and its flop kind, and the kind can change with the logic around it
    # (an enable found or not). Such a register takes the released name.
    def adopt_names(self, other):
        base = {}
        for name in other.instances:
            base.setdefault(re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", name), []).append(name)
        renamed = {}
        for name in self.instances:
            if name in other.instances or not self.leaf(name):
                continue
            found = base.get(re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", name), [])
            if len(found) == 1 and found[0] not in self.instances:
                renamed[name] = found[0]
        self.instances = {renamed.get(name, name): cell for name, cell in self.instances.items()}
        self.index()
        return renamed

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            info = self.cells.get(master)
            if info is None:
                raise SystemExit(f"error: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                pin_info = pin_of(info, pin)
                if pin_info is None:
                    raise SystemExit(f"error: {master} has no pin {pin} ({name})")
                if pin_info["direction"] == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(text):
        text = text.strip()
        # escaped names keep their brackets escaped, as the database writes them
        if text.startswith("\\"):
            return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
        if text in ("1'b0", "1'h0"):
            return "<0>"
        if text in ("1'b1", "1'h1"):
            return "<1>"
        return text

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", body)
        for statement in statements:
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [self.net_name(name) for name in re.findall(r"\\\S+|[\w$]+", match.group(5))]
                if match.group(2):
                    for name in names:
                        self.buses[name] = (int(match.group(3)), int(match.group(4)))
                if keyword == "wire":
                    continue
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*$", statement + " ")
                if not match:
                    raise SystemExit(f"error: unparsed statement: {statement[:120]}")
                self.aliases[self.net_name(match.group(1))] = self.net_name(match.group(2))
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"error: unparsed statement: {statement[:120]}")
            master = match.group(1)
            name = self.net_name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net_name(bit)
                elif net.strip() in self.buses:
                    high, low = self.buses[net.strip()]
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{pin}[{bit - min(high, low)}]"] = f"{net.strip()}[{bit}]"
                elif re.fullmatch(r"[\w$]+\[\d+:\d+\]", net.strip()):
                    base, high, low = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", net.strip()).groups()
                    for bit in range(int(low), int(high) + 1):
                        pins[f"{pin}[{bit - int(low)}]"] = f"{base}[{bit}]"
                else:
                    pins[pin] = self.net_name(net) if net.strip() else None
            self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaf(self, name):
        master = self.instances[name][0]
        return self.cells[master]["sequential"] or not any(
            pin["function"] for pin in self.cells[master]["pins"].values() if pin["direction"] == "output")

    def simulate(self, leaf_values, rng):
        values = {"<0>": np.zeros(WORDS, np.uint64), "<1>": np.full(WORDS, ~np.uint64(0), np.uint64)}
        compiled = {}
        for net in self.inputs:
            values[net] = leaf_values("port", net, None)
        for name in self.instances:
            if self.leaf(name):
                master, pins = self.instances[name]
                for pin, net in pins.items():
                    if net is not None and pin_of(self.cells[master], pin)["direction"] == "output":
                        values[net] = leaf_values("cell", name, pin)

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                resolved = self.resolve(current)
                if resolved != current:
                    if resolved in values:
                        values[current] = values[resolved]
                        stack.pop()
                    else:
                        stack.append(resolved)
                    continue
                driver = self.drivers.get(current)
                if driver is None:
                    values[current] = values["<0>"]
                    stack.pop()
                    continue
                name, pin = driver
                master, pins = self.instances[name]
                inputs = [other for other, pin_info in self.cells[master]["pins"].items()
                          if pin_info["direction"] != "output" and pins.get(other) is not None]
                missing = [pins[other] for other in inputs if pins[other] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(compile_function(self.cells[master]["pins"][pin]["function"]), key[0], "eval")
                variables = {other: values[pins[other]] for other in inputs}
                for other, pin_info in self.cells[master]["pins"].items():
                    if pin_info["direction"] != "output" and other not in variables:
                        variables[other] = values["<0>"]
                values[current] = eval(compiled[key], {"ZERO": values["<0>"], "ONE": values["<1>"], "v": variables})
                stack.pop()
            return values[net]

        for net in list(self.drivers) + list(self.loads) + self.outputs:
            evaluate(net)
        return values


def blif_cone(netlist, prefix, roots, leaf_name, handle, written):
    stack = list(roots)
    while stack:
        net = netlist.resolve(stack.pop())
        if (prefix, net) in written:
            continue
        written.add((prefix, net))
        target = f"{prefix}{net}"
        if net in ("<0>", "<1>"):
            print(f".names {target}" + ("\n1" if net == "<1>" else ""), file=handle)
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.inputs:
                print(f".names {leaf_name('port', net, None)} {target}\n1 1", file=handle)
            else:
                print(f".names {target}", file=handle)
            continue
        name, pin = driver
        master, pins = netlist.instances[name]
        if netlist.leaf(name):
            if pin == "Q_N":
                print(f".names {leaf_name('cell', name, 'Q')} {target}\n0 1", file=handle)
            else:
                print(f".names {leaf_name('cell', name, pin)} {target}\n1 1", file=handle)
            continue
        function = netlist.cells[master]["pins"][pin]["function"]
        inputs = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", function)))
        rows = truth_rows(function, inputs)
        sources = []
        for other in inputs:
            other_net = pins.get(other)
            other_net = "<0>" if other_net is None else other_net
            sources.append(f"{prefix}{netlist.resolve(other_net)}")
            stack.append(other_net)
        print(f".names {' '.join(sources)} {target}", file=handle)
        for row in rows:
            print("".join("1" if (row >> index) & 1 else "0" for index in range(len(inputs))) + " 1", file=handle)


# pairs of (released net, changed net) proved equal by ABC's functional reduction; an unproved pair counts as different
def prove_pairs(released, changed, pairs, work, hold):
    leaves = {}

    def leaf_name(kind, name, pin):
        if kind == "port" and name in hold:
            return f"hold_{hold[name]}"
        key = f"l:{kind}:{name}:{pin}"
        leaves.setdefault(key, True)
        return key

    blif = f"{work}.blif"
    with open(blif, "w") as handle:
        body = []

        class Collect:
            def write(self, text):
                body.append(text)

        collector = Collect()
        written = set()
        blif_cone(released, "o:", [pair[0] for pair in pairs], leaf_name, collector, written)
        blif_cone(changed, "n:", [pair[1] for pair in pairs], leaf_name, collector, written)
        print(".model miter", file=handle)
        print(".inputs " + " ".join(leaves), file=handle)
        print(".outputs " + " ".join(f"x{index}" for index in range(len(pairs))), file=handle)
        print(".names hold_0\n.names hold_1\n1", file=handle)
        handle.write("".join(body))
        for index, (old, new) in enumerate(pairs):
            print(f".names o:{released.resolve(old)} n:{changed.resolve(new)} x{index}\n10 1\n01 1", file=handle)
        print(".end", file=handle)
    result = f"{work}_reduced.blif"
    command = f"read_blif {blif}; strash; fraig -C 2000; write_blif {result}"
    subprocess.run(["yosys-abc", "-q", command], check=True, stdout=subprocess.DEVNULL)
    constant = set()
    text = open(result).read()
    for match in re.finditer(r"\.names ([^\n]*)\n((?:[01-]+ ?[01]?\n)*)", text):
        names = match.group(1).split()
        if len(names) == 1 and not match.group(2).strip():
            constant.add(names[0])
    proved = {index for index in range(len(pairs)) if f"x{index}" in constant}
    return proved


# a copy of a netlist with new cells and moved pins; a pin value is a pair of kind and net
def derived(base, new_cells, moves):
    other = Netlist.__new__(Netlist)
    other.cells = base.cells
    other.inputs, other.outputs, other.aliases, other.buses = base.inputs, base.outputs, base.aliases, base.buses
    other.instances = dict(base.instances)
    for name, cell in new_cells.items():
        other.instances[name] = (cell["master"], {pin: value[1] for pin, value in cell["pins"].items()})
    for (name, pin), value in moves.items():
        master, pins = other.instances[name]
        other.instances[name] = (master, {**pins, pin: value[1]})
    other.index()
    return other


def endpoint_net(netlist, endpoint):
    if endpoint[0] == "port":
        return netlist.resolve(endpoint[1])
    return netlist.resolve(netlist.instances[endpoint[1]][1].get(endpoint[2]) or "<0>")


def ones(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


# nets by signature, for reuse; near-constant ones are left out
def signatures(netlist, values):
    total_bits = WORDS * 64
    found = {}
    for net, value in values.items():
        if net.startswith("<") or netlist.resolve(net) != net:
            continue
        count = ones(value)
        if count < LEAST_ONES or count > total_bits - LEAST_ONES:
            continue
        found.setdefault(value.tobytes(), net)
    return found


# a cone of the changed netlist copied onto a base netlist, down to the base's registers, ports and reused nets
class Copy:
    def __init__(self, base, changed, changed_values, by_signature, refused, prefix, new_cells, new_nets,
                 exclude=frozenset()):
        self.base = base
        self.changed = changed
        self.changed_values = changed_values
        self.by_signature = by_signature
        self.refused = refused
        self.prefix = prefix
        self.cells = new_cells
        self.nets = new_nets
        self.exclude = exclude
        self.mapped = {}
        self.reused = []

    def kind(self, net):
        return "new" if net in self.nets else "old"

    def new_net(self):
        output = f"{self.prefix}net_{len(self.nets)}"
        while output in self.nets:
            output += "_"
        self.nets[output] = True
        return output

    def new_cell(self, cell):
        name = f"{self.prefix}{len(self.cells)}"
        while name in self.cells:
            name += "_"
        self.cells[name] = cell

    def inverter(self, source):
        output = self.new_net()
        self.new_cell({"master": "sg13g2_inv_1", "pins": {"A": list(source), "Y": ["new", output]}})
        return ("new", output)

    def map(self, net):
        changed = self.changed
        net = changed.resolve(net)
        if net in self.mapped:
            return self.mapped[net]
        if net in ("<0>", "<1>"):
            self.mapped[net] = net
            return net
        driver = changed.drivers.get(net)
        if driver is not None and changed.leaf(driver[0]):
            name, pin = driver
            base_pin_net = self.base.instances[name][1].get(pin)
            if base_pin_net is None:
                other = "Q_N" if pin == "Q" else "Q" if pin == "Q_N" else None
                if other and self.base.instances[name][1].get(other) is not None:
                    other_net = self.base.instances[name][1][other]
                    self.mapped[net] = self.inverter((self.kind(other_net), other_net))
                    return self.mapped[net]
                sys.exit(f"error: {name}/{pin} is open in the released netlist")
            self.mapped[net] = (self.kind(base_pin_net), base_pin_net)
            return self.mapped[net]
        if driver is None:
            self.mapped[net] = ("old", net) if net in changed.inputs else "<0>"
            return self.mapped[net]
        reuse = None if net in self.refused else self.by_signature.get(self.changed_values[net].tobytes())
        if reuse is not None and reuse not in self.exclude:
            self.mapped[net] = (self.kind(reuse), reuse)
            self.reused.append((reuse, net))
            return self.mapped[net]
        name, pin = driver
        master, pins = changed.instances[name]
        if changed.cells[master]["pins"][pin]["function"] == "A":
            self.mapped[net] = self.map(pins["A"])
            return self.mapped[net]
        output = self.new_net()
        self.mapped[net] = ("new", output)
        cell = {"master": master, "pins": {}}
        self.new_cell(cell)
        for other, other_net in pins.items():
            if other == pin:
                cell["pins"][other] = ["new", output]
            elif other_net is not None:
                source = self.map(other_net)
                cell["pins"][other] = list(source) if isinstance(source, tuple) else ["const", source]
        return self.mapped[net]

    def trial(self, net):
        trial = Copy(self.base, self.changed, self.changed_values, self.by_signature, self.refused, self.prefix,
                     dict(self.cells), dict(self.nets), self.exclude)
        trial.mapped = dict(self.mapped)
        trial.map(net)
        return len(trial.cells) - len(self.cells)


# fan-out of each net in the gates, the register inputs and ports that it reaches, and a topological order
class Graph:
    def __init__(self, netlist, endpoints):
        self.netlist = netlist
        consumers = {}
        for net, loads in netlist.loads.items():
            consumers.setdefault(netlist.resolve(net), []).extend(loads)
        index = {}
        self.ends = {}
        for position, endpoint in enumerate(endpoints):
            if endpoint[0] == "cell":
                index[(endpoint[1], endpoint[2])] = position
            else:
                self.ends.setdefault(netlist.resolve(endpoint[1]), []).append(position)
        self.successors = {}
        self.consumers = consumers
        for net, loads in consumers.items():
            for name, pin in loads:
                if netlist.leaf(name):
                    position = index.get((name, pin))
                    if position is not None:
                        self.ends.setdefault(net, []).append(position)
                    continue
                master, pins = netlist.instances[name]
                for other, other_net in pins.items():
                    if other_net is not None and pin_of(netlist.cells[master], other)["direction"] == "output":
                        self.successors.setdefault(net, []).append(netlist.resolve(other_net))
        self.gates = [net for net, (name, pin) in netlist.drivers.items()
                      if not netlist.leaf(name) and netlist.resolve(net) == net]
        gate_set = set(self.gates)
        self.order = {}
        for start in self.gates:
            if start in self.order:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    self.order.setdefault(net, len(self.order))
                    continue
                if net in self.order:
                    continue
                stack.append((net, True))
                for other in self.inputs(net):
                    if other in gate_set and other not in self.order:
                        stack.append((other, False))
        self.reach = {}
        for net in sorted(self.gates, key=lambda net: -self.order[net]):
            bits = 0
            for position in self.ends.get(net, []):
                bits |= 1 << position
            for other in self.successors.get(net, []):
                bits |= self.reach.get(other, 0)
            self.reach[net] = bits
        self.compiled = {}

    def inputs(self, net):
        name, pin = self.netlist.drivers[net]
        master, pins = self.netlist.instances[name]
        return [self.netlist.resolve(other_net) for other, other_net in pins.items()
                if other_net is not None and pin_of(self.netlist.cells[master], other)["direction"] != "output"]

    def fanout(self, net):
        seen = {net}
        stack = [net]
        while stack:
            for other in self.successors.get(stack.pop(), []):
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        return seen

    # register inputs and ports behind a net held at a value, the rest of the netlist as simulated
    def hold(self, net, value, values, cone):
        netlist = self.netlist
        override = {net: value}
        for current in sorted(cone - {net}, key=lambda other: self.order.get(other, -1)):
            name, pin = netlist.drivers[current]
            master, pins = netlist.instances[name]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(compile_function(netlist.cells[master]["pins"][pin]["function"]),
                                             master, "eval")
            variables = {}
            for other, info in netlist.cells[master]["pins"].items():
                if info["direction"] == "output":
                    continue
                other_net = pins.get(other)
                if other_net is None:
                    variables[other] = values["<0>"]
                else:
                    other_net = netlist.resolve(other_net)
                    variables[other] = override[other_net] if other_net in override else values[other_net]
            override[current] = eval(self.compiled[key], {"ZERO": values["<0>"], "ONE": values["<1>"], "v": variables})
        result = {}
        for current in cone:
            for position in self.ends.get(current, []):
                result[position] = override[current]
        return result


def positions(bits):
    found = []
    while bits:
        low = bits & -bits
        found.append(low.bit_length() - 1)
        bits ^= low
    return found


# Rectification: a released net whose loads, given a new function, put a group of changed endpoints right and leave
# the rest of its fan-out as it was. Simulation finds the net and the new function's care set, the function comes
# from a released net, its complement or a cone of the changed netlist, and ABC proves each round's endpoints.
def rectify(released, changed, endpoints, targets, wrong_at_start, leaf_values, changed_values, arguments, report,
            hold):
    new_cells, new_nets, moves = {}, {}, {}
    fixed = set()
    refused = set()
    outputs = {released.resolve(port) for port in released.outputs}
    changed_gates = [net for net, (name, pin) in changed.drivers.items()
                     if not changed.leaf(name) and changed.resolve(net) == net]
    changed_matrix = np.stack([changed_values[net] for net in changed_gates]) if changed_gates else None
    for round_index in range(12):
        patched = derived(released, new_cells, moves)
        values = patched.simulate(leaf_values, None)
        current = [endpoint_net(patched, endpoint) for endpoint in endpoints]
        wrong = {index for index in range(len(endpoints)) if not np.array_equal(values[current[index]], targets[index])}
        if not wrong:
            break
        graph = Graph(patched, endpoints)
        wrong_bits = 0
        for index in wrong:
            wrong_bits |= 1 << index
        candidates = [net for net in graph.gates if graph.reach[net] & wrong_bits and net not in outputs and
                      bin(graph.reach[net]).count("1") <= 600]
        candidates.sort(key=lambda net: (-bin(graph.reach[net] & wrong_bits).count("1"), graph.order[net]))
        candidates = [net for net in candidates if bin(graph.reach[net] & wrong_bits).count("1") >= 2][:1500]
        nets = [net for net in values if not net.startswith("<") and patched.resolve(net) == net]
        matrix = np.stack([values[net] for net in nets])
        by_signature = signatures(patched, values)
        base = Copy(patched, changed, changed_values, by_signature, set(), arguments.prefix, new_cells, new_nets)
        plans = []
        zero, full = values["<0>"], values["<1>"]
        for net in candidates:
            cone = graph.fanout(net)
            low = graph.hold(net, zero, values, cone)
            high = graph.hold(net, full, values, cone)
            need_high = zero.copy()
            need_low = zero.copy()
            for index in low:
                if index not in wrong:
                    need_high |= low[index] ^ targets[index]
                    need_low |= high[index] ^ targets[index]
            if (need_high & need_low).any():
                continue
            # a wrong endpoint that some value of the net puts right at every point votes for the value that it
            # needs; where the votes split, the majority wins and the others stay for the copied cones
            fixable = []
            for index in sorted(low):
                if index not in wrong:
                    continue
                bad_low = low[index] ^ targets[index]
                bad_high = high[index] ^ targets[index]
                if not (bad_low & bad_high).any():
                    fixable.append((index, bad_low, bad_high))
            all_high = need_high.copy()
            all_low = need_low.copy()
            for index, bad_low, bad_high in fixable:
                all_high |= bad_low
                all_low |= bad_high
            split = all_high & all_low
            choose_high = all_high & ~split
            choose_low = all_low & ~split
            if split.any():
                words = np.nonzero(split)[0]
                votes = np.zeros(len(words) * 64, np.int64)
                for index, bad_low, bad_high in fixable:
                    votes += np.unpackbits((bad_low[words] & split[words]).view(np.uint8)).astype(np.int64)
                    votes -= np.unpackbits((bad_high[words] & split[words]).view(np.uint8)).astype(np.int64)
                high_words = np.packbits(votes > 0).view(np.uint64)
                high_words &= split[words]
                high_words &= ~need_low[words]
                high_words |= need_high[words] & split[words]
                choose_high[words] |= high_words
                choose_low[words] |= split[words] & ~high_words
            fixes = [index for index, bad_low, bad_high in fixable
                     if not (bad_low & choose_low).any() and not (bad_high & choose_high).any()]
            for index, bad_low, bad_high in fixable:
                if index in fixes:
                    need_high |= bad_low
                    need_low |= bad_high
            if len(fixes) < 2 or not need_high.any() or not need_low.any():
                continue
            choice = None
            words = np.nonzero(need_high)[0]
            for source, rows in (("released", matrix), ("changed", changed_matrix)):
                if rows is None:
                    continue
                for invert in (False, True):
                    picked = ~rows[:, words] if invert else rows[:, words]
                    match = np.nonzero(((picked & need_high[words]) == need_high[words]).all(axis=1))[0]
                    if len(match):
                        values_matched = ~rows[match] if invert else rows[match]
                        match = match[~(values_matched & need_low).any(axis=1)]
                    for row in match[:16]:
                        name = (nets if source == "released" else changed_gates)[row]
                        if source == "released":
                            if name in cone or (net, name) in refused:
                                continue
                            cost = 1 if invert else 0
                        else:
                            if (net, name) in refused:
                                continue
                            base.exclude = frozenset(cone)
                            cost = base.trial(name) + (1 if invert else 0)
                        if choice is None or cost < choice[0]:
                            choice = (cost, source, name, invert)
                    if choice is not None and choice[0] == 0:
                        break
                if choice is not None and choice[0] <= 1:
                    break
            if choice is None or (net, choice[2]) in refused:
                continue
            plans.append((len(fixes), -choice[0], net, choice, fixes, cone))
        plans.sort(key=lambda plan: (-plan[0], -plan[1], graph.order[plan[2]]))
        taken = 0
        snapshot = (dict(new_cells), dict(new_nets), dict(moves))
        applied = []
        state = Copy(patched, changed, changed_values, by_signature, set(), arguments.prefix, new_cells, new_nets)
        for count, cost, net, (_, source, name, invert), fixes, cone in plans:
            if graph.reach[net] & taken:
                continue
            if any(net in other[5] or other[0] in cone for other in applied):
                continue
            taken |= graph.reach[net]
            if source == "released":
                target = (state.kind(name), name)
            else:
                state.exclude = frozenset(cone)
                target = state.map(name)
                if not isinstance(target, tuple):
                    continue
            if invert:
                target = state.inverter(target)
            for load_name, load_pin in graph.consumers.get(net, []):
                if load_name in new_cells:
                    new_cells[load_name]["pins"][load_pin] = list(target)
                else:
                    moves[(load_name, load_pin)] = list(target)
            applied.append((net, name, source, invert, fixes, cone))
        if not applied:
            break
        after = derived(released, new_cells, moves)
        after_values = after.simulate(leaf_values, None)
        claimed = sorted({index for plan in applied for index in plan[4]} |
                         {index for plan in applied for index in positions(graph.reach[plan[0]]) if index not in wrong})
        pairs = [(endpoint_net(after, endpoints[index]), endpoints[index][3]) for index in claimed]
        differ = {claimed[position] for position, (old, new) in enumerate(pairs)
                  if not np.array_equal(after_values[after.resolve(old)], targets[claimed[position]])}
        proved = prove_pairs(after, changed, pairs, f"{arguments.work}_rectify", hold)
        failed = {claimed[position] for position in range(len(pairs)) if position not in proved} | differ
        bad = [plan for plan in applied if failed & (set(plan[4]) | set(positions(graph.reach[plan[0]])))]
        print(f"rectification round {round_index + 1}: {len(wrong)} endpoints differ, {len(candidates)} nets tried, "
              f"{len(plans)} could serve, {len(applied)} taken, {len(bad)} refused by ABC, "
              f"{len(new_cells) - len(snapshot[0])} cells", file=report)
        for net, name, source, invert, fixes, cone in applied:
            print(f"  net {net}: {len(fixes)} endpoints, from {'the complement of ' if invert else ''}{source} net "
                  f"{name}{' (refused)' if any(plan[0] == net for plan in bad) else ''}", file=report)
        if bad:
            new_cells, new_nets, moves = snapshot
            refused |= {(plan[0], plan[1]) for plan in bad}
            continue
        fixed |= {index for plan in applied for index in plan[4]}
    return {"cells": new_cells, "nets": new_nets, "moves": moves, "fixed": fixed & wrong_at_start}


# An endpoint left wrong whose changed value only adds ones to its present value takes one AND-OR gate in front of it,
# X = A1 & A2 | B1, with the present net on B1 and two nets of the changed released netlist on A1 and A2. Simulation
# proposes the pairs, and ABC proves each one taken.
def repair_endpoints(released, changed, changed_values, patch, values, endpoints, targets, left, prefix, report, work,
                     hold):
    patched = derived(released, patch["cells"], patch["moves"])
    nets = [net for net in values if not net.startswith("<") and patched.resolve(net) == net]
    matrix = np.stack([values[net] for net in nets])
    row_of_signature = {}
    for row, net in enumerate(nets):
        row_of_signature.setdefault(values[net].tobytes(), []).append(row)

    # nets of the changed netlist near a register input, found again in the released one by signature: a rare
    # condition such as an address decode leaves random patterns too few to tell an event from other nets
    def near(net, depth=8):
        found = set()
        frontier = [changed.resolve(net)]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = changed.drivers.get(current)
                if driver is None:
                    continue
                master, pins = changed.instances[driver[0]]
                for other, other_net in pins.items():
                    if other_net is None or pin_of(changed.cells[master], other)["direction"] == "output":
                        continue
                    other_net = changed.resolve(other_net)
                    if other_net in changed_values and ones(changed_values[other_net]) >= LEAST_ONES:
                        found.update(row_of_signature.get(changed_values[other_net].tobytes(), []))
                    if not changed.leaf(driver[0]):
                        following.append(other_net)
            frontier = following
        return found
    repaired = set()
    for index in left:
        endpoint = endpoints[index]
        if endpoint[0] != "cell":
            continue
        current = endpoint_net(patched, endpoint)
        present = values[current]
        target = targets[index]
        up = target & ~present
        if (present & ~target).any() or not up.any():
            print(f"  {endpoint[1]}/{endpoint[2]}: its change also clears ones", file=report)
            continue
        words = np.nonzero(up)[0]
        covering = np.nonzero(((matrix[:, words] & up[words]) == up[words]).all(axis=1))[0]
        # the gate drives a register input only, so that no net that it takes can close a loop
        covering = np.array([row for row in covering if nets[row] != current], dtype=np.int64)
        excess = sorted((ones(matrix[row] & ~target), row) for row in covering)
        close = near(endpoint[3])
        pairs = []
        for count, first in excess[:64]:
            if count == 0 or len(pairs) >= 12:
                continue
            bad = matrix[first] & ~target
            bad_words = np.nonzero(bad)[0]
            fits = covering[~(matrix[covering][:, bad_words] & bad[bad_words]).any(axis=1)]
            fits = sorted((row not in close, position, row) for position, row in enumerate(fits) if row != first)
            pairs += [(first, row) for _, _, row in fits[:3]]
        done = False
        for first, second in pairs[:12]:
            first, second = nets[first], nets[second]
            cells = dict(patch["cells"])
            new_nets = dict(patch["nets"])
            moves = dict(patch["moves"])
            output = f"{prefix}net_{len(new_nets)}"
            while output in new_nets:
                output += "_"
            new_nets[output] = True
            name = f"{prefix}{len(cells)}"
            while name in cells:
                name += "_"
            kind = lambda net: "new" if net in new_nets else "old"
            cells[name] = {"master": "sg13g2_a21o_1",
                           "pins": {"A1": [kind(first), first], "A2": [kind(second), second],
                                    "B1": [kind(current), current], "X": ["new", output]}}
            moves[(endpoint[1], endpoint[2])] = ["new", output]
            trial = derived(released, cells, moves)
            proved = prove_pairs(trial, changed, [(endpoint_net(trial, endpoint), endpoint[3])], f"{work}_gate", hold)
            print(f"  {endpoint[1]}/{endpoint[2]}: {current} | {first} & {second}: "
                  f"{'proved' if proved else 'refused by ABC'}", file=report)
            if proved:
                patch["cells"], patch["nets"], patch["moves"] = cells, new_nets, moves
                repaired.add(index)
                done = True
                break
        if not done and not pairs:
            print(f"  {endpoint[1]}/{endpoint[2]}: no pair of nets found", file=report)
    return repaired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=1024, help="64-bit words of random patterns for each net")
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"])
    arguments = parser.parse_args()
    globals()["WORDS"] = arguments.words

    cells = read_liberty(arguments.liberty)
    released = Netlist(arguments.released, cells)
    changed = Netlist(arguments.changed, cells)
    report = open(arguments.report, "w")

    # cut points: the changed netlist's registers, gates and macros must all stand in the released one
    renamed = changed.adopt_names(released)
    print(f"registers matched by signal name: {len(renamed)}", file=report)
    for name, released_name in sorted(renamed.items()):
        print(f"  {name} as {released_name}", file=report)
    changed_leaves = [name for name in changed.instances if changed.leaf(name)]
    missing = [name for name in changed_leaves if name not in released.instances]
    if missing:
        sys.exit(f"error: {len(missing)} registers or macros of the changed netlist are not in the released one, "
                 f"such as {missing[:5]}")

    rng = np.random.default_rng(arguments.seed)
    drawn = {}
    hold = dict(item.split("=") for item in arguments.hold)

    def leaf_values(kind, name, pin):
        if kind == "port" and name in hold:
            return np.full(WORDS, ~np.uint64(0) if hold[name] == "1" else 0, np.uint64)
        key = (kind, name, "Q" if pin == "Q_N" else pin)
        if key not in drawn:
            drawn[key] = rng.integers(0, 2 ** 63, WORDS, dtype=np.uint64) * np.uint64(2) + \
                rng.integers(0, 2, WORDS, dtype=np.uint64)
        value = drawn[key]
        return ~value if pin == "Q_N" else value

    changed_values = changed.simulate(leaf_values, rng)
    released_values = released.simulate(leaf_values, rng)

    def skipped(port):
        return any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port)
                   for pattern in arguments.inserted)

    # endpoints: a differing signature is a change, and an equal one must be proved
    endpoints = []
    for name in changed_leaves:
        master, pins = changed.instances[name]
        released_pins = released.instances[name][1]
        for pin, net in pins.items():
            pin_info = pin_of(cells[master], pin)
            if pin_info["direction"] == "output" or pin_info["clock"]:
                continue
            endpoints.append(("cell", name, pin, net if net is not None else "<0>",
                              released_pins.get(pin) or "<0>"))
    for port in changed.outputs:
        if not skipped(port):
            endpoints.append(("port", port, None, port, port))
    changed_endpoints = []
    candidates = []
    for endpoint in endpoints:
        new_value = changed_values[changed.resolve(endpoint[3])]
        old_value = released_values[released.resolve(endpoint[4])]
        if np.array_equal(new_value, old_value):
            candidates.append(endpoint)
        else:
            changed_endpoints.append(endpoint)
    print(f"endpoints: {len(endpoints)}, {len(changed_endpoints)} differ in simulation", file=report)
    proved = prove_pairs(released, changed, [(endpoint[4], endpoint[3]) for endpoint in candidates],
                         f"{arguments.work}_endpoints", hold)
    unproved = [endpoint for index, endpoint in enumerate(candidates) if index not in proved]
    print(f"endpoints equal in simulation: {len(candidates)}, {len(proved)} proved, {len(unproved)} not", file=report)
    changed_endpoints += unproved
    print(f"changed endpoints: {len(changed_endpoints)}", file=report)

    targets = [changed_values[changed.resolve(endpoint[3])] for endpoint in endpoints]
    position_of = {endpoint: index for index, endpoint in enumerate(endpoints)}
    wrong_at_start = {position_of[endpoint] for endpoint in changed_endpoints}

    # first the change is sought at single nets of the released logic, such as a clear decode, whose new function
    # puts right whole groups of changed register inputs; what is left is copied cone by cone
    patch = rectify(released, changed, endpoints, targets, wrong_at_start, leaf_values, changed_values,
                    arguments, report, hold)
    patched = derived(released, patch["cells"], patch["moves"])
    patched_values = patched.simulate(leaf_values, rng)
    # a changed endpoint that the rectified nets have put right, which simulation alone may not show, is proved so
    rest = [index for index in sorted(wrong_at_start) if index not in patch["fixed"]]
    rest_pairs = [(endpoint_net(patched, endpoints[index]), endpoints[index][3]) for index in rest]
    rest_equal = [position for position, index in enumerate(rest)
                  if np.array_equal(patched_values[rest_pairs[position][0]], targets[index])]
    rest_proved = prove_pairs(patched, changed, [rest_pairs[position] for position in rest_equal],
                              f"{arguments.work}_rest", hold) if rest_equal else set()
    put_right = {rest[rest_equal[position]] for position in rest_proved}
    patch["fixed"] |= put_right
    print(f"changed endpoints put right by the rectified nets without being counted: {len(put_right)}", file=report)
    left = [index for index in rest if index not in put_right]

    # endpoints that one gate in front of them puts right, each proved, before any cone is copied
    print("endpoints tried with one AND-OR gate:", file=report)
    repaired = repair_endpoints(released, changed, changed_values, patch, patched_values, endpoints, targets, left, arguments.prefix,
                                report, arguments.work, hold)
    if repaired:
        patch["fixed"] |= repaired
        patched = derived(released, patch["cells"], patch["moves"])
        patched_values = patched.simulate(leaf_values, rng)
        left = [index for index in left if index not in repaired]
    print(f"changed endpoints left to copied cones: {len(left)}", file=report)

    by_signature = signatures(patched, patched_values)
    refused = set()
    for attempt in range(8):
        state = Copy(patched, changed, changed_values, by_signature, refused, arguments.prefix,
                     dict(patch["cells"]), dict(patch["nets"]))
        sources = {index: state.map(endpoints[index][3]) for index in left}
        reused = state.reused
        proved = prove_pairs(patched, changed, reused, f"{arguments.work}_reuse", hold) if reused else set()
        failed = [pair for index, pair in enumerate(reused) if index not in proved]
        print(f"attempt {attempt + 1}: {len(state.cells) - len(patch['cells'])} cells, {len(reused)} nets reused, "
              f"{len(failed)} refused", file=report)
        if not failed:
            break
        refused |= {pair[1] for pair in failed}
    else:
        sys.exit("error: reused nets still refused after 8 attempts")
    new_cells, new_nets = state.cells, state.nets
    moves = dict(patch["moves"])
    for index, source in sources.items():
        kind, name, pin = endpoints[index][:3]
        if kind != "cell":
            sys.exit(f"error: the change reaches the output port {name}")
        moves[(name, pin)] = list(source) if isinstance(source, tuple) else ["const", source]

    # constants come from tie cells of their own
    ties = {}

    def tie_net(net):
        if net not in ties:
            tie = f"{arguments.prefix}tie_{'high' if net == '<1>' else 'low'}"
            ties[net] = f"{tie}_net"
            new_cells[tie] = {"master": "sg13g2_tiehi" if net == "<1>" else "sg13g2_tielo",
                              "pins": {"L_HI" if net == "<1>" else "L_LO": ["new", ties[net]]}}
            new_nets[ties[net]] = True
        return ties[net]

    for name, cell in list(new_cells.items()):
        for pin, (kind, net) in list(cell["pins"].items()):
            if kind == "const":
                cell["pins"][pin] = ["new", tie_net(net)]
    for key, (kind, net) in list(moves.items()):
        if kind == "const":
            moves[key] = ["new", tie_net(net)]

    # the whole change, proved at every register input and output port against the changed netlist
    final = derived(released, new_cells, moves)
    final_values = final.simulate(leaf_values, rng)
    differ = [index for index, endpoint in enumerate(endpoints)
              if not np.array_equal(final_values[endpoint_net(final, endpoint)], targets[index])]
    if differ:
        sys.exit(f"error: {len(differ)} endpoints of the changed released netlist still differ in simulation, "
                 f"such as {[endpoints[index][1] for index in differ[:5]]}")
    pairs = [(endpoint_net(final, endpoint), endpoint[3]) for endpoint in endpoints]
    proved = prove_pairs(final, changed, pairs, f"{arguments.work}_final", hold)
    unproved = [endpoints[index] for index in range(len(pairs)) if index not in proved]
    print(f"endpoints of the changed released netlist proved equal to the changed netlist: {len(proved)} of "
          f"{len(pairs)}", file=report)
    if unproved:
        sys.exit(f"error: {len(unproved)} endpoints not proved, such as {[endpoint[1] for endpoint in unproved[:5]]}")

    # released cells left driving nothing
    outputs = {final.resolve(port) for port in final.outputs}
    load_count = {net: len(loads) for net, loads in final.loads.items()}
    removed = []
    work = [net for net in final.drivers if load_count.get(net, 0) == 0]
    while work:
        net = work.pop()
        if net in outputs or load_count.get(net, 0) > 0:
            continue
        driver = final.drivers.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name in removed or name in new_cells or final.leaf(name):
            continue
        master, pins = final.instances[name]
        live = [other for other, other_net in pins.items()
                if other_net is not None and pin_of(cells[master], other)["direction"] == "output"
                and (load_count.get(other_net, 0) > 0 or final.resolve(other_net) in outputs)]
        if live:
            continue
        removed.append(name)
        for other, other_net in pins.items():
            if other_net is not None and pin_of(cells[master], other)["direction"] != "output":
                load_count[other_net] = load_count.get(other_net, 0) - 1
                if load_count[other_net] == 0:
                    work.append(other_net)

    masters = {}
    for cell in new_cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"cells added: {len(new_cells)}", file=report)
    for master, count in sorted(masters.items()):
        print(f"  {master} {count}", file=report)
    print(f"cells removed: {len(removed)}", file=report)
    print(f"pins moved: {len(moves)}", file=report)
    for index in sorted(wrong_at_start):
        endpoint = endpoints[index]
        how = "at a rectified net" if index in patch["fixed"] else "by a copied cone"
        print(f"  endpoint {endpoint[1]}{'/' + endpoint[2] if endpoint[2] else ''} {how}", file=report)
    for (name, pin), (kind, net) in sorted(moves.items()):
        print(f"  moved {name}/{pin} to {net}", file=report)
    for name in sorted(removed):
        print(f"  removed {name} {released.instances[name][0]}", file=report)

    # A reused net may stand behind buffers, door repeaters among them, and each net of its buffer tree carries the
    # same signal. The change lists the tree, read on the changed netlist, so that each new load takes the copy that
    # runs nearest to it.
    def buffer_tree(net):
        root = net
        while True:
            driver = final.drivers.get(root)
            if driver is None or final.leaf(driver[0]):
                break
            master, pins = final.instances[driver[0]]
            if cells[master]["pins"][driver[1]]["function"] != "A" or pins.get("A") is None:
                break
            root = final.resolve(pins["A"])
        tree = [root]
        for current in tree:
            for name, pin in final.loads.get(current, []):
                master, pins = final.instances[name]
                if final.leaf(name):
                    continue
                for other, other_net in pins.items():
                    info = pin_of(cells[master], other)
                    if info["direction"] == "output" and info["function"] == "A" and other_net not in tree:
                        tree.append(other_net)
        return sorted(tree)

    equivalents = {}
    for cell in new_cells.values():
        for pin, (kind, net) in cell["pins"].items():
            if kind == "old" and net not in equivalents and pin_of(cells[cell["master"]], pin)["direction"] != "output":
                tree = buffer_tree(net)
                if len(tree) > 1:
                    equivalents[net] = tree
    print(f"reused nets with buffered copies: {len(equivalents)}", file=report)
    move_list = [{"kind": "cell", "name": name, "pin": pin, "net": net} for (name, pin), net in sorted(moves.items())]
    json.dump({"cells": new_cells, "nets": sorted(new_nets), "moves": move_list, "removed": sorted(removed),
               "equivalents": equivalents}, open(arguments.out, "w"), indent=1)
    report.close()
    print(open(arguments.report).read().split("  endpoint")[0])

if __name__ == "__main__":
    main()
