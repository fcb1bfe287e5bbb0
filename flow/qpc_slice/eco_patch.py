#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import heapq
import re
import sys
from collections import defaultdict, Counter

import numpy


# liberty

def liberty_groups(text, kind):
    for match in re.finditer(r'\b%s\s*\(\s*"?([\w]+)"?\s*\)\s*\{' % kind, text):
        depth = 1
        index = match.end()
        while depth:
            next_open = text.find('{', index)
            next_close = text.find('}', index)
            if next_open != -1 and next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for name, body in liberty_groups(text, 'cell'):
            cell = {'inputs': [], 'outputs': {}, 'ff': None, 'icg': 'clock_gating_integrated_cell' in body,
                    'macro': False}
            for pin, pin_body in liberty_groups(body, 'pin'):
                direction = re.search(r'\bdirection\s*:\s*(\w+)', pin_body)
                direction = direction.group(1) if direction else ''
                function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', pin_body)
                if direction == 'input':
                    cell['inputs'].append(pin)
                elif direction == 'output':
                    cell['outputs'][pin] = function.group(1) if function else None
            for pin, pin_body in liberty_groups(body, 'bus'):
                direction = re.search(r'\bdirection\s*:\s*(\w+)', pin_body)
                cell['macro'] = True
                cell.setdefault('buses', {})[pin] = direction.group(1) if direction else ''
            ff = re.search(r'\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}', body)
            if ff:
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff.group(3)).group(1)
                cell['ff'] = (ff.group(1), ff.group(2), next_state)
            if re.search(r'\bmemory\s*\(', body) or 'buses' in cell:
                cell['macro'] = True
            cells[name] = cell
    return cells


