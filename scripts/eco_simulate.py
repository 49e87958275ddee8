"""Random-pattern signatures of a bound netlist, its registers and their clocks."""

import random
import re

from eco_liberty import EcoError, compile_cell, flop_roles, projection
from eco_netlist import rtl_name

BUS_BIT = re.compile(r"\[(\d+)\]$")

# Share of the patterns by style. Buses (names ending in [n]) get sparse, dense
# and small-number values, so that decodes of an address or a count are hit,
# which plain random values almost never do for ten or more bits.
SEGMENTS = (("uniform", 0),) * 5 + (("sparse", 3), ("sparse", 4)) * 3 + (("dense", 3), ("dense", 4)) \
    + (("small", 0),) * 2 + (("biased", 0),) * 1


class Patterns:
    def __init__(self, seed, width):
        if width % (len(SEGMENTS) * 64):
            raise EcoError(f"pattern count {width} is not a multiple of {len(SEGMENTS) * 64}")
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.part = width // len(SEGMENTS)
        generator = random.Random(f"{seed}:small")
        sizes = [generator.randrange(0, 13) for _ in range(self.part)]
        self.small = [sum(1 << row for row, size in enumerate(sizes) if size > bit) for bit in range(64)]
        self.cache = {}

    def value(self, name):
        known = self.cache.get(name)
        if known is not None:
            return known
        generator = random.Random(f"{self.seed}:{name}")
        bit = BUS_BIT.search(name)
        bit = int(bit.group(1)) if bit else None
        part = self.part
        draw = generator.getrandbits
        total = 0
        extra = generator.choice((-3, -1, 1, 3))
        for index, (style, level) in enumerate(SEGMENTS):
            if style == "sparse" and bit is not None:
                word = draw(part)
                for _ in range(level - 1):
                    word &= draw(part)
            elif style == "dense" and bit is not None:
                word = draw(part)
                for _ in range(level - 1):
                    word |= draw(part)
            elif style == "small" and bit is not None:
                word = draw(part) & (self.small[bit] if bit < 64 else 0)
            elif style == "biased":
                word = draw(part)
                for _ in range(abs(extra)):
                    word = word & draw(part) if extra < 0 else word | draw(part)
            else:
                word = draw(part)
            total |= word << (index * part)
        self.cache[name] = total
        return total


