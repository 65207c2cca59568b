#!/usr/bin/env python3
"""Routing demand in each gcell against its layer's mean capacity, from a global route's guides and DEF."""
import argparse
import collections
import os
import re
import sys

import numpy

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}
# Layers that the SRAM macros and register files obstruct
MACRO_OBSTRUCTED = {"M2", "M3", "M4"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not area:
        sys.exit(f"congestion_map: no rectangular DIEAREA in {path}")
    die = [int(v) for v in area.groups()]
    grid = {}
    for axis, start, count, step in re.findall(r"GCELLGRID (X|Y) (-?\d+) DO (\d+) STEP (\d+)", text):
        grid.setdefault(axis, []).append((int(start), int(count), int(step)))
    # Track lines in the preferred direction, which may come in several interleaved patterns (M2)
    lines = collections.Counter()
    for axis, start, count, step, layer in re.findall(r"TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        if (layer in HORIZONTAL) == (axis == "Y"):
            lines[layer] += int(count)
    pitch = {}
    for layer, count in lines.items():
        extent = die[3] - die[1] if layer in HORIZONTAL else die[2] - die[0]
        pitch[layer] = extent / count
    placed = []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s[^;]*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components, re.S):
        placed.append((master, int(x), int(y), orient))
    return units, die, grid, pitch, placed


def gcell_edges(entries, low, high):
    """Gcell boundaries along one axis from GCELLGRID entries."""
    points = set()
    for start, count, step in entries:
        for index in range(count):
            points.add(start + index * step)
    points.update([low, high])
    return sorted(p for p in points if low <= p <= high)


def masters(lef_paths, units):
    """Class and size of every master in the LEFs"""
    found = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not kind or not size:
                sys.exit(f"congestion_map: no CLASS or SIZE for {name} in {path}")
            found[name] = (kind.group(1), round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros; every block master is a macro")
    parser.add_argument("--reserve", type=float, default=0.25, help="share of each layer kept for the detailed router")
    parser.add_argument("--log", required=True, help="the global route's log, whose last resource table scales each layer")
    parser.add_argument("--report", help="the router's congestion report, whose overflowing gcells are drawn white")
    parser.add_argument("--image", required=True, help="PPM image to write")
    parser.add_argument("--scale", type=int, default=8, help="pixels a gcell")
    parser.add_argument("--hot", type=int, default=15, help="hottest gcells to list")
    args = parser.parse_args()

    units, die, grid, pitch, placed = read_def(args.def_path)
    missing = [layer for layer in SIGNAL_LAYERS if layer not in pitch]
    if missing or "X" not in grid or "Y" not in grid:
        sys.exit(f"congestion_map: the DEF lacks tracks of {missing} or a gcell grid")
    xs = numpy.array(gcell_edges(grid["X"], die[0], die[2]))
    ys = numpy.array(gcell_edges(grid["Y"], die[1], die[3]))
    columns, rows = len(xs) - 1, len(ys) - 1

    # CAPACITY
    capacity = {}
    for layer in SIGNAL_LAYERS:
        span = numpy.diff(ys) if layer in HORIZONTAL else numpy.diff(xs)
        tracks = span / pitch[layer] * (1.0 - args.reserve)
        capacity[layer] = numpy.tile(tracks[:, None] if layer in HORIZONTAL else tracks[None, :], (1, 1))
        capacity[layer] = numpy.broadcast_to(capacity[layer], (rows, columns)).copy()
    library = masters(args.lef, units)
    unknown = sorted({master for master, *_ in placed} - set(library))
    if unknown:
        sys.exit(f"congestion_map: no LEF for {', '.join(unknown[:5])}")
    macros = [row for row in placed if library[row[0]][0] == "BLOCK"]
    if not macros:
        sys.exit("congestion_map: no block master in the DEF")
    for master, x, y, orient in macros:
        width, height = library[master][1:]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        # Gcells wholly inside the macro, since its pins lie along its edge
        column0, column1 = numpy.searchsorted(xs, x, "left"), numpy.searchsorted(xs, x + width, "right") - 1
        row0, row1 = numpy.searchsorted(ys, y, "left"), numpy.searchsorted(ys, y + height, "right") - 1
        for layer in MACRO_OBSTRUCTED:
            capacity[layer][row0:row1, column0:column1] = 0.0

    # The router's own resource, after its reserve and the supply straps, scales each layer's capacity.
    tables = re.findall(r"GRT-0096.*?\n-+\n(.*?)\n-+\nTotal", open(args.log).read(), re.S)
    if not tables:
        sys.exit(f"congestion_map: no resource table in {args.log}")
    resource = {}
    for line in tables[-1].splitlines():
        words = line.split()
        if len(words) < 3 or not words[1].isdigit():
            sys.exit(f"congestion_map: unparsed resource line: {line}")
        resource[words[0]] = int(words[1])
    for layer in SIGNAL_LAYERS:
        if resource.get(layer, 0) <= 0:
            sys.exit(f"congestion_map: the router gives {layer} no resource")
        capacity[layer] *= resource[layer] / capacity[layer].sum()

    # DEMAND
    # As the global router counts it: a net uses a gcell edge on a layer where its guides on that layer cover
    # both gcells that the edge joins, along the layer's direction. Guides that only stack vias in one gcell
    # use no edge.
    demand = {layer: numpy.zeros((rows, columns)) for layer in SIGNAL_LAYERS}
    boxes = 0

    def add_net(cells):
        for layer, covered in cells.items():
            step = (0, 1) if layer in HORIZONTAL else (1, 0)
            for row, column in covered:
                if (row + step[0], column + step[1]) in covered:
                    demand[layer][row, column] += 1

    with open(args.guides) as guides:
        cells = collections.defaultdict(set)
        for line in guides:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                cells = collections.defaultdict(set)
            elif words[0] == ")":
                add_net(cells)
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(v) for v in words[:4])
                layer = words[4]
                if layer not in demand:
                    continue
                boxes += 1
                column0 = max(0, numpy.searchsorted(xs, x0, "right") - 1)
                column1 = min(columns, numpy.searchsorted(xs, x1, "left"))
                row0 = max(0, numpy.searchsorted(ys, y0, "right") - 1)
                row1 = min(rows, numpy.searchsorted(ys, y1, "left"))
                for row in range(row0, row1):
                    for column in range(column0, column1):
                        cells[layer].add((row, column))
            elif len(words) != 1:
                sys.exit(f"congestion_map: unparsed guide line: {line.strip()}")
    if not boxes:
        sys.exit("congestion_map: no guides on the signal layers")

    # REPORT
    ratio = numpy.zeros((rows, columns))
    worst_layer = numpy.full((rows, columns), "", dtype=object)
    print(f"{columns} x {rows} gcells, {boxes} guide boxes, reserve {args.reserve:.0%}")
    print(f"{'layer':6s} {'demand':>9s} {'capacity':>10s} {'use':>6s} {'over 90%':>9s} {'over 100%':>10s}")
    for layer in SIGNAL_LAYERS:
        free = capacity[layer] > 0
        layer_ratio = numpy.where(free, demand[layer] / numpy.where(free, capacity[layer], 1.0), 0.0)
        layer_ratio[~free & (demand[layer] > 0)] = 9.99
        print(f"{layer:6s} {demand[layer].sum():9.0f} {capacity[layer].sum():10.0f} "
              f"{demand[layer].sum() / capacity[layer].sum():6.1%} {(layer_ratio > 0.9).sum():9d} {(layer_ratio > 1.0).sum():10d}")
        higher = layer_ratio > ratio
        ratio[higher] = layer_ratio[higher]
        worst_layer[higher] = layer
    print(f"\nhottest gcells (demand over capacity, at the gcell's centre in um)")
    order = numpy.argsort(ratio, axis=None)[::-1][:args.hot]
    for index in order:
        row, column = divmod(int(index), columns)
        x = (xs[column] + xs[column + 1]) / 2 / units
        y = (ys[row] + ys[row + 1]) / 2 / units
        print(f"  ({x:6.1f}, {y:6.1f})  {worst_layer[row, column]:3s} {ratio[row, column]:5.2f}")

    # IMAGE
    # Blue under half, through green and yellow to red at the layer's mean capacity; gcells that the router
    # reports over its reserve are white. North is up.
    level = numpy.clip(ratio, 0.0, 1.0)
    red = numpy.clip(2 * level - 0.6, 0, 1)
    green = numpy.clip(1.6 - numpy.abs(2 * level - 1.4) * 1.6, 0, 1)
    blue = numpy.clip(1.2 - 2 * level, 0, 1)
    pixels = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)
    overflow = 0
    # The router writes no report when nothing overflows, which its last table must then confirm.
    totals = re.findall(r"^Total\s.*?(\d+)\s*$", open(args.log).read(), re.M)
    if args.report and not os.path.exists(args.report):
        if not totals or totals[-1] != "0":
            sys.exit(f"congestion_map: no {args.report}, and the router's last total is not 0")
        args.report = None
    if args.report:
        for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.report).read()):
            column = numpy.searchsorted(xs, (float(x0) + float(x1)) / 2 * units) - 1
            row = numpy.searchsorted(ys, (float(y0) + float(y1)) / 2 * units) - 1
            pixels[row, column] = 255
            overflow += 1
        print(f"\n{overflow} gcells over the reserve in the router's report")
    pixels = pixels[::-1].repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    with open(args.image, "wb") as image:
        image.write(f"P6 {pixels.shape[1]} {pixels.shape[0]} 255\n".encode())
        image.write(pixels.tobytes())


if __name__ == "__main__":
    main()
