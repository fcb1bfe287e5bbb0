import argparse
import gzip
import re
import sys
from collections import defaultdict, deque


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = None
        self.asynchronous = False
        self.data_pins = set()
        self.clock_pins = set()

    @property
    def kind(self):
        if self.sequential == "ff":
            return "async_flop" if self.asynchronous else "flop"
        if self.sequential:
            return "sequential"
        if not self.inputs:
            return "tie"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "combinational"
        return "other"

    @property
    def single_stage(self):
        if self.kind != "combinational" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())))
        name = self.inputs[0]
        return function in (name, "!" + name, name + "'")


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*(?:,[^)]*)?\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

    stack = []
    cell = None
    for line in text.splitlines():
        group = LIBERTY_GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif cell and len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell.sequential = kind if kind == "ff" and cell.sequential is None else "other"
        elif cell and stack:
            attribute = LIBERTY_ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if kind in ("pin", "bus") and len(stack) == 3:
                    if key == "direction" and value == "input":
                        cell.inputs.append(name)
                    elif key == "direction" and value == "output":
                        cell.outputs.setdefault(name, None)
                    elif key == "function":
                        cell.outputs[name] = value
                elif kind == "ff" and len(stack) == 3:
                    if key in ("clear", "preset"):
                        cell.asynchronous = True
                    elif key == "next_state":
                        cell.data_pins.update(IDENTIFIER.findall(value))
                    elif key == "clocked_on":
                        cell.clock_pins.update(IDENTIFIER.findall(value))
        for _ in range(line.count("{") - (1 if group else 0)):
            stack.append(("", ""))
        for _ in range(line.count("}")):
            if stack:
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None


