#!/usr/bin/env python3
"""Cells of a final layout by the stage whose DEF first holds their name, and by the prefix of that name."""
import argparse
import collections
import re
import sys


def names(path):
    found = set()
    inside = False
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        found.add((match.group(1), match.group(2)))
    except OSError as error:
        sys.exit(f"repair_cells: {error}")
    if inside or not found:
        sys.exit(f"repair_cells: {path} has no complete COMPONENTS section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    final = {name: master for name, master in names(args.final)}
    seen = set()
    counts = collections.Counter()
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        if not path:
            sys.exit(f"repair_cells: {entry} is not NAME=DEF")
        for name, _ in names(path):
            if name in final and name not in seen:
                seen.add(name)
                prefix = re.sub(r"[0-9_]+$", "", name.split(".")[0].split("/")[0]) if re.search(r"\d+$", name) else "(named)"
                if not re.match(r"^[a-z_]+$", prefix) or name.startswith("_"):
                    prefix = "(synthesis)"
                counts[(stage, prefix)] += 1
    print(f"{'stage':<16} {'name':<16} {'cells':>7}")
    for (stage, prefix), count in sorted(counts.items(), key=lambda item: ([e.partition('=')[0] for e in args.stage].index(item[0][0]), item[0][1])):
        if prefix in ("(synthesis)", "(named)", "FILLER", "TAP_TAPCELL_ROW", "PHY_EDGE_ROW"):
            continue
        print(f"{stage:<16} {prefix:<16} {count:>7}")
    print(f"{'final':<16} {'all':<16} {len(final):>7}")


if __name__ == "__main__":
    main()
