#!/usr/bin/env python3
"""Floorplan planner of the tpe macro, run by floorplan.tcl on its dump of the netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tclsettings import number, pairs, read_settings  # noqa: E402

SRAM_WIDTH = 16.72
WIDE_M4_SPACING = 0.072
SRAM_HEIGHT = 84.0
LINE_BANKS = 6
DRAIN_SRAMS = 2
BANKS_PER_FRAME = 3


class PlanError(Exception):
    pass


def read_tsv(path):
    rows = []
    for line in open(path):
        line = line.rstrip("\n")
        if line:
            rows.append(line.split("\t"))
    return rows


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_near(value, grid, offset=0.0):
    return round((value - offset) / grid) * grid + offset


# Cell area after scan

def scan_area(cells, masters):
    """Sum of standard-cell area with every DFFHQNx* counted as its SDFH* twin."""
    sizes = {name: (float(width), float(height)) for name, width, height in masters}
    total, swapped = 0.0, 0
    by_cell = {}
    for name, master, width, height, kind in cells:
        if kind != "core":
            continue
        area = float(width) * float(height)
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if twin != master:
            if twin not in sizes:
                raise PlanError(f"{master} has no scan twin {twin} in the libraries")
            area = sizes[twin][0] * sizes[twin][1]
            swapped += 1
        by_cell[name] = area
        total += area
    return total, swapped, by_cell


def named_region(name, region_modules, top_regions):
    """Region of a cell whose name carries its module instance, else None."""
    plain = name.replace("\\", "")
    top = re.split(r"[./]", plain, maxsplit=1)[0]
    for region, modules in region_modules.items():
        if top in modules:
            return region
    if top == plain:
        for region, patterns in top_regions.items():
            if any(re.search(pattern, plain) for pattern in patterns):
                return region
    return None


def cell_regions(cells, nets, region_modules, top_regions, default):
    """Named cells by their module; unnamed gates take the region of the nearest named cell along nets."""
    regions = {}
    for name, master, width, height, kind in cells:
        if kind == "core":
            regions[name] = named_region(name, region_modules, top_regions)
    neighbours = {}
    for members in nets:
        for member in members:
            neighbours.setdefault(member, []).extend(m for m in members if m != member)
    frontier = [name for name, region in regions.items() if region is not None]
    while frontier:
        next_frontier = []
        for name in frontier:
            for other in neighbours.get(name, []):
                if other in regions and regions[other] is None:
                    regions[other] = regions[name]
                    next_frontier.append(other)
        frontier = next_frontier
    return {name: region or default for name, region in regions.items()}


# Slices

SLICE_REGISTER = re.compile(r"\b(act_q|wgt_shadow_q|wgt_active_q|prod_q|ring_q)(?:_reg)?\[")
OPERATOR_COLUMNS = 4 + 14


def array_min_width(cells, masters, settings, site_width):
    """Width that the column blocks need for their slices: operand, product and 14 ring columns each."""
    sizes = {name: float(width) for name, width, height in masters}
    columns, widest = set(), 0.0
    for name, master, width, height, kind in cells:
        plain = name.replace("\\", "")
        if kind != "core" or not SLICE_REGISTER.search(plain):
            continue
        column = re.search(r"g_col\W+(\d+)", plain)
        if column:
            columns.add(int(column.group(1)))
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        widest = max(widest, sizes.get(twin, float(width)))
    if not columns:
        raise PlanError("no array slice registers found by name")
    gap = number(settings, "slice_column_gap")
    margin = number(settings, "slice_block_margin")
    # Taps in the block's rows can push each column east by a tap and its spacing
    tap_allowance = 4 * site_width * OPERATOR_COLUMNS / 6
    block = OPERATOR_COLUMNS * (widest + gap) + 2 * margin + tap_allowance
    return len(columns), footprint(len(columns) * block, site_width)


# SRAM roles

def sram_roles(cells, role_patterns):
    roles = {}
    for name, master, width, height, kind in cells:
        if kind != "block":
            continue
        for role, (pattern,) in role_patterns.items():
            match = re.search(pattern, name)
            if match:
                roles[(role, int(match.group(1)))] = name
                break
        else:
            raise PlanError(f"macro {name} matches no SRAM role")
    expected = [("line_bank", k) for k in range(LINE_BANKS)] + [("drain", k) for k in range(DRAIN_SRAMS)]
    missing = [key for key in expected if key not in roles]
    if missing or len(roles) != len(expected):
        raise PlanError(f"SRAM roles found {sorted(roles)}; missing {missing}")
    return roles


# Arrangements

def footprint(length, site_width):
    """Length rounded up to whole sites, so that every SRAM and region edge stays on the site grid."""
    return math.ceil(length / site_width - 1e-9) * site_width


def solve_density(regions, free_width, height):
    """Common density at which the logic regions, each at least its minimum width, fill free_width."""
    def total(density):
        return sum(max(r["min_width"], r["cell_area"] / (density * height)) for r in regions)

    if sum(r["min_width"] for r in regions) > free_width:
        raise PlanError("the minimum region widths alone exceed the core width")
    low, high = 1e-3, 1.0
    if total(high) > free_width:
        raise PlanError(f"logic regions need {total(high):.1f} um at 100% density, {free_width:.1f} um are left")
    for _ in range(100):
        middle = (low + high) / 2
        if total(middle) > free_width:
            low = middle
        else:
            high = middle
    density = high
    for region in regions:
        region["width"] = max(region["min_width"], region["cell_area"] / (density * height))
    slack = free_width - sum(r["width"] for r in regions)
    regions[-1]["width"] += slack
    return density


def upright(height, width, areas, settings, site_width, row_height, array_min):
    """SRAMs standing in one band: facing line-bank pairs at the west end, drain SRAMs at the east end."""
    min_strip = number(settings, "fp_min_strip")
    min_channel = number(settings, "fp_min_channel")

    logic = [
        {"name": "west_strip", "min_width": footprint(min_strip, site_width), "cell_area": areas["west_strip"]},
    ]
    for pair in range(BANKS_PER_FRAME):
        logic.append({"name": f"line_bank_channel_{pair}", "min_width": footprint(min_channel, site_width),
                      "cell_area": areas["line_banks"] / BANKS_PER_FRAME})
    logic += [
        {"name": "gather", "min_width": footprint(min_strip, site_width), "cell_area": areas["gather"]},
        {"name": "array", "min_width": array_min, "cell_area": areas["array"]},
        {"name": "drain", "min_width": 0.0, "cell_area": areas["drain"]},
    ]
    for k in range(DRAIN_SRAMS):
        logic.append({"name": f"drain_channel_{k}", "min_width": footprint(min_channel, site_width), "cell_area": 0.0})
    logic.append({"name": "east_strip", "min_width": footprint(min_strip, site_width), "cell_area": areas["east_strip"]})
    sram_width = footprint(SRAM_WIDTH, site_width)
    # Where two line-bank pairs meet back to back, the SRAMs' full M4 obstructions must keep the wide
    # metal spacing of M4, which the rounding to sites alone does not leave
    back_gap = footprint(max(0.0, WIDE_M4_SPACING - (sram_width - SRAM_WIDTH)), site_width)
    macro_width = (LINE_BANKS + DRAIN_SRAMS) * sram_width + (BANKS_PER_FRAME - 1) * back_gap
    density = solve_density(logic, width - macro_width, height)
    for region in logic:
        region["width"] = snap_down(region["width"], site_width)
    # The east strip, solved last, takes what rounding leaves
    logic[-1]["width"] = 0.0
    logic[-1]["width"] = width - sum(r["width"] for r in logic) - macro_width
    by_name = {r["name"]: r for r in logic}

    macros, regions = [], []
    x = 0.0

    def add_region(name, x0, x1, y0=0.0, y1=height, cell_area=None):
        area = by_name[name]["cell_area"] if cell_area is None else cell_area
        regions.append({"name": name, "x0": round(x0, 4), "y0": round(y0, 4), "x1": round(x1, 4), "y1": round(y1, 4),
                        "cell_area": round(area, 2)})

    add_region("west_strip", x, x + by_name["west_strip"]["width"])
    x += by_name["west_strip"]["width"]
    line_bank_start = x
    for pair in range(BANKS_PER_FRAME):
        if pair:
            x += back_gap
        # Frame 0 bank mirrored so that its pins face east, frame 1 bank as drawn with its pins west
        macros.append({"role": "line_bank", "index": pair, "x": x, "y": 0.0, "orient": "MY"})
        x += sram_width
        channel = by_name[f"line_bank_channel_{pair}"]["width"]
        add_region(f"line_bank_channel_{pair}", x, x + channel)
        x += channel
        macros.append({"role": "line_bank", "index": BANKS_PER_FRAME + pair, "x": x, "y": 0.0, "orient": "R0"})
        x += sram_width
    line_bank_end = x
    for name in ("gather", "array", "drain"):
        add_region(name, x, x + by_name[name]["width"])
        x += by_name[name]["width"]
    for k in range(DRAIN_SRAMS):
        channel = by_name[f"drain_channel_{k}"]["width"]
        add_region(f"drain_channel_{k}", x, x + channel)
        x += channel
        macros.append({"role": "drain", "index": k, "x": x, "y": 0.0, "orient": "R0"})
        x += sram_width
    add_region("east_strip", x, width)
    if abs(x + by_name["east_strip"]["width"] - width) > 1e-6 or by_name["east_strip"]["width"] < min_strip - 1e-6:
        raise PlanError(f"upright arrangement does not fit: east strip {by_name['east_strip']['width']:.2f} um")
    spans = {"line_banks": (line_bank_start, line_bank_end)}
    return macros, regions, density, spans


def rotated(height, width, areas, settings, site_width, row_height, array_min):
    """Every SRAM turned R90, three to a slot 84 um wide, each over its own pin channel."""
    min_strip = number(settings, "fp_min_strip")
    min_channel = number(settings, "fp_min_channel")
    slot_width = footprint(SRAM_HEIGHT, site_width)
    pitch = height / BANKS_PER_FRAME
    channel = snap_down(pitch - SRAM_WIDTH, row_height)
    if channel < min_channel:
        raise PlanError(f"rotated arrangement does not fit: {BANKS_PER_FRAME} SRAMs in {height:.2f} um leave "
                        f"{channel:.2f} um channels, at least {min_channel} needed")

    logic = [
        {"name": "west_strip", "min_width": footprint(min_strip, site_width), "cell_area": areas["west_strip"]},
        {"name": "gather", "min_width": footprint(min_strip, site_width), "cell_area": areas["gather"]},
        {"name": "array", "min_width": array_min, "cell_area": areas["array"]},
        {"name": "drain", "min_width": 0.0, "cell_area": areas["drain"]},
        {"name": "east_strip", "min_width": footprint(min_strip, site_width), "cell_area": areas["east_strip"]},
    ]
    density = solve_density(logic, width - 3 * slot_width, height)
    for region in logic:
        region["width"] = snap_down(region["width"], site_width)
    logic[-1]["width"] = width - 3 * slot_width - sum(r["width"] for r in logic[:-1])
    if logic[-1]["width"] < min_strip - 1e-6:
        raise PlanError(f"rotated arrangement does not fit: east strip {logic[-1]['width']:.2f} um")
    by_name = {r["name"]: r for r in logic}

    macros, regions = [], []

    def add_region(name, x0, x1, cell_area):
        regions.append({"name": name, "x0": round(x0, 4), "y0": 0.0, "x1": round(x1, 4), "y1": round(height, 4),
                        "cell_area": round(cell_area, 2)})

    def fill_slot(role, indices, x0):
        slot_pitch = snap_down(height / len(indices), row_height)
        slot_channel = slot_pitch - SRAM_WIDTH
        for position, index in enumerate(indices):
            # R90 puts the pins on the south edge, over the channel below the SRAM
            macros.append({"role": role, "index": index, "x": x0, "y": position * slot_pitch + slot_channel,
                           "orient": "R90"})

    x = 0.0
    add_region("west_strip", x, x + by_name["west_strip"]["width"], areas["west_strip"])
    x += by_name["west_strip"]["width"]
    line_bank_start = x
    for frame in range(2):
        fill_slot("line_bank", [frame * BANKS_PER_FRAME + j for j in range(BANKS_PER_FRAME)], x)
        add_region(f"line_bank_slot_{frame}", x, x + slot_width, areas["line_banks"] / 2)
        x += slot_width
    line_bank_end = x
    for name in ("gather", "array", "drain"):
        add_region(name, x, x + by_name[name]["width"], areas[name])
        x += by_name[name]["width"]
    fill_slot("drain", list(range(DRAIN_SRAMS)), x)
    add_region("drain_slot", x, x + slot_width, 0.0)
    x += slot_width
    add_region("east_strip", x, width, areas["east_strip"])
    spans = {"line_banks": (line_bank_start, line_bank_end)}
    return macros, regions, density, spans


# Taps

def estimate_taps(rows, row_height, width, macros, halo, distance):
    """Endcaps at both ends of every row piece, and taps every 2 x distance along each piece."""
    count = 0
    rects = [macro_rect(m) for m in macros]
    for row in range(rows):
        y0, y1 = row * row_height, (row + 1) * row_height
        blocked = sorted((x0 - halo, x1 + halo) for x0, my0, x1, my1 in rects if my0 - halo < y1 and my1 + halo > y0)
        pieces, start = [], 0.0
        for x0, x1 in blocked:
            if x0 > start:
                pieces.append(x0 - start)
            start = max(start, x1)
        if start < width:
            pieces.append(width - start)
        for length in pieces:
            if length >= 0.5:
                count += 2 + int(length // (2 * distance))
    return count


def macro_rect(macro):
    if macro["orient"] in ("R0", "MY", "MX", "R180"):
        w, h = SRAM_WIDTH, SRAM_HEIGHT
    else:
        w, h = SRAM_HEIGHT, SRAM_WIDTH
    return macro["x"], macro["y"], macro["x"] + w, macro["y"] + h


# Pins

def track_positions(low, high, count, pitch, offset, blocked):
    """count positions on the layer's tracks, spread evenly over [low, high] and off the blocked spans."""
    if count == 0:
        return []
    step = (high - low) / count
    positions, used = [], set()
    for i in range(count):
        target = low + (i + 0.5) * step
        track = round((target - offset) / pitch)
        for shift in range(0, 400):
            for candidate in (track + shift, track - shift):
                x = candidate * pitch + offset
                if candidate in used or not (low <= x <= high):
                    continue
                if any(b0 <= x <= b1 for b0, b1 in blocked):
                    continue
                used.add(candidate)
                positions.append(round(x, 4))
                break
            else:
                continue
            break
        else:
            raise PlanError(f"no free track for pin {i} of {count} in [{low:.2f}, {high:.2f}]")
    return positions


