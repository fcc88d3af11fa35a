#!/usr/bin/env python3
# Clock gates as flop enables
import argparse
import re
import sys

TOKEN = re.compile(r"\{|\}|\[\d+(?::\d+)?\]|\d+'[01xzm\-]*|-?\d+|[\\$]\S+")
FLOPS = {'$dff': '$dffe', '$adff': '$adffe', '$dffe': '$dffe', '$adffe': '$adffe'}
STATE = re.compile(r'ff|latch|^\$_?sr|^\$mem', re.IGNORECASE)


class Failure(Exception):
    pass


class Wire:
    def __init__(self, line):
        words = line.split()
        self.name = words[-1]
        self.width = 1
        self.offset = 0
        self.direction = None
        self.port = 0
        self.upto = 'upto' in words
        self.signed = 'signed' in words
        for index, word in enumerate(words[:-1]):
            if word == 'width':
                self.width = int(words[index + 1])
            elif word == 'offset':
                self.offset = int(words[index + 1])
            elif word in ('input', 'output', 'inout'):
                self.direction = word
                self.port = int(words[index + 1])

    def text(self):
        words = ['wire']
        if self.width != 1:
            words += ['width', str(self.width)]
        if self.offset:
            words += ['offset', str(self.offset)]
        if self.upto:
            words.append('upto')
        if self.signed:
            words.append('signed')
        if self.direction:
            words += [self.direction, str(self.port)]
        return ' '.join(words + [self.name])


class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = []
        self.parameters = []
        self.connections = []

    def parameter(self, name):
        for key, value in self.parameters:
            if key == name:
                return value
        return None

    def flag(self, name):
        value = self.parameter(name)
        if value is None:
            raise Failure('%s has no %s' % (self.name, name))
        return '1' in value.split("'")[-1]

    def set_parameter(self, name, value):
        self.parameters = [(key, old) for key, old in self.parameters if key != name]
        self.parameters.append((name, value))

    def pin(self, name):
        for key, value in self.connections:
            if key == name:
                return value
        return None

    def set_pin(self, name, bits):
        self.connections = [(key, old) for key, old in self.connections if key != name]
        self.connections.append((name, bits))

    def text(self, indent):
        lines = list(self.attributes)
        lines.append('%scell %s %s' % (indent, self.kind, self.name))
        for key, value in self.parameters:
            lines.append('%s  parameter %s %s' % (indent, key, value))
        for key, bits in self.connections:
            lines.append('%s  connect %s %s' % (indent, key, sig_text(bits)))
        lines.append('%send' % indent)
        return lines


class Module:
    def __init__(self, name, attributes):
        self.name = name
        self.label = name.lstrip('\\')
        self.attributes = attributes
        self.wires = {}
        self.items = []
        self.counter = 0

    def blackbox(self):
        return any(line.split()[1] == '\\blackbox' for line in self.attributes)

    def cells(self):
        return [item for kind, item in self.items if kind == 'cell']

    def connects(self):
        return [item for kind, item in self.items if kind == 'connect']

    def ports(self):
        return [wire for wire in self.wires.values() if wire.direction]

    def add_wire(self, name, width, direction=None, attributes=()):
        if name in self.wires:
            raise Failure('%s: wire %s exists' % (self.label, name))
        wire = Wire('wire ' + name)
        wire.width = width
        if direction:
            wire.direction = direction
            wire.port = max([port.port for port in self.ports()] + [0]) + 1
        self.wires[name] = wire
        self.items.append(('wire', (list(attributes), wire)))
        return [(name, index) for index in range(width)]

    def new_name(self, stem):
        self.counter += 1
        return '$equiv$%s$%d' % (stem, self.counter)

    def add_cell(self, kind, parameters, connections):
        cell = Cell(kind, self.new_name(kind.strip('$\\')))
        cell.parameters = list(parameters)
        cell.connections = list(connections)
        self.items.append(('cell', cell))
        return cell

    def gate(self, kind, a, b=None):
        width = len(a)
        output = self.add_wire(self.new_name('y'), width)
        parameters = [('\\A_SIGNED', '0'), ('\\A_WIDTH', str(width)), ('\\Y_WIDTH', str(width))]
        connections = [('\\A', a), ('\\Y', output)]
        if b is not None:
            parameters += [('\\B_SIGNED', '0'), ('\\B_WIDTH', str(width))]
            connections.append(('\\B', b))
        self.add_cell(kind, parameters, connections)
        return output

    def mux(self, select, low, high):
        output = self.add_wire(self.new_name('y'), len(low))
        self.add_cell('$mux', [('\\WIDTH', str(len(low)))],
                      [('\\A', low), ('\\B', high), ('\\S', select), ('\\Y', output)])
        return output

    def connect(self, left, right):
        self.items.append(('connect', (left, right)))


