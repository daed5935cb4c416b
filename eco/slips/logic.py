import fnmatch
import random

import liberty
import netlist as verilog

FALSE = 0
TRUE = 1


class Aig:
    """and-inverter graph shared by both designs, so that like logic hashes to like literals"""

    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.names = {0: 'false'}
        self.inputs = {}
        self.table = {}

    def input(self, name):
        literal = self.inputs.get(name)
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.inputs[name] = literal
            self.names[literal >> 1] = name
        return literal

    def and_(self, a, b):
        if a > b:
            a, b = b, a
        if a == FALSE or a == b ^ 1:
            return FALSE
        if a == TRUE or a == b:
            return b
        # one-level absorption, so that a scan mux held in functional mode hashes like a plain flop's input
        for x, y in ((a, b), (b, a)):
            node = y >> 1
            if self.left[node] <= 0:
                continue
            fanins = (self.left[node], self.right[node])
            if y & 1:
                if x ^ 1 in fanins:
                    return x
            else:
                if x in fanins:
                    return y
                if x ^ 1 in fanins:
                    return FALSE
        key = (a, b)
        literal = self.table.get(key)
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[key] = literal
        return literal

    def or_(self, a, b):
        return self.and_(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.or_(self.and_(a, b ^ 1), self.and_(a ^ 1, b))

    def evaluate(self, tree, values):
        operator = tree[0]
        if operator == 'var':
            return values[tree[1]]
        if operator == 'const':
            return tree[1]
        if operator == 'not':
            return self.evaluate(tree[1], values) ^ 1
        left = self.evaluate(tree[1], values)
        right = self.evaluate(tree[2], values)
        if operator == 'and':
            return self.and_(left, right)
        if operator == 'or':
            return self.or_(left, right)
        return self.xor(left, right)

    def cone(self, literals):
        """nodes in the fan-in of the literals, fan-ins first"""
        seen = set()
        order = []
        stack = [(literal >> 1, False) for literal in literals]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                order.append(node)
                continue
            if node in seen:
                continue
            seen.add(node)
            stack.append((node, True))
            if self.left[node] > 0:
                stack.append((self.right[node] >> 1, False))
                stack.append((self.left[node] >> 1, False))
        return order

    def simulate(self, literals, rounds=4, width=256, seed=1):
        """literal -> words of random patterns, one a round"""
        generator = random.Random(seed)
        order = self.cone(literals)
        mask = (1 << width) - 1
        results = {literal: [] for literal in literals}
        for _ in range(rounds):
            values = {0: 0}
            for node in order:
                if node == 0:
                    continue
                if self.left[node] < 0:
                    values[node] = generator.getrandbits(width)
                    continue
                a, b = self.left[node], self.right[node]
                value_a = values[a >> 1] ^ (mask if a & 1 else 0)
                value_b = values[b >> 1] ^ (mask if b & 1 else 0)
                values[node] = value_a & value_b
            for literal in literals:
                results[literal].append(values[literal >> 1] ^ (mask if literal & 1 else 0))
        return results

    def write_aiger(self, path, outputs):
        """writes binary AIGER of the outputs' cones without names, and returns the input names in file order"""
        order = [node for node in self.cone([literal for literal, _ in outputs]) if node]
        inputs = [node for node in order if self.left[node] < 0]
        ands = [node for node in order if self.left[node] > 0]
        index = {0: 0}
        for position, node in enumerate(inputs + ands):
            index[node] = position + 1

        def mapped(literal):
            return 2 * index[literal >> 1] + (literal & 1)

        def number(value):
            encoded = bytearray()
            while value >= 0x80:
                encoded.append((value & 0x7f) | 0x80)
                value >>= 7
            encoded.append(value)
            return encoded

        body = bytearray()
        for node in ands:
            left = 2 * index[node]
            first, second = sorted((mapped(self.left[node]), mapped(self.right[node])), reverse=True)
            body += number(left - first) + number(first - second)
        with open(path, 'wb') as file:
            header = 'aig %d %d 0 %d %d\n' % (len(inputs) + len(ands), len(inputs), len(outputs), len(ands))
            file.write(header.encode())
            file.write(''.join('%d\n' % mapped(literal) for literal, _ in outputs).encode())
            file.write(bytes(body))
        return [self.names[node] for node in inputs]


def _matches(name, patterns):
    """a pattern names a bit, or a whole bus by its name"""
    base = name.split('[')[0]
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


ASSIGN = liberty.Cell('$assign')
ASSIGN.pins = {'A': {'direction': 'input'}, 'Y': {'direction': 'output', 'function': 'A'}}


class Design:
    """Logic of one netlist as literals of a shared graph. Registers, clock gates, macro outputs and free ports
    are its inputs, and held ports are constants."""

    def __init__(self, tag, netlist, cells, aig, held=None):
        self.tag = tag
        self.netlist = netlist
        self.cells = dict(cells)
        self.cells['$assign'] = ASSIGN
        self.aig = aig
        self.held = held or {}
        missing = sorted({instance.master for instance in netlist.instances.values()
                          if instance.master not in self.cells})
        if missing:
            raise ValueError('%s: no library has the cells %s' % (tag, ' '.join(missing[:10])))
        self.drivers, self.loads = netlist.drivers_and_loads(self.cells)
        self.values = {}
        self.functions = {}
        self.kinds = {name: self.cells[instance.master].kind for name, instance in netlist.instances.items()}

    def kind(self, instance):
        return self.kinds[instance.name]

    def of(self, kind):
        return {name: self.netlist.instances[name] for name, found in self.kinds.items() if found == kind}

    def function(self, master, pin):
        key = (master, pin)
        tree = self.functions.get(key)
        if tree is None:
            cell = self.cells[master]
            text = cell.pins[pin]['function'] if pin in cell.pins else cell.ff[pin]
            tree = liberty.parse_function(text)
            self.functions[key] = tree
        return tree

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise ValueError('%s: net %s has %d drivers' % (self.tag, net, len(drivers)))
        return drivers[0] if drivers else None

    def _source(self, net):
        """a literal for a net that needs no cell evaluated, else the driving instance"""
        if net is None:
            return self.aig.input('open:%s' % self.tag), None
        if net in verilog.CONSTANTS:
            return int(net), None
        found = self.driver(net)
        if found is None:
            return self.aig.input('undriven:%s:%s' % (self.tag, net)), None
        instance, pin = found
        if instance is None:
            if pin in self.held:
                return self.held[pin], None
            return self.aig.input('port:' + pin), None
        kind = self.kind(instance)
        if kind == 'register':
            cell = self.cells[instance.master]
            state = self.aig.input('reg:' + instance.name)
            values = {cell.ff['state']: state}
            if cell.ff['inverse']:
                values[cell.ff['inverse']] = state ^ 1
            return self.aig.evaluate(self.function(instance.master, pin), values), None
        if kind in ('gate', 'macro'):
            return self.aig.input('pin:%s/%s' % (instance.name, pin)), None
        return None, instance

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            literal, instance = self._source(current)
            if instance is None:
                self.values[current] = literal
                stack.pop()
                continue
            cell = self.cells[instance.master]
            inputs = [instance.pins.get(pin) for pin in cell.inputs]
            missing = [net for net in inputs if net is not None and net not in verilog.CONSTANTS
                       and net not in self.values]
            if missing:
                if current in pending:
                    raise ValueError('%s: combinational loop through %s' % (self.tag, instance.name))
                pending.add(current)
                stack.extend(missing)
                continue
            self._evaluate(instance)
            stack.pop()
        return self.values[name]

    def _evaluate(self, instance):
        cell = self.cells[instance.master]
        values = {}
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            values[pin] = self._source(net)[0] if net is None or net in verilog.CONSTANTS else self.values[net]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None:
                self.values[net] = self.aig.evaluate(self.function(instance.master, pin), values)

    def pin(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None or net in verilog.CONSTANTS:
            return self._source(net)[0]
        return self.net(net)

    def next_state(self, instance):
        cell = self.cells[instance.master]
        state = self.aig.input('reg:' + instance.name)
        values = {cell.ff['state']: state}
        if cell.ff['inverse']:
            values[cell.ff['inverse']] = state ^ 1
        for pin in cell.inputs:
            if pin != cell.ff.get('clocked_on'):
                values[pin] = self.pin(instance, pin)
        return self.aig.evaluate(liberty.parse_function(cell.ff['next_state']), values)

    def enable(self, instance):
        cell = self.cells[instance.master]
        pins = cell.pins_with('clock_gate_enable_pin') + cell.pins_with('clock_gate_test_pin')
        if not pins:
            raise ValueError('%s: %s (%s) is a latch, not a clock gate' % (self.tag, instance.name, instance.master))
        literal = FALSE
        for pin in pins:
            literal = self.aig.or_(literal, self.pin(instance, pin))
        return literal

    def points(self, ignored_ports=(), ignored_pins=()):
        """next state of the registers, enables of the clock gates, outputs and macro inputs"""
        points = {}
        for name, instance in self.of('register').items():
            points['reg:' + name] = self.next_state(instance)
        for name, instance in self.of('gate').items():
            points['gate:' + name] = self.enable(instance)
        for port, direction in self.netlist.ports.items():
            if direction == 'output' and not _matches(port, ignored_ports):
                points['out:' + port] = self.net(port)
        for name, instance in self.of('macro').items():
            cell = self.cells[instance.master]
            for pin in instance.pins:
                if cell.direction(pin) == 'input' and not _matches(pin, ignored_pins):
                    points['pin:%s/%s' % (name, pin)] = self.pin(instance, pin)
        return points

    def state_variable(self, instance):
        return self.cells[instance.master].ff['state']

    def clock_source(self, instance, pin=None):
        """the port or clock gate that a clock pin is reached from, through buffers and inverters"""
        cell = self.cells[instance.master]
        net = instance.pins.get(pin or cell.ff['clocked_on'] if cell.ff else pin)
        inverted = False
        while net is not None:
            found = self.driver(net)
            if found is None:
                return None, None, inverted
            driver, driver_pin = found
            if driver is None:
                return driver_pin, None, inverted
            kind = self.kind(driver)
            if kind == 'gate':
                clock_pin = self.cells[driver.master].pins_with('clock_gate_clock_pin')[0]
                port, _, more = self.clock_source(driver, clock_pin)
                return port, driver.name, inverted != more
            if kind != 'logic':
                return None, None, inverted
            driver_cell = self.cells[driver.master]
            if len(driver_cell.inputs) != 1:
                return None, None, inverted
            tree = self.function(driver.master, driver_pin)
            inverted ^= tree[0] == 'not'
            net = driver.pins.get(driver_cell.inputs[0])
        return None, None, inverted
