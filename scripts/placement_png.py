#!/usr/bin/env python3
"""Draw a placed or routed nextpnr-ecp5 JSON as a PNG, one colour per top-level instance.

  placement_png.py design.json out.png [depth]
  placement_png.py design.json out.png --copies regions.csv

With --copies, the three copies of each protected unit are drawn in their own
colours over the rest of the design in grey, with the region outlines.
"""

import colorsys
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "syn"))
import floorplan  # noqa: E402

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
SCALE = 5


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in pixels[y * width:(y + 1) * width] for v in px)
                   for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name, depth):
    parts = re.split(r"[./]", name.lstrip("\\"))
    parts = [p for p in parts if p]
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


OTHER = (90, 90, 90)


def region_colours(regions):
    """Each unit its own hue, its copies light, middle and dark."""
    units = sorted({r.unit for r in regions})
    colours = {}
    for region in regions:
        hue = units.index(region.unit) / len(units)
        light = (0.75, 0.55, 0.38)[region.copy % 3]
        r, g, b = colorsys.hls_to_rgb(hue, light, 0.95)
        colours[region.name] = (int(r * 255), int(g * 255), int(b * 255))
    return colours


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: placement_png.py design.json out.png [hierarchy depth | --copies regions.csv]")
    regions = None
    depth = 1
    if len(sys.argv) > 4 and sys.argv[3] == "--copies":
        regions = floorplan.read_regions(sys.argv[4])
    elif len(sys.argv) > 3:
        depth = int(sys.argv[3])
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            hier = cell.get("attributes", {}).get("hdlname", name)
            if regions is not None:
                attributes = cell.get("attributes", {})
                tagged = str(attributes.get("tmr_copy", "0")).strip("0") != ""
                found = floorplan.copy_of(name) if tagged else None
                region = floorplan.region_for(regions, *found) if found else None
                unit = region.name if region else attributes.get("tmr_region", "(rest of the design)")
            else:
                unit = unit_of(hier.replace(" ", "."), depth)
            placed.append((int(match.group(1)), int(match.group(2)), unit, cell["type"]))
    if not placed:
        sys.exit("placement_png: no placed cells in " + sys.argv[1])
    width = (max([p[0] for p in placed] + [r.box[2] for r in regions or []]) + 2) * SCALE
    height = (max([p[1] for p in placed] + [r.box[3] for r in regions or []]) + 2) * SCALE
    counts = {}
    for _, _, unit, _ in placed:
        counts[unit] = counts.get(unit, 0) + 1
    units = sorted(counts, key=lambda u: -counts[u])
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    pixels = [(16, 16, 16)] * (width * height)
    if regions is not None:
        by_region = region_colours(regions)
        colour = {u: by_region.get(u, OTHER) for u in units}
        # the copies are drawn last, over the rest
        placed.sort(key=lambda p: p[2] in by_region)
    for x, y, unit, kind in placed:
        size = SCALE if kind in ("DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL") else SCALE - 1
        for dy in range(size):
            for dx in range(size):
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colour[unit]
    for region in regions or []:
        x0, y0, x1, y1 = region.box
        shade = by_region[region.name]
        for x in range(x0 * SCALE, min(width, (x1 + 1) * SCALE)):
            for y in (y0 * SCALE, min(height - 1, (y1 + 1) * SCALE - 1)):
                pixels[y * width + x] = shade
        for y in range(y0 * SCALE, min(height, (y1 + 1) * SCALE)):
            for x in (x0 * SCALE, min(width - 1, (x1 + 1) * SCALE - 1)):
                pixels[y * width + x] = shade
    write_png(sys.argv[2], width, height, pixels)
    for unit in units:
        r, g, b = colour[unit]
        print(f"#{r:02x}{g:02x}{b:02x}  {counts[unit]:6d}  {unit}")


if __name__ == "__main__":
    main()