# Signals as lists of bits, least significant first
def parse_sig(tokens, module):
    token = tokens.pop(0)
    if token == '{':
        parts = []
        while tokens[0] != '}':
            parts.append(parse_sig(tokens, module))
        tokens.pop(0)
        bits = []
        for part in reversed(parts):
            bits += part
        return bits
    if "'" in token:
        width, value = token.split("'")
        width = int(width)
        if len(value) < width:
            value = (value[0] if value[:1] in ('x', 'z') else '0') * (width - len(value)) + value
        return [('const', bit) for bit in reversed(value)][:width]
    if re.fullmatch(r'-?\d+', token):
        value = int(token) & 0xffffffff
        return [('const', str((value >> index) & 1)) for index in range(32)]
    wire = module.wires.get(token)
    if wire is None:
        raise Failure('%s: unknown wire %s' % (module.label, token))
    low, high = 0, wire.width - 1
    if tokens and tokens[0].startswith('['):
        select = tokens.pop(0)[1:-1].split(':')
        high = int(select[0])
        low = int(select[-1])
    return [(token, index) for index in range(low, high + 1)]


def constant(text, width):
    if "'" not in text:
        value = int(text)
        return [('const', str((value >> index) & 1)) for index in range(width)]
    bits = parse_sig([text], None)
    if len(bits) != width:
        raise Failure('constant %s is not %d bits wide' % (text, width))
    return bits


def sig(text, module):
    tokens = TOKEN.findall(text)
    bits = parse_sig(tokens, module)
    if tokens:
        raise Failure('%s: cannot read %s' % (module.label, text))
    return bits


def sig_text(bits):
    chunks = []
    for bit in reversed(bits):
        if chunks and chunks[-1][0] == bit[0] and bit[0] != 'const' and chunks[-1][2] == bit[1] + 1:
            chunks[-1][2] = bit[1]
        elif chunks and chunks[-1][0] == 'const' and bit[0] == 'const':
            chunks[-1][1] += bit[1]
        else:
            chunks.append([bit[0], bit[1], bit[1]])
    words = []
    for name, first, last in chunks:
        if name == 'const':
            words.append("%d'%s" % (len(first), first))
        elif first == last:
            words.append('%s [%d]' % (name, first))
        else:
            words.append('%s [%d:%d]' % (name, first, last))
    return words[0] if len(words) == 1 else '{ %s }' % ' '.join(words)


def read_design(path):
    modules = {}
    lines = open(path).read().splitlines()
    header = []
    attributes = []
    module = None
    cell = None
    position = 0
    while position < len(lines):
        line = lines[position]
        words = line.split()
        position += 1
        if module is None:
            if words and words[0] == 'attribute':
                attributes.append(line)
            elif words and words[0] == 'module':
                module = Module(words[1], attributes)
                attributes = []
            else:
                header.append(line)
            continue
        if cell is not None:
            if words[0] == 'parameter':
                cell.parameters.append((words[1], line.split(None, 2)[2]))
            elif words[0] == 'connect':
                cell.connections.append((words[1], line.split(None, 2)[2]))
            elif words[0] == 'end':
                module.items.append(('cell', cell))
                cell = None
            else:
                raise Failure('%s: cannot read %s' % (module.label, line))
        elif words[0] == 'attribute':
            attributes.append(line)
        elif words[0] == 'wire':
            wire = Wire(line)
            if wire.upto or wire.offset:
                raise Failure('%s: wire %s is not numbered from 0 up' % (module.label, wire.name))
            module.wires[wire.name] = wire
            module.items.append(('wire', (attributes, wire)))
            attributes = []
        elif words[0] == 'cell':
            cell = Cell(words[1], words[2])
            cell.attributes = attributes
            attributes = []
        elif words[0] == 'connect':
            module.items.append(('connect', line.split(None, 1)[1]))
        elif words[0] == 'end':
            modules[module.name] = module
            module = None
        elif words[0] in ('memory', 'process', 'switch'):
            raise Failure('%s: %s is not supported, run proc and memory first' % (module.label, words[0]))
        else:
            module.items.append(('raw', attributes + [line]))
            attributes = []

    # Signals once every wire is known
    for module in modules.values():
        items = []
        for kind, item in module.items:
            if kind == 'cell':
                item.connections = [(key, sig(value, module)) for key, value in item.connections]
            elif kind == 'connect':
                tokens = TOKEN.findall(item)
                left = parse_sig(tokens, module)
                right = parse_sig(tokens, module)
                item = (left, right)
            items.append((kind, item))
        module.items = items
    return header, modules


