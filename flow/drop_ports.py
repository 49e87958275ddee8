#!/usr/bin/env python3
"""Copy a structural netlist with output ports of its top turned into wires.

Equivalence is proved with the scan outputs off both sides, since chain
stitching rewires them after synthesis. The copy keeps every cell and net.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to drop")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"drop_ports: module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    if end < 0 or header_end < 0 or header_end > end:
        sys.exit(f"drop_ports: cannot read the header of {args.top}")

    header = text[start.end():header_end]
    body = text[header_end:end]
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} declarations of output {port}")

    with open(args.copy, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[end:])


if __name__ == "__main__":
    main()
