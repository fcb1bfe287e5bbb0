#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, sys.path[0])
from eco_patch import read_liberty


# the words of a Tcl list, braces nested
def words(text):
    found = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == '{':
            depth = 0
            start = index + 1
            while True:
                depth += {'{': 1, '}': -1}.get(text[index], 0)
                if depth == 0:
                    break
                index += 1
            found.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            found.append(text[start:index])
    return found


def read_patch(path):
    patch = {'flops': [], 'cells': [], 'connects': [], 'ports': [], 'removes': []}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        kind, rest = line.split(' ', 1)
        fields = words(rest)
        if kind == 'eco_flop':
            patch['flops'].append((fields[0], fields[1], fields[2], dict(zip(*[iter(words(fields[3]))] * 2))))
        elif kind == 'eco_cell':
            patch['cells'].append((fields[0], fields[1], fields[2], dict(zip(*[iter(words(fields[3]))] * 2))))
        elif kind == 'eco_connect':
            patch['connects'].append(tuple(fields))
        elif kind == 'eco_port':
            patch['ports'].append(tuple(fields))
        elif kind == 'eco_remove':
            patch['removes'].append(fields[0])
    return patch


# free spare cells of the start DEF: gates whose output drives nothing, and flops whose data
# input hangs on a tie cell
def free_spares(def_path, cells):
    masters = {}
    pins = defaultdict(dict)
    section = None
    net = None
    for line in open(def_path):
        stripped = line.strip()
        if stripped.startswith('COMPONENTS'):
            section = 'components'
            continue
        if stripped.startswith('NETS') or stripped.startswith('SPECIALNETS'):
            section = 'nets' if stripped.startswith('NETS') else 'special'
            continue
        if stripped.startswith('END '):
            section = None
            continue
        if section == 'components':
            match = re.match(r'-\s+(spare_\d+|spare_\d+_\d+|spare_tie)\s+(\S+)', stripped)
            if match:
                masters[match.group(1)] = match.group(2)
        elif section == 'nets':
            match = re.match(r'-\s+(\S+)', stripped)
            if match:
                net = match.group(1)
            for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', stripped):
                if inst in masters or inst.startswith('spare_'):
                    pins[inst][pin] = net
    ties = {name for name, master in masters.items() if master.startswith('TIE')}
    tie_nets = {net for name in ties for net in pins[name].values()}
    free = {}
    for name, master in masters.items():
        if name in ties or master not in cells:
            continue
        cell = cells[master]
        if cell['ff']:
            if pins[name].get('D') in tie_nets:
                free[name] = master
        elif not any(pins[name].get(output) for output in cell['outputs']):
            free[name] = master
    return free


def verilog_function(text, names):
    text = re.sub(r"([A-Za-z_]\w*)'", r'!\1', text)
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!()*&+|^]', text)
    out = []
    for token in tokens:
        out.append({'!': '~', '*': '&', '+': '|'}.get(token, names.get(token, token)))
    return ' '.join(out)


def write_source(args):
    cells = read_liberty(args.lib)
    patch = read_patch(args.patch)
    driven = {}
    read = set()
    for name, master, family, pins in patch['cells']:
        for pin, net in pins.items():
            if pin in cells[master]['outputs']:
                driven[net] = name
            else:
                read.add(net)
    used = {net for inst, pin, net in patch['connects']} | {net for port, net in patch['ports']}
    used |= {data for name, master, data, pins in patch['flops']}
    inputs = sorted(read - set(driven))
    outputs = sorted(net for net in driven if net in used)
    index = {net: 'n%d' % number for number, net in enumerate(inputs + sorted(driven))}
    with open(args.verilog, 'w') as handle:
        ports = ', '.join(index[net] for net in inputs + outputs)
        handle.write('module %s (%s);\n' % (args.top, ports))
        for net in inputs:
            handle.write('  input  wire %s;\n' % index[net])
        for net in outputs:
            handle.write('  output wire %s;\n' % index[net])
        for net in sorted(driven):
            if net not in outputs:
                handle.write('  wire %s;\n' % index[net])
        for name, master, family, pins in patch['cells']:
            for pin, function in cells[master]['outputs'].items():
                names = {input_pin: index[pins[input_pin]] for input_pin in cells[master]['inputs']}
                handle.write('  assign %s = %s;\n' % (index[pins[pin]], verilog_function(function, names)))
        handle.write('endmodule\n')
    with open(args.verilog + '.nets', 'w') as handle:
        for net in inputs + sorted(driven):
            handle.write('%s %s\n' % (index[net], net))


