"""Reads the connectivity of a flat structural Verilog netlist, as the layout writes it."""

import re

from def_reader import open_text

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                   r"|[()\[\]{}:;,.=#]|\S", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"(\d*)'[sS]?[bBoOdDhH]")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def plain_name(name):
    """A name as both the DEF and the netlist spell it, without escapes."""
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.constants = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.nets = {}
        self.parent = {}

    def root(self, net):
        """The net that a name stands for once assignments are followed, or None if unknown."""
        if net not in self.parent:
            return None
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def net_of(self, instance, pin):
        return self.instances[instance].pins.get(pin) if instance in self.instances else None

    def members(self, net):
        return self.nets.get(net, []) if net is not None else []


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = [(m.group(), m.start()) for m in TOKEN.finditer(text) if not m.group().startswith(("//", "/*"))]
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def next(self):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: ends inside a statement")
        self.index += 1
        return self.items[self.index - 1][0]

    def fail(self, what):
        position = self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {what}")

    def expect(self, word):
        if self.peek() != word:
            self.fail(f"expected '{word}', read '{self.peek()}'")
        return self.next()

    def identifier(self):
        word = self.peek()
        if word is None or not IDENTIFIER.match(word):
            self.fail(f"expected a name, read '{word}'")
        return plain_name(self.next())

    def number(self):
        word = self.next()
        if not word.isdigit():
            self.fail(f"expected a number, read '{word}'")
        return int(word)


def read_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.next()
    high = tokens.number()
    tokens.expect(":")
    low = tokens.number()
    tokens.expect("]")
    return high, low


def bits_of_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_expression(tokens):
    """An expression as a list of parts, most significant first: ('net', name, bits) or ('constant', text, width)."""
    word = tokens.peek()
    if word == "{":
        tokens.next()
        parts = []
        if tokens.peek() and tokens.peek().isdigit():
            tokens.fail("replication is not read")
        while True:
            parts.extend(read_expression(tokens))
            if tokens.peek() == ",":
                tokens.next()
                continue
            tokens.expect("}")
            return parts
    if word is not None and CONSTANT.match(word):
        tokens.next()
        width = CONSTANT.match(word).group(1)
        return [("constant", word, int(width) if width else 1)]
    if word is not None and word.isdigit():
        tokens.fail(f"unsized constant {word} is not read")
    name = tokens.identifier()
    bits = None
    if tokens.peek() == "[":
        tokens.next()
        high = tokens.number()
        low = high
        if tokens.peek() == ":":
            tokens.next()
            low = tokens.number()
        tokens.expect("]")
        bits = bits_of_range(high, low)
    return [("net", name, bits)]


def read_module(tokens):
    tokens.expect("module")
    name = tokens.identifier()
    module = {"name": name, "ranges": {}, "directions": {}, "instances": [], "assigns": []}
    if tokens.peek() == "(":
        tokens.next()
        while tokens.peek() != ")":
            tokens.identifier()
            if tokens.peek() == ",":
                tokens.next()
        tokens.next()
    tokens.expect(";")

    while True:
        word = tokens.peek()
        if word is None:
            tokens.fail(f"module {name} has no endmodule")
        if word == "endmodule":
            tokens.next()
            return module

        # Declarations
        if word in DECLARATIONS:
            kind = tokens.next()
            if tokens.peek() in ("wire", "reg"):
                tokens.next()
            span = read_range(tokens)
            while True:
                signal = tokens.identifier()
                if span is not None:
                    module["ranges"][signal] = span
                if kind in ("input", "output", "inout"):
                    module["directions"][signal] = kind
                if tokens.peek() != ",":
                    break
                tokens.next()
            tokens.expect(";")
            continue

        if word == "assign":
            tokens.next()
            left = read_expression(tokens)
            tokens.expect("=")
            right = read_expression(tokens)
            tokens.expect(";")
            module["assigns"].append((left, right))
            continue

        # Cell instances with named connections
        master = tokens.identifier()
        if tokens.peek() == "#":
            tokens.fail(f"parameters of {master} are not read")
        instance = tokens.identifier()
        tokens.expect("(")
        connections = []
        while tokens.peek() != ")":
            tokens.expect(".")
            pin = tokens.identifier()
            tokens.expect("(")
            expression = read_expression(tokens) if tokens.peek() != ")" else []
            tokens.expect(")")
            connections.append((pin, expression))
            if tokens.peek() == ",":
                tokens.next()
            elif tokens.peek() != ")":
                tokens.fail(f"expected ',' or ')' in the connections of {instance}")
        tokens.next()
        tokens.expect(";")
        module["instances"].append((master, instance, connections))


def expand(module, parts):
    """Bits of an expression: net names, or None for a constant bit, with the constant's text."""
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits.extend([(None, part[1])] * part[2])
            continue
        _, name, selected = part
        if selected is None and name in module["ranges"]:
            selected = bits_of_range(*module["ranges"][name])
        if selected is None:
            bits.append((name, None))
        else:
            bits.extend((f"{name}[{bit}]", None) for bit in selected)
    return bits


def read_netlist(path, design=None):
    """The named module of a netlist (or its only one), with every pin's net once assignments are followed."""
    with open_text(path) as source:
        text = source.read()
    tokens = Tokens(path, text)
    modules = {}
    while tokens.peek() is not None:
        module = read_module(tokens)
        modules[module["name"]] = module
    if design is None and len(modules) == 1:
        design = next(iter(modules))
    if design not in modules:
        raise NetlistError(f"{path}: no module {design} (modules: {', '.join(sorted(modules)) or 'none'})")
    module = modules[design]
    netlist = Netlist(design)

    def union(first, second):
        for net in (first, second):
            netlist.parent.setdefault(net, net)
        first, second = netlist.root(first), netlist.root(second)
        if first != second:
            netlist.parent[second] = first

    # Ports and assignments
    for signal, direction in module["directions"].items():
        for bit, _ in expand(module, [("net", signal, None)]):
            netlist.ports[bit] = direction
            netlist.parent.setdefault(bit, bit)
    for left, right in module["assigns"]:
        left_bits, right_bits = expand(module, left), expand(module, right)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"{path}: assignment of {len(right_bits)} bits to {len(left_bits)}")
        for (target, _), (source, _) in zip(left_bits, right_bits):
            if target is not None and source is not None:
                union(source, target)

    # Instances; a pin of several bits is named bit by bit, most significant first
    for master, name, connections in module["instances"]:
        instance = Instance(name, master)
        netlist.instances[name] = instance
        for pin, expression in connections:
            bits = expand(module, expression)
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
            for pin_bit, (net, constant) in zip(names, bits):
                if net is None:
                    instance.constants[pin_bit] = constant
                    continue
                netlist.parent.setdefault(net, net)
                instance.pins[pin_bit] = net

    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            net = netlist.root(net)
            instance.pins[pin] = net
            netlist.nets.setdefault(net, []).append((instance.name, pin))
    for port in netlist.ports:
        netlist.nets.setdefault(netlist.root(port), []).append(("PIN", port))
    return netlist
