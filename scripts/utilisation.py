#!/usr/bin/env python3
"""Utilisation of a DEF: cells, taps and SRAMs over the core, fill left out (limit: final_utilisation_max)."""

import argparse
import sys

from layout_def import InputError, read_components, settings_and_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        settings, sizes = settings_and_sizes(args.settings)
        limit = float(settings["final_utilisation_max"])
        margin = float(settings["fp_core_margin"])
        design = read_components(args.def_path)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"utilisation: FAIL, cannot read the inputs: {error}")
        return 1

    fill = set(settings["fill_cells"].split())
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    area = 0.0
    for master, _, _, _ in design["components"].values():
        if master not in sizes:
            print(f"utilisation: FAIL, {master} is in no LEF")
            return 1
        if master not in fill:
            area += sizes[master][0] * sizes[master][1]
    utilisation = area / core
    ok = utilisation <= limit
    print(f"utilisation: {100 * utilisation:.2f} % ({area:.1f} of {core:.1f} um2), limit {100 * limit:.0f} %: "
          f"{'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
