#!/usr/bin/env python3
"""Draw a global-route congestion map (scripts/congestion_map.tcl) as a PNG.

usage: congestion_picture.py MAP.txt OUT.png [PIXELS]

Each gcell is coloured by its share of the tracks of the signal layers
together: white up to 30%, then yellow and orange to red at 90% and above;
grey where it has no track. The rams are outlined in blue. North is up.
"""
import struct
import sys
import zlib


def fail(message):
    sys.exit("congestion_picture: %s" % message)


def colour(share):
    if share < 0:
        return (150, 150, 150)
    if share <= 0.3:
        return (255, 255, 255)
    if share >= 0.9:
        return (200, 0, 0)
    t = (share - 0.3) / 0.6
    return (255, int(255 - 255 * t), int(160 - 160 * t))


def main(arguments):
    if len(arguments) < 2:
        fail(__doc__)
    pixels = int(arguments[2]) if len(arguments) > 2 else 800
    rows, rams, die = {}, [], None
    columns = count_x = count_y = None
    for line in open(arguments[0]):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = (float(fields[1]), float(fields[2]))
        elif fields[0] == "grid":
            count_x, count_y = int(fields[1]), int(fields[2])
            columns = [float(v) for v in fields[3:3 + count_x]]
            rows_y = [float(v) for v in fields[3 + count_x:3 + count_x + count_y]]
        elif fields[0] == "ram":
            rams.append([float(v) for v in fields[2:6]])
        elif fields[0] == "row":
            rows[int(fields[1])] = [float(v) for v in fields[2:]]
        else:
            fail("unparsed line: %s" % line.strip())
    if die is None or columns is None or len(rows) != count_y:
        fail("%s: no die, grid or full set of rows" % arguments[0])
    scale = pixels / max(die)
    width, height = int(die[0] * scale), int(die[1] * scale)
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def cell_index(edges, value):
        low, high = 0, len(edges) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if edges[middle] <= value:
                low = middle
            else:
                high = middle - 1
        return low

    for py in range(height):
        y = (height - 1 - py + 0.5) / scale
        row = rows[cell_index(rows_y, y)]
        line = image[py]
        for px in range(width):
            line[px] = colour(row[cell_index(columns, (px + 0.5) / scale)])
    for x0, y0, x1, y1 in rams:
        left, right = int(x0 * scale), min(width - 1, int(x1 * scale))
        top, bottom = height - 1 - min(height - 1, int(y1 * scale)), height - 1 - int(y0 * scale)
        for px in range(left, right + 1):
            for py in (top, top + 1, bottom, bottom - 1):
                if 0 <= py < height:
                    image[py][px] = (0, 60, 200)
        for py in range(top, bottom + 1):
            for px in (left, left + 1, right, right - 1):
                if 0 <= px < width:
                    image[py][px] = (0, 60, 200)

    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(arguments[1], "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


main(sys.argv[1:])
