#!/usr/bin/python3
"""Static IR drop pictures of VDD and VSS with their bumps, the macros and the notch."""

import argparse
import csv
import math
import os
import re
import shutil
import sys
import tempfile

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.lines import Line2D
    from matplotlib.patches import Patch, Rectangle
    from matplotlib.text import Text
    from matplotlib.transforms import Bbox
    import numpy as np
except ImportError as error:
    sys.exit(f"ir_picture: FAIL, {error}; run it with /usr/bin/python3, which has python3-matplotlib")

RAILS = ("VDD", "VSS")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LEFS = [os.path.join(FLOW_HOME, "platforms", "asap7", "lef", f"{master}.lef") for master in MACROS]

# source points of one bump lie within its 16 um pad, bumps are 50 um apart
BUMP_LINK = 10.0


class PictureError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise PictureError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise PictureError(f"{path} is empty")
    with open(path) as stream:
        return stream.read()


def read_voltages(path):
    """Node x and y in um and voltage in V, as arrays."""
    lines = read_text(path).splitlines()
    header = [name.strip().lower() for name in next(csv.reader(lines[:1]))]
    try:
        columns = [header.index(name) for name in ("x location", "y location", "voltage")]
    except ValueError:
        raise PictureError(f"{path}: header has no 'X location', 'Y location' and 'Voltage': {lines[0][:100]}")
    nodes = []
    for number, row in enumerate(csv.reader(lines[1:]), 2):
        try:
            node = [float(row[column]) for column in columns]
        except (IndexError, ValueError):
            raise PictureError(f"{path}:{number}: line not parsed: {','.join(row)[:100]}")
        if not all(math.isfinite(value) for value in node):
            raise PictureError(f"{path}:{number}: value not finite")
        nodes.append(node)
    if not nodes:
        raise PictureError(f"{path} has a header and no nodes")
    return np.array(nodes).T


def read_bumps(path):
    """{rail: [(x, y)]} from the source points of the sign-off bump file."""
    text = read_text(path)
    sources = {}
    rail = None
    section = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("[") and line.endswith("]") and not line.startswith("[\""):
            section = line[1:-1].strip()
            if section != "power":
                raise PictureError(f"{path}:{number}: section [{section}] not expected")
            continue
        start = re.fullmatch(r"sources\.(\w+)\s*=\s*\[(\s*\])?", line)
        point = re.fullmatch(r"\[\s*\"(\w+)\"\s*,\s*(\S+?)\s*,\s*(\S+?)\s*\]\s*,?", line)
        if section == "power" and rail is None and start:
            sources.setdefault(start.group(1), [])
            rail = None if start.group(2) else start.group(1)
        elif rail is not None and point:
            try:
                sources[rail].append((float(point.group(2)), float(point.group(3))))
            except ValueError:
                raise PictureError(f"{path}:{number}: line not parsed: {line[:100]}")
        elif rail is not None and line == "]":
            rail = None
        else:
            raise PictureError(f"{path}:{number}: line not parsed: {line[:100]}")
    if rail is not None:
        raise PictureError(f"{path}: list of {rail} sources is not closed")
    return sources


def group_bumps(points):
    """Source points joined into bump sites, as lists of points."""
    groups = []
    for point in points:
        near = [group for group in groups
                if any(math.dist(point, other) <= BUMP_LINK for other in group)]
        merged = [point]
        for group in near:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return sorted(groups, key=lambda group: (min(p[0] for p in group), min(p[1] for p in group)))


