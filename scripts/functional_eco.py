"""The netlist change of a functional ECO: what the routed netlist needs to match the patched RTL's
synthesized netlist, written as lists that the layout ECO stage applies by name.

Registers keep their names through synthesis, scan and layout, so the change is found by name:
- registers of the new netlist that the routed one lacks are new, and get their data cones copied from
  the new netlist, down to registers and ports that the routed netlist has;
- a register of the routed netlist whose data cone in the new netlist reads a new register has changed.
  The read multiplexer's output registers are the only such case expected: their old cones return 0 for
  the new addresses, so the new value is ORed in ahead of each one (--or-in), and nothing is removed;
  any other changed register stops the script;
- a register of the routed netlist that the new one lacks stops the script.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cones import Netlist, REGISTER, read_directions, structure  # noqa: E402

PREFIX = 'b0_'
# Nets get a prefix of their own, since a net may not share a cell's name.
NET_PREFIX = 'b0_net_'


def fail(text):
    print('functional eco: FAIL ' + text)
    sys.exit(1)


def clock_root(netlist, net):
    """The clock gate instance or clock port behind a register's clock pin, through buffers."""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            fail('clock net %s has no driver' % net)
        if driver[0] == 'PORT':
            return driver[1]
        if driver[0] == 'ASSIGN':
            net = driver[1]
            continue
        kind, pins = netlist.cells[driver[0]]
        if re.match(r'sg13g2_s?lgcp', kind):
            return driver[0]
        if re.match(r'sg13g2_(buf|inv)', kind):
            if kind.startswith('sg13g2_inv'):
                fail('clock net %s is inverted by %s' % (net, driver[0]))
            net = pins['A']
            continue
        fail('clock net %s is driven by %s (%s)' % (net, driver[0], kind))


