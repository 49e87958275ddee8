#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets of tpe."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tclsettings import number, pairs, read_settings  # noqa: E402

SOUTH_PORTS = ("prm_", "apb_", "scan_", "clk", "rst_n", "pclk", "presetn")
SRAM_HEIGHT = 84.0
ROW_HEIGHT = 0.27
CLOCK_CHAINS = 8


class InputError(Exception):
    pass


# Settings

def expand(settings, raw):
    """Words of a Tcl value, with $name, $::env(NAME) and [list ...] resolved."""
    raw = raw.strip()
    if raw.startswith("[list") and raw.endswith("]"):
        raw = raw[len("[list"):-1]
    words = raw.split()

    def substitute(word):
        word = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), word)
        return re.sub(r"\$(\w+)", lambda m: expand(settings, settings[m.group(1)])[0], word)

    return [substitute(w) for w in words]


# LEF

def read_lefs(paths):
    masters, layers = {}, []
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} is missing")
        master, pin, layer = None, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = master
            elif words[0] == "LAYER" and master is None and len(words) == 2:
                layer = {"name": words[1], "type": None, "direction": None}
                layers.append(layer)
            elif layer is not None and master is None and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and master is None and words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INOUT"
            elif master is not None and pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif master is not None and words[:2] == ["END", master["name"]]:
                master = None
    routing = [l["name"] for l in layers if l["type"] == "ROUTING"]
    directions = {l["name"]: l["direction"] for l in layers if l["type"] == "ROUTING"}
    return masters, routing, directions


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {section} section")
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} is missing")
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, _, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?",
                         statement, re.S)
        if not match:
            raise InputError(f"unread component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[name] = {"master": master, "status": status,
                            "x": int(x) / units if x else None, "y": int(y) / units if y else None,
                            "orient": orient}

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer_match in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if not place:
                    continue
                x0, y0, x1, y1 = (int(v) for v in layer_match.groups()[1:])
                px, py = int(place.group(1)), int(place.group(2))
                if place.group(3) not in ("N", "S", "FN", "FS"):
                    x0, y0, x1, y1 = y0, x0, y1, x1
                shapes.append((layer_match.group(1), (px + min(x0, x1)) / units, (py + min(y0, y1)) / units,
                               (px + max(x0, x1)) / units, (py + max(y0, y1)) / units))
        entry = pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL",
                                       "direction": direction.group(1) if direction else "INPUT", "shapes": []})
        entry["shapes"] += shapes

    nets = {}
    wire_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[name] = [(c, p) for c, p in connections]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            wire_layers[layer].add(name)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers}


def tcl_pattern(pattern):
    """A Tcl regular expression with word boundaries as Python writes them."""
    return pattern.replace("\\m", r"\b").replace("\\M", r"\b")


# Geometry

def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# Checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     ... and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def check_utilisation(design, masters, settings, report):
    margin = number(settings, "fp_core_margin")
    x0, y0, x1, y1 = design["die"]
    core_width, core_height = x1 - x0 - 2 * margin, y1 - y0 - 2 * margin
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilisation = area / (core_width * core_height)
    target = number(settings, "fp_utilisation")
    tolerance = number(settings, "fp_utilisation_tolerance")
    aspect = core_width / core_height
    faults = []
    if abs(utilisation - target) > tolerance:
        faults.append(f"utilisation {100 * utilisation:.2f}% is not within {100 * tolerance:.1f} points "
                      f"of {100 * target:.0f}%")
    if abs(aspect - number(settings, "fp_aspect")) > 0.01:
        faults.append(f"core aspect {aspect:.3f}, {settings['fp_aspect']} wanted")
    report.check("utilisation", faults, f"{100 * utilisation:.2f}% of a {core_width:.2f} x {core_height:.2f} um core "
                 f"(target {100 * target:.0f}% +- {100 * tolerance:.1f}), aspect {aspect:.3f}")
    return core_height


