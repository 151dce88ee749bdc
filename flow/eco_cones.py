# Registers, macros and pads keep their names from one synthesis to the next, while the gates
# between them may be built anew and the flow's repairs move net names. Changed register inputs
# are therefore found by simulating both netlists on the same random values, and a gate of the
# patch is only left out where the database holds a net of proved equal structure.
import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_liberty(paths):
    """pin directions, output functions and the sequential cells of each Liberty cell"""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions[cell][pin] = match.group(1)
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or re.match(r'\s*clock_gating_integrated_cell', line):
                    sequential.add(cell)
    return directions, functions, sequential


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    return names, compile(expression, text, 'eval')


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'module\s+(\w+)\s*\((.*?)\);(.*?)endmodule', text, re.S)
    body = module.group(3)
    if re.search(r'^\s*assign\s', body, re.M):
        raise SystemExit('FAIL eco cones: %s has assign statements, which this reader does not take' % path)
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = [int(x) for x in width[1:-1].split(':')]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ('input', 'output', 'inout', 'wire', 'module'):
            continue
        connections = {}
        # bus pins are joined as {msb, ..., lsb}
        for pin, items in re.findall(r'\.(\w+)\s*\(\s*\{(.*?)\}\s*\)', pins, re.S):
            bits = [item.strip() for item in items.split(',')]
            for index, net in enumerate(reversed(bits)):
                connections['%s[%d]' % (pin, index)] = net[1:] if net.startswith('\\') else net
        pins = re.sub(r'\.(\w+)\s*\(\s*\{.*?\}\s*\)', '', pins, flags=re.S)
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', pins):
            net = net.strip()
            if net.startswith('\\'):
                net = net[1:]
            if net:
                connections[pin] = net
        if name.startswith('\\'):
            name = name[1:]
        instances[name] = (cell, connections)
    return ports, instances


SYMMETRIC = {'sg13g2_and2', 'sg13g2_and3', 'sg13g2_and4', 'sg13g2_or2', 'sg13g2_or3', 'sg13g2_or4',
             'sg13g2_nand2', 'sg13g2_nand3', 'sg13g2_nand4', 'sg13g2_nor2', 'sg13g2_nor3', 'sg13g2_nor4',
             'sg13g2_xor2', 'sg13g2_xnor2'}
BUFFERS = {'sg13g2_buf', 'sg13g2_dlygate4sd1', 'sg13g2_dlygate4sd2', 'sg13g2_dlygate4sd3'}
structures = {}
inverted = {}


def intern(key):
    return structures.setdefault(key, len(structures))


def register_name(instance):
    # synthesis appends the register's kind to its name, which a changed enable can alter
    return instance.split('$')[0]


BIASES = [(1, 'and'), (2, 'and'), (2, 'or'), (3, 'and'), (3, 'or'), (5, 'and'), (5, 'or'), (1, 'and')]
HELD = {}


def leaf_values(key):
    """random values of a register output, macro output or input port: eight blocks of 512
    patterns with ones at 1/2, 1/4, 3/4, 1/8, 7/8, 1/32, 31/32 and 1/2, so that wide decodes of
    registers are reached too"""
    if key in HELD:
        return HELD[key]
    generator = random.Random(repr(key))
    block = PATTERNS // len(BIASES)
    values = 0
    for index, (words, kind) in enumerate(BIASES):
        word = generator.getrandbits(block)
        for _ in range(words - 1):
            word = word & generator.getrandbits(block) if kind == 'and' else word | generator.getrandbits(block)
        values |= word << (index * block)
    return values


