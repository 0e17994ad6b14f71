#!/usr/bin/env python3
"""Layers whose drawn shapes differ between two GDS files of one top cell.

usage: gds_layer_changes.py BASE.gds REVISED.gds LAYERS.lyp

Each layer is flattened in both files and compared by XOR; the count is the
number of merged polygons in the difference, the area its size in um2. The
names come from the KLayout layer properties file.
"""

import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r'<name>([^<]*)</name>\s*<source>([^<@]*)@', text):
        layer, datatype = (int(value) for value in source.split('/'))
        names[(layer, datatype)] = ' '.join(name.split()[3:]) or name
    return names


def flat_regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return top.name, regions


def main():
    base_path, revised_path, properties = sys.argv[1:4]
    names = layer_names(properties)
    base_top, base = flat_regions(base_path)
    revised_top, revised = flat_regions(revised_path)
    if base_top != revised_top:
        sys.exit(f'top cells differ: {base_top} and {revised_top}')
    changed = 0
    for key in sorted(set(base) | set(revised)):
        old = base.get(key, db.Region())
        new = revised.get(key, db.Region())
        difference = old ^ new
        if difference.is_empty():
            continue
        changed += 1
        difference.merge()
        area = difference.area() * 1e-6
        print(f'{key[0]}/{key[1]} {names.get(key, "unnamed")}: {difference.count()} polygons, {area:.3f} um2')
    print(f'{changed} layers changed')


if __name__ == '__main__':
    main()
