#!/usr/bin/env python3
"""Routing and via layers whose shapes differ between two DEF files of one design."""

import argparse
import re
import sys
from collections import Counter, defaultdict

METALS = ['M%d' % number for number in range(1, 10)]
CUTS = ['V%d' % number for number in range(1, 9)]


def nets(path):
    """Each net's wiring as a counter of (layer, statement) pairs, regular and special nets."""
    wiring = defaultdict(Counter)
    via_layers = {}
    section = None
    name = None
    text = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r'(VIAS|NETS|SPECIALNETS)\s', stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith('END '):
                section = None
                continue
            if section is None:
                continue
            text += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            statement, text = text.strip(), ''
            if section == 'VIAS':
                match = re.match(r'-\s+(\S+).*\+\s*LAYERS\s+\S+\s+(\S+)', statement)
                if match:
                    via_layers[match.group(1)] = match.group(2)
                continue
            match = re.match(r'-\s+(\S+)', statement)
            if not match:
                continue
            name = section + ' ' + match.group(1)
            for part in re.split(r'\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+', statement)[1:]:
                part = re.sub(r'\s*\+\s*USE.*$|\s*;\s*$', '', part).strip()
                words = part.split()
                if not words:
                    continue
                wiring[name][(words[0], ' '.join(words[1:]))] += 1
    return wiring, via_layers


def layers_of(layer, rest, via_layers):
    found = {layer}
    for via in re.findall(r'\b(\w*[Vv][Ii][Aa]\w*)\b', rest):
        match = re.match(r'VIA(\d)(\d)$', via)
        if match:
            found.add('V%s' % match.group(1))
        elif via in via_layers:
            found.add(via_layers[via])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('revised')
    args = parser.parse_args()
    base, base_vias = nets(args.base)
    revised, revised_vias = nets(args.revised)
    if not base or not revised:
        sys.exit('def_layers: no routed nets read')
    via_layers = dict(base_vias, **revised_vias)
    changed = defaultdict(set)
    for name in set(base) | set(revised):
        difference = (base.get(name, Counter()) - revised.get(name, Counter())) + \
                     (revised.get(name, Counter()) - base.get(name, Counter()))
        for layer, rest in difference:
            for found in layers_of(layer, rest, via_layers):
                changed[found].add(name)
    nets_changed = set().union(*changed.values()) if changed else set()
    print('nets whose wiring differs: %d' % len(nets_changed))
    for layer in METALS + CUTS:
        if layer in changed:
            print('changed %s %d nets' % (layer, len(changed[layer])))
    unchanged = [layer for layer in METALS + CUTS if layer not in changed]
    print('unchanged %s' % ' '.join(unchanged))
    other = sorted(set(changed) - set(METALS + CUTS))
    if other:
        print('other layers %s' % ' '.join(other))


if __name__ == '__main__':
    main()
