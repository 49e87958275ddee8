#!/usr/bin/env python3
"""Planted fault: one register takes its clock from the clock port instead of its tree leaf, in a DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--clock", default="clk", help="net of the clock port")
    parser.add_argument("--prefix", default="u_pixel_in.", help="the first scan flop so named is moved")
    args = parser.parse_args()

    text = open(args.def_path).read()
    flop = re.search(r"^\s*- (%s\S*) SDFH\w* " % re.escape(args.prefix), text, re.M)
    if not flop:
        sys.exit(f"cannot plant: no scan flop named {args.prefix}* in {args.def_path}")
    name = flop.group(1)
    nets = text.find("\nNETS ")
    if nets < 0:
        sys.exit(f"cannot plant: {args.def_path} has no NETS section")

    # Off its leaf net, onto the port net
    pin = f"( {name} CLK )"
    leaf = text.find(pin, nets)
    if leaf < 0 or text.find(pin, leaf + 1) >= 0:
        sys.exit(f"cannot plant: {name} CLK is not on exactly one net")
    text = text[:leaf] + text[leaf + len(pin) + 1:]
    root = re.compile(r"^\s*- %s \( PIN %s \) " % (re.escape(args.clock), re.escape(args.clock)), re.M)
    match = root.search(text, nets)
    if not match:
        sys.exit(f"cannot plant: no net {args.clock} on its port in {args.def_path}")
    text = text[:match.end()] + pin + " " + text[match.end():]

    with open(args.def_path, "w") as handle:
        handle.write(text)
    print(f"planted: {name} clocked straight from the {args.clock} port in {args.def_path}")


if __name__ == "__main__":
    main()