def check_keepouts(design, masters, settings, report):
    halo = number(settings, "fp_macro_halo")
    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    faults = []
    boxes = {n: component_box(c, masters) for n, c in macros.items()}
    keepouts = {n: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for n, b in boxes.items()}
    for row_x0, row_y, row_x1 in design["rows"]:
        row = (row_x0, row_y, row_x1, row_y + ROW_HEIGHT)
        for name, keepout in keepouts.items():
            if overlaps(row, keepout):
                faults.append(f"row at y {row_y:.3f} from x {row_x0:.3f} enters the keep-out of {name}")
    for name, component in design["components"].items():
        if name in macros:
            continue
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        box = component_box(component, masters)
        for macro, keepout in keepouts.items():
            if overlaps(box, keepout):
                faults.append(f"{name} lies in the keep-out of {macro}")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(boxes[a], boxes[b]):
                faults.append(f"{a} overlaps {b}")
    report.check("keep-outs", faults, f"{len(macros)} SRAMs, halo {halo} um free of rows and cells")
    return macros, boxes


def check_pins(design, settings, routing, directions, report):
    x0, y0, x1, y1 = design["die"]
    faults = []
    allowed = routing[routing.index("M4"):routing.index(settings["route_signal_max"]) + 1]
    supply_layer = settings["pdn_pin_layer"]
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if not pin["shapes"]:
            faults.append(f"{name} has no placed shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {s[0] for s in pin["shapes"]}
            if layers != {supply_layer}:
                faults.append(f"supply pin {name} on {sorted(layers)}, only {supply_layer} wanted")
            continue
        layer, px0, py0, px1, py1 = pin["shapes"][0]
        if abs(px0 - x0) < 1e-3:
            edge = "west"
        elif abs(px1 - x1) < 1e-3:
            edge = "east"
        elif abs(py0 - y0) < 1e-3:
            edge = "south"
        elif abs(py1 - y1) < 1e-3:
            edge = "north"
        else:
            edge = "inside"
        if name.startswith("pix_"):
            wanted = "west"
        elif name.startswith("tok_"):
            wanted = "east"
        elif name.startswith(SOUTH_PORTS):
            wanted = "south"
        else:
            faults.append(f"{name} belongs to no edge")
            continue
        counts[wanted] += 1
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge, {wanted} wanted")
        if wanted == "south":
            centre = (px0 + px1) / 2
            if not (x0 + (x1 - x0) / 3 <= centre <= x0 + 2 * (x1 - x0) / 3):
                faults.append(f"{name} at x {centre:.3f} is outside the middle third")
        if layer not in allowed:
            faults.append(f"{name} on {layer}, not one of {allowed}")
        across = "VERTICAL" if wanted in ("south", "north") else "HORIZONTAL"
        if directions.get(layer) != across:
            faults.append(f"{name} on {layer}, whose tracks do not run {across.lower()} off the {wanted} edge")
    report.check("pin edges", faults, ", ".join(f"{n} on the {e} edge" for e, n in sorted(counts.items())) +
                 f"; signal layers {allowed[0]} to {allowed[-1]}")


def check_arrangement(design, macros, boxes, settings, core_height, report):
    roles = pairs(settings, "fp_sram_roles")
    min_channel = number(settings, "fp_min_channel")
    found = {}
    faults = []
    for name in macros:
        plain = name.replace("\\", "")
        for role, (pattern,) in roles.items():
            match = re.search(pattern, plain)
            if match:
                found[(role, int(match.group(1)))] = name
                break
        else:
            faults.append(f"{name} matches no SRAM role")
    banks = [found.get(("line_bank", k)) for k in range(6)]
    drains = [found.get(("drain", k)) for k in range(2)]
    if None in banks or None in drains:
        faults.append(f"SRAM roles found: {sorted(found)}")
        report.check("SRAM arrangement", faults, "roles missing")
        return
    rows = round(core_height / ROW_HEIGHT)
    upright = rows >= round((SRAM_HEIGHT + 0.24) / ROW_HEIGHT)
    orient = {n: design["components"][n]["orient"] for n in banks + drains}
    if upright:
        arrangement = "upright"
        for k in range(3):
            if orient[banks[k]] != "FN":
                faults.append(f"frame 0 bank {k} is {orient[banks[k]]}, FN (mirrored, pins east) wanted")
            if orient[banks[k + 3]] != "N":
                faults.append(f"frame 1 bank {k} is {orient[banks[k + 3]]}, N (pins west) wanted")
            channel = boxes[banks[k + 3]][0] - boxes[banks[k]][2]
            if channel < min_channel - 1e-6:
                faults.append(f"bank pair {k} faces a channel of {channel:.2f} um, {min_channel} wanted")
        for name in drains:
            if orient[name] != "N":
                faults.append(f"drain SRAM {name} is {orient[name]}, N (pins west) wanted")
            box = boxes[name]
            channel = (box[0] - min_channel, box[1], box[0], box[3])
            for other, other_box in boxes.items():
                if other != name and overlaps(channel, other_box):
                    faults.append(f"the pin channel of {name} holds {other}")
        if len({round(boxes[n][1], 3) for n in banks + drains}) != 1:
            faults.append("the SRAMs do not stand in one band")
    else:
        arrangement = "rotated"
        for name in banks + drains:
            if orient[name] != "W":
                faults.append(f"{name} is {orient[name]}, W (R90, pins south) wanted")
        frame_x = [sorted({round(boxes[banks[3 * f + j]][0], 3) for j in range(3)}) for f in range(2)]
        if any(len(x) != 1 for x in frame_x) or frame_x[0][0] >= frame_x[1][0]:
            faults.append("frame 0 and frame 1 banks do not each fill one slot, frame 0 to the west")
        for name in banks + drains:
            box = boxes[name]
            channel = (box[0], box[1] - min_channel, box[2], box[1])
            if box[1] - min_channel < design["die"][1] + number(settings, "fp_core_margin") - 1e-6:
                faults.append(f"{name} has no {min_channel} um channel under its pins")
            for other, other_box in boxes.items():
                if other != name and overlaps(channel, other_box):
                    faults.append(f"the pin channel of {name} holds {other}")
    if max(boxes[n][2] for n in banks) > min(boxes[n][0] for n in drains):
        faults.append("line banks are not all west of the drain SRAMs")
    middle = (design["die"][0] + design["die"][2]) / 2
    if max(boxes[n][2] for n in banks) > middle or min(boxes[n][0] for n in drains) < middle:
        faults.append("line banks must sit at the west end and drain SRAMs at the east end")
    report.check("SRAM arrangement", faults, f"{arrangement} ({rows} rows), "
                 f"line banks x {min(boxes[n][0] for n in banks):.1f} to {max(boxes[n][2] for n in banks):.1f}, "
                 f"drain SRAMs x {min(boxes[n][0] for n in drains):.1f} to {max(boxes[n][2] for n in drains):.1f}")


def check_scan(design, masters, settings, report):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    port_nets = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            if comp == "PIN":
                port_nets[net].append(pin)
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            pin_net[(comp, pin)] = net
            direction = masters[components[comp]["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))
    net_of_port = {pin: net for net, ports in port_nets.items() for pin in ports}

    def master(comp):
        return components[comp]["master"]

    def trace_back(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return source
            comp = source[0]
            if master(comp).startswith("ICG"):
                net = pin_net.get((comp, "CLK"))
            elif re.match(r"^(BUF|INV|HB)", master(comp)):
                net = pin_net.get((comp, "A"))
            else:
                return source
            if net is None:
                return None
        return None

    # Spare flops stay off the chains until an ECO puts one on
    spare = settings["spare_prefix"]
    flops = [c for c in components if master(c).startswith("SDFH") and not c.startswith(spare)]
    domain = {}
    faults = []
    for flop in flops:
        source = trace_back(pin_net.get((flop, "CLK")))
        if source is None or source[0] != "PIN" or source[1] not in ("clk", "pclk"):
            faults.append(f"{flop} has no clock from clk or pclk")
        else:
            domain[flop] = source[1]

    def next_stops(net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        stops, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_nets.get(current, []):
                if port.startswith("scan_out["):
                    stops.append(("PIN", port))
            for comp, pin in loads.get(current, []):
                if pin == "SI" and master(comp).startswith("SDFH"):
                    stops.append((comp, pin))
                elif re.match(r"^(BUF|INV|HB)", master(comp)) and pin == "A":
                    out = pin_net.get((comp, "Y"))
                    if out:
                        stack.append(out)
        return stops

    on_chain = {}
    lengths = []
    for k in range(CLOCK_CHAINS + 1):
        start = net_of_port.get(f"scan_in[{k}]")
        if start is None:
            faults.append(f"scan_in[{k}] drives nothing")
            lengths.append(0)
            continue
        chain, net, end = [], start, None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {k} branches or stops after {len(chain)} flops ({len(stops)} successors)")
                break
            comp, pin = stops[0]
            if comp == "PIN":
                end = pin
                break
            if comp in on_chain:
                faults.append(f"{comp} is on chains {on_chain[comp]} and {k}")
                break
            on_chain[comp] = k
            chain.append(comp)
            net = pin_net.get((comp, "QN"))
            if net is None:
                faults.append(f"chain {k} stops at {comp}, whose QN drives nothing")
                break
        lengths.append(len(chain))
        if end != f"scan_out[{k}]" and end is not None:
            faults.append(f"chain {k} ends on {end}")
        wanted = "clk" if k < CLOCK_CHAINS else "pclk"
        crossing = [c for c in chain if domain.get(c) != wanted]
        if crossing:
            faults.append(f"chain {k} holds {len(crossing)} flops outside the {wanted} domain, such as {crossing[0]}")
        if chain:
            last = chain[-1]
            source = trace_back(pin_net.get((last, "D")))
            by_name = re.search(tcl_pattern(settings["scan_sync_first_stage"]), last)
            if by_name or source is not None and (source[0] == "PIN" or domain.get(source[0], wanted) != wanted):
                faults.append(f"chain {k} ends on {last}, the first stage of a synchroniser")
    missing = [f for f in flops if f not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    per_domain = defaultdict(int)
    for flop in flops:
        per_domain[domain.get(flop, "none")] += 1
    clock_lengths = lengths[:CLOCK_CHAINS]
    report.check("scan chains", faults,
                 f"{len(lengths)} chains; clk {per_domain['clk']} flops on chains 0-7 "
                 f"({min(clock_lengths)} to {max(clock_lengths)} each), pclk {per_domain['pclk']} on chain 8")


def check_layers(design, settings, routing, report):
    faults = []
    top = settings["route_signal_max"]
    limit = routing.index("M7")
    for name in ("route_signal_max", "route_clock_max"):
        if settings[name] not in routing or routing.index(settings[name]) > limit:
            faults.append(f"{name} is {settings[name]}, above M7")
    for layer, nets in design["wire_layers"].items():
        if layer in routing and routing.index(layer) > limit:
            faults.append(f"{len(nets)} signal nets have wires on {layer}, such as {sorted(nets)[0]}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            if shape[0] in routing and routing.index(shape[0]) > limit:
                faults.append(f"signal pin {name} on {shape[0]}")
    report.check("routing layers", faults, f"signals {settings['route_signal_min']} to {top}, "
                 f"clocks {settings['route_clock_min']} to {settings['route_clock_max']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="layout settings (flow/settings.tcl)")
    args = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(args.settings)
        lefs = expand(settings, settings["tech_lef"]) + expand(settings, settings["cell_lefs"]) + \
            expand(settings, settings["macro_lefs"])
        masters, routing, directions = read_lefs(lefs)
        design = read_def(args.def_file)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"cells without LEF: {sorted(unknown)[:5]}")
        core_height = check_utilisation(design, masters, settings, report)
        macros, boxes = check_keepouts(design, masters, settings, report)
        check_pins(design, settings, routing, directions, report)
        check_arrangement(design, macros, boxes, settings, core_height, report)
        check_scan(design, masters, settings, report)
        check_layers(design, settings, routing, report)
    except (InputError, KeyError, ValueError, OSError, AttributeError) as error:
        print(f"ERROR check_floorplan could not run: {type(error).__name__}: {error}")
        report.failed += 1
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
