#!/usr/bin/env python3
"""Check that every placed cell of copy c (tagged tmr_copy, innermost g_tmr[c]) lies in region c.

  check_regions.py ROUTED.json REGIONS.csv

Regions are rectangles of tile coordinates (x0, y0, x1, y1, inclusive), one per
copy, and must not overlap. The check fails on a cell outside its region, an
unplaced cell of a copy, a copy with no cells, or overlapping regions.
"""

import csv
import json
import re
import sys

COPY = re.compile(r"g_tmr\[(\d)\]")
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_regions.py ROUTED.json REGIONS.csv")
    try:
        design = json.load(open(sys.argv[1]))
        rows = list(csv.DictReader(open(sys.argv[2])))
    except (OSError, ValueError) as error:
        sys.exit(f"check_regions: {error}")

    regions = {}
    for row in rows:
        try:
            regions[int(row["copy"])] = tuple(int(row[k]) for k in ("x0", "y0", "x1", "y1"))
        except (KeyError, ValueError):
            sys.exit(f"check_regions: cannot parse region row {row}")
    faults = []
    if sorted(regions) != [0, 1, 2]:
        faults.append(f"regions for copies {sorted(regions)}, need 0, 1 and 2")
    for a in regions:
        for b in regions:
            if a < b:
                ra, rb = regions[a], regions[b]
                if ra[0] <= rb[2] and rb[0] <= ra[2] and ra[1] <= rb[3] and rb[1] <= ra[3]:
                    faults.append(f"regions {a} and {b} overlap")

    modules = design.get("modules", {})
    if not modules:
        sys.exit("check_regions: no module in " + sys.argv[1])
    module = max(modules.values(), key=lambda m: len(m.get("cells", {})))
    counts = [0, 0, 0]
    bounds = [[None, None, None, None] for _ in range(3)]
    for name, cell in module.get("cells", {}).items():
        if str(cell.get("attributes", {}).get("tmr_copy", "0")).strip("0") == "":
            continue
        found = COPY.findall(name)
        if not found:
            faults.append(f"{name}: tagged as a copy cell but has no g_tmr scope in its name")
            continue
        copy = int(found[-1])
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            faults.append(f"{name}: copy {copy} cell is not placed")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        counts[copy] += 1
        box = bounds[copy]
        box[0] = x if box[0] is None else min(box[0], x)
        box[1] = y if box[1] is None else min(box[1], y)
        box[2] = x if box[2] is None else max(box[2], x)
        box[3] = y if box[3] is None else max(box[3], y)
        region = regions.get(copy)
        if region and not (region[0] <= x <= region[2] and region[1] <= y <= region[3]):
            faults.append(f"{name}: copy {copy} cell at X{x}/Y{y}, outside region {region}")

    for copy in range(3):
        if counts[copy] == 0:
            faults.append(f"copy {copy} has no placed cells")
        print(f"copy {copy}: {counts[copy]} cells, region {regions.get(copy)}, placed within {tuple(bounds[copy])}")

    if faults:
        for fault in faults[:40]:
            print("FAIL " + fault)
        if len(faults) > 40:
            print(f"FAIL ... and {len(faults) - 40} more")
        sys.exit(1)
    print("PASS every cell of every copy is in its region")


if __name__ == "__main__":
    main()