def bus_bits(ports, prefix):
    """Port names that start with prefix, buses in ascending bit order, scalars first."""
    scalars = [p for p in ports if p.startswith(prefix) and "[" not in p]
    buses = {}
    for port in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        if match and port.startswith(prefix):
            buses.setdefault(match.group(1), []).append((int(match.group(2)), port))
    return scalars, {name: [p for _, p in sorted(bits)] for name, bits in buses.items()}


def plan_pins(ports, height, width, macros, sram_pins, arrangement, settings, layer_tracks):
    side_layer = settings["pin_layer_side"]
    south_layer = settings["pin_layer_south"]
    clearance = number(settings, "pin_strap_clearance")
    pins = []

    def add(names, edge, layer, positions):
        for name, position in zip(names, positions):
            if edge == "west":
                pins.append({"name": name, "edge": edge, "layer": layer, "x": 0.0, "y": position})
            elif edge == "east":
                pins.append({"name": name, "edge": edge, "layer": layer, "x": width, "y": position})
            else:
                pins.append({"name": name, "edge": edge, "layer": layer, "x": position, "y": 0.0})

    side_pitch, side_offset = layer_tracks[side_layer]
    south_pitch, south_offset = layer_tracks[south_layer]

    # West edge: pixel stream
    scalars, buses = bus_bits(ports, "pix_")
    data = buses.pop("pix_tdata", [])
    if buses:
        raise PlanError(f"unexpected pix_ buses {sorted(buses)}")
    if arrangement == "upright":
        # Each data pin at the height of the wd_in pin of the same bit on the line banks
        wd_pins = {int(re.search(r"\[(\d+)\]", n).group(1)): y for n, x, y in sram_pins if n.startswith("wd_in[")}
        bank_y = min(m["y"] for m in macros if m["role"] == "line_bank")
        data_y = [snap_near(bank_y + wd_pins[i], side_pitch, side_offset) for i in range(len(data))]
        top = max(data_y)
        control_y = [round(top + (i + 1) * 6 * side_pitch, 4) for i in range(len(scalars))]
    else:
        data_y = track_positions(0.1 * height, 0.8 * height, len(data), side_pitch, side_offset, [])
        control_y = track_positions(0.82 * height, 0.9 * height, len(scalars), side_pitch, side_offset, [])
    add(data, "west", side_layer, data_y)
    add(scalars, "west", side_layer, control_y)

    # East edge: token stream
    scalars, buses = bus_bits(ports, "tok_")
    data = buses.pop("tok_tdata", [])
    if buses:
        raise PlanError(f"unexpected tok_ buses {sorted(buses)}")
    add(data, "east", side_layer, track_positions(0.25 * height, 0.75 * height, len(data), side_pitch, side_offset, []))
    add(scalars, "east", side_layer, track_positions(0.76 * height, 0.82 * height, len(scalars), side_pitch,
                                                     side_offset, []))

    # South edge, middle third, clear of the SRAMs: APB and test west of clk, parameter stream east of it
    low, high = width / 3, 2 * width / 3
    for macro in macros:
        x0, y0, x1, y1 = macro_rect(macro)
        if y0 < 1.0:
            if x1 <= width / 2:
                low = max(low, x1 + 2.0)
            elif x0 >= width / 2:
                high = min(high, x0 - 2.0)
    centre = snap_near(width / 2, south_pitch, south_offset)
    straps = m5_straps(settings, width)
    blocked = [(x0 - clearance, x1 + clearance) for x0, x1 in straps]

    west_group = []
    scalars, buses = bus_bits(ports, "apb_")
    west_group += scalars + buses.pop("apb_paddr", []) + buses.pop("apb_pwdata", []) + buses.pop("apb_prdata", [])
    if buses:
        raise PlanError(f"unexpected apb_ buses {sorted(buses)}")
    west_group += [p for p in ("pclk", "presetn") if p in ports]
    scalars, buses = bus_bits(ports, "scan_")
    west_group += scalars + buses.pop("scan_in", []) + buses.pop("scan_out", [])
    if buses:
        raise PlanError(f"unexpected scan_ buses {sorted(buses)}")
    east_group = [p for p in ("rst_n",) if p in ports]
    scalars, buses = bus_bits(ports, "prm_")
    east_group += scalars + buses.pop("prm_tuser", []) + buses.pop("prm_tdata", [])
    if buses:
        raise PlanError(f"unexpected prm_ buses {sorted(buses)}")
    if "clk" not in ports:
        raise PlanError("no clk port")
    if low >= centre or high <= centre:
        raise PlanError(f"south pin span [{low:.1f}, {high:.1f}] does not hold the centre {centre:.1f}")
    add(west_group, "south", south_layer,
        track_positions(low, centre - south_pitch, len(west_group), south_pitch, south_offset, blocked))
    add(["clk"], "south", south_layer, track_positions(centre - 0.5, centre + 0.5, 1, south_pitch, south_offset,
                                                       blocked))
    add(east_group, "south", south_layer,
        track_positions(centre + south_pitch, high, len(east_group), south_pitch, south_offset, blocked))

    placed = {p["name"] for p in pins}
    missing = [p for p in ports if p not in placed]
    if missing:
        raise PlanError(f"ports without a pin position: {missing[:10]}")
    return pins, (low, high)