def read_sizes(paths):
    """{master: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if size:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    """Die box, notch box and macro boxes (name, master, box) in um."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not area:
        raise PictureError(f"{path} has no UNITS DISTANCE MICRONS or no DIEAREA")
    scale = float(units.group(1))
    corners = [(float(x) / scale, float(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(corners) < 2:
        raise PictureError(f"{path}: DIEAREA not parsed: {area.group(1)[:100]}")
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    die = (min(xs), min(ys), max(xs), max(ys))

    # the notch is cut from the polygon outline, or else kept free by a placement blockage
    if len(corners) > 2:
        inner = [(x, y) for x, y in corners if die[0] < x < die[2] and die[1] < y < die[3]]
        if len(corners) != 6 or len(inner) != 1 or (die[2], die[3]) in corners:
            raise PictureError(f"{path}: DIEAREA is not an L with the north-east corner cut out")
        notch = (inner[0][0], inner[0][1], die[2], die[3])
    else:
        blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
        boxes = []
        if blockages:
            for numbers in re.findall(r"-\s+PLACEMENT\b[^;]*?\bRECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      blockages.group(1)):
                box = tuple(float(value) / scale for value in numbers)
                if math.isclose(box[2], die[2]) and math.isclose(box[3], die[3]):
                    boxes.append(box)
        if not boxes:
            raise PictureError(f"{path}: no notch, DIEAREA is a rectangle and no placement blockage reaches "
                               "the north-east corner")
        notch = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not components:
        raise PictureError(f"{path} has no COMPONENTS")
    macros = []
    for record in components.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        if not name or name.group(2) not in MACROS:
            continue
        master = name.group(2)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if not place:
            raise PictureError(f"{path}: macro {name.group(1)} is not placed")
        if master not in sizes:
            raise PictureError(f"no LEF gives the SIZE of {master}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        macros.append((name.group(1), master, (x, y, x + width, y + height)))
    if not macros:
        raise PictureError(f"{path} places no {' or '.join(MACROS)}")
    return die, notch, macros


def inside(x, y, box):
    return (x > box[0]) & (x < box[2]) & (y > box[1]) & (y < box[3])


def draw(path, rail, nodes, supply, die, notch, macros, bumps, bin_um, source):
    x, y, volts = nodes
    drop = 1e3 * (supply - volts if rail == "VDD" else volts)
    worst = int(np.argmax(drop))

    # worst node of every bin, so that no hot spot is averaged away
    columns = int(math.ceil((die[2] - die[0]) / bin_um))
    rows = int(math.ceil((die[3] - die[1]) / bin_um))
    column = np.clip(((x - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drop)
    grid[np.isinf(grid)] = np.nan

    figure, axes = plt.subplots(figsize=(16, 10), dpi=100, layout="constrained")
    colours = plt.get_cmap("turbo").copy()
    colours.set_bad("#d9d9d9")
    image = axes.imshow(grid, origin="lower", cmap=colours, interpolation="nearest",
                        extent=(die[0], die[0] + columns * bin_um, die[1], die[1] + rows * bin_um),
                        vmin=float(drop.min()), vmax=float(drop.max()))
    bar = figure.colorbar(image, ax=axes, shrink=0.9, pad=0.015)
    bar.set_label(f"{rail} drop (mV), worst node in each {bin_um:g} um bin", fontsize=13)
    bar.ax.tick_params(labelsize=11)

    axes.add_patch(Rectangle(notch[:2], notch[2] - notch[0], notch[3] - notch[1], facecolor="white",
                             edgecolor="#606060", hatch="//", linewidth=1.2, zorder=3))
    axes.text((notch[0] + notch[2]) / 2, notch[1] + 0.2 * (notch[3] - notch[1]), "notch\n(outside the block)",
              ha="center", va="center", fontsize=14, color="#404040", zorder=4,
              bbox=dict(facecolor="white", edgecolor="none"))
    axes.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black",
                             linewidth=1.0, zorder=3))

    for _, _, box in macros:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False, edgecolor="black",
                                 linewidth=1.6, zorder=5))

    points = [point for group in bumps for point in group]
    bump_boxes = [(min(p[0] for p in group) - 1, min(p[1] for p in group) - 1,
                   max(p[0] for p in group) + 1, max(p[1] for p in group) + 1) for group in bumps]
    for left, bottom, right, top in bump_boxes:
        axes.add_patch(Rectangle((left, bottom), right - left, top - bottom, fill=False, edgecolor="white",
                                 linewidth=3.2, zorder=6))
        axes.add_patch(Rectangle((left, bottom), right - left, top - bottom, fill=False, edgecolor="#c000c0",
                                 linewidth=1.8, zorder=7))
    axes.plot([p[0] for p in points], [p[1] for p in points], linestyle="none", marker="o", markersize=2.5,
              markerfacecolor="#c000c0", markeredgecolor="white", markeredgewidth=0.5, zorder=8)

    worst_x, worst_y = float(x[worst]), float(y[worst])
    axes.plot([worst_x], [worst_y], marker="o", markersize=18, markerfacecolor="none", markeredgecolor="white",
              markeredgewidth=4.5, zorder=9)
    axes.plot([worst_x], [worst_y], marker="o", markersize=18, markerfacecolor="none", markeredgecolor="black",
              markeredgewidth=2.0, zorder=10)
    axes.plot([worst_x], [worst_y], marker="+", markersize=10, color="black", markeredgewidth=1.5, zorder=10)

    handles = [
        Line2D([], [], linestyle="none", marker="s", markersize=13, markerfacecolor="none",
               markeredgecolor="#c000c0", markeredgewidth=2,
               label=f"{rail} bump ({len(bumps)} sites, {len(points)} M9 source points)"),
        Patch(facecolor="none", edgecolor="black", linewidth=1.6, label=f"macro ({len(macros)})"),
        Line2D([], [], linestyle="none", marker="o", markersize=13, markerfacecolor="none",
               markeredgecolor="black", markeredgewidth=2, label="worst node"),
        Patch(facecolor="#d9d9d9", edgecolor="none", label="no node in the bin"),
    ]
    legend = axes.legend(handles=handles, loc="upper right", fontsize=12, framealpha=1.0, borderpad=0.8)

    percent = drop[worst] / (1e3 * supply) * 100
    axes.set_title(f"{rail} static IR drop, worst {drop[worst]:.3f} mV ({percent:.3f} % of {supply:g} V)\n",
                   fontsize=17)
    formula = f"{supply:g} V - V(node)" if rail == "VDD" else "V(node) - 0 V"
    axes.text(0.5, 1.01, f"drop = {formula} at {len(drop)} nodes of {source}", transform=axes.transAxes,
              ha="center", va="bottom", fontsize=11, color="#404040")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=13)
    axes.set_ylabel("y (um)", fontsize=13)
    axes.tick_params(labelsize=11)

    label = axes.annotate(f"worst {drop[worst]:.3f} mV\nat ({worst_x:.3f}, {worst_y:.3f}) um", (worst_x, worst_y),
                          xytext=(0, 0), textcoords="offset points", fontsize=13,
                          bbox=dict(boxstyle="round", facecolor="white", edgecolor="black"),
                          arrowprops=dict(arrowstyle="-|>", color="black", linewidth=1.5, shrinkB=14), zorder=11)
    label.set_in_layout(False)
    obstacles = [notch, (worst_x - 3, worst_y - 3, worst_x + 3, worst_y + 3)] + bump_boxes
    place_label(figure, axes, label, (worst_x, worst_y), die, obstacles, legend)
    figure.savefig(path)
    plt.close(figure)
    return drop[worst], percent, (worst_x, worst_y)


def overlap(first, second):
    width = min(first.x1, second.x1) - max(first.x0, second.x0)
    height = min(first.y1, second.y1) - max(first.y0, second.y0)
    return max(0.0, width) * max(0.0, height)


def place_label(figure, axes, label, point, die, obstacles, legend):
    """Put the label of the worst node where it covers no bump, the notch, the legend or the node."""
    figure.canvas.draw()
    renderer = figure.canvas.get_renderer()
    frame = axes.get_window_extent(renderer)
    boxes = [Bbox(axes.transData.transform([box[:2], box[2:]])) for box in obstacles]
    boxes.append(legend.get_window_extent(renderer))
    across = 1 if point[0] < (die[0] + die[2]) / 2 else -1
    upward = 1 if point[1] < (die[1] + die[3]) / 2 else -1
    choices = []
    for distance in (1.0, 1.6, 2.4):
        for x_sign, y_sign in ((across, upward), (across, -upward), (-across, upward), (-across, -upward)):
            choices.append((x_sign * 70 * distance, y_sign * 60 * distance, x_sign, y_sign))
    best = None
    for order, (x_offset, y_offset, x_sign, y_sign) in enumerate(choices):
        label.xyann = (x_offset, y_offset)
        label.set_horizontalalignment("left" if x_sign > 0 else "right")
        label.set_verticalalignment("bottom" if y_sign > 0 else "top")
        label.update_positions(renderer)
        box = Text.get_window_extent(label, renderer).padded(8)
        outside = box.width * box.height - overlap(box, frame)
        score = (10 * outside + sum(overlap(box, other) for other in boxes), order)
        if best is None or score < best[0]:
            best = (score, choices[order])
    x_offset, y_offset, x_sign, y_sign = best[1]
    label.xyann = (x_offset, y_offset)
    label.set_horizontalalignment("left" if x_sign > 0 else "right")
    label.set_verticalalignment("bottom" if y_sign > 0 else "top")


def make_pictures(ir_dir, def_path, bumps_path, out_dir, supply, lefs, bin_um, quiet=False):
    sizes = read_sizes(lefs)
    die, notch, macros = read_def(def_path, sizes)
    sources = read_bumps(bumps_path)
    loaded = {}
    for rail in RAILS:
        if not sources.get(rail):
            raise PictureError(f"{bumps_path} has no bumps of {rail}")
        source = os.path.join(ir_dir, f"{rail}.voltage.csv")
        nodes = read_voltages(source)
        x, y, volts = nodes

        # coordinates in um and voltages in V, as sign-off writes them
        outside = ~inside(x, y, (die[0] - 0.5, die[1] - 0.5, die[2] + 0.5, die[3] + 0.5)) | inside(x, y, notch)
        if outside.any():
            index = int(np.argmax(outside))
            raise PictureError(f"{source}: node at ({x[index]:g}, {y[index]:g}) lies outside the block; "
                               "coordinates must be in um")
        margin = 0.1 * supply
        if volts.min() < -margin or volts.max() > supply + margin:
            raise PictureError(f"{source}: voltages from {volts.min():g} to {volts.max():g} do not fit "
                               f"a {supply:g} V supply; they must be in V")
        loaded[rail] = (nodes, source)

    os.makedirs(out_dir, exist_ok=True)
    results = []
    for rail in RAILS:
        nodes, source = loaded[rail]
        bumps = group_bumps(sources[rail])
        path = os.path.join(out_dir, f"ir_{rail.lower()}.png")
        worst, percent, where = draw(path, rail, nodes, supply, die, notch, macros, bumps, bin_um, source)
        results.append((rail, len(nodes[0]), worst, percent, where, len(bumps), path))
    if not quiet:
        print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, notch from ({notch[0]:.3f}, {notch[1]:.3f}), "
              f"{len(macros)} macros")
        print(f"{'rail':<5}{'nodes':>8}{'worst_mV':>10}{'worst_%':>9}  {'worst at (um)':<20}{'bumps':>6}  picture")
        for rail, count, worst, percent, where, bump_count, path in results:
            print(f"{rail:<5}{count:>8}{worst:>10.3f}{percent:>9.3f}  "
                  f"{f'({where[0]:.3f}, {where[1]:.3f})':<20}{bump_count:>6}  {path}")
    return results


def write_case(folder):
    """A small L-shaped block with one macro, two bumps a rail and a node every um."""
    with open(os.path.join(folder, "macro.lef"), "w") as stream:
        stream.write("MACRO fakeram_256x64\n  CLASS BLOCK ;\n  SIZE 10.000 BY 8.000 ;\nEND fakeram_256x64\n")
    with open(os.path.join(folder, "polygon.def"), "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 20000 ) ( 20000 20000 ) ( 20000 40000 ) ( 0 40000 ) ;\n"
                     "COMPONENTS 2 ;\n    - u_bank fakeram_256x64 + FIXED ( 4000 24000 ) FN ;\n"
                     "    - u_cell INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    with open(os.path.join(folder, "blockage.def"), "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 40000 40000 ) ;\n"
                     "COMPONENTS 1 ;\n    - u_bank fakeram_256x64\n      + PLACED ( 24000 4000 ) E ;\nEND COMPONENTS\n"
                     "BLOCKAGES 2 ;\n    - LAYER M1 RECT ( 0 0 ) ( 1000 1000 ) ;\n"
                     "    - PLACEMENT RECT ( 20000 20000 ) ( 40000 40000 ) ;\nEND BLOCKAGES\nEND DESIGN\n")
    with open(os.path.join(folder, "bumps.toml"), "w") as stream:
        stream.write("# two bumps a rail\n[power]\nsources.VDD = [\n"
                     "  [\"M9\", 1.250, 0.750],\n  [\"M9\", 1.250, 2.250],\n  [\"M9\", 6.250, 30.750],\n]\n"
                     "sources.VSS = [\n  [\"M9\", 30.250, 1.750],\n  [\"M9\", 1.250, 15.750],\n]\n")
    ir_dir = os.path.join(folder, "ir")
    os.makedirs(ir_dir)
    for rail in RAILS:
        with open(os.path.join(ir_dir, f"{rail}.voltage.csv"), "w") as stream:
            stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for i in range(40):
                for j in range(40):
                    if i >= 20 and j >= 20:
                        continue
                    drop = 0.002 * (1 + math.sin(i / 6.0) * math.cos(j / 5.0))
                    volts = 0.7 - drop if rail == "VDD" else drop
                    stream.write(f"cell_{i}_{j},{rail},M1,{i + 0.5:.4f},{j + 0.5:.4f},{volts:.6f}\n")
    return ir_dir


