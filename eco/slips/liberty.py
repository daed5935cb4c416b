import gzip
import re

GROUP = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;|([{}])')
KEPT = {'direction', 'function', 'next_state', 'clocked_on', 'clock_gating_integrated_cell',
        'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_clock_pin'}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.gate = False
        self.latch = False

    @property
    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get('direction') == 'input']

    @property
    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get('direction') == 'output']

    @property
    def kind(self):
        if self.ff:
            return 'register'
        if self.gate or self.latch:
            return 'gate'
        outputs = self.outputs
        if outputs and all('function' in self.pins[name] for name in outputs):
            return 'logic'
        if not outputs and not self.inputs:
            return 'physical'
        return 'macro'

    def direction(self, pin):
        entry = self.pins.get(pin) or self.pins.get(pin.split('[')[0])
        return entry.get('direction') if entry else None

    def pins_with(self, attribute):
        return [name for name, pin in self.pins.items() if pin.get(attribute) == 'true']


def read_text(path):
    if path.endswith('.gz'):
        with gzip.open(path, 'rt', errors='replace') as file:
            return file.read()
    with open(path, errors='replace') as file:
        return file.read()


def read(paths):
    cells = {}
    for path in paths:
        text = read_text(path).replace('\\\n', ' ')
        stack = []
        cell = None
        pin = None
        for match in _matches(text):
            kind, name, key, value, brace = match.groups()
            if kind:
                name = name.strip().strip('"')
                stack.append((kind, name))
                if kind == 'cell' and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell and kind in ('pin', 'bus') and len(stack) in (3, 4):
                    pin = cell.pins.setdefault(name, {})
                    if len(stack) == 4 and stack[2][0] == 'bus' and 'direction' in cell.pins[stack[2][1]]:
                        pin.setdefault('direction', cell.pins[stack[2][1]]['direction'])
                elif cell and kind == 'ff' and len(stack) == 3:
                    names = [part.strip().strip('"') for part in name.split(',')]
                    cell.ff = {'state': names[0], 'inverse': names[1] if len(names) > 1 else None}
                elif cell and kind in ('latch', 'statetable') and len(stack) == 3:
                    cell.latch = True
            elif key:
                if key not in KEPT:
                    continue
                value = value.strip().strip('"')
                if cell is None:
                    continue
                depth = len(stack)
                if key == 'clock_gating_integrated_cell' and depth == 2:
                    cell.gate = True
                elif key in ('next_state', 'clocked_on') and depth == 3 and stack[2][0] == 'ff':
                    cell.ff[key] = value
                elif depth >= 3 and stack[-1][0] in ('pin', 'bus') and pin is not None:
                    pin[key] = value
            elif brace == '}':
                if not stack:
                    continue
                closed = stack.pop()
                if closed[0] in ('pin', 'bus'):
                    pin = cell.pins.get(stack[-1][1]) if cell and stack and stack[-1][0] in ('pin', 'bus') else None
                if closed[0] == 'cell':
                    cell = None
    return cells


def _matches(text):
    # table lines are skipped without a regex, which keeps a 20 MB library to about a second
    for line in text.split('\n'):
        if '{' not in line and '}' not in line:
            colon = line.find(':')
            if colon < 0 or line[:colon].strip() not in KEPT:
                continue
        yield from GROUP.finditer(line)


# boolean functions as nested tuples, such as ('and', ('var', 'A'), ('not', ('var', 'B')))
TOKEN = re.compile(r'\s*([A-Za-z_][\w\[\]\.]*|[01]|[!\'()*&+|^])')


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError('cannot read function %r' % text)
        token = match.group(1)
        # adjacent operands are an implicit and
        if tokens and _ends_operand(tokens[-1]) and _starts_operand(token):
            tokens.append('*')
        tokens.append(token)
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    result, rest = _or(tokens, 0)
    if rest != len(tokens):
        raise ValueError('trailing tokens in function %r' % text)
    return result


def _ends_operand(token):
    return token not in ('!', '(', '*', '&', '+', '|', '^')


def _starts_operand(token):
    return token not in (')', "'", '*', '&', '+', '|', '^')


def _or(tokens, index):
    left, index = _and(tokens, index)
    while index < len(tokens) and tokens[index] in ('+', '|'):
        right, index = _and(tokens, index + 1)
        left = ('or', left, right)
    return left, index


def _and(tokens, index):
    left, index = _xor(tokens, index)
    while index < len(tokens) and tokens[index] in ('*', '&'):
        right, index = _xor(tokens, index + 1)
        left = ('and', left, right)
    return left, index


def _xor(tokens, index):
    left, index = _unary(tokens, index)
    while index < len(tokens) and tokens[index] == '^':
        right, index = _unary(tokens, index + 1)
        left = ('xor', left, right)
    return left, index


def _unary(tokens, index):
    if tokens[index] == '!':
        inner, index = _unary(tokens, index + 1)
        node = ('not', inner)
    elif tokens[index] == '(':
        node, index = _or(tokens, index + 1)
        if tokens[index] != ')':
            raise ValueError('unbalanced parentheses')
        index += 1
    elif tokens[index] in ('0', '1'):
        node = ('const', int(tokens[index]))
        index += 1
    else:
        node = ('var', tokens[index])
        index += 1
    while index < len(tokens) and tokens[index] == "'":
        node = ('not', node)
        index += 1
    return node, index


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(child) for child in tree[1:]))
