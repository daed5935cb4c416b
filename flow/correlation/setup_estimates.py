#!/usr/bin/env python3
"""Endpoint setup slack of the global-routing estimate against the routed layout's own extraction, slow corner."""
import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"setup_estimates: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"setup_estimates: {path}:{number}: unreadable line: {line}")
    if not slacks:
        sys.exit(f"setup_estimates: {path} holds no endpoint")
    return slacks


def share(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--limit", type=float, required=True, help="slack limit of both dumps, ps")
    parser.add_argument("--bands", default="25,50,100,150", help="estimate slack bands, ps")
    args = parser.parse_args()

    estimate = read_slacks(args.estimate)
    routed = read_slacks(args.routed)

    # an endpoint under the limit in one dump and missing from the other is over the limit there
    print(f"endpoints: {len(estimate)} under {args.limit:g} ps on the estimate, {len(routed)} routed")
    print("loss is the estimate's slack less the routed extraction's, so a positive loss is an optimistic estimate")
    print()
    print(f"{'estimate under':>15} {'endpoints':>9} {'median':>8} {'1% most':>8} {'most':>8}  most optimistic endpoint")
    filled = 0
    for band in [float(value) for value in args.bands.split(",")]:
        if band > args.limit:
            sys.exit(f"setup_estimates: band {band:g} ps is over the dumps' limit")
        losses = []
        for name, slack in estimate.items():
            if slack >= band:
                continue
            if name not in routed:
                # routed over the limit: a gain of at least this much
                losses.append((slack - args.limit, name))
                continue
            losses.append((slack - routed[name], name))
        if not losses:
            print(f"{band:>13g} ps {0:>9}")
            continue
        filled += 1
        values = [loss for loss, _ in losses]
        worst = max(losses)
        print(f"{band:>13g} ps {len(losses):>9} {statistics.median(values):>8.1f} {share(values, 0.99):>8.1f} "
              f"{worst[0]:>8.1f}  {worst[1]}")

    missing = [name for name in routed if name not in estimate]
    if missing:
        print()
        print(f"{len(missing)} endpoints under {args.limit:g} ps routed are over it on the estimate, such as {missing[0]}"
              f" ({routed[missing[0]]:.1f} ps routed)")
    worst_estimate = min(estimate.items(), key=lambda item: item[1])
    worst_routed = min(routed.items(), key=lambda item: item[1])
    print()
    print(f"worst estimate {worst_estimate[1]:.1f} ps at {worst_estimate[0]}")
    print(f"worst routed {worst_routed[1]:.1f} ps at {worst_routed[0]}")
    if not filled:
        sys.exit("setup_estimates: no band holds an endpoint")


if __name__ == "__main__":
    main()
