#!/usr/bin/env python3
"""Planted fault: the first SRAM that stands mirrored (FN) is turned upright (N), in a DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--master", default="fakeram_256x128")
    args = parser.parse_args()

    text = open(args.def_path).read()
    placement = re.compile(r"^(\s*- (\S+) %s \+ FIXED \( -?\d+ -?\d+ \) )FN\b" % re.escape(args.master), re.M)
    match = placement.search(text)
    if not match:
        sys.exit(f"cannot plant: no {args.master} stands FN in {args.def_path}")

    with open(args.def_path, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + "N" + text[match.end():])
    print(f"planted: {match.group(2)} turned from FN to N in {args.def_path}")


if __name__ == "__main__":
    main()