def read_mapped(path):
    text = open(path).read()
    body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
    gates = []
    aliases = {}
    for match in re.finditer(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body):
        aliases[match.group(1)] = match.group(2)
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', body, re.S | re.M):
        if match.group(1) in ('input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
        gates.append((match.group(2).strip(), match.group(1), pins))
    return gates, aliases


# Where the free spares of a master run out, a spare of another master with its inputs tied
# together takes the function: an inverter from a NAND2, NOR2 or OAI21, an AND2 from an AO22.
SUBSTITUTES = {
    'INVx2': [('NAND2x1', {'A': 'A', 'B': 'A'}), ('NOR2x1', {'A': 'A', 'B': 'A'}),
              ('OAI21x1', {'A1': 'A', 'A2': 'A', 'B': 'A'})],
    'AND2x2': [('AO22x1', {'A1': 'A', 'A2': 'B', 'B1': 'A', 'B2': 'B'})],
    'NAND2x1': [('OAI21x1', {'A1': 'A', 'A2': 'A', 'B': 'B'})],
}


def substitute(gates, available):
    needed = Counter(master for name, master, pins in gates)
    left = Counter(available)
    for master, count in needed.items():
        left[master] -= min(count, left[master])
    result = []
    used = Counter()
    for name, master, pins in gates:
        if used[master] < available[master]:
            used[master] += 1
            result.append((name, master, pins))
            continue
        family, _, suffix = master.partition('_')
        for other, mapping in SUBSTITUTES.get(family, []):
            other_master = other + '_' + suffix
            if left[other_master] > 0:
                left[other_master] -= 1
                inputs = {pin: pins[source] for pin, source in mapping.items()}
                result.append((name, other_master, dict(inputs, Y=pins['Y'])))
                break
        else:
            result.append((name, master, pins))
            used[master] += 1
    return result


def write_patch(args):
    cells = read_liberty(args.lib)
    patch = read_patch(args.patch)
    names = dict(line.split() for line in open(args.verilog + '.nets'))
    gates, aliases = read_mapped(args.mapped)
    free = free_spares(args.start_def, cells)
    gates = substitute(gates, Counter(free.values()))

    # the spare plan must hold every master that the mapping chose
    needed = Counter(master for name, master, pins in gates)
    needed_flops = Counter(master for name, master, data, pins in patch['flops'])
    available = Counter(free.values())
    spare_flops = Counter(master for master in free.values() if cells[master]['ff'])
    short = ['%d %s (%d free)' % (count - available[master], master, available[master])
             for master, count in sorted(needed.items()) if count > available[master]]
    if sum(needed_flops.values()) > sum(spare_flops.values()):
        short.append('%d flops (%d free)' % (sum(needed_flops.values()) - sum(spare_flops.values()), sum(spare_flops.values())))
    report = open(args.report, 'w')
    print('free spares: %s' % ', '.join('%d %s' % (count, master) for master, count in sorted(available.items())), file=report)
    print('mapped: %s' % ', '.join('%d %s' % (count, master) for master, count in sorted(needed.items())), file=report)
    if short:
        print('short: %s' % ', '.join(short), file=report)
        report.close()
        sys.exit('spare patch: the spare plan lacks %s' % ', '.join(short))

    def real(net):
        while net in aliases:
            net = aliases[net]
        return names.get(net, '%smap_%s' % (args.prefix, re.sub(r'\W', '_', net)))

    # an output that the mapping passes straight through from an input is that input's net
    renamed = {}
    for port, source in aliases.items():
        if port in names and source in names:
            renamed[names[port]] = names[source]
    with open(args.out, 'w') as handle:
        for name, master, data, pins in patch['flops']:
            handle.write('eco_flop {%s} %s {%s} {%s}\n' % (name, master, renamed.get(data, data),
                                                         ' '.join('%s {%s}' % item for item in sorted(pins.items()))))
        for number, (name, master, pins) in enumerate(gates):
            connections = ' '.join('%s {%s}' % (pin, real(net)) for pin, net in sorted(pins.items()))
            handle.write('eco_cell %sspare_cell_%d %s %s {%s}\n' % (args.prefix, number, master, master, connections))
        for inst, pin, net in patch['connects']:
            handle.write('eco_connect {%s} %s {%s}\n' % (inst, pin, renamed.get(net, net)))
        for port, net in patch['ports']:
            handle.write('eco_port {%s} {%s}\n' % (port, renamed.get(net, net)))
    print('patch: %d gates on spare cells, %d flops on spare flops' % (len(gates), sum(needed_flops.values())), file=report)
    for name, master, pins in gates:
        print('gate %s %s' % (master, ' '.join('%s=%s' % (pin, real(net)) for pin, net in sorted(pins.items()))), file=report)
    report.close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['source', 'patch'])
    parser.add_argument('--patch', required=True)
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--top', default='spare_patch')
    parser.add_argument('--mapped')
    parser.add_argument('--start-def')
    parser.add_argument('--prefix', default='select_')
    parser.add_argument('--out')
    parser.add_argument('--report')
    args = parser.parse_args()
    if args.step == 'source':
        write_source(args)
    else:
        write_patch(args)


if __name__ == '__main__':
    main()
