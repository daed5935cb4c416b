#!/usr/bin/env python3
import argparse
import copy
import os
import re
import sys
import time
from collections import Counter, defaultdict

import compare
import liberty
import logic
import netlist as verilog
import placement

CLOCK = re.compile(r'create_clock\b.*?-name\s+\{?(\w+)\}?.*?\[get_ports\s+\{?(\w+)\}?\]')
SOURCE = re.compile(r'^\s*source\s+(\S+)')


PROCS = '''set block [ord::get_db_block]
set db [ord::get_db]

proc eco_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "patch: no [string tolower $kind] $name in the database"
  }
  return $object
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "patch: instance $name exists already"
  }
  odb::dbInst_create $::block $cell $name
}

proc eco_connect {name pin net} {
  set iterm [[eco_find Inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  $iterm connect [eco_find Net $net]
}

# the start must be as the netlist that the patch was computed from
proc eco_reconnect {name pin old new} {
  set iterm [[eco_find Inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    error "patch: $name/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [eco_find Net $new]
}

proc eco_remove {name} {
  set inst [eco_find Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      error "patch: $name still drives [$net getName]"
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
  set net [eco_find Net $name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "patch: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

'''


class PatchError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description='copies the cones of new and changed registers from a new netlist into a routed start')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--start', required=True, help='netlist of the routed start')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed start')
    parser.add_argument('--output', required=True, help='folder of the edit script and lists')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--sdc', required=True, help='constraints that create the clocks')
    parser.add_argument('--scan-cell', default='SDFHx1_ASAP7_75t_R')
    parser.add_argument('--scan-enable', default='SE=scan_en', help='PIN=PORT of the new flops')
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'], help='PORT=VALUE in functional mode')
    parser.add_argument('--ignore-ports', nargs='*', default=['scan_out'], help='outputs left uncompared')
    parser.add_argument('--ignore-pins', nargs='*', default=['scan_in'], help='macro inputs left uncompared')
    parser.add_argument('--tie-cells', nargs=4, default=['TIELOx1_ASAP7_75t_L', 'L', 'TIEHIx1_ASAP7_75t_L', 'H'])
    parser.add_argument('--prefix', default='slips_eco_')
    return parser.parse_args()


def read_clocks(path, seen=None):
    """port -> clock name, from create_clock in the constraints and the files they source"""
    seen = seen if seen is not None else set()
    clocks = {}
    if path in seen or not os.path.exists(path):
        return clocks
    seen.add(path)
    with open(path) as file:
        for line in file:
            match = CLOCK.search(line)
            if match:
                clocks[match.group(2)] = match.group(1)
            match = SOURCE.match(line)
            if match:
                clocks.update(read_clocks(match.group(1), seen))
    return clocks


def held_values(pairs):
    values = {}
    for pair in pairs:
        port, _, value = pair.partition('=')
        values[port] = int(value)
    return values


