"""Nets of a routed netlist that carry a lane's round-trip check results, found by random simulation of
the class registers' input cones against the classifier's RTL expressions."""
import argparse
import random
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist_cones import Netlist, read_directions  # noqa: E402

# CONFIGURATION BITS
# Offsets of the packed configuration (occ_pkg::cfg_t) as held in u_frame_ctrl.act.
THR_BWD = 40
THR_FWD = 50
THRESHOLD_BITS = 10


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    if not re.fullmatch(r'[\w\s()~&|^]+', text):
        raise ValueError('unparsed function: ' + function)
    return text


def register_bit(name):
    """The register and bit of a boundary cell's name, e.g. u_fwd_checker.res_error[3]."""
    found = re.match(r'^(.*?)\\\[(\d+)\\\]\$_', name)
    if not found:
        return None
    return found.group(1), int(found.group(2))


class Simulation:
    def __init__(self, netlist, functions, vectors, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << vectors) - 1
        self.random = random.Random(seed)
        self.registers = {}
        self.values = {}

    def register(self, name, bit):
        key = (name, bit)
        if key not in self.registers:
            self.registers[key] = self.random.getrandbits(self.mask.bit_length())
        return self.registers[key]

    def leaf(self, cell, pin):
        kind, _ = self.netlist.cells[cell]
        if kind.startswith('sg13g2_tiehi'):
            return self.mask
        if kind.startswith('sg13g2_tielo'):
            return 0
        found = register_bit(cell)
        if found is None or pin not in ('Q', 'Q_N'):
            raise ValueError('cone leaf without a register name: %s/%s' % (cell, pin))
        value = self.register(*found)
        return value if pin == 'Q' else ~value & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] == 'PORT':
                raise ValueError('cone reaches %s, which no register drives' % current)
            if driver[0] == 'ASSIGN':
                if driver[1] in self.values:
                    self.values[current] = self.values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            cell, pin = driver
            kind, pins = self.netlist.cells[cell]
            if self.netlist.is_boundary(cell):
                self.values[current] = self.leaf(cell, pin)
                stack.pop()
                continue
            function = self.functions.get((kind, pin))
            if function is None:
                raise ValueError('no Liberty function for %s/%s' % (kind, pin))
            names = set(re.findall(r'[A-Za-z_]\w*', function))
            missing = [pins[name] for name in names if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(python_expression(function), {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def field(self, name, low, width):
        return [self.register(name, low + bit) for bit in range(width)]

    def check_ok(self, fail, error, threshold):
        """not fail and error <= threshold, per vector"""
        result = 0
        for vector in range(self.mask.bit_length()):
            def number(bits):
                return sum(((word >> vector) & 1) << index for index, word in enumerate(bits))
            if not (fail >> vector) & 1 and number(error) <= number(threshold):
                result |= 1 << vector
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lane', type=int, action='append', required=True)
    parser.add_argument('--vectors', type=int, default=4000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--expect', nargs=3, action='append', default=[], metavar=('LANE', 'ROLE', 'NET'),
                        help='a tap that the metal change names: ROLE is fwd_failed or bwd_ok')
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, read_directions(arguments.liberty))
    functions = read_functions(arguments.liberty)
    roles = {'fwd_failed': 'not fwd_ok', 'bwd_ok': 'bwd_ok'}
    carried = {}
    status = 0
    for lane in arguments.lane:
        simulation = Simulation(netlist, functions, arguments.vectors, arguments.seed)
        registers = ['u_classifier.pix_data\\[%d\\]$_DFF_P_' % (8 * lane + bit) for bit in (0, 1)]
        cone = set()
        for register in registers:
            if register not in netlist.cells:
                sys.exit('find_taps: no class register %s' % register)
            netlist.cone(netlist.cells[register][1]['D'], cone)
        nets = sorted({net for cell in cone for pin, net in netlist.cells[cell][1].items()
                       if netlist.directions[netlist.cells[cell][0]].get(pin) == 'output'})
        for net in nets:
            simulation.value(net)

        results = {}
        for side, threshold in (('fwd', THR_FWD), ('bwd', THR_BWD)):
            fail = simulation.register('u_%s_checker.res_fail' % side, lane)
            error = simulation.field('u_%s_checker.res_error' % side, THRESHOLD_BITS * lane, THRESHOLD_BITS)
            limit = simulation.field('u_frame_ctrl.act', threshold, THRESHOLD_BITS)
            results[side + '_ok'] = simulation.check_ok(fail, error, limit)

        for result, reference in sorted(results.items()):
            if reference in (0, simulation.mask):
                sys.exit('find_taps: lane %d %s is constant over the vectors' % (lane, result))
            for polarity, wanted in (('', reference), ('not ', ~reference & simulation.mask)):
                found = [net for net in nets if simulation.values[net] == wanted]
                for net in found:
                    cell, pin = netlist.drivers[net]
                    carried.setdefault((lane, polarity + result), []).append(net)
                    print('lane %d %s%s: %s (%s %s/%s)' % (lane, polarity, result, net, netlist.cells[cell][0], cell, pin))
            if not any(simulation.values[net] in (reference, ~reference & simulation.mask) for net in nets):
                print('lane %d %s: no net in the cone carries it' % (lane, result))
                status = 1
        for register in registers:
            net = netlist.cells[register][1]['D']
            cell, pin = netlist.drivers[net]
            print('lane %d class bit %s: %s (%s %s/%s)' % (lane, register, net, netlist.cells[cell][0], cell, pin))
    for lane, role, net in arguments.expect:
        if role not in roles:
            sys.exit('find_taps: unknown role %s' % role)
        if net in carried.get((int(lane), roles[role]), []):
            print('tap lane %s %s: %s carries %s' % (lane, role, net, roles[role]))
        else:
            print('tap lane %s %s: %s does not carry %s' % (lane, role, net, roles[role]))
            status = 1
    print('find taps: %s' % ('FAIL' if status else 'PASS'))
    return status


if __name__ == '__main__':
    sys.exit(main())