def port_net(routed, port):
    """The routed net that a port's logic reads: behind the port's own input buffer, if it has one."""
    loads = routed.loads.get(port, [])
    if len(loads) == 1 and loads[0][0] != 'PORT':
        kind, pins = routed.cells[loads[0][0]]
        if kind.startswith('sg13g2_buf'):
            return pins['X']
    return port


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--reference', required=True, help='the patched RTL synthesized with the level settings')
    parser.add_argument('--routed', required=True, help='the routed netlist that the ECO starts from')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--group', nargs=2, action='append', default=[], metavar=('NAME', 'PATTERN'),
                        help='new registers whose names match PATTERN (a regular expression) form group NAME')
    parser.add_argument('--or-in', nargs=3, default=None, metavar=('PATTERN', 'ADDRESS', 'SOURCES'),
                        help='registers that may change: their new value is old | (read of ADDRESS & source), '
                             'for each "ADDRESS:REGISTER_PATTERN" pair in SOURCES (comma-separated)')
    parser.add_argument('--unit', nargs=3, default=None, metavar=('INSTANCE', 'NETLIST', 'PORTS'),
                        help='the new registers under INSTANCE take their data cones from NETLIST, a synthesis of '
                             'that unit alone; PORTS maps each input port to reg:NAME (a register of the routed '
                             'netlist, bit by bit for a bus) or port:NAME, comma-separated')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty)
    new = Netlist(arguments.reference, directions)
    routed = Netlist(arguments.routed, directions)
    os.makedirs(arguments.out, exist_ok=True)

    # REGISTERS
    new_registers = sorted(n for n, (kind, _) in new.cells.items() if REGISTER.match(kind) and n not in routed.cells)
    gone = sorted(n for n, (kind, _) in routed.cells.items() if REGISTER.match(kind) and n not in new.cells)
    if gone:
        fail('%d registers of the routed netlist are not in the new one, such as %s' % (len(gone), gone[0]))
    groups = {}
    for name in new_registers:
        found = [group for group, pattern in arguments.group if re.match(pattern, name)]
        if len(found) != 1:
            fail('new register %s matches %d groups' % (name, len(found)))
        groups[name] = found[0]
    new_outputs = {}
    for name in new_registers:
        kind, pins = new.cells[name]
        new_outputs[pins['Q']] = name

    # CHANGED REGISTERS
    changed = []
    for (name, pin), net in new.endpoints().items():
        if name in new_registers:
            continue
        cone = new.cone(net)
        reads = {n for c in cone for p, n in new.cells[c][1].items() if directions[new.cells[c][0]].get(p) == 'input'}
        reads.add(net)
        if reads & set(new_outputs):
            changed.append((name, pin))
    or_in = set()
    if changed:
        if not arguments.or_in:
            fail('%d registers of the routed netlist read new registers, such as %s/%s' % (len(changed), *changed[0]))
        pattern = re.compile(arguments.or_in[0])
        for name, pin in changed:
            if name == 'PORT' or pin != 'D' or not pattern.match(name):
                fail('%s/%s reads a new register and is not one that --or-in covers' % (name, pin))
            or_in.add(name)

    # DATA CONES OF THE NEW REGISTERS
    cone_cells = set()
    owner = {}
    unit_prefix = arguments.unit[0] + '.' if arguments.unit else None
    for name in new_registers:
        if unit_prefix and name.startswith(unit_prefix):
            continue
        kind, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[kind].get(pin) != 'input' or pin in ('CLK', 'RESET_B'):
                continue
            for cell in new.cone(net):
                owner.setdefault(cell, groups[name])
                cone_cells.add(cell)

    def routed_net(net):
        """The routed netlist's net for a net of the new netlist at a cone's edge, or None inside it."""
        if net in new_outputs:
            return net
        driver = new.drivers.get(net)
        if driver is None:
            fail('net %s of the new netlist has no driver' % net)
        if driver[0] == 'PORT':
            return port_net(routed, net)
        if driver[0] == 'ASSIGN':
            return routed_net(driver[1])
        name, pin = driver
        if name in cone_cells:
            return None
        kind = new.cells[name][0]
        if kind.startswith('sg13g2_tie'):
            return 'TIE:' + kind
        if name not in routed.cells:
            fail('%s, which a new cone reads, is not in the routed netlist' % name)
        found = routed.cells[name][1].get(pin)
        if found is None:
            fail('%s/%s, which a new cone reads, is unconnected in the routed netlist' % (name, pin))
        return found

    lines = []
    ties = collections.Counter()
    tie_count = 0
    for cell in sorted(cone_cells):
        kind, pins = new.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[kind].get(pin) == 'output':
                connections.append('%s=%s' % (pin, NET_PREFIX + net))
                continue
            outside = routed_net(net)
            if outside is None:
                connections.append('%s=%s' % (pin, NET_PREFIX + net))
            elif outside.startswith('TIE:'):
                tie_count += 1
                tie = '%stie_%d' % (PREFIX, tie_count)
                master = outside[4:]
                output = 'L_HI' if master == 'sg13g2_tiehi' else 'L_LO'
                lines.append('\t'.join([tie, master, owner[cell], '%s=%s_net' % (output, tie)]))
                connections.append('%s=%s_net' % (pin, tie))
                ties[master] += 1
            else:
                connections.append('%s=%s' % (pin, outside))
        lines.append('\t'.join([PREFIX + cell, kind, owner[cell]] + connections))

    # UNIT SYNTHESIZED ALONE
    # Its registers are the new netlist's under the instance's name; its input ports are the registers
    # and ports that PORTS names, and its combinational cells are copied whole.
    unit_data = {}
    if arguments.unit:
        unit = Netlist(arguments.unit[1], directions)
        mapping = dict(item.split('=') for item in arguments.unit[2].split(','))

        def register_output(name, bit):
            stem = name.replace('[', '\\[').replace(']', '\\]')
            wanted = stem + ('\\[%d\\]' % bit if bit is not None else '')
            found = [c for c in routed.cells if REGISTER.match(routed.cells[c][0]) and c.split('$')[0] == wanted]
            if len(found) != 1:
                fail('%d registers of the routed netlist are named %s' % (len(found), wanted))
            return routed.cells[found[0]][1]['Q']

        def unit_port(port):
            found = re.match(r'^(\w+)(?:\[(\d+)\])?$', port)
            base, bit = found.group(1), found.group(2)
            if base not in mapping:
                fail('unit input %s has no mapping' % port)
            kind, target = mapping[base].split(':')
            if kind == 'port':
                return port_net(routed, target + ('[%s]' % bit if bit is not None else ''))
            return register_output(target, int(bit) if bit is not None else None)

        unit_registers = {}
        for cell, (kind, pins) in unit.cells.items():
            if REGISTER.match(kind):
                # The unit's registers differ from the level's only in the suffix of their kind.
                stem = unit_prefix + cell.split('$')[0]
                found = [n for n in new_registers if n.split('$')[0] == stem]
                if len(found) != 1:
                    fail('unit register %s matches %d new registers of the new netlist' % (cell, len(found)))
                unit_registers[cell] = found[0]
        unit_q = {unit.cells[c][1]['Q']: n for c, n in unit_registers.items()}
        missing = [n for n in new_registers if n.startswith(unit_prefix) and n not in unit_registers.values()]
        if missing:
            fail('%d new registers under %s are not in the unit, such as %s' % (len(missing), unit_prefix, missing[0]))

        def unit_net(net):
            if net in unit_q:
                return new.cells[unit_q[net]][1]['Q']
            driver = unit.drivers.get(net)
            if driver is None:
                fail('unit net %s has no driver' % net)
            if driver[0] == 'PORT':
                return unit_port(net)
            if driver[0] == 'ASSIGN':
                return unit_net(driver[1])
            if unit.cells[driver[0]][0].startswith('sg13g2_tie'):
                return 'TIE:' + unit.cells[driver[0]][0]
            return NET_PREFIX + 'unit_' + net.lstrip('\\')

        unit_cells = set()
        for cell in unit_registers:
            unit.cone(unit.cells[cell][1]['D'], unit_cells)
            unit_data[unit_registers[cell]] = unit_net(unit.cells[cell][1]['D'])
        for cell in sorted(unit_cells):
            kind, pins = unit.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                outside = unit_net(net)
                if outside.startswith('TIE:'):
                    tie_count += 1
                    tie = '%stie_%d' % (PREFIX, tie_count)
                    master = outside[4:]
                    output = 'L_HI' if master == 'sg13g2_tiehi' else 'L_LO'
                    lines.append('\t'.join([tie, master, groups[unit_registers[next(iter(unit_registers))]],
                                            '%s=%s_net' % (output, tie)]))
                    connections.append('%s=%s_net' % (pin, tie))
                    ties[master] += 1
                else:
                    connections.append('%s=%s' % (pin, outside))
            group = groups[next(iter(unit_registers.values()))]
            lines.append('\t'.join([PREFIX + 'unit_' + cell.lstrip('\\'), kind, group] + connections))

    # Each new register's data input: a cone cell's output, a net of the routed netlist or a new Q.
    flops = []
    reset_classes = collections.defaultdict(list)
    memo = {}
    for name, (kind, pins) in new.cells.items():
        if REGISTER.match(kind) and name not in new_registers and 'RESET_B' in pins:
            reset_classes[structure(new, pins['RESET_B'], memo, True)].append(name)
    class_names = {}
    for name in new_registers:
        kind, pins = new.cells[name]
        if set(pins) != {'Q', 'CLK', 'D', 'RESET_B'}:
            fail('new register %s has pins %s, not Q, CLK, D and RESET_B' % (name, sorted(pins)))
        if unit_prefix and name.startswith(unit_prefix):
            data = unit_data[name]
        else:
            data = routed_net(pins['D'])
            data = NET_PREFIX + pins['D'] if data is None else data
        if data.startswith('TIE:'):
            fail('new register %s has a constant data input' % name)
        reset = structure(new, pins['RESET_B'], memo, True)
        if reset.startswith('const:sg13g2_tiehi'):
            reset_class = 'tiehi'
        else:
            if not reset_classes.get(reset):
                fail('no register of the routed netlist shares the reset of %s' % name)
            reset_class = class_names.setdefault(reset, 'reset_%d' % len(class_names))
        scan_master = re.sub(r'^sg13g2_d', 'sg13g2_sd', kind)
        flops.append('\t'.join([name, scan_master, groups[name], clock_root(new, pins['CLK']), reset_class,
                                data, pins['Q']]))

    # OR-IN
    # The new value of each changed register: old | (read of address A & source of A), from the
    # new registers' data inputs, which hold the values as they stand after this cycle.
    edits = []
    if or_in:
        address, sources = arguments.or_in[1], arguments.or_in[2]
        pairs = []
        for item in sources.split(','):
            index, pattern = item.split(':')
            pairs.append((int(index, 0), re.compile(pattern)))
        if len(pairs) != 2:
            fail('--or-in takes two sources')

        def source_net(pattern, bit):
            found = [n for n in new_registers if pattern.match(n) and re.search(r'\\\[%d\\\]' % bit, n)]
            if len(found) != 1:
                fail('%d new registers match %s at bit %d' % (len(found), pattern.pattern, bit))
            data = new.cells[found[0]][1]['D']
            outside = routed_net(data)
            return NET_PREFIX + data if outside is None else outside

        port = lambda name: port_net(routed, name)
        read = [port('hsel'), port('hready'), port('htrans[1]')]
        cells = [
            ('read_write_n', 'sg13g2_inv_1', ['A=' + port('hwrite'), 'Y=%sread_write_n' % NET_PREFIX]),
            ('read_enable', 'sg13g2_and4_1', ['A=' + read[0], 'B=' + read[1], 'C=' + read[2],
                                              'D=%sread_write_n' % NET_PREFIX, 'X=%sread_enable' % NET_PREFIX]),
            ('read_high', 'sg13g2_nor4_1', ['A=' + port('haddr[11]'), 'B=' + port('haddr[10]'),
                                            'C=' + port('haddr[9]'), 'D=' + port('haddr[8]'),
                                            'Y=%sread_high' % NET_PREFIX]),
            ('read_middle', 'sg13g2_nor2_1', ['A=' + port('haddr[7]'), 'B=' + port('haddr[6]'),
                                              'Y=%sread_middle' % NET_PREFIX]),
            ('read_page', 'sg13g2_and4_1', ['A=%sread_enable' % NET_PREFIX, 'B=%sread_high' % NET_PREFIX,
                                            'C=%sread_middle' % NET_PREFIX, 'D=' + port('haddr[5]'),
                                            'X=%sread_page' % NET_PREFIX]),
        ]
        selects = []
        for index, pattern in pairs:
            word = index >> 2
            if not 8 <= word <= 15:
                fail('address 0x%x is not in the page that the decoder covers (0x20 to 0x3C)' % index)
            inverted = []
            for bit in range(2, 5):
                if (word >> (bit - 2)) & 1:
                    inverted.append(port('haddr[%d]' % bit))
                    continue
                if not any(cell[0] == 'read_a%d_n' % bit for cell in cells):
                    cells.append(('read_a%d_n' % bit, 'sg13g2_inv_1',
                                  ['A=' + port('haddr[%d]' % bit), 'Y=%sread_a%d_n' % (NET_PREFIX, bit)]))
                inverted.append('%sread_a%d_n' % (NET_PREFIX, bit))
            select = 'read_0x%02x' % index
            cells.append((select, 'sg13g2_and4_1', ['A=%sread_page' % NET_PREFIX, 'B=' + inverted[2],
                                                    'C=' + inverted[1], 'D=' + inverted[0],
                                                    'X=%s%s' % (NET_PREFIX, select)]))
            selects.append((select, pattern))
        registers = sorted(or_in, key=lambda n: int(re.search(r'\\\[(\d+)\\\]', n).group(1)))
        for group_start in range(0, len(registers), 8):
            for select, _ in selects:
                cells.append(('%s_%d' % (select, group_start // 8), 'sg13g2_buf_2',
                              ['A=%s%s' % (NET_PREFIX, select), 'X=%s%s_%d' % (NET_PREFIX, select, group_start // 8)]))
        for position, name in enumerate(registers):
            bit = int(re.search(r'\\\[(\d+)\\\]', name).group(1))
            (first, first_pattern), (second, second_pattern) = selects
            buffer = position // 8
            cells.append(('read_or_%d' % bit, 'sg13g2_a22oi_1',
                          ['A1=%s%s_%d' % (NET_PREFIX, first, buffer), 'A2=' + source_net(first_pattern, bit),
                           'B1=%s%s_%d' % (NET_PREFIX, second, buffer), 'B2=' + source_net(second_pattern, bit),
                           'Y=%sread_or_%d' % (NET_PREFIX, bit)]))
            cells.append(('read_word_%d' % bit, 'sg13g2_nand2b_1',
                          ['A_N==%s/D' % name, 'B=%sread_or_%d' % (NET_PREFIX, bit),
                           'Y=%sread_word_%d' % (NET_PREFIX, bit)]))
            edits.append('\t'.join([name, 'D', '%sread_word_%d' % (NET_PREFIX, bit)]))
        for cell, master, connections in cells:
            lines.append('\t'.join([PREFIX + cell, master, 'read'] + connections))

    with open(os.path.join(arguments.out, 'cells.tsv'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(arguments.out, 'flops.tsv'), 'w') as handle:
        handle.write('\n'.join(flops) + '\n')
    with open(os.path.join(arguments.out, 'edits.tsv'), 'w') as handle:
        handle.write('\n'.join(edits) + ('\n' if edits else ''))
    with open(os.path.join(arguments.out, 'reset_classes.tsv'), 'w') as handle:
        for structure_hash, name in class_names.items():
            handle.write('\t'.join([name] + reset_classes[structure_hash]) + '\n')

    # SUMMARY
    by_group = collections.Counter(line.split('\t')[2] for line in lines)
    print('functional eco: %d new registers (%s)' % (len(new_registers), ', '.join(
        '%s %d' % item for item in sorted(collections.Counter(groups.values()).items()))))
    print('functional eco: %d new cells (%s), %d ties' % (len(lines), ', '.join(
        '%s %d' % item for item in sorted(by_group.items())), sum(ties.values())))
    print('functional eco: %d registers changed, each ORed with its new source: %s' % (
        len(or_in), ' '.join(sorted(or_in)[:3]) + (' ...' if len(or_in) > 3 else '')))
    print('functional eco: %d reset classes for the new registers; nothing removed' % len(class_names))
    return 0


if __name__ == '__main__':
    sys.exit(main())
