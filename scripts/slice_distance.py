#!/usr/bin/env python3
"""Distance of every slice register from its slot in a placed or routed DEF (limit: slice_tolerance)."""

import argparse
import math
import sys

from layout_def import InputError, read_components, settings_and_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slots", required=True, help="slices.tsv of the slice stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        settings, _ = settings_and_sizes(args.settings)
        limit = float(settings["slice_tolerance"])
        design = read_components(args.def_path)
        slots = []
        for line in open(args.slots):
            if line.startswith("#") or not line.strip():
                continue
            name, x, y = line.rstrip("\n").split("\t")[:3]
            slots.append((name, float(x), float(y)))
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"slice distance: FAIL, cannot read the inputs: {error}")
        return 1
    if not slots:
        print(f"slice distance: FAIL, {args.slots} lists no slot")
        return 1

    worst, worst_name, missing, loose, over = 0.0, "", [], [], 0
    for name, x, y in slots:
        component = design["components"].get(name)
        if component is None:
            missing.append(name)
            continue
        _, status, placed_x, placed_y = component
        if status != "FIXED":
            loose.append(name)
        distance = math.hypot(placed_x - x, placed_y - y)
        over += distance > limit
        if distance >= worst:
            worst, worst_name = distance, name
    ok = not missing and not loose and not over
    print(f"slice distance: {len(slots)} registers, farthest {worst:.3f} um from its slot ({worst_name}), "
          f"limit {limit:.1f} um; {over} over, {len(loose)} not FIXED, {len(missing)} missing: "
          f"{'PASS' if ok else 'FAIL'}")
    for name in (missing + loose)[:5]:
        print(f"  {name}: {'missing' if name in missing else 'not FIXED'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
