"""Spare cell clusters of the base layout: where they go, and how far any row site lies from a spare flop.

plan  reads the globally placed DEF, the slice slots and the settings, and writes the spare list
      (instance, master, kind, cluster, x, y, orientation) at legal sites clear of fixed cells.
check reads a placed or routed DEF and the list, and fails when a spare is missing, moved or not
      FIXED, when spares are fewer than the settings' share of the placed cells, or when a row site
      lies further than the settings' reach from the nearest spare flop.
"""

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import InputError, read_components, settings_and_sizes  # noqa: E402

ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", re.M)
HEADER = "# instance\tmaster\tkind\tcluster\tx_um\ty_um\torient"


def words(settings, name):
    if name not in settings:
        raise InputError(f"setting {name} is missing")
    return settings[name].split()


def number(settings, name):
    try:
        return float(words(settings, name)[0])
    except ValueError:
        raise InputError(f"setting {name} is not a number: {settings[name]}")


def read_rows(path, units):
    text = open(path).read()
    rows = []
    for match in ROW.finditer(text):
        _, site, x, y, orient, count, by, step, _ = match.groups()
        if int(by) != 1:
            raise InputError(f"row {match.group(1)} is not one site high")
        rows.append({"x": int(x) / units, "y": int(y) / units, "orient": orient,
                     "count": int(count), "step": int(step) / units})
    if not rows:
        raise InputError(f"DEF {path} has no rows")
    return rows


def cluster_kinds(settings, name):
    """{kind: count} of a cluster type, from pairs 'kind count' in the settings."""
    raw = words(settings, name)
    if len(raw) % 2:
        raise InputError(f"setting {name} does not pair kinds with counts")
    return [(raw[i], int(raw[i + 1])) for i in range(0, len(raw), 2)]


def kind_masters(settings):
    raw = words(settings, "spare_masters")
    return dict(zip(raw[0::2], raw[1::2]))


class Sites:
    """Row sites, with boxes that are taken by fixed cells."""

    def __init__(self, rows, blocked):
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x"]))
        self.height = None
        self.by_y = defaultdict(list)
        for row in self.rows:
            self.by_y[round(row["y"], 4)].append(row)
        self.ys = sorted(self.by_y)
        self.blocked = defaultdict(list)
        for box in blocked:
            for y in self.ys:
                if box[1] < y + 0.2 and box[3] > y + 0.07:
                    self.blocked[y].append(box)

    def free(self, y, x0, x1):
        """True if [x0, x1] lies in one row at y and meets no blocked box."""
        y = round(y, 4)
        if y not in self.by_y:
            return False
        inside = any(row["x"] - 1e-6 <= x0 and x1 <= row["x"] + row["count"] * row["step"] + 1e-6
                     for row in self.by_y[y])
        if not inside:
            return False
        return all(x1 <= box[0] + 1e-6 or x0 >= box[2] - 1e-6 for box in self.blocked[y])

    def snap(self, y, x):
        y = round(y, 4)
        for row in self.by_y.get(y, []):
            if row["x"] <= x <= row["x"] + row["count"] * row["step"]:
                return row["x"] + round((x - row["x"]) / row["step"]) * row["step"], row["orient"]
        return None, None


def fixed_boxes(components, sizes, slots, margin):
    boxes = []
    for name, (master, status, x, y) in components.items():
        if status != "FIXED" or x is None:
            continue
        width, height, _ = sizes[master]
        boxes.append((x - margin, y, x + width + margin, y + height))
    for x, y, master in slots:
        width, height, _ = sizes[master]
        boxes.append((x - margin, y, x + width + margin, y + height))
    return boxes


def read_slots(path):
    slots = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            raise InputError(f"unread slot line: {line.strip()}")
        slots.append((float(fields[1]), float(fields[2]), fields[4]))
    if not slots:
        raise InputError(f"{path} holds no slots")
    return slots


def strips(sites, core_y0, core_y1):
    """x intervals in which rows run at mid height, west to east."""
    middle = min(sites.ys, key=lambda y: abs(y - (core_y0 + core_y1) / 2))
    spans = sorted((row["x"], row["x"] + row["count"] * row["step"]) for row in sites.by_y[middle])
    merged = []
    for x0, x1 in spans:
        if merged and x0 <= merged[-1][1] + 0.5:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    return [tuple(span) for span in merged]