class NetlistError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(line, "unexpected text")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 1)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(token[2], "expected %s" % (value or kind))
        self.index += 1
        return token

    def symbol(self, value):
        return self.take("symbol", value)

    def at(self, value):
        token = self.peek()
        return token[0] == "symbol" and token[1] == value

    def number(self):
        return int(self.take("number")[1])

    def modules(self):
        modules = []
        while self.peek()[0] != "end":
            token = self.take("name", "module")
            module = Module(self.take("name")[1])
            if self.at("("):
                self.symbol("(")
                while not self.at(")"):
                    self.take("name")
                    if not self.at(")"):
                        self.symbol(",")
                self.symbol(")")
            self.symbol(";")
            while not (self.peek()[0] == "name" and self.peek()[1] == "endmodule"):
                if self.peek()[0] == "end":
                    raise NetlistError(token[2], "module %s has no endmodule" % module.name)
                self.item(module)
            self.take("name", "endmodule")
            modules.append(module)
        return modules

    def item(self, module):
        token = self.peek()
        if token[0] != "name":
            raise NetlistError(token[2], "unexpected %s" % token[1])
        if token[1] in ("input", "output", "inout", "wire"):
            self.declaration(module)
        elif token[1] == "assign":
            self.take()
            left = self.expression(module)
            self.symbol("=")
            right = self.expression(module)
            self.symbol(";")
            if len(left) != len(right):
                raise NetlistError(token[2], "assign of %d bits from %d bits" % (len(left), len(right)))
            module.assigns.append((token[2], left, right))
        else:
            self.instance(module)

    def declaration(self, module):
        direction = self.take()[1]
        bounds = None
        if self.at("["):
            self.symbol("[")
            high = self.number()
            self.symbol(":")
            low = self.number()
            self.symbol("]")
            bounds = (high, low)
        while True:
            name = self.take("name")[1]
            if bounds:
                module.ranges[name] = bounds
            if direction == "input":
                module.inputs.append(name)
            elif direction == "output":
                module.outputs.append(name)
            elif direction == "inout":
                raise NetlistError(self.peek(-1)[2], "inout port %s" % name)
            if self.at(";"):
                break
            self.symbol(",")
        self.symbol(";")

    def instance(self, module):
        cell_token = self.take("name")
        name = self.take("name")[1]
        connections = {}
        self.symbol("(")
        while not self.at(")"):
            self.symbol(".")
            pin = self.take("name")[1]
            self.symbol("(")
            connections[pin] = [] if self.at(")") else self.expression(module)
            self.symbol(")")
            if not self.at(")"):
                self.symbol(",")
        self.symbol(")")
        self.symbol(";")
        if name in module.instances:
            raise NetlistError(cell_token[2], "instance %s twice" % name)
        module.instances[name] = (cell_token[1], connections, cell_token[2])

    def expression(self, module):
        if self.at("{"):
            self.symbol("{")
            bits = self.expression(module)
            while self.at(","):
                self.symbol(",")
                bits += self.expression(module)
            self.symbol("}")
            return bits
        token = self.peek()
        if token[0] == "number":
            self.take()
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", token[1])
            width = int(match.group(1)) if match and match.group(1) else 32
            return [None] * width
        name = self.take("name")[1]
        if self.at("["):
            self.symbol("[")
            high = self.number()
            low = high
            if self.at(":"):
                self.symbol(":")
                low = self.number()
            self.symbol("]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def bits_of(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


class Design:
    def __init__(self, module, cells, black_boxes):
        self.module = module
        self.cells = cells
        self.kinds = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs_of = defaultdict(list)
        self.pin_nets = {}
        self.output_ports = set()
        self.problems = []

        for port in module.inputs:
            for bit in bits_of(module, port):
                self.drivers[bit] = ("port", port)
        for port in module.outputs:
            self.output_ports.update(bits_of(module, port))

        for name, (cell_name, connections, line) in module.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if cell_name not in black_boxes:
                    self.problems.append("line %d: cell %s of %s is in no library" % (line, cell_name, name))
                    continue
                self.kinds[name] = "black_box"
                for pin, bits in connections.items():
                    for bit in bits:
                        if bit is not None:
                            self.loads[bit].append((name, pin))
                continue
            self.kinds[name] = cell.kind
            for pin, bits in connections.items():
                if pin not in cell.outputs and pin not in cell.inputs:
                    self.problems.append("line %d: %s has no pin %s" % (line, cell_name, pin))
                    continue
                for bit in bits:
                    if bit is None:
                        continue
                    self.pin_nets[(name, pin)] = bit
                    if pin in cell.outputs:
                        if bit in self.drivers:
                            self.problems.append("line %d: net %s has a second driver %s" % (line, bit, name))
                        self.drivers[bit] = (name, pin)
                        self.outputs_of[name].append(bit)
                    else:
                        self.loads[bit].append((name, pin))

        # an assign is read as a buffer
        for line, left, right in module.assigns:
            for target, source in zip(left, right):
                if source is None:
                    continue
                name = "assign@%d:%s" % (line, target)
                self.kinds[name] = "assign"
                self.loads[source].append((name, "A"))
                self.pin_nets[(name, "A")] = source
                self.drivers[target] = (name, "Y")
                self.outputs_of[name].append(target)

    def cell(self, name):
        return self.cells.get(self.module.instances[name][0]) if name in self.module.instances else None

    def single_stage(self, name):
        if self.kinds.get(name) == "assign":
            return True
        cell = self.cell(name)
        return cell is not None and cell.single_stage

    def clock_root(self, name):
        cell = self.cell(name)
        nets = [self.pin_nets.get((name, pin)) for pin in sorted(cell.clock_pins)]
        net = nets[0] if nets else None
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            driver, _ = self.drivers[net]
            if driver == "port" or not self.single_stage(driver):
                break
            inputs = [self.pin_nets.get((driver, pin)) for pin in (["A"] if self.kinds[driver] == "assign" else self.cell(driver).inputs)]
            net = inputs[0]
        return net

    def through_stages(self, name):
        """Loads at the end of the buffers and inverters behind every output of an instance."""
        ends = []
        ports = []
        queue = deque(self.outputs_of[name])
        seen = set(queue)
        while queue:
            net = queue.popleft()
            if net in self.output_ports:
                ports.append(net)
            for load, pin in self.loads[net]:
                if self.kinds.get(load) in ("combinational", "assign") and self.single_stage(load):
                    for out in self.outputs_of[load]:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
                else:
                    ends.append((load, pin))
        return ends, ports

    def first_flop(self, name):
        """Returns None for the first flop of a two-flop chain, else why it is not one."""
        ends, ports = self.through_stages(name)
        if ports:
            return "drives output port %s" % ports[0]
        if len(ends) != 1:
            return "drives %d loads" % len(ends)
        load, pin = ends[0]
        if load == name:
            return "drives its own input"
        if self.kinds.get(load) != "flop" or pin not in self.cell(load).data_pins:
            return "drives %s pin %s" % (load, pin)
        if self.clock_root(load) != self.clock_root(name):
            return "second flop %s on another clock" % load
        return None


# An asynchronously set or cleared flop changes its output at any point in the clock cycle. Its
# output may reach, through combinational cells, output ports and the first flop of a two-flop
# chain, which has a cycle to settle before a single second flop on its clock takes it. It may
# also reach the next stage of its own synchronizer through buffers or inverters. A flop that
# it reaches in any other way can take the change at an edge in some bits and not in others, or
# go metastable.
def check(design):
    sources = sorted(name for name, kind in design.kinds.items() if kind == "async_flop")
    offending = defaultdict(set)
    other_loads = defaultdict(set)
    first_flops = set()
    stages = set()
    ports = set()
    summary = []

    for source in sources:
        reached_first = set()
        reached_stages = set()
        reached_ports = set()
        reached_bad = set()
        queue = deque((net, True) for net in design.outputs_of[source])
        seen = set(queue)
        while queue:
            net, direct = queue.popleft()
            if net in design.output_ports:
                reached_ports.add(net)
            for load, pin in design.loads[net]:
                kind = design.kinds.get(load)
                if kind in ("combinational", "assign"):
                    for out in design.outputs_of[load]:
                        state = (out, direct and design.single_stage(load))
                        if state not in seen:
                            seen.add(state)
                            queue.append(state)
                elif kind == "flop" and pin in design.cell(load).data_pins:
                    reason = design.first_flop(load)
                    if reason is None:
                        reached_first.add(load)
                    else:
                        offending[load].add("pin %s from %s, %s" % (pin, source, reason))
                        reached_bad.add(load)
                elif kind == "async_flop" and direct and pin in design.cell(load).data_pins and load != source:
                    reached_stages.add(load)
                elif kind in ("flop", "async_flop"):
                    offending[load].add("pin %s from %s" % (pin, source))
                    reached_bad.add(load)
                else:
                    other_loads["%s pin %s" % (load, pin)].add(source)
                    reached_bad.add(load)
        first_flops |= reached_first
        stages |= reached_stages
        ports |= reached_ports
        summary.append("  %-36s %2d synchronizer stages  %3d first flops  %3d output ports  %4d offending loads"
                       % (source, len(reached_stages), len(reached_first), len(reached_ports), len(reached_bad)))
    return sources, summary, offending, other_loads, first_flops, stages, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--top", default=None)
    parser.add_argument("--blackbox", action="append", default=[])
    args = parser.parse_args()

    cells = {}
    try:
        for path in args.lib:
            read_liberty(path, cells)
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print("reset check: FAIL, cannot read %s" % error)
        return 1
    if not cells:
        print("reset check: FAIL, no cells read from the libraries")
        return 1

    try:
        modules = Parser(tokenize(text)).modules()
    except NetlistError as error:
        lines = text.splitlines()
        shown = lines[error.line - 1].strip() if 0 < error.line <= len(lines) else ""
        print("reset check: FAIL, unparsed line %d of %s: %s (%s)" % (error.line, args.netlist, shown, error))
        return 1
    if not modules:
        print("reset check: FAIL, no module in %s" % args.netlist)
        return 1
    names = {module.name: module for module in modules}
    top = names.get(args.top) if args.top else modules[-1]
    if top is None:
        print("reset check: FAIL, no module %s in %s" % (args.top, args.netlist))
        return 1
    nested = sorted({cell for cell, _, _ in top.instances.values() if cell in names})
    if nested:
        print("reset check: FAIL, the netlist is not flat (%s)" % ", ".join(nested))
        return 1

    design = Design(top, cells, set(args.blackbox))
    if design.problems:
        for problem in design.problems:
            print("  " + problem)
        print("reset check: FAIL, %d cells or connections not understood" % len(design.problems))
        return 1

    sources, summary, offending, other_loads, first_flops, stages, ports = check(design)
    print("reset check of %s: %d cells, %d asynchronously set or cleared flops" % (top.name, len(top.instances), len(sources)))
    if not sources:
        print("reset check: FAIL, no asynchronously set or cleared flop to follow")
        return 1
    for line in summary:
        print(line)
    for flop in sorted(offending):
        for reason in sorted(offending[flop]):
            print("offending flop %s: %s" % (flop, reason))
    for load in sorted(other_loads):
        print("offending load %s: from %s" % (load, ", ".join(sorted(other_loads[load]))))
    if offending or other_loads:
        print("reset check: FAIL, %d offending flops, %d other offending loads" % (len(offending), len(other_loads)))
        return 1
    print("reset check: PASS, %d synchronizer stages, %d first flops, %d output ports behind combinational gates"
          % (len(stages), len(first_flops), len(ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