class Patch:
    def __init__(self, new, start, layout, arguments, log):
        self.new = new
        self.start = start
        self.layout = layout
        self.arguments = arguments
        self.log = log
        self.prefix = arguments.prefix
        self.cells = start.cells
        self.buffers = {}
        self.nets = []
        self.instances = []
        self.reconnected = []
        self.removed = []
        self.removed_nets = []
        self.touched = set()
        self.gained = set()

    # start side

    def buffer_polarity(self, instance):
        """0 for a buffer, 1 for an inverter, None for any other cell"""
        master = instance.master
        if master not in self.buffers:
            cell = self.cells[master]
            polarity = None
            if cell.kind == 'logic' and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                tree = liberty.parse_function(cell.pins[cell.outputs[0]]['function'])
                if tree == ('var', cell.inputs[0]):
                    polarity = 0
                elif tree == ('not', ('var', cell.inputs[0])):
                    polarity = 1
            self.buffers[master] = polarity
        return self.buffers[master]

    def tree(self, root):
        """Nets of the same polarity as the root that carry loads other than the tree's own buffers. A net on a
        port is never one, so that a new load lands neither on a tree's root nor beyond a port buffer."""
        candidates = []
        seen = set()
        stack = [(root, 0)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            carries = False
            for instance, pin in self.start.loads.get(net, []):
                if instance is None:
                    continue
                polarity = self.buffer_polarity(instance)
                if polarity is None:
                    carries = True
                    continue
                output = instance.pins.get(self.cells[instance.master].outputs[0])
                if output is not None:
                    stack.append((output, parity ^ polarity))
            if parity == 0 and carries and net not in self.start.netlist.ports:
                candidates.append(net)
        return candidates or [root]

    def driver_location(self, net):
        found = self.start.driver(net)
        if found is None:
            return None
        instance, pin = found
        if instance is None:
            return self.layout.port(pin)
        return self.layout.location(instance.name, pin)

    # new side

    def collect(self, targets, added):
        """the logic of the new netlist that the targets' next state needs, up to the start's boundary"""
        self.cone = {}
        self.used = set()
        self.boundary = {}
        self.constants = []
        stack = [net for name in targets for net in self.data_nets(self.new, self.new.netlist.instances[name])]
        while stack:
            net = stack.pop()
            if net is None or net in verilog.CONSTANTS or net in self.used:
                continue
            self.used.add(net)
            found = self.new.driver(net)
            if found is None:
                raise PatchError('net %s of the new netlist has no driver' % net)
            instance, pin = found
            if instance is None:
                self.boundary[net] = ('port', pin)
                continue
            kind = self.new.kind(instance)
            if kind == 'register':
                if instance.name not in added:
                    self.boundary[net] = ('register', instance.name, pin)
            elif kind == 'macro':
                self.boundary[net] = ('macro', instance.name, pin)
            elif kind == 'gate':
                raise PatchError('the cone meets the clock gate output %s/%s' % (instance.name, pin))
            else:
                self.cone[instance.name] = instance
                for input_pin in self.cells[instance.master].inputs:
                    stack.append(instance.pins.get(input_pin))
        self.internal = self.used - set(self.boundary)
        self.names = {}
        taken = set(self.start.drivers) | set(self.start.loads)
        for net in sorted(self.internal) + sorted(self.boundary):
            name = self.prefix + net.replace('\\', '').replace('[', '_').replace(']', '_')
            if name in taken:
                raise PatchError('the new net name %s is taken' % name)
            taken.add(name)
            self.names[net] = name
        self.log('cone: %d cells, %d internal nets, %d boundary nets (%s)' % (
            len(self.cone), len(self.internal), len(self.boundary),
            ', '.join('%d %s' % (count, kind) for kind, count in
                      sorted(Counter(entry[0] for entry in self.boundary.values()).items()))))

    def data_nets(self, design, instance):
        cell = design.cells[instance.master]
        return [instance.pins.get(pin) for pin in cell.inputs if pin != cell.ff['clocked_on']]

    def roots(self):
        """start nets of the boundary points, and their candidates"""
        self.candidates = {}
        self.anchors = {}
        start_instances = self.start.netlist.instances
        for net, entry in sorted(self.boundary.items()):
            if entry[0] == 'port':
                root = entry[1] if entry[1] in self.start.netlist.ports else None
                if root is None:
                    raise PatchError('the start lacks the port %s' % entry[1])
            else:
                instance = start_instances.get(entry[1])
                if instance is None:
                    raise PatchError('the start lacks %s, which the cone meets' % entry[1])
                root = instance.pins.get(entry[2])
                if root is None:
                    root = self.names[net]
                    self.nets.append(root)
                    self.instances_pins_on_start.append((entry[1], entry[2], root))
                    self.candidates[net] = [root]
                    continue
            candidates = self.tree(root)
            self.candidates[net] = candidates
            if len(candidates) == 1 and entry[0] != 'port':
                location = self.driver_location(candidates[0])
                if location:
                    self.anchors[net] = location
        trees = {net: len(found) for net, found in self.candidates.items() if len(found) > 1}
        self.log('boundary: %d nets in the start, %d of them buffer trees (%s)' % (
            len(self.candidates), len(trees), ', '.join('%s %d' % item for item in sorted(trees.items())[:12])))

    def estimate(self, targets, added):
        """locations of the new cells, each at the mean of its neighbours, with the start pins held"""
        neighbours = defaultdict(list)
        members = defaultdict(list)
        fixed = defaultdict(list)
        for name, instance in self.cone.items():
            for pin, net in instance.pins.items():
                if net in self.used:
                    members[net].append(name)
        for name in targets:
            instance = self.new.netlist.instances[name]
            for pin, net in instance.pins.items():
                if net not in self.used:
                    continue
                if name in added:
                    members[net].append(name)
                else:
                    location = self.layout.location(name)
                    if location:
                        fixed[net].append(location)
        for net, names in members.items():
            # ports and buffer trees reach everywhere, so they place nothing
            if net in self.boundary and net not in self.anchors:
                continue
            points = list(fixed[net])
            if net in self.anchors:
                points.append(self.anchors[net])
            for name in names:
                neighbours[name].extend(('node', other) for other in names if other != name)
                neighbours[name].extend(('fixed', point) for point in points)
        everything = [point for points in fixed.values() for point in points] + list(self.anchors.values())
        if everything:
            centre = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
        else:
            centre = (0.0, 0.0)
        self.location = {name: centre for name in set(self.cone) | set(added)}
        for _ in range(200):
            moved = {}
            for name, links in neighbours.items():
                if not links:
                    continue
                xs = ys = 0.0
                for kind, value in links:
                    x, y = self.location[value] if kind == 'node' else value
                    xs += x
                    ys += y
                moved[name] = (xs / len(links), ys / len(links))
            self.location.update(moved)
        for name in targets:
            if name not in added:
                self.location[name] = self.layout.location(name) or centre

    def nearest(self, candidates, location):
        best = None
        for net in candidates:
            place = self.driver_location(net)
            distance = abs(place[0] - location[0]) + abs(place[1] - location[1]) if place else float('inf')
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    def connection(self, net, location, load):
        """the start net or new net that a load of the copy takes for a net of the new netlist"""
        if net in self.internal:
            return self.names[net]
        if net in self.boundary:
            chosen = self.nearest(self.candidates[net], location)
            self.gained.add(chosen)
            self.choices[self.boundary[net][0]] += 1
            self.picks[net][chosen] += 1
            return chosen
        raise PatchError('net %s of %s is outside the copy' % (net, load))

    def tie(self, value, location):
        master, pin = self.arguments.tie_cells[0:2] if value == '0' else self.arguments.tie_cells[2:4]
        name = '%stie_%d' % (self.prefix, len(self.constants))
        net = name + '_' + pin
        self.constants.append(name)
        self.nets.append(net)
        self.instances.append((name, master, {pin: net}, 'tie'))
        self.location[name] = location
        return net

    def build(self, targets, added, changed):
        self.instances_pins_on_start = []
        self.collect(targets, added)
        self.roots()
        self.estimate(targets, added)
        self.choices = Counter()
        self.picks = defaultdict(Counter)
        for net in sorted(self.internal):
            self.nets.append(self.names[net])
        for name in sorted(self.cone):
            instance = self.cone[name]
            cell = self.cells[instance.master]
            location = self.location[name]
            pins = {}
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if cell.direction(pin) == 'output':
                    if net in self.internal:
                        pins[pin] = self.names[net]
                elif net in verilog.CONSTANTS:
                    pins[pin] = self.tie(net, location)
                else:
                    pins[pin] = self.connection(net, location, name)
            if self.prefix + name in self.start.netlist.instances:
                raise PatchError('the new instance name %s%s is taken' % (self.prefix, name))
            self.instances.append((self.prefix + name, instance.master, pins, 'logic'))

        scan_pin, _, scan_port = self.arguments.scan_enable.partition('=')
        if scan_port not in self.start.netlist.ports:
            raise PatchError('the start has no port %s' % scan_port)
        scan_candidates = self.tree(scan_port)
        self.candidates.setdefault(scan_port, scan_candidates)
        scan_cell = self.cells.get(self.arguments.scan_cell)
        if scan_cell is None or not scan_cell.ff:
            raise PatchError('%s is no flop of the libraries' % self.arguments.scan_cell)
        for name in sorted(added):
            instance = self.new.netlist.instances[name]
            synthesized = self.cells[instance.master]
            location = self.location[name]
            pins = {}
            for pin, net in instance.pins.items():
                if pin == synthesized.ff['clocked_on'] or net is None:
                    continue
                if pin not in scan_cell.pins:
                    raise PatchError('%s has no pin %s of %s' % (self.arguments.scan_cell, pin, instance.master))
                if synthesized.direction(pin) == 'output':
                    if net in self.internal:
                        pins[pin] = self.names[net]
                elif net in verilog.CONSTANTS:
                    pins[pin] = self.tie(net, location)
                else:
                    pins[pin] = self.connection(net, location, name)
            chosen = self.nearest(scan_candidates, location)
            pins[scan_pin] = chosen
            self.gained.add(chosen)
            self.picks[scan_port][chosen] += 1
            self.instances.append((name, self.arguments.scan_cell, pins, 'register'))

        for name in sorted(changed):
            instance = self.new.netlist.instances[name]
            cell = self.cells[instance.master]
            start_instance = self.start.netlist.instances[name]
            for pin in cell.inputs:
                if pin == cell.ff['clocked_on']:
                    continue
                net = instance.pins.get(pin)
                old = start_instance.pins.get(pin)
                if net in verilog.CONSTANTS:
                    target = self.tie(net, self.location[name])
                else:
                    target = self.connection(net, self.location[name], name)
                self.reconnected.append((name, pin, old, target))
                if old is not None:
                    self.touched.add(old)
        self.log('connections to the start: %s' % ', '.join(
            '%d to %s nets' % (count, kind) for kind, count in sorted(self.choices.items())))
        for net, picks in sorted(self.picks.items()):
            entry = self.boundary.get(net, ('port', net))
            if entry[0] == 'port' or len(self.candidates[net]) > 1:
                self.log('  %s %s: %d candidates, %s' % (
                    entry[0], ' '.join(entry[1:]), len(self.candidates[net]),
                    ', '.join('%d on %s' % (count, chosen) for chosen, count in sorted(picks.items()))))
        self.sweep()

    def protected(self, clocks):
        """start cells that the sweep keeps, which are sequential cells, macros, clock trees and port cells"""
        keep = set()
        for name, kind in self.start.kinds.items():
            if kind != 'logic' or not self.cells[self.start.netlist.instances[name].master].outputs:
                keep.add(name)
        stack = [port for port in clocks if port in self.start.netlist.ports]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.start.loads.get(net, []):
                if instance is None:
                    continue
                keep.add(instance.name)
                kind = self.start.kind(instance)
                if kind == 'gate' or (kind == 'logic' and self.buffer_polarity(instance) is not None):
                    for output in self.cells[instance.master].outputs:
                        if instance.pins.get(output):
                            stack.append(instance.pins[output])
        for port in self.start.netlist.ports:
            for instance, pin in self.start.loads.get(port, []) + self.start.drivers.get(port, []):
                if instance is not None:
                    keep.add(instance.name)
        return keep

    def sweep(self):
        loads = {net: {(instance.name if instance else None, pin) for instance, pin in found}
                 for net, found in self.start.loads.items()}
        for name, master, pins, kind in self.instances:
            cell = self.cells[master]
            for pin, net in pins.items():
                if cell.direction(pin) != 'output':
                    loads.setdefault(net, set()).add((name, pin))
        for name, pin, old, target in self.reconnected:
            if old is not None:
                loads[old].discard((name, pin))
            loads.setdefault(target, set()).add((name, pin))
        keep = self.protected(self.arguments.clocks)
        queue = [self.start.driver(old) for _, _, old, _ in self.reconnected if old is not None]
        removed = set()
        while queue:
            found = queue.pop(0)
            if found is None or found[0] is None:
                continue
            instance = found[0]
            if instance.name in removed or instance.name in keep:
                continue
            cell = self.cells[instance.master]
            outputs = [instance.pins.get(pin) for pin in cell.outputs]
            if any(net is not None and (loads.get(net) or net in self.start.netlist.ports) for net in outputs):
                continue
            removed.add(instance.name)
            self.removed.append((instance.name, instance.master))
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None or net in verilog.CONSTANTS:
                    continue
                loads[net].discard((instance.name, pin))
                self.touched.add(net)
                if not loads[net]:
                    queue.append(self.start.driver(net))
            for net in outputs:
                if net is not None:
                    self.touched.add(net)
        for net in sorted(self.touched):
            found = self.start.driver(net)
            driven = found is not None and (found[0] is None or found[0].name not in removed)
            if not driven and not loads.get(net) and net not in self.start.netlist.ports:
                self.removed_nets.append(net)
        self.touched |= self.gained
        self.touched -= set(self.removed_nets)
        self.touched -= set(self.nets)
        self.log('sweep: %d start cells removed, %d start nets removed, %d start nets touched' % (
            len(self.removed), len(self.removed_nets), len(self.touched)))

    def apply(self, netlist):
        """the patched netlist, for the check against the new one"""
        patched = verilog.Netlist(netlist.name)
        patched.ports = dict(netlist.ports)
        patched.ranges = dict(netlist.ranges)
        removed = {name for name, _ in self.removed}
        for name, instance in netlist.instances.items():
            if name not in removed:
                patched.instances[name] = copy.copy(instance)
                patched.instances[name].pins = dict(instance.pins)
        for name, pin, net in self.instances_pins_on_start:
            patched.instances[name].pins[pin] = net
        for name, master, pins, kind in self.instances:
            instance = verilog.Instance(name, master)
            instance.pins = dict(pins)
            patched.instances[name] = instance
        for name, pin, old, target in self.reconnected:
            patched.instances[name].pins[pin] = target
        return patched


def tcl_name(name):
    if re.search(r'[\s{}]', name):
        raise PatchError('name %r cannot be written into the edit script' % name)
    return '{%s}' % name


def write_outputs(patch, folder, added, changed, clocks, new, layout, log):
    os.makedirs(folder, exist_ok=True)

    def area(master):
        width, height = layout.sizes.get(master, (0.0, 0.0))
        return width * height

    lines = ['# generated by eco/slips/patch.py from %s against %s' % (patch.arguments.new, patch.arguments.start),
             PROCS,
             '# new nets']
    lines += ['eco_net %s' % tcl_name(net) for net in patch.nets]
    lines += ['', '# new cells, unplaced']
    lines += ['eco_cell %s %s' % (tcl_name(name), master) for name, master, _, _ in patch.instances]
    lines += ['', '# start pins without a net']
    lines += ['eco_connect %s %s %s' % (tcl_name(name), pin, tcl_name(net))
              for name, pin, net in patch.instances_pins_on_start]
    lines += ['', '# pins of the new cells']
    for name, master, pins, _ in patch.instances:
        for pin in sorted(pins):
            lines.append('eco_connect %s %s %s' % (tcl_name(name), pin, tcl_name(pins[pin])))
    lines += ['', '# next state of the changed registers']
    for name, pin, old, target in patch.reconnected:
        if old is None:
            lines.append('eco_connect %s %s %s' % (tcl_name(name), pin, tcl_name(target)))
        else:
            lines.append('eco_reconnect %s %s %s %s' % (tcl_name(name), pin, tcl_name(old), tcl_name(target)))
    lines += ['', '# start cells without a load, loads first']
    lines += ['eco_remove %s' % tcl_name(name) for name, _ in patch.removed]
    lines += ['', '# start nets without pins']
    lines += ['eco_remove_net %s' % tcl_name(net) for net in patch.removed_nets]
    lines += ['', 'puts "patch: %d cells and %d nets added, %d registers changed, %d cells and %d nets removed"' % (
        len(patch.instances), len(patch.nets), len(patch.reconnected), len(patch.removed), len(patch.removed_nets))]
    with open(os.path.join(folder, 'patch.tcl'), 'w') as file:
        file.write('\n'.join(lines) + '\n')

    def listing(name, rows):
        with open(os.path.join(folder, name), 'w') as file:
            file.write(''.join(' '.join(row) + '\n' for row in rows))

    listing('added_cells.txt', [(name, master) for name, master, _, _ in patch.instances])
    registers = []
    for name in sorted(added):
        port, gate, inverted = new.clock_source(new.netlist.instances[name])
        if port not in clocks or inverted:
            raise PatchError('%s is clocked from %s, which is no clock of the constraints' % (name, port))
        registers.append((name, clocks[port], gate or '-'))
    listing('added_registers.txt', registers)
    listing('changed_registers.txt', [(name,) for name in sorted(changed)])
    listing('removed_cells.txt', patch.removed)
    listing('touched_nets.txt', [(net,) for net in sorted(patch.touched)])
    listing('removed_nets.txt', [(net,) for net in patch.removed_nets])
    listing('new_nets.txt', [(net,) for net in patch.nets])

    kinds = Counter(kind for _, _, _, kind in patch.instances)
    summary = [
        ('registers_added', len(added)),
        ('registers_changed', len(changed)),
        ('cells_added', len(patch.instances)),
        ('cells_added_registers', kinds['register']),
        ('cells_added_logic', kinds['logic']),
        ('cells_added_ties', kinds['tie']),
        ('cells_added_area_um2', '%.3f' % sum(area(master) for _, master, _, _ in patch.instances)),
        ('cells_removed', len(patch.removed)),
        ('cells_removed_area_um2', '%.3f' % sum(area(master) for _, master in patch.removed)),
        ('start_nets_touched', len(patch.touched)),
        ('start_nets_removed', len(patch.removed_nets)),
        ('new_nets', len(patch.nets)),
    ]
    listing('summary.txt', [(key, str(value)) for key, value in summary])
    log('masters added: %s' % ', '.join('%s %d' % item for item in sorted(
        Counter(master for _, master, _, _ in patch.instances).items())))


OUTPUTS = ('patch.tcl', 'added_cells.txt', 'added_registers.txt', 'changed_registers.txt', 'removed_cells.txt',
           'touched_nets.txt', 'removed_nets.txt', 'new_nets.txt', 'summary.txt')


def main():
    args = arguments()
    began = time.time()
    for name in OUTPUTS:
        if os.path.exists(os.path.join(args.output, name)):
            os.remove(os.path.join(args.output, name))

    def log(text):
        print('[%6.1f s] %s' % (time.time() - began, text), flush=True)

    cells = liberty.read(args.liberty)
    new_netlist = verilog.read(args.new)
    start_netlist = verilog.read(args.start)
    layout = placement.Layout()
    for lef in args.lef:
        layout.read_lef(lef)
    layout.read_def(args.def_file)
    args.clocks = read_clocks(args.sdc)
    if not args.clocks:
        raise PatchError('%s creates no clock' % args.sdc)
    log('read %d cells of the libraries, %d new and %d start instances, %d placed components, clocks %s' % (
        len(cells), len(new_netlist.instances), len(start_netlist.instances), len(layout.components),
        ' '.join('%s=%s' % (clock, port) for port, clock in sorted(args.clocks.items()))))

    # register by register against the start
    held = held_values(args.hold)
    aig = logic.Aig()
    new = logic.Design('new', new_netlist, cells, aig, held)
    start = logic.Design('start', start_netlist, cells, aig, held)
    new_points = new.points(args.ignore_ports, args.ignore_pins)
    start_points = start.points(args.ignore_ports, args.ignore_pins)
    folder = os.path.join(args.output, 'work', 'compare')
    result = compare.compare(aig, new_points, start_points, folder, log=log)
    added = [point[4:] for point in result.only_first if point.startswith('reg:')]
    changed = sorted(point[4:] for point in list(result.different) + result.undecided if point.startswith('reg:'))
    faults = [point for point in result.only_first if not point.startswith('reg:')]
    faults += ['%s only in the start' % point for point in result.only_second]
    faults += ['%s differs' % point for point in list(result.different) + result.undecided
               if not point.startswith('reg:')]
    for point in sorted(result.different):
        log('different: %s (%s)' % (point, result.different[point]))
    for point in result.undecided:
        log('undecided, taken as changed: %s' % point)
    for name in set(new.of('register')) & set(start.of('register')):
        if new.state_variable(new.netlist.instances[name]) != start.state_variable(start.netlist.instances[name]):
            faults.append('%s holds another state variable in the start' % name)
        first = new.clock_source(new.netlist.instances[name])
        second = start.clock_source(start.netlist.instances[name])
        if first != second:
            faults.append('%s is clocked from %s in the new netlist and from %s in the start' % (name, first, second))
    if faults:
        raise PatchError('the patch covers registers alone: %s' % '; '.join(faults[:10]))
    log('registers: %d added, %d changed, %d equal' % (
        len(added), len(changed), sum(1 for point in result.equal if point.startswith('reg:'))))

    patch = Patch(new, start, layout, args, log)
    patch.build(added + changed, set(added), changed)

    # the patched netlist against the new one, every point
    patched = logic.Design('patched', patch.apply(start_netlist), cells, aig, held)
    check = compare.compare(aig, new_points, patched.points(args.ignore_ports, args.ignore_pins),
                            os.path.join(args.output, 'work', 'check'), log=log)
    problems = check.only_first + check.only_second + sorted(check.different) + check.undecided
    if problems:
        raise PatchError('the patched start differs from the new netlist at %d points, such as %s' % (
            len(problems), ' '.join(problems[:5])))
    log('check: the patched start equals the new netlist at all %d points' % len(check.equal))

    write_outputs(patch, args.output, added, changed, args.clocks, new, layout, log)
    log('written %s' % args.output)


if __name__ == '__main__':
    try:
        main()
    except PatchError as error:
        print('patch.py: %s' % error, file=sys.stderr)
        sys.exit(1)
