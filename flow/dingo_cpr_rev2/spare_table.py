#!/usr/bin/env python3
import argparse
import re
import sys

# kinds that every group must hold, with the master families that may serve each, and the least count
REQUIRED = {
    "nand2": (("NAND2",), 1),
    "nor2": (("NOR2",), 1),
    "xor2": (("XOR2",), 1),
    "ao21": (("AO21",), 1),
    "mux": (("AO22", "AOI22"), 1),
    "muxinv": (("INV",), 1),
    "inv": (("INV",), 1),
    "buf": (("BUF",), 1),
    "flop": (("SDFH",), 2),
    "tielo": (("TIELO",), 1),
    "tiehi": (("TIEHI",), 1),
}
NAME = re.compile(r"^spare_g(\d+)_([a-z][a-z0-9]*)_(\d+)$")


def fail(text):
    print("spare_table: " + text, file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        fail("no %s section" % name)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_regions(path):
    regions = []
    for line in open(path):
        if not line.startswith("export SPARE_REGION_"):
            continue
        fields = line.split("=", 1)[1].split()
        try:
            module, box, pitch, clock = fields[0], [float(value) for value in fields[1:5]], float(fields[5]), fields[6]
        except (IndexError, ValueError):
            fail("unreadable region in %s: %s" % (path, line.strip()))
        if len(fields) != 7:
            fail("unreadable region in %s: %s" % (path, line.strip()))
        regions.append((module, box, pitch, clock))
    if not regions:
        fail("no SPARE_REGION_ setting in %s" % path)
    return regions


def near(x, y, regions, registers):
    # a group inside a module's box is near that module; elsewhere, once the design is placed, near the module that
    # holds the most registers within 10 um
    for module, (x0, y0, x1, y1), _, _ in regions:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return module
    counts = {}
    for module, rx, ry in registers:
        if abs(rx - x) + abs(ry - y) <= 10:
            counts[module] = counts.get(module, 0) + 1
    return "spine, by %s" % max(counts, key=counts.get) if counts else "spine"


def main():
    parser = argparse.ArgumentParser(description="Prints the spare-cell groups of a DEF as reStructuredText tables.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/dingo_cpr_rev2/spares.mk")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS in %s" % args.def_file)
    units = float(units.group(1))
    regions = read_regions(args.settings)

    # spare cells by group
    groups = {}
    registers = []
    for item in section(text, "COMPONENTS"):
        words = item.split()
        name = words[1]
        if not name.startswith("spare_"):
            if words[2].startswith("SDF") and "." in name:
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
                if place:
                    registers.append((name.split(".")[0], int(place.group(1)) / units, int(place.group(2)) / units))
            continue
        match = NAME.match(name)
        if not match:
            fail("spare cell %s is not named spare_gNN_KIND_N" % name)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not place or place.group(1) != "FIXED":
            fail("spare cell %s is not fixed" % name)
        group = "spare_g" + match.group(1)
        groups.setdefault(group, []).append({
            "kind": match.group(2), "master": words[2],
            "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
        })
    if not groups:
        fail("no spare_ cell in %s" % args.def_file)

    # clock of each flop, by the port on its CLK net
    clocks = {}
    for item in section(text, "NETS"):
        if "spare_" not in item:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", item)
        ports = [pin for comp, pin in pins if comp == "PIN"]
        for comp, pin in pins:
            if comp.startswith("spare_") and pin == "CLK":
                clocks[comp] = ports[0] if ports else "net " + item.split()[1]

    # every group whole, every kind on a master of its family
    faults = []
    for group, cells in sorted(groups.items()):
        for kind, (families, least) in REQUIRED.items():
            members = [cell for cell in cells if cell["kind"] == kind]
            if len(members) < least:
                faults.append("%s has %d %s, needs %d" % (group, len(members), kind, least))
            for cell in members:
                if not cell["master"].startswith(families):
                    faults.append("%s %s is a %s" % (group, kind, cell["master"]))
    if faults:
        fail("%d faults: %s" % (len(faults), "; ".join(faults[:10])))

    def table(header, rows):
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print("   * - " + row[0])
            for value in row[1:]:
                print(("     - " + str(value)).rstrip())
        print()

    order = list(REQUIRED) + sorted({cell["kind"] for cells in groups.values() for cell in cells} - set(REQUIRED))
    print(".. generated by flow/dingo_cpr_rev2/spare_table.py from %s" % args.def_file)
    print()

    rows = []
    for kind in order:
        cells = [cell for members in groups.values() for cell in members if cell["kind"] == kind]
        if not cells:
            continue
        counts = sorted({sum(cell["kind"] == kind for cell in members) for members in groups.values()})
        per_group = str(counts[0]) if len(counts) == 1 else "%d to %d" % (counts[0], counts[-1])
        masters = ", ".join("``%s``" % master for master in sorted({cell["master"] for cell in cells}))
        rows.append([kind, masters, per_group, "{:,}".format(len(cells))])
    total = sum(len(cells) for cells in groups.values())
    rows.append(["all", "", "", "{:,}".format(total)])
    table(["kind", "master", "in a group", "cells"], rows)

    rows = []
    for group, cells in sorted(groups.items()):
        x = min(cell["x"] for cell in cells)
        y = min(cell["y"] for cell in cells)
        flops = [name for name in clocks if name.startswith(group + "_")]
        clock = ", ".join(sorted({clocks[name] for name in flops})) or "none"
        mix = ", ".join(("%d %s" % (count, kind)) if count > 1 else kind for kind in order
                        for count in [sum(cell["kind"] == kind for cell in cells)] if count)
        centre_x = (x + max(cell["x"] for cell in cells)) / 2
        centre_y = (y + max(cell["y"] for cell in cells)) / 2
        rows.append([group, mix, len(cells), "%.3f" % x, "%.3f" % y, clock, near(centre_x, centre_y, regions, registers)])
    rows.append(["%d groups" % len(groups), "", "{:,}".format(total), "", "", "", ""])
    table(["group", "cell mix", "cells", "x (um)", "y (um)", "clock", "near"], rows)


if __name__ == "__main__":
    main()
