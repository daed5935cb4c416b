import re

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*)$')
PLACED = re.compile(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
PIN = re.compile(r'^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)')


class Layout:
    """cell and port locations of a DEF in microns, and pins of blocks from their LEF"""

    def __init__(self):
        self.units = 1000
        self.components = {}
        self.ports = {}
        self.sizes = {}
        self.pins = {}

    def read_def(self, path):
        section = None
        pending = None
        with open(path) as file:
            for line in file:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    self.units = int(line.split()[3])
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('PINS '):
                    section = 'pins'
                elif line.startswith('END COMPONENTS') or line.startswith('END PINS'):
                    section = None
                elif line.startswith('NETS ') or line.startswith('SPECIALNETS '):
                    break
                elif section == 'components':
                    match = COMPONENT.match(line)
                    if match:
                        pending = [match.group(1), match.group(2), match.group(3)]
                    elif pending:
                        pending[2] += line
                    if pending and pending[2].rstrip().endswith(';'):
                        self._component(*pending)
                        pending = None
                elif section == 'pins':
                    match = PIN.match(line)
                    if match:
                        pending = [match.group(1), '']
                    if pending:
                        pending[1] += line
                        if line.rstrip().endswith(';'):
                            found = PLACED.search(pending[1])
                            if found:
                                self.ports[pending[0]] = (int(found.group(1)) / self.units,
                                                          int(found.group(2)) / self.units)
                            pending = None

    def _component(self, name, master, rest):
        found = PLACED.search(rest)
        if found:
            self.components[name] = (master, int(found.group(1)) / self.units,
                                     int(found.group(2)) / self.units, found.group(3))

    def read_lef(self, path):
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif macro and words[0] == 'SIZE':
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'RECT' and (macro, pin) not in self.pins:
                    values = [float(word) for word in words[1:5]]
                    self.pins[(macro, pin)] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def location(self, instance, pin=None):
        """the centre of a placed instance, or of its pin where the LEF gives one"""
        entry = self.components.get(instance)
        if entry is None:
            return None
        master, x, y, orientation = entry
        width, height = self.sizes.get(master, (0.0, 0.0))
        offset = self.pins.get((master, pin)) if pin else None
        if offset is None:
            offset = (width / 2, height / 2)
        return _oriented(x, y, width, height, offset, orientation)

    def port(self, name):
        return self.ports.get(name)


def _oriented(x, y, width, height, offset, orientation):
    px, py = offset
    if orientation == 'N':
        return x + px, y + py
    if orientation == 'S':
        return x + width - px, y + height - py
    if orientation == 'FN':
        return x + width - px, y + py
    if orientation == 'FS':
        return x + px, y + height - py
    if orientation == 'W':
        return x + height - py, y + px
    if orientation == 'E':
        return x + py, y + width - px
    if orientation == 'FW':
        return x + py, y + px
    if orientation == 'FE':
        return x + height - py, y + width - px
    raise ValueError('unknown orientation %s' % orientation)