class Simulation:
    """Net values of a design for one set of patterns.

    Sources are input ports (by port bit), register states (by RTL name, the
    value captured from D), outputs of macros and clock gates (by instance and
    pin) and undriven nets (by net name). Ports in held_low are 0.
    """

    def __init__(self, design, patterns, held_low=(), state_names=None):
        self.design = design
        self.patterns = patterns
        self.mask = patterns.mask
        self.held_low = set(held_low)
        self.state_names = state_names or {}
        self.sources = {}
        self.undriven = []
        self.registers = {}
        self.order = []
        self.values = [0] * len(design.net_names)
        self.prepare()
        self.run()

    def prepare(self):
        design = self.design
        for index, value in design.constant_nets.items():
            self.sources[index] = ("constant", value)
        for name, (direction, index) in design.port_nets.items():
            if direction == "input":
                self.sources[index] = ("constant", 0) if name in self.held_low else ("random", name)
        comb = []
        for instance, (cell, connections) in design.cells.items():
            kind = cell.kind
            if kind == "comb":
                compiled = compile_cell(cell)
                for pin, (function, names) in compiled.items():
                    output = connections.get(pin)
                    if output is None:
                        continue
                    inputs = []
                    for name in names:
                        if name not in connections:
                            raise EcoError(f"{design.where(design.module.instances[instance])}: input {name} "
                                           f"of {instance} is unconnected")
                        inputs.append(connections[name])
                    comb.append((instance, function, tuple(inputs), output))
            elif kind == "flop":
                roles = flop_roles(cell)
                state = self.state_names.get(instance, rtl_name(instance))
                inverted = False
                if isinstance(state, tuple):
                    state, inverted = state
                if state in self.registers:
                    raise EcoError(f"{design.label}: registers {self.registers[state]['instance']} and {instance} "
                                   f"share the RTL name {state}")
                self.registers[state] = {"instance": instance, "cell": cell, "roles": roles, "inverted": inverted,
                                         "d": connections.get("D"), "clock": connections.get(roles["clock"])}
                for pin, polarity in roles["outputs"].items():
                    if pin in connections:
                        self.sources[connections[pin]] = ("state", state, -polarity if inverted else polarity)
            elif kind in ("clock_gate", "macro"):
                for pin in cell.outputs():
                    if pin.name in connections:
                        self.sources[connections[pin.name]] = ("random", f"{instance}/{pin.name}")
            else:
                raise EcoError(f"{design.label}: {instance} is a {cell.name}, a latch, which is not handled")
        for index, driver in design.driver.items():
            if driver[0] == "alias":
                comb.append((None, None, (driver[1],), index))
        driven = set(self.sources) | {item[3] for item in comb}
        for index in design.loads:
            if index not in driven:
                self.sources[index] = ("random", f"undriven:{design.net_names[index]}")
                self.undriven.append(design.net_names[index])
        self.order = topological(design, comb, driven)
        self.position = {item[3]: rank for rank, item in enumerate(self.order)}

    def source_value(self, source):
        if source[0] == "constant":
            return self.mask if source[1] else 0
        if source[0] == "random":
            return self.patterns.value(source[1])
        state = self.patterns.value(source[1])
        return state if source[2] > 0 else self.mask ^ state

    def run(self):
        values = self.values
        mask = self.mask
        for index, source in self.sources.items():
            values[index] = self.source_value(source)
        for _, function, inputs, output in self.order:
            if function is None:
                values[output] = values[inputs[0]]
            else:
                values[output] = function(mask, *[values[net] for net in inputs])

    # Cones

    def cone(self, roots):
        """Combinational items behind the nets roots, in evaluation order, and the source nets they reach."""
        seen = set()
        items = []
        leaves = set()
        stack = list(roots)
        by_output = self.by_output()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.sources:
                leaves.add(net)
                continue
            item = by_output.get(net)
            if item is None:
                leaves.add(net)
                continue
            items.append(item)
            stack.extend(item[2])
        items.sort(key=lambda item: self.position[item[3]])
        return items, leaves

    def by_output(self):
        if not hasattr(self, "_by_output"):
            self._by_output = {item[3]: item for item in self.order}
        return self._by_output

    def source_name(self, net):
        source = self.sources[net]
        if source[0] == "constant":
            return None
        return source[1]

    def evaluate_cone(self, net, assignment, mask):
        """Value of net with the sources of its cone set from assignment {source name: value}."""
        items, leaves = self.cone([net])
        values = {}
        for leaf in leaves:
            source = self.sources[leaf]
            if source[0] == "constant":
                values[leaf] = mask if source[1] else 0
            elif source[0] == "random":
                values[leaf] = assignment[source[1]]
            else:
                state = assignment[source[1]]
                values[leaf] = state if source[2] > 0 else mask ^ state
        for _, function, inputs, output in items:
            if function is None:
                values[output] = values[inputs[0]]
            else:
                values[output] = function(mask, *[values[item] for item in inputs])
        return values[net]

    def support(self, net, limit):
        """Source names behind net, or None as soon as there are more than limit."""
        names = set()
        seen = set()
        stack = [net]
        by_output = self.by_output()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.sources.get(current)
            if source is not None:
                if source[0] != "constant":
                    names.add(source[1])
                    if len(names) > limit:
                        return None
                continue
            item = by_output.get(current)
            if item is not None:
                stack.extend(item[2])
        return names


def topological(design, comb, driven):
    by_output = {}
    for item in comb:
        by_output[item[3]] = item
    order = []
    state = {}
    for item in comb:
        if item[3] in state:
            continue
        stack = [(item, 0)]
        while stack:
            current, next_input = stack.pop()
            output = current[3]
            if next_input == 0:
                if state.get(output) == 2:
                    continue
                state[output] = 1
            inputs = current[2]
            while next_input < len(inputs):
                upstream = by_output.get(inputs[next_input])
                next_input += 1
                if upstream is None:
                    continue
                mark = state.get(upstream[3])
                if mark == 1:
                    raise EcoError(f"{design.label}: combinational loop through net "
                                   f"{design.net_names[upstream[3]]}")
                if mark is None:
                    stack.append((current, next_input))
                    stack.append((upstream, 0))
                    break
            else:
                state[output] = 2
                order.append(current)
    return order


