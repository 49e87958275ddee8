#!/usr/bin/env python3
"""Planted fault: the cell that drives an output port loses its input connections, in a netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = [m for m in re.finditer(r"\.Y\(%s\)" % re.escape(args.port), text)]
    if len(drivers) != 1:
        sys.exit(f"cannot plant: {len(drivers)} cell outputs drive {args.port}, one expected")
    start = text.rfind(";", 0, drivers[0].start()) + 1
    end = text.find(");", drivers[0].end()) + 2
    block, count = re.subn(r"\.(?!Y\()(\w+)\([^()]*\)", r".\1()", text[start:end])
    if not count:
        sys.exit(f"cannot plant: the driver of {args.port} has no input")

    with open(args.netlist, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    name = block.split()[1]
    print(f"planted: {count} inputs of {name}, the driver of {args.port}, left open")


if __name__ == "__main__":
    main()
