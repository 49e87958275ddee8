#!/usr/bin/env python3
"""Placed cells of a layout by kind and by unit, from its DEF and its netlist."""

import argparse
import collections
import re
import sys

import hold_cells

SKIPPED = r"^(FILLER|TAPCELL|DECAP)"
SRAM = r"^fakeram"
REGISTER = r"^(SDF|DFF|ASYNC_DFF)"
CLOCK_GATE = r"^ICG"
SRAM_OUTPUTS = {"rd_out"}
REPAIR_NAMES = r"^(rebuffer|split|load_slew|wire|max_cap|max_length|fanout|repair|gate_clone)\d"
PORT_NAMES = r"^(input|output)\d"
HOLD_CLASSES = ["port", "register to register", "scan SI link", "SRAM input", "logic to register",
                "ring rotation", "shared"]
KINDS = ["registers", "clock gates", "clock buffers"] + [f"hold, {label}" for label in HOLD_CLASSES] + \
    ["repair buffers", "port buffers", "logic inverters", "logic"]
SHORT = {"registers": "reg", "clock gates": "icg", "clock buffers": "clkbuf", "hold": "hold",
         "repair buffers": "repair", "port buffers": "port", "logic inverters": "inv", "logic": "logic"}


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\"))


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    cells, skipped, srams = {}, collections.Counter(), {}
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise Failure(f"{path} declares {section.group(1)} components and holds {len(statements)}")
    for statement in statements:
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot parse component '{statement[:80]}'")
        name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
        if re.search(SKIPPED, master):
            skipped[master] += 1
            continue
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(", rest):
            raise Failure(f"{path}: {name} ({master}) is not placed")
        if re.search(SRAM, master):
            srams[name] = master
        else:
            cells[name] = master
    if not cells:
        raise Failure(f"{path} holds no placed cells")
    return cells, srams, skipped


def read_netlist(path):
    try:
        ports, instances = hold_cells.read_netlist(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except SystemExit as error:
        raise Failure(str(error))
    return ports, {plain(name): value for name, value in instances.items()}


def connectivity(instances):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in hold_cells.OUTPUT_PINS or pin in SRAM_OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def outputs(pins):
    return [net for pin, nets in pins.items() if pin in hold_cells.OUTPUT_PINS for net in nets]


def clock_network(instances, loads, roots):
    """Cells on the clock nets from the root ports, through any logic and the clock pin of a clock gate."""
    cells, sinks = {}, collections.defaultdict(list)
    frontier = [(root, 0, None) for root in roots]
    while frontier:
        net, level, driver = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if re.search(REGISTER, master) or re.search(SRAM, master):
                sinks[driver].append((name, pin))
                continue
            if re.search(CLOCK_GATE, master) and pin != "CLK":
                continue
            if name in cells:
                continue
            cells[name] = (level + 1, driver)
            frontier += [(out, level + 1, name) for out in outputs(pins)]
    return cells, sinks


def behind_gates(tree, instances):
    """Clock cells whose clock comes through a clock gate."""
    gated = set()
    for name in tree:
        driver = tree[name][1]
        while driver is not None:
            if re.search(CLOCK_GATE, instances[driver][0]):
                gated.add(name)
                break
            driver = tree[driver][1]
    return gated


def hold_classes(netlist):
    """Endpoint class of each hold cell, as hold_cells.py gives it."""
    try:
        ports, instances = hold_cells.read_netlist(netlist)
        holds, labels, _ = hold_cells.classify(ports, instances)
    except SystemExit as error:
        raise Failure(f"hold cell classes: {error}")
    unknown = set(labels.values()) - set(HOLD_CLASSES)
    if unknown:
        raise Failure(f"hold cell classes not known here: {', '.join(sorted(unknown))}")
    return {plain(name): label for name, label in labels.items()}


def classify(def_path, netlist, roots=("clk", "pclk")):
    cells, srams, skipped = read_def(def_path)
    ports, instances = read_netlist(netlist)
    placed = set(cells) | set(srams)
    if placed != set(instances):
        only_def = sorted(placed - set(instances))[:3]
        only_netlist = sorted(set(instances) - placed)[:3]
        raise Failure(f"DEF and netlist differ: {len(placed - set(instances))} cells only in the DEF {only_def}, "
                      f"{len(set(instances) - placed)} only in the netlist {only_netlist}")
    missing = [root for root in roots if ports.get(root) != "input"]
    if missing:
        raise Failure(f"no clock input port {', '.join(missing)} in {netlist}")
    drivers, loads = connectivity(instances)
    tree, sinks = clock_network(instances, loads, roots)
    holds = hold_classes(netlist)

    kinds = {}
    for name, master in cells.items():
        if re.search(REGISTER, master):
            kinds[name] = "registers"
        elif re.search(CLOCK_GATE, master):
            kinds[name] = "clock gates"
        elif name in tree:
            kinds[name] = "clock buffers"
        elif name in holds:
            kinds[name] = f"hold, {holds[name]}"
        elif re.search(REPAIR_NAMES, name):
            kinds[name] = "repair buffers"
        elif re.search(PORT_NAMES, name):
            kinds[name] = "port buffers"
        elif re.match(r"(INV|CKINV|BUF)", master):
            kinds[name] = "logic inverters"
        else:
            kinds[name] = "logic"
    for name in srams:
        kinds[name] = "SRAMs"

    units = assign_units(instances, drivers, loads, tree, sinks, ports)
    return {"cells": cells, "srams": srams, "skipped": skipped, "instances": instances, "tree": tree,
            "sinks": sinks, "kinds": kinds, "units": units, "holds": holds}


def majority(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


def assign_units(instances, drivers, loads, tree, sinks, ports):
    """Unit and the rule that gave it: name, sinks (clock cells), loads, driver (port outputs only), top."""
    units = {}
    for name in instances:
        if "." in name:
            units[name] = (name.split(".")[0], "name")

    # Clock cells and unnamed clock gates take the unit of most clock pins below them
    below = {}
    for name in sorted(tree, key=lambda item: -tree[item][0]):
        count = collections.Counter(units[sink][0] for sink, _ in sinks.get(name, []))
        for out in outputs(instances[name][1]):
            for load, _ in loads.get(out, []):
                count.update(below.get(load, {}))
        below[name] = count
        if name not in units:
            units[name] = (majority(count), "sinks") if count else ("top", "top")

    # Other cells take the unit of most of their loads, resolved through further unnamed cells
    fanout = {}
    for name, (master, pins) in instances.items():
        if name not in units:
            nets = outputs(pins)
            fanout[name] = [load for net in nets for load, _ in loads.get(net, [])]
    for start in fanout:
        stack, open_cells = [start], {start}
        while stack:
            name = stack[-1]
            todo = [load for load in fanout[name] if load not in units]
            if todo:
                load = todo[0]
                if load in open_cells:
                    raise Failure(f"combinational loop through {name} and {load}")
                stack.append(load)
                open_cells.add(load)
                continue
            stack.pop()
            open_cells.discard(name)
            count = collections.Counter(units[load][0] for load in fanout[name] if units[load][0] is not None)
            units[name] = (majority(count), "loads") if count else (None, "driver")

    # Cells that reach only output ports take the unit of their driver
    changed = True
    while changed:
        changed = False
        for name, (unit, rule) in units.items():
            if unit is not None:
                continue
            inputs = [net for pin, nets in instances[name][1].items()
                      if pin not in hold_cells.OUTPUT_PINS for net in nets]
            found = [units[drivers[net]][0] for net in inputs if net in drivers and units[drivers[net]][0]]
            if found:
                units[name] = (majority(collections.Counter(found)), "driver")
                changed = True
    for name, (unit, rule) in units.items():
        if unit is None:
            units[name] = ("top", "top")
    return units


def table(rows, header, widths):
    lines = ["  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}"
                       for index, (cell, width) in enumerate(zip(line, widths)))
             for line in [header] + rows]
    return "\n".join(lines)


def report(result, def_path, netlist):
    cells, kinds, units = result["cells"], result["kinds"], result["units"]
    total = len(cells)
    count = collections.Counter(kinds[name] for name in cells)
    print(f"cell kinds of {def_path}")
    print(f"netlist {netlist}")
    print(f"placed cells {total} (fill and tap cells left out: "
          f"{sum(result['skipped'].values())}; SRAMs counted apart: {len(result['srams'])})")
    print()
    holds = sum(count[kind] for kind in KINDS if kind.startswith("hold"))
    rows = []
    for kind in KINDS:
        if kind == f"hold, {HOLD_CLASSES[0]}":
            rows.append(["hold cells", holds, f"{100 * holds / total:.2f}"])
        label = "  " + kind[6:] if kind.startswith("hold") else kind
        rows.append([label, count[kind], f"{100 * count[kind] / total:.2f}"])
    rows.append(["placed cells", total, "100.00"])
    rows.append(["SRAMs (macros)", len(result["srams"]), ""])
    print(table(rows, ["kind", "cells", "%"], [26, 7, 7]))
    resized = sum(1 for name in cells if kinds[name].startswith("hold") and re.search(PORT_NAMES, name))
    print(f"hold cells include {resized} port buffers that hold repair resized to delay cells")

    print()
    print("clock network below the clk and pclk ports, by level")
    traced = [name for name in cells if name in result["tree"]]
    levels = sorted({result["tree"][name][0] for name in traced})
    rows = [[level] + [sum(1 for name in traced if result["tree"][name][0] == level and kinds[name] == kind)
                       for kind in ("clock buffers", "clock gates")] for level in levels]
    print(table(rows, ["level", "buffers", "gates"], [5, 7, 7]))
    named = {name for name in cells if re.match(r"clk|clkbuf|clknet|clk_trunk|clk_sram", name)}
    buffers = {name for name in cells if kinds[name] == "clock buffers"}
    print(f"traced buffers and inverters {len(buffers)}, named clk* {len(named)}, traced and not so named "
          f"{len(buffers - named)}, so named and not traced {len(named - buffers)}")
    off_tree = [name for name in cells if kinds[name] == "clock gates" and name not in result["tree"]]
    print(f"clock gates off the traced network: {len(off_tree)}")
    gated = behind_gates(result["tree"], result["instances"]) & buffers
    print(f"buffers and inverters behind clock gates {len(gated)}, others {len(buffers - gated)}")

    print()
    print("cells by unit and kind (unit from the name, else from the clock pins below or the loads)")
    unit_names = sorted({units[name][0] for name in cells})
    groups = ["registers", "clock gates", "clock buffers", "hold", "repair buffers", "port buffers",
              "logic inverters", "logic"]
    matrix = collections.defaultdict(collections.Counter)
    for name in cells:
        kind = "hold" if kinds[name].startswith("hold") else kinds[name]
        matrix[units[name][0]][kind] += 1
    rows = [[unit] + [matrix[unit][group] for group in groups] + [sum(matrix[unit].values())]
            for unit in unit_names]
    rows.append(["all"] + [sum(matrix[unit][group] for unit in unit_names) for group in groups] + [total])
    print(table(rows, ["unit"] + [SHORT[group] for group in groups] + ["total"], [18] + [7] * (len(groups) + 1)))

    print()
    print("hold cells by unit and endpoint class")
    rows = []
    for unit in unit_names:
        row = [collections.Counter(kinds[name] for name in cells if units[name][0] == unit)[f"hold, {label}"]
               for label in HOLD_CLASSES]
        if sum(row):
            rows.append([unit] + row + [sum(row)])
    rows.append(["all"] + [count[f"hold, {label}"] for label in HOLD_CLASSES] + [holds])
    headers = ["port", "reg-reg", "scan", "sram", "logic", "ring", "shared"]
    print(table(rows, ["unit"] + headers + ["total"], [18] + [7] * (len(headers) + 1)))

    print()
    print("unit rule (cells): " + ", ".join(f"{rule} {number}" for rule, number in
                                            collections.Counter(units[name][1] for name in cells).most_common()))
    by_rule = collections.defaultdict(collections.Counter)
    for name in cells:
        by_rule[units[name][1]][kinds[name].split(",")[0]] += 1
    for rule in sorted(by_rule):
        print(f"  {rule:8s} " + ", ".join(f"{kind} {number}" for kind, number in by_rule[rule].most_common()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect-placed", type=int, help="placed cells that the sign-off counted")
    parser.add_argument("--tsv", help="one row per cell: instance, master, kind, unit, unit rule")
    args = parser.parse_args()

    try:
        result = classify(args.def_path, args.netlist)
        if args.expect_placed is not None and len(result["cells"]) != args.expect_placed:
            raise Failure(f"{len(result['cells'])} placed cells, {args.expect_placed} expected")
    except Failure as error:
        print(f"cell kinds: FAIL {error}")
        return 1
    report(result, args.def_path, args.netlist)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("instance\tmaster\tkind\tunit\trule\n")
            for name in sorted(result["kinds"]):
                master = result["cells"].get(name) or result["srams"][name]
                unit, rule = result["units"][name]
                handle.write(f"{name}\t{master}\t{result['kinds'][name]}\t{unit}\t{rule}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
