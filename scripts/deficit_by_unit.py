#!/usr/bin/env python3
"""Deficit table by unit from the endpoint list of scripts/deficit_paths.tcl."""

import argparse
import collections
import re
import sys

UNITS = ["u_array", "u_norm", "u_drain", "u_pixel_in", "u_sequencer", "u_param_in", "u_gather", "u_line_banks",
         "u_apb", "u_cdc"]
PORT_PREFIXES = ("pix_", "prm_", "tok_", "apb_", "scan_")


def unit_of(start, end):
    start_cell = start.split("/")[0]
    end_cell, _, end_pin = end.rpartition("/")
    if "/" not in start or "/" not in end:
        port = start if "/" not in start else end
        prefix = port.split("_")[0] + "_"
        return f"port paths ({prefix})" if port.startswith(PORT_PREFIXES) else "port paths (other)"
    if start_cell.startswith("u_line_banks") and "u_macro" in start_cell:
        return "line-bank read through the gather"
    if re.match(r"u_drain\W+g_dsram", end_cell):
        return "drain SRAM address"
    if end_pin == "ENA":
        return "clock gating"
    for unit in UNITS:
        if end_cell.startswith(unit + "."):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="TSV of scripts/deficit_paths.tcl")
    parser.add_argument("--goal", type=float, default=25.0, help="setup goal in ps")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = collections.defaultdict(list)
    try:
        with open(args.paths) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["start", "end", "slack_ps", "cells"]:
                sys.exit(f"deficit by unit: FAIL {args.paths} has no endpoint header")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"deficit by unit: FAIL cannot parse line {number} of {args.paths}")
                start, end, slack, cells = fields
                rows[unit_of(start, end)].append((float(slack), int(cells), start, end))
    except OSError as error:
        sys.exit(f"deficit by unit: FAIL {error}")

    if args.title:
        print(args.title)
    print(f"{'unit':36s} {'below 0':>8s} {'below +' + format(args.goal, 'g'):>9s} {'worst ps':>9s} {'depth':>6s}  worst path")
    order = sorted(rows, key=lambda unit: min(row[0] for row in rows[unit]))
    total_negative = total_goal = 0
    for unit in order:
        entries = sorted(rows[unit])
        negative = sum(1 for entry in entries if entry[0] < 0)
        under_goal = sum(1 for entry in entries if entry[0] < args.goal)
        total_negative += negative
        total_goal += under_goal
        slack, cells, start, end = entries[0]
        print(f"{unit:36s} {negative:8d} {under_goal:9d} {slack:9.1f} {cells:6d}  {start} -> {end}")
    print(f"{'all':36s} {total_negative:8d} {total_goal:9d}")


if __name__ == "__main__":
    main()