def write_design(path, header, modules):
    lines = list(header)
    for module in modules.values():
        lines += module.attributes
        lines.append('module %s' % module.name)
        order = {'raw': 0, 'wire': 1, 'cell': 2, 'connect': 3}
        for kind, item in sorted(module.items, key=lambda entry: order[entry[0]]):
            if kind == 'wire':
                lines += item[0]
                lines.append('  ' + item[1].text())
            elif kind == 'cell':
                lines += item.text('  ')
            elif kind == 'connect':
                lines.append('  connect %s %s' % (sig_text(item[0]), sig_text(item[1])))
            else:
                lines += item
        lines.append('end')
    open(path, 'w').write('\n'.join(lines) + '\n')


# Alias groups of bits joined by plain connections
class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connects():
            for a, b in zip(left, right):
                self.join(a, b)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == 'const':
                a, b = b, a
            self.parent[a] = b


def one_bit(module, name):
    wire = module.wires.get(name)
    if wire is None or wire.width != 1:
        raise Failure('%s: no one-bit signal %s' % (module.label, name))
    return [(name, 0)]


# Tie the test inputs to their functional value
def tie(module, names):
    for name in names:
        wire = module.wires.get(name)
        if wire is None:
            continue
        if wire.direction != 'input':
            raise Failure('%s: %s is not an input' % (module.label, name))
        wire.direction = None
        module.connect([(name, index) for index in range(wire.width)], [('const', '0')] * wire.width)


# Cut the boxes open: their inputs become outputs and their outputs inputs
def evert(module, modules, boxes, tied):
    aliases = Aliases(module)
    tied_bits = {aliases.find((name, 0)) for name in tied if name in module.wires}
    cells = [item for kind, item in module.items if kind == 'cell' and item.kind in boxes]
    module.items = [(kind, item) for kind, item in module.items if not (kind == 'cell' and item.kind in boxes)]
    pins = 0
    for cell in cells:
        box = modules[cell.kind]
        for port, bits in cell.connections:
            wire = box.wires.get(port)
            if wire is None or not wire.direction:
                raise Failure('%s: %s has no port %s' % (module.label, cell.kind, port))
            name = '\\box:%s.%s' % (cell.name.lstrip('\\'), port.lstrip('\\'))
            if wire.direction == 'input':
                if all(aliases.find(bit) in tied_bits for bit in bits):
                    continue
                module.connect(module.add_wire(name, len(bits), 'output'), bits)
            else:
                module.connect(bits, module.add_wire(name, len(bits), 'input'))
            pins += len(bits)
    return len(cells), pins


