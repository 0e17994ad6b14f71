#!/usr/bin/env python3
"""Worst setup slack at SS by unit, from sign-off's timing tables.

usage: unit_slack.py RUN [RUN ...]

A run is a sign-off output folder; its timing/func/SS/sta.tsv holds the worst
setup slack of every endpoint. Endpoints are grouped by the unit that holds
the capturing register, ports apart. With two or more runs the table gives
each run's worst slack side by side, the first run's path last.
"""

import os
import re
import sys

UNITS = [
    ('window', r'^u_window\.'),
    ('score_pipe stage {}', r'^u_score_pipe\.(?:[^.]*\.)*stage([0-9]+)_'),
    ('score_pipe other', r'^u_score_pipe\.'),
    ('nms', r'^u_nms\.'),
    ('grid_select', r'^u_grid_select\.'),
    ('keypoint_queue', r'^u_keypoint_queue\.'),
    ('patch_fetch', r'^u_patch_fetch\.'),
    ('descriptor', r'^u_descriptor\.'),
    ('matcher broadcast (lane counts)', r'^u_matcher\.lanes\[?[0-9]+\]?\.u_lane\.group_count'),
    ('lanes distance', r'^u_matcher\.lanes\[?[0-9]+\]?\.u_lane\.distance'),
    ('lanes best and second loop', r'^u_matcher\.lanes\[?[0-9]+\]?\.u_lane\.(best|second)'),
    ('lanes shadow and active', r'^u_matcher\.lanes\[?[0-9]+\]?\.u_lane\.(shadow|active)'),
    ('lanes clock gates', r'^u_matcher\.lanes\[?[0-9]+\]?\.u_lane\.'),
    ('matcher broadcast registers', r'^u_matcher\.(broadcast|read_data)'),
    ('matcher control', r'^u_matcher\.'),
    ('match_out', r'^u_match_out\.'),
    ('pixel_in', r'^u_pixel_in\.'),
    ('line_buffer', r'^u_line_buffer\.'),
    ('frame_table', r'^u_frame_table\.'),
    ('rams', r'^u_[a-z_]+ram[0-9]*\.'),
    ('top clock gates', r'^u_[a-z]+_gate\.'),
    ('top registers', r'^(?!u_)'),
]


def unit_of(end, start):
    if '/' not in end:
        return 'ports: outputs'
    if '/' not in start:
        return 'ports: inputs'
    for name, pattern in UNITS:
        match = re.match(pattern, end)
        if match:
            return name.format(int(match.group(1))) if '{}' in name else name
    return 'other'


def read_run(run):
    path = os.path.join(run, 'timing', 'func', 'SS', 'sta.tsv')
    if not os.path.isfile(path):
        sys.exit(f'{path}: missing')
    units = {}
    rows = 0
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack' or fields[1] != 'max':
            continue
        if len(fields) < 7:
            sys.exit(f'{path}: unparsed line: {line.strip()}')
        rows += 1
        slack = float(fields[4]) * 1e3
        end, start = fields[5], fields[6]
        unit = unit_of(end, start)
        entry = units.setdefault(unit, [0, 0, None, None])
        entry[0] += 1
        entry[1] += slack < 0
        if entry[2] is None or slack < entry[2]:
            entry[2], entry[3] = slack, f'{start} -> {end}'
    if rows == 0:
        sys.exit(f'{path}: no setup slack rows')
    return units


def order(unit):
    names = [name for name, _ in UNITS]
    match = re.match(r'score_pipe stage ([0-9]+)', unit)
    if match:
        return (names.index('score_pipe stage {}'), int(match.group(1)))
    if unit in names:
        return (names.index(unit), 0)
    return (len(names), unit)


def main():
    runs = sys.argv[1:]
    if not runs:
        sys.exit(__doc__)
    tables = [read_run(run) for run in runs]
    first = tables[0]
    header = f'{"unit":34s} {"endpoints":>9s} {"failing":>7s}'
    header += ''.join(f' {"worst_ps":>9s}' for _ in runs)
    print(header + '  worst path (first run)')
    for unit in sorted(set().union(*tables), key=order):
        count, failing = first.get(unit, [0, 0])[:2]
        line = f'{unit:34s} {count:9d} {failing:7d}'
        for table in tables:
            worst = table.get(unit, [0, 0, None])[2]
            line += f' {worst:9.1f}' if worst is not None else f' {"-":>9s}'
        print(line + '  ' + (first[unit][3] if unit in first else ''))


if __name__ == '__main__':
    main()
