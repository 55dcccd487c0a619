#!/usr/bin/env python3
"""Writes the block's pin table from its final DEF, with each signal pin's layer, centre and edge.

The supply pins are the M9 straps and are left out.  The edge is the side of
the L that the pin shape touches, the notch's two inner edges included.
"""

import argparse
import re
import sys


class TableError(Exception):
    pass


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        raise TableError("no %s section" % name)
    return found.group(1)


def notch_of(text, die):
    for x0, y0, x1, y1 in re.findall(r"-\s+PLACEMENT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        box = tuple(int(value) for value in (x0, y0, x1, y1))
        if box[2] == die[2] and box[3] == die[3]:
            return box
    raise TableError("no placement blockage in the die's north-east corner")


def edge_of(box, die, notch):
    x0, y0, x1, y1 = box
    edges = []
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    if y1 == notch[1] and x0 >= notch[0]:
        edges.append("notch_south")
    if x1 == notch[0] and y0 >= notch[1]:
        edges.append("notch_west")
    if len(edges) != 1:
        raise TableError("pin shape %s touches %s" % (box, " and ".join(edges) or "no edge"))
    return edges[0]


def pins(text):
    body = section(text, "PINS")
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    scale = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not (die and scale):
        raise TableError("no DIEAREA or UNITS")
    die = tuple(int(value) for value in die.groups())
    scale = float(scale.group(1))
    notch = notch_of(text, die)
    rows = []
    for statement in re.split(r";\s*(?=-|\Z)", body.strip()):
        if not statement.strip():
            continue
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise TableError("unparsed pin statement: %s" % statement[:60])
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if len(shapes) != 1 or not place:
            raise TableError("pin %s: %d shapes, placed %s" % (name.group(1), len(shapes), bool(place)))
        if place.group(3) != "N":
            raise TableError("pin %s: orientation %s" % (name.group(1), place.group(3)))
        layer, *corners = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + int(corners[0]), y + int(corners[1]), x + int(corners[2]), y + int(corners[3]))
        rows.append((name.group(1), layer, (box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale,
                     edge_of(box, die, notch)))
    if not rows:
        raise TableError("no signal pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="pin table")
    args = parser.parse_args()
    try:
        rows = pins(open(args.def_file).read())
    except (OSError, TableError) as error:
        print("handoff_pins: %s" % error)
        sys.exit(1)
    with open(args.out, "w") as stream:
        stream.write("# pins of bwe from the final DEF, written by flow/handoff_pins.py; centres in um\n")
        stream.write("%-18s %-6s %9s %9s  %s\n" % ("pin", "layer", "x", "y", "edge"))
        for name, layer, x, y, edge in rows:
            stream.write("%-18s %-6s %9.3f %9.3f  %s\n" % (name, layer, x, y, edge))
    counts = {}
    for row in rows:
        counts[row[4]] = counts.get(row[4], 0) + 1
    print("handoff_pins: %d pins, %s" % (len(rows), ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    main()
