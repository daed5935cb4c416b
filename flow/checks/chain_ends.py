#!/usr/bin/env python3
"""Each scan chain's last flop against the chain's flop nearest its scan_out pin, from a DEF."""
import argparse
import re
import sys


def read(path):
    components, pins, nets = {}, {}, {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line[0]
                continue
            if line.startswith("END "):
                section = None
                if line.startswith("END NETS"):
                    break
                continue
            if section == "C":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    current = match.group(1)
                    components[current] = [match.group(2), None]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    components[current][1] = (int(match.group(1)), int(match.group(2)))
            elif section == "P":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    current = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pins[current] = (int(match.group(1)), int(match.group(2)))
            elif section == "N":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    nets[current].append((instance, pin))
    if not components or not pins or not nets:
        sys.exit(f"chain_ends: {path} lacks COMPONENTS, PINS or NETS")
    return components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--flop", default="SDFH", help="prefix of the scan flop masters")
    args = parser.parse_args()

    components, pins, nets = read(args.def_file)
    driver, load_net, port_net = {}, {}, {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Q", "Y"):
                driver[net] = instance
            else:
                load_net[(instance, pin)] = net

    # back from a net through buffers and inverters to the scan flop that drives it
    def flop_behind(net):
        for _ in range(32):
            instance = driver.get(net)
            if instance is None:
                return None
            if components[instance][0].startswith(args.flop):
                return instance
            net = load_net.get((instance, "A"))
            if net is None:
                return None
        return None

    status = 0
    print(f"{'chain':>5} {'flops':>6} {'end um':>8} {'nearest um':>10}  end flop")
    for chain in range(args.chains):
        port = f"scan_out[{chain}]"
        if port not in port_net or port not in pins:
            sys.exit(f"chain_ends: no pin or net {port}")
        end = flop_behind(port_net[port])
        if end is None:
            sys.exit(f"chain_ends: no scan flop drives {port}")
        members = [end]
        while True:
            net = load_net.get((members[-1], "SI"))
            previous = flop_behind(net) if net else None
            if previous is None or previous in members:
                break
            members.append(previous)
        px, py = pins[port]

        def distance(instance):
            x, y = components[instance][1]
            return (abs(x - px) + abs(y - py)) / 1000.0

        nearest = min(members, key=distance)
        verdict = "" if distance(end) <= distance(nearest) else f"  NOT NEAREST, nearest {nearest}"
        status |= bool(verdict)
        print(f"{chain:>5} {len(members):>6} {distance(end):>8.3f} {distance(nearest):>10.3f}  {end}{verdict}")
    sys.exit(status)


if __name__ == "__main__":
    main()
