#!/usr/bin/env python3
"""The outline and the pins of the block's LEF abstract, as a plain list.

    lef_pins.py write GME.LEF OUT.txt [NOTE]   list the outline and every pin shape
    lef_pins.py check GME.LEF REFERENCE.txt     fail unless the LEF gives that list
    lef_pins.py move LIST.txt OUT.txt PATTERN CENTRE ...
                                                the list with the pins of each port
                                                pattern moved along their edge

Each line of the list is the macro's size, or one rectangle of one pin with
the pin's direction, use and layer, in microns as the LEF writes them. The
check fails on a shape that is missing, added or moved, on a changed size, and
on a LEF or list that it can't read.
"""
import fnmatch
import re
import sys

# pins moved along their edge stand on every second track of the 48 nm grid,
# whose first track is 12 nm from the die's edge
TRACK = 0.048
TRACK_OFFSET = 0.012


def fail(message):
    print("PIN CHECK FAIL: %s" % message)
    sys.exit(1)


def number(text):
    # one spelling for each value: 183.33 and 183.330 are the same place
    return "%.4f" % float(text)


def read_lef(name):
    try:
        with open(name) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(str(error))
    entries = []
    macro = None
    pin = None
    layer = None
    attributes = {}
    for number_of_line, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail("%s holds more than one macro" % name)
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail("%s line %d: unread SIZE" % (name, number_of_line))
            entries.append("SIZE %s %s" % (number(words[1]), number(words[3])))
        elif keyword == "PIN":
            pin = words[1]
            attributes = {"DIRECTION": "-", "USE": "-"}
            layer = None
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            attributes[keyword] = words[1]
        elif keyword == "LAYER" and pin is not None:
            layer = words[1]
        elif keyword == "RECT" and pin is not None:
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                fail("%s line %d: unread RECT" % (name, number_of_line))
            entries.append("PIN %s %s %s %s %s" % (pin, attributes["DIRECTION"], attributes["USE"], layer,
                                                     " ".join(number(value) for value in values)))
        elif keyword in ("POLYGON", "VIA") and pin is not None:
            fail("%s line %d: a pin shape of kind %s, which this check does not read" % (name, number_of_line, keyword))
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
            layer = None
    if macro is None:
        fail("%s has no MACRO" % name)
    if not any(entry.startswith("SIZE ") for entry in entries):
        fail("%s has no SIZE" % name)
    if not any(entry.startswith("PIN ") for entry in entries):
        fail("%s has no pin shapes" % name)
    return sorted(entries)


def read_list(name):
    try:
        with open(name) as stream:
            return sorted(line.strip() for line in stream if line.strip() and not line.startswith("#"))
    except OSError as error:
        fail(str(error))


def move(list_name, out_name, moves):
    # Each pattern's pins keep their order along the edge and their shape, and
    # are packed at the least pitch in a row centred on CENTRE (um along the edge).
    try:
        with open(list_name) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        fail(str(error))
    entries = [line for line in lines if line.strip() and not line.startswith("#")]
    moved = {}
    notes = []
    for pattern, centre in moves:
        rows = []
        for index, entry in enumerate(entries):
            fields = entry.split()
            if fields[0] != "PIN" or fields[3] != "SIGNAL" or not fnmatch.fnmatchcase(fields[1], pattern):
                continue
            x1, y1, x2, y2 = (float(value) for value in fields[5:9])
            rows.append((index, fields, x1, y1, x2, y2))
        if not rows:
            fail("no signal pin of %s matches %s" % (list_name, pattern))
        # pins on the north or south edge are wider than deep, in x; on the west or east, in y
        along_x = all(x2 - x1 < y2 - y1 for _, _, x1, y1, x2, y2 in rows)
        rows.sort(key=lambda row: (row[2] + row[4]) if along_x else (row[3] + row[5]))
        span = (len(rows) - 1) * 2 * TRACK
        first = round((float(centre) - span / 2 - TRACK_OFFSET) / (2 * TRACK)) * 2
        for order, (index, fields, x1, y1, x2, y2) in enumerate(rows):
            place = TRACK_OFFSET + (first + 2 * order) * TRACK
            if along_x:
                half = (x2 - x1) / 2
                x1, x2 = place - half, place + half
            else:
                half = (y2 - y1) / 2
                y1, y2 = place - half, place + half
            if index in moved:
                fail("%s matches two patterns" % fields[1])
            moved[index] = " ".join(fields[:5] + [number(value) for value in (x1, y1, x2, y2)])
        low = TRACK_OFFSET + first * TRACK
        notes.append("%s: %d pins from %.3f to %.3f um %s" % (pattern, len(rows), low, low + span,
                                                               "in x" if along_x else "in y"))
    with open(out_name, "w") as stream:
        stream.write("# generated by scripts/lef_pins.py move from %s, %s\n" % (list_name, "; ".join(notes)))
        stream.write("# the outline and every pin rectangle of the LEF abstract, in um\n")
        for index, entry in enumerate(entries):
            stream.write(moved.get(index, entry) + "\n")
    for note in notes:
        print("pin list: %s" % note)


def main(arguments):
    if len(arguments) >= 5 and arguments[0] == "move" and len(arguments) % 2 == 1:
        move(arguments[1], arguments[2], list(zip(arguments[3::2], arguments[4::2])))
        return
    if len(arguments) < 3 or arguments[0] not in ("write", "check"):
        fail("usage: lef_pins.py write GME.LEF OUT.txt [NOTE] | check GME.LEF REFERENCE.txt"
             " | move LIST.txt OUT.txt PATTERN CENTRE ...")
    mode, lef_name, list_name = arguments[:3]
    entries = read_lef(lef_name)
    if mode == "write":
        note = arguments[3] if len(arguments) > 3 else lef_name
        with open(list_name, "w") as stream:
            stream.write("# generated by scripts/lef_pins.py from %s\n" % note)
            stream.write("# the outline and every pin rectangle of the LEF abstract, in um\n")
            for entry in entries:
                stream.write(entry + "\n")
        pins = len({entry.split()[1] for entry in entries if entry.startswith("PIN ")})
        print("pin list: %d pins, %d shapes written to %s" % (pins, len(entries) - 1, list_name))
        return
    reference = read_list(list_name)
    missing = sorted(set(reference) - set(entries))
    added = sorted(set(entries) - set(reference))
    for entry in missing[:20]:
        print("  missing: %s" % entry)
    for entry in added[:20]:
        print("  added:   %s" % entry)
    pins = len({entry.split()[1] for entry in reference if entry.startswith("PIN ")})
    if missing or added:
        fail("%d shapes of %s missing and %d added in %s" % (len(missing), list_name, len(added), lef_name))
    print("PIN CHECK PASS: the outline and all %d shapes of %d pins equal %s" % (len(reference) - 1, pins, list_name))


main(sys.argv[1:])