def m5_straps(settings, width):
    """x spans of the core grid's M5 straps (a VDD and VSS pair each pitch)."""
    strap_width = number(settings, "pdn_m5_width")
    spacing = number(settings, "pdn_m5_spacing")
    pitch = number(settings, "pdn_m5_pitch")
    offset = number(settings, "pdn_m5_offset")
    spans, x = [], offset
    while x < width:
        spans.append((x, x + strap_width))
        spans.append((x + strap_width + spacing, x + 2 * strap_width + spacing))
        x += pitch
    return spans


# Plan

def build_plan(args):
    settings = read_settings(args.settings)
    cells = read_tsv(args.dump / "cells.tsv")
    masters = read_tsv(args.dump / "masters.tsv")
    ports = [row[0] for row in read_tsv(args.dump / "ports.tsv")]
    sram_pins = [(n, float(x), float(y)) for n, x, y in read_tsv(args.dump / "sram_pins.tsv")]
    layer_tracks = {n: (float(p), float(o)) for n, p, o in read_tsv(args.dump / "tracks.tsv")}
    row_height, site_width = args.row_height, args.site_width

    utilisation = number(settings, "fp_utilisation")
    aspect = number(settings, "fp_aspect")
    halo = number(settings, "fp_macro_halo")
    tap_distance = number(settings, "tap_distance")

    cell_area, swapped, by_cell = scan_area(cells, masters)
    roles = sram_roles(cells, pairs(settings, "fp_sram_roles"))
    macro_area = sum(float(w) * float(h) for _, _, w, h, kind in cells if kind == "block")
    tap_master = settings["tap_master"]
    tap_size = {n: (float(w), float(h)) for n, w, h in masters}[tap_master]
    tap_area_each = tap_size[0] * tap_size[1]

    region_modules = pairs(settings, "fp_region_modules")
    top_regions = pairs(settings, "fp_top_cell_regions")
    areas = {name: 0.0 for name in region_modules}
    nets = read_tsv(args.dump / "nets.tsv")
    for name, region in cell_regions(cells, nets, region_modules, top_regions, "array").items():
        areas[region] += by_cell[name]

    columns, array_min = array_min_width(cells, masters, settings, site_width)

    # Height from 5 H^2 u = A + macros, with A counting the taps that the outline itself gives.
    # Each arrangement cuts the rows its own way, so each is solved for its taps, and the upright
    # one decides: it stands from 312 rows on.
    def solve(planner, least_rows=0):
        exact = math.sqrt((cell_area + macro_area) / (aspect * utilisation))
        rows = int(math.floor(exact / row_height + 1e-9))
        taps = estimate_taps(rows, row_height, aspect * rows * row_height, [], halo, tap_distance)
        for _ in range(12):
            exact = math.sqrt((cell_area + taps * tap_area_each + macro_area) / (aspect * utilisation))
            rows = max(least_rows, int(math.floor(exact / row_height + 1e-9)))
            height = round(rows * row_height, 4)
            width = round(snap_down(aspect * height, site_width), 4)
            layout = planner(height, width, areas, settings, site_width, row_height, array_min)
            new_taps = estimate_taps(rows, row_height, width, layout[0], halo, tap_distance)
            if new_taps == taps:
                break
            taps = new_taps
        return {"exact_height": exact, "rows": rows, "height": height, "width": width, "taps": taps,
                "layout": layout}

    upright_rows = math.ceil(SRAM_HEIGHT / row_height - 1e-9)
    if settings["fp_arrangement"] not in ("auto", "upright"):
        raise PlanError(f"fp_arrangement is {settings['fp_arrangement']}, auto or upright wanted")
    solution = solve(upright)
    arrangement = "upright"
    rows_raised = False
    if solution["rows"] < upright_rows:
        if settings["fp_arrangement"] == "upright":
            solution = solve(upright, upright_rows)
            rows_raised = True
        else:
            solution = solve(rotated)
            arrangement = "rotated"
    exact_height, rows, height, width, taps = (solution[k] for k in ("exact_height", "rows", "height", "width", "taps"))
    macros, regions, density, spans = solution["layout"]

    for macro in macros:
        macro["instance"] = roles[(macro["role"], macro["index"])]
        macro["x"] = round(snap_near(macro["x"], site_width), 4)
        macro["y"] = round(macro["y"], 4)
    pins, south_span = plan_pins(ports, height, width, macros, sram_pins, arrangement, settings, layer_tracks)

    core_area = height * width
    for region in regions:
        region_area = (region["x1"] - region["x0"]) * (region["y1"] - region["y0"])
        inside = sum(SRAM_WIDTH * SRAM_HEIGHT for m in macros
                     if region["x0"] <= macro_rect(m)[0] < region["x1"])
        free = region_area - inside
        region["density"] = round(region["cell_area"] / free, 4) if free > 0 else 0.0

    # Planned in core coordinates; the die adds a margin on every side, so that no supply strap
    # reaches the die edge and only the M9 straps become supply pins
    margin = number(settings, "fp_core_margin")
    for item in macros + regions:
        for key in ("x", "x0", "x1", "y", "y0", "y1"):
            if key in item:
                item[key] = round(item[key] + margin, 4)
    for pin in pins:
        if pin["edge"] == "east":
            pin["x"] = round(width + 2 * margin, 4)
        elif pin["edge"] == "south":
            pin["x"] = round(pin["x"] + margin, 4)
        if pin["edge"] in ("west", "east"):
            pin["y"] = round(pin["y"] + margin, 4)
    south_span = (south_span[0] + margin, south_span[1] + margin)

    return {
        "cell_area_after_scan": round(cell_area, 2),
        "flops_swapped": swapped,
        "tap_estimate": taps,
        "tap_area": round(taps * tap_area_each, 2),
        "macro_area": round(macro_area, 2),
        "utilisation_target": utilisation,
        "utilisation": round((cell_area + taps * tap_area_each + macro_area) / core_area, 4),
        "exact_height": round(exact_height, 4),
        "rows": rows,
        "rows_raised": rows_raised,
        "height": height,
        "width": width,
        "margin": margin,
        "arrangement": arrangement,
        "region_density": round(density, 4),
        "array_columns": columns,
        "array_min_width": round(array_min, 3),
        "halo": halo,
        "macros": macros,
        "regions": regions,
        "south_pin_span": [round(south_span[0], 3), round(south_span[1], 3)],
        "pins": pins,
    }


