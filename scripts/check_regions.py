#!/usr/bin/env python3
"""Check the copy regions of a placed or routed nextpnr-ecp5 design.

  check_regions.py ROUTED.json REGIONS.csv [--table OUT.csv]
  check_regions.py --layout REGIONS.csv

Every copy cell (tagged tmr_copy by synthesis, or given a region by the pre-place
script through its connections) must lie in the region of its unit and copy, no other
logic cell may lie in a copy region, the regions must not overlap, and the three
regions of a unit, and the placed cells of its three copies, must be at least two
logic tiles apart, counting logic rows and columns only. The constant drivers
that the packer adds hold no state and are left where nextpnr puts them.
"""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "syn"))
import floorplan  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
MIN_GAP = 2


def near_pairs(tiles_a, tiles_b):
    """Pairs of tiles of two copies closer than MIN_GAP logic tiles."""
    rows_b = defaultdict(set)
    for x, y in tiles_b:
        rows_b[x].add(floorplan.ROW_INDEX[y])
    close = []
    for x, y in tiles_a:
        row = floorplan.ROW_INDEX[y]
        for dx in range(-MIN_GAP, MIN_GAP + 1):
            for other in rows_b.get(x + dx, ()):
                if abs(other - row) <= MIN_GAP:
                    close.append(((x, y), (x + dx, floorplan.LOGIC_ROWS[other])))
    return close


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", metavar="ROUTED.json REGIONS.csv")
    parser.add_argument("--table")
    parser.add_argument("--layout", action="store_true", help="check the regions alone")
    args = parser.parse_args()
    if len(args.paths) != (1 if args.layout else 2):
        parser.error("give ROUTED.json and REGIONS.csv, or --layout REGIONS.csv")
    try:
        regions = floorplan.read_regions(args.paths[-1])
        design = None if args.layout else json.load(open(args.paths[0]))
    except (OSError, ValueError) as error:
        sys.exit(f"check_regions: {error}")
    if not regions:
        sys.exit("check_regions: no region in " + args.paths[-1])

    faults = []
    by_name = {}
    units = defaultdict(dict)
    for region in regions:
        if region.name in by_name:
            faults.append(f"region {region.name} is given twice")
        by_name[region.name] = region
        units[region.unit][region.copy] = region
    for unit, copies in units.items():
        if sorted(copies) != [0, 1, 2]:
            faults.append(f"unit {unit} has regions for copies {sorted(copies)}, need 0, 1 and 2")
    for i, a in enumerate(regions):
        for b in regions[i + 1:]:
            gap = floorplan.box_gap(a.box, b.box)
            overlap = (a.box[0] <= b.box[2] and b.box[0] <= a.box[2]
                       and a.box[1] <= b.box[3] and b.box[1] <= a.box[3])
            if overlap:
                faults.append(f"regions {a.name} and {b.name} overlap")
            elif a.unit == b.unit and gap < MIN_GAP:
                faults.append(f"regions {a.name} and {b.name} are {gap} logic tiles apart, need {MIN_GAP}")
    for region in regions:
        if not region.logic_tiles():
            faults.append(f"region {region.name} holds no logic tile")
    if args.layout:
        report(faults, f"PASS {len(regions)} regions of {len(units)} units, none overlapping, "
                       f"the copies of each unit at least {MIN_GAP} logic tiles apart")
        return

    modules = design.get("modules", {})
    if not modules:
        sys.exit("check_regions: no module in " + args.paths[0])
    module = max(modules.values(), key=lambda m: len(m.get("cells", {})))

    cells = defaultdict(lambda: defaultdict(int))
    tiles = defaultdict(set)
    placed_logic = 0
    for name, cell in module.get("cells", {}).items():
        attributes = cell.get("attributes", {})
        kind = cell.get("type")
        tagged = str(attributes.get("tmr_copy", "0")).strip("0") != ""
        given = attributes.get("tmr_region")
        match = BEL.match(str(attributes.get("NEXTPNR_BEL", "")))
        region = None
        if tagged:
            found = floorplan.copy_of(name)
            if not found:
                faults.append(f"{name}: tagged as a copy cell but has no g_tmr scope in its name")
                continue
            region = floorplan.region_for(regions, *found)
            if region is None:
                faults.append(f"{name}: copy cell of scope '{found[0]}' copy {found[1]} has no region")
                continue
            if given is not None and given != region.name:
                faults.append(f"{name}: placed for region {given}, belongs to {region.name}")
        elif given is not None:
            region = by_name.get(given)
            if region is None:
                faults.append(f"{name}: unknown region {given}")
                continue
        if kind not in LOGIC:
            continue
        if not match:
            if region is not None:
                faults.append(f"{name}: copy cell of {region.name} is not placed")
            continue
        placed_logic += 1
        x, y = int(match.group(1)), int(match.group(2))
        if region is None and name.startswith("$PACKER"):
            continue
        if region is None:
            for other in regions:
                if other.contains(x, y):
                    faults.append(f"{name}: cell outside the copies at X{x}/Y{y}, inside region {other.name}")
                    break
            continue
        cells[region.name][kind] += 1
        tiles[region.name].add((x, y))
        if not region.contains(x, y):
            faults.append(f"{name}: cell of {region.name} at X{x}/Y{y}, outside {region.box}")

    if placed_logic == 0:
        faults.append("no placed logic cell in the design")

    for unit, copies in units.items():
        for a in range(3):
            for b in range(a + 1, 3):
                if a not in copies or b not in copies:
                    continue
                close = near_pairs(tiles[copies[a].name], tiles[copies[b].name])
                if close:
                    (xa, ya), (xb, yb) = close[0]
                    faults.append(f"unit {unit}: copies {a} and {b} have {len(close)} tile pairs under "
                                  f"{MIN_GAP} logic tiles apart, e.g. X{xa}/Y{ya} and X{xb}/Y{yb}")

    rows = []
    for region in regions:
        count = cells[region.name]
        sites = len(region.logic_tiles()) * 8
        comb = count["TRELLIS_COMB"]
        if comb + count["TRELLIS_FF"] == 0:
            faults.append(f"region {region.name} holds no placed cell")
        rows.append([region.name, region.box, comb, count["TRELLIS_FF"], count["TRELLIS_RAMW"],
                     len(tiles[region.name]), sites, f"{100.0 * comb / sites:.0f}" if sites else "-"])
    header = ["region", "box", "COMB", "FF", "RAMW", "tiles used", "LUT sites", "LUT fill %"]
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)

    report(faults, f"PASS every copy cell is in its region, {len(regions)} regions, "
                   f"copies of each unit at least {MIN_GAP} logic tiles apart")


def report(faults, passed):
    if faults:
        for fault in faults[:40]:
            print("FAIL " + fault)
        if len(faults) > 40:
            print(f"FAIL ... and {len(faults) - 40} more")
        sys.exit(1)
    print(passed)


if __name__ == "__main__":
    main()