def self_test():
    """Bad inputs must each fail with a message, the good cases must draw both pictures."""
    work = tempfile.mkdtemp(prefix="ir_picture_")
    failures = 0
    try:
        ir_dir = write_case(work)
        lefs = [os.path.join(work, "macro.lef")]
        good = os.path.join(work, "polygon.def")
        bumps = os.path.join(work, "bumps.toml")

        def variant(name, source, edit):
            path = os.path.join(work, name)
            if os.path.isdir(source):
                shutil.copytree(source, path)
            else:
                shutil.copy(source, path)
            edit(path)
            return path

        def append(target, text):
            def edit(path):
                with open(os.path.join(path, target) if target else path, "a") as stream:
                    stream.write(text)
            return edit

        def replace(target, old, new):
            def edit(path):
                name = os.path.join(path, target) if target else path
                with open(name) as stream:
                    text = stream.read()
                with open(name, "w") as stream:
                    stream.write(text.replace(old, new))
            return edit

        def remove(target):
            return lambda path: os.remove(os.path.join(path, target))

        def empty(target):
            return lambda path: open(os.path.join(path, target), "w").close()

        cases = [
            ("voltage file with a garbage row", True,
             variant("garbage", ir_dir, append("VSS.voltage.csv", "cell_x,VSS,M1,12.0,not_a_number,0.001\n")),
             good, bumps, lefs),
            ("voltage file with a short row", True,
             variant("short", ir_dir, append("VDD.voltage.csv", "cell_y,VDD,M1,12.0\n")), good, bumps, lefs),
            ("empty voltage file", True, variant("empty", ir_dir, empty("VSS.voltage.csv")), good, bumps, lefs),
            ("missing voltage file", True, variant("missing", ir_dir, remove("VDD.voltage.csv")), good, bumps, lefs),
            ("voltages in mV", True,
             variant("millivolts", ir_dir, append("VDD.voltage.csv", "cell_z,VDD,M1,3.5,3.5,698.0\n")),
             good, bumps, lefs),
            ("coordinates in nm", True,
             variant("nanometres", ir_dir, append("VSS.voltage.csv", "cell_z,VSS,M1,3500,3500,0.001\n")),
             good, bumps, lefs),
            ("bump file without VSS", True, ir_dir, good,
             variant("no_vss.toml", bumps, replace(None, "sources.VSS", "sources.VCC")), lefs),
            ("bump file with VSS empty", True, ir_dir, good,
             variant("empty_vss.toml", bumps, replace(None, "sources.VSS = [\n", "sources.VSS = []\nsources.VCC = [\n")),
             lefs),
            ("bump file with an unparsed line", True, ir_dir, good,
             variant("garbage.toml", bumps, replace(None, "  [\"M9\", 1.250, 2.250],", "  [\"M9\", 1.250 2.250],")),
             lefs),
            ("missing bump file", True, ir_dir, good, os.path.join(work, "none.toml"), lefs),
            ("DEF without a notch", True, ir_dir,
             variant("no_notch.def", os.path.join(work, "blockage.def"), replace(None, "- PLACEMENT", "- LAYER M2")),
             bumps, lefs),
            ("DEF without macros", True, ir_dir,
             variant("no_macro.def", good, replace(None, "fakeram_256x64", "BUFx2_ASAP7_75t_R")), bumps, lefs),
            ("macro without a LEF", True, ir_dir, good, bumps, []),
            ("empty DEF", True, ir_dir, variant("empty.def", good, lambda path: open(path, "w").close()), bumps, lefs),
            ("good case, polygon outline", False, ir_dir, good, bumps, lefs),
            ("good case, notch from a placement blockage", False, ir_dir, os.path.join(work, "blockage.def"),
             bumps, lefs),
        ]
        for number, (name, must_fail, case_ir, case_def, case_bumps, case_lefs) in enumerate(cases):
            out_dir = os.path.join(work, f"out_{number}")
            try:
                make_pictures(case_ir, case_def, case_bumps, out_dir, 0.7, case_lefs, 1.0, quiet=True)
            except PictureError as error:
                passed = must_fail
                outcome = f"failed: {error}"
            except Exception as error:
                passed = False
                outcome = f"crashed: {type(error).__name__}: {error}"
            else:
                pictures = [os.path.join(out_dir, f"ir_{rail.lower()}.png") for rail in RAILS]
                drawn = all(os.path.isfile(path) and os.path.getsize(path) > 0 for path in pictures)
                passed = not must_fail and drawn
                outcome = "drew both pictures" if drawn else "passed without both pictures"
            failures += not passed
            print(f"ir_picture: self-test {'ok  ' if passed else 'FAIL'} {name}, {outcome.replace(work, '<tmp>')}")
    finally:
        shutil.rmtree(work)
    print(f"ir_picture: self-test {'PASS' if failures == 0 else 'FAIL'}, {len(cases) - failures} of {len(cases)} cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", help="folder with VDD.voltage.csv and VSS.voltage.csv of the IR run")
    parser.add_argument("--def", dest="def_path", help="final layout DEF")
    parser.add_argument("--bumps", help="bump sources of sign-off (signoff/bwe_bumps.toml)")
    parser.add_argument("--out-dir", help="folder for ir_vdd.png and ir_vss.png")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal VDD in V")
    parser.add_argument("--lef", action="append", help="LEF with the macro sizes (default: the ASAP7 SRAM LEFs)")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--self-test", action="store_true", help="check that bad inputs fail and a good one draws")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    missing = [name for name in ("ir_dir", "def_path", "bumps", "out_dir") if not getattr(args, name)]
    if missing:
        parser.error("give --ir-dir, --def, --bumps and --out-dir")
    if args.supply <= 0 or args.bin <= 0:
        parser.error("--supply and --bin must be positive")
    try:
        make_pictures(args.ir_dir, args.def_path, args.bumps, args.out_dir, args.supply,
                      args.lef or DEFAULT_LEFS, args.bin)
    except (OSError, PictureError) as error:
        print(f"ir_picture: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