def freeze(plan, path):
    """Takes the outline, SRAMs, regions and pins of a released plan, so that another part of the
    block drops into the same slot. Cell areas and densities stay those of this netlist."""
    frozen = json.loads(Path(path).read_text())
    for key in ("rows", "height", "width", "margin", "arrangement", "halo", "macros", "south_pin_span", "pins"):
        plan[key] = frozen[key]
    own = {region["name"]: region for region in plan["regions"]}
    regions = []
    for region in frozen["regions"]:
        if region["name"] not in own:
            raise PlanError(f"region {region['name']} of {path} is not in this plan")
        cell_area = own[region["name"]]["cell_area"]
        region_area = (region["x1"] - region["x0"]) * (region["y1"] - region["y0"])
        inside = sum(SRAM_WIDTH * SRAM_HEIGHT for m in plan["macros"]
                     if region["x0"] <= macro_rect(m)[0] < region["x1"])
        free = region_area - inside
        regions.append(dict(region, cell_area=cell_area, density=round(cell_area / free, 4) if free > 0 else 0.0))
    plan["regions"] = regions
    used = plan["cell_area_after_scan"] + plan["tap_area"] + plan["macro_area"]
    plan["utilisation"] = round(used / (plan["width"] * plan["height"]), 4)
    plan["frozen_from"] = str(path)
    return plan


