#!/usr/bin/env python3
"""Routing demand estimate of a placement: every net's bounding box spread over its tiles.

  congestion.py SYNTH.json PLACED.json OUT.png
  congestion.py --router HEATMAP.csv OUT.png

The second form draws the overused wires per tile that nextpnr's router2 writes
with --router2-heatmap (congestion_by_coordinate, one row per column of tiles).

The nets come from the synthesized netlist and the cell positions from a placed or
routed nextpnr netlist (or the placement that syn/regions_fix.py writes). Packed cells
keep the name of the cell they came from up to a '$', which is how the two are joined.
Prints the wirelength per top-level scope and the densest tiles, and writes a heat map
(blue light, red dense) with row 0 at the top.
"""

import collections
import csv
import json
import struct
import sys
import zlib

WIDTH, HEIGHT, SCALE = 128, 97, 4
LARGEST_NET = 2000  # clocks and resets are routed on their own networks


def top_module(netlist):
    modules = netlist["modules"]
    for name, module in modules.items():
        if module.get("attributes", {}).get("top"):
            return module
    return next(iter(modules.values()))


def positions(placed):
    found = {}
    for name, cell in top_module(placed)["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        x, y = bel.split("/")[:2]
        location = (int(x[1:]), int(y[1:]))
        found.setdefault(name, location)
        found.setdefault(name.split("$")[0], location)
    return found


def write_png(path, grid, peak):
    rows = []
    for y in range(HEIGHT * SCALE):
        row = bytearray([0])
        for x in range(WIDTH * SCALE):
            value = min(1.0, grid[x // SCALE][y // SCALE] / (0.8 * peak))
            row += bytes([int(255 * value), int(255 * max(0.0, 1 - abs(value - 0.5) * 2)), int(255 * (1 - value))])
        rows.append(bytes(row))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH * SCALE, HEIGHT * SCALE, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9))
                     + chunk(b"IEND", b""))


def router_map(path, out):
    try:
        columns = [[int(v) for v in row if v != ""] for row in csv.reader(open(path))]
    except (OSError, ValueError) as error:
        sys.exit(f"congestion: {error}")
    grid = [[0.0] * HEIGHT for _ in range(WIDTH)]
    for x, column in enumerate(columns[:WIDTH]):
        for y, value in enumerate(column[:HEIGHT]):
            grid[x][y] = float(value)
    peak = max(max(column) for column in grid)
    if peak == 0:
        sys.exit("congestion: no overused wire in " + path)
    densest = sorted(((grid[x][y], x, y) for x in range(WIDTH) for y in range(HEIGHT)), reverse=True)[:8]
    print(f"congestion: heat map total {int(sum(sum(c) for c in grid))}")
    print("congestion: densest tiles " + ", ".join(f"X{x}/Y{y} {value:.0f}" for value, x, y in densest))
    write_png(out, grid, 0.9 * peak)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--router":
        router_map(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        synth = json.load(open(sys.argv[1]))
        placed = json.load(open(sys.argv[2]))
    except (OSError, ValueError) as error:
        sys.exit(f"congestion: {error}")
    where = positions(placed)
    if not where:
        sys.exit("congestion: no placed cell in " + sys.argv[2])

    nets = collections.defaultdict(list)
    for name, cell in top_module(synth)["cells"].items():
        location = where.get(name) or where.get(name.split("$")[0])
        if location is None:
            continue
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    nets[bit].append((location, name))

    grid = [[0.0] * HEIGHT for _ in range(WIDTH)]
    by_scope = collections.Counter()
    for points in nets.values():
        if len(points) < 2 or len(points) > LARGEST_NET:
            continue
        xs = [p[0][0] for p in points]
        ys = [p[0][1] for p in points]
        span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        by_scope[points[0][1].split(".")[0]] += span
        density = (span + 1) / ((max(xs) - min(xs) + 1) * (max(ys) - min(ys) + 1))
        for x in range(min(xs), max(xs) + 1):
            for y in range(min(ys), max(ys) + 1):
                grid[x][y] += density

    peak = max(max(column) for column in grid)
    print(f"congestion: half-perimeter wirelength {sum(by_scope.values())}")
    for scope, length in by_scope.most_common(12):
        print(f"congestion: {scope:24s} {length}")
    densest = sorted(((grid[x][y], x, y) for x in range(WIDTH) for y in range(HEIGHT)), reverse=True)[:8]
    print("congestion: densest tiles " + ", ".join(f"X{x}/Y{y} {value:.0f}" for value, x, y in densest))
    write_png(sys.argv[3], grid, peak)


if __name__ == "__main__":
    main()
