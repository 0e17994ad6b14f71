#!/usr/bin/env python3
import math
import re
import sys

PITCH = 50.0
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit("power_sources: %s" % message)


def die_area(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail("no UNITS or rectangular DIEAREA in the DEF")
    units = int(units.group(1))
    left, bottom, right, top = (int(value) / units for value in die.groups())
    return units, left, bottom, right, top


# upright m9 stripes of each rail, as (x, y low, y high)
def straps(text, units):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail("no SPECIALNETS section in the DEF")
    found = {}
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = entry.split(None, 1)[0]
        if name not in RAILS:
            continue
        for x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) M9 \d+[^(]*\( (-?\d+) (-?\d+)[^)]*\) \( (-?\d+|\*) (-?\d+|\*)[^)]*\)", entry):
            if x2 in ("*", x1):
                low, high = sorted((int(y1), int(y1) if y2 == "*" else int(y2)))
                found.setdefault(name, []).append((int(x1) / units, low / units, high / units))
    return found


if len(sys.argv) != 2:
    fail("usage: power_sources.py FLOORPLAN.def")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(str(error))

units, left, bottom, right, top = die_area(text)
rail_straps = straps(text, units)

# Both rails together form a checkerboard at half the bump pitch, centred on the
# die, with VDD at the lower left. A bump lands on the die when its centre lies
# strictly inside the outline, so no bump is counted twice at an edge.
step = PITCH / 2
first_x = left + math.fmod(right - left, step) / 2
first_y = bottom + math.fmod(top - bottom, step) / 2
columns = [first_x + step * k for k in range(int((right - first_x) / step) + 1)]
rows = [first_y + step * k for k in range(int((top - first_y) / step) + 1)]

# nothing is printed unless both rails succeed
output = []
for parity, net in enumerate(RAILS):
    lines = rail_straps.get(net)
    if not lines:
        fail("no M9 straps of %s in the DEF" % net)
    lines.sort()
    gaps = sorted(b[0] - a[0] for a, b in zip(lines, lines[1:]))
    reach = gaps[len(gaps) // 2] / 2 if gaps else PITCH / 2

    points = []
    for row in rows[parity::2]:
        for column in columns[parity::2]:
            if not (left < column < right and bottom < row < top):
                continue
            x, low, high = min(lines, key=lambda line: abs(line[0] - column))
            if abs(x - column) > reach:
                fail("%s bump at (%.3f, %.3f) is %.3f um from its nearest strap, over half the strap pitch"
                     % (net, column, row, abs(x - column)))
            if not low <= row <= high:
                fail("%s bump at (%.3f, %.3f) lies beyond the strap at x = %.3f" % (net, column, row, x))
            point = (round(x, 3), round(row, 3))
            if point in points:
                fail("two %s bumps share the strap point (%.3f, %.3f)" % ((net,) + point))
            points.append(point)

    print("%s: %d bumps on the die, %d straps" % (net, len(points), len(lines)), file=sys.stderr)
    output.append("sources.%s = [%s]" % (net, ", ".join('["M9", %s, %s]' % point for point in points)))
print("\n".join(output))
