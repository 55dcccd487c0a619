#!/usr/bin/env python3
"""Spare cluster places for the 1.0 GHz grade, from its routed DEF."""
import argparse
import math
import os
import re
import sys

GRID_PITCH = 25.0
DENSE_PITCH = 12.5
DENSE_REACH = 25.0
MACRO_CLEARANCE = 2.0
CLUSTER_SPACING = 6.0
UNITS = [
    ("parser", "u_parser."),
    ("registers", "u_regs."),
    ("write_queue", "u_weights.u_queue."),
    ("bank_arbiter", "u_weights."),
]


def read_def(path, lefs):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        x0, y0 = int(x) / units, int(y) / units
        rows.append((x0, y0, x0 + int(count_x) * int(step_x) / units, y0 + 0.27))
    macros = []
    registers = {name: [] for name, _ in UNITS}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+)", components):
        name, master, x_dbu, y_dbu, orient = match.groups()
        x, y = int(x_dbu) / units, int(y_dbu) / units
        if master in lefs:
            width, height = lefs[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, x, y, x + width, y + height))
            continue
        name = name.replace("\\", "")
        if not re.match(r"^.+\$_[A-Z0-9_]+$", name):
            continue
        for unit, prefix in UNITS:
            if name.startswith(prefix) and not (unit == "bank_arbiter" and name.startswith("u_weights.u_queue.")):
                registers[unit].append((int(x_dbu), int(y_dbu)))
                break
    return units, die, rows, macros, registers


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def usable(x, y, rows, macros):
    for _, x0, y0, x1, y1 in macros:
        if x0 - MACRO_CLEARANCE <= x <= x1 + MACRO_CLEARANCE and y0 - MACRO_CLEARANCE <= y <= y1 + MACRO_CLEARANCE:
            return False
    # a cluster needs rows a few microns either side of its point
    for dx, dy in ((-2.0, 0.0), (2.0, 0.0), (0.0, -0.6), (0.0, 0.6)):
        if not any(x0 <= x + dx <= x1 and y0 <= y + dy <= y1 for x0, y0, x1, y1 in rows):
            return False
    return True


def tcl_round(value):
    # half away from zero, as the layout script's round() does
    if value < 0:
        return -tcl_round(-value)
    whole = math.floor(value)
    return whole + 1 if value - whole >= 0.5 else whole


def plan(units, rows, macros, registers):
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_x1 = max(r[2] for r in rows)
    core_y1 = max(r[3] for r in rows)
    points = []
    y = core_y0 + GRID_PITCH / 2
    while y < core_y1:
        x = core_x0 + GRID_PITCH / 2
        while x < core_x1:
            if usable(x, y, rows, macros):
                points.append((tcl_round(x * units), tcl_round(y * units), "grid"))
            x += GRID_PITCH
        y += GRID_PITCH
    # Dense points are worked out in database units and rounded as the
    # layout script does, since it stops on a plan that differs by one unit.
    centres = {}
    half = DENSE_PITCH * units
    spacing = CLUSTER_SPACING * units
    for unit, places in registers.items():
        if not places:
            sys.exit(f"spare_plan: no registers of {unit}")
        cx = sum(p[0] for p in places) / len(places)
        cy = sum(p[1] for p in places) / len(places)
        centres[unit] = (cx / units, cy / units)
        steps = int(DENSE_REACH / DENSE_PITCH)
        for i in range(-steps, steps + 1):
            for j in range(-steps, steps + 1):
                x, y = cx + i * half, cy + j * half
                if not usable(x / units, y / units, rows, macros):
                    continue
                if any(abs(x - px) + abs(y - py) < spacing for px, py, _ in points):
                    continue
                points.append((tcl_round(x), tcl_round(y), unit))
    points.sort(key=lambda p: (p[1], p[0]))
    return centres, [(x / units, y / units, area) for x, y, area in points]


def shown_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    full = os.path.abspath(path)
    if os.path.commonpath([root, full]) == root:
        return os.path.relpath(full, root)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)
    if not sizes:
        sys.exit("spare_plan: no macro sizes in the LEFs")
    units, die, rows, macros, registers = read_def(args.def_path, sizes)
    if not macros or not rows:
        sys.exit("spare_plan: no macros or rows in the DEF")
    centres, points = plan(units, rows, macros, registers)
    with open(args.out, "w") as out:
        out.write(f"# spare clusters, written by flow/spare_plan.py from {shown_path(args.def_path)}\n")
        for unit, (cx, cy) in centres.items():
            out.write(f"# centre {unit} {cx:.3f} {cy:.3f}\n")
        out.write("# cluster x_um y_um area\n")
        for number, (x, y, area) in enumerate(points):
            out.write(f"{number:02d} {x:.3f} {y:.3f} {area}\n")
    grid = sum(1 for p in points if p[2] == "grid")
    print(f"spare_plan: {len(points)} clusters, {grid} on the grid, {len(points) - grid} in dense areas")


if __name__ == "__main__":
    main()
