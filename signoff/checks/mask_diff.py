#!/usr/bin/env python3
"""Layers in which two GDS files of the block differ, by a layer-by-layer XOR."""
import argparse
import os
import sys
import tempfile

import klayout.db as kdb

# ASAP7 layers that a metal change may touch: signal routing M2 to M7 and V1 to V7
METAL_LAYERS = {
    (21, 0): "V1", (20, 0): "M2", (25, 0): "V2", (30, 0): "M3", (35, 0): "V3", (40, 0): "M4",
    (45, 0): "V4", (50, 0): "M5", (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7",
    (75, 0): "V7",
}
NAMES = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect", 13: "pselect",
    16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3",
    40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary",
    101: "text", 110: "SRAMVT",
}


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def layer_name(layer, datatype):
    return f"{NAMES.get(layer, 'layer')} {layer}/{datatype}"


def compare(start_path, changed_path, threads):
    start, start_top = load(start_path)
    changed, changed_top = load(changed_path)
    if start.dbu != changed.dbu:
        sys.exit("mask_diff: the two files have different database units")
    keys = set()
    for layout in (start, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = kdb.DeepShapeStore()
    store.threads = threads
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in ((start, start_top), (changed, changed_top)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        rows.append((key, area, difference.count()))
    return rows


def report(rows, out):
    failed = []
    lines = ["# layer-by-layer XOR of the two GDS files, written by signoff/checks/mask_diff.py",
             "# layer class differing_um2 shapes"]
    for key, area, shapes in rows:
        kind = "metal" if key in METAL_LAYERS else "base"
        if shapes:
            lines.append(f"{layer_name(*key)} {kind} {area:.4f} {shapes}")
            if kind == "base":
                failed.append(layer_name(*key))
    changed = [line for line in lines[2:]]
    lines.append(f"# {len(rows)} layers compared, {len(changed)} differ")
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"mask_diff: FAIL, base layers differ: {', '.join(failed)}")
        return 1
    print(f"mask_diff: PASS, {len(changed)} metal and via layers differ, no base layer")
    return 0


def move_one_cell(path, moved_path):
    layout, top = load(path)
    for instance in top.each_inst():
        if instance.cell.name.endswith("_ASAP7_75t_R") and not instance.cell.name.startswith(("FILLER", "DECAP", "TAP")):
            name = instance.cell.name
            instance.transform(kdb.Trans(kdb.Vector(int(round(0.054 / layout.dbu)), 0)))
            layout.write(moved_path)
            return name
    sys.exit("mask_diff: no standard cell to move in the self-test")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    for path in (args.start, args.changed):
        if path and not os.path.isfile(path):
            sys.exit(f"mask_diff: missing {path}")
    if args.self_test:
        with tempfile.TemporaryDirectory() as work:
            moved = os.path.join(work, "moved.gds")
            cell = move_one_cell(args.start, moved)
            print(f"mask_diff: self-test, one {cell} moved by one site")
            if report(compare(args.start, moved, args.threads), None) == 0:
                print("mask_diff: self-test FAIL, a moved cell passed")
                return 1
        print("mask_diff: self-test PASS, a moved cell fails the check")
        return 0
    if not args.changed:
        sys.exit("mask_diff: --changed is needed")
    return report(compare(args.start, args.changed, args.threads), args.out)


if __name__ == "__main__":
    sys.exit(main())
