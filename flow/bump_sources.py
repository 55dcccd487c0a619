#!/usr/bin/env python3
"""Bump sites and their power sources on the M9 straps, from the die outline."""

import argparse
import os
import re
import sys

PITCH = 50.0
PAD = 16.0
LAYER = "M9"

# Without a DEF, the M9 straps are taken where flow/pdn.tcl draws them: two of
# each rail under every bump column, as (rail, left, right) from the column, in um.
NOMINAL_STRAPS = [("VSS", -7.2, -5.6), ("VDD", -4.0, -2.4), ("VDD", 2.4, 4.0), ("VSS", 5.6, 7.2)]
NOMINAL_MARGIN = 2.16


def read_def(path):
    """Die size in um and the M9 supply straps as {net: [(x0, y0, x1, y1)]}."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    if die[0] != 0 or die[1] != 0:
        sys.exit("bump_sources: the die does not start at (0, 0)")
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"bump_sources: {path} has no SPECIALNETS")
    straps = {}
    for net_text in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", net_text)
        if not name:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", net_text):
            if layer != LAYER:
                continue
            half = float(width) / 2
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps.setdefault(name.group(1), []).append(tuple(value / units for value in box))
    return die[2], die[3], straps


def nominal_straps(width, height):
    straps = {}
    column = 0
    while column * PITCH <= width:
        for net, left, right in NOMINAL_STRAPS:
            x0, x1 = column * PITCH + left, column * PITCH + right
            if x0 >= NOMINAL_MARGIN and x1 <= width - NOMINAL_MARGIN:
                straps.setdefault(net, []).append((x0, NOMINAL_MARGIN, x1, height - NOMINAL_MARGIN))
        column += 1
    return straps


def in_notch(x, y, width, height):
    return x >= width / 2 and y >= height / 2


def sites(width, height):
    """(i, j, x, y, net, pad box inside the die) for every bump site that feeds the block."""
    found = []
    for i in range(int(width // PITCH) + 1):
        for j in range(int(height // PITCH) + 1):
            x, y = i * PITCH, j * PITCH
            if in_notch(x, y, width, height):
                continue
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            pad = (max(0.0, x - PAD / 2), max(0.0, y - PAD / 2), min(width, x + PAD / 2), min(height, y + PAD / 2))
            found.append((i, j, x, y, net, pad))
    return found


def sources(pad, net, straps, width, height):
    """Points along each strap of the net that lies under the pad, one a strap width apart."""
    points = []
    for x0, y0, x1, y1 in sorted(straps.get(net, [])):
        left, right = max(x0, pad[0]), min(x1, pad[2])
        low, high = max(y0, pad[1]), min(y1, pad[3])
        strap = x1 - x0
        if right - left < strap - 1e-6 or high - low < strap:
            continue
        x = (x0 + x1) / 2
        y = low + strap / 2
        while y <= high - strap / 2 + 1e-6:
            if not in_notch(x, y, width, height):
                points.append((x, round(y, 3)))
            y += strap
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="floorplan DEF with the power grid")
    parser.add_argument("--width", type=float, help="die width in um, without a DEF")
    parser.add_argument("--height", type=float, help="die height in um, without a DEF")
    parser.add_argument("--toml", required=True, help="sign-off sources to write")
    parser.add_argument("--table", help="text table of the sites to write")
    args = parser.parse_args()

    if args.def_file:
        width, height, straps = read_def(args.def_file)
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        origin = os.path.relpath(os.path.abspath(args.def_file), root)
    elif args.width and args.height:
        width, height = args.width, args.height
        straps = nominal_straps(width, height)
        origin = f"a die of {width:g} x {height:g} um"
    else:
        parser.error("give --def, or --width and --height")

    rows = []
    feeds = {"VDD": [], "VSS": []}
    for i, j, x, y, net, pad in sites(width, height):
        points = sources(pad, net, straps, width, height)
        if not points:
            sys.exit(f"bump_sources: no {LAYER} strap of {net} under the bump at ({x:g}, {y:g})")
        feeds[net].extend(points)
        rows.append((i, j, x, y, net, pad, len(points)))

    with open(args.toml, "w") as out:
        out.write(f"# Generated by flow/bump_sources.py from {origin}; do not edit.\n")
        out.write(f"# Bumps on a {PITCH:g} um grid from the die's south-west corner, VDD where i + j is even,\n")
        out.write(f"# none in the notch; each fed at points on the {LAYER} straps under its {PAD:g} um pad.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            for x, y in feeds[net]:
                out.write(f'  ["{LAYER}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")

    lines = [f"die {width:.3f} x {height:.3f} um, notch from ({width / 2:.3f}, {height / 2:.3f})", "",
             "| site | x (um) | y (um) | rail | pad inside the die (um) | source points |",
             "|---|---|---|---|---|---|"]
    for i, j, x, y, net, pad, count in rows:
        lines.append(f"| ({i}, {j}) | {x:g} | {y:g} | {net} | {pad[2] - pad[0]:g} x {pad[3] - pad[1]:g} | {count} |")
    lines.append("")
    lines.append(f"{sum(row[4] == 'VDD' for row in rows)} VDD and {sum(row[4] == 'VSS' for row in rows)} VSS sites")
    table = "\n".join(lines) + "\n"
    if args.table:
        open(args.table, "w").write(table)
    sys.stdout.write(table)


if __name__ == "__main__":
    main()
