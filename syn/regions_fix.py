# nextpnr-ecp5 pre-route script: move a copy's cell that legalisation left outside
# its region to the nearest free bel of the same kind inside it.
# The placers honour the regions, but strict legalisation can push a cell a row or
# two past a region's edge, so such cells are moved back here before routing.
import os
import re
import sys

sys.path.insert(0, "syn")
import floorplan

regions = {region.name: region for region in
           floorplan.read_regions(os.environ.get("TMR_REGIONS", "constraints/regions.csv"))}


def attribute(cell, wanted):
    # nextpnr's attribute iterator works in a for loop, not in a generator
    for key, value in cell.attrs:
        if key == wanted:
            return str(value.as_string()) if hasattr(value, "as_string") else str(value)
    return None

bel_name = re.compile(r"X(\d+)/Y(\d+)/(.+)")


def inside(region, x, y):
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


moved = 0
stuck = []
for name, cell in ctx.cells:
    region_name = attribute(cell, "tmr_region")
    if region_name is None or not cell.bel:
        continue
    region = regions[region_name].box
    x, y, site = bel_name.match(cell.bel).groups()
    x, y = int(x), int(y)
    if inside(region, x, y):
        continue

    old_bel = cell.bel
    strength = cell.belStrength
    if strength == STRENGTH_USER or "$nextpnr" in name:
        stuck.append(name)
        continue
    candidates = sorted(((abs(cx - x) + abs(cy - y), cx, cy)
                         for cx in range(region[0], region[2] + 1)
                         for cy in range(region[1], region[3] + 1)))
    ctx.unbindBel(old_bel)
    placed = False
    for _, cx, cy in candidates:
        bel = "X%d/Y%d/%s" % (cx, cy, site)
        try:
            if not ctx.checkBelAvail(bel):
                continue
        except AssertionError:
            # a tile of the region without this site, a block RAM row for example
            continue
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False):
            placed = True
            break
        ctx.unbindBel(bel)
    if placed:
        moved += 1
    else:
        ctx.bindBel(old_bel, cell, strength)
        stuck.append(name)

print("regions: %d cells moved back into their regions, %d could not be moved" % (moved, len(stuck)))
for name in stuck[:20]:
    print("regions: not moved: " + name)

# Placement of every cell, kept so that the region check can run on a placed
# design even when routing does not finish.
placed_out = os.environ.get("TMR_PLACED_OUT") or ("build/placed_%d.json" % os.getpid() if os.path.isdir("build") else "")
if placed_out:
    import json
    cells = {}
    for name, cell in ctx.cells:
        attributes = {"NEXTPNR_BEL": cell.bel} if cell.bel else {}
        for key in ("tmr_copy", "tmr_region"):
            value = attribute(cell, key)
            if value is not None:
                attributes[key] = value
        cells[str(name)] = {"type": str(cell.type), "attributes": attributes}
    with open(placed_out, "w") as handle:
        json.dump({"modules": {"placed": {"cells": cells}}}, handle)
    print("regions: placement written to " + placed_out)
