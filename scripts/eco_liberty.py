"""Pins, directions and Boolean functions of Liberty cells, for the metal ECO."""

import gzip
import re


class EcoError(Exception):
    pass


# Function strings

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_function(text):
    """Liberty function string to a tree of ('var', n), ('const', v), ('not', e), ('and'|'or'|'xor', [e, ...])."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol:
            if symbol not in "!'*&+|^()":
                raise EcoError(f"cannot read function \"{text}\"")
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token == ("op", "(") or token == ("op", "!")

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # Juxtaposed operands are an AND, as in "A B"
    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand(token):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        token = take() if position < len(tokens) else (None, None)
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if peek() != ("op", ")"):
                raise EcoError(f"cannot read function \"{text}\"")
            take()
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise EcoError(f"cannot read function \"{text}\"")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"cannot read function \"{text}\"")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    return found


def evaluate(tree, values, mask):
    """Bitwise value of a tree; values maps names to ints of the width of mask."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    results = [evaluate(term, values, mask) for term in tree[1]]
    total = results[0]
    for value in results[1:]:
        if kind == "and":
            total &= value
        elif kind == "or":
            total |= value
        else:
            total ^= value
    return total


def python_text(tree, names):
    """Python expression over positional arguments a0.. (in the order of names) and the mask M."""
    kind = tree[0]
    if kind == "var":
        return f"a{names.index(tree[1])}"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(term, names) for term in tree[1]) + ")"


def truth_table(tree, names):
    """Truth table as an int over 2**len(names) rows; row r sets names[i] to bit i of r."""
    rows = 1 << len(names)
    mask = (1 << rows) - 1
    values = {name: projection(index, len(names)) for index, name in enumerate(names)}
    return evaluate(tree, values, mask)


def projection(index, count):
    """Column of input index in a truth table of count inputs, built by doubling a block."""
    half = 1 << index
    value = ((1 << half) - 1) << half
    width = half << 1
    while width < 1 << count:
        value |= value << width
        width <<= 1
    return value


# Library groups

SCAN = re.compile(
    r"/\*.*?\*/"
    r"|(?P<group>\b(?:cell|pin|bus|ff|latch|statetable|type|memory)\s*\(\s*(?P<arg>[^)]*?)\s*\)\s*\{)"
    r"|(?P<attr>\b(?:direction|function|state_function|next_state|clocked_on|bus_type|bit_from|bit_to"
    r"|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin"
    r"|clock_gate_out_pin)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*))"
    r"|(?P<brace>[{}])",
    re.S)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.function_text = None
        self.state_function = None
        self.bus_type = None
        self.bits = None
        self.flags = set()


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.statetable = False
        self.memory = False
        self.clock_gate = None
        self.compiled = {}

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    @property
    def kind(self):
        """comb, flop, clock_gate, macro (outputs without function) or latch."""
        if self.clock_gate:
            return "clock_gate"
        if self.ff:
            return "flop"
        if self.latch or self.statetable:
            return "latch"
        if all(pin.function is not None for pin in self.outputs()):
            return "comb"
        return "macro"


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error.strerror}")


def read_liberty(paths):
    """{cell name: Cell}; the first library that defines a cell wins."""
    cells = {}
    for path in paths:
        for cell in read_library(path):
            cells.setdefault(cell.name, cell)
    return cells


def read_library(path):
    text = read_text(path)
    types = {}
    stack = []
    cells = []
    for match in SCAN.finditer(text):
        if match.group("group"):
            head = match.group("group").split("(")[0].strip()
            argument = match.group("arg").strip().strip('"')
            stack.append(open_group(head, argument, stack, cells, types, path))
        elif match.group("brace") == "{":
            stack.append(("other", None))
        elif match.group("brace") == "}":
            if not stack:
                raise EcoError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("attr"):
            name = match.group("attr").split(":")[0].strip()
            value = match.group("value").strip().strip('"').strip()
            set_attribute(stack, name, value, path)
    if stack:
        raise EcoError(f"{path}: unbalanced braces")
    for cell in cells:
        finish_cell(cell, types, path)
    return cells


def open_group(head, argument, stack, cells, types, path):
    owner = stack[-1] if stack else ("other", None)
    if head == "cell" and not any(kind == "cell" for kind, _ in stack):
        cell = Cell(argument, path)
        cells.append(cell)
        return ("cell", cell)
    if head == "type":
        record = {"name": argument}
        types[argument] = record
        return ("type", record)
    cell = next((item for kind, item in reversed(stack) if kind == "cell"), None)
    if cell is None:
        return ("other", None)
    if head in ("pin", "bus") and owner[0] in ("cell", "bus"):
        pin = Pin(argument)
        if head == "bus":
            cell.buses[argument] = pin
        elif owner[0] == "bus":
            return ("other", None)
        else:
            cell.pins[argument] = pin
        return (head, pin)
    if head == "ff" and owner[0] == "cell":
        names = [part.strip() for part in argument.split(",")]
        cell.ff = {"state": names, "clocked_on": None, "next_state": None}
        return ("ff", cell.ff)
    if head == "latch" and owner[0] == "cell":
        cell.latch = True
    elif head == "statetable" and owner[0] == "cell":
        cell.statetable = True
    elif head == "memory" and owner[0] == "cell":
        cell.memory = True
    return ("other", None)