def exhaustive(first, first_net, second, second_net, limit, overrides=None, inverted=False):
    """True or False when the two nets (the second complemented where inverted) were compared over
    every value of their joint support, with the overridden sources held; None when the support
    has more than limit free sources."""
    overrides = overrides or {}
    names = set()
    for simulation, net in ((first, first_net), (second, second_net)):
        found = simulation.support(net, limit + len(overrides))
        if found is None:
            return None
        names |= found
    free = sorted(names - set(overrides))
    if len(free) > limit:
        return None
    mask = (1 << (1 << len(free))) - 1
    assignment = {name: projection(index, len(free)) for index, name in enumerate(free)}
    for name, value in overrides.items():
        assignment[name] = mask if value else 0
    difference = first.evaluate_cone(first_net, assignment, mask) ^ second.evaluate_cone(second_net, assignment, mask)
    return difference == (mask if inverted else 0)


# Clocks

def trace_clock(design, net, memo):
    """(clock port, inverted, [clock gate instances from the register outward], stop) of a clock net.

    A clock passes aliases, one-input cells that buffer or invert it, and
    clock gates from their output to their clock pin. Anything else ends the
    trace with the port None and stop naming where.
    """
    path = []
    inverted = False
    gates = []
    current = net
    while True:
        if current in memo:
            port, tail_inverted, tail_gates, stop = memo[current]
            break
        path.append((current, inverted, len(gates)))
        driver = design.driver.get(current)
        tail_inverted, tail_gates = False, []
        if driver is None:
            port, stop = None, f"undriven net {design.net_names[current]}"
            break
        if driver[0] == "port":
            port, stop = driver[1], None
            break
        if driver[0] == "alias":
            current = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        cell, connections = design.cells[instance]
        if cell.kind == "clock_gate" and pin == cell.gate_roles["out"]:
            gates.append(instance)
            current = connections.get(cell.gate_roles["clock"])
            if current is None:
                port, stop = None, f"unclocked gate {instance}"
                break
            continue
        sense = buffer_sense(cell, pin)
        if sense is not None and cell.inputs()[0].name in connections:
            inverted ^= sense
            current = connections[cell.inputs()[0].name]
            continue
        port, stop = None, f"logic {instance}/{pin}"
        break
    for net_index, net_inverted, gate_count in path:
        memo[net_index] = (port, inverted ^ net_inverted ^ tail_inverted, gates[gate_count:] + tail_gates, stop)
    return memo[net]


def buffer_sense(cell, pin):
    """False for a buffer, True for an inverter, None for any other cell output."""
    if cell.kind != "comb" or len(cell.inputs()) != 1:
        return None
    function, names = compile_cell(cell)[pin]
    if len(names) != 1:
        return None
    sense = (function(1, 1), function(1, 0))
    if sense == (1, 0):
        return False
    if sense == (0, 1):
        return True
    return None


def register_keys(simulation, memo=None):
    """{RTL name: (next state signature, enable signature, clock port, inverted, gates)} of every register.

    The next state is what the register holds after a clock edge: D where its
    clock gates are enabled, else the present state.
    """
    design = simulation.design
    memo = {} if memo is None else memo
    values = simulation.values
    mask = simulation.mask
    keys = {}
    for state, register in simulation.registers.items():
        d_net = register["d"]
        if d_net is None:
            raise EcoError(f"{design.label}: register {register['instance']} has no D connection")
        if register["clock"] is None:
            raise EcoError(f"{design.label}: register {register['instance']} has no clock connection")
        port, inverted, gates, stop = trace_clock(design, register["clock"], memo)
        enable = mask
        for gate in gates:
            cell, connections = design.cells[gate]
            term = values[connections[cell.gate_roles["enable"]]] if cell.gate_roles["enable"] in connections else 0
            test = cell.gate_roles["test"]
            if test and test in connections:
                term |= values[connections[test]]
            enable &= term
        # A register that stores the complement of its RTL state gets its key complemented back
        captured = simulation.patterns.value(state)
        if register["inverted"]:
            captured ^= mask
        next_state = (enable & values[d_net]) | (~enable & mask & captured)
        if register["inverted"]:
            next_state ^= mask
        keys[state] = {"next": next_state, "enable": enable, "port": port, "inverted": inverted,
                       "gates": gates, "stop": stop, "instance": register["instance"], "d": d_net}
    return keys
