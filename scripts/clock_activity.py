#!/usr/bin/env python3
"""Clock edges against output changes of the registers and SRAMs, from the sign-off's switching activity."""

import argparse
import collections
import math
import re
import sys

from cell_kinds import Failure, table

REGISTER = r"^SDFH"
CLOCK_GATE = r"^ICG"
CLOCK_BUFFER = r"^(BUF|HB|INV|CKINV)"
SRAM = r"^fakeram"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
DETAILED_UNITS = ["u_array", "u_norm", "u_drain"]
TOP_STEMS = 15
COLUMNS = ["regs", "gated", "edges G/s", "clocked %", "changes G/s", "held G/s", "held %"]
WIDTHS = [6, 6, 10, 9, 11, 10, 6]

# A flop output changes at most once per rising clock edge. The file keeps six significant
# digits, so a register that toggles every cycle can read a little above its clock.
ROUNDING = 1e-4

SET_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
APPLY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    loop = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue

        # The sign-off ends the file with the loop that applies the table in the timer
        if loop < len(APPLY_LOOP) and line.strip() == APPLY_LOOP[loop] and (loop or activity):
            loop += 1
            continue
        match = SET_LINE.match(line)
        if loop or not match:
            raise Failure(f"{path} line {number}: cannot parse '{line[:80]}'")

        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            transitions, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Failure(f"{path} line {number}: cannot parse '{line[:80]}'")
        if not (math.isfinite(transitions) and transitions >= 0 and 0 <= high <= 1):
            raise Failure(f"{path} line {number}: {name} has {transitions} transitions/s and high probability "
                          f"{high}")
        if name in activity and activity[name] != (transitions, high):
            raise Failure(f"{path} line {number}: {name} is annotated twice with different values")
        activity[name] = (transitions, high)
    if loop not in (0, len(APPLY_LOOP)):
        raise Failure(f"{path} ends inside the loop that applies the activity")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    text = read_text(path)
    body = re.fullmatch(r"\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule\s*", text, re.S)
    if not body:
        raise Failure(f"{path} does not hold exactly one module")
    ports, instances = {}, {}
    for statement in body.group(3).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(.+)", statement)
        if declaration:
            if declaration.group(1) != "wire":
                for name in declaration.group(3).split(","):
                    ports[plain(name)] = declaration.group(1)
            continue

        instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement)
        connections = instance and re.fullmatch(r"\s*(\.\w+\s*\([^()]*\)(\s*,\s*\.\w+\s*\([^()]*\))*)?\s*",
                                                instance.group(3))
        if not connections:
            raise Failure(f"{path}: cannot parse statement '{statement[:80]}'")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            pins[pin] = [plain(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
        name = plain(instance.group(2))
        if name in instances:
            raise Failure(f"{path}: instance {name} appears twice")
        instances[name] = (instance.group(1), pins)
    if not instances:
        raise Failure(f"{path} holds no cell instances")
    return ports, instances


def trace_clock(net, drivers, instances, ports):
    """Root of a clock net (an input port) and the clock gates on the way to it."""
    gates = []
    for _ in range(len(instances) + 1):
        if net not in drivers:
            if ports.get(net) != "input":
                raise Failure(f"clock net {net} has no driver and is no input port")
            return net, gates
        name = drivers[net]
        master, pins = instances[name]
        if re.search(CLOCK_GATE, master):
            gates.append(name)
            source = "CLK"
        elif re.search(CLOCK_BUFFER, master):
            source = "A"
        else:
            return f"logic ({name})", gates
        if not pins.get(source):
            raise Failure(f"{master} {name} on a clock path has no connected pin {source}")
        net = pins[source][0]
    raise Failure(f"clock net {net} lies on a loop")


def stem(name):
    name = re.sub(r"\$_\w+$", "", name)
    head, _, last = name.rpartition(".")
    last = re.sub(r"(\[\d+\])+$", "", last)
    head = re.sub(r"\[\d+\]", "[*]", head)
    return f"{head}.{last}" if head else last


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def pin_activity(activity, name, pin, master):
    key = f"{name}.{pin}"
    if key not in activity:
        raise Failure(f"{master} {name} has no activity on its pin {pin}")
    return activity[key]


def measure(activity, ports, instances, spare_prefix):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name

    # Clock rate of each root port
    rates = {}

    def rate(root):
        if root not in rates:
            if root not in activity:
                raise Failure(f"clock port {root} has no activity")
            rates[root] = activity[root][0] / 2
        return rates[root]

    registers = {}
    for name, (master, pins) in sorted(instances.items()):
        if not re.search(REGISTER, master):
            continue
        # Spare flops have their clock tied off and their output open
        if spare_prefix and name.startswith(spare_prefix):
            continue
        if not pins.get("CLK") or not pins.get("QN"):
            raise Failure(f"register {name} ({master}) has no connected CLK or QN pin")
        root, gates = trace_clock(pins["CLK"][0], drivers, instances, ports)
        if root.startswith("logic"):
            raise Failure(f"register {name} is clocked from {root}")
        edges = pin_activity(activity, name, "CLK", master)[0] / 2
        changes = pin_activity(activity, name, "QN", master)[0]
        if changes > edges * (1 + ROUNDING):
            raise Failure(f"register {name} changes its output {changes:.6g} times/s, more often than its clock "
                          f"rises ({edges:.6g} times/s)")

        # The netlist trace must agree with the simulation
        if not gates and abs(edges - rate(root)) > rate(root) * ROUNDING:
            raise Failure(f"register {name} is clocked by {root} through buffers alone, yet its clock rises "
                          f"{edges:.6g} times/s against {rate(root):.6g} at the port")
        registers[name] = {"root": root, "gated": bool(gates), "full": rate(root), "edges": edges,
                           "changes": changes}
    if not registers:
        raise Failure("no registers (SDFH cells) in the netlist")

    srams = {}
    for name, (master, pins) in sorted(instances.items()):
        if not re.search(SRAM, master):
            continue
        if not pins.get("clk"):
            raise Failure(f"SRAM {name} ({master}) has no connected clk pin")
        root, gates = trace_clock(pins["clk"][0], drivers, instances, ports)
        if root.startswith("logic"):
            raise Failure(f"SRAM {name} is clocked from {root}")
        edges = pin_activity(activity, name, "clk", master)[0] / 2
        enable = pin_activity(activity, name, "ce_in", master)[1]
        srams[name] = {"root": root, "gates": gates, "edges": edges, "enable": enable,
                       "accesses": enable * rate(root)}
    return registers, srams, rates


def summary(members):
    edges = sum(member["edges"] for member in members)
    changes = sum(member["changes"] for member in members)
    full = sum(member["full"] for member in members)
    return {"registers": len(members), "gated": sum(member["gated"] for member in members), "edges": edges,
            "changes": changes, "held": edges - changes,
            "clocked": f"{100 * edges / full:.1f}" if full else "-",
            "share": f"{100 * (1 - changes / edges):.1f}" if edges else "-",
            "roots": "/".join(sorted({member["root"] for member in members}))}


def row(label, group, with_root=False):
    cells = [label] + ([group["roots"]] if with_root else [])
    return cells + [group["registers"], group["gated"], f"{group['edges'] / 1e9:.3f}", group["clocked"],
                    f"{group['changes'] / 1e9:.3f}", f"{group['held'] / 1e9:.3f}", group["share"]]


def report(registers, srams, rates, activity_path, netlist):
    lines = [f"activity {activity_path}", f"netlist {netlist}",
             "clock ports: " + ", ".join(f"{root} {value / 1e6:.2f} MHz" for root, value in sorted(rates.items())),
             "edges: rising edges of the clock pin (transitions / 2); clocked: edges against the port's clock; "
             "changes: QN transitions; held: edges - changes", ""]

    # Units
    units = collections.defaultdict(list)
    for name, register in registers.items():
        units[unit_of(name)].append(register)
    rows = [row(unit, summary(units[unit]), True) for unit in sorted(units)]
    rows.append(row("all", summary(list(registers.values())), True))
    lines += ["registers by unit", table(rows, ["unit", "clock"] + COLUMNS, [20, 10] + WIDTHS)]

    # Register names within the datapath units
    stems = collections.defaultdict(list)
    for name, register in registers.items():
        stems[stem(name)].append(register)
    for unit in DETAILED_UNITS:
        names = [name for name in sorted(stems) if unit_of(name) == unit]
        if not names:
            raise Failure(f"no registers in {unit}")
        rows = [row(name, summary(stems[name])) for name in names]
        lines += ["", f"registers of {unit} by name", table(rows, ["register"] + COLUMNS, [44] + WIDTHS)]

    # Most held edges
    groups = {name: summary(members) for name, members in stems.items()}
    ranked = sorted(groups, key=lambda name: (-groups[name]["held"], name))[:TOP_STEMS]
    total = summary(list(registers.values()))["held"]
    rows = [row(name, groups[name]) + [f"{100 * groups[name]['held'] / total:.1f}"] for name in ranked]
    lines += ["", f"the {TOP_STEMS} registers with the most held clock edges, all units",
              table(rows, ["register"] + COLUMNS + ["of held %"], [44] + WIDTHS + [9])]

    # SRAMs
    lines += ["", "SRAMs: clock rising edges against cycles with the chip enable high (probability x clock rate)"]
    if not srams:
        return lines + ["no SRAMs in the netlist"]
    rows = [[name, sram["root"], len(sram["gates"]), f"{sram['edges'] / 1e6:.2f}", f"{sram['enable']:.5f}",
             f"{sram['accesses'] / 1e6:.2f}", f"{sram['edges'] / sram['accesses']:.2f}" if sram["accesses"] else "-"]
            for name, sram in srams.items()]
    lines.append(table(rows, ["SRAM", "clock", "gates", "edges M/s", "ce high", "access M/s", "edges/access"],
                       [38, 5, 5, 10, 8, 10, 12]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity table written by the sign-off")
    parser.add_argument("--netlist", required=True, help="final netlist of the same build")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells, left out")
    args = parser.parse_args()

    try:
        activity = read_activity(args.activity)
        ports, instances = read_netlist(args.netlist)
        registers, srams, rates = measure(activity, ports, instances, args.spare_prefix)
        lines = report(registers, srams, rates, args.activity, args.netlist)
    except Failure as error:
        print(f"clock activity: FAIL {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
