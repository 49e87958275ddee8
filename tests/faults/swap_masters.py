#!/usr/bin/env python3
"""Planted fault: gives every instance of some masters another master, in a DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("swaps", nargs="+", metavar="OLD=NEW")
    args = parser.parse_args()

    text = open(args.def_path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"cannot plant: {args.def_path} has no COMPONENTS section")
    components = text[start:end]

    for swap in args.swaps:
        old, _, new = swap.partition("=")
        if not old or not new:
            sys.exit(f"cannot plant: '{swap}' is not OLD=NEW")
        components, count = re.subn(r"^(\s*- \S+ )%s(?= )" % re.escape(old), r"\g<1>" + new, components,
                                    flags=re.M)
        if not count:
            sys.exit(f"cannot plant: no instance of {old} in {args.def_path}")
        print(f"planted: {count} instances of {old} made {new}")

    with open(args.def_path, "w") as handle:
        handle.write(text[:start] + components + text[end:])


if __name__ == "__main__":
    main()
