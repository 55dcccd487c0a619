import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PatchCollection
from matplotlib.patches import Rectangle

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_picture import components, macro_sizes


def spare_nets(path):
    """Spares and the nets on their pins, from the NETS section."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section in %s" % path)
    nets = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            inst = inst.replace("\\", "")
            if inst.startswith("spare_"):
                nets.setdefault(inst, set()).add(net)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare cells, and of those that a change used.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", help="the spare base, to find the spares whose nets changed")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    cells = list(components(args.def_file))
    spares = [cell for cell in cells if cell[0].startswith("spare_")]
    if not spares:
        sys.exit("spare_picture: no spare cell in %s" % args.def_file)
    used = set()
    if args.start_def:
        before = spare_nets(args.start_def)
        after = spare_nets(args.def_file)
        used = {name for name in after if after[name] != before.get(name, set())}
        if not used:
            sys.exit("spare_picture: no spare changed its nets")

    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", open(args.def_file).read())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
    width, height = int(die.group(3)) / units, int(die.group(4)) / units

    macros, logic, free, taken = [], [], [], []
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith("fake"):
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            macros.append(Rectangle((x, y), cell_width, cell_height))
        elif name in used:
            taken.append(Rectangle((x - 0.6, y - 0.6), cell_width + 1.2, cell_height + 1.2))
        elif name.startswith("spare_"):
            free.append(Rectangle((x - 0.3, y - 0.3), cell_width + 0.6, cell_height + 0.6))
        else:
            logic.append(Rectangle((x, y), cell_width, cell_height))

    figure, axes = plt.subplots(figsize=(12, 12 * height / width + 0.6))
    axes.add_collection(PatchCollection(macros, facecolor="0.6", edgecolor="0.3", linewidth=0.5))
    axes.add_collection(PatchCollection(logic, facecolor="0.88", edgecolor="none"))
    axes.add_collection(PatchCollection(free, facecolor="tab:blue", edgecolor="navy", linewidth=0.3))
    axes.add_collection(PatchCollection(taken, facecolor="tab:red", edgecolor="darkred", linewidth=0.5))
    axes.add_patch(Rectangle((width / 2, height / 2), width / 2, height / 2, fill=False, hatch="//",
                             edgecolor="0.5", linewidth=0.5))
    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    title = "%d spare and tie cells (blue)" % len(spares)
    if args.start_def:
        title += ", %d used by the change (red)" % len(used)
    axes.set_title(title + "; macros dark grey, notch hatched")
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print("spare_picture: %d spare and tie cells, %d used, %s" % (len(spares), len(used), args.out))


if __name__ == "__main__":
    main()
