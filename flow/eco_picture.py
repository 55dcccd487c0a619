import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PatchCollection
from matplotlib.patches import Rectangle


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section in %s" % path)
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section.group(1).split(";"):
        found = placed.search(entry)
        if found:
            name, master, x, y, orient = found.groups()
            yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


def main():
    parser = argparse.ArgumentParser(description="Picture of the cells that an ECO added, in their neighbourhood.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells")
    parser.add_argument("--margin", type=float, default=8.0, help="um around the added cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    cells = list(components(args.def_file))
    added = [cell for cell in cells if cell[0].startswith(args.prefix)]
    if not added:
        sys.exit("eco_picture: no cell named %s*" % args.prefix)
    x0 = min(cell[2] for cell in added) - args.margin
    y0 = min(cell[3] for cell in added) - args.margin
    x1 = max(cell[2] + sizes[cell[1]][0] for cell in added) + args.margin
    y1 = max(cell[3] + sizes[cell[1]][1] for cell in added) + args.margin

    # fill and tap cells are left out, so that the logic stands out
    old, new = [], []
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        (new if name.startswith(args.prefix) else old).append(Rectangle((x, y), width, height))

    figure, axes = plt.subplots(figsize=(10, 10 * (y1 - y0) / (x1 - x0) + 0.6))
    axes.add_collection(PatchCollection(old, facecolor="0.85", edgecolor="0.55", linewidth=0.3))
    axes.add_collection(PatchCollection(new, facecolor="tab:red", edgecolor="darkred", linewidth=0.4))
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("%d cells added (red) among the placed cells (grey)" % len(added))
    figure.tight_layout()
    figure.savefig(args.out, dpi=100)
    print("eco_picture: %d added cells in %.1f x %.1f um, %s" % (len(added), x1 - x0, y1 - y0, args.out))


if __name__ == "__main__":
    main()