# Replace every clock gate by an enable on the flops behind it
def gates_to_enables(module, clock):
    aliases = Aliases(module)
    root = aliases.find(one_bit(module, clock)[0])
    gates = {}
    for cell in module.cells():
        if cell.kind == '\\rbn_clock_gate':
            output = cell.pin('\\gated_clk')
            if output is None or len(output) != 1:
                raise Failure('%s: gate %s has no output' % (module.label, cell.name))
            gates[aliases.find(output[0])] = cell

    # Resolve gates behind gates down to the root clock
    enables = {}

    def enable_of(bit, trail):
        if bit in enables:
            return enables[bit]
        cell = gates[bit]
        if cell.name in trail:
            raise Failure('%s: gate loop through %s' % (module.label, cell.name))
        own = module.gate('$or', cell.pin('\\enable'), cell.pin('\\test_enable'))
        source = aliases.find(cell.pin('\\clk')[0])
        if source in gates:
            own = module.gate('$and', enable_of(source, trail + [cell.name]), own)
        elif source != root:
            raise Failure('%s: gate %s runs on %s, not on %s' % (module.label, cell.name, source[0], clock))
        enables[bit] = own
        return own

    for bit in list(gates):
        enable_of(bit, [])

    # Move each flop off its gated clock
    moved = 0
    used = set()
    for cell in module.cells():
        for port, bits in cell.connections:
            gated = [bit for bit in bits if aliases.find(bit) in gates]
            if not gated or cell.kind == '\\rbn_clock_gate' and port in ('\\clk', '\\gated_clk'):
                continue
            if port != '\\CLK' or cell.kind not in FLOPS:
                raise Failure('%s: a gated clock reaches %s %s at %s' % (module.label, cell.kind, cell.name, port))
            if not cell.flag('\\CLK_POLARITY'):
                raise Failure('%s: %s takes the falling edge of a gated clock' % (module.label, cell.name))
            source = aliases.find(bits[0])
            enable = enables[source]
            if cell.kind in ('$dffe', '$adffe'):
                own = cell.pin('\\EN')
                if not cell.flag('\\EN_POLARITY'):
                    own = module.gate('$not', own)
                enable = module.gate('$and', own, enable)
            cell.kind = FLOPS[cell.kind]
            cell.set_parameter('\\EN_POLARITY', "1'1")
            cell.set_pin('\\EN', enable)
            cell.set_pin('\\CLK', one_bit(module, clock))
            used.add(source)
            moved += 1

    # Refuse a gated clock that leaves the module or drives nothing
    for wire in module.ports():
        for index in range(wire.width):
            if aliases.find((wire.name, index)) in gates:
                raise Failure('%s: gated clock on port %s' % (module.label, wire.name))
    idle = [gates[bit].name for bit in gates if bit not in used and not any(
        aliases.find(gate.pin('\\clk')[0]) == bit for gate in gates.values())]
    if idle:
        raise Failure('%s: no flop behind %s' % (module.label, ', '.join(sorted(idle))))
    module.items = [(kind, item) for kind, item in module.items
                    if not (kind == 'cell' and item.kind == '\\rbn_clock_gate')]

    # Refuse a flop on any other clock or edge, which the proof would take for the rising edge of clk
    for cell in flops(module):
        bits = cell.pin('\\CLK')
        if bits is None or aliases.find(bits[0]) != root or not cell.flag('\\CLK_POLARITY'):
            raise Failure('%s: %s %s is not a flop on the rising edge of %s'
                          % (module.label, cell.kind, cell.name, clock))
    return len(gates), moved


def flops(module):
    return [cell for cell in module.cells() if cell.kind.startswith('$') and STATE.search(cell.kind)]


