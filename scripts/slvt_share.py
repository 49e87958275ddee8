#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF, fill and taps left out (limit: slvt_max_share)."""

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
        limit = float(settings["slvt_max_share"])
        design = read_components(args.def_path)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"SLVT share: FAIL, cannot read the inputs: {error}")
        return 1

    physical = set(settings["fill_cells"].split()) | {settings["tap_master"]}
    cells = slvt = 0
    for master, _, _, _ in design["components"].values():
        if master not in sizes:
            print(f"SLVT share: FAIL, {master} is in no LEF")
            return 1
        if sizes[master][2].startswith("BLOCK") or master in physical:
            continue
        cells += 1
        slvt += master.endswith("_ASAP7_75t_SL")
    if not cells:
        print("SLVT share: FAIL, no standard cell")
        return 1
    share = slvt / cells
    ok = share <= limit
    print(f"SLVT share: {slvt} of {cells} cells, {100 * share:.2f} %, limit {100 * limit:.0f} %: "
          f"{'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
