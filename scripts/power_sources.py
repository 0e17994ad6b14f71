#!/usr/bin/env python3
import re
import sys

PITCH = 50.0

def straps(text, net):
    pin = re.search(r"- %s \+ NET %s .*?\+ FIXED \( (\d+) (\d+) \)" % (net, net), text, re.S)
    body, (x0, y0) = pin.group(0), map(int, pin.groups())
    shapes = re.findall(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    return sorted((x0 + (int(a) + int(c)) / 2) / units for a, b, c, d in shapes)

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
width, height = (int(v) / units for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
# each rail's bumps on its own grid, vss half a pitch off vdd both ways, each
# fed at the nearest m9 strap of its rail
for net, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
    columns = straps(text, net)
    first_x = (width % PITCH) / 2 + PITCH / 2 - offset
    first_y = (height % PITCH) / 2 + offset
    points = []
    y = first_y
    while y < height:
        x = first_x
        while x <= width + PITCH / 2:
            strap = min(columns, key=lambda c: abs(c - x))
            point = ["M9", round(strap, 3), round(y, 3)]
            if point not in points:
                points.append(point)
            x += PITCH
        y += PITCH
    print("sources.%s = [%s]" % (net, ", ".join('["M9", %s, %s]' % (p[1], p[2]) for p in points)))
