#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^\s*(pin|ff|latch|statetable)\s*\(\s*"?([^)]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*(\w+)\s+\\?[\w\[\].$/]+\s*\(')
LIBERTY_TOKEN = re.compile(r'\s*([A-Za-z_]\w*|[01]|[!*+^()|&])')


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(path, wanted, cells):
    cell = None
    group = None
    depth = 0
    with open_text(path) as lines:
        for line in lines:
            match = CELL.match(line)
            if match and match.group(1) in wanted:
                cell = {'name': match.group(1), 'pins': {}, 'ff': None, 'latch': None, 'icg': None}
                cells[cell['name']] = cell
                depth = 1
                group = None
                continue
            if cell is None:
                continue

            match = GROUP.match(line)
            if match and depth == 1:
                kind, names = match.groups()
                if kind == 'pin':
                    group = cell['pins'].setdefault(names, {})
                elif kind in ('ff', 'latch'):
                    group = {'states': [name.strip() for name in names.split(',')]}
                    cell[kind] = group
                else:
                    group = None

            match = ATTRIBUTE.match(line)
            if match:
                key, value = match.groups()
                if key == 'clock_gating_integrated_cell':
                    cell['icg'] = value.strip()
                elif group is not None and depth == 2 and key not in group:
                    group[key] = value.strip()

            depth += line.count('{') - line.count('}')
            if depth <= 0:
                cell = None
            elif depth == 1:
                group = None


def expression(text, cell_name):
    tokens = LIBERTY_TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        sys.exit(f'{cell_name}: cannot read function "{text}"')
    words = {'!': '~', '*': ' & ', '&': ' & ', '+': ' | ', '|': ' | ', '^': ' ^ ', '0': "1'b0", '1': "1'b1"}
    return ''.join(words.get(token, token) for token in tokens)


def model(cell):
    name = cell['name']
    pins = cell['pins']
    ports = [pin for pin, group in pins.items() if group.get('direction') in ('input', 'output')]
    lines = [f'module {name} ({", ".join(ports)});']
    for pin in ports:
        lines.append(f'  {pins[pin]["direction"]} {pin};')

    if cell['icg']:
        if cell['icg'] != 'latch_posedge_precontrol':
            sys.exit(f'{name}: clock gate of kind {cell["icg"]} has no model')
        role = {key: pin for pin, group in pins.items() for key in group
                if key.startswith('clock_gate_') and key.endswith('_pin')}
        clock = role['clock_gate_clock_pin']
        enable = role['clock_gate_enable_pin']
        test = role['clock_gate_test_pin']
        output = role['clock_gate_out_pin']
        lines += [
            '  reg open;',
            f'  always @* if (!{clock}) open = {enable} | {test};',
            f'  assign {output} = {clock} & open;',
        ]
    else:
        for kind in ('ff', 'latch'):
            group = cell[kind]
            if group is None:
                continue
            if any(key in group for key in ('clear', 'preset')):
                sys.exit(f'{name}: flops with clear or preset have no model')
            state, complement = group['states']
            lines.append(f'  reg {state};')
            lines.append(f'  wire {complement} = ~{state};')
            if kind == 'ff':
                clock = group['clocked_on']
                edge = f'negedge {clock[1:]}' if clock.startswith('!') else f'posedge {clock}'
                lines.append(f'  always @({edge}) {state} <= {expression(group["next_state"], name)};')
            else:
                enable = expression(group['enable'], name)
                lines.append(f'  always @* if ({enable}) {state} = {expression(group["data_in"], name)};')
        for pin in ports:
            group = pins[pin]
            if group['direction'] == 'output':
                function = group.get('function')
                if function is None:
                    sys.exit(f'{name}: output {pin} has no function')
                lines.append(f'  assign {pin} = {expression(function, name)};')

    lines.append('endmodule')
    return '\n'.join(lines)


def used_cells(netlists):
    modules = set()
    names = set()
    for path in netlists:
        with open(path) as text:
            for line in text:
                if line.startswith('module'):
                    modules.add(line.split()[1].split('(')[0])
                match = INSTANCE.match(line)
                if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                    names.add(match.group(1))
    return names - modules


def main():
    parser = argparse.ArgumentParser(description='zero-delay models of the cells that netlists use, from Liberty')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--macros', nargs='*', default=[], help='modules modelled elsewhere')
    parser.add_argument('--models', nargs='*', default=[], help='Verilog whose cell models are used instead')
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    provided = set()
    for path in options.models:
        with open(path) as text:
            provided |= {match.group(1) for match in re.finditer(r'^\s*module\s+(\w+)', text.read(), re.M)}
    wanted = used_cells(options.netlist) - set(options.macros) - provided
    cells = {}
    for path in options.liberty:
        read_liberty(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f'no Liberty cell for: {" ".join(missing)}')

    with open(options.output, 'w') as out:
        out.write('// generated by tb/scan/cell_models.py from the Liberty files\n')
        out.write('`timescale 1ns/1ps\n\n')
        for name in sorted(cells):
            out.write(model(cells[name]) + '\n\n')
    print(f'{len(cells)} cell models in {options.output}')


if __name__ == '__main__':
    main()