def place_cluster(sites, sizes, masters, target, kinds, rows_per_cluster, search_um):
    """Cells of one cluster packed row by row at the free position nearest the target."""
    cells = []
    for kind, count in kinds:
        cells += [kind] * count
    lines = [[] for _ in range(rows_per_cluster)]
    widths = [0.0] * rows_per_cluster
    for kind in sorted(cells, key=lambda kind: -sizes[masters[kind]][0]):
        line = widths.index(min(widths))
        lines[line].append(kind)
        widths[line] += sizes[masters[kind]][0]
    row_height = sizes[masters[cells[0]]][1]
    tx, ty = target
    candidates = []
    for y0 in sites.ys:
        if abs(y0 - ty) > search_um:
            continue
        for step in range(-int(search_um / 0.27), int(search_um / 0.27) + 1):
            x0 = tx + step * 0.27
            candidates.append((math.hypot(x0 - tx, y0 - ty), x0, y0))
    candidates.sort()
    for _, x0, y0 in candidates:
        placed = []
        for index, line in enumerate(lines):
            y = round(y0 + index * row_height, 4)
            x, orient = sites.snap(y, x0)
            if x is None:
                break
            for kind in line:
                width = sizes[masters[kind]][0]
                if not sites.free(y, x, x + width):
                    break
                placed.append((kind, x, y, orient))
                x += width
            else:
                continue
            break
        if len(placed) == len(cells):
            for kind, x, y, orient in placed:
                width = sizes[masters[kind]][0]
                sites.blocked[y].append((x, y, x + width, y + row_height))
            return placed
    raise InputError(f"no free place for a cluster within {search_um} um of ({tx:.1f}, {ty:.1f})")


def spread(points, count, rounds=20):
    """count centres of k-means over the points, started from the points at even steps along x."""
    ordered = sorted(points)
    centres = [ordered[int((i + 0.5) * len(ordered) / count)] for i in range(count)]
    for _ in range(rounds):
        groups = [[] for _ in centres]
        for point in ordered:
            nearest = min(range(len(centres)), key=lambda index: math.dist(point, centres[index]))
            groups[nearest].append(point)
        moved = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group)) if group else centre
                 for group, centre in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return sorted(centres)