# Pair the registers and start both sides alike
def couple(gold, gate, clock, resets):
    keys = {}
    for module in (gold, gate):
        keys[module.name] = {}
        for cell in flops(module):
            if cell.kind not in FLOPS:
                raise Failure('%s: %s %s is not a plain flop' % (module.label, cell.kind, cell.name))
            keys[module.name][sig_text(cell.pin('\\Q')).replace(' ', '')] = cell
    gold_keys, gate_keys = keys[gold.name], keys[gate.name]
    paired = sorted(key for key in gold_keys if key in gate_keys
                    and len(gold_keys[key].pin('\\Q')) == len(gate_keys[key].pin('\\Q')))
    report = {'paired': len(paired), 'paired_bits': sum(len(gold_keys[key].pin('\\Q')) for key in paired)}

    # Registers without a twin must be outputs
    for module in (gold, gate):
        aliases = Aliases(module)
        outputs = {aliases.find((wire.name, index)) for wire in module.ports()
                   if wire.direction == 'output' for index in range(wire.width)}
        lone = [key for key in keys[module.name] if key not in paired]
        hidden = [key for key in lone if any(aliases.find(bit) not in outputs
                                             for bit in keys[module.name][key].pin('\\Q'))]
        if hidden:
            raise Failure('%s: registers without a twin that no output shows: %s'
                          % (module.label, ', '.join(sorted(hidden)[:8])))
        report[module.name] = len(lone)

    for module in (gold, gate):
        started = module.add_wire('\\equiv:started', 1, attributes=["  attribute \\init 1'0"])
        module.add_cell('$dff', [('\\WIDTH', '1'), ('\\CLK_POLARITY', "1'1")],
                        [('\\CLK', one_bit(module, clock)), ('\\D', [('const', '1')]), ('\\Q', started)])

        # Hold every reset in the first cycle
        aliases = Aliases(module)
        for name in resets:
            port = one_bit(module, name)
            group = aliases.find(port[0])
            readers = module.cells()
            held = module.gate('$and', port, started)[0]
            for cell in readers:
                cell.connections = [(key, [held if aliases.find(bit) == group else bit for bit in bits])
                                    for key, bits in cell.connections]

        # Start each register from a free value shared with its twin, or from its reset value under a held reset
        # The enable becomes a hold through D, so a register not loaded in the first cycle keeps its start value.
        for key, cell in sorted(keys[module.name].items()):
            q = cell.pin('\\Q')
            width = len(q)
            if cell.kind in ('$dffe', '$adffe'):
                enable = cell.pin('\\EN')
                if not cell.flag('\\EN_POLARITY'):
                    enable = module.gate('$not', enable)
                cell.set_pin('\\D', module.mux(enable, q, cell.pin('\\D')))
                cell.connections = [(port, bits) for port, bits in cell.connections if port != '\\EN']
                cell.parameters = [(name, value) for name, value in cell.parameters if name != '\\EN_POLARITY']
                cell.kind = cell.kind[:-1]
            raw = module.add_wire(module.new_name('q'), width)
            cell.set_pin('\\Q', raw)
            name = key.lstrip('\\') if key in paired else module.name.lstrip('\\') + ':' + key.lstrip('\\')
            start = module.add_wire('\\init:' + name, width, 'input')
            if cell.kind in ('$adff', '$adffe'):
                value = constant(cell.parameter('\\ARST_VALUE'), width)
                reset = cell.pin('\\ARST')
                if not cell.flag('\\ARST_POLARITY'):
                    start = module.mux(reset, value, start)
                else:
                    start = module.mux(reset, start, value)
            module.connect(q, module.mux(started, start, raw))
            if key in paired:
                exposed = module.add_wire('\\reg:' + key.lstrip('\\'), width, 'output')
                module.connect(exposed, q)

    # Give each side the other's lone start inputs
    for module, other in ((gold, gate), (gate, gold)):
        for wire in list(other.ports()):
            if wire.name.startswith('\\init:') and wire.name not in module.wires:
                module.add_wire(wire.name, wire.width, 'input')
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gold')
    parser.add_argument('gate')
    parser.add_argument('target')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--tie', action='append', default=[])
    parser.add_argument('--reset', action='append', default=[])
    arguments = parser.parse_args()
    clock = '\\' + arguments.clock
    tied = ['\\' + name for name in arguments.tie]
    resets = ['\\' + name for name in arguments.reset]
    # Prepare both sides, then pair them
    try:
        sides = []
        for path, name, label in ((arguments.gold, '\\gold', 'ECO'), (arguments.gate, '\\gate', 'revision')):
            header, modules = read_design(path)
            if name not in modules:
                raise Failure('%s holds no module %s' % (path, name))
            module = modules[name]
            module.label = label
            boxes = {box for box in modules if modules[box].blackbox() and box != '\\rbn_clock_gate'}
            count, pins = evert(module, modules, boxes, tied)
            print('%s: %d boxes cut, %d pins compared or shared' % (label, count, pins))
            tie(module, tied)
            gates, moved = gates_to_enables(module, clock)
            print('%s: %d clock gates, %d flop cells moved to enables' % (label, gates, moved))
            odd = sorted({cell.kind for cell in module.cells() if not cell.kind.startswith('$')})
            if odd:
                raise Failure('%s: cells of %s are neither kept nor cut' % (label, ', '.join(odd)))
            sides.append(module)
        report = couple(sides[0], sides[1], clock, resets)
        ports = [{wire.name: (wire.direction, wire.width) for wire in module.ports()} for module in sides]
        if ports[0] != ports[1]:
            odd = sorted(set(ports[0]) ^ set(ports[1]))
            odd = odd or sorted(name for name in ports[0] if ports[0][name] != ports[1][name])
            raise Failure('ports differ: ' + ', '.join(odd[:8]))
        counts = (report['paired'], report['paired_bits'], report['\\gold'], report['\\gate'])
        print('registers %d paired by name (%d bits), %d of the ECO and %d of the revision '
              'compared at the outputs they drive' % counts)
    except Failure as failure:
        print('FAIL: %s' % failure)
        return 1
    # Write both sides with neither marked as top
    for module in sides:
        module.attributes = [line for line in module.attributes if line.split()[1] != '\\top']
    write_design(arguments.target, header, {module.name: module for module in sides})
    return 0


if __name__ == '__main__':
    sys.exit(main())