# liberty function to a Python expression over the pin values v and the pattern mask M
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            left = '(%s | %s)' % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = '(%s ^ %s)' % (left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            left = '(%s & %s)' % (left, parse_unary())
        return left

    def parse_unary():
        if peek() == '!':
            take()
            value = '(M ^ %s)' % parse_unary()
        elif peek() == '(':
            take()
            value = parse_or()
            take()
        else:
            token = take()
            value = {'0': '0', '1': 'M'}.get(token, 'v[%r]' % token)
        while peek() == "'":
            take()
            value = '(M ^ %s)' % value
        return value

    return parse_or()


# netlist

class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        widths = {}
        for statement in self.statements(body):
            head = re.match(r'\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.S)
            if head:
                names = [name.strip() for name in head.group(5).split(',') if name.strip()]
                for name in names:
                    name = self.name(name)
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        bits = ['%s[%d]' % (name, bit) for bit in range(max(high, low), min(high, low) - 1, -1)]
                        widths[name] = bits
                    else:
                        bits = [name]
                    if head.group(1) == 'input':
                        self.inputs += bits
                    elif head.group(1) == 'output':
                        self.outputs += bits
                continue
            match = re.match(r'\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                if statement.strip():
                    raise ValueError('cannot read statement: %s' % statement.strip()[:120])
                continue
            master, name, connections = match.group(1), self.name(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in self.connections(connections):
                bits = self.expand(expression, widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, len(bits) - 1 - offset)] = bit
            self.insts[name] = (master, pins)

    @staticmethod
    def statements(body):
        return body.split(';')

    @staticmethod
    def connections(text):
        for match in re.finditer(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', text):
            yield match.group(1), match.group(2).strip()

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith('\\'):
            token = token[1:]
        return token

    def expand(self, expression, widths):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith('{'):
            parts = []
            for part in re.findall(r'\\\S+(?:\s*\[\d+\])?|[\w$]+(?:\s*\[\d+\])?', expression[1:-1]):
                parts += self.expand(part, widths)
            return parts
        match = re.match(r'(\\\S+|[\w$]+)\s*(\[\s*(\d+)\s*\])?$', expression)
        if not match:
            raise ValueError('cannot read connection %s' % expression)
        name = self.name(match.group(1))
        if match.group(2):
            return ['%s[%s]' % (name, match.group(3))]
        return widths.get(name, [name])

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ('PORT', port)
        for port in self.outputs:
            self.loads[port].append(('PORT', port))
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return False
        base = pin.split('[')[0]
        if base in cell['outputs']:
            return True
        return cell.get('buses', {}).get(base) == 'output'

    def kind(self, name):
        master = self.insts[name][0]
        cell = self.cells.get(master)
        if cell is None or cell['macro']:
            return 'macro'
        if cell['ff']:
            return 'register'
        if cell['icg']:
            return 'icg'
        return 'gate'



def register_key(name):
    return name.split('$')[0]


def family(master):
    return re.sub(r'x[\dp]+(f|DC)?_ASAP7_75t_\w+$', '', master)


# simulation

class Model:

    def __init__(self, netlist):
        self.netlist = netlist
        self.functions = {}
        for master in {master for master, _ in netlist.insts.values()}:
            cell = netlist.cells[master]
            compiled = []
            if not cell['ff'] and not cell['icg'] and not cell['macro']:
                for pin, text in cell['outputs'].items():
                    if text:
                        compiled.append((pin, eval('lambda v, M: ' + compile_function(text))))
            self.functions[master] = compiled
        self.order = topological(netlist)
        self.rank = {name: index for index, name in enumerate(self.order)}
        self.level = {}
        for name in self.order:
            master, pins = netlist.insts[name]
            depth = 1 + max([self.level.get(pins.get(pin), 0) for pin in netlist.cells[master]['inputs']] or [0])
            for pin in netlist.cells[master]['outputs']:
                if pins.get(pin) is not None:
                    self.level[pins[pin]] = depth

    def evaluate(self, name, value, mask, overrides=None):
        master, pins = self.netlist.insts[name]
        inputs = {}
        for pin in self.netlist.cells[master]['inputs']:
            net = pins.get(pin)
            if overrides is not None and net in overrides:
                inputs[pin] = overrides[net]
            else:
                inputs[pin] = value.get(net, 0)
        return [(pins[pin], function(inputs, mask)) for pin, function in self.functions[master]
                if pins.get(pin) is not None]

    def simulate(self, mask, constants, patterns):
        netlist = self.netlist
        value = {}
        for name, (master, pins) in netlist.insts.items():
            kind = netlist.kind(name)
            cell = netlist.cells[master]
            if kind == 'register':
                stored, other, next_state = cell['ff']
                inputs = {pin: 0 for pin in cell['inputs']}
                inputs['D'] = patterns('register:' + register_key(name))
                state = eval('lambda v, M: ' + compile_function(next_state))(inputs, mask)
                for pin, text in cell['outputs'].items():
                    if pins.get(pin) is not None:
                        value[pins[pin]] = eval('lambda v, M: ' + compile_function(text))(
                            {stored: state, other: mask ^ state}, mask)
            elif kind in ('macro', 'icg'):
                for pin, net in pins.items():
                    if net is not None and netlist.driver.get(net) == (name, pin):
                        value[net] = patterns('macro:%s/%s' % (name, pin))
        for port in netlist.inputs:
            value[port] = constants[port] if port in constants else patterns('port:' + port)
        for name in self.order:
            for net, result in self.evaluate(name, value, mask):
                value[net] = result
        return value


def topological(netlist):
    gates = [name for name in netlist.insts if netlist.kind(name) == 'gate'
             and netlist.cells[netlist.insts[name][0]]['outputs']]
    done = set()
    active = set()
    order = []
    for start in gates:
        if start in done:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                active.discard(name)
                if name not in done:
                    done.add(name)
                    order.append(name)
                continue
            if name in done:
                continue
            if name in active:
                raise ValueError('combinational loop through %s' % name)
            active.add(name)
            stack.append((name, True))
            master, pins = netlist.insts[name]
            for pin in netlist.cells[master]['inputs']:
                driver = netlist.driver.get(pins.get(pin))
                if driver and driver[0] != 'PORT' and driver[0] not in done and netlist.kind(driver[0]) == 'gate':
                    stack.append((driver[0], False))
    return order


# register inputs, macro inputs, clock gate enables and output ports by name
def endpoints(netlist, skip_ports):
    points = {}
    for name, (master, pins) in netlist.insts.items():
        kind = netlist.kind(name)
        if kind == 'register':
            points['register:' + register_key(name)] = (name, 'D', pins.get('D'))
        elif kind == 'icg':
            points['icg:' + name] = (name, 'ENA', pins.get('ENA'))
        elif kind == 'macro':
            for pin, net in pins.items():
                if net is not None and netlist.driver.get(net) != (name, pin) and 'clk' not in pin:
                    points['macro:%s/%s' % (name, pin)] = (name, pin, net)
    for port in netlist.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            points['port:' + port] = ('PORT', port, port)
    return points


# Random values by name. In half of the pattern columns the bits of a bus come from a few words
# that repeat with the period of a field width, so that fields of one width are often equal and
# equality compares see both outcomes. Each column has a bias, so that wide ANDs and ORs of
# flags see both outcomes too. Fair and independent bits almost never give either.
class Patterns:

    periods = [1, 3, 4, 5, 8, 14, 15, 16, 63, 64]
    biases = [0.5, 0.5, 0.2, 0.8, 0.05, 0.95]

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.cache = {}
        generator = numpy.random.default_rng(seed)
        self.pooled = generator.random(width) < 0.5
        self.period = generator.choice(self.periods, width)
        self.pool = generator.integers(2, 5, width)
        self.bias = generator.choice(self.biases, width)
        self.words = (generator.random((width, 4, 64)) < self.bias[:, None, None]).astype(numpy.uint8)
        self.words[:, 0, :] = numpy.where(generator.random((width, 1)) < 0.3, 0, self.words[:, 0, :])
        self.words[:, 1, :] = numpy.where(generator.random((width, 1)) < 0.3, 1, self.words[:, 1, :])
        self.columns = numpy.arange(width)

    def rng(self, text):
        digest = hashlib.sha256(('%s/%s' % (self.seed, text)).encode()).digest()
        return numpy.random.default_rng(int.from_bytes(digest[:8], 'little'))

    def __call__(self, key):
        if key not in self.cache:
            match = re.match(r'(.*?)((?:\[\d+\])*)\[(\d+)\]$', key)
            bus, bit = (match.group(1) + match.group(2), int(match.group(3))) if match else (key, 0)
            bits = (self.rng(key).random(self.width) < self.bias).astype(numpy.uint8)
            offsets = self.rng('bus:' + re.sub(r'\[\d+\]', '', bus)).integers(0, 1 << 16, (2, self.width))
            choice = (offsets[0] + offsets[1] * (bit // self.period)) % self.pool
            pooled_bits = self.words[self.columns, choice, bit % self.period]
            bits = numpy.where(self.pooled, pooled_bits, bits).astype(numpy.uint8)
            self.cache[key] = int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')
        return self.cache[key]



# patch

class Patch:
    def __init__(self, base, new, args, mask, patterns, constants):
        self.base = base
        self.new = new
        self.args = args
        self.mask = mask
        self.base_model = Model(base)
        self.new_model = Model(new)
        self.base_value = self.base_model.simulate(mask, constants, patterns)
        self.new_value = self.new_model.simulate(mask, constants, patterns)
        self.added_registers = sorted(set(register_key(name) for name in new.insts if new.kind(name) == 'register')
                                      - set(register_key(name) for name in base.insts if base.kind(name) == 'register'))
        self.base_points = endpoints(base, args.skip_port)
        self.new_points = endpoints(new, args.skip_port)
        self.points_by_net = defaultdict(list)
        for key, (name, pin, net) in self.base_points.items():
            if key in self.new_points:
                self.points_by_net[net].append(key)
        self.value = dict(self.base_value)
        self.inserted = {}
        self.points = []
        self.cells = []
        self.flops = []
        self.moves = []
        self.built = {}
        self.finished = set()
        self.count = 0
        self.sources_cache = {}
        self.reach_cache = {}
        self.reusable = {}
        self.copied = {}
        self.sums = False
        self.copies = []
        self.cone_nets = {}
        self.base_registers = {register_key(name): name for name in base.insts if base.kind(name) in ('register', 'macro')}

        # base nets that the patch may read as they are: register, port and macro outputs
        self.steady = defaultdict(list)
        for net, signature in self.base_value.items():
            driver = self.base.driver.get(net)
            if driver and (driver[0] == 'PORT' or self.base.kind(driver[0]) in ('register', 'macro')):
                self.steady[signature].append(net)
        self.new_by_signature = {}
        for net, signature in self.new_value.items():
            driver = self.new.driver.get(net)
            if driver and driver[0] != 'PORT' and self.new.kind(driver[0]) in ('gate', 'register'):
                if signature not in self.new_by_signature or not is_buffer(self.new, driver[0]):
                    self.new_by_signature[signature] = net
        self.new_register_nets = []
        for register in self.added_registers:
            name = [name for name in new.insts if register_key(name) == register][0]
            master, pins = new.insts[name]
            self.new_register_nets += [pins[pin] for pin in new.cells[master]['outputs'] if pins.get(pin) is not None][:1]

    def substitutable(self, net):
        driver = self.base.driver.get(net)
        return driver is not None and driver[0] != 'PORT' and self.base.kind(driver[0]) == 'gate'

    def root(self, net):
        while True:
            driver = self.base.driver.get(net)
            if not driver or driver[0] == 'PORT' or not is_buffer(self.base, driver[0]):
                return net
            master, pins = self.base.insts[driver[0]]
            net = pins[self.base.cells[master]['inputs'][0]]

    def target(self, key):
        name, pin, net = self.new_points[key]
        return self.new_value.get(net, 0)

    def wrong(self):
        return sorted(key for key in self.base_points if key in self.new_points and key not in self.copies
                      and self.value.get(self.base_points[key][2], 0) != self.target(key))

    # A register that no gate brings right reads a copy of its new cone, taken from the new
    # netlist down to what the base already has, in place of its old input.
    def copy_cones(self, allowed):
        for key in self.wrong():
            name, pin, net = self.base_points[key]
            if name == 'PORT' or not re.fullmatch(allowed, key):
                continue
            self.copies.append(key)
        return self.wrong()

    # the nets that change, and their new values, when one base net takes another function;
    # a net that has a gate in front of its loads already passes through that gate
    def propagate(self, net, signature):
        changed = {net: signature}
        heap = []
        queued = set()

        def follow(current):
            for load in self.base.loads.get(current, []):
                if load[0] != 'PORT' and load[0] in self.base_model.rank and load[0] not in queued:
                    queued.add(load[0])
                    heapq.heappush(heap, (self.base_model.rank[load[0]], load[0]))

        follow(net)
        while heap:
            _, name = heapq.heappop(heap)
            for output, result in self.base_model.evaluate(name, self.value, self.mask, changed):
                if output == net:
                    continue
                for kind, product in self.inserted.get(output, []):
                    result = result & product if kind == 'AND' else result | product
                if result != changed.get(output, self.value.get(output, 0)):
                    changed[output] = result
                    follow(output)
        return changed

    # per pattern, whether the endpoints that a net reaches come right with it at 0 and at 1
    def evaluate(self, net):
        low = self.propagate(net, 0)
        high = self.propagate(net, self.mask)
        keys = {key for changed in (low, high) for touched in changed for key in self.points_by_net.get(touched, [])}
        if not keys:
            return None
        right_low = right_high = right_now = self.mask
        for key in keys:
            point = self.base_points[key][2]
            target = self.target(key)
            right_low &= ~(low.get(point, self.value.get(point, 0)) ^ target)
            right_high &= ~(high.get(point, self.value.get(point, 0)) ^ target)
            right_now &= ~(self.value.get(point, 0) ^ target)
        need_high = right_high & ~right_low & self.mask
        need_low = right_low & ~right_high & self.mask
        gain = ((right_low | right_high) & ~right_now & self.mask).bit_count()
        return gain, need_low, need_high, keys

    def base_sources(self, net):
        if net not in self.sources_cache:
            found = set()
            seen = {net}
            stack = [net]
            while stack:
                current = stack.pop()
                driver = self.base.driver.get(current)
                if not driver or driver[0] == 'PORT' or self.base.kind(driver[0]) != 'gate':
                    found.add(current)
                    continue
                master, pins = self.base.insts[driver[0]]
                for pin in self.base.cells[master]['inputs']:
                    if pins.get(pin) is not None and pins[pin] not in seen:
                        seen.add(pins[pin])
                        stack.append(pins[pin])
            self.sources_cache[net] = found
        return self.sources_cache[net]

    # at most four literals whose AND is 1 on every pattern of on and 0 on every one of off
    def cube(self, on, off, literals):
        usable = [literal for literal in literals if literal[0] & on == on]
        chosen = []
        value = self.mask
        while value & off:
            if len(chosen) == 4 or not usable:
                return None
            best = min(usable, key=lambda literal: (value & literal[0] & off).bit_count())
            if value & best[0] & off == value & off:
                return None
            chosen.append(best)
            value &= best[0]
        return chosen, value

    # one cube for every pattern of on, else two: on is split by each literal in turn until both
    # halves take a cube of their own
    def cover(self, on, off, literals):
        found = self.cube(on, off, literals)
        if found:
            return [found[0]], found[1]
        if not self.sums:
            return None
        seen = set()
        for value, source in literals:
            if source in seen or not value & on or value & on == on:
                continue
            seen.add(source)
            first = self.cube(on & value, off, literals)
            if not first:
                continue
            second = self.cube(on & ~value, off, literals)
            if second:
                return [first[0], second[0]], first[1] | second[1]
        return None

    # The new function of a base net as its value ANDed or ORed with a product of a few
    # registers. The gate goes in front of the net's loads and the old logic stays, so that a
    # path gains one gate rather than a copy of the new cone.
    def form(self, net, need_low, need_high, keys):
        old = self.value[net]
        literals = []
        reads = set(self.base_sources(net))
        for key in sorted(keys)[:24]:
            reads |= self.base_sources(self.base_points[key][2])
        for source in sorted(reads):
            if source in self.value:
                literals.append((self.value[source], source))
        for register in self.new_register_nets:
            literals.append((self.new_value[register], register))
        literals += [(self.mask ^ value, source) for value, source in list(literals)]
        choices = []
        if not need_high & ~old & self.mask:
            for negated, on, off in ((False, need_high, need_low & old), (True, need_low & old, need_high)):
                found = self.cover(on, off, literals)
                if found:
                    choices.append(('AND', negated, found))
        if not need_low & old:
            for negated, on, off in ((False, need_high & ~old & self.mask, need_low), (True, need_low, need_high & ~old & self.mask)):
                found = self.cover(on, off, literals)
                if found:
                    choices.append(('OR', negated, found))
        if not choices:
            return None
        def cost(choice):
            cubes = choice[2][0]
            return (sum(len(chosen) for chosen in cubes) + 2 * (len(cubes) - 1) + choice[1], choice[0])

        kind, negated, (cubes, product) = min(choices, key=cost)
        if negated:
            product = self.mask ^ product
        return kind, negated, cubes, product

    def candidates(self, keys, depth):
        found = set()
        front = {self.base_points[key][2] for key in keys if key in self.base_points}
        # with --endpoint-gates a gate may also stand right at an endpoint that a register or
        # buffer drives, such as an output port behind its register
        if self.args.endpoint_gates:
            found |= {net for net in front if self.value.get(net) not in (0, self.mask)}
        for _ in range(depth):
            following = set()
            for net in front:
                driver = self.base.driver.get(net)
                if not driver or driver[0] == 'PORT' or self.base.kind(driver[0]) != 'gate':
                    # a register output takes a gate in front of its loads as well
                    if (driver and driver[0] != 'PORT' and self.base.kind(driver[0]) == 'register'
                            and self.value.get(net) not in (0, self.mask)):
                        found.add(net)
                    continue
                root = self.root(net)
                if root not in found and self.value.get(root) not in (0, self.mask):
                    found.add(root)
                driver = self.base.driver.get(root)
                if not driver or driver[0] == 'PORT' or self.base.kind(driver[0]) != 'gate':
                    continue
                master, pins = self.base.insts[driver[0]]
                following |= {pins[pin] for pin in self.base.cells[master]['inputs'] if pins.get(pin) is not None}
            front = following
        return found

    # Nets take a gate one at a time, each the one that makes the most patterns right at the
    # endpoints it reaches, found lazily from gains that can only have fallen since.
    # endpoints of the new netlist that read a register that only it has, through gates
    def new_reach(self):
        found = set()
        seen = set(self.new_register_nets)
        stack = list(self.new_register_nets)
        by_net = defaultdict(list)
        for key, (name, pin, net) in self.new_points.items():
            by_net[net].append(key)
        while stack:
            net = stack.pop()
            found.update(by_net.get(net, []))
            for name, pin in self.new.loads.get(net, []):
                if name == 'PORT' or self.new.kind(name) != 'gate':
                    continue
                master, pins = self.new.insts[name]
                for output in self.new.cells[master]['outputs']:
                    if pins.get(output) is not None and pins[output] not in seen:
                        seen.add(pins[output])
                        stack.append(pins[output])
        return found

    # The endpoints that may change are those whose function differs on the patterns and those
    # that read a new register: simulation alone misses changes that few patterns show.
    def rectify(self, depth):
        self.changed = set(self.wrong()) | self.new_reach()
        candidates = self.candidates(self.changed, depth)
        # gates of one product first; a sum of two is tried only for what they leave
        for self.sums in (False, True):
            heap = []
            for net in candidates:
                result = self.evaluate(net)
                if result and result[0]:
                    heapq.heappush(heap, (-result[0], net))
            tried = set()
            while heap and self.wrong():
                stale, net = heapq.heappop(heap)
                result = self.evaluate(net)
                if not result or not result[0]:
                    continue
                if heap and -result[0] > heap[0][0]:
                    heapq.heappush(heap, (-result[0], net))
                    continue
                gain, need_low, need_high, keys = result
                found = self.form(net, need_low, need_high, keys)
                if found is None or net in tried:
                    tried.add(net)
                    continue
                if self.split(net) is None:
                    tried.add(net)
                    continue
                kind, negated, cubes, product = found
                old = self.value[net]
                signature = old & product if kind == 'AND' else old | product
                changed = self.propagate(net, signature)
                if not any(self.value.get(point, 0) != changed[point] for point in changed if point in self.points_by_net):
                    tried.add(net)
                    continue
                broken = [key for point in changed for key in self.points_by_net.get(point, [])
                          if self.value.get(point, 0) == self.target(key)]
                if broken:
                    tried.add(net)
                    continue
                self.value.update(changed)
                self.inserted.setdefault(net, []).append((kind, product))
                self.points.append((net, kind, negated, cubes))
                heapq.heappush(heap, (stale, net))
        return self.wrong()

    def name(self, kind):
        self.count += 1
        return '%s%s%d' % (self.args.prefix, kind, self.count)

    # a net that carries this function once the patch stands: a register, port or macro
    # output of the base, or a cell that the patch adds
    def realize(self, signature, net=None):
        # A function that the patterns never set, or never clear, is copied from its own net,
        # because its signature cannot tell it from a constant or from another rare one.
        if self.args.reuse_gates and net is not None and signature in (0, self.mask):
            return self.copy_net(net)
        if signature in self.built:
            return self.built[signature]
        if self.steady.get(signature):
            return self.steady[signature][0]
        if signature in self.reusable:
            net, inverted = self.reusable[signature]
            if not inverted:
                return net
            output = self.name('net_')
            self.cells.append((self.name('inv_'), self.args.inverter, {'A': net, 'Y': output}))
            self.built[signature] = output
            self.finished.add(signature)
            return output
        inverse = self.steady.get(self.mask ^ signature, [None])[0]
        if inverse is None and (self.mask ^ signature) in self.finished:
            inverse = self.built[self.mask ^ signature]
        if inverse is None and signature not in self.new_by_signature:
            if self.mask ^ signature not in self.new_by_signature:
                raise ValueError('no net of either netlist carries a function that the patch needs')
            inverse = self.realize(self.mask ^ signature)
        if inverse is not None:
            output = self.name('net_')
            self.cells.append((self.name('inv_'), self.args.inverter, {'A': inverse, 'Y': output}))
            self.built[signature] = output
            self.finished.add(signature)
            return output
        net = self.new_by_signature[signature]
        name, pin = self.new.driver[net]
        master, pins = self.new.insts[name]
        output = self.name('net_')
        self.built[signature] = output
        if self.new.kind(name) == 'register':
            self.flops.append([name, master, {pin: output}, pins.get('D')])
            self.finished.add(signature)
            return output
        if self.new.kind(name) != 'gate':
            raise ValueError('the patch needs a copy of %s, which is no gate' % name)
        connections = {pin: output}
        self.building[signature] += 1
        for input_pin in self.new.cells[master]['inputs']:
            connections[input_pin] = self.input_net(pins[input_pin])
        self.building[signature] -= 1
        self.cells.append((self.name('cell_'), master, connections))
        self.finished.add(signature)
        return output

    # An input whose function the patterns cannot tell from one being built is copied from its
    # own gate, since its signature would lead back to the gate being built.
    def input_net(self, net):
        value = self.new_value[net]
        if self.building[value]:
            return self.copy_gate(net)
        return self.realize(value, net)

    # With whole set, the new netlist's gates are copied gate for gate down to registers,
    # macros and ports that the base shares, so that no function is taken for another that the
    # patterns cannot tell from it; else only this gate is, and its inputs are found again.
    def copy_gate(self, net, whole=False):
        if (net, whole) in self.cone_nets:
            return self.cone_nets[(net, whole)]
        driver = self.new.driver.get(net)
        if not driver or driver[0] == 'PORT':
            return net
        name, pin = driver
        master, pins = self.new.insts[name]
        if self.new.kind(name) != 'gate':
            return self.register_net(name, pin, net)
        if is_buffer(self.new, name):
            return self.copy_gate(pins[self.new.cells[master]['inputs'][0]], whole)
        output = self.name('net_')
        self.cone_nets[(net, whole)] = output
        connections = {pin: output}
        value = self.new_value[net]
        self.building[value] += 1
        for input_pin in self.new.cells[master]['inputs']:
            connections[input_pin] = self.copy_gate(pins[input_pin], True) if whole else self.input_net(pins[input_pin])
        self.building[value] -= 1
        self.cells.append((self.name('cell_'), master, connections))
        return output

    # a register or macro output of the new netlist, as the base drives it
    def register_net(self, name, pin, net):
        base_name = self.base_registers.get(register_key(name))
        if base_name is None:
            return self.realize(self.new_value[net])
        base_master, base_pins = self.base.insts[base_name]
        if base_pins.get(pin) is not None:
            return base_pins[pin]
        other = {'Q': 'QN', 'QN': 'Q'}.get(pin)
        if other is None or base_pins.get(other) is None:
            raise ValueError('the patch needs %s/%s, which the base does not drive' % (base_name, pin))
        if net not in self.cone_nets:
            output = self.name('net_')
            self.cells.append((self.name('inv_'), self.args.inverter, {'A': base_pins[other], 'Y': output}))
            self.cone_nets[net] = output
        return self.cone_nets[net]

    def copy_net(self, net):
        if net in self.copied:
            return self.copied[net]
        driver = self.new.driver.get(net)
        if not driver or driver[0] == 'PORT' or self.new.kind(driver[0]) != 'gate':
            raise ValueError('the patch needs %s, whose value the patterns never change' % net)
        master, pins = self.new.insts[driver[0]]
        output = self.name('net_')
        self.copied[net] = output
        connections = {driver[1]: output}
        for input_pin in self.new.cells[master]['inputs']:
            connections[input_pin] = self.input_net(pins[input_pin])
        self.cells.append((self.name('cell_'), master, connections))
        return output

    def product(self, chosen):
        nets = [self.realize(value) for value, source in chosen]
        value = self.mask
        for literal in chosen:
            value &= literal[0]
        if len(nets) == 1:
            return nets[0], value
        if value not in self.built:
            output = self.name('net_')
            cell = {2: 'AND2x2', 3: 'AND3x1', 4: 'AND4x1'}[len(nets)] + self.args.cell_suffix
            self.cells.append((self.name('cell_'), cell, dict(zip('ABCD', nets), Y=output)))
            self.built[value] = output
            self.finished.add(value)
        return self.built[value], value

    def inverted_product(self, chosen):
        value = self.mask
        for literal in chosen:
            value &= literal[0]
        value ^= self.mask
        if value not in self.built:
            nets = [self.realize(literal[0]) for literal in chosen]
            output = self.name('net_')
            cell = {2: 'NAND2x1', 3: 'NAND3x1'}[len(nets)] + self.args.cell_suffix
            self.cells.append((self.name('cell_'), cell, dict(zip('ABC', nets), Y=output)))
            self.built[value] = output
            self.finished.add(value)
        return self.built[value]

    # the endpoints that a load leads to: (some whose function changed, some whose did not);
    # scan inputs count as neither
    def reach(self, load):
        if load not in self.reach_cache:
            name, pin = load
            if name == 'PORT':
                key = 'port:' + pin
                found = (key in self.changed, key in self.new_points and key not in self.changed)
            elif self.base.kind(name) == 'register':
                key = 'register:' + register_key(name)
                found = (pin == 'D' and key in self.changed, pin == 'D' and key not in self.changed)
            elif self.base.kind(name) in ('icg', 'macro'):
                key = 'icg:' + name if self.base.kind(name) == 'icg' else 'macro:%s/%s' % (name, pin)
                found = (key in self.changed, key in self.new_points and key not in self.changed)
            else:
                self.reach_cache[load] = (False, False)
                master, pins = self.base.insts[name]
                found = (False, False)
                for output in self.base.cells[master]['outputs']:
                    for next_load in self.base.loads.get(pins.get(output), []):
                        more = self.reach(next_load)
                        found = (found[0] or more[0], found[1] or more[1])
            self.reach_cache[load] = found
        return self.reach_cache[load]

    # Only the loads that lead to endpoints whose function changed take the new net, through
    # the base's buffers where a whole buffer tree leads only there. Scan inputs keep the old
    # net, so that the chains stay as they were, and so does logic whose change random patterns
    # cannot show, such as the register read of a status bit at one address. A load that leads
    # to both kinds cannot be split, and its net is no patch point.
    def split(self, net):
        moved = []
        for load in self.base.loads.get(net, []):
            changed, unchanged = self.reach(load)
            if not changed:
                continue
            if not unchanged:
                moved.append(load)
            elif load[0] != 'PORT' and is_buffer(self.base, load[0]):
                master, pins = self.base.insts[load[0]]
                inner = self.split(pins[list(self.base.cells[master]['outputs'])[0]])
                if inner is None:
                    return None
                moved += inner
            else:
                return None
        return moved

    # With --reuse-gates a new register's cone may read any gate output of the base whose
    # function the patch leaves as it is, which keeps a metal-only patch within its spares.
    def find_reusable(self):
        self.reusable = {}
        if not self.args.reuse_gates:
            return
        changing = set()
        stack = [load for net, kind, negated, cubes in self.points for load in self.split(net)]
        while stack:
            name, pin = stack.pop()
            if name == 'PORT' or self.base.kind(name) != 'gate':
                continue
            master, pins = self.base.insts[name]
            for output in self.base.cells[master]['outputs']:
                net = pins.get(output)
                if net is not None and net not in changing:
                    changing.add(net)
                    stack += self.base.loads.get(net, [])
        # of the nets that carry a function or its complement, the one with the strongest driver
        # and the fewest loads is read, because the patch hangs a long wire on it
        def cost(net):
            master = self.base.insts[self.base.driver[net][0]][0]
            drive = re.search(r'x(\d+)', master)
            return (-(int(drive.group(1)) if drive else 1), len(self.base.loads.get(net, [])), net)

        best = {}
        for net, signature in self.base_value.items():
            driver = self.base.driver.get(net)
            if (net not in changing and signature not in (0, self.mask)
                    and driver and driver[0] != 'PORT' and self.base.kind(driver[0]) == 'gate'):
                for value, inverted in ((signature, False), (self.mask ^ signature, True)):
                    if value not in best or cost(net) < cost(best[value][0]):
                        best[value] = (net, inverted)
        self.reusable = best

    def build(self):
        self.cells = []
        self.flops = []
        self.built = {}
        self.finished = set()
        self.count = 0
        self.cone_nets = {}
        self.copied = {}
        self.building = Counter()
        self.find_reusable()
        for register in self.new_register_nets:
            self.realize(self.new_value[register])
        # a second gate on one net goes behind the first
        outputs = {}
        moves = {}
        for net, kind, negated, cubes in self.points:
            if len(cubes) == 2:
                terms = [self.product(chosen)[0] for chosen in cubes]
                term = self.name('net_')
                master = ('NOR2x1' if negated else 'OR2x2') + self.args.cell_suffix
                self.cells.append((self.name('cell_'), master, {'A': terms[0], 'B': terms[1], 'Y': term}))
            elif negated and len(cubes[0]) in (2, 3):
                term = self.inverted_product(cubes[0])
            else:
                term, value = self.product(cubes[0])
                if negated:
                    term = self.realize(self.mask ^ value)
            output = self.name('net_')
            master = self.args.and_cell if kind == 'AND' else self.args.or_cell
            self.cells.append((self.name('cell_'), master, {'A': outputs.get(net, net), 'B': term, 'Y': output}))
            outputs[net] = output
            for load in self.split(net):
                moves[load] = output
        for key in self.copies:
            name, pin, net = self.base_points[key]
            new_net = self.new_points[key][2]
            moves[(name, pin)] = self.copy_gate(new_net, whole=True)
        self.moves = [(name, pin, output) for (name, pin), output in moves.items()]
        for flop in self.flops:
            flop[3] = self.realize(self.new_value[flop[3]], flop[3])


def is_buffer(netlist, name):
    if netlist.kind(name) != 'gate':
        return False
    cell = netlist.cells[netlist.insts[name][0]]
    return len(cell['inputs']) == 1 and list(cell['outputs'].values()) == [cell['inputs'][0]]


def patched_netlist(base, patch):
    insts = {name: (master, dict(pins)) for name, (master, pins) in base.insts.items()}
    outputs = {}
    for name, pin, net in patch.moves:
        if name == 'PORT':
            outputs[pin] = net
        else:
            insts[name][1][pin] = net
    for name, master, pins in patch.cells:
        insts[name] = (master, dict(pins))
    for name, master, pins, data in patch.flops:
        insts[name] = (master, dict(pins, D=data))
    patched = Netlist.__new__(Netlist)
    patched.cells = base.cells
    patched.insts = insts
    patched.inputs = list(base.inputs)
    patched.outputs = list(base.outputs)
    patched.index()
    for port, net in outputs.items():
        patched.loads[port].remove(('PORT', port))
        patched.loads[net].append(('PORT', port))
    patched.port_nets = outputs
    return patched


# gates that the patch leaves without loads, and the gates that fed only them
def dead_gates(netlist, keep):
    dead = set()
    live_loads = {net: len(loads) for net, loads in netlist.loads.items()}
    stack = []
    for name, (master, pins) in netlist.insts.items():
        if netlist.kind(name) == 'gate' and not re.fullmatch(keep, name):
            outputs = [pins.get(pin) for pin in netlist.cells[master]['outputs'] if pins.get(pin) is not None]
            if outputs and all(not live_loads.get(net, 0) for net in outputs):
                stack.append(name)
    while stack:
        name = stack.pop()
        if name in dead:
            continue
        dead.add(name)
        master, pins = netlist.insts[name]
        for pin in netlist.cells[master]['inputs']:
            net = pins.get(pin)
            if net is None:
                continue
            live_loads[net] = live_loads.get(net, 1) - 1
            driver = netlist.driver.get(net)
            if live_loads[net] == 0 and driver and driver[0] != 'PORT' and netlist.kind(driver[0]) == 'gate' \
                    and not re.fullmatch(keep, driver[0]):
                driver_master, driver_pins = netlist.insts[driver[0]]
                outputs = [driver_pins.get(output) for output in netlist.cells[driver_master]['outputs']
                           if driver_pins.get(output) is not None]
                if all(not live_loads.get(output, 0) for output in outputs):
                    stack.append(driver[0])
    return dead


def checked(base, patch, args, mask, constants, seed):
    patched = patched_netlist(base, patch)
    dead = dead_gates(patched, args.keep) - dead_gates(base, args.keep)
    for name in dead:
        del patched.insts[name]
    patched.index()
    for port, net in patched.port_nets.items():
        patched.loads[port].remove(('PORT', port))
        patched.loads[net].append(('PORT', port))
    check = Patterns(args.width, seed)
    patched_value = Model(patched).simulate(mask, constants, check)
    for port, net in patched.port_nets.items():
        patched_value[port] = patched_value.get(net, 0)
    new_value = patch.new_model.simulate(mask, constants, check)
    patched_points = endpoints(patched, args.skip_port)
    misses = [key for key in patch.new_points if key not in patched_points
              or patched_value.get(patched_points[key][2], 0) != new_value.get(patch.new_points[key][2], 0)]
    return patched, dead, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--hold', action='append', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--skip-port', action='append', default=[])
    parser.add_argument('--keep', default=r'spare_\d+|.*_clock_buffer')
    parser.add_argument('--inverter', default='INVx2_ASAP7_75t_SL')
    parser.add_argument('--and-cell', default='AND2x2_ASAP7_75t_SL')
    parser.add_argument('--or-cell', default='OR2x2_ASAP7_75t_SL')
    parser.add_argument('--cell-suffix', default='_ASAP7_75t_SL')
    # a later patch on a patched database needs names of its own
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--reuse-gates', action='store_true')
    parser.add_argument('--endpoint-gates', action='store_true')
    parser.add_argument('--width', type=int, default=8192)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--tries', type=int, default=4)
    parser.add_argument('--depth', type=int, default=12)
    parser.add_argument('--copy-cones', default='', help='pattern of register endpoints that may take a copy of their new cone')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    unknown = sorted({master for netlist in (base, new) for master, _ in netlist.insts.values()
                      if master not in cells and not re.match(r'(FILLER|DECAP|TAPCELL)', master)})
    if unknown:
        sys.exit('eco: no Liberty view of %s' % ', '.join(unknown))
    for netlist in (base, new):
        netlist.insts = {name: value for name, value in netlist.insts.items()
                         if value[0] in cells and (cells[value[0]]['outputs'] or cells[value[0]]['macro'])}
        netlist.index()

    mask = (1 << args.width) - 1
    constants = {}
    for hold in args.hold:
        port, level = hold.split('=')
        constants[port] = mask if level == '1' else 0
    report = open(args.report, 'w')

    # The search reads random patterns, and a gate can fit them by chance: a patch that leaves
    # endpoints or that fresh patterns find wrong is sought again on the next seed's patterns.
    for seed in range(args.seed, args.seed + args.tries):
        patch = Patch(base, new, args, mask, Patterns(args.width, seed), constants)
        if seed == args.seed:
            shared = set(patch.new_points) & set(patch.base_points)
            changed = patch.wrong()
            print('endpoints: %d compared, %d changed, %d only in the new netlist, %d only in the base'
                  % (len(shared), len(changed), len(set(patch.new_points) - shared), len(set(patch.base_points) - shared)),
                  file=report)
            for key in sorted(set(patch.new_points) - shared):
                print('new endpoint %s' % key, file=report)
            groups = defaultdict(int)
            for key in changed:
                groups[re.sub(r'\[\d+\]', '[]', key)] += 1
            for group, count in sorted(groups.items()):
                print('changed %-60s %d' % (group, count), file=report)
        left = patch.rectify(args.depth)
        misses = []
        if not left:
            patch.build()
            patched, dead, misses = checked(base, patch, args, mask, constants, 7)
            if not misses:
                patched, dead, misses = checked(base, patch, args, mask, constants, 11)
            if not misses:
                print('seed %d: every endpoint reached and equal on fresh patterns' % seed, file=report)
                break
        print('seed %d: %d endpoints not reached, %d differ on fresh patterns' % (seed, len(left), len(misses)),
              file=report)

    # Endpoints that no seed's gates bring right take a copy of their new cone.
    if left or misses:
        if args.copy_cones:
            left = patch.copy_cones(args.copy_cones)
        print('gates in front of base nets: %d' % len(patch.points), file=report)
        for key in patch.copies:
            print('cone copied for %s' % key, file=report)
        for key in left:
            print('not reached %s' % key, file=report)
        if left:
            report.close()
            sys.exit('eco: %d endpoints are left without their new function, see %s' % (len(left), args.report))
        patch.build()
        patched, dead, misses = checked(base, patch, args, mask, constants, 7)
        while misses:
            more = [key for key in misses if re.fullmatch(args.copy_cones, key) and key in patch.base_points
                    and key not in patch.copies]
            if not more:
                break
            patch.copies += more
            for key in more:
                print('cone copied for %s, whose gates differ on fresh patterns' % key, file=report)
            patch.build()
            patched, dead, misses = checked(base, patch, args, mask, constants, 7)
        if not misses:
            patched, dead, misses = checked(base, patch, args, mask, constants, 11)
    else:
        print('gates in front of base nets: %d' % len(patch.points), file=report)
    patch.cells = [cell for cell in patch.cells if cell[0] not in dead]
    dead = {name for name in dead if name in base.insts}

    print('patch: %d cells added, %d flops added, %d pins moved, %d cells left without loads'
          % (len(patch.cells), len(patch.flops), len(patch.moves), len(dead)), file=report)
    for net, kind, negated, cubes in patch.points:
        terms = ' + '.join(' '.join(source for value, source in chosen) for chosen in cubes)
        print('gate %s %s %s%s' % (net, kind, 'NOT ' if negated else '', terms if len(cubes) == 1 else '(%s)' % terms),
              file=report)
    for name, master, pins in patch.cells:
        print('cell %s %s %s' % (name, master, ' '.join('%s=%s' % item for item in sorted(pins.items()))), file=report)
    for name, master, pins, data in patch.flops:
        print('flop %s %s D=%s %s' % (name, master, data, ' '.join('%s=%s' % item for item in sorted(pins.items()))),
              file=report)
    for name in sorted(dead):
        print('dead %s %s' % (name, base.insts[name][0]), file=report)
    print('check: %d of %d endpoints differ from the new netlist on fresh patterns' % (len(misses), len(patch.new_points)),
          file=report)
    for key in misses[:50]:
        print('differs %s' % key, file=report)
    report.close()
    if misses:
        sys.exit('eco: the patched netlist differs from the new one at %d endpoints, see %s' % (len(misses), args.report))

    with open(args.tcl, 'w') as handle:
        for name, master, pins, data in patch.flops:
            handle.write('eco_flop {%s} %s {%s} {%s}\n' % (name, master, data,
                                                           ' '.join('%s {%s}' % item for item in sorted(pins.items()))))
        for name, master, pins in patch.cells:
            handle.write('eco_cell %s %s %s {%s}\n' % (name, master, family(master),
                                                     ' '.join('%s {%s}' % item for item in sorted(pins.items()))))
        for name, pin, net in patch.moves:
            if name == 'PORT':
                handle.write('eco_port {%s} {%s}\n' % (pin, net))
            else:
                handle.write('eco_connect {%s} %s {%s}\n' % (name, pin, net))
        for name in sorted(dead):
            handle.write('eco_remove {%s}\n' % name)


if __name__ == '__main__':
    main()