class Netlist:
    def __init__(self, path, liberty, ignore=()):
        self.ports, self.instances = read_netlist(path)
        self.directions, self.functions, self.sequential = liberty
        # supply pads, bond pads and other cells without logic stand outside it
        for name in [name for name, (cell, connections) in self.instances.items()
                     if (cell not in self.directions and not connections) or cell in ignore]:
            del self.instances[name]
        self.driver = {}
        for name, (cell, connections) in self.instances.items():
            if cell not in self.directions:
                raise SystemExit('FAIL eco cones: no Liberty cell %s for %s' % (cell, name))
            for pin, net in connections.items():
                if self.direction(cell, pin) == 'output':
                    self.driver[net] = (name, pin)
        self.values = {}
        self.structures = {}

    def direction(self, cell, pin):
        return self.directions[cell].get(pin, self.directions[cell].get(pin.split('[')[0]))

    def is_boundary(self, cell):
        return cell in self.sequential or cell.startswith('RM_IHPSG13') or cell.startswith('sg13g2_IOPad')

    def inputs(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items() if self.direction(cell, pin) != 'output')

    def value(self, net):
        """the net's values on the random patterns, which registers, macros, pads and ports start"""
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = MASK
        elif net not in self.driver:
            result = leaf_values(('port', net))
        else:
            name, pin = self.driver[net]
            cell, _ = self.instances[name]
            if cell.startswith('sg13g2_IOPadIn'):
                result = self.value(self.instances[name][1]['pad'])
            elif self.is_boundary(cell):
                result = leaf_values((register_name(name), pin))
            else:
                names, code = compile_function(self.functions[cell][pin])
                connections = dict(self.inputs(name))
                scope = {input_pin: self.value(connections[input_pin]) for input_pin in names}
                result = eval(code, {}, scope) & MASK
        self.values[net] = result
        return result

    def structure(self, net):
        """a number for the structure of a net's logic, equal in both netlists where the gates are
        equal up to buffers, inverter pairs, drive strength and the order of a symmetric gate's
        inputs; unlike the values, an equal number is a proof of equal function"""
        if net in self.structures:
            return self.structures[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            result = intern(('CONST', net[-1]))
        elif net not in self.driver:
            result = intern(('PORT', net))
        else:
            name, pin = self.driver[net]
            cell, connections = self.instances[name]
            function = re.sub(r'_\d+$', '', cell)
            if cell.startswith('sg13g2_IOPadIn'):
                result = self.structure(connections['pad'])
            elif self.is_boundary(cell):
                result = intern(('LEAF', register_name(name), pin))
            else:
                self.structures[net] = intern(('LOOP', net))
                inputs = [(p, self.structure(n)) for p, n in self.inputs(name)]
                if function in BUFFERS:
                    result = inputs[0][1]
                elif function == 'sg13g2_inv' and inputs[0][1] in inverted:
                    result = inverted[inputs[0][1]]
                else:
                    if function in SYMMETRIC:
                        inputs = [('*', number) for number in sorted(number for _, number in inputs)]
                    result = intern(('GATE', function, pin, tuple(inputs)))
                    if function == 'sg13g2_inv':
                        inverted[result] = inputs[0][1]
        self.structures[net] = result
        return result

    def endpoints(self):
        """inputs of registers, macros, pads and clock gates, and output ports, named alike in both
        netlists"""
        result = {}
        for name, (cell, connections) in self.instances.items():
            if not self.is_boundary(cell):
                continue
            for pin, net in self.inputs(name):
                result[(register_name(name), pin)] = (name, net)
        for port, kind in self.ports.items():
            if kind == 'output':
                result[('port', port)] = (None, port)
        return result


def compare(database, new):
    """endpoints of the new netlist whose values differ in the database, and those that the
    database lacks; the database's own extra endpoints (scan inputs, lockup latches) are left out"""
    database_endpoints = database.endpoints()
    new_endpoints = new.endpoints()
    missing = sorted(key for key in new_endpoints if key not in database_endpoints)
    changed = [key for key in sorted(new_endpoints) if key in database_endpoints
               and new.value(new_endpoints[key][1]) != database.value(database_endpoints[key][1])]
    return database_endpoints, new_endpoints, missing, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--database', required=True, help='the netlist of the routed database')
    parser.add_argument('--new', required=True, help='the netlist of the changed RTL')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='input ports held at a value, as PORT=0')
    parser.add_argument('--ignore-cells', nargs='*', default=[], help='cells without logic, such as bond pads')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--tcl', help='the patch, as Tcl for the layout session')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    for entry in arguments.hold:
        port, value = entry.split('=')
        HELD[('port', port)] = MASK if value == '1' else 0
    liberty = read_liberty(arguments.lib)
    database = Netlist(arguments.database, liberty, arguments.ignore_cells)
    new = Netlist(arguments.new, liberty, arguments.ignore_cells)
    database_endpoints, new_endpoints, missing, changed = compare(database, new)
    if missing:
        for key in missing[:20]:
            print('FAIL eco cones: endpoint %s %s of the new netlist is not in the database' % key)
        raise SystemExit(1)

    # without --tcl, a check that the database computes what the new netlist does
    if not arguments.tcl:
        with open(arguments.report, 'w') as report:
            report.write('endpoints %d, differing %d\n' % (len(new_endpoints), len(changed)))
            for key in changed:
                report.write('  %s %s\n' % key)
        for key in changed[:20]:
            print('FAIL eco cones: %s %s differs from the new netlist' % key)
        if changed:
            print('FAIL eco cones: %d of %d endpoints differ' % (len(changed), len(new_endpoints)))
            raise SystemExit(1)
        print('PASS eco cones: all %d endpoints of the new netlist have their values in the database, on %d random patterns'
              % (len(new_endpoints), PATTERNS))
        return

    # nets of the database by their structure, so that a gate is only taken over where it is
    # proved to compute the same
    by_structure = {}
    for net in sorted(database.driver):
        by_structure.setdefault(database.structure(net), net)

    created = {}
    order = []

    def realise(net):
        structure = new.structure(net)
        if structure in by_structure:
            return by_structure[structure]
        if net in created:
            return created[net][0]
        if net not in new.driver:
            raise SystemExit('FAIL eco cones: %s of the new netlist has no driver and no net of the database' % net)
        name, pin = new.driver[net]
        cell, _ = new.instances[name]
        if new.is_boundary(cell):
            raise SystemExit('FAIL eco cones: %s, output %s of %s, is not in the database' % (net, pin, name))
        number = len(created)
        net_name = '%sn%d' % (arguments.prefix, number)
        created[net] = (net_name, None)
        inputs = [(input_pin, realise(input_net)) for input_pin, input_net in new.inputs(name)]
        created[net] = (net_name, ('%sg%d' % (arguments.prefix, number), cell, pin, inputs))
        order.append(net)
        return net_name

    rewired = []
    for key in changed:
        database_name, database_net = database_endpoints[key]
        new_name, new_net = new_endpoints[key]
        if database_name is None:
            raise SystemExit('FAIL eco cones: output port %s changed, which this patch does not take' % key[1])
        rewired.append((key, database_name, database_net, realise(new_net)))

    with open(arguments.tcl, 'w') as tcl:
        tcl.write('# generated by flow/eco_cones.py from %s and %s\n' % (arguments.database, arguments.new))
        for net in order:
            net_name, (inst, cell, pin, inputs) = created[net]
            tcl.write('eco_gate %s %s %s %s {%s}\n' % (inst, cell, pin, net_name,
                      ' '.join('%s {%s}' % (p, n) for p, n in inputs)))
        for key, database_name, database_net, source in rewired:
            tcl.write('eco_connect {%s} %s {%s}\n' % (database_name, key[1], source))

    cells = defaultdict(int)
    for net in order:
        cells[created[net][1][1]] += 1
    with open(arguments.report, 'w') as report:
        report.write('endpoints %d, changed %d, cells to create %d\n' % (len(new_endpoints), len(changed), len(order)))
        for key, database_name, database_net, source in rewired:
            report.write('  %s %s: from %s, was %s\n' % (database_name, key[1], source, database_net))
        for cell in sorted(cells):
            report.write('  %s %d\n' % (cell, cells[cell]))
    print(open(arguments.report).read().splitlines()[0])


if __name__ == '__main__':
    main()
