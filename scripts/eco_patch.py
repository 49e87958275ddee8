#!/usr/bin/env python3
"""Metal-only ECO: maps the logic that differs between the base and a changed netlist onto spare cells."""

import argparse
import copy
import itertools
import math
import os
import sys
import traceback

from eco_liberty import EcoError, flop_roles, projection, read_liberty, truth_table, variables
from eco_netlist import Design, Instance, plain, read_def, read_verilog
from eco_simulate import Patterns, Simulation, exhaustive, register_keys, trace_clock

HELD_LOW = ("scan_en", "scan_mode", "test_mode")
PATTERN_COUNT = 4096
SEEDS = (1, 2)
SUPPORT_LIMIT = 16
PROOF_LIMIT = 24
CONE_LIMIT = 2000
CANDIDATE_LIMIT = 8

# Below this many ones (or zeros) in 4096 patterns a net says too little to be cut at on patterns alone
QUIET_LIMIT = 16

# The fast kinds are SLVT cells of twice the drive or more, with the pins and function of the kind
# that their name starts with
KIND_MASTERS = {
    "flop": "SDFHx1", "inv": "INVx1", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor2": "XOR2x1",
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
    "inv_fast": "INVx2", "buf_fast": "BUFx4", "nand2_fast": "NAND2x2", "nor2_fast": "NOR2x2",
    "delay": "HB2xp67",
}
TIE_KINDS = ("tielo", "tiehi")
# Kinds that the mapping never takes: the ties, and the delay cells, which are kept for hold fixes
RESERVED_KINDS = TIE_KINDS + ("delay",)
AND_TABLE = 0b1000
OR_TABLE = 0b1110
XOR_TABLE = 0b0110


# Truth tables, in which row r sets input i to bit i of r

def row_count(arity):
    return 1 << arity


def full(arity):
    return (1 << row_count(arity)) - 1


def remap(table, arity, new_arity, source_row):
    """Table over new_arity inputs whose row r takes the value of row source_row(r) of table."""
    result = 0
    for row in range(row_count(new_arity)):
        if table >> source_row(row) & 1:
            result |= 1 << row
    return result


def flip_input(table, arity, index):
    return remap(table, arity, arity, lambda row: row ^ (1 << index))


def fix_input(table, arity, index, value):
    low = (1 << index) - 1

    def source(row):
        return (row & low) | (value << index) | ((row & ~low) << 1)
    return remap(table, arity, arity - 1, source)


def depends_on(table, arity, index):
    return fix_input(table, arity, index, 0) != fix_input(table, arity, index, 1)


def tie_inputs(table, arity, kept, dropped):
    """Table with input dropped set equal to input kept, and dropped removed."""
    low = (1 << dropped) - 1

    def source(row):
        wide = (row & low) | ((row & ~low) << 1)
        return wide | ((wide >> kept & 1) << dropped)
    return remap(table, arity, arity - 1, source)


def permute(table, arity, order):
    """Table whose input i is the old input order[i]."""
    def source(row):
        old = 0
        for index, previous in enumerate(order):
            if row >> index & 1:
                old |= 1 << previous
        return old
    return remap(table, arity, arity, source)


def normal_table(table, arity):
    return table ^ full(arity) if table & 1 else table


def select_rows(table, arity, kept, others, fill):
    """Values of table over the inputs kept, with the other inputs set from fill."""
    result = 0
    for row in range(row_count(len(kept))):
        full_row = 0
        for position, index in enumerate(kept):
            full_row |= (row >> position & 1) << index
        for position, index in enumerate(others):
            full_row |= (fill >> position & 1) << index
        result |= (table >> full_row & 1) << row
    return result


def combine(first_table, first, second_table, second, arity, operator):
    result = 0
    for row in range(row_count(arity)):
        first_row = sum((row >> index & 1) << position for position, index in enumerate(first))
        second_row = sum((row >> index & 1) << position for position, index in enumerate(second))
        left, right = first_table >> first_row & 1, second_table >> second_row & 1
        value = left & right if operator == AND_TABLE else left | right if operator == OR_TABLE else left ^ right
        result |= value << row
    return result


def split_table(table, arity, first, second):
    """(operator, table over first, table over second) where table is that operator of two functions
    of those inputs, else None."""
    first_slices = [select_rows(table, arity, first, second, fill) for fill in range(row_count(len(second)))]
    second_slices = [select_rows(table, arity, second, first, fill) for fill in range(row_count(len(first)))]
    candidates = []
    first_union = second_union = 0
    first_common, second_common = full(len(first)), full(len(second))
    for value in first_slices:
        first_union |= value
        first_common &= value
    for value in second_slices:
        second_union |= value
        second_common &= value
    candidates.append((AND_TABLE, first_union, second_union))
    candidates.append((OR_TABLE, first_common, second_common))
    first_zero = first_slices[0]
    second_zero = second_slices[0] ^ (full(len(second)) if table & 1 else 0)
    candidates.append((XOR_TABLE, first_zero, second_zero))
    for operator, first_table, second_table in candidates:
        if combine(first_table, first, second_table, second, arity, operator) == table:
            return operator, first_table, second_table
    return None


# Spares

class Spare:
    def __init__(self, instance, master, kind, cluster, location):
        self.instance = instance
        self.master = master
        self.kind = kind
        self.cluster = cluster
        self.location = location
        self.free = False


def table_rows(path, widths, what):
    """Tab-separated rows of a file, comments and blank lines left out."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in widths:
            raise EcoError(f"{path}:{number}: cannot parse {what} line: {line.strip()}")
        yield number, line, fields


def read_spares(path):
    spares = []
    for number, line, fields in table_rows(path, (7, 8), "spare"):
        instance, master, kind, cluster, x, y, _ = fields[:7]
        try:
            location = (float(x), float(y))
        except ValueError:
            raise EcoError(f"{path}:{number}: cannot parse spare location: {line.strip()}")
        if kind not in KIND_MASTERS:
            raise EcoError(f"{path}:{number}: unknown spare kind {kind}")
        if not master.startswith(KIND_MASTERS[kind] + "_"):
            raise EcoError(f"{path}:{number}: spare {instance} of kind {kind} is a {master}")
        spares.append(Spare(instance, master, kind, cluster, location))
    if not spares:
        raise EcoError(f"{path}: lists no spares")
    return spares


def check_spares(spares, base, placement):
    """Marks the free spares: present, placed, inputs on the cluster's low net and outputs open."""
    for spare in spares:
        if spare.instance not in base.cells or spare.instance not in placement.components:
            raise EcoError(f"spare missing: {spare.instance}")
        cell, connections = base.cells[spare.instance]
        if cell.name != spare.master:
            raise EcoError(f"spare {spare.instance} is a {cell.name} in the netlist, the list says {spare.master}")
        location = placement.components[spare.instance][1]
        if location is None:
            raise EcoError(f"spare {spare.instance} is not placed in the DEF")
        spare.location = location
        low = base.net_index.get(f"spare_{spare.cluster}_low")
        tied = low is not None and all(connections.get(pin.name) == low for pin in cell.inputs())
        open_outputs = all(pin.name not in connections for pin in cell.outputs())
        spare.free = spare.kind not in RESERVED_KINDS and tied and open_outputs


class Kind:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = sorted(pin.name for pin in cell.inputs())
        outputs = [pin for pin in cell.outputs() if pin.function is not None]
        if name == "flop":
            self.roles = flop_roles(cell)
            self.output = next(iter(self.roles["outputs"]))
            self.data_pin = "D"
            return
        if len(outputs) != 1:
            raise EcoError(f"spare kind {name} ({cell.name}) has {len(outputs)} outputs with a function")
        self.output = outputs[0].name
        self.table = truth_table(outputs[0].function, self.inputs)


def spare_kinds(spares, library):
    kinds = {}
    for spare in spares:
        if spare.kind in kinds or spare.kind in RESERVED_KINDS:
            continue
        if spare.master not in library:
            raise EcoError(f"spare master {spare.master} is in no Liberty file")
        kinds[spare.kind] = Kind(spare.kind, library[spare.master])
    if "flop" in kinds and kinds["flop"].roles["outputs"][kinds["flop"].output] != -1:
        raise EcoError(f"spare flop {kinds['flop'].cell.name}: output {kinds['flop'].output} is not inverted")
    return kinds


def same_cell(first, second):
    if (first.name == "flop") != (second.name == "flop") or first.inputs != second.inputs \
            or first.output != second.output:
        return False
    if first.name == "flop":
        return first.roles == second.roles
    return first.table == second.table


def kind_families(kinds):
    """{kind: family}, the family being the kind of the shortest name whose cell has the same pins and
    function (nand2 for nand2_fast). The mapping counts a family as one kind, and the layout takes the
    nearest free spare of any member."""
    families = {}
    for name in sorted(kinds, key=len):
        families[name] = next((family for family in dict.fromkeys(families.values())
                               if same_cell(kinds[family], kinds[name])), name)
    return families


def kind_variants(kinds):
    """{arity: {table: [(kind, pins in input order, input inversions, output inverted)]}}."""
    variants = {}
    for kind in kinds.values():
        if kind.name in ("flop", "buf"):
            continue
        arity = len(kind.inputs)
        for order in itertools.permutations(range(arity)):
            for inversions in range(1 << arity):
                def source(row):
                    pins = 0
                    for index in range(arity):
                        if (row >> index & 1) ^ (inversions >> index & 1):
                            pins |= 1 << order[index]
                    return pins
                table = remap(kind.table, arity, arity, source)
                pins = [kind.inputs[order[index]] for index in range(arity)]
                for inverted, value in ((False, table), (True, table ^ full(arity))):
                    variants.setdefault(arity, {}).setdefault(value, []).append((kind.name, pins, inversions, inverted))
    return variants


# Patch logic: leaves (base nets, new register states, the constant 0) and gates over them.
# An edge is (node key, inverted).

CONSTANT = ("const",)


class Node:
    def __init__(self, key, inputs=(), table=None, group=None, register=None):
        self.key = key
        self.inputs = list(inputs)
        self.table = table
        self.group = group
        self.register = register

    @property
    def kind(self):
        return self.key[0]


