#!/usr/bin/env python3
"""Memories of a gate-level top against an asynchronous assertion of its reset"""

import argparse
import collections
import os
import re
import sys

from netlist import Netlist, bare


class CheckError(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|(?:[^\s(){}:;,"\[\]]|\[[^\]]*\])+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1].strip()
    return token


def parse_liberty(path):
    if not os.path.isfile(path):
        raise CheckError("no Liberty file %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == ";":
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise CheckError("%s: a '}' closes no group" % path)
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":" and index + 2 < count:
            stack[-1].attributes[token] = unquote(tokens[index + 2])
            index += 3
            continue
        if following == "(":
            try:
                close = tokens.index(")", index + 2)
            except ValueError:
                raise CheckError("%s: '%s (' is never closed" % (path, token))
            names = [unquote(item) for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < count and tokens[index] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            continue
        raise CheckError("%s: cannot read Liberty near '%s'" % (path, " ".join(tokens[index:index + 6])))
    if len(stack) != 1:
        raise CheckError("%s: group '%s' is never closed" % (path, stack[-1].kind))
    return root


# Boolean functions

class Expression:
    """A Liberty function, evaluated on whole truth tables held as integers"""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\S)")

    def __init__(self, text):
        self.text = text
        self.tokens = [token for token in self.TOKEN.findall(text) if token]
        self.position = 0
        self.variables = set()
        if not self.tokens:
            raise CheckError("empty function")
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise CheckError("cannot read function '%s'" % text)

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        if token is None:
            raise CheckError("function '%s' ends early" % self.text)
        self.position += 1
        return token

    def _or(self):
        tree = self._and()
        while self._peek() in ("+", "|"):
            self._take()
            tree = ("or", tree, self._and())
        return tree

    def _and(self):
        tree = self._xor()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self._xor())

    def _xor(self):
        tree = self._unary()
        while self._peek() == "^":
            self._take()
            tree = ("xor", tree, self._unary())
        return tree

    def _unary(self):
        if self._peek() == "!":
            self._take()
            return ("not", self._unary())
        tree = self._primary()
        while self._peek() == "'":
            self._take()
            tree = ("not", tree)
        return tree

    def _primary(self):
        token = self._take()
        if token == "(":
            tree = self._or()
            if self._take() != ")":
                raise CheckError("unbalanced function '%s'" % self.text)
            return tree
        if token in ("0", "1"):
            return ("constant", int(token))
        if re.match(r"[A-Za-z_]", token):
            self.variables.add(token)
            return ("variable", token)
        raise CheckError("cannot read function '%s' at '%s'" % (self.text, token))

    def table(self, values, full):
        return self._evaluate(self.tree, values, full)

    def _evaluate(self, tree, values, full):
        kind = tree[0]
        if kind == "variable":
            return values[tree[1]]
        if kind == "constant":
            return full if tree[1] else 0
        if kind == "not":
            return full & ~self._evaluate(tree[1], values, full)
        left = self._evaluate(tree[1], values, full)
        right = self._evaluate(tree[2], values, full)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


PROJECTIONS = {}


def projection(position, count):
    key = (position, count)
    if key not in PROJECTIONS:
        mask = 0
        for row in range(1 << count):
            if row >> position & 1:
                mask |= 1 << row
        PROJECTIONS[key] = mask
    return PROJECTIONS[key]


ANALYSES = {}


def analyse(expression, constants):
    """The constant value of expression (or None) and the free pins it depends on"""
    known = tuple(sorted((name, constants[name]) for name in expression.variables if name in constants))
    key = (expression, known)
    if key in ANALYSES:
        return ANALYSES[key]
    free = sorted(name for name in expression.variables if name not in constants)
    count = len(free)
    full = (1 << (1 << count)) - 1
    values = {name: (full if value else 0) for name, value in known}
    for position, name in enumerate(free):
        values[name] = projection(position, count)
    table = expression.table(values, full)
    if table == 0:
        result = (0, ())
    elif table == full:
        result = (1, ())
    else:
        depends = []
        for position, name in enumerate(free):
            low = full & ~projection(position, count)
            if (table >> (1 << position)) & low != table & low:
                depends.append(name)
        result = (None, tuple(depends))
    ANALYSES[key] = result
    return result


# Cell views

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.problem = None
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.enables = {}
        self.storage = None
        self.clock = None
        self.data = None
        self.clear = None
        self.preset = None

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def is_clock(self, pin):
        return self.pins[pin].get("clock", "false").lower() == "true"


def bus_bits(name, type_group):
    try:
        first = int(type_group.attributes["bit_from"])
        last = int(type_group.attributes["bit_to"])
    except (KeyError, ValueError):
        raise CheckError("bus type %s has no bit range" % type_group.names[0])
    step = -1 if first > last else 1
    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]


def named_bits(name):
    match = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    first, last = int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return ["%s[%d]" % (match.group(1), bit) for bit in range(first, last + step, step)]


def make_cell(group, types, partitions, path):
    cell = Cell(group.names[0])
    types = dict(types)
    types.update({item.names[0]: item for item in group.children("type")})
    for pin_group in group.children("pin"):
        for name in pin_group.names:
            cell.pins[name] = dict(pin_group.attributes)
    for bus in group.children("bus"):
        type_name = bus.attributes.get("bus_type")
        if type_name not in types:
            raise CheckError("%s: bus %s of %s has unknown type %s" % (path, bus.names[0], cell.name, type_name))
        bits = bus_bits(bus.names[0], types[type_name])
        cell.buses[bus.names[0]] = bits
        for bit in bits:
            cell.pins[bit] = dict(bus.attributes)
        for pin_group in bus.children("pin"):
            for name in pin_group.names:
                for bit in named_bits(name):
                    if bit not in cell.pins:
                        raise CheckError("%s: pin %s of %s lies outside bus %s" % (path, bit, cell.name, bus.names[0]))
                    cell.pins[bit].update(pin_group.attributes)
    for attributes in cell.pins.values():
        if "direction" in attributes:
            attributes["direction"] = attributes["direction"].lower()

    registers = group.children("ff") + group.children("latch")
    try:
        if cell.name in partitions:
            cell.kind = "partition"
        elif group.children("memory"):
            cell.kind = "memory"
        elif group.children("ff_bank") or group.children("latch_bank") or len(registers) > 1:
            cell.kind = "unsupported"
            cell.problem = "a bank of registers"
        elif registers:
            read_register(cell, registers[0])
        elif "clock_gating_integrated_cell" in group.attributes:
            read_clock_gate(cell)
        elif group.children("statetable"):
            cell.kind = "unsupported"
            cell.problem = "a state table"
        else:
            read_logic(cell)
    except CheckError as error:
        cell.kind = "unsupported"
        cell.problem = "an unreadable function (%s)" % error
    if any(attributes.get("direction") == "inout" for attributes in cell.pins.values()) and cell.kind != "unsupported":
        cell.kind = "unsupported"
        cell.problem = "an inout pin"
    return cell


def read_register(cell, register):
    cell.kind = "register"
    cell.storage = "flop" if register.kind == "ff" else "latch"
    attributes = register.attributes
    clock_key, data_key = ("clocked_on", "next_state") if register.kind == "ff" else ("enable", "data_in")
    if clock_key not in attributes or data_key not in attributes:
        cell.kind = "unsupported"
        cell.problem = "a %s group without %s and %s" % (register.kind, clock_key, data_key)
        return
    cell.clock = Expression(attributes[clock_key])
    cell.data = Expression(attributes[data_key])
    cell.clear = Expression(attributes["clear"]) if "clear" in attributes else None
    cell.preset = Expression(attributes["preset"]) if "preset" in attributes else None
    states = set(register.names)
    for pin in cell.outputs():
        function = cell.pins[pin].get("function")
        if function is None or not Expression(function).variables <= states:
            cell.kind = "unsupported"
            cell.problem = "an output %s that is not the stored state" % pin
            return
    inputs = set(cell.inputs())
    for expression in (cell.clock, cell.data, cell.clear, cell.preset):
        if expression is not None and not expression.variables <= inputs:
            cell.kind = "unsupported"
            cell.problem = "a function '%s' that names no input pin" % expression.text


def read_clock_gate(cell):
    cell.kind = "register"
    cell.storage = "clock gate"
    clocks = [pin for pin, attributes in cell.pins.items() if attributes.get("clock_gate_clock_pin", "").lower() == "true"]
    enables = [pin for pin, attributes in cell.pins.items()
               if attributes.get("clock_gate_enable_pin", "").lower() == "true"
               or attributes.get("clock_gate_test_pin", "").lower() == "true"]
    if len(clocks) != 1 or not enables:
        cell.kind = "unsupported"
        cell.problem = "a clock gate without one clock pin and an enable pin"
        return
    cell.clock = Expression(clocks[0])
    cell.data = Expression("+".join(enables))


def read_logic(cell):
    outputs = cell.outputs()
    if not outputs:
        cell.kind = "load"
        return
    inputs = set(cell.inputs())
    for pin in outputs:
        function = cell.pins[pin].get("function")
        if function is None:
            cell.kind = "unsupported"
            cell.problem = "an output %s without a Liberty function" % pin
            return
        cell.functions[pin] = Expression(function)
        if "three_state" in cell.pins[pin]:
            cell.enables[pin] = Expression(cell.pins[pin]["three_state"])
        for expression in (cell.functions[pin], cell.enables.get(pin)):
            if expression is not None and not expression.variables <= inputs:
                cell.kind = "unsupported"
                cell.problem = "a function '%s' on %s that names no input pin" % (expression.text, pin)
                return


def read_cells(paths, partitions):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise CheckError("%s holds no library" % path)
        for library in libraries:
            types = {item.names[0]: item for item in library.children("type")}
            for group in library.children("cell"):
                cells[group.names[0]] = make_cell(group, types, partitions, path)
    for name in partitions:
        if name not in cells:
            raise CheckError("partition %s has no Liberty view" % name)
    return cells


# Gate-level netlist

CONSTANT_BITS = re.compile(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_?]+)$")


def constant_bits(item):
    match = CONSTANT_BITS.match(item)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        text = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        text = "".join(digit * size if digit in "xz?" else bin(int(digit, 16))[2:].zfill(size) for digit in digits)
    text = text.replace("?", "z").rjust(width, "0")[-width:]
    return ["1'b%s" % bit for bit in text]


class GateNetlist(Netlist):
    """The project's reader, with whole assigns, sized constants and part selects"""

    def __init__(self, path):
        self.modules = 0
        if not os.path.isfile(path):
            raise CheckError("no netlist %s" % path)
        Netlist.__init__(self, path)
        if self.modules != 1:
            raise CheckError("%s holds %d modules; a flat netlist of the top is needed" % (path, self.modules))

    def _read(self, statement):
        words = statement.split(None, 1)
        if words and words[0] == "module":
            self.modules += 1
        if words and words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits, right_bits = self._bits(left), self._bits(right)
            if len(left_bits) != len(right_bits):
                raise CheckError("%s: widths differ in '%s'" % (self.path, statement[:120]))
            self.assigns.extend(zip(left_bits, right_bits))
            return
        Netlist._read(self, statement)

    def _bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            expression = expression[1:-1]
        if "{" in expression or "}" in expression:
            raise CheckError("%s: cannot read the connection '%s'" % (self.path, expression[:120]))
        bits = []
        for item in re.findall(r"\\\S+\s|[^,\s]+", expression):
            item = bare(item)
            if not item:
                continue
            select = re.match(r"(.+)\[(\d+):(\d+)\]$", item)
            if CONSTANT_BITS.match(item):
                bits.extend(constant_bits(item))
            elif item in self.widths:
                high, low = self.widths[item]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (item, index) for index in range(high, low + step, step))
            elif select and select.group(1) in self.widths:
                high, low = int(select.group(2)), int(select.group(3))
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (select.group(1), index) for index in range(high, low + step, step))
            elif re.match(r"\d+$", item) or "'" in item:
                raise CheckError("%s: cannot read the value '%s'" % (self.path, item))
            else:
                bits.append(item)
        return bits

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


