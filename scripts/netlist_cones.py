"""Gate-level netlists as the functional ECO reads them: cells, pins, nets and the fan-in cones of
registers and ports. Names are kept as the layout database spells them."""
import hashlib
import re
import sys

# A cell whose output starts a cone: registers, latches, clock gates, ties and macros.
BOUNDARY = re.compile(r'^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|sg13g2_tie|RM_)')
CLOCK_PINS = {'CLK', 'GATE_N'}
REGISTER = re.compile(r'^sg13g2_s?df')


def database_name(name):
    """The database's spelling: an escaped identifier keeps its brackets escaped."""
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def read_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*bus\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    return directions


NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.cells = {}
        self.ports = {}
        self.assigns = {}
        body = text[text.index(';') + 1:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement == 'endmodule':
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'inout'):
                found = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)', statement, re.S)
                direction = found.group(1)
                for port in found.group(5).split(','):
                    port = port.strip()
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports['%s[%d]' % (port, bit)] = direction
                    else:
                        self.ports[port] = direction
                continue
            if words[0] == 'wire':
                continue
            if words[0] == 'assign':
                found = re.match(r'assign\s+(' + NAME + r')\s*=\s*(' + NAME + r"|1'b[01])\s*$", statement + ' ')
                if not found:
                    raise ValueError('unparsed assign: ' + statement[:120])
                self.assigns[database_name(found.group(1).strip())] = database_name(found.group(2).strip())
                continue
            found = re.match(r'(\S+)\s+(' + NAME + r')\s*\((.*)\)\s*$', statement, re.S)
            if not found:
                raise ValueError('unparsed statement: ' + statement[:120])
            kind = found.group(1)
            name = database_name(found.group(2).strip())
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(' + NAME + r"|1'b[01])?\s*\)", found.group(3) + ' '):
                if net:
                    pins[pin] = database_name(net.strip())
            if kind not in directions:
                raise ValueError('no Liberty directions for cell %s (%s)' % (kind, name))
            self.cells[name] = (kind, pins)
        self.directions = directions
        self.drivers = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[kind].get(pin) == 'output':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.drivers[port] = ('PORT', port)
            else:
                self.loads.setdefault(port, []).append(('PORT', port))
        for target, source in self.assigns.items():
            self.drivers[target] = ('ASSIGN', source)

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def endpoints(self):
        """Every data input of a boundary cell (clock pins aside) and every output port, with its net."""
        found = {}
        for name, (kind, pins) in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if self.directions[kind].get(pin) == 'input' and pin not in CLOCK_PINS:
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                source = self.assigns.get(port, port)
                found[('PORT', port)] = source
        return found

    def cone(self, net, cells=None):
        """Combinational cells behind a net, up to boundary cells, ports and constants."""
        cells = set() if cells is None else cells
        stack = [net]
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or driver[0] in ('PORT',):
                continue
            if driver[0] == 'ASSIGN':
                stack.append(driver[1])
                continue
            name = driver[0]
            if name in cells or self.is_boundary(name):
                continue
            cells.add(name)
            kind, pins = self.cells[name]
            for pin, input_net in pins.items():
                if self.directions[kind].get(pin) == 'input':
                    stack.append(input_net)
        return cells


def structure(netlist, net, memo, skip_buffers=False):
    """A hash of the structure behind a net: cell kinds and pins down to boundary cells by name."""
    if net in memo:
        return memo[net]
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        driver = netlist.drivers.get(current)
        if driver is None:
            memo[current] = 'const:' + current if current.startswith("1'b") else 'open:' + current
            continue
        if driver[0] == 'PORT':
            memo[current] = 'port:' + current
            continue
        if driver[0] == 'ASSIGN':
            if driver[1] in memo:
                memo[current] = memo[driver[1]]
            elif not expanded:
                stack.append((current, True))
                stack.append((driver[1], False))
            else:
                memo[current] = memo.get(driver[1], 'open:' + driver[1])
            continue
        name, pin = driver
        kind, pins = netlist.cells[name]
        if netlist.is_boundary(name):
            # Tie cells stand for their constant, whatever their name.
            if kind.startswith('sg13g2_tie'):
                memo[current] = 'const:' + kind
            else:
                memo[current] = 'cell:%s/%s' % (name, pin)
            continue
        inputs = [(p, n) for p, n in sorted(pins.items()) if netlist.directions[kind].get(p) == 'input']
        if skip_buffers and re.match(r'^sg13g2_(buf|dlygate)', kind) and len(inputs) == 1:
            source = inputs[0][1]
            if source in memo:
                memo[current] = memo[source]
            elif not expanded:
                stack.append((current, True))
                stack.append((source, False))
            else:
                memo[current] = memo[source]
            continue
        missing = [n for p, n in inputs if n not in memo]
        if missing and not expanded:
            stack.append((current, True))
            for n in missing:
                stack.append((n, False))
            continue
        text = kind + '/' + pin + '(' + ','.join('%s=%s' % (p, memo.get(n, 'loop')) for p, n in inputs) + ')'
        memo[current] = hashlib.sha1(text.encode()).hexdigest()
    return memo[net]


if __name__ == '__main__':
    sys.exit('netlist_cones.py is a module of the functional ECO')
