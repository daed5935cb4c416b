#!/usr/bin/env python3
"""Endpoint hold slack of repair-stage estimates against sign-off's, by corner."""
import argparse
import statistics
import sys

CORNERS = ("fast", "slow")
UNDER = 20.0


def read_slacks(path):
    slacks = {corner: {} for corner in CORNERS}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in slacks:
                sys.exit(f"hold_correlation: {path}:{number}: unreadable line: {line.rstrip()}")
            try:
                slacks[fields[0]][fields[1]] = float(fields[2])
            except ValueError:
                sys.exit(f"hold_correlation: {path}:{number}: unreadable slack: {line.rstrip()}")
    for corner in CORNERS:
        if not slacks[corner]:
            sys.exit(f"hold_correlation: {path}: no endpoint at the {corner} corner")
    return slacks


def share(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=FILE")
    parser.add_argument("--limit", type=float, default=40.0, help="slack limit of both dumps, ps")
    parser.add_argument("--names", action="store_true", help="name the most optimistic endpoint of each row")
    args = parser.parse_args()

    signoff = read_slacks(args.signoff)
    print(f"stage slack less sign-off slack at endpoints under {UNDER:.0f} ps at the stage, ps")
    print(f"{'stage':16s} {'corner':6s} {'ends':>6s} {'above':>6s} {'median':>7s} {'99%':>7s} {'most':>7s} {'least':>7s}"
          + ("  most optimistic endpoint" if args.names else ""))
    for entry in args.stage:
        name, _, path = entry.partition("=")
        stage = read_slacks(path)
        for corner in CORNERS:
            gaps = []
            ends = []
            above = 0
            for end, slack in stage[corner].items():
                if slack >= UNDER:
                    continue
                reference = signoff[corner].get(end)
                if reference is None:
                    # sign-off reads this end at or above the dump's limit, so the gap is at most this
                    above += 1
                    reference = args.limit
                gaps.append(slack - reference)
                ends.append(end)
            if not gaps:
                print(f"{name:16s} {corner:6s} {0:6d} {0:6d} {'-':>7s} {'-':>7s} {'-':>7s} {'-':>7s}")
                continue
            most = max(gaps)
            print(f"{name:16s} {corner:6s} {len(gaps):6d} {above:6d} {statistics.median(gaps):7.1f} "
                  f"{share(gaps, 0.99):7.1f} {most:7.1f} {min(gaps):7.1f}"
                  + (f"  {ends[gaps.index(most)]}" if args.names else ""))


if __name__ == "__main__":
    main()