# Design graph

Instance = collections.namedtuple("Instance", "name cell pins")
Endpoint = collections.namedtuple("Endpoint", "instance pin role")


class Design:
    def __init__(self, netlist, cells, reset, constants, scan_pins):
        self.cells = cells
        self.problems = []
        self.parent = {}
        for left, right in netlist.assigns:
            self._join(left, right)

        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.input_ports = {}
        self.output_ports = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                net = self.net(bit)
                if direction == "input":
                    self.input_ports[bit] = net
                    self._drive(net, ("port", bit))
                elif direction == "output":
                    self.output_ports[bit] = net
                else:
                    self.problems.append("port %s is %s" % (bit, direction))
        for name, (cell_name, connections) in netlist.instances.items():
            self._add_instance(name, cell_name, connections)

        # Undriven nets
        self.constants = {}
        for net, users in self.loads.items():
            if CONSTANT_BITS.match(net):
                value = net[-1]
                if value in "01":
                    self.constants[net] = int(value)
                else:
                    self.problems.append("%s/%s is tied to %s" % (users[0][0], users[0][1], net))
            elif net not in self.drivers:
                self.problems.append("net %s at %s/%s has no driver" % (net, users[0][0], users[0][1]))
        for bit, net in self.output_ports.items():
            if net not in self.drivers and not CONSTANT_BITS.match(net):
                self.problems.append("output port %s has no driver" % bit)

        # Functional mode constants
        for name, value in constants:
            bits = [bit for bit in self.input_ports if bit == name or bit.split("[")[0] == name]
            if not bits:
                self.problems.append("--constant %s names no input port" % name)
            for bit in bits:
                self.constants[self.input_ports[bit]] = value
        if reset not in self.input_ports:
            self.problems.append("reset %s is no input port" % reset)
            self.reset_net = None
        else:
            self.reset_net = self.input_ports[reset]
        self._propagate_constants()
        if self.reset_net is not None and self.reset_net in self.constants:
            self.problems.append("reset %s is held constant" % reset)

        self.scan_pins = scan_pins
        self._build_arcs()

    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _join(self, left, right):
        left, right = self._find(left), self._find(right)
        if left == right:
            return
        # A constant names the joined net
        if CONSTANT_BITS.match(left):
            left, right = right, left
        self.parent[left] = right

    def net(self, bit):
        return self._find(bit)

    def _drive(self, net, driver):
        if CONSTANT_BITS.match(net):
            self.problems.append("%s drives the constant %s" % ("/".join(driver[1:]) if driver[0] == "cell" else driver[1], net))
        elif net in self.drivers:
            self.problems.append("net %s has two drivers" % net)
        else:
            self.drivers[net] = driver

    def _add_instance(self, name, cell_name, connections):
        cell = self.cells.get(cell_name)
        if cell is None:
            self.problems.append("instance %s: unknown cell %s" % (name, cell_name))
            return
        if cell.kind == "unsupported":
            self.problems.append("instance %s: cell %s has %s" % (name, cell_name, cell.problem))
            return
        pins = {}
        for pin, bit in connections.items():
            liberty_pin = pin
            index = re.match(r"(.+)\[(\d+)\]$", pin)
            if index and index.group(1) in cell.buses:
                bits = cell.buses[index.group(1)]
                offset = int(index.group(2))
                liberty_pin = bits[-1 - offset] if offset < len(bits) else None
            elif pin in cell.buses and len(cell.buses[pin]) == 1:
                liberty_pin = cell.buses[pin][0]
            if liberty_pin not in cell.pins:
                self.problems.append("instance %s: cell %s has no pin %s" % (name, cell_name, pin))
                continue
            pins[liberty_pin] = self.net(bit)
        for pin in cell.pins:
            direction = cell.pins[pin].get("direction")
            if direction not in ("input", "output"):
                continue
            if pin not in pins:
                if cell.kind == "memory":
                    self.problems.append("memory %s: pin %s is unconnected" % (name, pin))
                elif direction == "input" and cell.kind != "load":
                    self.problems.append("instance %s: input %s is unconnected" % (name, pin))
                continue
            if direction == "input":
                self.loads[pins[pin]].append((name, pin))
            else:
                self._drive(pins[pin], ("cell", name, pin))
        self.instances[name] = Instance(name, cell, pins)

    def _known(self, instance):
        return {pin: self.constants[net] for pin, net in instance.pins.items() if net in self.constants}

    def _propagate_constants(self):
        queue = collections.deque(name for name, instance in self.instances.items() if instance.cell.kind == "logic")
        waiting = set(queue)
        while queue:
            name = queue.popleft()
            waiting.discard(name)
            instance = self.instances[name]
            known = self._known(instance)
            for pin, function in instance.cell.functions.items():
                net = instance.pins.get(pin)
                if net is None or net in self.constants:
                    continue
                value, _ = analyse(function, known)
                enable = instance.cell.enables.get(pin)
                if enable is not None:
                    off, _ = analyse(enable, known)
                    if off == 1:
                        self.problems.append("instance %s: output %s is never driven" % (name, pin))
                        continue
                    if off is None:
                        value = None
                if value is None:
                    continue
                self.constants[net] = value
                for user, _ in self.loads.get(net, ()):
                    if user not in waiting and self.instances[user].cell.kind == "logic":
                        waiting.add(user)
                        queue.append(user)

    @staticmethod
    def _live(expression, known):
        return () if expression is None else analyse(expression, known)[1]

    def _build_arcs(self):
        self.forward = collections.defaultdict(list)
        self.backward = {}
        self.async_forward = collections.defaultdict(list)
        self.endpoints = collections.defaultdict(list)
        self.roles = {}
        for name, instance in self.instances.items():
            cell = instance.cell
            known = self._known(instance)
            if cell.kind == "logic":
                for pin, function in cell.functions.items():
                    out = instance.pins.get(pin)
                    if out is None or out in self.constants:
                        continue
                    live = set(analyse(function, known)[1])
                    if pin in cell.enables:
                        live |= set(analyse(cell.enables[pin], known)[1])
                    self.backward[out] = []
                    for source in sorted(live):
                        self.forward[instance.pins[source]].append((name, source, pin, out))
                        self.backward[out].append((instance.pins[source], name, source, pin))
            elif cell.kind == "register":
                roles = {
                    "clock": self._live(cell.clock, known),
                    "data": self._live(cell.data, known),
                    "async": tuple(sorted(set(self._live(cell.clear, known)) | set(self._live(cell.preset, known)))),
                }
                self.roles[name] = roles
                for role, pins in roles.items():
                    for pin in pins:
                        self.endpoints[instance.pins[pin]].append(Endpoint(name, pin, role))
                        if role == "async":
                            self.async_forward[instance.pins[pin]].append((name, pin))
            elif cell.kind in ("memory", "partition"):
                for pin in cell.inputs():
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    role = cell.kind + (" clock" if cell.is_clock(pin) else "")
                    if cell.kind == "partition" and self._is_scan(cell.name, pin):
                        role = "partition scan"
                    self.endpoints[net].append(Endpoint(name, pin, role))
        for bit, net in self.output_ports.items():
            role = "scan port" if self._is_scan(None, bit) else "port"
            self.endpoints[net].append(Endpoint(None, bit, role))

    def _is_scan(self, cell_name, pin):
        base = pin.split("[")[0]
        if cell_name is None:
            return base in self.scan_pins or pin in self.scan_pins
        return "%s/%s" % (cell_name, base) in self.scan_pins or "%s/%s" % (cell_name, pin) in self.scan_pins

    def outputs(self, name):
        instance = self.instances[name]
        return [(pin, net) for pin, net in instance.pins.items()
                if instance.cell.pins[pin].get("direction") == "output" and net not in self.constants]

    def registers(self):
        return [name for name, instance in self.instances.items() if instance.cell.kind == "register"]

    def instances_of(self, kind):
        return [name for name, instance in self.instances.items() if instance.cell.kind == kind]

    def driver_name(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return net
        if driver[0] == "port":
            return driver[1]
        return "%s/%s" % (driver[1], driver[2])


# Traversals

def reach_from_reset(design):
    """Nets whose asynchronous support holds the reset, each with the step that reached it"""
    steps = {design.reset_net: None}
    queue = collections.deque([design.reset_net])
    while queue:
        net = queue.popleft()
        for name, source, pin, out in design.forward.get(net, ()):
            if out not in steps:
                steps[out] = (net, name, pin, None)
                queue.append(out)
        for name, pin in design.async_forward.get(net, ()):
            for output_pin, out in design.outputs(name):
                if out not in steps:
                    steps[out] = (net, name, output_pin, pin)
                    queue.append(out)
    return steps


def forward_path(design, steps, net):
    hops = []
    while steps.get(net) is not None:
        previous, name, pin, through = steps[net]
        hops.append("%s/%s%s" % (name, pin, " (through %s)" % through if through else ""))
        net = previous
    hops.append(design.driver_name(net))
    return " -> ".join(reversed(hops))


def combinational_fanout(design, nets):
    """Endpoints reached from nets through logic cells, each with its path steps"""
    steps = {net: None for net in nets}
    queue = collections.deque(nets)
    reached = []
    while queue:
        net = queue.popleft()
        for endpoint in design.endpoints.get(net, ()):
            reached.append((endpoint, net))
        for name, source, pin, out in design.forward.get(net, ()):
            if out not in steps:
                steps[out] = (net, name, pin, None)
                queue.append(out)
    return reached, steps


def combinational_fanin(design, net):
    """Sources that reach net through logic cells: the driving pin and the path to net"""
    following = {net: None}
    queue = collections.deque([net])
    sources = []
    while queue:
        current = queue.popleft()
        driver = design.drivers.get(current)
        if driver is not None and driver[0] == "cell" and design.instances[driver[1]].cell.kind == "logic":
            for source, name, _, pin in design.backward.get(current, ()):
                if source not in following:
                    following[source] = (current, name, pin)
                    queue.append(source)
        elif driver is not None:
            sources.append((driver, current))
    return sources, following


def backward_path(following, net, end):
    hops = []
    while following.get(net) is not None:
        net, name, pin = following[net]
        hops.append("%s/%s" % (name, pin))
    hops.append(end)
    return " -> ".join(hops)


def live_registers(design):
    """Registers whose outputs reach a memory, a partition or a port in functional mode"""
    sinks = collections.deque()
    for net, endpoints in design.endpoints.items():
        if any(endpoint.role in ("memory", "memory clock", "partition", "partition clock", "port")
               for endpoint in endpoints):
            sinks.append(net)
    seen = set(sinks)
    live = set()
    while sinks:
        net = sinks.popleft()
        driver = design.drivers.get(net)
        if driver is None or driver[0] != "cell":
            continue
        name = driver[1]
        instance = design.instances[name]
        if instance.cell.kind == "logic":
            sources = [source for source, _, _, _ in design.backward.get(net, ())]
        elif instance.cell.kind == "register":
            live.add(name)
            sources = [instance.pins[pin] for pins in design.roles[name].values() for pin in pins]
        else:
            continue
        for source in sources:
            if source not in seen and source not in design.constants:
                seen.add(source)
                sinks.append(source)
    return live


# Rules

def describe(design, name):
    instance = design.instances[name]
    return "%s (%s)" % (name, instance.cell.name)


def endpoint_text(endpoint):
    if endpoint.instance is None:
        return "port %s" % endpoint.pin
    return "%s/%s" % (endpoint.instance, endpoint.pin)


class Context:
    def __init__(self, design, reset, report):
        self.design = design
        self.reset = reset
        self.report = report
        self.violations = collections.Counter()
        self.registers = design.registers()
        self.reset_steps = reach_from_reset(design)
        self.immediate = sorted(name for name in self.registers
                                if any(design.instances[name].pins[pin] in self.reset_steps
                                       for pin in design.roles[name]["async"]))
        self.immediate_set = set(self.immediate)
        self.live = live_registers(design)

    def violation(self, rule, text):
        self.report("  violation: " + text)
        self.violations[rule] += 1

    def reset_path(self, net, end):
        return "%s -> %s" % (forward_path(self.design, self.reset_steps, net), end)


def rule_a(context):
    design = context.design
    asynchronous = sum(1 for name in context.registers if design.roles[name]["async"])
    context.report("rule a: asynchronous support of %s" % context.reset)
    context.report("  %d flops, latches and clock gates, %d with a live clear or preset, %d IMMEDIATE, %d TIMED"
                   % (len(context.registers), asynchronous, len(context.immediate),
                      len(context.registers) - len(context.immediate)))
    for name in context.immediate[:40]:
        pin = design.roles[name]["async"][0]
        net = design.instances[name].pins[pin]
        context.report("  IMMEDIATE %s: %s" % (describe(design, name), context.reset_path(net, "%s/%s" % (name, pin))))
    if len(context.immediate) > 40:
        context.report("  and %d more IMMEDIATE" % (len(context.immediate) - 40))


def rule_b(context):
    design = context.design
    memories = sorted(design.instances_of("memory"))
    context.report("rule b: memory inputs")
    if not memories:
        context.violation("b", "no memory macro in the netlist")
    data_pins = 0
    clock_pins = 0
    sources = {}
    for memory in memories:
        instance = design.instances[memory]
        for pin in sorted(instance.cell.inputs()):
            net = instance.pins[pin]
            end = "%s/%s" % (memory, pin)
            if net in context.reset_steps:
                context.violation("b", "%s has %s in its asynchronous support: %s"
                                  % (end, context.reset, context.reset_path(net, end)))
            if instance.cell.is_clock(pin):
                clock_pins += 1
                continue
            data_pins += 1
            if net in design.constants:
                continue
            found, following = combinational_fanin(design, net)
            for driver, start in found:
                if driver[0] == "cell" and design.instances[driver[1]].cell.kind == "register":
                    path = "%s/%s -> %s" % (driver[1], driver[2], backward_path(following, start, end))
                    sources.setdefault(driver[1], []).append((end, path))
    immediate = sorted(name for name in sources if name in context.immediate_set)
    context.report("  %d memories, %d clock pins and %d other input pins, %d flops and latches drive them through logic, %d IMMEDIATE"
                   % (len(memories), clock_pins, data_pins, len(sources), len(immediate)))
    for name in immediate:
        reached = sources[name]
        context.violation("b", "IMMEDIATE %s drives %d memory pins (%s): %s"
                          % (describe(design, name), len(reached), ", ".join(pin for pin, _ in reached), reached[0][1]))


def rule_c(context):
    design = context.design
    context.report("rule c: capture of asynchronous events")
    capture_counts = collections.Counter()
    scan_only = set()
    for name in context.immediate:
        reached, steps = combinational_fanout(design, [net for _, net in design.outputs(name)])
        captures = {}
        for endpoint, net in reached:
            path = "%s -> %s" % (forward_path(design, steps, net), endpoint_text(endpoint))
            if endpoint.role == "data" and endpoint.instance not in context.immediate_set:
                # A lockup latch or flop whose output reaches only scan pins
                # holds nothing in functional mode, so it is no capture point.
                if endpoint.instance in context.live:
                    captures.setdefault(endpoint.instance, path)
                else:
                    scan_only.add(endpoint.instance)
            elif endpoint.role == "partition" and endpoint.pin == context.reset:
                # a partition cleared at once is judged by rule d
                continue
            elif endpoint.role in ("clock", "memory clock", "partition", "partition clock"):
                context.violation("c", "IMMEDIATE %s reaches %s pin %s: %s"
                                  % (describe(design, name), endpoint.role, endpoint_text(endpoint), path))
        capture_counts[len(captures)] += 1
        if len(captures) == 1:
            context.report("  IMMEDIATE %s is captured once: %s" % (describe(design, name), next(iter(captures.values()))))
        elif len(captures) > 1:
            context.violation("c", "IMMEDIATE %s feeds the data pins of %d TIMED registers:"
                              % (describe(design, name), len(captures)))
            for path in sorted(captures.values()):
                context.report("    %s" % path)
    context.report("  %d IMMEDIATE registers; TIMED capture points per register: %s" % (
        len(context.immediate),
        ", ".join("%d of them %d" % (count, captures) for captures, count in sorted(capture_counts.items())) or "none"))
    context.report("  %d TIMED registers reached that feed only scan pins, not counted" % len(scan_only))

    reached, steps = combinational_fanout(design, [design.reset_net])
    data = collections.OrderedDict()
    cleared = set()
    ports = set()
    for endpoint, net in reached:
        path = "%s -> %s" % (forward_path(design, steps, net), endpoint_text(endpoint))
        if endpoint.role == "data":
            data.setdefault(endpoint.instance, path)
        elif endpoint.role == "async":
            cleared.add(endpoint.instance)
        elif endpoint.role in ("port", "scan port", "partition scan"):
            ports.add(endpoint_text(endpoint))
        else:
            context.violation("c", "%s reaches %s pin %s through logic: %s"
                              % (context.reset, endpoint.role, endpoint_text(endpoint), path))
    context.report("  %s reaches through logic the clear or preset of %d registers, the data pins of %d, %d ports and scan pins"
                   % (context.reset, len(cleared), len(data), len(ports)))
    if len(data) == 1:
        name = next(iter(data))
        if design.instances[name].cell.storage == "flop" and name not in context.immediate_set:
            context.report("  synchronizer first stage: %s" % describe(design, name))
            return
    if data:
        context.violation("c", "%s reaches the data pins of %d registers; only one TIMED flop, the synchronizer's first stage, may take it:"
                          % (context.reset, len(data)))
        for name, path in data.items():
            context.report("    %s %s: %s" % ("IMMEDIATE" if name in context.immediate_set else "TIMED",
                                              describe(design, name), path))


def rule_d(context):
    """A partition on the clocked reset gives TIMED outputs. A partition
    whose reset follows rst_n at once gives IMMEDIATE outputs, and each of
    them must then enter the clocked logic through one register and reach no
    memory, partition or clock pin through logic."""
    design = context.design
    reset = context.reset
    partitions = sorted(design.instances_of("partition"))
    context.report("rule d: partition resets")
    timed = 0
    immediate = 0
    for name in partitions:
        net = design.instances[name].pins.get(reset)
        end = "%s/%s" % (name, reset)
        if net is None:
            context.violation("d", "%s has no connected %s pin" % (describe(design, name), reset))
            continue
        if net not in context.reset_steps:
            timed += len(design.outputs(name))
            continue
        context.report("  %s is cleared at once: %s" % (end, context.reset_path(net, end)))
        for pin, output in design.outputs(name):
            immediate += 1
            reached, steps = combinational_fanout(design, [output])
            captures = {}
            for endpoint, via in reached:
                path = "%s/%s -> %s -> %s" % (name, pin, forward_path(design, steps, via), endpoint_text(endpoint))
                if endpoint.role == "data" and endpoint.instance not in context.immediate_set:
                    if endpoint.instance in context.live:
                        captures.setdefault(endpoint.instance, path)
                elif endpoint.role in ("memory", "memory clock", "clock", "partition", "partition clock"):
                    context.violation("d", "output %s/%s of a partition cleared at once reaches %s pin %s: %s"
                                      % (name, pin, endpoint.role, endpoint_text(endpoint), path))
            if len(captures) > 1:
                context.violation("d", "output %s/%s of a partition cleared at once feeds the data pins of %d TIMED registers"
                                  % (name, pin, len(captures)))
                for path in sorted(captures.values()):
                    context.report("    %s" % path)
    context.report("  %d partition instances, %d %s pins checked, %d outputs taken as TIMED, %d as IMMEDIATE and captured once each"
                   % (len(partitions), len(partitions), reset, timed, immediate))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog of the top")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the cells, memories and partitions; repeat for each file")
    parser.add_argument("--top", required=True, help="module name of the top")
    parser.add_argument("--reset", default="rst_n", help="reset port of the top, and the reset pin of each partition")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held at 0 or 1 in functional mode")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL",
                        help="hardened block seen through its Liberty view")
    parser.add_argument("--scan-pin", action="append", default=[], metavar="CELL/PIN or PORT",
                        help="partition input or top output that carries only scan data in functional mode")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line)
        lines.append(line)

    def finish(passed):
        report("RESET ASSERTION PASS" if passed else "RESET ASSERTION FAIL")
        if arguments.out:
            try:
                directory = os.path.dirname(arguments.out)
                if directory:
                    os.makedirs(directory, exist_ok=True)
                with open(arguments.out, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
            except OSError as error:
                print("cannot write %s: %s" % (arguments.out, error))
                print("RESET ASSERTION FAIL")
                return 1
        return 0 if passed else 1

    report("reset assertion check of %s" % arguments.top)
    report("netlist %s" % arguments.netlist)
    for path in arguments.liberty:
        report("liberty %s" % path)
    constants = []
    try:
        for item in arguments.constant:
            match = re.match(r"([^=\s]+)=([01])$", item)
            if not match:
                raise CheckError("--constant %s is not PORT=0 or PORT=1" % item)
            constants.append((match.group(1), int(match.group(2))))
        report("reset %s, functional mode %s" % (arguments.reset, " ".join(arguments.constant) or "without constants"))
        cells = read_cells(arguments.liberty, set(arguments.partition))
        netlist = GateNetlist(arguments.netlist)
        if netlist.name != arguments.top:
            raise CheckError("%s holds module %s, not %s" % (arguments.netlist, netlist.name, arguments.top))
        design = Design(netlist, cells, arguments.reset, constants, set(arguments.scan_pin))
        used = {instance.cell.name for instance in design.instances.values()}
        for name in arguments.partition:
            if name not in used:
                design.problems.append("partition %s has no instance" % name)
    except (CheckError, ValueError, OSError) as error:
        report("error: %s" % error)
        return finish(False)
    if design.problems:
        for problem in design.problems:
            report("error: %s" % problem)
        report("%d netlist problems; no rule was checked" % len(design.problems))
        return finish(False)

    report("%d instances, %d constant nets" % (len(design.instances), len(design.constants)))
    context = Context(design, arguments.reset, report)
    for rule in (rule_a, rule_b, rule_c, rule_d):
        rule(context)
    violations = context.violations
    report("violations: %s" % ", ".join("rule %s %d" % (rule, violations[rule]) for rule in "bcd"))
    return finish(sum(violations.values()) == 0)


if __name__ == "__main__":
    sys.exit(main())
