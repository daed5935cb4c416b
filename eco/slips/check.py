#!/usr/bin/env python3
import argparse
import sys
import time

import compare
import liberty
import logic
import netlist as verilog


def arguments():
    parser = argparse.ArgumentParser(
        description='compares a netlist with a reference, register by register, in functional mode')
    parser.add_argument('--reference', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--work', required=True, help='folder of the miters')
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'])
    parser.add_argument('--ignore-ports', nargs='*', default=['scan_out'])
    parser.add_argument('--ignore-pins', nargs='*', default=['scan_in'])
    parser.add_argument('--unclocked', help='list of registers whose clock pin may be open (first word a line)')
    return parser.parse_args()


def main():
    args = arguments()
    began = time.time()

    def log(text):
        print('[%6.1f s] %s' % (time.time() - began, text), flush=True)

    cells = liberty.read(args.liberty)
    held = {port: int(value) for port, _, value in (pair.partition('=') for pair in args.hold)}
    aig = logic.Aig()
    reference = logic.Design('reference', verilog.read(args.reference), cells, aig, held)
    design = logic.Design('netlist', verilog.read(args.netlist), cells, aig, held)
    result = compare.compare(aig, reference.points(args.ignore_ports, args.ignore_pins),
                             design.points(args.ignore_ports, args.ignore_pins), args.work, log=log)

    unclocked = set()
    if args.unclocked:
        with open(args.unclocked) as file:
            unclocked = {line.split()[0] for line in file if line.strip()}
    clocks = []
    open_clocks = []
    for name in sorted(set(reference.of('register')) & set(design.of('register'))):
        first = reference.clock_source(reference.netlist.instances[name])
        second = design.clock_source(design.netlist.instances[name])
        if first == second:
            continue
        if name in unclocked and second[0] is None:
            open_clocks.append(name)
        else:
            clocks.append('%s: %s against %s' % (name, first, second))

    faults = ['only in the reference: %s' % point for point in result.only_first]
    faults += ['only in the netlist: %s' % point for point in result.only_second]
    faults += ['different (%s): %s' % (how, point) for point, how in sorted(result.different.items())]
    faults += ['undecided: %s' % point for point in result.undecided]
    faults += ['clock differs, %s' % line for line in clocks]
    for fault in faults:
        print(fault)
    kinds = {}
    for point in result.equal:
        kinds[point.split(':')[0]] = kinds.get(point.split(':')[0], 0) + 1
    print('equal: %s (%d by hashing, %d by SAT sweeping, %d by SAT)' % (
        ', '.join('%d %s' % (count, kind) for kind, count in sorted(kinds.items())),
        result.count('hashing'), result.count('sweeping'), result.count('SAT')))
    if open_clocks:
        print('clock pins open, as listed: %d registers' % len(open_clocks))
    print('%d passed, %d failed' % (len(result.equal), len(faults)))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
