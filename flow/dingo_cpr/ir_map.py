#!/usr/bin/env python3
"""Where the static drop of a supply net lies: by macro, by spine column and on a coarse map, with the current
that each layer and via level carries over the macros. Reads the IR check's NET.voltage.csv and NET.current.csv."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    sys.exit(f"ir_map: {message}")


def rows(path, header):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            fail(f"{path} does not start with the header {','.join(header)}")
        count = 0
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path} line {number} has {len(row)} fields, not {len(header)}")
            yield number, row
            count += 1
    if count == 0:
        fail(f"{path} holds no rows")


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path} line {line}: '{text}' is not finite")
    return value


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            if found := re.match(r"\s*MACRO (\S+)", line):
                master = found[1]
            elif master and (found := re.match(r"\s*SIZE (\S+) BY (\S+)", line)):
                sizes[master] = (float(found[1]), float(found[2]))
                master = None
    return sizes


def floorplan(def_path, sizes):
    """Die box and the placed macros' boxes, in um."""
    die, units, macros = None, 1000.0, {}
    with open(def_path) as handle:
        for line in handle:
            if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = float(found[1])
            elif found := re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
                die = [float(value) / units for value in found.groups()]
            elif found := re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", line):
                name, master, x, y, orient = found.groups()
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(x) / units, float(y) / units
                    macros[name.replace("\\", "")] = (master, (x, y, x + width, y + height))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        fail(f"{def_path} has no DIEAREA")
    return die, macros


def region_of(x, y, macros, die, columns):
    for name, (_, (x0, y0, x1, y1)) in macros.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    width = (die[2] - die[0]) / columns
    return f"spine col {min(columns - 1, int((x - die[0]) / width))}"


def short(name):
    return re.sub(r"\.u_(tile|macro)$", "", name)


def report_net(ir_dir, net, supply, ground, die, macros, columns, map_size):
    voltage_path = ir_dir / f"{net}.voltage.csv"
    current_path = ir_dir / f"{net}.current.csv"

    # drop at each terminal
    drops = []
    for line, row in rows(voltage_path, VOLTAGE_HEADER):
        x, y, v = (number(voltage_path, line, text) for text in row[3:6])
        drops.append((row[0].replace("\\", ""), x, y, v if ground else supply - v))
    nominal = supply
    worst = max(drops, key=lambda item: item[3])
    print(f"{net}: worst drop {worst[3] * 1e3:.2f} mV ({100 * worst[3] / nominal:.4f}%) at {worst[0]} "
          f"({worst[1]:.3f}, {worst[2]:.3f}), {len(drops)} terminals")

    # by region
    regions = defaultdict(list)
    for name, x, y, drop in drops:
        regions[region_of(x, y, macros, die, columns)].append((drop, name, x, y))
    print(f"\n{'region':<34} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  place")
    order = sorted(regions, key=lambda key: -max(regions[key])[0])
    for key in order:
        items = regions[key]
        top = max(items)
        mean = sum(item[0] for item in items) / len(items)
        print(f"{short(key):<34} {top[0] * 1e3:9.2f} {100 * top[0] / nominal:8.3f} {mean * 1e3:8.2f}  "
              f"({top[2]:.1f}, {top[3]:.1f})")

    # coarse map, worst drop in each cell, north up
    nx, ny = map_size
    cells = [[None] * nx for _ in range(ny)]
    for _, x, y, drop in drops:
        i = min(nx - 1, max(0, int((x - die[0]) / (die[2] - die[0]) * nx)))
        j = min(ny - 1, max(0, int((y - die[1]) / (die[3] - die[1]) * ny)))
        if cells[j][i] is None or drop > cells[j][i]:
            cells[j][i] = drop
    print(f"\nworst drop in mV on a {nx} x {ny} map, north up, {(die[2] - die[0]) / nx:.1f} x {(die[3] - die[1]) / ny:.1f} um a cell")
    for j in reversed(range(ny)):
        print(" ".join("   . " if value is None else f"{value * 1e3:5.1f}" for value in cells[j]))

    # current by layer and via level over each macro
    levels = defaultdict(lambda: [0.0, 0.0, 0])
    wires = {}
    for line, row in rows(current_path, CURRENT_HEADER):
        x0, y0 = number(current_path, line, row[1]), number(current_path, line, row[2])
        x1, y1 = number(current_path, line, row[4]), number(current_path, line, row[5])
        current = number(current_path, line, row[6])
        if current < 0:
            fail(f"{current_path} line {line}: negative current")
        low, high = sorted((row[0], row[3]), key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
        place = region_of((x0 + x1) / 2, (y0 + y1) / 2, macros, die, columns)
        if low == high:
            key = (place, low)
            if key not in wires or current > wires[key][0]:
                wires[key] = (current, x0, y0, x1, y1)
            whole = ("die", low)
            if whole not in wires or current > wires[whole][0]:
                wires[whole] = (current, x0, y0, x1, y1)
        elif high in ("M7", "M8", "M9"):
            entry = levels[(place, f"{low}-{high}")]
            entry[0] += current
            entry[1] = max(entry[1], current)
            entry[2] += 1

    focus = [key for key in order if key in macros][:2]
    for name in focus:
        print(f"\nvia levels over {short(name)} (sum of |I| counts each via once; max is one via node)")
        for level in ("M6-M7", "M7-M8", "M8-M9"):
            if (name, level) in levels:
                total, peak, count = levels[(name, level)]
                print(f"  {level}: {count:6d} via edges, sum {total * 1e3:7.2f} mA, max {peak * 1e3:6.3f} mA")
        for layer in ("M6", "M7", "M8", "M9"):
            if (name, layer) in wires:
                current, x0, y0, x1, y1 = wires[(name, layer)]
                print(f"  {layer} busiest segment {current * 1e3:6.3f} mA, ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
    print("\nbusiest segment of each layer on the die")
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        if ("die", layer) in wires:
            current, x0, y0, x1, y1 = wires[("die", layer)]
            print(f"  {layer} {current * 1e3:6.3f} mA, ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})")
    print()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("ir_dir", type=Path, help="the IR check's folder, with NET.voltage.csv and NET.current.csv")
parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die and the macros")
parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their sizes")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--ground", nargs="*", default=["VSS"], help="nets whose voltage is the drop itself")
parser.add_argument("--columns", type=int, default=8, help="spine columns across the die")
parser.add_argument("--map", type=int, nargs=2, default=[24, 6], metavar=("NX", "NY"))
args = parser.parse_args()

if not Path(args.def_path).is_file():
    fail(f"{args.def_path} is missing")
for net in args.nets:
    for kind in ("voltage", "current"):
        if not (args.ir_dir / f"{net}.{kind}.csv").is_file():
            fail(f"{args.ir_dir / f'{net}.{kind}.csv'} is missing")
die, macros = floorplan(args.def_path, macro_sizes(args.lef))
for net in args.nets:
    report_net(args.ir_dir, net, args.supply, net in args.ground, die, macros, args.columns, args.map)
