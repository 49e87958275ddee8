#!/usr/bin/env python3
"""Power of the sustained workload by group, kind and unit, from the sign-off's table of instances."""

import argparse
import collections
import re
import sys

import cell_kinds
from cell_kinds import Failure, table

GROUPS = ["macro", "clock", "sequential", "combinational"]
GROUP_NAMES = {"macro": "SRAMs (Liberty)", "clock": "clock network", "sequential": "registers",
               "combinational": "logic"}
COLUMNS = ["internal", "switching", "leakage", "total"]


def read_instances(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path} does not start with the header instance, cell, internal_w, switching_w, leakage_w, "
                      f"total_w")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: cannot parse '{line[:80]}'")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6:
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


def clock_pin_energy(path, pin="clk"):
    """Mean of the rise and fall internal energy of an SRAM clock pin, in pJ."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    body = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(bus|pin)\s*\(", text, re.S)
    if not body:
        raise Failure(f"{path} has no pin {pin}")
    energies = []
    for edge in ("rise_power", "fall_power"):
        values = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", body.group(1), re.S)
        if not values:
            raise Failure(f"{path}: pin {pin} has no {edge} table")
        numbers = [float(value) for value in values.group(1).split(",")]
        energies.append(sum(numbers) / len(numbers))
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise Failure(f"{path}: energy is not in pJ (1 V and 1 pF units expected)")
    return sum(energies) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--sram-liberty", help="SRAM Liberty, for the power of its clock pin")
    parser.add_argument("--period-ns", type=float, default=0.9375, help="period of the SRAM clock")
    parser.add_argument("--macro-mw", type=float, help="fixed power that the limits add to each SRAM")
    parser.add_argument("--expect", action="append", default=[], metavar="GROUP=MW",
                        help="group total to match within 0.05 mW: macro (Liberty part), clock, sequential, "
                             "combinational, leakage or total")
    args = parser.parse_args()

    try:
        expected = {}
        for item in args.expect:
            match = re.match(r"^(macro|clock|sequential|combinational|leakage|total)=([-+0-9.eE]+)$", item)
            if not match:
                raise Failure(f"cannot parse --expect {item}")
            expected[match.group(1)] = float(match.group(2))
        rows = read_instances(args.instances)
        result = cell_kinds.classify(args.def_path, args.netlist)
        energy = clock_pin_energy(args.sram_liberty) if args.sram_liberty else None
        report, failed = summarize(rows, result, expected, args, energy)
    except Failure as error:
        print(f"power groups: FAIL {error}")
        return 1
    print(report)
    if failed:
        print("power groups: FAIL group totals do not match: " + "; ".join(failed))
        return 1
    return 0


def summarize(rows, result, expected, args, energy):
    kinds, units, tree = result["kinds"], result["units"], result["tree"]
    placed = set(kinds)
    missing = placed - set(rows)
    if missing:
        raise Failure(f"{len(missing)} cells of the layout are not in the power table, e.g. {sorted(missing)[:3]}")
    others = {name: row for name, row in rows.items() if name not in placed}
    unknown = [name for name, (master, _) in others.items() if not re.search(cell_kinds.SKIPPED, master)]
    if unknown:
        raise Failure(f"{len(unknown)} instances of the power table are not in the layout, e.g. {unknown[:3]}")

    # The sign-off's groups: macros, then cells whose every output is on a clock net, then registers
    def group_of(name):
        if kinds[name] == "SRAMs":
            return "macro"
        if name in tree:
            return "clock"
        if kinds[name] == "registers":
            return "sequential"
        return "combinational"

    sums = collections.defaultdict(lambda: [0.0] * 4)
    cells = collections.Counter()
    for name in placed:
        group = group_of(name)
        cells[group] += 1
        sums[group] = [a + b for a, b in zip(sums[group], rows[name][1])]
    fill = [sum(row[1][index] for row in others.values()) for index in range(4)]
    total = [sum(sums[group][index] for group in GROUPS) + fill[index] for index in range(4)]

    checks = []
    found = {group: sums[group][3] for group in GROUPS}
    found["leakage"], found["total"] = total[2], total[3]
    for group, value in expected.items():
        ok = abs(found[group] - value) <= 0.05
        checks.append(f"{group} {found[group]:.3f} mW, expected {value:.3f}: {'PASS' if ok else 'FAIL'}")
    failed = [line for line in checks if line.endswith("FAIL")]

    out = [f"power by group from {args.instances}", f"layout {args.def_path}, netlist {args.netlist}", ""]
    lines = [[GROUP_NAMES[group], cells[group]] + [f"{value:.3f}" for value in sums[group]] for group in GROUPS]
    if any(fill):
        lines.append(["fill and taps", len(others)] + [f"{value:.3f}" for value in fill])
    lines.append(["instance table", sum(cells.values()) + len(others)] + [f"{value:.3f}" for value in total])
    sram_count = len(result["srams"])
    if args.macro_mw is not None:
        fixed = args.macro_mw * sram_count
        lines.append([f"SRAMs fixed, {args.macro_mw:g} mW each", sram_count, "", "", "", f"{fixed:.3f}"])
        lines.append(["total", "", "", "", "", f"{total[3] + fixed:.3f}"])
    out.append(table(lines, ["group (mW)", "cells"] + COLUMNS, [26, 6, 9, 9, 9, 9]))
    out.append("The fixed SRAM power is not in the instance table; the sign-off limits add it to each SRAM.")
    out += [""] + checks

    out += ["", "by kind (mW)"]
    by_kind = collections.defaultdict(lambda: [0.0] * 4)
    count = collections.Counter()
    for name in placed:
        kind = kinds[name]
        count[kind] += 1
        by_kind[kind] = [a + b for a, b in zip(by_kind[kind], rows[name][1])]
    order = ["SRAMs"] + cell_kinds.KINDS
    lines = [[kind, count[kind]] + [f"{value:.3f}" for value in by_kind[kind]] for kind in order if count[kind]]
    out.append(table(lines, ["kind", "cells"] + COLUMNS, [26, 6, 9, 9, 9, 9]))

    out += ["", "clock network (mW)"]
    gated = cell_kinds.behind_gates(tree, result["instances"])
    parts = collections.defaultdict(lambda: [0.0] * 4)
    count = collections.Counter()
    for name in tree:
        if kinds[name] == "clock gates":
            part = "clock gates"
        elif name in gated:
            part = "buffers behind clock gates"
        else:
            part = "buffers ahead of the gates"
        count[part] += 1
        parts[part] = [a + b for a, b in zip(parts[part], rows[name][1])]
    order = ["buffers ahead of the gates", "clock gates", "buffers behind clock gates"]
    lines = [[part, count[part]] + [f"{value:.3f}" for value in parts[part]] for part in order]
    out.append(table(lines, ["part", "cells"] + COLUMNS, [26, 6, 9, 9, 9, 9]))

    out += ["", "by unit (mW; clock cells by the clock pins below them, other unnamed cells by their loads)"]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in placed:
        unit = units[name][0]
        by_unit[unit][group_of(name)] += rows[name][1][3]
        by_unit[unit]["leakage"] += rows[name][1][2]
        by_unit[unit]["total"] += rows[name][1][3]
    headers = GROUPS + ["leakage", "total"]
    lines = [[unit] + [f"{by_unit[unit][key]:.3f}" for key in headers] for unit in sorted(by_unit)]
    lines.append(["all"] + [f"{sum(by_unit[unit][key] for unit in by_unit):.3f}" for key in headers])
    out.append(table(lines, ["unit", "sram", "clock", "register", "logic", "leakage", "total"],
                     [18, 8, 8, 8, 8, 8, 8]))
    out.append("leakage is part of each group and is shown again on its own")

    out += ["", "per SRAM (mW)"]
    headers = ["internal", "switching", "leakage", "total"]
    if energy is not None:
        clock_mw = energy * 2 / args.period_ns
        headers += ["all edges", "share %"]
        out.append(f"all edges: the clock pin at {energy:.3f} pJ a transition, two transitions every "
                   f"{args.period_ns} ns; share: internal power over that, about the share of cycles "
                   f"in which the SRAM is clocked")
    lines = []
    for name in sorted(result["srams"]):
        values = rows[name][1]
        line = [name] + [f"{value:.3f}" for value in values]
        if energy is not None:
            line += [f"{clock_mw:.3f}", f"{100 * values[0] / clock_mw:.1f}"]
        lines.append(line)
    out.append(table(lines, ["instance"] + headers, [38] + [9] * len(headers)))

    return "\n".join(out), failed


if __name__ == "__main__":
    sys.exit(main())