class Patch:
    def __init__(self, variants):
        self.variants = variants
        self.nodes = {CONSTANT: Node(CONSTANT)}
        self.rank = {CONSTANT: 0}
        self.hashed = {}

    def add(self, node):
        self.nodes[node.key] = node
        self.rank[node.key] = len(self.rank)
        return node.key

    def base(self, group):
        key = ("base", group[0])
        if key not in self.nodes:
            self.add(Node(key, group=list(group)))
        return (key, False)

    def state(self, register):
        key = ("state", register)
        if key not in self.nodes:
            self.add(Node(key, register=register))
        return (key, False)

    def normalize(self, edges, table):
        """(None, edge) when the function is a constant or one input, else (keys, table, inverted)."""
        keys = [key for key, _ in edges]
        arity = len(keys)
        for index, (_, inverted) in enumerate(edges):
            if inverted:
                table = flip_input(table, arity, index)
        index = 0
        while index < arity:
            if keys[index] == CONSTANT or not depends_on(table, arity, index):
                table = fix_input(table, arity, index, 0)
                del keys[index]
                arity -= 1
                continue
            duplicate = next((later for later in range(index + 1, arity) if keys[later] == keys[index]), None)
            if duplicate is not None:
                table = tie_inputs(table, arity, index, duplicate)
                del keys[duplicate]
                arity -= 1
                index = 0
                continue
            index += 1
        if arity == 0:
            return None, (CONSTANT, table == 1)
        if arity == 1:
            return None, (keys[0], table == 0b01)
        order = sorted(range(arity), key=lambda position: self.rank[keys[position]])
        keys = [keys[position] for position in order]
        table = permute(table, arity, order)
        inverted = bool(table & 1)
        if inverted:
            table ^= full(arity)
        return keys, table, inverted

    def mappable(self, arity, table):
        known = self.variants.get(arity, {})
        return table in known

    def gate(self, edges, table):
        """Edge of a function over edges, made of spare kinds: one gate where a kind fits, else two-input gates."""
        keys, *rest = self.normalize(edges, table)
        if keys is None:
            return rest[0]
        table, inverted = rest
        if not self.mappable(len(keys), table):
            edge = self.decompose([(key, False) for key in keys], table)
            return (edge[0], edge[1] ^ inverted)
        signature = (tuple(keys), table)
        key = self.hashed.get(signature)
        if key is None:
            key = self.add(Node(("gate", len(self.rank)), keys, table))
            self.hashed[signature] = key
        return (key, inverted)

    def decompose(self, edges, table):
        """A function that no kind fits, as an AND, OR or XOR of two functions of disjoint inputs
        where it splits so, else by its first input."""
        arity = len(edges)
        for size in range(1, arity // 2 + 1):
            for first in itertools.combinations(range(arity), size):
                second = [index for index in range(arity) if index not in first]
                split = split_table(table, arity, list(first), second)
                if split is not None:
                    operator, first_table, second_table = split
                    left = self.gate([edges[index] for index in first], first_table)
                    right = self.gate([edges[index] for index in second], second_table)
                    return self.binary(left, right, operator)
        low = self.gate(edges[1:], fix_input(table, arity, 0, 0))
        high = self.gate(edges[1:], fix_input(table, arity, 0, 1))
        selected = self.binary(edges[0], high, AND_TABLE)
        other = self.binary((edges[0][0], not edges[0][1]), low, AND_TABLE)
        return self.binary(selected, other, OR_TABLE)

    def binary(self, left, right, table):
        if not self.mappable(2, normal_table(table, 2)):
            if table == XOR_TABLE:
                selected = self.binary(left, (right[0], not right[1]), AND_TABLE)
                other = self.binary((left[0], not left[1]), right, AND_TABLE)
                return self.binary(selected, other, OR_TABLE)
            raise EcoError("the spare kinds cannot make a two-input AND or OR")
        return self.gate([left, right], table)

    def cell(self, tree, edges):
        """Edge of a cell output whose function tree has the edges by pin name as variables."""
        names = sorted(variables(tree))
        return self.gate([edges[name] for name in names], truth_table(tree, names))

    def fanout(self, roots):
        counts = {}
        for node in self.nodes.values():
            for key in node.inputs:
                counts[key] = counts.get(key, 0) + 1
        for key, _ in roots:
            counts[key] = counts.get(key, 0) + 1
        return counts

    def absorb(self, roots):
        """Merges a two-input gate into the two-input gate that it alone feeds where a three-input kind
        fits the pair."""
        counts = self.fanout(roots)
        for key in list(self.nodes):
            node = self.nodes.get(key)
            if node is None or node.kind != "gate" or len(node.inputs) != 2:
                continue
            for position, child_key in enumerate(node.inputs):
                child = self.nodes[child_key]
                other = node.inputs[1 - position]
                if child.kind != "gate" or len(child.inputs) != 2 or counts.get(child_key) != 1 \
                        or other in child.inputs:
                    continue
                merged = 0
                for row in range(8):
                    inner = child.table >> (row & 3) & 1
                    outer_row = (inner << position) | ((row >> 2 & 1) << (1 - position))
                    merged |= (node.table >> outer_row & 1) << row
                if self.mappable(3, merged):
                    node.inputs = child.inputs + [other]
                    node.table = merged
                    del self.nodes[child_key]
                    break
        self.hashed = {}

    def reachable(self, roots):
        """Keys behind the roots, each after its inputs."""
        order, seen = [], set()
        for root, _ in roots:
            stack = [(root, False)]
            while stack:
                key, done = stack.pop()
                if done:
                    order.append(key)
                    continue
                if key in seen:
                    continue
                seen.add(key)
                stack.append((key, True))
                stack.extend((child, False) for child in reversed(self.nodes[key].inputs) if child not in seen)
        return order


# Wide AND and OR terms, rebuilt from base nets that already hold part of them

CUBE_LIMIT = 20
DIVISOR_DEPTH = 6
DIVISOR_CONE = 400


def leaf_table(patch, key, position, memo, mask):
    """Truth table of a patch node over the base leaves numbered by position, or None where the node
    reaches a register state."""
    if key in memo:
        return memo[key]
    node = patch.nodes[key]
    if node.kind == "base":
        value = projection(position[key], len(position))
    elif node.kind == "const":
        value = 0
    elif node.kind == "state":
        value = None
    else:
        inputs = [leaf_table(patch, child, position, memo, mask) for child in node.inputs]
        if any(item is None for item in inputs):
            value = None
        else:
            value = 0
            for row in range(row_count(len(inputs))):
                if node.table >> row & 1:
                    term = mask
                    for index, item in enumerate(inputs):
                        term &= item if row >> index & 1 else ~item
                    value |= term
            value &= mask
    memo[key] = value
    return value


def cube_literals(table, count):
    """{leaf position: wanted value} where the table is 1 in exactly one row (an AND of literals)."""
    if table == 0 or table & (table - 1):
        return None
    row = table.bit_length() - 1
    return {index: row >> index & 1 for index in range(count)}


class Divisors:
    """Base nets that are an AND of literals of given base nets, found forward from those nets."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.by_output = simulation.by_output()
        self.fanout = {}
        for item in simulation.order:
            for net in item[2]:
                self.fanout.setdefault(net, []).append(item[3])

    def closed_cone(self, net, leaves):
        """Items of the cone of net cut at leaves, and its support, or None where it reaches other sources."""
        seen, items, support, stack = set(), [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in leaves:
                support.add(current)
                continue
            item = self.by_output.get(current)
            if item is None or len(items) >= DIVISOR_CONE:
                return None
            items.append(item)
            stack.extend(item[2])
        return items, support

    def table(self, items, support):
        order = sorted(support)
        mask = (1 << (1 << len(order))) - 1
        values = {net: projection(index, len(order)) for index, net in enumerate(order)}
        position = self.simulation.position
        for _, function, inputs, output in sorted(items, key=lambda item: position[item[3]]):
            arguments = [values[net] for net in inputs]
            values[output] = arguments[0] if function is None else function(mask, *arguments)
        return order, values, mask

    def find(self, literals):
        """[(net, inverted, covered leaf nets)] of base nets whose value (complemented where inverted)
        is the AND of a subset of the literals {leaf net: wanted value}."""
        leaves = set(literals)
        frontier, reached = set(leaves), set()
        for _ in range(DIVISOR_DEPTH):
            frontier = {output for net in frontier for output in self.fanout.get(net, ())} - reached
            reached |= frontier
        found = []
        for net in reached:
            cone = self.closed_cone(net, leaves)
            if cone is None or len(cone[1]) < 2 or len(cone[1]) > SUPPORT_LIMIT:
                continue
            order, values, mask = self.table(*cone)
            for inverted in (False, True):
                value = values[net] ^ (mask if inverted else 0)
                cube = cube_literals(value, len(order))
                if cube and all(literals[leaf] == cube[index] for index, leaf in enumerate(order)):
                    found.append((net, inverted, set(order)))
        return found


def divide_cubes(patch, edges, divisors):
    """Rebuilds each wide AND (or OR) of base leaves in the patch from base nets that hold part of it,
    where that takes fewer gates. Returns the replaced node keys and their new edges."""
    replaced = {}
    keys = [key for key in patch.reachable(edges) if patch.nodes[key].kind == "gate"]
    leaf_sets = {}
    for key in keys:
        stack, leaves, seen = [key], set(), set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            node = patch.nodes[current]
            if node.kind == "base":
                leaves.add(current)
            stack.extend(node.inputs)
        leaf_sets[key] = (leaves, seen)
    for key in sorted(keys, key=lambda item: -len(leaf_sets[item][0])):
        leaves, cone = leaf_sets[key]
        if len(leaves) < 5 or len(leaves) > CUBE_LIMIT or any(item in replaced for item in cone):
            continue
        order = sorted(leaves, key=lambda item: patch.rank[item])
        position = {leaf: index for index, leaf in enumerate(order)}
        mask = (1 << (1 << len(order))) - 1
        table = leaf_table(patch, key, position, {}, mask)
        if table is None:
            continue
        complement = False
        cube = cube_literals(table, len(order))
        if cube is None:
            cube = cube_literals(table ^ mask, len(order))
            complement = True
        if cube is None:
            continue
        nets = {patch.nodes[leaf].group[0]: leaf for leaf in order}
        literals = {net: cube[position[leaf]] for net, leaf in nets.items()}
        uncovered = set(literals)
        chosen = []
        for net, inverted, covered in sorted(divisors.find(literals), key=lambda item: -len(item[2])):
            if len(covered & uncovered) >= 2:
                chosen.append((net, inverted))
                uncovered -= covered
        terms = len(chosen) + len(uncovered)
        gates = sum(1 for item in cone if patch.nodes[item].kind == "gate")
        if not chosen or terms - 1 >= gates:
            continue
        inputs = [(patch.base([net])[0], inverted) for net, inverted in chosen]
        inputs += [(nets[net], literals[net] == 0) for net in sorted(uncovered, key=lambda item: patch.rank[nets[item]])]
        while len(inputs) > 1:
            inputs = [patch.gate(inputs[index:index + 2], AND_TABLE) if index + 1 < len(inputs) else inputs[index]
                      for index in range(0, len(inputs), 2)]
        replaced[key] = (inputs[0][0], inputs[0][1] ^ complement)
    for node in list(patch.nodes.values()):
        for index, child in enumerate(node.inputs):
            if child in replaced and replaced[child][0] not in node.inputs:
                new_key, inverted = replaced[child]
                node.inputs[index] = new_key
                if inverted:
                    node.table = flip_input(node.table, len(node.inputs), index)
    patch.hashed = {}
    return replaced


def and_factors(patch, edge, factors, seen):
    """Factors of an edge read as an AND: through every gate whose output (with the edge's polarity)
    is 1 in exactly one row of its table, down to base leaves and other gates."""
    key, inverted = edge
    node = patch.nodes[key]
    if node.kind == "gate" and edge not in seen:
        arity = len(node.inputs)
        table = node.table ^ (full(arity) if inverted else 0)
        if table and not table & (table - 1):
            seen.add(edge)
            row = table.bit_length() - 1
            for index, child in enumerate(node.inputs):
                and_factors(patch, (child, not row >> index & 1), factors, seen)
            return factors
    factors.append(edge)
    return factors


def divide_roots(patch, edges, divisors):
    """Rebuilds each edge that is an AND of many base leaves and other terms from base nets that hold
    part of it, where that takes fewer gates. Returns {old edge: new edge}."""
    rebuilt = {}
    for edge in edges:
        if edge in rebuilt or patch.nodes[edge[0]].kind != "gate":
            continue
        for polarity in (False, True):
            target = (edge[0], edge[1] ^ polarity)
            factors = and_factors(patch, target, [], set())
            literals = {}
            for key, inverted in factors:
                if patch.nodes[key].kind == "base":
                    literals[patch.nodes[key].group[0]] = 0 if inverted else 1
            if len(literals) < 5 or len(literals) > CUBE_LIMIT:
                continue
            uncovered = set(literals)
            chosen = []
            for net, inverted, covered in sorted(divisors.find(literals), key=lambda item: -len(item[2])):
                if len(covered & uncovered) >= 2:
                    chosen.append((net, inverted))
                    uncovered -= covered
            if not chosen:
                continue
            others = [factor for factor in factors if patch.nodes[factor[0]].kind != "base"]
            inputs = [patch.base([net])[0] for net, _ in chosen]
            inputs = [(key, inverted) for key, (_, inverted) in zip(inputs, chosen)]
            inputs += [(patch.base([net])[0], literals[net] == 0) for net in sorted(uncovered)]
            inputs += others
            old_gates = sum(1 for key in patch.reachable([edge]) if patch.nodes[key].kind == "gate")
            other_gates = sum(1 for key in patch.reachable(others) if patch.nodes[key].kind == "gate")
            if len(inputs) - 1 + other_gates >= old_gates:
                continue
            while len(inputs) > 1:
                inputs = [patch.gate(inputs[index:index + 2], AND_TABLE) if index + 1 < len(inputs) else inputs[index]
                          for index in range(0, len(inputs), 2)]
            rebuilt[edge] = (inputs[0][0], inputs[0][1] ^ polarity)
            break
    return rebuilt


def substitute(edge, replaced):
    if edge[0] in replaced:
        new_key, inverted = replaced[edge[0]]
        return (new_key, edge[1] ^ inverted)
    return edge


# Cutting the new cones at nets of the base

class Context:
    """New registers held at a value, with the values of the new nets that depend on them."""

    def __init__(self, simulations, root, overrides):
        self.overrides = dict(overrides)
        self.values = []
        self.dependent = set()
        for simulation in simulations:
            items, leaves = simulation.cone([root])
            values = {}
            held = set()
            for leaf in leaves:
                source = simulation.sources.get(leaf)
                if source and source[0] == "state" and source[1] in self.overrides:
                    value = simulation.mask if self.overrides[source[1]] else 0
                    values[leaf] = value if source[2] > 0 else simulation.mask ^ value
                    held.add(leaf)
            for _, function, inputs, output in items:
                if any(net in held for net in inputs):
                    held.add(output)
                    arguments = [values[net] if net in held else simulation.values[net] for net in inputs]
                    values[output] = arguments[0] if function is None else function(simulation.mask, *arguments)
            self.values.append(values)
            self.dependent = held
        self.key = tuple(sorted(self.overrides.items()))


def added_fanout(simulation, registers):
    """Nets of the new netlist that an added register reaches through logic."""
    tainted = {net for net, source in simulation.sources.items()
               if source[0] == "state" and source[1] in registers}
    for _, _, inputs, output in simulation.order:
        if any(net in tainted for net in inputs):
            tainted.add(output)
    return tainted


def base_index(base, simulation, spare_instances):
    """{signature: [nets]} of the base nets that patch logic may take as inputs: no constants,
    clock nets or spare outputs."""
    excluded = set(base.constant_nets) | clock_nets(base)
    for instance in spare_instances:
        cell, connections = base.cells[instance]
        excluded.update(connections.get(pin.name) for pin in cell.outputs())
    index = {}
    for net, driver in base.driver.items():
        if net in excluded or driver[0] == "alias":
            continue
        index.setdefault(simulation.values[net], []).append(net)
    return index


class Cutter:
    def __init__(self, new, new_simulations, base_simulations, index, new_registers, patch):
        self.new = new
        self.simulations = new_simulations
        self.base_simulations = base_simulations
        self.index = index
        self.new_registers = new_registers
        self.patch = patch
        self.mask = new_simulations[0].mask
        self.memo = {}
        self.tainted = added_fanout(new_simulations[0], new_registers)
        self.proved = 0
        self.sampled = 0
        self.expanded = 0

    def value(self, net, seed, context):
        if context is not None and net in context.dependent:
            return context.values[seed][net]
        return self.simulations[seed].values[net]

    def confirm(self, net, base_net, inverted, context):
        expected = self.mask if inverted else 0
        if self.value(net, 1, context) ^ self.base_simulations[1].values[base_net] != expected:
            return False
        overrides = context.overrides if context else {}
        result = exhaustive(self.simulations[0], net, self.base_simulations[0], base_net, SUPPORT_LIMIT, overrides,
                            inverted)
        if result is not None:
            self.proved += bool(result)
            return result
        ones = bin(self.value(net, 0, context)).count("1")
        if min(ones, PATTERN_COUNT - ones) < QUIET_LIMIT:
            return False
        self.sampled += 1
        return True

    def cut(self, net, context):
        # A net behind an added register has no equal in the base, however alike the patterns
        if net in self.tainted:
            return None
        value = self.value(net, 0, context)
        for inverted in (False, True):
            candidates = self.index.get(value ^ (self.mask if inverted else 0), [])[:CANDIDATE_LIMIT]
            confirmed = [base_net for base_net in candidates if self.confirm(net, base_net, inverted, context)]
            if confirmed:
                return (self.patch.base(confirmed)[0], inverted)
        return None

    def resolve(self, net, context=None):
        """Edge of a net of the new netlist, cut at the base wherever a base net carries it."""
        if context is not None and net not in context.dependent:
            context = None
        memo_key = (net, context.key if context else None)
        edge = self.memo.get(memo_key)
        if edge is None:
            edge = self.memo[memo_key] = self.expand(net, context)
        return edge

    def expand(self, net, context):
        new = self.new
        source = self.simulations[0].sources.get(net)
        if source and source[0] == "constant":
            return (CONSTANT, source[1] == 1)
        if source and source[0] == "state" and source[1] in self.new_registers:
            if context and source[1] in context.overrides:
                return (CONSTANT, bool(context.overrides[source[1]]) == (source[2] > 0))
            key, _ = self.patch.state(source[1])
            return (key, source[2] < 0)
        edge = self.cut(net, context)
        if edge is not None:
            return edge
        name = new.net_names[net]
        if source is not None:
            raise EcoError(f"cone not cut: net {name} of the new netlist ({source[0]} {source[1]}) "
                           "is carried by no net of the base")
        driver = new.driver.get(net)
        if driver is None:
            raise EcoError(f"cone not cut: net {name} of the new netlist has no driver")
        if driver[0] == "alias":
            return self.resolve(driver[1], context)
        instance, pin = driver[1], driver[2]
        cell, connections = new.cells[instance]
        self.expanded += 1
        if self.expanded > CONE_LIMIT:
            raise EcoError(f"cone not cut: over {CONE_LIMIT} cells of the new netlist reach no base net")
        if cell.kind != "comb":
            raise EcoError(f"cone not cut: {instance} ({cell.name}) of the new netlist is carried by no net of the base")
        tree = cell.pins[pin].function
        edges = {}
        for name in sorted(variables(tree)):
            if name not in connections:
                raise EcoError(f"{new.where(new.module.instances[instance])}: input {name} of {instance} is unconnected")
            edges[name] = self.resolve(connections[name], context)
        return self.patch.cell(tree, edges)


def clock_nets(design):
    """Nets of the clock network: from register and clock gate clock pins back through buffers,
    inverters and clock gates."""
    found = set()
    memo = {}
    for instance, (cell, connections) in design.cells.items():
        if cell.kind == "flop":
            pin = flop_roles(cell)["clock"]
        elif cell.kind == "clock_gate":
            pin = cell.gate_roles["clock"]
        else:
            continue
        net = connections.get(pin)
        while net is not None and net not in found:
            found.add(net)
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            driver_cell, driver_connections = design.cells[driver[1]]
            if driver_cell.kind == "clock_gate":
                net = driver_connections.get(driver_cell.gate_roles["clock"])
            elif driver_cell.kind == "comb" and len(driver_cell.inputs()) == 1:
                net = driver_connections.get(driver_cell.inputs()[0].name)
            else:
                break
    return found


# Mapping onto spare kinds. A signal is (node key, polarity), polarity True for the complement.

class Root:
    """What the patch drives: the D pin of a changed base register, a spare flop for an added one,
    or an output port."""

    def __init__(self, kind, name, edge, clock=None, instance=None):
        self.kind = kind
        self.name = name
        self.edge = edge
        self.clock = clock
        self.instance = instance
        # Registers whose load enable this root carries, where it drives a clock gate's enable or the
        # select of an earlier change's hold logic rather than a D pin
        self.registers = None


class Mapped:
    def __init__(self, kind, pins, output_pin, output, register=None):
        self.kind = kind
        self.pins = pins
        self.output_pin = output_pin
        self.output = output
        self.register = register
        self.spare = None
        self.clock_net = None
        self.tap = False


def map_patch(patch, roots, kinds, free, storage):
    """Spare cells for the patch; storage tells which added registers hold their complement."""
    cells = []
    available = {}
    used = {}
    leaves = set()
    ports = {}
    inverter = kinds.get("inv")
    flops = sum(1 for root in roots if root.kind == "flop")
    if flops and "flop" not in kinds:
        raise EcoError(f"needs {flops} flop spares, 0 free")

    def provide(key, polarity):
        if polarity in available[key]:
            return
        if inverter is None:
            raise EcoError("the spares hold no inverter")
        cells.append(Mapped("inv", {inverter.inputs[0]: (key, not polarity)}, inverter.output, (key, polarity)))
        used["inv"] = used.get("inv", 0) + 1
        available[key].add(polarity)

    def cost(option, node):
        kind, _, inversions, _ = option
        extra = sum(1 for index, key in enumerate(node.inputs) if bool(inversions >> index & 1) not in available[key])
        short = used.get(kind, 0) >= free.get(kind, 0)
        return (short, 1 + extra, -(free.get(kind, 0) - used.get(kind, 0)))

    for key in patch.reachable([root.edge for root in roots]):
        node = patch.nodes[key]
        if node.kind in ("base", "const"):
            available[key] = {False}
            leaves.add((key, False))
        elif node.kind == "state":
            available[key] = {not storage[node.register]}
        else:
            options = patch.variants[len(node.inputs)][node.table]
            kind, pins, inversions, inverted = min(options, key=lambda option: cost(option, node))
            connections = {}
            for index, input_key in enumerate(node.inputs):
                polarity = bool(inversions >> index & 1)
                provide(input_key, polarity)
                connections[pins[index]] = (input_key, polarity)
            cells.append(Mapped(kind, connections, kinds[kind].output, (key, inverted)))
            used[kind] = used.get(kind, 0) + 1
            available[key] = {inverted}
    for root in roots:
        key, inverted = root.edge
        if root.kind == "flop":
            polarity = inverted ^ storage[root.name]
            provide(key, polarity)
            flop = kinds["flop"]
            cells.append(Mapped("flop", {flop.data_pin: (key, polarity)}, flop.output,
                                (("state", root.name), not storage[root.name]), register=root.name))
            cells[-1].clock = root.clock
            used["flop"] = used.get("flop", 0) + 1
        elif root.kind == "port":
            provide(key, inverted)
            signal = (key, inverted)
            # A port net must be driven by a spare: a leaf or a signal that drives another port gets a buffer
            if signal in leaves or signal in ports:
                buffer = kinds.get("buf")
                if buffer is None:
                    raise EcoError("the spares hold no buffer")
                cells.append(Mapped("buf", {buffer.inputs[0]: signal}, buffer.output, (("port", root.name), False)))
                used["buf"] = used.get("buf", 0) + 1
                signal = (("port", root.name), False)
            ports[signal] = root.name
        else:
            provide(key, inverted)
    return cells, used, ports


class BaseTiming:
    """Setup slack and latest arrival of the base nets at SS, from the net list that eco_paths.tcl
    writes, with the required time at the flops of each clock and the arrival at their outputs, each
    the median over the base's flops. An arrival that the list leaves unknown counts as 0."""

    def __init__(self, path, base, spare_instances):
        self.slack = {}
        self.arrival = {}
        for number, line, fields in table_rows(path, (3,), "slack"):
            try:
                self.slack[fields[0]] = float(fields[1])
                arrival = float(fields[2])
            except ValueError:
                raise EcoError(f"{path}:{number}: cannot parse slack line: {line.strip()}")
            self.arrival[fields[0]] = arrival if math.isfinite(arrival) else 0.0
        if not self.slack:
            raise EcoError(f"{path}: lists no nets")
        required, launched, memo = {}, {}, {}
        for instance, (cell, connections) in base.cells.items():
            if cell.kind != "flop" or instance in spare_instances:
                continue
            roles = flop_roles(cell)
            port = trace_clock(base, connections.get(roles["clock"]), memo)[0]
            names = {pin: base.net_names[net] for pin, net in connections.items() if net is not None}
            data = names.get("D")
            if data in self.slack and math.isfinite(self.slack[data]):
                required.setdefault(port, []).append(self.arrival[data] + self.slack[data])
            for pin in roles["outputs"]:
                if names.get(pin) in self.arrival:
                    launched.setdefault(port, []).append(self.arrival[names[pin]])
        self.required = {port: sorted(values)[len(values) // 2] for port, values in required.items()}
        self.launch = {port: sorted(values)[len(values) // 2] for port, values in launched.items()}

    def net(self, name):
        if name not in self.slack:
            raise EcoError(f"base net {name} is not in the slack list")
        return self.slack[name], self.arrival[name]


def tap_buffers(patch, cells, kinds, free, used, base, timing, limit):
    """Keeps the new wires off the base paths with less setup slack than limit. A base signal that one
    of its equal nets with more slack carries is taken from that net alone. The others feed the
    spares through a spare buffer, most critical first while buffers are free, and the buffer sits at
    the base net. Returns the buffered and the critical taps."""
    buffer = kinds.get("buf")
    critical = {}
    for cell in cells:
        for signal in cell.pins.values():
            key, inverted = signal
            if key[0] != "base":
                continue
            node = patch.nodes[key]
            slack = {net: timing.net(base.net_names[net])[0] for net in node.group}
            relaxed = [net for net in node.group if slack[net] >= limit]
            if relaxed:
                node.group = relaxed
            elif not inverted:
                critical[signal] = max(slack.values())
    room = free.get("buf", 0) - used.get("buf", 0) if buffer else 0
    chosen = sorted(critical, key=lambda signal: critical[signal])[:max(0, room)]
    for signal in chosen:
        output = (("tap", signal[0]), False)
        for cell in cells:
            for pin, source in cell.pins.items():
                if source == signal:
                    cell.pins[pin] = output
        tap = Mapped("buf", {buffer.inputs[0]: signal}, buffer.output, output)
        tap.tap = True
        cells.append(tap)
        used["buf"] = used.get("buf", 0) + 1
    return len(chosen), len(critical)


def best_mapping(patch, roots, kinds, free):
    """The mapping with the fewest cells over the storage polarities of the added registers."""
    added = [root.name for root in roots if root.kind == "flop"]
    choices = itertools.product((False, True), repeat=len(added)) if len(added) <= 8 else [(False,) * len(added)]
    best = None
    for choice in choices:
        storage = dict(zip(added, choice))
        cells, used, ports = map_patch(patch, roots, kinds, free, storage)
        short = sum(max(0, count - free.get(kind, 0)) for kind, count in used.items())
        score = (short, len(cells), sum(choice))
        if best is None or score < best[0]:
            best = (score, cells, used, ports, storage)
    return best[1:]


# Spares, clock leaves and edits

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Layout:
    def __init__(self, base, placement, spares):
        self.base = base
        self.placement = placement
        self.spares = spares
        self.taken = set()
        self.nets = []
        self.edits = []
        self.linked = set()
        self.scan_links = []
        self.families = {}
        self.swaps = False
        self.timing = None
        self.estimate = None

    def instance_location(self, instance):
        entry = self.placement.components.get(instance)
        if entry is None or entry[1] is None:
            raise EcoError(f"{instance} is not placed in the DEF")
        return entry[1]

    def net_location(self, net):
        driver = self.base.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "cell":
            return self.instance_location(driver[1])
        if driver[0] == "port":
            return self.placement.ports.get(driver[1])
        return None

    def def_instance(self, instance):
        name = self.placement.instance_names.get(instance)
        if name is None:
            raise EcoError(f"instance {instance} of the netlist is not in the DEF")
        return name

    def def_net(self, net_name):
        name = self.placement.net_names.get(net_name)
        if name is None:
            raise EcoError(f"net {net_name} of the netlist is not in the DEF")
        return name

    def nearest_spare(self, kind, points):
        best = None
        for spare in self.spares:
            if self.families.get(spare.kind, spare.kind) != kind or not spare.free or spare.instance in self.taken:
                continue
            score = sum(distance(spare.location, point) for point in points) if points else 0
            if best is None or score < best[0]:
                best = (score, spare)
        if best is None:
            raise EcoError(f"no free {kind} spare left")
        self.taken.add(best[1].instance)
        return best[1]

    def new_net(self, stem):
        number = len(self.nets)
        while True:
            name = f"eco_{stem}_{number}"
            if name not in self.placement.net_names and name not in self.base.net_index and name not in self.nets:
                break
            number += 1
        self.nets.append(name)
        self.edits.append(("net", name))
        return name

    def connect(self, instance, pin, net_name):
        self.edits.append(("connect", instance, pin, net_name))


def clock_leaves(base, placement, spare_instances):
    """{clock port: [(net, location)]} of the ungated, uninverted nets that drive register clock pins."""
    memo = {}
    leaves = {}
    seen = set()
    for instance, (cell, connections) in base.cells.items():
        if cell.kind != "flop" or instance in spare_instances:
            continue
        net = connections.get(flop_roles(cell)["clock"])
        if net is None or net in seen:
            continue
        seen.add(net)
        port, inverted, gates, _ = trace_clock(base, net, memo)
        if port is None or inverted or gates:
            continue
        driver = base.driver.get(net)
        if driver[0] == "cell":
            location = placement.components.get(driver[1], (None, None))[1]
        else:
            location = placement.ports.get(driver[1])
        if location is not None:
            leaves.setdefault(port, []).append((net, location))
    return leaves


def lay_out(patch, roots, cells, ports, layout, leaves):
    """Assigns spares greedily, nearest first to the pins each cell connects, and writes the edits."""
    base = layout.base
    consumers = {}
    producer = {}
    for cell in cells:
        producer[cell.output] = cell
        for signal in cell.pins.values():
            consumers.setdefault(signal, []).append(cell)
    root_points = {}
    for root in roots:
        if root.kind == "register":
            root_points.setdefault(root.edge, []).append(layout.instance_location(root.instance))
        elif root.kind == "port":
            location = layout.placement.ports.get(root.name)
            if location is not None:
                signal = next(signal for signal, name in ports.items() if name == root.name)
                root_points.setdefault(signal, []).append(location)

    def base_points(signal):
        node = patch.nodes[signal[0]]
        return [point for point in (layout.net_location(net) for net in node.group) if point is not None]

    def points_of(cell):
        points = []
        if cell.tap:
            return base_points(next(iter(cell.pins.values())))[:1]
        for signal in cell.pins.values():
            if signal[0][0] == "base":
                candidates = base_points(signal)
                if candidates:
                    points.append(candidates[0])
            elif signal in producer and producer[signal].spare is not None:
                points.append(producer[signal].spare.location)
        for consumer in consumers.get(cell.output, []):
            if consumer.spare is not None:
                points.append(consumer.spare.location)
        points += root_points.get(cell.output, [])
        return points

    waiting = list(cells)
    while waiting:
        cell = max(waiting, key=lambda item: len(points_of(item)))
        points = points_of(cell)
        if not points:
            points = [spare.location for spare in (item.spare for item in cells) if spare is not None]
        cell.spare = layout.nearest_spare(cell.kind, points)
        waiting.remove(cell)

    # The greedy order leaves early cells far from pins placed after them: move each cell to the free
    # spare of its kind nearest to all its pins until no move shortens the wires
    for _ in range(8):
        moved = 0
        for cell in cells:
            points = points_of(cell)
            if not points:
                continue
            current = sum(distance(cell.spare.location, point) for point in points)
            layout.taken.discard(cell.spare.instance)
            best = layout.nearest_spare(cell.kind, points)
            if sum(distance(best.location, point) for point in points) < current - 0.5:
                cell.spare = best
                moved += 1
            else:
                layout.taken.discard(best.instance)
                layout.taken.add(cell.spare.instance)
        if not moved:
            break
    if layout.swaps:
        ends = {}
        for root in roots:
            if root.kind == "register":
                ends.setdefault(root.edge, []).append((layout.instance_location(root.instance), root.clock))
            elif root.kind == "port" and layout.placement.ports.get(root.name) is not None:
                signal = next(signal for signal, name in ports.items() if name == root.name)
                ends.setdefault(signal, []).append((layout.placement.ports[root.name], None))

        def base_arrival(signal):
            if layout.timing is None:
                return 0.0
            return max(layout.timing.net(base.net_names[net])[1] for net in patch.nodes[signal[0]].group)
        refine(cells, layout, producer, ends, base_points, base_arrival)

    # Reach of each cell for the record: base signals from the copy of the net nearest to it, as the
    # connection takes them
    for cell in cells:
        points = []
        for signal in cell.pins.values():
            if signal[0][0] == "base":
                candidates = base_points(signal)
                if candidates:
                    points.append(min(candidates, key=lambda point: distance(point, cell.spare.location)))
            elif signal in producer:
                points.append(producer[signal].spare.location)
        points += [consumer.spare.location for consumer in consumers.get(cell.output, [])]
        points += root_points.get(cell.output, [])
        cell.reach = max((distance(cell.spare.location, point) for point in points), default=0.0)

    # Nets of the signals that spares drive
    net_of = {}
    for cell in cells:
        if cell.output in ports:
            net_of[cell.output] = layout.def_net(ports[cell.output])
        else:
            net_of[cell.output] = layout.new_net("net")

    def net_for(signal, location, spare):
        if signal in net_of:
            return net_of[signal]
        node = patch.nodes[signal[0]]
        # A spare input that wants 0 stays on its own cluster's low net
        if node.kind == "const":
            if spare is not None:
                return None
            lows = [other for other in layout.spares if other.kind == "tielo"]
            nearest = min(lows, key=lambda other: distance(other.location, location))
            return layout.def_net(f"spare_{nearest.cluster}_low")
        if node.kind != "base" or signal[1]:
            raise EcoError(f"signal {signal} has no driver")
        chosen = min(node.group, key=lambda net: distance(layout.net_location(net) or location, location))
        return layout.def_net(base.net_names[chosen])

    for root in roots:
        if root.kind == "port":
            driver = base.driver.get(base.net_index[root.name])
            if driver and driver[0] == "cell":
                detached = layout.new_net("detached")
                layout.connect(layout.def_instance(driver[1]), driver[2], detached)

    for cell in cells:
        instance = layout.def_instance(cell.spare.instance)
        for pin, signal in sorted(cell.pins.items()):
            net = net_for(signal, cell.spare.location, cell.spare)
            if net is not None:
                layout.connect(instance, pin, net)
        if cell.kind == "flop":
            domain = leaves.get(cell.clock)
            if not domain:
                raise EcoError(f"no ungated leaf clock net of {cell.clock} for {cell.register}")
            net = choose_link(layout, cell, {net for net, _ in domain})
            cell.clock_net = net
            layout.connect(instance, layout.flop_clock, layout.def_net(base.net_names[net]))
        layout.connect(instance, cell.output_pin, net_of[cell.output])

    for root in roots:
        if root.kind == "register":
            location = layout.instance_location(root.instance)
            net = net_for(root.edge, location, None)
            layout.connect(layout.def_instance(root.instance), root.data_pin, net)

    for cell in cells:
        if cell.kind == "flop":
            link_scan(layout, cell, net_of[cell.output])


# Joins weigh their squared length, those that a fast spare drives half, and the base net's wire to a
# tap buffer four times, since it loads a critical base path. With the base's timing, a join also
# weighs up to CRITICAL_WEIGHT times more as the estimated slack of the worst path through it falls
# from SLACK_KNEE to zero: arrivals from the base at the tapped nets and the flops, STAGE_DELAY for
# each spare and WIRE_DELAY for each um of join, against the flops' required time. The estimate
# read 20 to 30 ps under the routed block's timing in the drain trial, with and without the weights.
FAST_WEIGHT = 0.5
TAP_WEIGHT = 4.0
CRITICAL_WEIGHT = 8.0
SLACK_KNEE = 200.0
STAGE_DELAY = 35.0
WIRE_DELAY = 1.0
REFINE_ROUNDS = 8


class Join:
    def __init__(self, driver, load, points=None, arrival=None, clock=None):
        self.driver = driver
        self.load = load
        self.points = points
        self.arrival = arrival
        self.clock = clock
        self.weight = 1.0

    def length(self):
        if self.points is None:
            return distance(self.driver.spare.location, self.load.spare.location)
        end = self.driver if self.load is None else self.load
        return min(distance(end.spare.location, point) for point in self.points)


def critical_weights(cells, joins, timing):
    """Weights of the joins from the estimated slack through each, at the present spares. Returns the
    worst estimated slack."""
    inputs = {cell: [join for join in joins[cell] if join.load is cell] for cell in cells}
    outputs = {cell: [join for join in joins[cell] if join.driver is cell] for cell in cells}
    arrivals, required = {}, {}

    def arrival(cell):
        if cell.kind == "flop":
            return timing.launch.get(cell.clock, 0.0)
        if cell not in arrivals:
            arrivals[cell] = STAGE_DELAY + max(
                (join.arrival if join.driver is None else arrival(join.driver)) + WIRE_DELAY * join.length()
                for join in inputs[cell]) if inputs[cell] else 0.0
        return arrivals[cell]

    def needed(join):
        # Required time at the load's input pin; ports are left to their own budgets
        if join.load is None:
            return timing.required.get(join.clock, math.inf) if join.clock else math.inf
        if join.load.kind == "flop":
            return timing.required.get(join.load.clock, math.inf)
        return output_required(join.load) - STAGE_DELAY

    def output_required(cell):
        if cell not in required:
            required[cell] = min((needed(join) - WIRE_DELAY * join.length() for join in outputs[cell]),
                                 default=math.inf)
        return required[cell]

    worst = math.inf
    for cell in cells:
        for join in inputs[cell] + [join for join in outputs[cell] if join.load is None]:
            start = join.arrival if join.driver is None else arrival(join.driver)
            slack = needed(join) - start - WIRE_DELAY * join.length()
            join.weight = 1.0 + CRITICAL_WEIGHT * min(1.0, max(0.0, (SLACK_KNEE - slack) / SLACK_KNEE))
            worst = min(worst, slack)
    return worst


def refine(cells, layout, producer, ends, base_points, base_arrival):
    """Moves and swaps spares under the weighted sum of squared join lengths until none lowers it.
    The linear moves before it leave long joins between cells whose near spares others took, and at a
    short clock period those joins set the timing of the change."""
    joins = {cell: [] for cell in cells}
    for cell in cells:
        for signal in cell.pins.values():
            if signal[0][0] == "base":
                candidates = base_points(signal)
                if candidates:
                    joins[cell].append(Join(None, cell, candidates, arrival=base_arrival(signal)))
            elif signal in producer:
                join = Join(producer[signal], cell)
                joins[cell].append(join)
                joins[producer[signal]].append(join)
        for point, clock in ends.get(cell.output, []):
            joins[cell].append(Join(cell, None, [point], clock=clock))

    def cost(join):
        weight = join.weight
        if join.driver is not None and join.driver.spare.kind.endswith("_fast"):
            weight *= FAST_WEIGHT
        if join.driver is None and join.load.tap:
            weight *= TAP_WEIGHT
        return weight * join.length() ** 2

    def local(group):
        found = {id(join): join for cell in group for join in joins[cell]}
        return sum(cost(join) for join in found.values())

    by_family = {}
    for cell in cells:
        by_family.setdefault(cell.kind, []).append(cell)
    for _ in range(REFINE_ROUNDS):
        if layout.timing is not None:
            critical_weights(cells, joins, layout.timing)
        changed = 0
        for cell in cells:
            current = cell.spare
            best = (local([cell]), current)
            for spare in layout.spares:
                if layout.families.get(spare.kind, spare.kind) != cell.kind or not spare.free \
                        or spare.instance in layout.taken:
                    continue
                cell.spare = spare
                after = local([cell])
                if after < best[0] - 1.0:
                    best = (after, spare)
            cell.spare = best[1]
            if best[1] is not current:
                layout.taken.discard(current.instance)
                layout.taken.add(best[1].instance)
                changed += 1
        for group in by_family.values():
            for first, second in itertools.combinations(group, 2):
                before = local([first, second])
                first.spare, second.spare = second.spare, first.spare
                if local([first, second]) < before - 1.0:
                    changed += 1
                else:
                    first.spare, second.spare = second.spare, first.spare
        if not changed:
            break
    if layout.timing is not None:
        layout.estimate = critical_weights(cells, joins, layout.timing)


# Scan links

SCAN_IN, SCAN_ENABLE = "SI", "SE"


def scan_links(base, spare_instances):
    """[(driver instance, driver pin, net, load instance)] of every chain link from a flop's output
    straight to the next flop's SI, with no buffer between."""
    links = []
    for instance, (cell, connections) in base.cells.items():
        if cell.kind != "flop" or instance in spare_instances or SCAN_IN not in cell.pins:
            continue
        net = connections.get(SCAN_IN)
        driver = base.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        driver_cell = base.cells[driver[1]][0]
        if driver_cell.kind == "flop" and driver[1] not in spare_instances:
            links.append((driver[1], driver[2], net, instance))
    return links


def choose_link(layout, cell, domain):
    """Leaf clock net of a used spare flop, with the chain link that it joins: the nearest link from a
    flop's output straight to the next flop's SI where both flops hang on one leaf net of the spare's
    clock. The spare takes that leaf, so the new links have no skew to hold against."""
    base = layout.base
    clock = layout.flop_clock
    best = None
    for driver, pin, net, load in layout.scan_links:
        if (driver, load) in layout.linked:
            continue
        leaf = base.cells[driver][1].get(clock)
        if leaf not in domain or base.cells[load][1].get(clock) != leaf:
            continue
        span = distance(layout.instance_location(driver), cell.spare.location) \
            + distance(layout.instance_location(load), cell.spare.location)
        if best is None or span < best[0]:
            best = (span, driver, net, load, leaf)
    if best is None:
        raise EcoError(f"no chain link between two flops of one leaf clock net of {cell.clock} for {cell.register}")
    span, driver, net, load, leaf = best
    layout.linked.add((driver, load))
    cell.scan_link = (driver, load, span, net)
    return leaf


def link_scan(layout, cell, output_net):
    """Puts a used spare flop on its chain link: its SI takes the first flop's output, the second
    flop's SI takes the spare's output, and its SE joins the second flop's scan enable branch."""
    base = layout.base
    driver, load, _, net = cell.scan_link
    enable = base.cells[load][1].get(SCAN_ENABLE)
    if enable is None:
        raise EcoError(f"chain flop {load} has no {SCAN_ENABLE} connection")
    instance = layout.def_instance(cell.spare.instance)
    layout.connect(instance, SCAN_IN, layout.def_net(base.net_names[net]))
    layout.connect(instance, SCAN_ENABLE, layout.def_net(base.net_names[enable]))
    layout.connect(layout.def_instance(load), SCAN_IN, output_net)


# Key points

def held_low(design):
    return [name for name in HELD_LOW if name in design.port_nets]


def simulate(design, seeds, state_names=None):
    return [Simulation(design, Patterns(seed, PATTERN_COUNT), held_low(design), state_names) for seed in seeds]


def key_points(simulations, excluded=()):
    """{("register", name) or ("port", bit): [next state or port value per seed]}."""
    design = simulations[0].design
    points = {}
    for simulation in simulations:
        for name, key in register_keys_cached(simulation).items():
            if key["instance"] not in excluded:
                points.setdefault(("register", name), []).append(key["next"])
        for bit, (direction, net) in design.port_nets.items():
            if direction == "output":
                points.setdefault(("port", bit), []).append(simulation.values[net])
    return points


def register_keys_cached(simulation):
    if not hasattr(simulation, "keys"):
        simulation.keys = register_keys(simulation)
    return simulation.keys


def compare_keys(new_points, base_points, synth_points):
    """Changed, added and flow-owned key points of the new netlist."""
    changed, added, owned = [], [], []
    for point, values in new_points.items():
        if point not in base_points:
            if point[0] == "port":
                raise EcoError(f"output port {point[1]} is not in the base; ports cannot be added by metal")
            added.append(point)
        elif values != base_points[point]:
            # Where the flow itself changed a key point (scan outputs), the base synthesis is the reference
            if synth_points.get(point) is not None and synth_points[point] != base_points[point]:
                owned.append(point)
                if values == synth_points[point]:
                    continue
            changed.append(point)
    return changed, added, owned


def reaching_added(simulation, added, changed):
    """Key points of the base whose cone in the new netlist reaches an added register. Patterns can
    miss a change that only a rare input reaches (one register address of 1,024), so these are
    taken as changed whatever the patterns say."""
    names = {point[1] for point in added}
    design = simulation.design
    keys = register_keys_cached(simulation)
    found = []
    for name, key in sorted(keys.items()):
        point = ("register", name)
        if name in names or point in changed:
            continue
        nets = [key["d"]]
        for gate in key["gates"]:
            cell, connections = design.cells[gate]
            nets += [connections[pin] for pin in (cell.gate_roles["enable"], cell.gate_roles["test"])
                     if pin and pin in connections]
        _, leaves = simulation.cone(nets)
        sources = [simulation.sources.get(leaf) for leaf in leaves]
        if any(source and source[0] == "state" and source[1] in names for source in sources):
            found.append(point)
    for bit, (direction, net) in sorted(design.port_nets.items()):
        point = ("port", bit)
        if direction != "output" or point in changed:
            continue
        _, leaves = simulation.cone([net])
        sources = [simulation.sources.get(leaf) for leaf in leaves]
        if any(source and source[0] == "state" and source[1] in names for source in sources):
            found.append(point)
    return found


# Roots of the patch

ITE_TABLE = 0b11011000


def enable_edge(cutter, simulation, register):
    """Edge of the clock enable of a register of the new netlist: the AND of its clock gates."""
    design = simulation.design
    edge = (CONSTANT, True)
    for gate in register["gates"]:
        cell, connections = design.cells[gate]
        term = cutter.resolve(connections[cell.gate_roles["enable"]])
        test = cell.gate_roles["test"]
        # A spare flop goes on a chain with its SE on the scan enable, so a test enable held low in
        # function adds nothing to its next state
        held = {design.port_nets[name][1] for name in held_low(design)}
        if test and test in connections and connections[test] not in held:
            term = cutter.patch.gate([term, cutter.resolve(connections[test])], OR_TABLE)
        edge = cutter.patch.gate([edge, term], AND_TABLE)
    return edge


ENABLE_SEARCH_LIMIT = 64


def load_enable(new_simulations, base_simulations, name):
    """(net, inverted) of the new netlist that loads register name where the register has no clock
    gate there but one in the base: a net E in its D cone with next state = E ? base data : state at
    every seed. None where no net of the cone's first ENABLE_SEARCH_LIMIT does."""
    simulation = new_simulations[0]
    key = register_keys_cached(simulation)[name]
    by_output = simulation.by_output()
    candidates = []
    queue = [key["d"]]
    seen = set()
    while queue and len(candidates) < ENABLE_SEARCH_LIMIT:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        candidates.append(net)
        item = by_output.get(net)
        if item is not None:
            queue.extend(item[2])
    for net in candidates:
        for inverted in (False, True):
            fits = True
            for new_simulation, base_simulation in zip(new_simulations, base_simulations):
                mask = new_simulation.mask
                enable = new_simulation.values[net] ^ (mask if inverted else 0)
                register = base_simulation.registers[name]
                data = base_simulation.values[register["d"]] ^ (mask if register["inverted"] else 0)
                state = new_simulation.patterns.value(name)
                if (enable & data) | (~enable & mask & state) != register_keys_cached(new_simulation)[name]["next"]:
                    fits = False
                    break
            if fits:
                return net, inverted
    return None


def gate_roots(cutter, changed, base, new_simulations, base_simulations):
    """Roots on the enable pins of base clock gates. Where every register behind one gate of the base
    changes only in its enable, and alike, the new enable goes on that gate, so that one patch serves
    them all and no D pin moves. The new enable is the enable of the register's gate in the new
    netlist, or, where synthesis left it ungated (an enable that reads a reset is not gated), the
    net that selects its load in its D cone."""
    new = cutter.new
    new_keys = [register_keys_cached(simulation) for simulation in new_simulations]
    base_keys = [register_keys_cached(simulation) for simulation in base_simulations]
    by_gate = {}
    for point in changed:
        if point[0] != "register":
            continue
        name = point[1]
        new_key, base_key = new_keys[0][name], base_keys[0][name]
        if len(base_key["gates"]) != 1 or new_key["enable"] == base_key["enable"]:
            continue
        if len(new_key["gates"]) == 1:
            same_data = all(new_simulations[seed].values[new_keys[seed][name]["d"]]
                            == base_simulations[seed].values[base_keys[seed][name]["d"]] for seed in range(len(SEEDS)))
            if not same_data:
                continue
            cell, connections = new.cells[new_key["gates"][0]]
            enable = (connections[cell.gate_roles["enable"]], False)
        elif not new_key["gates"]:
            enable = load_enable(new_simulations, base_simulations, name)
            if enable is None:
                continue
        else:
            continue
        by_gate.setdefault(base_key["gates"][0], []).append((name, enable))
    roots = []
    for gate, entries in sorted(by_gate.items()):
        names = sorted(name for name, _ in entries)
        behind = sorted(name for name, key in base_keys[0].items() if gate in key["gates"])
        if behind != names:
            continue
        signatures = {tuple(simulation.values[net] ^ (simulation.mask if inverted else 0)
                            for simulation in new_simulations) for _, (net, inverted) in entries}
        if len(signatures) != 1:
            continue
        gate_cell, gate_connections = base.cells[gate]
        net, inverted = entries[0][1]
        edge = cutter.resolve(net)
        root = Root("register", gate, (edge[0], edge[1] ^ inverted), base_keys[0][names[0]]["port"], gate)
        root.data_pin = gate_cell.gate_roles["enable"]
        root.base_data = gate_connections[gate_cell.gate_roles["enable"]]
        root.new_enable = list(next(iter(signatures)))
        root.registers = names
        roots.append(root)
    return roots


def select_roots(base, changed, prior_spares, gates, new_simulations, base_simulations):
    """Roots on the hold logic of registers that an earlier change built from spares. Where such a
    register's next state now follows the enable of a gate root, and its spare logic reads that
    gate's old enable, the pins that read it move to the new enable. The register keeps its D net."""
    new_keys = [register_keys_cached(simulation) for simulation in new_simulations]
    base_keys = [register_keys_cached(simulation) for simulation in base_simulations]
    roots = []
    for point in changed:
        if point[0] != "register":
            continue
        name = point[1]
        base_key = base_keys[0][name]
        if base_key["instance"] not in prior_spares or base_key["gates"]:
            continue
        for gate in gates:
            pins = moved_pins(gate, name, [keys[name]["next"] for keys in new_keys], prior_spares, base,
                              base_simulations)
            if not pins:
                continue
            for instance, pin, inverted in pins:
                root = Root("register", f"{instance}/{pin}", (gate.edge[0], gate.edge[1] ^ inverted),
                            base_key["port"], instance)
                root.data_pin = pin
                root.registers = [name]
                roots.append(root)
            break
    return roots


def spare_cone(simulation, net, spares):
    """Items of the spare cells (and aliases) behind net, in evaluation order, and the nets at which
    they meet the rest of the design."""
    by_output = simulation.by_output()
    seen = set()
    items = []
    leaves = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        item = by_output.get(net)
        if item is None or (item[0] is not None and item[0] not in spares):
            leaves.add(net)
            continue
        items.append(item)
        stack.extend(item[2])
    items.sort(key=lambda item: simulation.position[item[3]])
    return items, leaves


def moved_pins(gate, name, new_next, prior_spares, base, base_simulations):
    """[(instance, pin, inverted)] of the spare cells in the D cone of register name that read the
    gate root's old enable (or its complement), where the new enable in their place gives the new
    next state new_next at every seed; None where it does not."""
    pins = []
    for seed, simulation in enumerate(base_simulations):
        mask = simulation.mask
        data_net = simulation.registers[name]["d"]
        stored = mask if simulation.registers[name]["inverted"] else 0
        old = simulation.values[gate.base_data]
        enable = gate.new_enable[seed]
        items, leaves = spare_cone(simulation, data_net, prior_spares)
        replaced = {}
        for leaf in leaves:
            if simulation.values[leaf] == old:
                replaced[leaf] = False
            elif simulation.values[leaf] == mask ^ old:
                replaced[leaf] = True
        if not replaced:
            return None
        values = {net: enable ^ (mask if inverted else 0) for net, inverted in replaced.items()}
        for instance, function, inputs, output in items:
            if not any(net in values for net in inputs):
                continue
            if instance is None:
                values[output] = values[inputs[0]]
                replaced[output] = replaced[inputs[0]]
                continue
            arguments = [values.get(net, simulation.values[net]) for net in inputs]
            values[output] = function(mask, *arguments)
            if seed == 0:
                _, connections = base.cells[instance]
                pins += [(instance, pin, replaced[net]) for pin, net in sorted(connections.items())
                         if net in replaced and (instance, pin, replaced[net]) not in pins]
        if values.get(data_net, simulation.values[data_net]) ^ stored != new_next[seed]:
            return None
    return pins


def register_roots(cutter, changed, added, base, leaves, new_simulations, base_simulations, handled=()):
    roots = []
    patch = cutter.patch
    for point in changed:
        if point[0] != "register" or point[1] in handled:
            continue
        name = point[1]
        new_keys = [register_keys_cached(simulation)[name] for simulation in new_simulations]
        base_keys = [register_keys_cached(simulation)[name] for simulation in base_simulations]
        new_key, base_key = new_keys[0], base_keys[0]
        if new_key["port"] != base_key["port"]:
            raise EcoError(f"register {name} moves from clock {base_key['port']} to {new_key['port']}")
        data = cutter.resolve(new_key["d"])
        if any(new["enable"] != old["enable"] for new, old in zip(new_keys, base_keys)):
            # The base clock gate stays, so the new next state must hold wherever that gate is closed
            for simulation, new, old in zip(new_simulations, new_keys, base_keys):
                state = simulation.patterns.value(name)
                if (new["next"] ^ state) & ~old["enable"] & simulation.mask:
                    raise EcoError(f"register {name}: the new next state changes where the base clock gate is closed")
            cell, connections = base.cells[base_key["instance"]]
            outputs = [(pin, polarity) for pin, polarity in flop_roles(cell)["outputs"].items() if pin in connections]
            if not outputs:
                raise EcoError(f"register {name}: the base flop has no output net")
            state = (patch.base([connections[outputs[0][0]]])[0], outputs[0][1] < 0)
            enable = enable_edge(cutter, new_simulations[0], new_key)
            data = patch.gate([enable, data, state], ITE_TABLE)
        root = Root("register", name, data, base_key["port"], base_key["instance"])
        root.data_pin = "D"
        root.base_data = base_key["d"]
        roots.append(root)
    for point in added:
        name = point[1]
        new_key = register_keys_cached(new_simulations[0])[name]
        if not leaves.get(new_key["port"]):
            raise EcoError(f"no ungated leaf clock net of {new_key['port']} for {name}")
        data = cutter.resolve(new_key["d"])
        if new_key["gates"]:
            enable = enable_edge(cutter, new_simulations[0], new_key)
            data = patch.gate([enable, data, patch.state(name)], ITE_TABLE)
        roots.append(Root("flop", name, data, new_key["port"]))
    return roots


def previous_form(cutter, root, data_net, base_simulations):
    """new = old where the one added register in the cone is 0. The root is then a function of
    that register, the base's own D net (old) and a net of the new cone, None where no form fits."""
    patch = cutter.patch
    states = [patch.nodes[key].register for key in patch.reachable([root.edge]) if key[0] == "state"]
    if len(states) != 1:
        return None
    name = states[0]
    simulations = cutter.simulations
    low = Context(simulations, data_net, {name: 0})
    high = Context(simulations, data_net, {name: 1})
    olds, highs, enables = [], [], []
    for seed, simulation in enumerate(simulations):
        enables.append(register_keys_cached(base_simulations[seed])[root.name]["enable"])
        olds.append(base_simulations[seed].values[root.base_data])
        highs.append(high.values[seed].get(data_net, simulation.values[data_net]))
        if (low.values[seed].get(data_net, simulation.values[data_net]) ^ olds[-1]) & enables[-1]:
            return None
    old_edge = patch.base([root.base_data])
    state_edge = patch.state(name)

    # With the register at 1 the new D is old | term or old & term, where the term may be any
    # function that is 1 where the new D rises above old (or stays with it) and 0 where the new D is
    # 0 (or old is 0). Small functions of the cone's base nets are tried, then the cone itself.
    high_edge = cutter.resolve(data_net, high)
    mask = simulations[0].mask
    leaves = [key for key in patch.reachable([root.edge, high_edge]) if key[0] == "base"]
    best = None
    for table, form in ((0b11101010, "above"), (0b10100010, "below")):
        lower, upper = (olds, highs) if form == "above" else (highs, olds)
        if any(lower[seed] & ~upper[seed] & enables[seed] for seed in range(len(simulations))):
            continue
        if form == "above":
            required = [highs[seed] & ~olds[seed] & enables[seed] for seed in range(len(simulations))]
            forbidden = [~highs[seed] & enables[seed] & mask for seed in range(len(simulations))]
        else:
            required = [highs[seed] & enables[seed] for seed in range(len(simulations))]
            forbidden = [olds[seed] & ~highs[seed] & enables[seed] for seed in range(len(simulations))]
        found = small_term(patch, leaves, required, forbidden, base_simulations)
        if found is not None and (best is None or found[0] < best[0]):
            best = (found[0], table, found[1])
        fits = all(not (highs[seed] & forbidden[seed]) and not (required[seed] & ~highs[seed] & mask)
                   for seed in range(len(simulations)))
        if fits:
            size = sum(1 for key in patch.reachable([high_edge]) if key[0] == "gate")
            if best is None or size < best[0]:
                best = (size, table, high_edge)
    if best is None:
        return patch.gate([old_edge, state_edge, high_edge], 0b11100010)
    return patch.gate([old_edge, state_edge, best[2]], best[1])


def small_term(patch, leaves, required, forbidden, base_simulations, largest=3):
    """(gates, edge) of the cheapest function of up to largest base leaves that is 1 on the required
    patterns and 0 on the forbidden ones, or None."""
    values = [[simulation.values[patch.nodes[key].group[0]] for simulation in base_simulations] for key in leaves]
    masks = [simulation.mask for simulation in base_simulations]
    costs = {}
    best = None
    for size in range(1, min(largest, len(leaves)) + 1):
        for subset in itertools.combinations(range(len(leaves)), size):
            must_one = must_zero = 0
            for seed, mask in enumerate(masks):
                for row in range(row_count(size)):
                    selected = mask
                    for position, leaf in enumerate(subset):
                        value = values[leaf][seed]
                        selected &= value if row >> position & 1 else ~value
                    if selected & required[seed]:
                        must_one |= 1 << row
                    if selected & forbidden[seed]:
                        must_zero |= 1 << row
            if must_one & must_zero:
                continue
            open_rows = [row for row in range(row_count(size)) if not (must_one | must_zero) >> row & 1]
            for fill in range(1 << len(open_rows)):
                table = must_one | sum((fill >> index & 1) << row for index, row in enumerate(open_rows))
                if (size, table) not in costs:
                    costs[(size, table)] = table_cost(patch.variants, size, table)
                cost = costs[(size, table)]
                if best is None or cost < best[0]:
                    best = (cost, subset, table)
    if best is None:
        return None
    cost, subset, table = best
    return cost, patch.gate([(leaves[index], False) for index in subset], table)


def table_cost(variants, arity, table):
    scratch = Patch(variants)
    edges = [scratch.base([index]) for index in range(arity)]
    edge = scratch.gate(edges, table)
    return sum(1 for key in scratch.reachable([edge]) if key[0] == "gate")


# Check of the edited base

def patched_design(base, edits, library):
    module = copy.copy(base.module)
    module.instances = dict(module.instances)
    copied = set()
    for edit in edits:
        if edit[0] != "connect":
            continue
        name = plain(edit[1])
        if name not in copied:
            original = module.instances[name]
            module.instances[name] = Instance(original.name, original.master, dict(original.pins), original.offset)
            copied.add(name)
        module.instances[name].pins[edit[2]] = [plain(edit[3])]
    return Design(module, library, "edited base")


def check_patch(base, edits, library, cells, storage, roots, new, owned, seeds, prior_names):
    """Key points of the edited base against the new netlist on fresh patterns, and an exhaustive
    comparison of each root over its support where that is small."""
    state_names = dict(prior_names)
    state_names.update({cell.spare.instance: (cell.register, storage[cell.register])
                        for cell in cells if cell.kind == "flop"})
    edited = patched_design(base, edits, library)
    edited_simulations = simulate(edited, seeds, state_names)
    new_simulations = simulate(new, seeds)
    spare_instances = {instance for instance in base.cells if instance.startswith("spare_")}
    edited_points = key_points(edited_simulations, spare_instances - set(state_names))
    new_points = key_points(new_simulations)
    base_points = key_points(simulate(base, seeds, prior_names), spare_instances - set(prior_names)) if owned else {}
    faults = []
    for point, values in new_points.items():
        reference = base_points[point] if point in owned else values
        if edited_points.get(point) != reference:
            faults.append(f"{point[0]} {point[1]}")
    proved = 0
    for root in roots:
        if root.kind == "port" or root.registers is not None:
            continue
        new_key = register_keys_cached(new_simulations[0])[root.name]
        edited_key = register_keys_cached(edited_simulations[0])[root.name]
        if new_key["gates"] or edited_key["gates"]:
            continue
        inverted = root.kind == "flop" and storage[root.name]
        result = exhaustive(new_simulations[0], new_key["d"], edited_simulations[0], edited_key["d"], PROOF_LIMIT,
                            inverted=inverted)
        if result is False:
            faults.append(f"register {root.name} over its support")
        proved += bool(result)
    return faults, proved, len(new_points)


# Register map

def read_prior_map(path):
    """{spare instance: (register, complement stored)} of the flops that an earlier change built, from
    its register map and the report beside it."""
    flops = {}
    for number, line, fields in table_rows(path, (4,), "register map"):
        register, _, change, spare = fields
        if change == "added":
            if spare == "-":
                raise EcoError(f"{path}:{number}: added register {register} names no spare")
            flops[spare] = register
    if not flops:
        raise EcoError(f"{path}: names no flop that the earlier change added")
    report = os.path.join(os.path.dirname(path), "report.txt")
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        raise EcoError(f"cannot read {report}: {error.strerror}")
    stored = {}
    for line in lines:
        fields = line.strip().split(", ")
        head = fields[0].split(": ")
        if len(head) == 2 and head[1] in flops and len(fields) > 2 and fields[2].endswith(" stored"):
            if head[0] != flops[head[1]] or fields[2] not in ("complement stored", "true value stored"):
                raise EcoError(f"{report}: cannot parse the line of {head[1]}: {line.strip()}")
            stored[head[1]] = fields[2] == "complement stored"
    missing = sorted(set(flops) - set(stored))
    if missing:
        raise EcoError(f"{report} gives no storage for {', '.join(missing[:5])}")
    return {instance: (register, stored[instance]) for instance, register in flops.items()}


def prior_state_names(base, flops, prior_spares, synth_simulations):
    """State names of the earlier change's flops, held to their registers' next states in the base's
    own synthesis."""
    synth_keys = register_keys_cached(synth_simulations[0])
    for instance, (register, _) in flops.items():
        if instance not in prior_spares or base.cells[instance][0].kind != "flop":
            raise EcoError(f"{instance} of the earlier change is not a used spare flop of the base")
        if register not in synth_keys:
            raise EcoError(f"register {register} of the earlier change is not in the base's synthesis")
    keys = register_keys(simulate(base, SEEDS[:1], flops)[0])
    wrong = sorted(register for register, _ in flops.values() if keys[register]["next"] != synth_keys[register]["next"])
    if wrong:
        raise EcoError("flops of the earlier change differ from the base's synthesis: " + ", ".join(wrong[:5]))
    return flops


def write_register_map(path, rows):
    with open(path, "w") as out:
        out.write("# register\tclock\tchange\tspare\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def read_register_map(path):
    rows = set()
    for _, _, fields in table_rows(path, (3, 4), "register map"):
        rows.add(tuple(fields[:3]))
    return rows


# Main

class Report:
    def __init__(self):
        self.lines = []

    def add(self, line):
        self.lines.append(line)
        print(line, flush=True)


def run(args, report):
    library = read_liberty(args.liberty)
    spares = read_spares(args.spares)
    base = Design(read_verilog(args.base_final), library, "base final")
    base_synth = Design(read_verilog(args.base_synth), library, "base synthesis")
    new = Design(read_verilog(args.new_synth), library, "new synthesis")
    placement = read_def(args.def_file)
    check_spares(spares, base, placement)
    kinds = spare_kinds(spares, library)
    families = kind_families(kinds)
    kinds = {name: kind for name, kind in kinds.items() if families[name] == name}
    free = {}
    free_spares = {}
    for spare in spares:
        if spare.free:
            family = families.get(spare.kind, spare.kind)
            free[family] = free.get(family, 0) + 1
            free_spares[spare.kind] = free_spares.get(spare.kind, 0) + 1
    spare_instances = {spare.instance for spare in spares} | {name for name in base.cells if name.startswith("spare_")}
    report.add(f"spares: {len(spares)} listed, {sum(free.values())} free")

    # Key points on common sources. Spares that an earlier change used are base logic, and its flops
    # carry their registers' names.
    synth_simulations = simulate(base_synth, SEEDS)
    new_simulations = simulate(new, SEEDS)
    prior_spares = set()
    prior_names = {}
    if args.prior_map:
        prior_spares = {spare.instance for spare in spares if not spare.free and spare.kind not in RESERVED_KINDS}
        prior_names = prior_state_names(base, read_prior_map(args.prior_map), prior_spares, synth_simulations)
        report.add(f"earlier change: {len(prior_spares)} spares in use, {len(prior_names)} of them flops of "
                   f"{args.prior_map}")
    base_simulations = simulate(base, SEEDS, prior_names)
    base_points = key_points(base_simulations, spare_instances - set(prior_names))
    synth_points = key_points(synth_simulations)
    new_points = key_points(new_simulations)
    changed, added, owned = compare_keys(new_points, base_points, synth_points)
    reached = reaching_added(new_simulations[0], added, changed)
    changed += reached
    removed = [point for point in base_points if point[0] == "register" and point not in new_points]
    registers = sum(1 for point in new_points if point[0] == "register")
    report.add(f"key points: {registers} registers and {len(new_points) - registers} output ports "
               f"on {len(SEEDS)} x {PATTERN_COUNT} patterns")
    report.add(f"key points changed: {len(changed)} ({len(reached)} of them found by their cone alone), "
               f"added: {len(added)}, registers removed: {len(removed)}, set by the flow: {len(owned)}")
    for point in sorted(changed + added):
        report.add(f"  {'added' if point in added else 'changed'} {point[0]} {point[1]}")

    # Patch logic
    leaves = clock_leaves(base, placement, spare_instances)
    patch = Patch(kind_variants(kinds))
    index = base_index(base, base_simulations[0], spare_instances - prior_spares)
    cutter = Cutter(new, new_simulations, base_simulations, index, {point[1] for point in added}, patch)
    gates = gate_roots(cutter, changed, base, new_simulations, base_simulations)
    selects = select_roots(base, changed, prior_spares, gates, new_simulations, base_simulations)
    handled = {name for root in gates + selects for name in root.registers}
    for root in gates:
        report.add(f"  enable of clock gate {root.name} for {len(root.registers)} registers: "
                   + ", ".join(root.registers))
    for root in selects:
        report.add(f"  enable of {root.registers[0]} at {root.name}, from the earlier change")
    roots = gates + selects + register_roots(cutter, changed, added, base, leaves, new_simulations, base_simulations,
                                             handled)
    for point in changed:
        if point[0] == "port":
            roots.append(Root("port", point[1], cutter.resolve(new.port_nets[point[1]][1])))
    previous = {}
    for root in roots:
        if root.kind == "register" and root.registers is None:
            new_key = register_keys_cached(new_simulations[0])[root.name]
            base_key = register_keys_cached(base_simulations[0])[root.name]
            if new_key["enable"] != base_key["enable"]:
                continue
            try:
                edge = previous_form(cutter, root, new_key["d"], base_simulations)
            except EcoError as error:
                report.add(f"  {root.name}: no form from the base's own next state ({error})")
                continue
            if edge is not None:
                previous[root.name] = edge
    divisors = Divisors(base_simulations[0])
    replaced = divide_cubes(patch, [root.edge for root in roots] + list(previous.values()), divisors)
    for root in roots:
        root.edge = substitute(root.edge, replaced)
    previous = {name: substitute(edge, replaced) for name, edge in previous.items()}
    rebuilt = divide_roots(patch, [root.edge for root in roots] + list(previous.values()), divisors)
    for root in roots:
        root.edge = rebuilt.get(root.edge, root.edge)
    previous = {name: rebuilt.get(edge, edge) for name, edge in previous.items()}
    report.add(f"wide terms rebuilt from base nets: {len(replaced)} inside the patch, {len(rebuilt)} at its roots")
    patch.absorb([root.edge for root in roots] + list(previous.values()))
    cells, used, ports, storage = best_mapping(patch, roots, kinds, free)
    for root in roots:
        if root.name not in previous:
            continue
        direct = root.edge
        root.edge = previous[root.name]
        trial = best_mapping(patch, roots, kinds, free)
        if len(trial[0]) < len(cells):
            report.add(f"  {root.name}: taken from the base's own next state, {len(trial[0])} cells in all "
                       f"against {len(cells)} direct")
            cells, used, ports, storage = trial
        else:
            root.edge = direct
    report.add(f"cuts: {cutter.proved + cutter.sampled} at base nets, {cutter.proved} proved over their support "
               f"(up to {SUPPORT_LIMIT} sources), {cutter.sampled} on patterns alone")
    for kind in sorted(used):
        if used[kind] > free.get(kind, 0):
            raise EcoError(f"needs {used[kind]} {kind} spares, {free.get(kind, 0)} free")
    timing = BaseTiming(args.base_slack, base, spare_instances) if args.base_slack else None
    if timing:
        buffered, critical = tap_buffers(patch, cells, kinds, free, used, base, timing, args.tap_slack)
        report.add(f"taps on base nets under {args.tap_slack:.0f} ps of setup slack: {critical}, "
                   f"{buffered} of them through a spare buffer")

    # Spares, clocks and edits
    layout = Layout(base, placement, spares)
    layout.families = families
    layout.swaps = args.swaps
    layout.timing = timing
    layout.flop_clock = kinds["flop"].roles["clock"] if "flop" in kinds else None
    layout.scan_links = scan_links(base, spare_instances)
    lay_out(patch, roots, cells, ports, layout, leaves)
    edits = [edit for edit in layout.edits if edit[0] == "net"] + [edit for edit in layout.edits if edit[0] != "net"]
    connects = sum(1 for edit in edits if edit[0] == "connect")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "edits.tsv"), "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    counts = {}
    for cell in cells:
        counts[cell.spare.kind] = counts.get(cell.spare.kind, 0) + 1
    report.add("cells by kind: " + (", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)) or "none"))
    report.add("free left per kind: " + ", ".join(f"{kind} {free_spares[kind] - counts.get(kind, 0)}"
                                                  for kind in sorted(free_spares)))
    report.add(f"nets created: {len(layout.nets)}, pins connected: {connects}")
    for cell in cells:
        if cell.kind == "flop":
            driver, load, span, _ = cell.scan_link
            report.add(f"  {cell.register}: {cell.spare.instance}, clock {base.net_names[cell.clock_net]}, "
                       f"{'complement' if storage[cell.register] else 'true value'} stored, "
                       f"on the chain between {driver} and {load} ({span:.1f} um)")

    # Used spares, with the farthest pin that each one joins
    with open(os.path.join(args.out, "spares_used.tsv"), "w") as out:
        out.write("# spare\tkind\tcluster\tregister\tfarthest joined pin (um, Manhattan)\n")
        for cell in sorted(cells, key=lambda item: item.spare.instance):
            out.write(f"{cell.spare.instance}\t{cell.spare.kind}\t{cell.spare.cluster}\t{cell.register or '-'}\t"
                      f"{cell.reach:.1f}\n")
    clusters = {}
    for cell in cells:
        clusters[cell.spare.cluster] = clusters.get(cell.spare.cluster, 0) + 1
    reaches = sorted(cell.reach for cell in cells)
    report.add(f"spares used in {len(clusters)} clusters: "
               + (", ".join(f"{name} {count}" for name, count in sorted(clusters.items())) or "none"))
    if reaches:
        report.add(f"farthest joined pin: median {reaches[len(reaches) // 2]:.1f} um, largest {reaches[-1]:.1f} um")
    if layout.estimate is not None:
        report.add(f"worst setup slack through the spares by the patch's own estimate: {layout.estimate:.0f} ps")

    # Register map
    spare_of = {cell.register: cell.spare.instance for cell in cells if cell.kind == "flop"}
    spare_of.update({name: instance for instance, (name, _) in prior_names.items()})
    rows = []
    for root in roots:
        if root.registers is not None:
            rows += [(name, root.clock, "enable", spare_of.get(name, "-")) for name in root.registers]
        elif root.kind == "register":
            rows.append((root.name, root.clock, "next state", spare_of.get(root.name, "-")))
        elif root.kind == "flop":
            rows.append((root.name, root.clock, "added", spare_of[root.name]))
    rows = sorted(set(rows))
    write_register_map(os.path.join(args.out, "register_map.tsv"), rows)

    # Edited base against the new netlist
    check_seeds = (SEEDS[-1] + 1,)
    faults, proved, total = check_patch(base, edits, library, cells, storage, roots, new, owned, check_seeds,
                                        prior_names)
    report.add(f"check: edited base against the new netlist at {total} key points on {PATTERN_COUNT} fresh patterns, "
               f"{len(faults)} differ")
    report.add(f"check: {proved} of {sum(1 for root in roots if root.kind != 'port' and root.registers is None)} "
               f"patched registers proved "
               f"over their support (up to {PROOF_LIMIT} sources)")
    if faults:
        raise EcoError(f"edited base differs from the new netlist at {', '.join(faults[:5])}")

    expected = read_register_map(args.expect)
    found = {row[:3] for row in rows}
    if found != expected:
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        raise EcoError("register map differs from " + args.expect + ": "
                       + "; ".join([f"missing {' '.join(row)}" for row in missing] + [f"extra {' '.join(row)}" for row in extra]))
    report.add(f"register map: {len(rows)} registers, as {args.expect}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--base-final", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swaps", action="store_true",
                        help="after the nearest-first layout, move and swap spares to shorten the longest joins")
    parser.add_argument("--prior-map", help="register map of the earlier change that the base carries")
    parser.add_argument("--base-slack", help="setup slack of each base net (eco_paths.tcl), for buffered taps")
    parser.add_argument("--tap-slack", type=float, default=150.0,
                        help="setup slack in ps under which a tapped base net gets a buffer")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    report = Report()
    verdict = "eco patch: PASS"
    try:
        run(args, report)
    except EcoError as error:
        verdict = f"eco patch: FAIL {error}"
    except Exception as error:
        traceback.print_exc()
        verdict = f"eco patch: FAIL internal error {type(error).__name__}: {error}"
    report.add(verdict)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write("\n".join(report.lines) + "\n")
    return 0 if verdict.endswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
