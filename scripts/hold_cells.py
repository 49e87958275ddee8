#!/usr/bin/env python3
"""Counts the hold cells of a routed netlist by master and by the class of the endpoint they delay."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", re.M)


def statements(text):
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        yield statement + ";"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, _, names in PORT_DECLARATION.findall(text):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    for statement in statements(text):
        match = INSTANCE.match(statement.replace("\n", " "))
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin, nets in CONNECTION.findall(pins):
            connections[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances[name.strip()] = (master, connections)
    if not instances:
        raise SystemExit(f"no cell instances read from {path}")
    return ports, instances


def base_net(net):
    return re.sub(r"\[\d+\]$", "", net)


def classify(ports, instances, prefix="hold", delay_cells=r"HB\d", ring=r"ring_q", spare_prefix="spare_"):
    """Hold cells, the endpoint class of each, and the endpoints of each class."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    loads[net].append((name, label))

    # Hold repair also resizes port buffers into delay cells, which keep their own names
    # Spare cells (delay cells among them) are tied off and count as no hold cell
    holds = {name for name, (master, _) in instances.items()
             if not name.startswith(spare_prefix) and (name.startswith(prefix) or re.match(delay_cells, master))}

    def is_hold(name):
        return name in holds

    def source_of(net):
        for depth in range(200):
            if net not in drivers:
                port = base_net(net)
                return ("port", net) if ports.get(port) == "input" or ports.get(net) == "input" else ("none", net)
            name, pin = drivers[net]
            if not is_hold(name) and not re.match(r"(BUF|INV)", instances[name][0]):
                return (name, pin)
            net = instances[name][1]["A"][0]
        raise SystemExit(f"hold chain through {net} is longer than 200 cells")

    def class_of(endpoint, source):
        name, pin = endpoint
        if name == "port" or source[0] == "port":
            return "port"
        if pin == "SI":
            return "scan SI link"
        if instances[name][0].startswith("fakeram"):
            return "SRAM input"
        if re.search(ring, name) and re.search(ring, source[0]):
            return "ring rotation"
        if source[0] in instances and "CLK" in instances[source[0]][1]:
            return "register to register"
        return "logic to register"

    # Each hold cell is charged to the endpoints that its output reaches through further hold cells
    labels = {}
    endpoints_by_class = collections.defaultdict(set)
    for name in holds:
        frontier = [instances[name][1]["Y"][0]]
        reached = set()
        while frontier:
            net = frontier.pop()
            if ports.get(base_net(net)) == "output" or ports.get(net) == "output":
                reached.add(("port", net))
            for load, pin in loads.get(net, []):
                if is_hold(load):
                    frontier.append(instances[load][1]["Y"][0])
                else:
                    reached.add((load, pin))
        if not reached:
            raise SystemExit(f"hold cell {name} drives no endpoint")
        source = source_of(instances[name][1]["A"][0])
        classes = {class_of(endpoint, source) for endpoint in reached}
        label = classes.pop() if len(classes) == 1 else "shared"
        labels[name] = label
        for endpoint in reached:
            endpoints_by_class[class_of(endpoint, source)].add(endpoint)

    return holds, labels, endpoints_by_class


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the cells that hold repair adds")
    parser.add_argument("--delay-cells", default=r"HB\d", help="master name pattern of the kit's hold cells")
    parser.add_argument("--ring", default=r"ring_q", help="register name pattern of the accumulator ring")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which are no hold cells")
    args = parser.parse_args()

    try:
        ports, instances = read_netlist(args.netlist)
    except OSError as error:
        print(f"hold cells: FAIL cannot read {args.netlist}: {error.strerror}")
        return 1
    holds, labels, endpoints_by_class = classify(ports, instances, args.prefix, args.delay_cells, args.ring, args.spare_prefix)
    if not holds:
        print(f"hold cells: none named {args.prefix}* or of a delay cell master")
    by_master = collections.Counter(instances[name][0] for name in holds)
    cells_by_class = collections.Counter(labels.values())

    print(f"cells {len(instances)}, hold cells {len(holds)}")
    print("by master:")
    for master, count in sorted(by_master.items(), key=lambda item: -item[1]):
        print(f"  {master:28s} {count:6d}")
    print("by endpoint class (cells, endpoints):")
    for label in sorted(cells_by_class, key=lambda item: -cells_by_class[item]):
        print(f"  {label:28s} {cells_by_class[label]:6d} {len(endpoints_by_class.get(label, ())):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