def write_tcl(plan, path):
    lines = ["# Generated by flow/floorplan.py from the synthesized netlist; do not edit", ""]
    lines.append(f"set fp_width {plan['width']}")
    lines.append(f"set fp_height {plan['height']}")
    lines.append(f"set fp_margin {plan['margin']}")
    lines.append(f"set fp_arrangement {plan['arrangement']}")
    lines.append(f"set fp_halo {plan['halo']}")
    lines.append("")
    lines.append("set fp_macros {")
    for m in plan["macros"]:
        name = m["instance"].replace("\\", "")
        lines.append(f"  {{{name}}} {{{m['x']} {m['y']} {m['orient']}}}")
    lines.append("}")
    lines.append("")
    lines.append("set fp_regions {")
    for r in plan["regions"]:
        lines.append(f"  {r['name']} {{{r['x0']} {r['y0']} {r['x1']} {r['y1']}}}")
    lines.append("}")
    lines.append("")
    lines.append("set fp_pins {")
    for p in plan["pins"]:
        lines.append(f"  {{{p['name']}}} {{{p['layer']} {p['x']} {p['y']}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_report(plan, path):
    out = []
    out.append("Floorplan of tpe")
    out.append("")
    out.append(f"cell area after scan (A without taps)  {plan['cell_area_after_scan']:10.2f} um2"
               f"  ({plan['flops_swapped']} flops counted as scan flops)")
    out.append(f"taps (estimated)                        {plan['tap_area']:10.2f} um2  ({plan['tap_estimate']} cells)")
    a = plan["cell_area_after_scan"] + plan["tap_area"]
    out.append(f"A, cells and taps                       {a:10.2f} um2")
    out.append(f"SRAMs                                   {plan['macro_area']:10.2f} um2")
    out.append(f"5 H^2 x {plan['utilisation_target']} = A + SRAMs gives H = {plan['exact_height']:.3f} um")
    out.append(f"rows (rounded down)                     {plan['rows']:10d}"
               + ("  (raised to stand the SRAMs upright)" if plan["rows_raised"] else ""))
    out.append(f"core height H                           {plan['height']:10.3f} um")
    out.append(f"core width 5 H                          {plan['width']:10.3f} um")
    out.append(f"die, with a margin of {plan['margin']} um      {plan['width'] + 2 * plan['margin']:10.3f} x "
               f"{plan['height'] + 2 * plan['margin']:.3f} um")
    if plan.get("frozen_from"):
        out.append(f"outline, SRAMs, regions and pins from   {plan['frozen_from']} ({plan['rows']} rows, "
                   f"core {plan['width']} x {plan['height']} um)")
    out.append(f"utilisation at the floorplan            {100 * plan['utilisation']:10.2f} %")
    out.append(f"arrangement                             {plan['arrangement']}")
    out.append(f"common logic density                    {100 * plan['region_density']:10.2f} %")
    out.append(f"array columns                           {plan['array_columns']:10d}  "
               f"(slices need {plan['array_min_width']:.2f} um)")
    out.append("")
    out.append(f"{'region':24s} {'x0':>9s} {'x1':>9s} {'width':>8s} {'cells um2':>10s} {'density':>8s}")
    for r in plan["regions"]:
        out.append(f"{r['name']:24s} {r['x0']:9.3f} {r['x1']:9.3f} {r['x1'] - r['x0']:8.3f} {r['cell_area']:10.2f}"
                   f" {100 * r['density']:7.2f}%")
    out.append("")
    out.append(f"{'SRAM':48s} {'x':>9s} {'y':>9s} orient")
    for m in plan["macros"]:
        out.append(f"{m['instance']:48s} {m['x']:9.3f} {m['y']:9.3f} {m['orient']}")
    out.append("")
    edges = {}
    for p in plan["pins"]:
        edges.setdefault((p["edge"], p["layer"]), []).append(p)
    for (edge, layer), pins in sorted(edges.items()):
        along = [p["y"] if edge in ("west", "east") else p["x"] for p in pins]
        out.append(f"{edge} edge on {layer}: {len(pins)} pins from {min(along):.3f} to {max(along):.3f} um")
    path.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--dump", type=Path, required=True, help="folder of the netlist dump from floorplan.tcl")
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--site-width", type=float, required=True)
    parser.add_argument("--tcl", type=Path, required=True)
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    try:
        plan = build_plan(args)
        settings = read_settings(args.settings)
        if settings.get("fp_frozen_plan"):
            plan = freeze(plan, settings["fp_frozen_plan"])
    except PlanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1
    write_tcl(plan, args.tcl)
    args.json.write_text(json.dumps(plan, indent=1) + "\n")
    write_report(plan, args.report)
    print(args.report.read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
