# nextpnr-ecp5 pre-place script: each copy of each protected unit goes into its own region,
# and every other logic cell into the rest of the die, so that no region is shared.
# Run from the repository root.
import os
import sys

sys.path.insert(0, "syn")
import floorplan

regions = floorplan.read_regions(os.environ.get("TMR_REGIONS", "constraints/regions.csv"))
boxes_file = os.environ.get("TMR_BOXES", "constraints/boxes.csv")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
PLACED = LOGIC + ("DP16KD", "MULT18X18D", "ALU54B")

# REGIONS
reserved = set()
for region in regions:
    ctx.createRectangularRegion(region.name, *region.box)
    x0, y0, x1, y1 = region.box
    reserved.update((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))

boxes = []
if boxes_file and os.path.exists(boxes_file):
    import csv
    with open(boxes_file) as handle:
        for row in csv.DictReader(handle):
            boxes.append((row["scope"], "box." + row["scope"], tuple(int(row[k]) for k in ("x0", "y0", "x1", "y1"))))

# An empty rectangle makes a region that takes only the bels added to it
ctx.createRectangularRegion("rest", 1, 1, 0, 0)
for _, name, _ in boxes:
    ctx.createRectangularRegion(name, 1, 1, 0, 0)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if (location.x, location.y) in reserved and str(ctx.getBelType(bel)) in LOGIC:
        continue
    ctx.addBelToRegion("rest", bel)
    for _, name, box in boxes:
        if box[0] <= location.x <= box[2] and box[1] <= location.y <= box[3]:
            ctx.addBelToRegion(name, bel)

# COPY CELLS
def tagged(cell):
    # nextpnr's attribute iterator works in a for loop, not in a generator
    for key, value in cell.attrs:
        if key == "tmr_copy":
            return True
    return False

label = {}
untagged = []
cells = {}
for name, cell in ctx.cells:
    if str(cell.type) not in PLACED:
        continue
    cells[name] = cell
    if tagged(cell):
        found = floorplan.copy_of(name)
        region = floorplan.region_for(regions, *found) if found else None
        if region is None:
            raise RuntimeError("regions: copy cell %s has no region" % name)
        label[name] = region
    elif str(cell.type) in LOGIC:
        untagged.append(name)

# Cells that nextpnr adds to a copy's carry chains and LUT RAMs carry no attribute, so
# they take the region of the copy cells they connect to, when all of them agree.
def neighbours(cell):
    found = []
    for _, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or str(net.driver.cell.name).startswith("$PACKER"):
            continue
        users = []
        for user in net.users:
            users.append(user.cell.name)
            if len(users) > 32:
                break
        if len(users) > 32:
            continue
        found.append(net.driver.cell.name)
        found.extend(users)
    return found

adjacent = {name: neighbours(cells[name]) for name in untagged}
for _ in range(4):
    added = {}
    for name in untagged:
        if name in label:
            continue
        seen = {label[n].name: label[n] for n in adjacent[name] if n in label and n != name}
        if len(seen) == 1:
            added[name] = next(iter(seen.values()))
    if not added:
        break
    label.update(added)

counts = {}
for name, region in label.items():
    ctx.constrainCellToRegion(name, region.name)
    cells[name].setAttr("tmr_region", region.name)
    counts[region.name] = counts.get(region.name, 0) + 1

boxed = {}
rest = 0
for name, cell in cells.items():
    if name in label:
        continue
    target = "rest"
    for scope, box_name, _ in boxes:
        if name.startswith(scope + "."):
            target = box_name
    ctx.constrainCellToRegion(name, target)
    if target == "rest":
        rest += 1
    else:
        boxed[target] = boxed.get(target, 0) + 1

print("regions: %d copy cells in %d regions, %d by connection; %d other cells in the rest of the die"
      % (len(label), len(counts), sum(1 for n in untagged if n in label), rest))
for name in sorted(counts):
    print("regions: %-24s %6d cells" % (name, counts[name]))
for name in sorted(boxed):
    print("regions: %-24s %6d cells" % (name, boxed[name]))
