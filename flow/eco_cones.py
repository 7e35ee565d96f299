#!/usr/bin/env python3
"""Logic that an RTL change needs on a released netlist, as a spare-cell ECO plan."""

import argparse
import collections
import json
import pathlib
import random
import re
import sys
import time

HELD_LOW = ("scan_en", "scan_mode")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
            continue
        if following != "(":
            raise SystemExit(f"{path}: cannot read Liberty near '{token} {following}'")
        end = tokens.index(")", position + 2)
        arguments = [unquote(item) for item in tokens[position + 2:end] if item != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(token, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
    return root


# Boolean functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]")


class Function:
    """A Liberty function compiled to Python over bit vectors of all patterns."""

    def __init__(self, text):
        self.text = text
        self.tokens = FUNCTION_TOKEN.findall(text)
        self.position = 0
        self.variables = []
        source = self.parse_or()
        if self.position != len(self.tokens):
            raise SystemExit(f"cannot read function '{text}'")
        arguments = ", ".join(f"v_{name}" for name in self.variables)
        self.evaluate = eval(f"lambda mask, {arguments}: {source}" if arguments else f"lambda mask: {source}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                break
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(mask ^ {self.parse_unary()})"
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise SystemExit(f"unbalanced function '{self.text}'")
        elif token == "1":
            result = "mask"
        elif token == "0":
            result = "0"
        else:
            if token not in self.variables:
                self.variables.append(token)
            result = f"v_{token}"
        while self.peek() == "'":
            self.take()
            result = f"(mask ^ {result})"
        return result


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.clock_gate = None
        gate_pins = collections.defaultdict(list)
        for pin in group.children("pin"):
            name = pin.arguments[0]
            attributes = pin.attributes
            for role in ("clock", "enable", "test", "out"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    gate_pins[role].append(name)
            if attributes.get("direction") == "input":
                self.inputs.append(name)
            elif "function" in attributes:
                self.outputs[name] = Function(attributes["function"])

        for ff in group.children("ff"):
            state, inverted_state = ff.arguments
            self.flop = {
                "state": state,
                "inverted_state": inverted_state,
                "clock": Function(ff.attributes["clocked_on"]),
                "next": Function(ff.attributes["next_state"]),
                "clear": Function(ff.attributes.get("clear", "0")),
                "preset": Function(ff.attributes.get("preset", "0")),
            }

        # The latch of an integrated clock gate is read as int_GATE = GATE | SCE,
        # sampled while CLK is low, which is all that a next-state comparison needs.
        if "clock_gating_integrated_cell" in group.attributes:
            self.clock_gate = {
                "clock": gate_pins["clock"][0],
                "enables": gate_pins["enable"] + gate_pins["test"],
                "output": gate_pins["out"][0],
            }
        self.unsupported = bool(group.children("latch") or group.children("ff_bank")
                                or (group.children("statetable") and not self.clock_gate))

        self.follower = None
        if not self.flop and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = next(iter(self.outputs.values()))
            table = (function.evaluate(1, 0), function.evaluate(1, 1))
            self.follower = {(0, 1): "buffer", (1, 0): "inverter"}.get(table)


def read_library(paths):
    cells = {}
    for path in paths:
        for group in parse_liberty(path).children("library")[0].children("cell"):
            cells[group.arguments[0]] = Cell(group)
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []


class VerilogReader:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = VERILOG_TOKEN.finditer(text)
        self.path = path
        self.current = None
        self.advance()

    def advance(self):
        match = next(self.tokens, None)
        if match is None:
            self.current = None
        else:
            escaped, word, number, symbol = match.groups()
            self.current = escaped or word or number or symbol
            self.escaped = escaped is not None
        return self.current

    def take(self, expected=None):
        token = self.current
        if expected is not None and token != expected:
            raise SystemExit(f"{self.path}: expected '{expected}', found '{token}'")
        self.advance()
        return token

    def modules(self):
        found = {}
        while self.current is not None:
            if self.current == "module":
                self.take()
                netlist = Netlist(self.take())
                self.skip_statement()
                self.read_body(netlist)
                found[netlist.name] = netlist
            else:
                self.advance()
        return found

    def skip_statement(self):
        while self.take() != ";":
            pass

    def read_range(self):
        if self.current != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_body(self, netlist):
        while self.current != "endmodule":
            keyword = self.current
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.read_range()
                while True:
                    name = self.take()
                    if bits:
                        netlist.vectors[name] = bits
                    if keyword != "wire":
                        for bit in bit_names(name, *bits) if bits else [name]:
                            netlist.ports[bit] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                targets = self.read_expression(netlist)
                self.take("=")
                sources = self.read_expression(netlist)
                self.take(";")
                for target, source in zip(targets, sources):
                    netlist.instances.append(Instance(f"assign {target}", "assign", {"A": [source], "Y": [target]}))
            else:
                netlist.instances.append(self.read_instance(netlist))
        self.take("endmodule")

    def read_instance(self, netlist):
        master = self.take()
        if self.current == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        pins = {}
        self.take("(")
        while self.current != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.current == ")" else self.read_expression(netlist)
            self.take(")")
            if self.current == ",":
                self.take()
        self.take(")")
        self.take(";")
        return Instance(name, master, pins)

    def read_expression(self, netlist):
        if self.current == "{":
            self.take()
            bits = []
            while True:
                bits += self.read_expression(netlist)
                if self.take() == "}":
                    return bits
        token = self.current
        escaped = self.escaped
        self.take()
        if "'" in token and not escaped:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        if self.current == "[" and not escaped:
            return bit_names(token, *self.read_select())
        if token in netlist.vectors:
            return bit_names(token, *netlist.vectors[token])
        return [token]

    def read_select(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.current == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low


def read_netlist(path, top):
    modules = VerilogReader(path).modules()
    if top not in modules:
        raise SystemExit(f"{path}: no module {top}")
    return modules[top]


# Circuit and simulation

def register_key(instance_name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance_name)


class Patterns:
    def __init__(self, count, seed):
        self.count = count
        self.seed = seed
        self.mask = (1 << count) - 1
        self.cache = {}

    def value(self, name):
        if name in HELD_LOW:
            return 0
        if name not in self.cache:
            self.cache[name] = random.Random(f"{self.seed}/{name}").getrandbits(self.count)
        return self.cache[name]


def assign_cell():
    group = Group("cell", ["assign"])
    source = Group("pin", ["A"])
    source.attributes["direction"] = "input"
    target = Group("pin", ["Y"])
    target.attributes.update(direction="output", function="A")
    group.groups = [source, target]
    return Cell(group)


ASSIGN = assign_cell()


class Circuit:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sources = {port: port for port, direction in netlist.ports.items() if direction == "input"}
        self.registers = {}
        self.gates = []
        self.macros = []
        self.macro_inputs = {}

        # Instances by kind
        for instance in netlist.instances:
            cell = ASSIGN if instance.master == "assign" else library.get(instance.master)
            self.cells[id(instance)] = cell
            if cell is None:
                self.macros.append(instance)
                continue
            if cell.unsupported and any(instance.pins.get(pin) for pin in cell.outputs):
                raise SystemExit(f"{instance.name} is a {cell.name}, which the simulation cannot model")
            outputs = [cell.clock_gate["output"]] if cell.clock_gate else list(cell.outputs)
            for pin, nets in instance.pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = instance
                    else:
                        self.loads[net].append(instance)
            if cell.flop:
                key = register_key(instance.name)
                if key in self.registers:
                    raise SystemExit(f"{netlist.name}: two registers are named {key}")
                self.registers[key] = instance
                for pin in outputs:
                    for net in instance.pins.get(pin, []):
                        self.sources[net] = key
            elif outputs:
                self.gates.append(instance)

        # Macro pins count as outputs where nothing else drives the net.
        for instance in self.macros:
            for pin, nets in instance.pins.items():
                for position, net in enumerate(nets):
                    name = f"{instance.name}/{pin}[{len(nets) - 1 - position}]"
                    if net in self.driver or net in self.sources or net in CONSTANTS:
                        self.macro_inputs[name] = net
                        self.loads[net].append(instance)
                    else:
                        self.sources[net] = name
                        self.driver[net] = instance

        self.undriven = sorted(net for net in self.loads
                               if net not in self.driver and net not in self.sources and net not in CONSTANTS)
        self.order = self.sort_gates()
        self.position = {id(instance): index for index, instance in enumerate(self.order)}
        self.clock_paths = {key: self.trace_clock(instance) for key, instance in self.registers.items()}

    def cell(self, instance):
        return self.cells[id(instance)]

    def input_nets(self, instance):
        cell = self.cell(instance)
        return [net for pin in cell.inputs for net in instance.pins.get(pin, [])]

    def sort_gates(self):
        gate_ids = {id(instance) for instance in self.gates}
        waiting = {}
        followers = collections.defaultdict(list)
        for instance in self.gates:
            waiting[id(instance)] = 0
            for net in self.input_nets(instance):
                source = self.driver.get(net)
                if source is not None and id(source) in gate_ids and net not in self.sources:
                    followers[id(source)].append(instance)
                    waiting[id(instance)] += 1
        ready = [instance for instance in self.gates if waiting[id(instance)] == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for follower in followers[id(instance)]:
                waiting[id(follower)] -= 1
                if waiting[id(follower)] == 0:
                    ready.append(follower)
        if len(order) != len(self.gates):
            stuck = [instance.name for instance in self.gates if waiting[id(instance)]][:5]
            raise SystemExit(f"{self.netlist.name}: combinational loop through {', '.join(stuck)}")
        return order

    def trace_clock(self, register):
        cell = self.cell(register)
        net = register.pins[cell.flop["clock"].variables[0]][0]
        path = {"leaf": net, "inverted": False, "gates": []}
        while net in self.driver and net not in self.sources:
            instance = self.driver[net]
            driver = self.cell(instance)
            if driver.clock_gate:
                path["gates"].append(instance)
                net = instance.pins[driver.clock_gate["clock"]][0]
            elif driver.follower:
                path["inverted"] ^= driver.follower == "inverter"
                net = instance.pins[driver.inputs[0]][0]
            else:
                break
        path["root"] = net
        return path

    def domain(self, key):
        path = self.clock_paths[key]
        return {"root": path["root"], "inverted": path["inverted"],
                "clock_gates": [gate.name for gate in path["gates"]]}

    def simulate(self, patterns):
        mask = patterns.mask

        # Free inputs
        values = {"1'b0": 0, "1'b1": mask}
        for net, name in self.sources.items():
            values[net] = patterns.value(name)
        for net in self.undriven:
            values[net] = patterns.value(f"undriven net {net}")

        # Register outputs
        for key, instance in self.registers.items():
            cell = self.cell(instance)
            state = patterns.value(key)
            states = {cell.flop["state"]: state, cell.flop["inverted_state"]: mask ^ state}
            for pin, function in cell.outputs.items():
                for net in instance.pins.get(pin, []):
                    values[net] = function.evaluate(mask, *[states[name] for name in function.variables])

        # Gates in order
        for instance in self.order:
            cell = self.cell(instance)
            if cell.clock_gate:
                clock = values[instance.pins[cell.clock_gate["clock"]][0]]
                for net in instance.pins.get(cell.clock_gate["output"], []):
                    values[net] = clock & self.gate_enable(instance, values)
                continue
            self.evaluate_gate(instance, values, mask, {})
        return values

    def evaluate_gate(self, instance, values, mask, overrides):
        for pin, function in self.cell(instance).outputs.items():
            nets = instance.pins.get(pin)
            if nets:
                arguments = [overrides.get((id(instance), name), values[instance.pins[name][0]])
                             for name in function.variables]
                values[nets[0]] = function.evaluate(mask, *arguments)

    def resimulate(self, gates, values, overrides, mask):
        """Values after some gate pins are given other values, over the values of a full simulation."""
        view = collections.ChainMap({}, values)
        for instance in gates:
            self.evaluate_gate(instance, view, mask, overrides)
        return view

    def gate_enable(self, gate, values):
        enable = 0
        for pin in self.cell(gate).clock_gate["enables"]:
            enable |= values[gate.pins[pin][0]]
        return enable

    def register_functions(self, key, values, patterns, overrides=None):
        mask = patterns.mask
        instance = self.registers[key]
        cell = self.cell(instance)
        state = patterns.value(key)
        pins = {cell.flop["state"]: state, cell.flop["inverted_state"]: mask ^ state}
        for pin in cell.inputs:
            nets = instance.pins.get(pin)
            pins[pin] = values[nets[0]] if nets else 0
            if overrides and (id(instance), pin) in overrides:
                pins[pin] = overrides[(id(instance), pin)]

        def evaluate(role):
            function = cell.flop[role]
            return function.evaluate(mask, *[pins[name] for name in function.variables])

        # A register behind clock gates holds its state while any gate is shut.
        enable = mask
        for gate in self.clock_paths[key]["gates"]:
            enable &= self.gate_enable(gate, values)
        next_state = (enable & evaluate("next")) | (mask & ~enable & state)
        return {"next": next_state, "clear": evaluate("clear"), "preset": evaluate("preset"), "enable": enable}

    def observe(self, values, patterns):
        observed = {}
        for key in self.registers:
            functions = self.register_functions(key, values, patterns)
            for role in ("next", "clear", "preset"):
                observed[(role, key)] = functions[role]
        for name, net in self.macro_inputs.items():
            observed[("macro input", name)] = values[net]
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                observed[("output", port)] = values.get(port, 0)
        return observed

    def support(self, net):
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.sources:
                if self.sources[net] not in HELD_LOW:
                    found.add(self.sources[net])
                continue
            if net not in self.driver:
                continue
            for source in self.input_nets(self.driver[net]):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return found

    def downstream(self, net):
        """Gates in order and registers that a net reaches, and whether it reaches anything else."""
        gates = {}
        registers = set()
        elsewhere = net in self.netlist.ports
        stack = [net]
        while stack:
            for instance in self.loads.get(stack.pop(), []):
                cell = self.cell(instance)
                if cell is None or cell.clock_gate:
                    elsewhere = True
                elif cell.flop:
                    registers.add(register_key(instance.name))
                elif id(instance) not in gates:
                    gates[id(instance)] = instance
                    for pin in cell.outputs:
                        for output in instance.pins.get(pin, []):
                            elsewhere |= output in self.netlist.ports
                            stack.append(output)
        ordered = sorted(gates.values(), key=lambda instance: self.position[id(instance)])
        return ordered, registers, elsewhere

    def is_constant(self, net):
        if net in CONSTANTS:
            return True
        instance = self.driver.get(net)
        return instance is not None and net not in self.sources and not self.input_nets(instance) \
            and not self.cell(instance).flop


# Changed registers

def compare_registers(released, patched, released_observed, patched_observed):
    changed = {}
    for (role, name), value in patched_observed.items():
        if role not in ("next", "clear", "preset") or name not in released.registers:
            continue
        difference = value ^ released_observed[(role, name)]
        if difference:
            changed.setdefault(name, {})[role] = difference.bit_count()
    others = sorted([role, name] for (role, name), value in patched_observed.items()
                    if role not in ("next", "clear", "preset") and released_observed.get((role, name)) != value)
    return {
        "changed": changed,
        "new": sorted(set(patched.registers) - set(released.registers)),
        "missing": sorted(set(released.registers) - set(patched.registers)),
        "others": others,
    }


def role_pins(cell, role):
    states = (cell.flop["state"], cell.flop["inverted_state"])
    return [name for name in cell.flop[role].variables if name not in states]


# Cones of the patched synthesis

class ConeWalk:
    def __init__(self, released, patched, released_values, patched_values, mask, new_registers, inverter):
        self.released = released
        self.patched = patched
        self.patched_values = patched_values
        self.mask = mask
        self.new_registers = new_registers
        self.inverter = inverter
        self.matches = {}
        self.references = {}
        self.gates = []
        self.index = collections.defaultdict(list)
        for net, value in released_values.items():
            if value not in (0, mask) and (net in released.sources or net in released.driver):
                self.index[value].append(net)

    def match(self, net):
        """What stands for a patched net without a gate of its own, or None."""
        if net not in self.matches:
            self.matches[net] = self.find_match(net)
        return self.matches[net]

    def find_match(self, net):
        patched = self.patched
        if patched.is_constant(net):
            return ("constant", 1 if self.patched_values[net] else 0)
        if patched.sources.get(net) in self.new_registers:
            return ("register", patched.sources[net])
        value = self.patched_values[net]
        nets = self.matching(net, value)
        if nets:
            return ("net", nets)
        nets = self.matching(net, self.mask ^ value) if self.inverter else []
        if nets:
            return ("complement", nets)
        if net in patched.sources:
            raise SystemExit(f"{patched.sources[net]} of the patched netlist has no net of the same function "
                             f"in the released one")
        return None

    def matching(self, net, value):
        candidates = self.index.get(value, [])
        if not candidates:
            return []

        # Equal signatures alone can pair two rarely true nets, so the
        # free inputs in both cones must agree as well.
        support = self.patched.support(net)
        nets = [candidate for candidate in candidates if self.released.support(candidate) == support]
        return sorted(nets, key=lambda candidate: (self.tap_rank(candidate), candidate))

    def tap_rank(self, net):
        if net in self.released.sources:
            return 0
        cell = self.released.cell(self.released.driver[net])
        return 2 if cell.follower == "buffer" else 1

    def cone(self, net):
        """Patched nets from a net back to the first ones that need no gate of their own."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in found:
                found.add(current)
                if self.match(current) is None:
                    stack += self.patched.input_nets(self.patched.driver[current])
        return found

    def needs(self, net):
        """New gates (by patched net) and released taps that building a net takes."""
        gates = set()
        taps = set()
        for current in self.cone(net):
            match = self.match(current)
            if match is None or match[0] == "complement":
                gates.add(current)
            if match and match[0] in ("net", "complement"):
                taps.add(match[1][0])
        return gates, taps

    def reference(self, net):
        if net not in self.references:
            self.references[net] = self.build(net)
        return self.references[net]

    def build(self, net):
        match = self.match(net)
        if match is None:
            instance = self.patched.driver[net]
            cell = self.patched.cell(instance)
            inputs = {pin: self.reference(instance.pins[pin][0]) for pin in cell.inputs if instance.pins.get(pin)}
            return self.add_gate(cell, inputs, instance)
        kind, value = match
        if kind == "net":
            return {"net": value[0], "alternatives": value[1:]}
        if kind == "complement":
            inputs = {self.inverter.inputs[0]: {"net": value[0], "alternatives": value[1:]}}
            return self.add_gate(self.inverter, inputs, None)
        return {kind: value}

    def add_gate(self, cell, inputs, instance):
        output = next(iter(cell.outputs))
        gate = {
            "id": f"eco_g{len(self.gates) + 1}",
            "master": cell.name,
            "function": cell.outputs[output].text,
            "output": output,
            "inputs": inputs,
            "synthesized_as": instance.name if instance else "inverter for a complement",
        }
        self.gates.append(gate)
        return {"gate": gate["id"]}


# Pins to reconnect

def exclusive_cone(released, patched, changed):
    """Released gates whose outputs reach the changed registers and nothing else."""
    stack = []
    for key, roles in changed.items():
        for role in roles:
            for pin in role_pins(patched.cell(patched.registers[key]), role):
                stack.append(released.registers[key].pins[pin][0])
    found = {}
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in released.sources or net not in released.driver:
            continue
        seen.add(net)
        gates, registers, elsewhere = released.downstream(net)
        if elsewhere or not registers <= set(changed):
            continue
        instance = released.driver[net]
        found[id(instance)] = (instance, gates, registers)
        stack += released.input_nets(instance)
    return sorted(found.values(), key=lambda item: item[0].name)


def rewire(walk, released, released_values, patterns, changed, inside, tapped):
    """Released pins to reconnect, picked one at a time by how many wrong register functions each puts right."""
    patched = walk.patched
    wanted = {}
    for key in changed:
        functions = patched.register_functions(key, walk.patched_values, patterns)
        wanted.update({(role, key): functions[role] for role in ("next", "clear", "preset")})
    wrong = {(role, key) for key, roles in changed.items() for role in roles}

    # Places and candidate drivers
    places = []
    candidates = set()
    for key in sorted(changed):
        patched_instance = patched.registers[key]
        for role in changed[key]:
            for pin in role_pins(patched.cell(patched_instance), role):
                places.append((released.registers[key], pin, [], {key}))
                candidates |= walk.cone(patched_instance.pins[pin][0])
    if inside:
        for instance, gates, registers in exclusive_cone(released, patched, changed):
            places += [(instance, pin, [instance] + gates, registers) for pin in released.cell(instance).inputs]
    candidates = sorted(net for net in candidates if walk.match(net) is None or walk.match(net)[0] != "constant")
    needs = {net: walk.needs(net) for net in candidates}

    def puts_right(registers, view, overrides):
        count = 0
        for key in registers:
            functions = released.register_functions(key, view, patterns, overrides)
            for role in ("next", "clear", "preset"):
                right = functions[role] == wanted[(role, key)]
                if (role, key) in wrong:
                    count += right
                elif not right:
                    return None
        return count

    values = collections.ChainMap({}, released_values)
    overrides = {}
    moved = set()
    connections = []
    while wrong:
        best = None
        for instance, pin, gates, registers in places:
            if (id(instance), pin) in overrides:
                continue
            current = instance.pins[pin][0]
            outputs = {net for gate in gates for output in released.cell(gate).outputs
                       for net in gate.pins.get(output, [])}
            if outputs & tapped:
                continue
            for net in candidates:
                gates_needed, taps = needs[net]
                value = walk.patched_values[net]
                if value == values[current] or taps & (outputs | moved):
                    continue
                trial = dict(overrides)
                trial[(id(instance), pin)] = value
                view = released.resimulate(gates, values, trial, patterns.mask)
                count = puts_right(registers, view, trial)
                if not count:
                    continue
                cost = len(gates_needed - set(walk.references))
                score = (-count, cost, len(gates), instance.name, pin, net)
                if best is None or score < best[0]:
                    best = (score, instance, pin, registers, net, view, trial, outputs)
        if best is None:
            raise SystemExit(f"no single pin puts {', '.join(sorted(key for role, key in wrong))} right")

        _, instance, pin, registers, net, view, overrides, outputs = best
        values.maps[0].update(view.maps[0])
        for key in registers:
            functions = released.register_functions(key, values, patterns, overrides)
            wrong -= {(role, key) for role in ("next", "clear", "preset") if functions[role] == wanted[(role, key)]}
        moved |= outputs
        tapped |= needs[net][1]
        key = register_key(instance.name)
        connections.append({"register": key if key in released.registers else None, "instance": instance.name,
                            "pin": pin, "disconnect": instance.pins[pin][0], "connect": walk.reference(net)})
    return connections


def build_plan(args, library, released, patched, released_values, patched_values, patterns, comparison):
    changed = comparison["changed"]
    new = comparison["new"]
    for key in sorted(changed):
        instance = released.registers[key]
        cell = released.cell(instance)
        patched_cell = patched.cell(patched.registers[key])
        released_enable = released.register_functions(key, released_values, patterns)["enable"]
        patched_enable = patched.register_functions(key, patched_values, patterns)["enable"]
        if released_enable != patched_enable:
            raise SystemExit(f"{key}: the clock gates' enable changed, which rewiring its pins cannot follow")
        for role in changed[key]:
            for pin in role_pins(patched_cell, role):
                if pin not in role_pins(cell, role):
                    raise SystemExit(f"{key}: pin {pin} of {patched_cell.name} has no counterpart on {cell.name}")

    # New registers come first, so that the rewiring keeps clear of the nets they tap.
    inverter = library.get(args.inverter) if args.inverter else None
    walk = ConeWalk(released, patched, released_values, patched_values, patterns.mask, set(new), inverter)
    registers = []
    tapped = set()
    for key in new:
        instance = patched.registers[key]
        cell = patched.cell(instance)
        inputs = {}
        for role in ("next", "clear", "preset"):
            for pin in role_pins(cell, role):
                inputs[pin] = walk.reference(instance.pins[pin][0])
                tapped |= walk.needs(instance.pins[pin][0])[1]
        registers.append({
            "register": key,
            "instance": instance.name,
            "master": cell.name,
            "output": next(pin for pin, function in cell.outputs.items() if function.text == cell.flop["state"]),
            "next_state": cell.flop["next"].text,
            "clear": cell.flop["clear"].text,
            "inputs": inputs,
            "clock": clock_domain(key, released, patched),
        })
    connections = rewire(walk, released, released_values, patterns, changed, args.inside_cones, tapped)

    reused = sorted({reference["net"] for reference in all_references(walk.gates, registers, connections)
                     if "net" in reference})
    spares = collections.Counter((gate["master"], gate["function"]) for gate in walk.gates)
    spares.update((register["master"], f"next state {register['next_state']}, clear {register['clear']}")
                  for register in registers)
    return {
        "released": args.released,
        "patched": args.patched,
        "top": args.top,
        "patterns": args.patterns,
        "seed": args.seed,
        "registers": {
            "changed": [{"register": key, "instance": released.registers[key].name, "differs": changed[key]}
                        for key in sorted(changed)],
            "new": new,
            "missing": comparison["missing"],
        },
        "kept_as_released": comparison["others"],
        "new_gates": walk.gates,
        "new_registers": registers,
        "connections": connections,
        "reused_nets": reused,
        "freed_gates": freed_gates(released, connections, all_references(walk.gates, registers, connections)),
        "spare_cells": [{"master": master, "function": function, "count": count}
                        for (master, function), count in sorted(spares.items())],
    }


def all_references(gates, registers, connections):
    for gate in gates:
        yield from gate["inputs"].values()
    for register in registers:
        yield from register["inputs"].values()
    for connection in connections:
        yield connection["connect"]


def freed_gates(released, connections, references):
    """Released gates that drive nothing once the register pins are rewired."""
    remaining = {}

    def unload(net, count):
        remaining[net] = remaining.get(net, len(released.loads[net])) - count
        return remaining[net] == 0 and net not in released.netlist.ports

    for reference in references:
        if "net" in reference:
            unload(reference["net"], -1)
    stack = [connection["disconnect"] for connection in connections if unload(connection["disconnect"], 1)]
    freed = []
    while stack:
        net = stack.pop()
        if net in released.sources or net not in released.driver:
            continue
        instance = released.driver[net]
        freed.append({"instance": instance.name, "master": instance.master})
        stack += [source for source in released.input_nets(instance) if unload(source, 1)]
    return sorted(freed, key=lambda gate: gate["instance"])


def clock_domain(key, released, patched):
    """Clock of a new register, taken from the registers that it talks to."""
    instance = patched.registers[key]
    talkers = set()
    for net in patched.input_nets(instance):
        talkers |= patched.support(net)
    for net, name in patched.sources.items():
        if name == key:
            talkers |= patched.downstream(net)[1]
    talkers = sorted(talker for talker in talkers if talker in released.registers)

    domain = patched.domain(key)
    for talker in talkers:
        if released.domain(talker) != domain:
            raise SystemExit(f"{key} is clocked by {domain} in the patched netlist, "
                             f"but {talker} by {released.domain(talker)} in the released one")
    if not talkers:
        raise SystemExit(f"{key} talks to no released register, so its clock tree is unknown")
    leaves = sorted({released.clock_paths[talker]["leaf"] for talker in talkers})
    return dict(domain, net=released.clock_paths[talkers[0]]["leaf"], leaf_nets=leaves, talks_to=talkers)


# Plan applied to the released netlist

def apply_plan(released, library, plan):
    netlist = Netlist(f"{released.name} with the plan")
    netlist.ports = released.ports
    netlist.vectors = released.vectors
    taken = {net for instance in released.instances for nets in instance.pins.values() for net in nets}

    def net_of(reference):
        if "constant" in reference:
            return f"1'b{reference['constant']}"
        return reference.get("net") or reference.get("gate") or reference.get("register")

    connections = collections.defaultdict(dict)
    for connection in plan["connections"]:
        connections[connection["instance"]][connection["pin"]] = connection
    for instance in released.instances:
        if instance.name not in connections:
            netlist.instances.append(instance)
            continue
        pins = dict(instance.pins)
        for pin, connection in connections.pop(instance.name).items():
            if pins.get(pin) != [connection["disconnect"]]:
                raise SystemExit(f"plan: {instance.name}/{pin} is on {pins.get(pin)}, "
                                 f"not on {connection['disconnect']}")
            pins[pin] = [net_of(connection["connect"])]
        netlist.instances.append(Instance(instance.name, instance.master, pins))
    if connections:
        raise SystemExit(f"plan: no instance {', '.join(connections)} in the released netlist")

    for gate in plan["new_gates"]:
        cell = library.get(gate["master"])
        if cell is None or set(gate["inputs"]) != set(cell.inputs) or gate["output"] not in cell.outputs:
            raise SystemExit(f"plan: the pins of gate {gate['id']} do not fit {gate['master']}")
        if gate["id"] in taken:
            raise SystemExit(f"plan: gate {gate['id']} is named like a released net")
        pins = {pin: [net_of(reference)] for pin, reference in gate["inputs"].items()}
        pins[gate["output"]] = [gate["id"]]
        netlist.instances.append(Instance(gate["id"], gate["master"], pins))
    for register in plan["new_registers"]:
        cell = library[register["master"]]
        pins = {pin: [net_of(reference)] for pin, reference in register["inputs"].items()}
        pins[cell.flop["clock"].variables[0]] = [register["clock"]["net"]]
        pins[register["output"]] = [register["register"]]
        netlist.instances.append(Instance(register["instance"], register["master"], pins))
    return netlist


def check_plan(released, patched, library, plan, patterns):
    rebuilt = Circuit(apply_plan(released.netlist, library, plan), library)
    rebuilt_observed = rebuilt.observe(rebuilt.simulate(patterns), patterns)
    patched_observed = patched.observe(patched.simulate(patterns), patterns)
    failures = [f"undriven net {net}" for net in rebuilt.undriven if net not in released.undriven]

    # Points that differed for other reasons than the change (the scan chain
    # exists only in the layout) must keep their released function.
    released_observed = released.observe(released.simulate(patterns), patterns)
    for role, name in plan["kept_as_released"]:
        patched_observed[(role, name)] = released_observed[(role, name)]

    for (role, name), value in sorted(patched_observed.items()):
        if (role, name) not in rebuilt_observed:
            failures.append(f"{role} {name}: not in the rebuilt netlist")
        elif rebuilt_observed[(role, name)] != value:
            count = (rebuilt_observed[(role, name)] ^ value).bit_count()
            failures.append(f"{role} {name}: differs in {count} of {patterns.count} patterns")
    for register in plan["new_registers"]:
        key = register["register"]
        if rebuilt.domain(key) != patched.domain(key):
            failures.append(f"clock of {key}: {rebuilt.domain(key)}, synthesized on {patched.domain(key)}")
    return rebuilt, failures


# Summary

def describe(reference):
    if "constant" in reference:
        return f"constant {reference['constant']}"
    if "gate" in reference:
        return reference["gate"]
    if "register" in reference:
        return f"new register {reference['register']}"
    extra = len(reference.get("alternatives", []))
    return reference["net"] + (f" (+{extra} equal)" if extra else "")


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [headings, ["-" * width for width in widths]] + rows]
    return "\n".join(lines)


def summary(plan, check):
    changed = plan["registers"]["changed"]
    sections = [
        f"ECO plan of {plan['patched']} on {plan['released']}",
        f"{plan['patterns']} random patterns, seed {plan['seed']}, scan_en and scan_mode held at 0.",
        "Registers\n" + table(["register", "status", "differs in (patterns)"],
                              [[item["register"], "changed",
                                ", ".join(f"{role} ({count})" for role, count in item["differs"].items())]
                               for item in changed]
                              + [[key, "new", "-"] for key in plan["registers"]["new"]]
                              + [[key, "missing", "-"] for key in plan["registers"]["missing"]]),
    ]
    if plan["kept_as_released"]:
        sections.append("Differences that are not registers, kept as released\n"
                        + "\n".join(f"{role} {name}" for role, name in plan["kept_as_released"]))
    if plan["new_gates"]:
        sections.append("New gates\n" + table(
            ["id", "master", "function", "inputs", "synthesized as"],
            [[gate["id"], gate["master"], gate["function"],
              ", ".join(f"{pin}={describe(reference)}" for pin, reference in gate["inputs"].items()),
              gate["synthesized_as"]] for gate in plan["new_gates"]]))
    for register in plan["new_registers"]:
        clock = register["clock"]
        sections.append(f"New register {register['register']}\n" + table(
            ["pin", "connection"],
            [[pin, describe(reference)] for pin, reference in register["inputs"].items()]
            + [["clock", f"{clock['net']} (root {clock['root']}, "
                         f"{'gated by ' + ', '.join(clock['clock_gates']) if clock['clock_gates'] else 'ungated'})"]])
            + f"\nmaster {register['master']}, next state {register['next_state']}, clear {register['clear']}"
            + f"\ntalks to {', '.join(clock['talks_to'])}")
    if plan["connections"]:
        sections.append("Rewired pins\n" + table(
            ["instance", "pin", "released net", "new driver"],
            [[item["instance"], item["pin"], item["disconnect"], describe(item["connect"])]
             for item in plan["connections"]]))
    sections.append("Reused released nets\n" + ("\n".join(plan["reused_nets"]) or "none"))
    if plan["freed_gates"]:
        sections.append("Released gates left without loads\n" + table(
            ["instance", "master"], [[gate["instance"], gate["master"]] for gate in plan["freed_gates"]]))
    sections.append("Spare cells needed\n" + table(
        ["master", "function", "count"], [[item["master"], item["function"], item["count"]]
                                          for item in plan["spare_cells"]]))
    sections.append(check)
    return "\n\n".join(sections) + "\n"


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released layout netlist")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True, action="append", help="cell library, may repeat")
    parser.add_argument("--plan", help="plan to write (and a summary beside it, .txt)")
    parser.add_argument("--check", help="check this plan only, writing nothing")
    parser.add_argument("--top", default="nve")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inverter", default="sg13g2_inv_1",
                        help="master for reusing a released net's complement, '' to reuse equal nets only")
    parser.add_argument("--inside-cones", action="store_true",
                        help="also rewire pins inside the released cones, where that needs fewer new gates")
    args = parser.parse_args()
    if not args.plan and not args.check:
        parser.error("give --plan or --check")
    sys.setrecursionlimit(20000)
    start = time.time()

    def note(text):
        print(f"[{time.time() - start:6.1f} s] {text}", flush=True)

    # Netlists
    library = read_library(args.liberty)
    released = Circuit(read_netlist(args.released, args.top), library)
    note(f"released: {len(released.registers)} registers, {len(released.gates)} gates, "
         f"{len(released.macros)} macros, {len(released.undriven)} undriven nets")
    patched = Circuit(read_netlist(args.patched, args.top), library)
    note(f"patched: {len(patched.registers)} registers, {len(patched.gates)} gates, "
         f"{len(patched.macros)} macros, {len(patched.undriven)} undriven nets")

    # Changed registers and their cones
    if args.check:
        plan = json.loads(pathlib.Path(args.check).read_text())
    else:
        patterns = Patterns(args.patterns, args.seed)
        released_values = released.simulate(patterns)
        patched_values = patched.simulate(patterns)
        comparison = compare_registers(
            released, patched, released.observe(released_values, patterns), patched.observe(patched_values, patterns))
        note(", ".join(f"{len(comparison[part])} {part}" for part in ("changed", "new", "missing")) + " registers, "
             f"{len(comparison['others'])} other differences")
        plan = build_plan(args, library, released, patched, released_values, patched_values, patterns, comparison)
        note(f"{len(plan['new_gates'])} new gates, {len(plan['new_registers'])} new registers, "
             f"{len(plan['connections'])} pins to rewire")

    # The check draws its own patterns so that it does not rest on the ones the plan was found with.
    patterns = Patterns(args.patterns, plan["seed"] + 1000)
    rebuilt, failures = check_plan(released, patched, library, plan, patterns)
    if failures:
        check = f"Self-check FAILED, {len(failures)} differences with seed {patterns.seed}:\n" + \
            "\n".join(failures[:40])
    else:
        check = (f"Self-check passed: with the plan applied, all {len(rebuilt.registers)} registers, "
                 f"{len(rebuilt.macro_inputs)} macro inputs and the outputs equal the patched netlist's "
                 f"over {patterns.count} patterns of seed {patterns.seed}, except the "
                 f"{len(plan['kept_as_released'])} points kept as released, which equal the released netlist's.")

    # Plan and summary
    if args.plan and not args.check:
        text = summary(plan, check)
        print(text)

        # A plan that fails its own check is removed, so no later step can pick it up.
        plan_path = pathlib.Path(args.plan)
        if failures:
            plan_path.unlink(missing_ok=True)
            plan_path.with_suffix(".txt").unlink(missing_ok=True)
        else:
            plan_path.parent.mkdir(parents=True, exist_ok=True)
            plan_path.write_text(json.dumps(plan, indent=2) + "\n")
            plan_path.with_suffix(".txt").write_text(text)
    else:
        print(check)
    note("done")
    if failures:
        sys.exit("self-check FAILED")


if __name__ == "__main__":
    main()
