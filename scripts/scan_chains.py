#!/usr/bin/env python3
"""Order, clock and polarity of every scan chain, traced through SI and QN in a routed DEF."""

import argparse
import re
import sys

from layout_def import InputError
from check_floorplan import expand, read_lefs
from tclsettings import read_settings

# Cells that a link or a clock may pass through. Anything else on a link stops the trace.
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
PORT_INDEX = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def read_def(path):
    """{instance: master}, {port: direction} and {net: [(instance or None for a port, pin or port name)]}."""
    components, ports, nets = {}, {}, {}
    section, statement, port = None, None, None
    try:
        channel = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = unescape(words[1])
                    ports[port] = None
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    statement = {"name": unescape(words[1]), "pins": [], "open": True}
                    nets[statement["name"]] = statement["pins"]
                    words = words[2:]
                if statement is None:
                    raise InputError(f"unread line in NETS: {line.strip()}")
                if statement["open"]:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word in ("+", ";"):
                            statement["open"] = False
                            break
                        if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                            raise InputError(f"unread connection of net {statement['name']}: {line.strip()}")
                        owner, pin = words[index + 1], words[index + 2]
                        statement["pins"].append((None if owner == "PIN" else unescape(owner), unescape(pin)))
                        index += 4
                if words and words[-1] == ";":
                    statement = None
    if not components or not nets or not ports:
        raise InputError(f"{path} has no components, pins or nets")
    return components, ports, nets


