#!/usr/bin/env python3
"""Fail unless two DEF files of one level hold the same netlist, fill and taps aside."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"same_netlist: {path} has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def netlist(path):
    with open(path) as file:
        text = file.read()
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            sys.exit(f"same_netlist: {path}: unreadable component: {statement[:80]}")
        if not PHYSICAL.match(fields[2]):
            cells[fields[1]] = fields[2]
    nets = {}
    for statement in section(text, "NETS", path):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            sys.exit(f"same_netlist: {path}: unreadable net: {statement[:80]}")
        head = statement.split(" + ")[0]
        pins = frozenset(pair for pair in CONNECTION.findall(head) if pair[0] == "PIN" or pair[0] in cells)
        nets[fields[1]] = pins
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage")
    parser.add_argument("routed")
    args = parser.parse_args()

    stage_cells, stage_nets = netlist(args.stage)
    routed_cells, routed_nets = netlist(args.routed)
    faults = []
    for name in sorted(stage_cells.keys() ^ routed_cells.keys()):
        faults.append(f"cell {name} only in {args.stage if name in stage_cells else args.routed}")
    for name in sorted(stage_cells.keys() & routed_cells.keys()):
        if stage_cells[name] != routed_cells[name]:
            faults.append(f"cell {name} is {stage_cells[name]} in one, {routed_cells[name]} in the other")
    for name in sorted(stage_nets.keys() ^ routed_nets.keys()):
        faults.append(f"net {name} only in {args.stage if name in stage_nets else args.routed}")
    for name in sorted(stage_nets.keys() & routed_nets.keys()):
        if stage_nets[name] != routed_nets[name]:
            faults.append(f"net {name} connects other pins")
    if faults:
        print(f"same_netlist: {len(faults)} differences, such as:")
        for fault in faults[:10]:
            print(f"  {fault}")
        sys.exit(1)
    print(f"same_netlist: {len(stage_cells)} cells and {len(stage_nets)} nets alike in {args.stage} and {args.routed}")


if __name__ == "__main__":
    main()
