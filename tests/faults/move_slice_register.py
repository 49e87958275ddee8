#!/usr/bin/env python3
"""Planted fault: moves the first register of a slice file off its slot, in a DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("slots", help="slices.tsv of the slice stage")
    parser.add_argument("--distance", type=float, default=3.0, help="um to the east")
    args = parser.parse_args()

    rows = [line.split("\t") for line in open(args.slots) if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit(f"cannot plant: {args.slots} lists no slot")
    name = rows[0][0]

    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"cannot plant: {args.def_path} has no units")
    shift = round(args.distance * int(units.group(1)))
    placement = re.compile(r"^(\s*- %s \S+ \+ FIXED \( )(-?\d+)" % re.escape(name), re.M)
    text, count = placement.subn(lambda m: m.group(1) + str(int(m.group(2)) + shift), text)
    if count != 1:
        sys.exit(f"cannot plant: {name} is FIXED {count} times in {args.def_path}")

    with open(args.def_path, "w") as handle:
        handle.write(text)
    print(f"planted: {name} moved {args.distance} um east of its slot in {args.def_path}")


if __name__ == "__main__":
    main()
