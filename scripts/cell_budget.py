#!/usr/bin/env python3
"""Placed cells by class against the budget of the settings, after the clock tree."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import InputError, read_components  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from tclsettings import pairs, read_settings  # noqa: E402

CLASSES = ["logic", "repair", "hold", "clock", "spares"]
REPAIR = re.compile(r"^(rebuffer|input|output|remap|load|split|clone|wire|max_length|gain)\d")
OUTSIDE = re.compile(r"^(TAPCELL|FILLER|DECAP)|^fakeram")


def class_of(name, master):
    """The budget class of a placed cell, or None for taps, fill and macros."""
    if OUTSIDE.match(master) or name.startswith("PHY_"):
        return None
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "clk_trunk")):
        return "clock"
    if REPAIR.match(name):
        return "repair"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        budget = {name: int(values[0]) for name, values in pairs(settings, "cell_budget").items()}
        reserve = int(settings["cell_budget_reserve"])
        total_limit = int(settings["cell_budget_total"])
        layout = read_components(args.def_path)
    except (InputError, KeyError, ValueError, OSError) as error:
        print(f"cell budget: FAIL {error}")
        return 1
    if sorted(budget) != sorted(CLASSES):
        print(f"cell budget: FAIL the settings give the classes {sorted(budget)}, {CLASSES} wanted")
        return 1

    counts = collections.Counter()
    for name, (master, _, _, _) in layout["components"].items():
        kind = class_of(name.replace("\\", ""), master)
        if kind:
            counts[kind] += 1
    if not counts:
        print(f"cell budget: FAIL {args.def_path} holds no placed cells")
        return 1

    lines = [f"{'class':10s} {'cells':>8s} {'budget':>8s}"]
    over = []
    for kind in CLASSES:
        lines.append(f"{kind:10s} {counts[kind]:8d} {budget[kind]:8d}")
        if counts[kind] > budget[kind]:
            over.append(f"{kind} {counts[kind]} over {budget[kind]}")
    placed = sum(counts.values())
    lines.append(f"{'placed':10s} {placed:8d}")
    lines.append(f"{'reserve':10s} {reserve:8d}  (hold and repair cells of the routed stages)")
    lines.append(f"{'total':10s} {placed + reserve:8d} {total_limit:8d}")
    if placed + reserve > total_limit:
        over.append(f"{placed} placed and {reserve} in reserve exceed {total_limit}")
    text = "\n".join(lines)
    if args.report:
        Path(args.report).write_text(text + "\n")
    print(text)
    if over:
        print("cell budget: FAIL " + ", ".join(over))
        return 1
    print(f"cell budget: PASS {placed} placed cells, {placed + reserve} with the reserve, limit {total_limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