def plan(args):
    settings, sizes = settings_and_sizes(args.settings)
    layout = read_components(args.defn)
    rows = read_rows(args.defn, layout["units"])
    slots = read_slots(args.slots)
    masters = kind_masters(settings)
    for kind, master in masters.items():
        if master not in sizes:
            raise InputError(f"spare master {master} is not in the kit's LEFs")
    clearance = number(settings, "spare_slice_clearance")
    sites = Sites(rows, fixed_boxes(layout["components"], sizes, slots, clearance))
    core_y0 = min(row["y"] for row in rows)
    core_y1 = max(row["y"] for row in rows) + sizes[masters["inv"]][1]
    grid_pitch = number(settings, "spare_grid_pitch")
    grid_rows = int(number(settings, "spare_grid_rows"))
    search = number(settings, "spare_search")
    rows_per_cluster = int(number(settings, "spare_cluster_rows"))
    base = cluster_kinds(settings, "spare_cluster")
    control = cluster_kinds(settings, "spare_control_cluster")

    # Grid over every strip of rows, then one larger cluster at the middle of each control module
    targets = []
    ys = [core_y0 + (core_y1 - core_y0) * (i + 0.5) / grid_rows for i in range(grid_rows)]
    for x0, x1 in strips(sites, core_y0, core_y1):
        columns = max(1, math.ceil((x1 - x0) / grid_pitch))
        for i in range(columns):
            x = x0 + (x1 - x0) * (i + 0.5) / columns
            strip_ys = ys if x1 - x0 > grid_pitch / 2 else [core_y0 + (core_y1 - core_y0) * (j + 0.5) / 2
                                                              for j in range(2)]
            for y in strip_ys:
                targets.append(("grid", (x, y), base))
    for module in words(settings, "spare_control_modules"):
        members = [(x, y) for name, (_, _, x, y) in layout["components"].items()
                   if x is not None and name.startswith(module + ".")]
        if not members:
            raise InputError(f"control module {module} has no placed cells")
        xs = sorted(p[0] for p in members)
        ys_ = sorted(p[1] for p in members)
        centre = (xs[len(xs) // 2], ys_[len(ys_) // 2])
        targets.append((module, centre, control))

    # More clusters spread over the modules where late changes gather, where the settings ask for them
    if "spare_module_clusters" in settings:
        spread_kinds = cluster_kinds(settings, "spare_module_cluster")
        for module, count in cluster_kinds(settings, "spare_module_clusters"):
            members = [(x, y) for name, (_, _, x, y) in layout["components"].items()
                       if x is not None and name.startswith(module + ".")]
            if len(members) < count:
                raise InputError(f"module {module} has {len(members)} placed cells for {count} clusters")
            for centre in spread(members, count):
                targets.append((f"{module} spread", centre, spread_kinds))

    lines = [HEADER]
    for number_, (label, target, kinds) in enumerate(targets):
        cluster = f"c{number_:02d}"
        placed = place_cluster(sites, sizes, masters, target, kinds, rows_per_cluster, search)
        counts = defaultdict(int)
        for kind, x, y, orient in placed:
            counts[kind] += 1
            name = f"{settings['spare_prefix']}{cluster}_{kind}_{counts[kind] - 1}"
            lines.append(f"{name}\t{masters[kind]}\t{kind}\t{cluster}\t{x:.3f}\t{y:.3f}\t{orient}")
        print(f"spares: cluster {cluster} ({label}) at ({placed[0][1]:.1f}, {placed[0][2]:.1f}), "
              f"{len(placed)} cells")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spares: {len(lines) - 1} cells in {len(targets)} clusters written to {args.out}")


NET = re.compile(r"^\s*- (\S+)(.*?);", re.S | re.M)
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def spare_nets(path, names, prefix):
    """{spare: [nets other than its cluster's tie net]} from the NETS section of a DEF."""
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError(f"DEF {path} has no NETS section")
    found = defaultdict(list)
    tie = re.compile(re.escape(prefix) + r"[^_]+_low$")
    count = 0
    for match in NET.finditer(section.group(2)):
        count += 1
        net, body = match.group(1), match.group(2)
        if tie.match(net):
            continue
        for instance, _ in NET_PIN.findall(body.split("+")[0]):
            if instance in names:
                found[instance].append(net)
    if count != int(section.group(1)):
        raise InputError(f"read {count} nets of the {section.group(1)} that the DEF counts")
    return found


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) not in (7, 8):
            raise InputError(f"unread spare line: {line.strip()}")
        name, master, kind, cluster, x, y, orient = fields[:7]
        spares.append({"name": name, "master": master, "kind": kind, "cluster": cluster,
                       "x": float(x), "y": float(y), "orient": orient})
    if not spares:
        raise InputError(f"{path} lists no spares")
    return spares


def farthest_site(rows, flops, sample_um):
    """Largest distance from a row site to its nearest flop. Sites are sampled every sample_um and at
    the row ends, and half the sample step is added, since the distance moves by at most that much."""
    flops = sorted(flops)
    xs = [f[0] for f in flops]
    worst = (0.0, None)
    for row in rows:
        x0 = row["x"]
        x1 = row["x"] + (row["count"] - 1) * row["step"]
        y = row["y"]
        samples = max(1, int((x1 - x0) / sample_um))
        for i in range(samples + 1):
            x = x0 + (x1 - x0) * i / samples
            best = math.inf
            start = bisect.bisect_left(xs, x)
            for index in (range(start, len(flops)), range(start - 1, -1, -1)):
                for j in index:
                    dx = abs(flops[j][0] - x)
                    if dx >= best:
                        break
                    best = min(best, math.hypot(dx, flops[j][1] - y))
            if best > worst[0]:
                worst = (best, (x, y))
    return worst[0] + sample_um / 2, worst[1]


def check(args):
    settings, sizes = settings_and_sizes(args.settings)
    layout = read_components(args.defn)
    rows = read_rows(args.defn, layout["units"])
    spares = read_spares(args.spares)
    reach = number(settings, "spare_reach")
    share = number(settings, "spare_share")
    faults = []
    flops = []
    kinds = defaultdict(int)
    for spare in spares:
        found = layout["components"].get(spare["name"])
        if found is None:
            faults.append(f"spare {spare['name']} is missing")
            continue
        master, status, x, y = found
        if master != spare["master"]:
            faults.append(f"spare {spare['name']} is {master}, not {spare['master']}")
        if status != "FIXED":
            faults.append(f"spare {spare['name']} is {status}, not FIXED")
        if x is None or abs(x - spare["x"]) > 0.001 or abs(y - spare["y"]) > 0.001:
            faults.append(f"spare {spare['name']} moved from ({spare['x']:.3f}, {spare['y']:.3f})")
        kinds[spare["kind"]] += 1
        if spare["kind"] == "flop" and x is not None:
            width, height, _ = sizes[master]
            flops.append((x + width / 2, y + height / 2))
    named = [name for name in layout["components"] if name.startswith(settings["spare_prefix"])]
    listed = {spare["name"] for spare in spares}
    for name in named:
        if name not in listed:
            faults.append(f"{name} is in the layout but not in the spare list")
    placed = sum(1 for master, status, x, y in layout["components"].values()
                 if x is not None and sizes.get(master, (0, 0, ""))[2] == "CORE")
    print(f"spares: {len(spares)} of {placed} placed cells ({100.0 * len(spares) / placed:.2f}%), "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if len(spares) < share * placed:
        faults.append(f"{len(spares)} spares are under {100 * share:.1f}% of {placed} placed cells")
    if not flops:
        faults.append("no spare flop is placed")
    else:
        distance, where = farthest_site(rows, flops, number(settings, "spare_sample"))
        print(f"spares: farthest row site from a spare flop {distance:.2f} um at "
              f"({where[0]:.1f}, {where[1]:.1f}), limit {reach:.1f} um")
        if distance > reach:
            faults.append(f"a row site at ({where[0]:.1f}, {where[1]:.1f}) is {distance:.2f} um from the "
                          f"nearest spare flop, over {reach:.1f} um")
    try:
        used = spare_nets(args.defn, listed, settings["spare_prefix"])
    except InputError as error:
        faults.append(f"cannot tell the used spares: {error}")
        used = {}
    used_kinds = defaultdict(int)
    for spare in spares:
        if spare["name"] in used:
            used_kinds[spare["kind"]] += 1
    print(f"spares: {len(used)} used by a change, " + (", ".join(f"{kind} {count}" for kind, count
                                                               in sorted(used_kinds.items())) or "none")
          + f", {len(spares) - len(used)} free")
    free_flops = [(spare["x"] + sizes[spare["master"]][0] / 2, spare["y"] + sizes[spare["master"]][1] / 2)
                  for spare in spares if spare["kind"] == "flop" and spare["name"] not in used]
    if used and free_flops:
        distance, where = farthest_site(rows, free_flops, number(settings, "spare_sample"))
        print(f"spares: farthest row site from a free spare flop {distance:.2f} um at "
              f"({where[0]:.1f}, {where[1]:.1f})")
    if args.view:
        with open(args.view, "w") as out:
            out.write("# Spare cells of tpe from scripts/spares.py check: name, master, kind, cluster, x and y in um, "
                      "orientation, and the nets other than the tie net that a change joined it to\n")
            for line in open(args.spares):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")[:7]
                out.write("\t".join(fields + [",".join(used.get(fields[0], [])) or "free"]) + "\n")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"spare check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    planner = sub.add_parser("plan")
    planner.add_argument("--def", dest="defn", required=True)
    planner.add_argument("--slots", required=True)
    planner.add_argument("--settings", required=True)
    planner.add_argument("--out", required=True)
    checker = sub.add_parser("check")
    checker.add_argument("--def", dest="defn", required=True)
    checker.add_argument("--spares", required=True)
    checker.add_argument("--settings", required=True)
    checker.add_argument("--view", help="the spare list with the nets of each used spare, for the views")
    args = parser.parse_args()
    try:
        if args.command == "plan":
            plan(args)
            return 0
        return check(args)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"spare {args.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
