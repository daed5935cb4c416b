import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
CONSTANTS = ('0', '1')


def database_name(name):
    # the database escapes brackets that are part of a name, not a bus index
    return name.replace('[', '\\[').replace(']', '\\]')


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.ranges = {}

    def drivers_and_loads(self, cells):
        """net -> drivers and net -> loads, as (instance, pin), with a port as (None, port)"""
        drivers = {}
        loads = {}
        for port, direction in self.ports.items():
            if direction == 'input':
                drivers.setdefault(port, []).append((None, port))
            else:
                loads.setdefault(port, []).append((None, port))
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if net is None or net in CONSTANTS:
                    continue
                direction = cell.direction(pin) if cell else None
                if direction == 'output':
                    drivers.setdefault(net, []).append((instance, pin))
                else:
                    loads.setdefault(net, []).append((instance, pin))
        return drivers, loads


def _tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(' ', text)):
        escaped, plain, based, number, other = match.groups()
        if escaped is not None:
            yield 'name', database_name(escaped)
        elif plain is not None:
            yield 'name', plain
        elif based is not None:
            yield 'const', based
        elif number is not None:
            yield 'number', number
        else:
            yield 'symbol', other


class _Reader:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, value):
        kind, token = self.next()
        if token != value:
            raise ValueError('expected %r, found %r near token %d' % (value, token, self.index))

    def skip_statement(self):
        while self.next()[1] != ';':
            pass


def _constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    if any(character in 'xXzZ' for character in digits):
        raise ValueError('unknown bits in constant %s' % text)
    value = int(digits, base)
    width = int(width) if width else max(1, value.bit_length())
    return [str((value >> bit) & 1) for bit in reversed(range(width))]


def read(path):
    with open(path) as file:
        reader = _Reader(file.read())
    modules = []
    while reader.peek()[1] is not None:
        kind, token = reader.next()
        if token == 'module':
            modules.append(_module(reader))
    if len(modules) != 1:
        raise ValueError('%s: expected one module, found %d' % (path, len(modules)))
    return modules[0]


def _range(reader):
    reader.expect('[')
    msb = int(reader.next()[1])
    reader.expect(':')
    lsb = int(reader.next()[1])
    reader.expect(']')
    return msb, lsb


def _bits(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, bit) for bit in range(msb, lsb + step, step)]
    return [name]


def _expression(reader, ranges):
    kind, token = reader.peek()
    if token == '{':
        reader.next()
        bits = []
        while True:
            bits.extend(_expression(reader, ranges))
            kind, token = reader.next()
            if token == '}':
                return bits
            if token != ',':
                raise ValueError('bad concatenation near token %d' % reader.index)
    if token == ')':
        return []
    reader.next()
    if kind == 'const':
        return _constant_bits(token)
    if kind == 'number':
        return _constant_bits("32'd" + token)
    if reader.peek()[1] == '[':
        reader.next()
        first = int(reader.next()[1])
        kind, token2 = reader.next()
        if token2 == ':':
            second = int(reader.next()[1])
            reader.expect(']')
            step = -1 if first >= second else 1
            return ['%s[%d]' % (token, bit) for bit in range(first, second + step, step)]
        return ['%s[%d]' % (token, first)]
    return _bits(token, ranges)


def _module(reader):
    netlist = Netlist(reader.next()[1])
    while reader.next()[1] != ';':
        pass
    directions = {}
    assigns = 0
    while True:
        kind, token = reader.next()
        if token == 'endmodule' or token is None:
            break
        if token in ('input', 'output', 'inout', 'wire'):
            declared = None
            if reader.peek()[1] == '[':
                declared = _range(reader)
            while True:
                name = reader.next()[1]
                if declared:
                    netlist.ranges[name] = declared
                if token != 'wire':
                    directions[name] = token
                if reader.next()[1] == ';':
                    break
            continue
        if token == 'assign':
            left = _expression(reader, netlist.ranges)
            reader.expect('=')
            right = _expression(reader, netlist.ranges)
            reader.expect(';')
            for target, source in zip(left, right):
                instance = Instance('$assign%d' % assigns, '$assign')
                instance.pins = {'A': source, 'Y': target}
                netlist.instances[instance.name] = instance
                assigns += 1
            continue
        master = token
        if reader.peek()[1] == '#':
            reader.next()
            depth = 0
            while True:
                value = reader.next()[1]
                depth += value == '('
                depth -= value == ')'
                if depth == 0:
                    break
        name = reader.next()[1]
        instance = Instance(name, master)
        reader.expect('(')
        while reader.peek()[1] != ')':
            reader.expect('.')
            pin = reader.next()[1]
            reader.expect('(')
            bits = _expression(reader, netlist.ranges)
            reader.expect(')')
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            elif not bits:
                instance.pins[pin] = None
            else:
                for index, bit in enumerate(bits):
                    instance.pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit
            if reader.peek()[1] == ',':
                reader.next()
        reader.expect(')')
        reader.expect(';')
        if name in netlist.instances:
            raise ValueError('instance %s appears twice' % name)
        netlist.instances[name] = instance
    for name, direction in directions.items():
        for bit in _bits(name, netlist.ranges):
            netlist.ports[bit] = direction
    return netlist
