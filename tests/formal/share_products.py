#!/usr/bin/env python3
"""Let the reference copy of the gating miter take the gated copy's products."""

import argparse
import re
import sys

PARAMETERS = ("A_SIGNED", "A_WIDTH", "B_SIGNED", "B_WIDTH", "Y_WIDTH")


def read_cells(lines):
    cells = []
    source = None
    index = 0
    while index < len(lines):
        line = lines[index]
        attribute = re.match(r'\s*attribute \\src "([^"]*)"', line)
        if attribute:
            source = attribute.group(1)
        start = re.match(r"\s*cell \$mul (\S+)", line)
        if start:
            end = index
            while lines[end].strip() != "end":
                end += 1
            body = lines[index + 1:end]
            parameters = {}
            connections = {}
            for entry in body:
                parameter = re.match(r"\s*parameter \\(\w+) (\S+)", entry)
                connection = re.match(r"\s*connect \\(\w) (.+)", entry)
                if parameter:
                    parameters[parameter.group(1)] = parameter.group(2)
                elif connection:
                    connections[connection.group(1)] = connection.group(2).strip()
            if source is None:
                sys.exit(f"share_products: cell {start.group(1)} has no source attribute")
            first = index
            while lines[first - 1].strip().startswith("attribute"):
                first -= 1
            cells.append({
                "name": start.group(1),
                "source": source,
                "first": first,
                "last": end,
                "parameters": parameters,
                "connections": connections,
            })
            index = end
        elif not line.strip().startswith("attribute"):
            source = None
        index += 1
    return cells


def order(cell):
    line, column = re.search(r":(\d+)\.(\d+)", cell["source"]).groups()
    number = re.sub(r"\D", "", cell["name"]) or "0"
    return int(line), int(column), int(number)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="source file of the reference copy")
    parser.add_argument("input")
    parser.add_argument("output")
    options = parser.parse_args()

    lines = open(options.input).read().split("\n")
    if sum(1 for line in lines if line.startswith("module ")) != 1:
        sys.exit("share_products: expected one flattened module")
    cells = read_cells(lines)
    reference = sorted((c for c in cells if c["source"].startswith(options.reference + ":")), key=order)
    gated = sorted((c for c in cells if not c["source"].startswith(options.reference + ":")), key=order)
    if not reference or len(reference) != len(gated):
        sys.exit(f"share_products: {len(reference)} products in the reference, {len(gated)} in the gated copy")

    # Each reference product becomes the gated product where both see the
    # same operands, and a free value elsewhere.
    wires = []
    replacement = {}
    for number, (ours, theirs) in enumerate(zip(reference, gated)):
        for key in PARAMETERS:
            if ours["parameters"].get(key) != theirs["parameters"].get(key):
                sys.exit(f"share_products: {ours['source']} and {theirs['source']} differ in {key}")
        width = ours["parameters"]["Y_WIDTH"]
        a_width = ours["parameters"]["A_WIDTH"]
        b_width = ours["parameters"]["B_WIDTH"]
        prefix = f"$share{number}"
        wires += [f"  wire {prefix}_a", f"  wire {prefix}_b", f"  wire {prefix}_same",
                  f"  wire width {width} {prefix}_free"]
        cell_text = [
            f"  cell $eq {prefix}_eq_a",
            "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {a_width}",
            "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {a_width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {ours['connections']['A']}",
            f"    connect \\B {theirs['connections']['A']}",
            f"    connect \\Y {prefix}_a",
            "  end",
            f"  cell $eq {prefix}_eq_b",
            "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {b_width}",
            "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {b_width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {ours['connections']['B']}",
            f"    connect \\B {theirs['connections']['B']}",
            f"    connect \\Y {prefix}_b",
            "  end",
            f"  cell $and {prefix}_and",
            "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {prefix}_a",
            f"    connect \\B {prefix}_b",
            f"    connect \\Y {prefix}_same",
            "  end",
            f"  cell $anyseq {prefix}_any",
            f"    parameter \\WIDTH {width}",
            f"    connect \\Y {prefix}_free",
            "  end",
            f"  cell $mux {prefix}_mux",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {prefix}_free",
            f"    connect \\B {theirs['connections']['Y']}",
            f"    connect \\S {prefix}_same",
            f"    connect \\Y {ours['connections']['Y']}",
            "  end",
        ]
        replacement[ours["first"]] = (ours["last"], cell_text)

    output = []
    index = 0
    while index < len(lines):
        if lines[index].startswith("module "):
            output.append(lines[index])
            output += wires
            index += 1
        elif index in replacement:
            last, cell_text = replacement[index]
            output += cell_text
            index = last + 1
        else:
            output.append(lines[index])
            index += 1
    open(options.output, "w").write("\n".join(output))
    print(f"share_products: {len(reference)} products shared")


if __name__ == "__main__":
    main()
