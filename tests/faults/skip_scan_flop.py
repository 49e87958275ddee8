#!/usr/bin/env python3
"""Planted fault: a scan chain skips one flop, in a netlist (the next flop takes its scan input)."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = []
    driver = {}
    for match in INSTANCE.finditer(text):
        if not match.group(1).startswith("SDFH"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
        if "QN" in pins:
            driver[pins["QN"]] = (match, pins)
    if not flops:
        sys.exit(f"cannot plant: {args.netlist} has no scan flop")

    # From the middle of the netlist on, the first flop fed straight by another
    for match, pins in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        previous = driver.get(pins.get("SI"))
        if previous and "SI" in previous[1]:
            break
    else:
        sys.exit(f"cannot plant: no scan flop in {args.netlist} takes its scan input from another")

    block = match.group(0)
    link = re.search(r"\.SI\([^()]*\)", block)
    block = block[:link.start()] + f".SI({previous[1]['SI']})" + block[link.end():]
    with open(args.netlist, "w") as handle:
        handle.write(text[:match.start()] + block + text[match.end():])
    print(f"planted: {match.group(2)} takes the scan input of {previous[0].group(2)}, which its chain now skips")


if __name__ == "__main__":
    main()
