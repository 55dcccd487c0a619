#!/usr/bin/env python3
"""Pictures of the static drop on VDD and VSS from the IR run's voltage files."""

import argparse
import csv
import math
import os
import shutil
import struct
import sys
import tempfile
import zlib

NETS = ("VDD", "VSS")
EMPTY = (200, 200, 200)
# blue, cyan, green, yellow, red
RAMP = ((0.0, (48, 18, 160)), (0.25, (30, 150, 230)), (0.5, (60, 190, 80)),
        (0.75, (250, 210, 40)), (1.0, (215, 30, 30)))


class MapError(Exception):
    pass


def read_voltages(path):
    """[(x_um, y_um, volts)] from a voltage file of the power grid analysis."""
    if not os.path.isfile(path):
        raise MapError("no voltage file %s" % path)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise MapError("%s is empty" % path)
        names = [name.strip().lower() for name in header]
        try:
            column_x = names.index("x location")
            column_y = names.index("y location")
            column_v = names.index("voltage")
        except ValueError:
            raise MapError("%s: header without 'X location', 'Y location' and 'Voltage': %s"
                           % (path, ",".join(header)))
        nodes = []
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                node = (float(row[column_x]), float(row[column_y]), float(row[column_v]))
            except (IndexError, ValueError):
                raise MapError("%s:%d: row not understood: %s" % (path, number, ",".join(row)[:80]))
            if not all(math.isfinite(value) for value in node):
                raise MapError("%s:%d: value not finite" % (path, number))
            nodes.append(node)
    if not nodes:
        raise MapError("%s has no nodes" % path)
    return nodes


def drops(net, nodes, supply):
    if net == "VSS":
        return [(x, y, volts) for x, y, volts in nodes]
    return [(x, y, supply - volts) for x, y, volts in nodes]


def binned(points, extent, bin_um):
    """Worst drop in each bin, row 0 at the top; None where no node lies."""
    x0, y0, x1, y1 = extent
    columns = max(1, int(math.ceil((x1 - x0) / bin_um)))
    rows = max(1, int(math.ceil((y1 - y0) / bin_um)))
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, max(0, int((x - x0) / bin_um)))
        row = rows - 1 - min(rows - 1, max(0, int((y - y0) / bin_um)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(round(a + (b - a) * part)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def plain_picture(path, grid, low, high, scale):
    """The map, scaled up, with a colour bar at the right: low at the bottom, high at the top."""
    span = (high - low) or 1.0
    rows = len(grid)
    pixels = []
    for row in grid:
        line = []
        for value in row:
            rgb = EMPTY if value is None else colour((value - low) / span)
            line.extend([rgb] * scale)
        for _ in range(scale):
            pixels.append(list(line))
    height = len(pixels)
    for index, line in enumerate(pixels):
        line.extend([(255, 255, 255)] * 12)
        line.extend([colour(1.0 - index / max(1, height - 1))] * 20)
    write_png(path, pixels)


def matplotlib_picture(path, grid, extent, net, worst, supply, location):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    values = [[float("nan") if value is None else 1e3 * value for value in row] for row in grid]
    figure, axes = plt.subplots(figsize=(8, 8 * (extent[3] - extent[1]) / (extent[2] - extent[0]) + 1))
    image = axes.imshow(values, extent=(extent[0], extent[2], extent[1], extent[3]), cmap="turbo",
                        interpolation="nearest")
    axes.plot([location[0]], [location[1]], marker="x", color="black")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("%s static drop, worst %.2f mV (%.2f%% of %.2f V)" % (net, 1e3 * worst, 100 * worst / supply, supply))
    figure.colorbar(image, ax=axes, label="drop (mV)")
    figure.savefig(path, dpi=120, bbox_inches="tight")
    plt.close(figure)


def have_matplotlib():
    try:
        import matplotlib  # noqa: F401
    except ImportError:
        return False
    return True


def make_maps(folder, out, supply, bin_um, plain):
    os.makedirs(out, exist_ok=True)
    loaded = {}
    for net in NETS:
        loaded[net] = drops(net, read_voltages(os.path.join(folder, "%s.voltage.csv" % net)), supply)
    every = [point for points in loaded.values() for point in points]
    extent = (min(p[0] for p in every), min(p[1] for p in every), max(p[0] for p in every), max(p[1] for p in every))
    if extent[2] - extent[0] <= 0 or extent[3] - extent[1] <= 0:
        raise MapError("the nodes span no area")
    use_matplotlib = not plain and have_matplotlib()
    scale = max(1, int(800 / ((extent[2] - extent[0]) / bin_um)))

    print("%-4s %7s %9s %8s %9s  %-22s %s" % ("net", "nodes", "worst_mV", "worst_%", "mean_mV", "worst at (um)", "picture"))
    for net in NETS:
        points = loaded[net]
        worst_point = max(points, key=lambda point: point[2])
        worst = worst_point[2]
        low = min(point[2] for point in points)
        mean = sum(point[2] for point in points) / len(points)
        grid = binned(points, extent, bin_um)
        path = os.path.join(out, "%s.png" % net)
        if use_matplotlib:
            matplotlib_picture(path, grid, extent, net, worst, supply, worst_point[:2])
        else:
            plain_picture(path, grid, low, worst, scale)
        print("%-4s %7d %9.2f %8.2f %9.2f  %-22s %s" % (net, len(points), 1e3 * worst, 100 * worst / supply, 1e3 * mean,
                                                      "(%.1f, %.1f)" % worst_point[:2], path))
        if not use_matplotlib:
            print("     colour bar from %.2f mV (blue, bottom) to %.2f mV (red, top), grey where no node lies"
                  % (1e3 * low, 1e3 * worst))
    print("ir_maps: %s pictures, %.1f um bins, drop against %.2f V and 0 V"
          % ("matplotlib" if use_matplotlib else "plain PNG", bin_um, supply))


def self_test(folder, bin_um):
    """A missing file and a file with a broken row must both fail."""
    work = tempfile.mkdtemp(prefix="ir_maps_self_test_")
    failures = 0
    try:
        for net in NETS:
            shutil.copy(os.path.join(folder, "%s.voltage.csv" % net), work)
        with open(os.path.join(work, "VSS.voltage.csv"), "a") as stream:
            stream.write("u_broken,VSS,M1,12.0,not_a_number,0.001\n")
        cases = (("broken row", work), ("missing file", os.path.join(work, "missing")))
        for name, case in cases:
            try:
                make_maps(case, os.path.join(work, "out"), 0.70, bin_um, True)
            except MapError as error:
                print("ir_maps: self-test, %s failed as it must: %s" % (name, error))
            else:
                print("ir_maps: self-test FAIL, %s passed" % name)
                failures += 1
    finally:
        shutil.rmtree(work)
    print("ir_maps: self-test %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/signoff/bwe/ir", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--out", default="build/ir_maps", help="folder for the pictures")
    parser.add_argument("--supply", type=float, default=0.70, help="VDD's nominal voltage")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um; each bin shows its worst node")
    parser.add_argument("--plain", action="store_true", help="plain PNG even where matplotlib is installed")
    parser.add_argument("--self-test", action="store_true", help="check that bad voltage files fail")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.dir, args.bin)
        make_maps(args.dir, args.out, args.supply, args.bin, args.plain)
    except (OSError, MapError) as error:
        print("ir_maps: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
