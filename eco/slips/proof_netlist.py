#!/usr/bin/env python3
import argparse
import re
import sys

import netlist as verilog
from patch import read_clocks


def arguments():
    parser = argparse.ArgumentParser(
        description='copies a patched netlist with the clocks of the new flops connected and their scan inputs tied '
                    'low, for an equivalence proof ahead of the scan and clock stages')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--registers', required=True, help='added_registers.txt of the patch')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--gate-output', default='GCLK')
    return parser.parse_args()


def main():
    args = arguments()
    ports = {clock: port for port, clock in read_clocks(args.sdc).items()}
    design = verilog.read(args.netlist)
    with open(args.netlist) as file:
        text = file.read()
    count = 0
    with open(args.registers) as file:
        for line in file:
            if not line.strip():
                continue
            name, clock, gate = line.split()
            if gate == '-':
                net = ports[clock]
            else:
                net = design.instances[gate].pins.get(args.gate_output)
                if net is None:
                    sys.exit('proof_netlist.py: the clock gate %s drives no net' % gate)
            instance = design.instances.get(name)
            if instance is None:
                sys.exit('proof_netlist.py: %s is not in %s' % (name, args.netlist))
            if instance.pins.get('CLK') or instance.pins.get('SI'):
                sys.exit('proof_netlist.py: %s has CLK or SI connected already' % name)
            pattern = re.compile(r'(\\%s\s+\()' % re.escape(name.replace('\\', '')))
            text, found = pattern.subn(lambda match: "%s.CLK(%s),\n    .SI(1'b0),\n    " % (match.group(1), net), text)
            if found != 1:
                sys.exit('proof_netlist.py: %s found %d times in %s' % (name, found, args.netlist))
            count += 1
    with open(args.output, 'w') as file:
        file.write(text)
    print('proof_netlist.py: %d flops clocked in %s' % (count, args.output))


if __name__ == '__main__':
    main()
