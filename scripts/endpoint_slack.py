#!/usr/bin/env python3
"""Worst slack at given register inputs in sign-off's timing tables of two runs.

usage: endpoint_slack.py BEFORE_RUN AFTER_RUN PIN ...

A run is a sign-off output folder; its timing/func/SS/sta.tsv gives setup and
timing/func/FF/sta.tsv hold. Each PIN is an endpoint such as
'u_matcher.run$_DFFE_PP_/D'. An endpoint missing from a table is an error.
"""

import os
import sys


def worst(run, corner, side, pin):
    path = os.path.join(run, 'timing', 'func', corner, 'sta.tsv')
    slack = None
    start = None
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack' or fields[1] != side or fields[5] != pin:
            continue
        value = float(fields[4])
        if slack is None or value < slack:
            slack, start = value, fields[6]
    if slack is None:
        sys.exit(f'{path}: no {side} slack at {pin}')
    return slack, start


def main():
    before, after = sys.argv[1:3]
    print(f'{"endpoint":36s} {"check":11s} {"before_ps":>9s} {"after_ps":>9s}  worst start after')
    for pin in sys.argv[3:]:
        for corner, side, check in (('SS', 'max', 'setup SS'), ('FF', 'min', 'hold FF')):
            old, _ = worst(before, corner, side, pin)
            new, start = worst(after, corner, side, pin)
            print(f'{pin:36s} {check:11s} {old * 1e3:9.1f} {new * 1e3:9.1f}  {start}')


if __name__ == '__main__':
    main()