def set_attribute(stack, name, value, path):
    if not stack:
        return
    kind, item = stack[-1]
    if kind in ("pin", "bus"):
        if name == "direction":
            item.direction = value
        elif name == "function":
            item.function_text = value
        elif name == "state_function":
            item.state_function = value
        elif name == "bus_type":
            item.bus_type = value
        elif name.startswith("clock_gate_") and value == "true":
            item.flags.add(name)
    elif kind == "ff":
        if name in ("clocked_on", "next_state"):
            item[name] = value
    elif kind == "type":
        if name in ("bit_from", "bit_to"):
            item[name] = int(value)
    elif kind == "cell":
        if name == "clock_gating_integrated_cell":
            item.clock_gate = value


def finish_cell(cell, types, path):
    for bus in cell.buses.values():
        record = types.get(bus.bus_type)
        if not record or "bit_from" not in record or "bit_to" not in record:
            raise EcoError(f"{path}: cell {cell.name} bus {bus.name} has no readable bus_type")
        step = -1 if record["bit_from"] > record["bit_to"] else 1
        bus.bits = list(range(record["bit_from"], record["bit_to"] + step, step))
        for bit in bus.bits:
            pin = Pin(f"{bus.name}[{bit}]")
            pin.direction = bus.direction
            cell.pins[pin.name] = pin
    for pin in list(cell.pins.values()):
        if pin.function_text is not None:
            try:
                pin.function = parse_function(pin.function_text)
            except EcoError as error:
                raise EcoError(f"{path}: cell {cell.name} pin {pin.name}: {error}")
    if cell.ff:
        for key in ("clocked_on", "next_state"):
            if not cell.ff[key]:
                raise EcoError(f"{path}: flop {cell.name} has no {key}")
            cell.ff[key + "_tree"] = parse_function(cell.ff[key])
    if cell.clock_gate:
        pins = cell.pins.values()
        roles = {}
        for flag, role in (("clock_gate_enable_pin", "enable"), ("clock_gate_test_pin", "test"),
                           ("clock_gate_clock_pin", "clock"), ("clock_gate_out_pin", "out")):
            found = [pin.name for pin in pins if flag in pin.flags]
            if len(found) > 1 or (role in ("enable", "clock", "out") and not found):
                raise EcoError(f"{path}: clock gate {cell.name} has no single {flag}")
            roles[role] = found[0] if found else None
        cell.gate_roles = roles


# Compiled evaluation

def compile_cell(cell):
    """{output pin: (function of input values and mask, [input pin names])} for a combinational cell."""
    if cell.compiled:
        return cell.compiled
    for pin in cell.outputs():
        names = sorted(variables(pin.function))
        unknown = [name for name in names if name not in cell.pins or cell.pins[name].direction != "input"]
        if unknown:
            raise EcoError(f"cell {cell.name} pin {pin.name}: function names {', '.join(unknown)}, "
                           "which are not inputs")
        arguments = ", ".join(f"a{index}" for index in range(len(names)))
        code = f"lambda M{', ' if names else ''}{arguments}: {python_text(pin.function, names)}"
        cell.compiled[pin.name] = (eval(code), names)
    return cell.compiled


def flop_roles(cell):
    """Data pin, capture polarity and output polarities of a flop with its scan pins held low.

    The state is taken as the value captured from D, so each output is that
    value (+1) or its complement (-1).
    """
    if "D" not in cell.pins or cell.pins["D"].direction != "input":
        raise EcoError(f"flop {cell.name} has no input D")
    clock = cell.ff["clocked_on_tree"]
    if clock[0] != "var":
        raise EcoError(f"flop {cell.name} is clocked on \"{cell.ff['clocked_on']}\", not on a rising edge")
    state_names = cell.ff["state"]
    tree = cell.ff["next_state_tree"]
    inputs = sorted(variables(tree))
    held = [name for name in inputs if name != "D"]
    if any(name not in ("SE", "SI") for name in held):
        raise EcoError(f"flop {cell.name}: next state \"{cell.ff['next_state']}\" has pins other than D, SE, SI")
    outputs = {}
    for captured in (0, 1):
        values = {name: 0 for name in held}
        values["D"] = captured
        state = evaluate(tree, values, 1)
        states = {state_names[0]: state}
        if len(state_names) > 1:
            states[state_names[1]] = 1 - state
        for pin in cell.outputs():
            if pin.function is None:
                raise EcoError(f"flop {cell.name} output {pin.name} has no function")
            outputs.setdefault(pin.name, []).append(evaluate(pin.function, states, 1))
    polarity = {}
    for pin, (low, high) in outputs.items():
        if (low, high) == (0, 1):
            polarity[pin] = 1
        elif (low, high) == (1, 0):
            polarity[pin] = -1
        else:
            raise EcoError(f"flop {cell.name} output {pin} does not follow its state")
    return {"clock": clock[1], "outputs": polarity, "held": held}
