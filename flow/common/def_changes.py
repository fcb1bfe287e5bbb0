#!/usr/bin/env python3
"""Cells added, removed, resized and moved between two DEF files of one design."""

import argparse
import re
import sys

FILL = re.compile(r'^(FILLER|DECAP)')


def components(path):
    cells = {}
    with open(path) as handle:
        inside = False
        text = ''
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                text += line
                if ';' not in line:
                    continue
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)'
                                 r'(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?', text, re.S)
                if match:
                    name = match.group(1).replace('\\', '')
                    cells[name] = (match.group(2), match.group(4), match.group(5), match.group(6))
                text = ''
    if not cells:
        sys.exit('def_changes: no components in %s' % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('revised')
    parser.add_argument('--list', action='store_true', help='name every changed cell')
    args = parser.parse_args()
    base = components(args.base)
    revised = components(args.revised)

    def cell(name, table):
        return not FILL.match(table[name][0])

    added = sorted(name for name in revised if name not in base and cell(name, revised))
    removed = sorted(name for name in base if name not in revised and cell(name, base))
    resized = sorted(name for name in revised if name in base and cell(name, revised)
                     and revised[name][0] != base[name][0])
    moved = sorted(name for name in revised if name in base and cell(name, revised)
                   and revised[name][1:] != base[name][1:])
    fill = (sum(1 for name in base if not cell(name, base)), sum(1 for name in revised if not cell(name, revised)))
    print('cells: %d in the base, %d in the revision; fill and decap cells %d and %d, not counted'
          % (len(base) - fill[0], len(revised) - fill[1], fill[0], fill[1]))
    print('cells added %d, removed %d, resized %d, moved %d' % (len(added), len(removed), len(resized), len(moved)))
    if args.list:
        for kind, names, table in (('added', added, revised), ('removed', removed, base),
                                   ('resized', resized, revised), ('moved', moved, revised)):
            for name in names:
                detail = table[name][0]
                if kind == 'resized':
                    detail = '%s from %s' % (revised[name][0], base[name][0])
                elif kind == 'moved':
                    detail = '%s from %s %s to %s %s' % (revised[name][0], base[name][1], base[name][2],
                                                         revised[name][1], revised[name][2])
                print('%s %s %s' % (kind, name, detail))


if __name__ == '__main__':
    main()
