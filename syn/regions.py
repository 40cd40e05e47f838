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


def parameter(cell, wanted):
    # a string parameter that looks like bits comes back with a trailing space
    for key, value in cell.params:
        if key == wanted:
            return (str(value.as_string()) if hasattr(value, "as_string") else str(value)).strip()
    return None


def paired_lut(cell):
    # The packer pairs a flop with the LUT that drives its DI (parameter SD 1) and moves
    # every other flop's input to M, so the pairs can be read back after packing.
    if str(cell.type) != "TRELLIS_FF" or parameter(cell, "SD") != "1":
        return None
    for port_name, port in cell.ports:
        if port_name == "DI" and port.net is not None and port.net.driver.cell is not None \
                and str(port.net.driver.cell.type) == "TRELLIS_COMB" and str(port.net.driver.port) == "F":
            return port.net.driver.cell.name
    return None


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
    # a flop that the packer paired with the LUT driving its DI belongs to that LUT's cluster
    partner = paired_lut(cell)
    if partner is not None:
        join(name, partner)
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
# The placers' solvers do not see regions, and their legalisers search outward from the
# solver's spot, which for a copy cell lies beside its consumers and far from its region.
# Every cell of every copy is therefore bound inside its region before placement: carry
# chains first, as whole slices along a row, then LUT RAMs in slices A to C of a tile,
# then the other LUTs in order of connection, each with the flop the packer paired
# with it, then the remaining flops. The legalisers are left with the datapath alone.
SLICES = "ABCD"
RAM_SITES = {"DPRAM_COMB0": "A.K0", "DPRAM_COMB1": "A.K1", "DPRAM_COMB2": "B.K0", "DPRAM_COMB3": "B.K1",
             "RAMW_BLOCK0": "C.K0", "RAMW_BLOCK1": "C.K1", "RAMW_SLICE": "C.RAMW"}


def mode_of(cell):
    return parameter(cell, "MODE")


def port_net(cell, wanted):
    for name, port in cell.ports:
        if name == wanted:
            return port.net
    return None


def loads_of(cell, port_name):
    net = port_net(cell, port_name)
    found = []
    if net is not None:
        for user in net.users:
            found.append((user.cell.name, str(user.port)))
    return found


def driver_of(cell, port_name):
    net = port_net(cell, port_name)
    if net is not None and net.driver.cell is not None:
        return net.driver.cell.name
    return None


logic_tiles = set()
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        logic_tiles.add((location.x, location.y))


def bel_name(x, y, site):
    return "X%d/Y%d/SLICE%s" % (x, y, site)


def try_bind(cell, bel):
    if not ctx.checkBelAvail(bel):
        return False
    ctx.bindBel(bel, cell, STRENGTH_USER)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    return False


members = {}
for name, region in label.items():
    members.setdefault(region.name, []).append(name)