class Design:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.masters = masters
        self.net_of = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
        for name, master in components.items():
            if master not in masters:
                raise InputError(f"{name}: master {master} is in no LEF")

    def direction(self, owner, pin):
        if owner is None:
            if self.ports.get(pin) is None:
                raise InputError(f"port {pin} has no direction")
            # A port that drives the block is an output of the net
            return "OUTPUT" if self.ports[pin] == "INPUT" else "INPUT"
        pins = self.masters[self.components[owner]]["pins"]
        if pin not in pins:
            raise InputError(f"{owner}: {self.components[owner]} has no pin {pin}")
        return pins[pin]

    def is_scan_flop(self, owner):
        return "SI" in self.masters[self.components[owner]]["pins"]

    def outputs(self, owner):
        pins = self.masters[self.components[owner]]["pins"]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT" and (owner, pin) in self.net_of]

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.nets[net] if self.direction(owner, pin) == "OUTPUT"]

    def link_ends(self, net):
        """SI pins and scan_out ports behind a net, through buffers and inverters: [(owner, pin, inversions)]."""
        ends, seen = [], set()
        waiting = [(net, 0)]
        while waiting:
            net, inversions = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.nets[net]:
                if self.direction(owner, pin) != "INPUT":
                    continue
                if owner is None:
                    if pin.startswith("scan_out"):
                        ends.append((None, pin, inversions))
                    continue
                master = self.components[owner]
                if pin == "SI" and self.is_scan_flop(owner):
                    ends.append((owner, pin, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    for output in self.outputs(owner):
                        waiting.append((self.net_of[(owner, output)],
                                        inversions + (1 if INVERTER.match(master) else 0)))
        return ends

    def clock_port(self, owner):
        """The port that clocks a flop, back through buffers, inverters and clock gates."""
        pin = "CLK"
        for _ in range(64):
            net = self.net_of.get((owner, pin))
            if net is None:
                return None
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            owner, output = drivers[0]
            if owner is None:
                return output
            master = self.components[owner]
            if CLOCK_GATE.match(master):
                pin = "CLK"
            elif BUFFER.match(master) or INVERTER.match(master):
                pin = "A"
            else:
                return None
        return None


def trace(design, index, visited):
    """One chain from scan_in[index]: (rows, inversions, errors); rows are (instance, inversions at SI)."""
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    rows, errors = [], []
    net = design.net_of.get((None, scan_in))
    if net is None:
        return rows, 0, [f"chain {index}: {scan_in} is on no net"]
    inversions = 0
    last = scan_in
    while True:
        ends = design.link_ends(net)
        if not ends:
            errors.append(f"chain {index} does not reach {scan_out}: {last} drives no SI and no scan output")
            break
        if len(ends) > 1:
            names = ", ".join(f"{owner}/{pin}" if owner else pin for owner, pin, _ in ends)
            errors.append(f"chain {index} branches after {last}: {names}")
            break
        owner, pin, link_inversions = ends[0]
        inversions += link_inversions
        if owner is None:
            if pin != scan_out:
                errors.append(f"chain {index} ends on {pin}, not on {scan_out}")
            break
        if owner in visited:
            errors.append(f"chain {index} reaches {owner} a second time (first in chain {visited[owner]})")
            break
        visited[owner] = index
        rows.append((owner, inversions))
        outputs = [output for output in design.outputs(owner) if design.link_ends(design.net_of[(owner, output)])]
        if len(outputs) != 1:
            errors.append(f"chain {index} does not reach {scan_out}: {owner} drives no SI and no scan output"
                          if not outputs else f"chain {index}: both outputs of {owner} lead on")
            break
        # The kit's scan flops have only QN, so each of them inverts
        inversions += 1 if outputs[0].endswith("N") else 0
        net = design.net_of[(owner, outputs[0])]
        last = owner
    return rows, inversions, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="also write the order as the scan stitch lists it, for the scan flush")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lefs = expand(settings, settings["cell_lefs"]) + expand(settings, settings["macro_lefs"])
        masters, _, _ = read_lefs(lefs)
        components, ports, nets = read_def(args.def_path)
        design = Design(components, ports, nets, masters)
    except (InputError, OSError, KeyError) as error:
        print(f"scan chains: FAIL, cannot read the inputs: {error}")
        return 1

    # Chains by their scan_in ports
    indices = sorted({int(match.group(2)) for owner, pin in design.net_of
                      if owner is None for match in [PORT_INDEX.match(pin)] if match})
    if not indices:
        print("scan chains: FAIL, no scan_in or scan_out port")
        return 1

    visited, chains, errors = {}, [], []
    for index in indices:
        rows, inversions, chain_errors = trace(design, index, visited)
        clocks = {design.clock_port(owner) for owner, _ in rows}
        if None in clocks:
            chain_errors.append(f"chain {index}: a flop's clock traces back to no port")
        if len(clocks) > 1:
            chain_errors.append(f"chain {index} mixes clocks {', '.join(sorted(map(str, clocks)))}")
        clock = ",".join(sorted(map(str, clocks)))
        if not chain_errors:
            print(f"chain {index}: {len(rows)} flops, scan_in[{index}] to scan_out[{index}], clock {clock}, "
                  f"{inversions} inverting stages")
        errors += chain_errors
        chains.append((index, rows, inversions, clock))

    flops = sum(1 for owner in components if design.is_scan_flop(owner))
    unchained = flops - len(visited)
    print(f"{len(visited)} of {flops} scan flops on chains")
    if errors:
        for error in errors:
            print(f"scan chains: FAIL, {error}")
        return 1

    with open(args.out, "w") as out:
        out.write(f"# Scan chains of tpe, traced from {args.def_path} by scripts/scan_chains.py. Do not edit.\n")
        out.write("# chain rows: chain, length, scan_in, scan_out, clock, inverting stages, scan_out inverted\n")
        out.write("# flop rows: chain, position from scan_in, instance, SI inverted against scan_in\n")
        out.write(f"# {len(visited)} of {flops} scan flops on chains, {unchained} on none\n")
        for index, rows, inversions, clock in chains:
            out.write("\t".join(["chain", str(index), str(len(rows)), f"scan_in[{index}]", f"scan_out[{index}]",
                                 clock, str(inversions), "yes" if inversions % 2 else "no"]) + "\n")
        for index, rows, _, _ in chains:
            for position, (owner, at_si) in enumerate(rows):
                out.write("\t".join(["flop", str(index), str(position), owner, "yes" if at_si % 2 else "no"]) + "\n")
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# chain\tposition\tinstance\tdomain, traced from {args.def_path} by scripts/scan_chains.py\n")
            for index, rows, _, clock in chains:
                for position, (owner, _) in enumerate(rows):
                    out.write(f"{index}\t{position}\t{owner}\t{clock}\n")
    print(f"scan chains: PASS, {len(chains)} chains written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
