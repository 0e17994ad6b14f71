#!/usr/bin/env python3
"""Routing that differs between two DEFs of one design, net by net and layer by layer.

usage: wire_changes.py BASE.def REVISED.def [--held LAYER ...]

Each net's wiring is compared as a multiset of routing statements. A changed
statement counts on its wire layer, and a via also on its cut layer (VIAnm
between Mn and Mm counts on Vn). With --held, any change on one of the held
layers, or on a cut layer next to one, is a failure.
"""

import argparse
import collections
import re
import sys


def read_nets(path):
    text = open(path).read()
    match = re.search(r'\nNETS \d+ ;\n(.*?)\nEND NETS', text, re.S)
    if not match:
        sys.exit(f'{path}: no NETS section')
    nets = {}
    for block in match.group(1).split(';\n'):
        block = block.strip()
        if not block.startswith('- '):
            continue
        name = block.split()[1]
        routed = block.find('+ ROUTED')
        if routed < 0:
            connections, statements = block, []
        else:
            connections = block[:routed]
            statements = [s.strip() for s in re.split(r'\+ ROUTED|\n\s*NEW ', block[routed:]) if s.strip()]
        pins = tuple(sorted(re.findall(r'\( (\S+) (\S+) \)', connections)))
        nets[name] = (pins, collections.Counter(statements))
    return nets


def layers_of(statement):
    words = statement.split()
    layers = [words[0]]
    via = re.search(r'\bVIA(\d)(\d)', statement)
    if via:
        layers.append(f'V{via.group(1)}')
        layers.append(f'M{via.group(2)}')
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('revised')
    parser.add_argument('--held', nargs='*', default=[])
    arguments = parser.parse_args()

    base = read_nets(arguments.base)
    revised = read_nets(arguments.revised)
    by_layer = collections.Counter()
    changed = []
    for name in sorted(set(base) | set(revised)):
        old = base.get(name, ((), collections.Counter()))
        new = revised.get(name, ((), collections.Counter()))
        if old == new:
            continue
        difference = (old[1] - new[1]) + (new[1] - old[1])
        layers = collections.Counter()
        for statement, count in difference.items():
            for layer in layers_of(statement):
                layers[layer] += count
        by_layer.update(layers)
        pins = 'pins changed' if old[0] != new[0] else 'pins kept'
        if name not in base:
            pins = 'new net'
        changed.append(name)
        print(f'net {name} ({pins}): ' + ' '.join(f'{layer} {count}' for layer, count in sorted(layers.items())))

    print(f'{len(changed)} nets with changed wiring')
    print('changed statements by layer: ' + ' '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items())))
    held = set(arguments.held)
    for layer in arguments.held:
        if re.fullmatch(r'M\d', layer):
            held.add(f'V{int(layer[1:]) - 1}')
    broken = sorted(layer for layer in by_layer if layer in held)
    if broken:
        print('WIRE CHANGES FAIL: held layers changed: ' + ' '.join(broken))
        return 1
    print('WIRE CHANGES PASS' + (': held layers unchanged: ' + ' '.join(sorted(held)) if held else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
