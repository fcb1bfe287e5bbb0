#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import heapq
import random
import re
import sys
from collections import defaultdict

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

    # the registers, ports and macro outputs that each net reads, hashed into one word
    def supports(self):
        netlist = self.netlist
        support = {}

        def bit(key):
            return 1 << (int(hashlib.sha256(key.encode()).hexdigest()[:8], 16) % 1024)

        for name, (master, pins) in netlist.insts.items():
            kind = netlist.kind(name)
            for pin, net in pins.items():
                if net is not None and netlist.driver.get(net) == (name, pin):
                    if kind == 'register':
                        support[net] = bit('register:' + register_key(name))
                    elif kind == 'macro':
                        support[net] = bit('macro:%s/%s' % (name, pin))
                    elif kind == 'icg':
                        support[net] = 0
        for port in netlist.inputs:
            support[port] = bit('port:' + port)
        for name in self.order:
            master, pins = netlist.insts[name]
            reads = 0
            for pin in netlist.cells[master]['inputs']:
                reads |= support.get(pins.get(pin), 0)
            for pin in netlist.cells[master]['outputs']:
                if pins.get(pin) is not None:
                    support[pins[pin]] = reads
        return support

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


# Random values by name. In most pattern columns the bits of a bus come from a few words that
# repeat with the period of a field width, so that fields of one width are often equal and
# equality compares and wide ORs see both outcomes, which fully random values almost never give.
class Patterns:

    periods = [1, 3, 4, 5, 8, 14, 15, 16, 63, 64]

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.cache = {}
        generator = numpy.random.default_rng(seed)
        self.pooled = generator.random(width) < 0.75
        self.period = generator.choice(self.periods, width)
        self.pool = generator.integers(2, 5, width)
        self.words = generator.integers(0, 2, (width, 4, 64), dtype=numpy.uint8)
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
            bits = self.rng(key).integers(0, 2, self.width, dtype=numpy.uint8)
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
        held = set('register:' + key for key in self.added_registers)

        def cofactor(key):
            return 0 if key in held else patterns(key)

        self.new_before = self.new_model.simulate(mask, constants, cofactor)
        second = Patterns(args.width, 3)
        self.base_second = self.base_model.simulate(mask, constants, second)
        self.new_second = self.new_model.simulate(mask, constants, second)
        self.base_support = self.base_model.supports()
        self.new_support = self.new_model.supports()
        self.base_points = endpoints(base, args.skip_port)
        self.new_points = endpoints(new, args.skip_port)
        self.points_by_net = defaultdict(list)
        for key, (name, pin, net) in self.base_points.items():
            self.points_by_net[net].append(key)
        self.by_signature = defaultdict(list)
        for net, signature in self.base_value.items():
            if self.substitutable(net):
                self.by_signature[signature].append(net)
        self.value = dict(self.base_value)
        self.substitutions = []
        self.cells = []
        self.flops = []
        self.moves = []
        self.built = {}
        self.finished = set()
        self.count = 0
        self.cone_cache = {}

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
        return sorted(key for key in self.base_points if key in self.new_points
                      and self.value.get(self.base_points[key][2], 0) != self.target(key))

    # the nets that change, and their new values, when one base net takes another function
    def propagate(self, net, signature):
        changed = {net: signature}
        heap = []
        queued = set()
        for load in self.base.loads.get(net, []):
            if load[0] != 'PORT' and load[0] in self.base_model.rank and load[0] not in queued:
                queued.add(load[0])
                heapq.heappush(heap, (self.base_model.rank[load[0]], load[0]))
        while heap:
            _, name = heapq.heappop(heap)
            for output, result in self.base_model.evaluate(name, self.value, self.mask, changed):
                if result != changed.get(output, self.value.get(output, 0)):
                    changed[output] = result
                    for load in self.base.loads.get(output, []):
                        if load[0] != 'PORT' and load[0] in self.base_model.rank and load[0] not in queued:
                            queued.add(load[0])
                            heapq.heappush(heap, (self.base_model.rank[load[0]], load[0]))
        return changed

    # endpoints made right and endpoints reached of those still wrong, or None where a right one goes wrong
    def score(self, changed):
        fixed = 0
        reached = 0
        for net, signature in changed.items():
            for key in self.points_by_net.get(net, []):
                if key in self.new_points:
                    target = self.target(key)
                    if self.value.get(net, 0) == target:
                        return None
                    reached += 1
                    if signature == target:
                        fixed += 1
        return fixed, reached

    # A register that only the new netlist has is held at 0 in a second simulation of it, which
    # gives each changed net the function it had before the change, and so its base counterpart.
    # Counterparts take their new function one at a time, the one that makes the most endpoints
    # right first, so that one gate at a shared net replaces many upstream.
    def solve(self):
        new = self.new
        base_signatures = set(self.base_value.values())
        seen = set()
        candidates = []
        for name in self.new_model.order:
            master, pins = new.insts[name]
            for pin in new.cells[master]['outputs']:
                net = pins.get(pin)
                if net is None:
                    continue
                signature = self.new_value[net]
                if signature in base_signatures or (self.mask ^ signature) in base_signatures:
                    continue
                before = self.new_before[net]
                if before in (0, self.mask) or (signature, before) in seen:
                    continue
                seen.add((signature, before))
                support = self.new_support.get(net, 0)
                for counterpart, wanted, inverted in ((before, signature, False),
                                                      (self.mask ^ before, self.mask ^ signature, True)):
                    for candidate in self.counterparts(counterpart, support):
                        candidates.append((candidate, wanted, support, net, inverted))
        while self.wrong():
            best = None
            for candidate in candidates:
                if self.value[candidate[0]] == candidate[1]:
                    continue
                changed = self.propagate(candidate[0], candidate[1])
                score = self.score(changed)
                if score is None or not score[1]:
                    continue
                if best is None or score > best[0]:
                    best = (score, candidate, changed)
            if best is None:
                break
            self.value.update(best[2])
            self.substitutions.append(best[1])
        left = self.wrong()
        for key in left:
            name, pin, net = self.base_points[key]
            self.substitutions.append((('pin', name, pin), self.target(key),
                                       self.new_support.get(self.new_points[key][2], 0), None, False))
        return left

    # A base net that reads beyond what the new net reads is never taken, even with an equal
    # signature: near-constant functions such as wide compares agree on nearly every pattern.
    def counterparts(self, signature, support):
        roots = []
        for net in self.by_signature.get(signature, []):
            root = self.root(net)
            if root not in roots and not self.base_support.get(root, 0) & ~support:
                roots.append(root)
        return roots

    def cone(self, net):
        if net not in self.cone_cache:
            found = {net}
            stack = [net]
            while stack:
                current = stack.pop()
                for load in self.base.loads.get(current, []):
                    if load[0] == 'PORT' or self.base.kind(load[0]) != 'gate':
                        continue
                    master, pins = self.base.insts[load[0]]
                    for pin in self.base.cells[master]['outputs']:
                        output = pins.get(pin)
                        if output is not None and output not in found:
                            found.add(output)
                            stack.append(output)
            self.cone_cache[net] = found
        return self.cone_cache[net]

    def name(self, prefix):
        self.count += 1
        return '%s%d' % (prefix, self.count)

    # a base net of this function once the patch stands, outside the cone and the support
    def usable(self, signature, avoid, support):
        best = None
        for net in self.by_signature_final.get(signature, []):
            if net in avoid or self.base_support.get(net, 0) & ~support:
                continue
            root = self.root(net)
            if root in avoid or self.value.get(root) != signature:
                root = net
            if root in self.pending:
                continue
            if root in self.replaced:
                return self.replaced[root]
            if root == self.root(root) and root not in self.pending:
                return root
            best = best or root
        return best

    def realize(self, signature, avoid, support):
        if signature in self.built:
            return self.built[signature]
        found = self.usable(signature, avoid, support)
        if found is not None:
            return found
        inverse = self.usable(self.mask ^ signature, avoid, support)
        if inverse is None and (self.mask ^ signature) in self.finished:
            inverse = self.built[self.mask ^ signature]
        if inverse is None and signature not in self.new_by_signature:
            if self.mask ^ signature not in self.new_by_signature:
                raise ValueError('no net of either netlist carries a function that the patch needs')
            inverse = self.realize(self.mask ^ signature, avoid, support)
        if inverse is not None:
            output = self.name('eco_net_')
            self.cells.append((self.name('eco_inv_'), self.args.inverter, {'A': inverse, 'Y': output}))
            self.built[signature] = output
            self.finished.add(signature)
            return output
        net = self.new_by_signature[signature]
        driver = self.new.driver.get(net)
        name, pin = driver
        master, pins = self.new.insts[name]
        output = self.name('eco_net_')
        self.built[signature] = output
        if self.new.kind(name) == 'register':
            self.flops.append([name, master, {pin: output}, pins.get('D')])
            self.finished.add(signature)
            return output
        if self.new.kind(name) != 'gate':
            raise ValueError('the patch needs a copy of %s, which is no gate' % name)
        connections = {pin: output}
        for input_pin in self.new.cells[master]['inputs']:
            connections[input_pin] = self.realize(self.new_value[pins[input_pin]], avoid,
                                                  self.new_support.get(pins[input_pin], 0))
        self.cells.append((self.name('eco_cell_'), master, connections))
        self.finished.add(signature)
        return output

    def sources(self, net):
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.new.driver.get(current)
            if not driver or driver[0] == 'PORT' or self.new.kind(driver[0]) != 'gate':
                found.add(current)
                continue
            master, pins = self.new.insts[driver[0]]
            for pin in self.new.cells[master]['inputs']:
                if pins.get(pin) is not None and pins[pin] not in seen:
                    seen.add(pins[pin])
                    stack.append(pins[pin])
        return found

    # at most four literals whose AND is 1 on every pattern of on and 0 on every one of off
    def cube(self, on, off, literals):
        usable = [literal for literal in literals if literal[0] & on[0] == on[0] and literal[1] & on[1] == on[1]]
        chosen = []
        value = [self.mask, self.mask]
        while value[0] & off[0] or value[1] & off[1]:
            if len(chosen) == 4 or not usable:
                return None
            best = min(usable, key=lambda literal: (value[0] & literal[0] & off[0]).bit_count()
                       + (value[1] & literal[1] & off[1]).bit_count())
            if value[0] & best[0] & off[0] == value[0] & off[0] and value[1] & best[1] & off[1] == value[1] & off[1]:
                return None
            chosen.append(best)
            value = [value[0] & best[0], value[1] & best[1]]
        return chosen

    # The new function of a base net as its old value ANDed or ORed with a product of a few
    # registers, where that holds on both pattern sets. The gate goes in front of the net's loads,
    # and the old logic stays, so a path gains one gate rather than a copy of the new cone.
    def resubstitute(self, target, signature, support, new_net, inverted):
        mask = self.mask
        old = (self.base_value[target], self.base_second[target])
        new = (self.new_value[new_net], self.new_second[new_net])
        if inverted:
            new = (mask ^ new[0], mask ^ new[1])
        literals = []
        for source in self.sources(new_net):
            value = (self.new_value.get(source, 0), self.new_second.get(source, 0))
            literals.append((value[0], value[1], source, False))
            literals.append((mask ^ value[0], mask ^ value[1], source, True))
        choices = []
        if not any(new[k] & ~old[k] & mask for k in (0, 1)):
            need = new
            forbid = tuple(old[k] & ~new[k] & mask for k in (0, 1))
            choices += [('AND', False, self.cube(need, forbid, literals)), ('AND', True, self.cube(forbid, need, literals))]
        if not any(old[k] & ~new[k] & mask for k in (0, 1)):
            need = tuple(new[k] & ~old[k] & mask for k in (0, 1))
            forbid = tuple(~new[k] & mask for k in (0, 1))
            choices += [('OR', False, self.cube(need, forbid, literals)), ('OR', True, self.cube(forbid, need, literals))]
        choices = [choice for choice in choices if choice[2]]
        if not choices:
            return self.select(target, old, new, support, literals)
        kind, negated, literals = min(choices, key=lambda choice: len(choice[2]) + choice[1])
        nets = []
        for value, _, source, complement in literals:
            nets.append(self.realize(value, set(), self.new_support.get(source, 0)))
        value = mask
        for literal in literals:
            value &= literal[0]
        if len(nets) == 1:
            product = nets[0]
        elif value in self.built:
            product = self.built[value]
        else:
            product = self.name('eco_net_')
            cell = {2: 'AND2x2', 3: 'AND3x1', 4: 'AND4x1'}[len(nets)] + self.args.cell_suffix
            self.cells.append((self.name('eco_cell_'), cell, dict(zip('ABCD', nets), Y=product)))
            self.built[value] = product
            self.finished.add(value)
        if negated and (mask ^ value) in self.built:
            early = self.built[mask ^ value]
        elif negated:
            early = self.name('eco_net_')
            self.cells.append((self.name('eco_inv_'), self.args.inverter, {'A': product, 'Y': early}))
            self.built[mask ^ value] = early
            self.finished.add(mask ^ value)
        else:
            early = product
        output = self.name('eco_net_')
        master = self.args.and_cell if kind == 'AND' else self.args.or_cell
        self.cells.append((self.name('eco_cell_'), master, {'A': target, 'B': early, 'Y': output}))
        return output

    # else a choice between the old value and another base net, under a product of literals that
    # covers every pattern where the function changed
    def select(self, target, old, new, support, literals):
        mask = self.mask
        differs = tuple(old[k] ^ new[k] for k in (0, 1))
        usable = [literal for literal in literals
                  if literal[0] & differs[0] == differs[0] and literal[1] & differs[1] == differs[1]]
        chosen = []
        value = [mask, mask]
        while len(chosen) < 3 and usable:
            best = min(usable, key=lambda literal: (value[0] & literal[0]).bit_count() + (value[1] & literal[1]).bit_count())
            if (value[0] & best[0]) == value[0] and (value[1] & best[1]) == value[1]:
                break
            chosen.append(best)
            value = [value[0] & best[0], value[1] & best[1]]
        if not chosen:
            return None
        avoid = self.cone(target)
        other = None
        for net, signature in self.value.items():
            if net in avoid or not self.substitutable(net) and self.base.driver.get(net, ('PORT',))[0] == 'PORT':
                continue
            if signature & value[0] != new[0] & value[0]:
                continue
            if self.base_support.get(net, 0) & ~support or net in self.pending:
                continue
            if self.second_final(net) & value[1] != new[1] & value[1]:
                continue
            level = self.base_model.level.get(net, 0)
            if other is None or level < other[0]:
                other = (level, net)
        if other is None:
            return None
        source = self.replaced.get(other[1], other[1])
        nets = [self.realize(literal[0], set(), self.new_support.get(literal[2], 0)) for literal in chosen]
        if len(nets) == 1:
            product = nets[0]
        elif value[0] in self.built:
            product = self.built[value[0]]
        else:
            product = self.name('eco_net_')
            cell = {2: 'AND2x2', 3: 'AND3x1'}[len(nets)] + self.args.cell_suffix
            self.cells.append((self.name('eco_cell_'), cell, dict(zip('ABC', nets), Y=product)))
            self.built[value[0]] = product
            self.finished.add(value[0])
        if (mask ^ value[0]) in self.built:
            inverse = self.built[mask ^ value[0]]
        else:
            inverse = self.name('eco_net_')
            self.cells.append((self.name('eco_inv_'), self.args.inverter, {'A': product, 'Y': inverse}))
            self.built[mask ^ value[0]] = inverse
            self.finished.add(mask ^ value[0])
        output = self.name('eco_net_')
        self.cells.append((self.name('eco_cell_'), self.args.select_cell,
                           {'A1': target, 'A2': inverse, 'B1': source, 'B2': product, 'Y': output}))
        return output

    def second_final(self, net):
        if self.value.get(net) == self.base_value.get(net):
            return self.base_second.get(net, 0)
        return self.second_values().get(net, 0)

    def second_values(self):
        if getattr(self, 'second_cache', None) is None:
            self.second_cache = dict(self.base_second)
            for target, signature, support, new_net, inverted in self.substitutions:
                if isinstance(target, tuple):
                    continue
                value = self.new_second[new_net]
                if inverted:
                    value = self.mask ^ value
                saved = self.value
                self.value = self.second_cache
                changed = self.propagate(target, value)
                self.value = saved
                self.second_cache.update(changed)
        return self.second_cache

    def build(self, registers):
        self.by_signature_final = defaultdict(list)
        changed_nets = {net for net, signature in self.value.items() if signature != self.base_value.get(net)}
        for net, signature in self.value.items():
            if self.substitutable(net) or self.base.driver.get(net, ('',))[0] == 'PORT' \
                    or (self.base.driver.get(net) and self.base.kind(self.base.driver[net][0]) in ('register', 'macro')):
                self.by_signature_final[signature].append(net)
        self.new_by_signature = {}
        for net, signature in self.new_value.items():
            driver = self.new.driver.get(net)
            if driver and driver[0] != 'PORT' and self.new.kind(driver[0]) in ('gate', 'register'):
                if signature not in self.new_by_signature or not is_buffer(self.new, driver[0]):
                    self.new_by_signature[signature] = net
        self.replaced = {}
        self.pending = {target for target, _, _, _, _ in self.substitutions if not isinstance(target, tuple)}
        for register in registers:
            self.realize(self.new_value[register], set(), self.new_support[register])
        for target, signature, support, new_net, inverted in self.substitutions:
            if isinstance(target, tuple):
                _, name, pin = target
                self.moves.append((name, pin, self.realize(signature, set(), support)))
                continue
            self.pending.discard(target)
            source = self.resubstitute(target, signature, support, new_net, inverted)
            if source is None:
                source = self.realize(signature, self.cone(target), support)
            self.replaced[target] = source
            for load in self.base.loads.get(target, []):
                self.moves.append((load[0], load[1], source))
        for flop in self.flops:
            flop[3] = self.realize(self.new_value[flop[3]], set(), self.new_support.get(flop[3], 0))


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
    parser.add_argument('--select-cell', default='AO22x2_ASAP7_75t_SL')
    parser.add_argument('--width', type=int, default=2048)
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
    patch = Patch(base, new, args, mask, Patterns(args.width, 1), constants)

    report = open(args.report, 'w')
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

    left = patch.solve()
    print('substitutions: %d, %d of them at endpoints' % (len(patch.substitutions), len(left)), file=report)
    for key in left:
        print('endpoint substituted %s' % key, file=report)
    registers = []
    for register in patch.added_registers:
        name = [name for name in new.insts if register_key(name) == register][0]
        master, pins = new.insts[name]
        registers += [pins[pin] for pin in cells[master]['outputs'] if pins.get(pin) is not None][:1]
    patch.build(registers)

    patched = patched_netlist(base, patch)
    dead = dead_gates(patched, args.keep) - dead_gates(base, args.keep)
    for name in dead:
        del patched.insts[name]
    patched.index()
    for port, net in patched.port_nets.items():
        patched.loads[port].remove(('PORT', port))
        patched.loads[net].append(('PORT', port))
    check = Patterns(args.width, 7)
    patched_value = Model(patched).simulate(mask, constants, check)
    for port, net in patched.port_nets.items():
        patched_value[port] = patched_value.get(net, 0)
    new_value = patch.new_model.simulate(mask, constants, check)
    patched_points = endpoints(patched, args.skip_port)
    misses = [key for key in patch.new_points if key not in patched_points
              or patched_value.get(patched_points[key][2], 0) != new_value.get(patch.new_points[key][2], 0)]

    print('patch: %d cells added, %d flops added, %d pins moved, %d cells left without loads'
          % (len(patch.cells), len(patch.flops), len(patch.moves), len(dead)), file=report)
    for net, signature, support, new_net, inverted in patch.substitutions:
        print('substitute %s' % (net if isinstance(net, str) else '/'.join(net[1:])), file=report)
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