bound = 0
unplaced = []
usage = []
def bind_region(region, spread):
    missing = []
    names = members.get(region.name, [])
    if not names:
        return {}, [], None
    inside = set(names)
    x0, y0, x1, y1 = region.box
    rows = [y for y in range(y0, y1 + 1) if any((x, y) in logic_tiles for x in range(x0, x1 + 1))]
    tiles = [(x, y) for y in rows for x in range(x0, x1 + 1) if (x, y) in logic_tiles]
    free = {tile: set(SLICES) for tile in tiles}
    placed = {}

    def bind(name, bel):
        global bound
        if try_bind(cells[name], bel):
            placed[name] = bel
            bound += 1
            return True
        return False

    # flops that the packer paired with a LUT go in the same slice and index as that LUT
    partner_of = {}
    for name in list(names):
        lut = paired_lut(cells[name])
        if lut is None:
            continue
        if lut not in inside and lut.startswith("$PACKER"):
            # a constant driver paired with a copy flop goes with that flop
            cells[lut] = ctx.cells[lut]
            inside.add(lut)
            names.append(lut)
        elif lut not in inside:
            raise RuntimeError("regions: flop %s is paired with %s outside its region" % (name, lut))
        partner_of[lut] = name

    def with_flops(group):
        full = list(group)
        for name, bel in group:
            if name in partner_of:
                full.append((partner_of[name], bel.replace(".K", ".FF")))
        return full

    def bind_group(group):
        # all or nothing, since a flop that does not fit beside its LUT spoils the spot
        global bound
        done = []
        for name, bel in with_flops(group):
            if not bind(name, bel):
                for other, other_bel in done:
                    ctx.unbindBel(other_bel)
                    del placed[other]
                    bound -= 1
                return False
            done.append((name, bel))
        return True

    # carry chains, each in one row of whole slices from slice A of a tile
    following = {}
    heads = []
    for name in names:
        cell = cells[name]
        if str(cell.type) != "TRELLIS_COMB" or mode_of(cell) != "CCU2":
            continue
        for other, port in loads_of(cell, "FCO"):
            if port == "FCI" and other in inside:
                following[name] = other
    fed = set(following.values())
    for name in names:
        if name in following or (str(cells[name].type) == "TRELLIS_COMB" and mode_of(cells[name]) == "CCU2"):
            if name not in fed:
                heads.append(name)
    chains = []
    for head in heads:
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        if len(chain) % 2:
            raise RuntimeError("regions: carry chain of %s has an odd number of cells" % head)
        chains.append(chain)
    chains.sort(key=len, reverse=True)
    for chain in chains:
        slices = len(chain) // 2
        width = (slices + 3) // 4
        done = False
        for x, y in tiles:
            span = [(x + k, y) for k in range(width)]
            if not all(t in free and len(free[t]) == 4 for t in span):
                continue
            group = []
            for index in range(slices):
                letter = SLICES[index % 4]
                for half in (0, 1):
                    group.append((chain[2 * index + half], bel_name(x + index // 4, y, "%s.K%d" % (letter, half))))
            if bind_group(group):
                for index in range(slices):
                    free[(x + index // 4, y)].discard(SLICES[index % 4])
                done = True
                break
        if not done:
            missing.extend(chain)

    # LUT RAMs, slices A to C of one tile
    rams = {}
    for name in names:
        if "$" in name:
            prefix, kind = name.rsplit("$", 1)
            if kind in RAM_SITES:
                rams.setdefault(prefix, []).append((kind, name))
    for prefix in sorted(rams):
        done = False
        for tile in tiles:
            if not {"A", "B", "C"} <= free[tile]:
                continue
            group = [(name, bel_name(tile[0], tile[1], RAM_SITES[kind])) for kind, name in rams[prefix]]
            if bind_group(group):
                free[tile] -= {"A", "B", "C"}
                done = True
                break
        if not done:
            missing.extend(name for _, name in rams[prefix])

    # plain LUTs in order of connection, each with the flop paired with it
    luts = [n for n in names if n not in placed and str(cells[n].type) == "TRELLIS_COMB"]
    order, seen = [], set()
    for first in luts:
        if first in seen:
            continue
        queue = [first]
        seen.add(first)
        while queue:
            current = queue.pop(0)
            order.append(current)
            for other in neighbours(cells[current]):
                if other in inside and other not in seen and other not in placed \
                        and str(cells[other].type) == "TRELLIS_COMB":
                    seen.add(other)
                    queue.append(other)
    # They are spread evenly over the free slices of the region rather than packed from
    # its top, so that the copies' tiles are no fuller than the rest of the die, which
    # the router needs.
    slots = [(tile, letter, half) for tile in tiles for letter in SLICES for half in (0, 1)]
    open_slots = [slot for slot in slots if slot[1] in free[slot[0]]]
    stride = max(1.0, 0.97 * len(open_slots) / max(1, len(order))) if spread else 1.0
    def first_fit(name, positions):
        for position in positions:
            (x, y), letter, half = open_slots[position]
            if bind_group([(name, bel_name(x, y, "%s.K%d" % (letter, half)))]):
                return position
        return None

    target = 0.0
    for name in order:
        # from the target on, then round to the slots skipped on the way
        position = first_fit(name, range(int(target), len(open_slots)))
        if position is None:
            position = first_fit(name, range(0, min(int(target), len(open_slots))))
        if position is None:
            missing.append(name)
            continue
        if position >= int(target):
            target = max(target + stride, position + 1.0)
        else:
            target += stride

    # remaining flops, beside their driver where it is inside, otherwise in the first free slot
    flop_slots = [bel_name(x, y, "%s.FF%d" % (letter, half)) for (x, y), letter, half in slots]
    flop_cursor = 0
    paired = set(partner_of.values())
    for name in names:
        if name in placed or name in paired or str(cells[name].type) != "TRELLIS_FF":
            continue
        source = placed.get(driver_of(cells[name], "M"))
        if source is not None and ".K" in source:
            x, y = ctx.getBelLocation(source).x, ctx.getBelLocation(source).y
            if any(bind(name, bel_name(x, y, "%s.FF%d" % (letter, half))) for letter in SLICES for half in (0, 1)):
                continue
        done = False
        while flop_cursor < len(flop_slots) and not done:
            for offset in range(min(64, len(flop_slots) - flop_cursor)):
                if bind(name, flop_slots[flop_cursor + offset]):
                    done = True
                    break
            if not done:
                flop_cursor += 64
        if not done:
            missing.append(name)

    left = [n for n in names if n not in placed and n not in missing]
    missing.extend(left)
    used = set()
    for bel in placed.values():
        location = ctx.getBelLocation(bel)
        used.add((location.x, location.y))
    row = (region.name, len(names), len(placed), len(used), len(tiles),
           max([len(c) // 2 for c in chains] or [0]), len(rams))
    return placed, missing, row

for region in regions:
    placed_cells, missing, row = bind_region(region, True)
    if missing:
        # a region whose flops of rare clock domains found no slice between the spread
        # LUTs is bound again packed from its top
        for bel in placed_cells.values():
            ctx.unbindBel(bel)
        bound -= len(placed_cells)
        placed_cells, missing, row = bind_region(region, False)
    unplaced.extend(missing)
    if row is not None:
        usage.append(row)

print("regions: %d copy cells bound inside their regions before placement" % bound)
for name, total, done, used, size, longest, ram_count in usage:
    print("regions: %-12s %5d cells, %5d bound, %4d of %4d tiles, longest chain %d slices, %d LUT RAMs"
          % (name, total, done, used, size, longest, ram_count))
print("regions: %d copy cells in %d regions, %d of them by their cluster or RAM name; %d other cells in the rest of the die"
      % (len(label), len(counts), sum(1 for n in untagged if n in label), rest))
if unplaced:
    for name in unplaced[:20]:
        print("regions: not bound: %s" % name)
    raise RuntimeError("regions: %d copy cells do not fit their regions" % len(unplaced))
