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
    # the constant drivers that the packer adds are placed by nextpnr itself
    if str(cell.type) not in PLACED or name.startswith("$PACKER"):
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

# The cells that nextpnr makes of a copy's LUT RAM carry no attribute but keep the
# name of the tagged RAM, so they take its region by that name.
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

for name in untagged:
    if "$DPRAM" not in name and "$RAMW" not in name:
        continue
    found = floorplan.copy_of(name.split("$")[0])
    if found and found[0].count("g_tmr") == 0:
        region = floorplan.region_for(regions, *found)
        if region is not None:
            label[name] = region

# A carry chain or a LUT RAM is placed as one cluster, so all its cells must share a
# region. A RAM word of a copy is read by the voters of all three copies, so its read
# cells see three copies and take no region by connection; the cluster decides.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def join(a, b):
    ra, rb = root(a), root(b)
    if ra != rb:
        parent[ra] = rb


for name, cell in cells.items():
    if str(cell.type) not in LOGIC:
        continue
    # the packer pairs a LUT with the flop that is the only load of its output
    if str(cell.type) == "TRELLIS_COMB":
        for port_name, port in cell.ports:
            if port_name != "F" or port.net is None:
                continue
            loads = []
            for user in port.net.users:
                loads.append((user.cell, str(user.port)))
            if len(loads) == 1 and str(loads[0][0].type) == "TRELLIS_FF" and loads[0][1] == "DI":
                join(name, loads[0][0].name)
    if "$DPRAM" in name or "$RAMW" in name:
        join(name, name.split("$")[0] + "$ram")
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        if port_name == "FCI" and port.net.driver.cell is not None:
            join(name, port.net.driver.cell.name)
        elif port_name == "FCO":
            for user in port.net.users:
                join(name, user.cell.name)

groups = {}
for name in cells:
    groups.setdefault(root(name), []).append(name)
split = 0
for members_of_group in groups.values():
    if len(members_of_group) < 2:
        continue
    chosen = {}
    for name in members_of_group:
        if name in label and tagged(cells[name]):
            chosen[label[name].name] = label[name]
    if not chosen:
        for name in members_of_group:
            if name in label:
                chosen[label[name].name] = label[name]
    if len(chosen) > 1:
        split += 1
        print("regions: cluster of %s touches regions %s" % (members_of_group[0], sorted(chosen)))
        continue
    for name in members_of_group:
        if chosen:
            label[name] = next(iter(chosen.values()))
        elif name in label:
            del label[name]
if split:
    raise RuntimeError("regions: %d clusters span several regions" % split)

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

# PRE-PLACEMENT
# The static placer's solver does not see regions, so it pulls the three copies of a
# unit to the same spot beside their consumers, and its legaliser then searches and
# rips up for hours to bring them apart. The plain logic cells of each copy are bound
# inside their region first, in order of connection, which makes them fixed points
# for the solver. Carry chains and LUT RAMs need whole slices in a row, so they are
# left to the legaliser in the free tiles that follow.
def mode_of(cell):
    for key, value in cell.params:
        if key == "MODE":
            return str(value.as_string()) if hasattr(value, "as_string") else str(value)
    return None

slots = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        location = ctx.getBelLocation(bel)
        slots.setdefault((location.x, location.y), {}).setdefault(kind, []).append(bel)

members = {}
for name, region in label.items():
    cell = cells[name]
    kind = str(cell.type)
    if kind == "TRELLIS_FF" or (kind == "TRELLIS_COMB" and mode_of(cell) in (None, "LOGIC")):
        members.setdefault(region.name, []).append(name)

def driver_of(cell, port_name):
    for name, port in cell.ports:
        if name == port_name and port.net is not None and port.net.driver.cell is not None:
            return port.net.driver.cell.name
    return None

bound = 0
paired = 0
for region in regions:
    names = members.get(region.name, [])
    if not names:
        continue
    inside = set(names)
    # A flop fed by a plain LUT of its copy takes that LUT's slice and index, because the
    # packer pairs them; a flop fed by a carry chain or a LUT RAM stays with it, unbound.
    luts = [n for n in names if str(cells[n].type) == "TRELLIS_COMB"]
    flops = {}
    loose = []
    for name in names:
        if str(cells[name].type) != "TRELLIS_FF":
            continue
        source = driver_of(cells[name], "DI")
        if source in inside and str(cells[source].type) == "TRELLIS_COMB":
            flops.setdefault(source, []).append(name)
        elif source is not None and source in cells and str(cells[source].type) == "TRELLIS_COMB":
            continue
        else:
            loose.append(name)

    # a LUT that feeds several flops is paired with one of them, and which one is not known
    # here, so such a LUT and its flops are left to the legaliser
    shared = {lut for lut, fed in flops.items() if len(fed) > 1}
    luts = [n for n in luts if n not in shared]
    for lut in shared:
        del flops[lut]

    # breadth-first over the copy's own connections, so neighbours land in nearby tiles
    order, seen = [], set()
    for first in luts + loose:
        if first in seen:
            continue
        queue = [first]
        seen.add(first)
        while queue:
            current = queue.pop(0)
            order.append(current)
            for other in neighbours(cells[current]):
                if other in inside and other not in seen and (other in flops or other in loose or other in luts):
                    seen.add(other)
                    queue.append(other)

    x0, y0, x1, y1 = region.box
    tiles = [(x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1) if (x, y) in slots]
    start = {"TRELLIS_COMB": 0, "TRELLIS_FF": 0}

    def try_bind(cell, bel):
        if not ctx.checkBelAvail(bel):
            return False
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
        if ctx.isBelLocationValid(bel, False):
            return True
        ctx.unbindBel(bel)
        return False

    for name in order:
        cell = cells[name]
        kind = str(cell.type)
        index = start[kind]
        placed = None
        while index < len(tiles) and placed is None:
            for bel in slots[tiles[index]].get(kind, []):
                if kind == "TRELLIS_FF":
                    # keep a flop off a slot whose LUT is in use, as the LUT's own flop may need it
                    lut_bel = bel.replace(".FF", ".K")
                    if not ctx.checkBelAvail(lut_bel):
                        continue
                if try_bind(cell, bel):
                    placed = bel
                    break
            if placed is None:
                index += 1
        if placed is None:
            continue
        bound += 1
        start[kind] = max(start[kind], index - 1)
        if kind == "TRELLIS_COMB":
            for flop in flops.get(name, [])[:1]:
                if try_bind(cells[flop], placed.replace(".K", ".FF")):
                    paired += 1
                    bound += 1

print("regions: %d plain copy cells bound inside their regions before placement, %d flops beside their LUTs" % (bound, paired))

print("regions: %d copy cells in %d regions, %d of them by their cluster or RAM name; %d other cells in the rest of the die"
      % (len(label), len(counts), sum(1 for n in untagged if n in label), rest))
for name in sorted(counts):
    print("regions: %-24s %6d cells" % (name, counts[name]))
for name in sorted(boxed):
    print("regions: %-24s %6d cells" % (name, boxed[name]))
