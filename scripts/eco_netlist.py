"""Flat structural Verilog and DEF placement, bound to Liberty cells for bit-parallel simulation."""

import bisect
import re

from eco_liberty import EcoError

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{},;:.=#])"
    r"|(?P<other>.)",
    re.S)

DIRECTIONS = ("input", "output", "inout")


class Instance:
    __slots__ = ("name", "master", "pins", "offset")

    def __init__(self, name, master, pins, offset):
        self.name = name
        self.master = master
        self.pins = pins
        self.offset = offset


class Module:
    def __init__(self, path):
        self.path = path
        self.tokens = None
        self.name = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = []
        self.newlines = None
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise EcoError(f"{path}:{self.line_of(match.start())}: cannot parse character "
                               f"{match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.items.append((kind, value, match.start()))
        self.position = 0

    def line_of(self, offset):
        if self.newlines is None:
            self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        return bisect.bisect_left(self.newlines, offset) + 1

    def fail(self, message, index=None):
        index = self.position if index is None else index
        offset = self.items[min(index, len(self.items) - 1)][2] if self.items else 0
        raise EcoError(f"{self.path}:{self.line_of(offset)}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            self.fail(f"cannot parse: expected {wanted}, found {token[1] or 'end of file'!r}")
        self.position += 1
        return token


def read_verilog(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error.strerror}")
    tokens = Tokens(path, text)
    module = Module(path)
    module.tokens = tokens
    tokens.take("module")
    module.name = tokens.take(kind="name")[1]
    if tokens.peek()[1] == "(":
        tokens.take("(")
        while tokens.peek()[1] != ")":
            module.port_order.append(tokens.take(kind="name")[1])
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")
    while True:
        kind, value, _ = tokens.peek()
        if value == "endmodule":
            tokens.take()
            break
        if kind == "end":
            tokens.fail("cannot parse: no endmodule")
        start = tokens.position
        if value in DIRECTIONS or value == "wire":
            read_declaration(tokens, module)
        elif value == "assign":
            read_assign(tokens, module)
        elif kind == "name":
            read_instance(tokens, module)
        else:
            tokens.fail(f"cannot parse statement starting with {value!r}", start)
    if tokens.peek()[0] != "end":
        tokens.fail("cannot parse: text after endmodule")
    tokens.items = None
    missing = [name for name in module.port_order if name not in module.ports]
    if missing:
        raise EcoError(f"{path}: ports without a direction: {', '.join(missing[:5])}")
    return module


def read_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    high = int(tokens.take(kind="number")[1])
    tokens.take(":")
    low = int(tokens.take(kind="number")[1])
    tokens.take("]")
    return (high, low)


def bits_of(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_declaration(tokens, module):
    keyword = tokens.take()[1]
    if keyword in DIRECTIONS and tokens.peek()[1] == "wire":
        tokens.take()
    span = read_range(tokens)
    while True:
        name = tokens.take(kind="name")[1]
        if span is not None:
            module.ranges[name] = span
        if keyword in DIRECTIONS:
            module.ports[name] = (keyword, bits_of(name, span))
        if tokens.peek()[1] == ",":
            tokens.take(",")
            continue
        tokens.take(";")
        break


def read_assign(tokens, module):
    tokens.take("assign")
    target = read_expression(tokens, module)
    tokens.take("=")
    source = read_expression(tokens, module)
    tokens.take(";")
    if len(target) != len(source):
        tokens.fail("cannot parse assign: widths differ")
    for left, right in zip(target, source):
        if left is None or left.startswith("'"):
            tokens.fail("cannot parse assign to a constant")
        module.aliases.append((left, right))


def read_expression(tokens, module):
    """Bits of a connection, MSB first: net names, or "'0"/"'1" for constants, or None when unconnected."""
    kind, value, _ = tokens.peek()
    if value == "{":
        tokens.take("{")
        bits = []
        while True:
            bits += read_expression(tokens, module)
            if tokens.peek()[1] == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    if kind == "number":
        tokens.take()
        return constant_bits(value, tokens)
    if kind == "name":
        tokens.take()
        if tokens.peek()[1] == "[":
            tokens.take("[")
            high = int(tokens.take(kind="number")[1])
            if tokens.peek()[1] == ":":
                tokens.take(":")
                low = int(tokens.take(kind="number")[1])
                tokens.take("]")
                return bits_of(value, (high, low))
            tokens.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            return bits_of(value, module.ranges[value])
        return [value]
    tokens.fail(f"cannot parse connection {value!r}")


def constant_bits(text, tokens):
    if "'" not in text:
        tokens.fail(f"cannot parse unsized constant {text}")
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b" or any(digit not in "01" for digit in digits):
        tokens.fail(f"cannot parse constant {text}; only binary 0/1 constants are read")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"'{digit}" for digit in digits]


def read_instance(tokens, module):
    master = tokens.take(kind="name")[1]
    start = tokens.position - 1
    if tokens.peek()[1] == "#":
        tokens.fail(f"cannot parse parameters of {master}")
    name = tokens.take(kind="name")[1]
    tokens.take("(")
    pins = {}
    while tokens.peek()[1] != ")":
        if tokens.peek()[1] != ".":
            tokens.fail(f"cannot parse positional connection of {name}")
        tokens.take(".")
        pin = tokens.take(kind="name")[1]
        tokens.take("(")
        if tokens.peek()[1] == ")":
            bits = None
        else:
            bits = read_expression(tokens, module)
        tokens.take(")")
        pins[pin] = bits
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    if name in module.instances:
        tokens.fail(f"instance {name} appears twice")
    module.instances[name] = Instance(name, master, pins, tokens.items[start][2])


# Placement

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Placement:
    """Cells, ports and net names of a DEF. Names are kept as the DEF writes them (brackets of
    escaped names escaped), since the layout database finds instances and nets by those."""

    def __init__(self):
        self.components = {}
        self.ports = {}
        self.instance_names = {}
        self.net_names = {}


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise EcoError(f"{path}: no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    placement = Placement()
    for match in COMPONENT.finditer(section.group(2)):
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        placement.components[plain(name)] = (master, location)
        placement.instance_names[plain(name)] = name
    if len(placement.components) != int(section.group(1)):
        raise EcoError(f"{path}: read {len(placement.components)} components of the {section.group(1)} it counts")
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if pins:
        for block in pins.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", block)
            place = PLACEMENT.search(block)
            if name and place:
                placement.ports[plain(name.group(1))] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise EcoError(f"{path}: no NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)", nets.group(2), re.M):
        placement.net_names[plain(match.group(1))] = match.group(1)
    if len(placement.net_names) != int(nets.group(1)):
        raise EcoError(f"{path}: read {len(placement.net_names)} nets of the {nets.group(1)} it counts")
    return placement


# Binding to the library

class Design:
    """A module with its nets numbered, drivers and loads found, and its cells classified."""

    def __init__(self, module, library, label):
        self.module = module
        self.label = label
        self.library = library
        self.net_index = {}
        self.net_names = []
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.constant_nets = {}
        self.port_nets = {}
        self.bind()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def bind(self):
        module = self.module
        unknown = sorted({instance.master for instance in module.instances.values()
                          if instance.master not in self.library})
        if unknown:
            first = next(instance for instance in module.instances.values() if instance.master == unknown[0])
            raise EcoError(f"{self.where(first)}: unknown cell master {unknown[0]}"
                           + (f" (and {len(unknown) - 1} more)" if len(unknown) > 1 else ""))
        for constant in ("'0", "'1"):
            self.constant_nets[self.net(constant)] = int(constant[1])
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                index = self.net(bit)
                self.port_nets[bit] = (direction, index)
                if direction == "input":
                    self.driver[index] = ("port", bit)
                elif direction == "output":
                    self.loads.setdefault(index, []).append(("port", bit))
                else:
                    raise EcoError(f"{module.path}: inout port {name} is not handled")
        for instance in module.instances.values():
            cell = self.library[instance.master]
            connections = {}
            for pin, bits in instance.pins.items():
                pin_names = self.pin_bits(cell, pin, instance)
                if bits is None:
                    continue
                if len(bits) != len(pin_names):
                    raise EcoError(f"{self.where(instance)}: {instance.name} pin {pin} has "
                                   f"{len(bits)} bits, {cell.name} has {len(pin_names)}")
                for pin_name, bit in zip(pin_names, bits):
                    if bit is None:
                        continue
                    connections[pin_name] = self.net(bit)
            for pin_name, index in connections.items():
                direction = cell.pins[pin_name].direction
                if direction == "output":
                    if index in self.driver:
                        raise EcoError(f"{self.where(instance)}: net {self.net_names[index]} has two "
                                       f"drivers ({instance.name} and {self.describe(self.driver[index])})")
                    if index in self.constant_nets:
                        raise EcoError(f"{self.where(instance)}: output {pin_name} of {instance.name} "
                                       "drives a constant")
                    self.driver[index] = ("cell", instance.name, pin_name)
                elif direction == "input":
                    self.loads.setdefault(index, []).append(("cell", instance.name, pin_name))
                elif direction != "internal":
                    raise EcoError(f"{self.where(instance)}: {cell.name} pin {pin_name} is {direction}")
            self.cells[instance.name] = (cell, connections)
        for left, right in module.aliases:
            index = self.net(left)
            if index in self.driver:
                raise EcoError(f"{module.path}: assigned net {left} has another driver")
            self.driver[index] = ("alias", self.net(right))
            self.loads.setdefault(self.net(right), []).append(("alias", left))

    def pin_bits(self, cell, pin, instance):
        if pin in cell.buses:
            return [f"{pin}[{bit}]" for bit in cell.buses[pin].bits]
        if pin not in cell.pins or cell.pins[pin].direction not in ("input", "output"):
            raise EcoError(f"{self.where(instance)}: {cell.name} has no pin {pin} "
                           f"(instance {instance.name})")
        return [pin]

    def where(self, instance):
        return f"{self.module.path}:{self.module.tokens.line_of(instance.offset)}"

    def describe(self, driver):
        if driver[0] == "cell":
            return f"{driver[1]}/{driver[2]}"
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"assign of {self.net_names[driver[1]]}"


def rtl_name(instance):
    """Register name of the RTL: the instance name without the synthesis suffix ($_DFFE_PP_ and the like)."""
    return instance.split("$_")[0] if "$_" in instance else instance
