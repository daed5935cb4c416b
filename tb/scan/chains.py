#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r'^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$')
MODULE = re.compile(r'^\s*module\s+(\w+)')
KEYWORDS = {'module', 'endmodule', 'wire', 'input', 'output', 'inout', 'assign', 'reg'}


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r'//.*', '', source.read())
        self.name = None
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            match = MODULE.match(statement)
            if match:
                if self.name is not None:
                    sys.exit(f'{path}: one flat module expected')
                self.name = match.group(1)
                continue
            match = DECLARATION.match(statement)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                self.ports[name] = (direction, width)
                continue
            if statement.startswith('assign'):
                left, right = statement[len('assign'):].split('=')
                self.assigns[left.strip()] = right.strip()
                continue
            match = STATEMENT.match(statement)
            if match and match.group(1) not in KEYWORDS:
                master, name, body = match.groups()
                pins = {}
                for pin, net in CONNECTION.findall(body):
                    if net.startswith('{'):
                        bits = [bit.strip() for bit in net.strip('{}').split(',')]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f'{pin}[{index}]'] = bit
                    elif net:
                        pins[pin] = net.strip()
                self.instances[name] = (master, pins)


def read_directions(paths, macros):
    outputs = {}
    for path in paths:
        module = None
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                match = re.match(r'^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s+)?([\w\s,]+)', line)
                if match and module:
                    outputs[module] |= {name.strip() for name in match.group(1).split(',') if name.strip()}
    for macro in macros:
        outputs[macro.name] = {port for port, (direction, _) in macro.ports.items() if direction == 'output'}
    return outputs


def drivers(netlist, outputs):
    driven = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin.split('[')[0] in outputs.get(master, ()):
                driven[net] = (name, pin)
    return driven


def is_scan_flop(master, pins):
    return 'SI' in pins or master.startswith('SDF')


# back from scan_out to scan_in: flops, inversions and what stopped the walk
def trace(netlist, outputs, macros, chain):
    driven = drivers(netlist, outputs)
    net = f'scan_out[{chain}]'
    flops = 0
    inversions = 0
    seen = set()
    while True:
        net = netlist.assigns.get(net, net)
        if re.fullmatch(r'scan_in\[\d+\]', net):
            if net != f'scan_in[{chain}]':
                return flops, inversions, f'starts at {net}'
            return flops, inversions, None
        if net in seen:
            return flops, inversions, f'loops at {net}'
        seen.add(net)
        if net not in driven:
            return flops, inversions, f'net {net} has no driver'
        name, pin = driven[net]
        master, pins = netlist.instances[name]
        if master in macros:
            inner = int(re.search(r'\[(\d+)\]', pin).group(1))
            length, inverted = macros[master][inner]
            if length < 0:
                return flops, inversions, f'{master} chain {inner} is broken'
            flops += length
            inversions += inverted
            net = pins.get(f'scan_in[{inner}]')
        elif is_scan_flop(master, pins):
            flops += 1
            inversions += 1
            net = pins.get('SI')
        else:
            inputs = [each for port, each in pins.items() if port.split('[')[0] not in outputs.get(master, ())]
            if len(inputs) != 1:
                return flops, inversions, f'{name} ({master}) is not a buffer or inverter'
            inversions += master.startswith('INV')
            net = inputs[0]
        if net is None:
            return flops, inversions, f'{name} has an open scan input'


def scan_flops(netlist):
    return sum(is_scan_flop(master, pins) for master, pins in netlist.instances.values())


def chains_of(netlist, outputs, macros):
    count = netlist.ports['scan_out'][1]
    results = []
    for chain in range(count):
        flops, inversions, problem = trace(netlist, outputs, macros, chain)
        if problem:
            print(f'{netlist.name} chain {chain}: trace stops after {flops} flops, {problem}')
            results.append((-1, 0))
        else:
            results.append((flops, inversions % 2))
    return results


def main():
    parser = argparse.ArgumentParser(description='scan chains of a netlist, traced for the shift testbench')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--macro', action='append', default=[], help='netlist of a hardened block')
    parser.add_argument('--models', nargs='+', required=True, help='Verilog of the cells and other macros')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'axi_clk'])
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    blocks = [Netlist(path) for path in options.macro]
    design = Netlist(options.netlist)
    outputs = read_directions(options.models, blocks)

    macros = {}
    total = 0
    for block in blocks:
        macros[block.name] = chains_of(block, outputs, {})
        flops = scan_flops(block)
        count = sum(1 for master, _ in design.instances.values() if master == block.name)
        total += count * flops
        print(f'{block.name}: {flops} scan flops, {count} instances')
    total += scan_flops(design)
    chains = chains_of(design, outputs, macros)

    connections = []
    for port, (direction, _) in sorted(design.ports.items()):
        if direction != 'input':
            connections.append(f'.{port}({port if port == "scan_out" else ""})')
        elif port in options.clocks:
            connections.append(f'.{port}(shift_clock)')
        elif port == 'scan_en':
            connections.append(f".{port}(1'b1)")
        elif port == 'scan_in':
            connections.append(f'.{port}(scan_in)')
        else:
            connections.append(f".{port}('0)")

    with open(options.output, 'w') as out:
        out.write('// generated by tb/scan/chains.py from the netlist\n')
        out.write(f'localparam int CHAINS = {len(chains)};\n')
        out.write(f'localparam int SCAN_FLOPS = {total};\n')
        out.write(f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _ in chains)}}};\n")
        out.write(f"localparam bit EXPECTED_INVERSION [CHAINS] = '{{{', '.join(str(inverted) for _, inverted in chains)}}};\n")
        out.write('logic [CHAINS-1:0] scan_in;\n')
        out.write('wire [CHAINS-1:0] scan_out;\n')
        out.write(f'{design.name} dut (\n  ' + ',\n  '.join(connections) + '\n);\n')

    traced = sum(length for length, _ in chains if length > 0)
    print(f'{design.name}: {len(chains)} chains, {traced} of {total} scan flops traced')


if __name__ == '__main__':
    main()
