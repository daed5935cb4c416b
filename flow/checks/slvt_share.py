#!/usr/bin/env python3
import argparse
import os
import re
import sys

import final_def

FLAVOURS = ("L", "R", "SL")


def check(path):
    macros, sites = final_def.library()
    design = final_def.read(path, macros, sites)
    left_out = set(os.environ["FILL_CELLS"].split()) | {os.environ["TAP_CELL_NAME"]}
    limit = float(os.environ["SLVT_SHARE_MAX"])

    cells = {flavour: 0 for flavour in FLAVOURS}
    areas = {flavour: 0.0 for flavour in FLAVOURS}
    strangers = []
    for component in design["components"]:
        master = component["master"]
        if macros[master][2] == "BLOCK" or master in left_out:
            continue
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not flavour:
            strangers.append(master)
            continue
        cells[flavour.group(1)] += 1
        areas[flavour.group(1)] += final_def.area(component, macros)

    total_cells = sum(cells.values())
    total_area = sum(areas.values())
    if not total_cells:
        raise final_def.Unreadable("%s: no standard cells" % path)
    lines = ["%-7s %8s %12s %8s" % ("flavour", "cells", "area um2", "share")]
    for flavour in FLAVOURS:
        lines.append("%-7s %8d %12.1f %7.1f%%" % (flavour, cells[flavour], areas[flavour], 100.0 * areas[flavour] / total_area))
    lines.append("%-7s %8d %12.1f" % ("all", total_cells, total_area))
    share = 100.0 * areas["SL"] / total_area
    lines.append("SLVT %.1f%% of the standard-cell area without fill and taps, at most %g%%" % (share, limit))

    faults = []
    if strangers:
        faults.append("%d cells of no known flavour, such as %s" % (len(strangers), " ".join(sorted(set(strangers))[:5])))
    if share > limit:
        faults.append("SLVT share %.1f%% over %g%%" % (share, limit))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in the standard-cell area of a final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    print("slvt share: %s" % args.def_file)
    return final_def.run(lambda: check(args.def_file))


if __name__ == "__main__":
    sys.exit(main())
