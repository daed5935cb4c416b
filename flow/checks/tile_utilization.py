#!/usr/bin/env python3
import argparse
import os
import sys

import final_def


def check(path):
    macros, sites = final_def.library()
    design = final_def.read(path, macros, sites)
    fill = set(os.environ["FILL_CELLS"].split())
    tap = os.environ["TAP_CELL_NAME"]
    target = float(os.environ["CORE_UTILIZATION"])

    rows = design["rows"]
    if not rows:
        raise final_def.Unreadable("%s: no rows" % path)
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    tap_area = 0.0
    for component in design["components"]:
        master = component["master"]
        if macros[master][2] == "BLOCK":
            box = final_def.outline(component, macros)
            core_area -= max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
        elif master == tap:
            tap_area += final_def.area(component, macros)
        elif master not in fill:
            cell_area += final_def.area(component, macros)
    if not cell_area or core_area <= 0:
        raise final_def.Unreadable("%s: no cells or no core" % path)

    utilization = 100.0 * (cell_area + tap_area) / core_area
    lines = [
        "core %.3f x %.3f um, %.1f um2 beside macros" % (core[2] - core[0], core[3] - core[1], core_area),
        "cells %.1f um2 and taps %.1f um2, without fill" % (cell_area, tap_area),
        "utilization %.2f%% (%.2f%% with the taps aside), target %g%%, from %g to below %g"
        % (utilization, 100.0 * cell_area / core_area, target, target - 0.5, target + 0.5),
    ]
    faults = []
    if not target - 0.5 <= utilization < target + 0.5:
        faults.append("utilization %.2f%% does not round to %g%%" % (utilization, target))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area without fill over the core area of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    print("tile utilization: %s" % args.def_file)
    return final_def.run(lambda: check(args.def_file))


if __name__ == "__main__":
    sys.exit(main())
