#!/usr/bin/env python3
"""Standard cells, SLVT share and area by unit, from a routed netlist.

usage: unit_cells.py NETLIST LEF [LEF ...]

Registers keep their unit in their names; the gates that synthesis and repair
made do not. A gate counts for the unit whose registers most of its fanout
reaches (scan inputs included), so repair and hold buffers count where they
sit on a path, and gates that reach only RAM pins count as RAM inputs. Clock
tree cells, spare cells and the gates that drive output ports alone are
counted apart (with gates whose fanout reaches no register or RAM, as
"output ports and the rest"), and taps, fill and macros are left out. The
hold column counts the hold buffers (instances named hold*) among each unit's
cells.
"""

import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)')
OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}


def unit_of_name(name):
    name = name.lstrip('\\')
    if name.startswith('u_matcher.lanes'):
        return 'u_matcher lanes'
    if name.startswith('u_'):
        return name.split('.')[0].split('[')[0]
    return 'top registers'


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        sys.exit('no MACRO sizes in the LEF files')
    return sizes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    sizes = read_sizes(sys.argv[2:])

    cells = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.strip()
        if master.startswith('fakeram'):
            # bus pins take concatenations of nets
            for pin, nets in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
                for net in re.findall(r'\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?', nets):
                    loads[net.strip()].append((name, pin))
            continue
        if master == 'module' or not master.endswith(('_ASAP7_75t_R', '_ASAP7_75t_L', '_ASAP7_75t_SL')):
            continue
        if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
        cells[name] = (master, outputs)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f'{sys.argv[1]}: no standard cells read')

    def kind(name, master):
        plain = name.lstrip('\\')
        if plain.startswith('spare_'):
            return 'spare cells'
        if plain.startswith(('clkbuf', 'clkload')) or '_clock_buffer' in plain or plain.startswith('ungated_delay'):
            return 'clock tree'
        if master.startswith(('DFF', 'SDF', 'ICG', 'DLL', 'DHL')):
            return 'register'
        return 'gate'

    memo = {}

    def net_unit(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = None
        votes = collections.Counter()
        for load, pin in loads.get(net, []):
            if load not in cells:
                votes['ram inputs'] += 1
                continue
            master, outputs = cells[load]
            if kind(load, master) == 'register':
                if pin not in ('CLK', 'SE'):
                    votes[unit_of_name(load)] += 1
            elif kind(load, master) == 'gate':
                for output in outputs:
                    unit = net_unit(output, depth + 1)
                    if unit:
                        votes[unit] += 1
        memo[net] = votes.most_common(1)[0][0] if votes else None
        return memo[net]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for name, (master, outputs) in cells.items():
        category = kind(name, master)
        if category == 'register':
            plain = name.lstrip('\\')
            unit = unit_of_name(name) if (plain.startswith('u_') or '$' in plain) else 'clock gates outside the units'
        elif category == 'gate':
            units = [net_unit(net) for net in outputs]
            units = [unit for unit in units if unit]
            unit = units[0] if units else 'output ports and the rest'
        else:
            unit = category
        if master not in sizes:
            sys.exit(f'{master}: no size in the LEF files')
        entry = table[unit]
        entry[0] += 1
        entry[1] += master.endswith('_SL')
        entry[2] += sizes[master]
        entry[3] += name.lstrip('\\').startswith('hold')

    total = [0, 0, 0.0, 0]
    print(f'{"unit":32s} {"cells":>7s} {"slvt":>6s} {"slvt_%":>7s} {"area_um2":>9s} {"hold":>6s}')
    for unit in sorted(table, key=lambda unit: -table[unit][2]):
        count, slvt, area, hold = table[unit]
        print(f'{unit:32s} {count:7d} {slvt:6d} {100.0 * slvt / count:7.1f} {area:9.1f} {hold:6d}')
        total = [total[0] + count, total[1] + slvt, total[2] + area, total[3] + hold]
    print(f'{"all":32s} {total[0]:7d} {total[1]:6d} {100.0 * total[1] / total[0]:7.1f} {total[2]:9.1f} {total[3]:6d}')


if __name__ == '__main__':
    main()
