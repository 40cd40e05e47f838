# nextpnr-ecp5 pre-place script: every cell of copy c goes into region copy<c>.
# Copy cells carry the tmr_copy attribute from synthesis; c is the innermost g_tmr[c].
# Run from the repository root, which holds constraints/regions.csv.
import csv
import os
import re

regions_file = os.environ.get("TMR_REGIONS", "constraints/regions.csv")

with open(regions_file) as handle:
    for row in csv.DictReader(handle):
        ctx.createRectangularRegion("copy" + row["copy"], int(row["x0"]), int(row["y0"]),
                                    int(row["x1"]), int(row["y1"]))

copy_scope = re.compile(r"g_tmr\[(\d)\]")


def tagged(cell):
    # nextpnr's attribute iterator works in a for loop, not in a generator
    for key, value in cell.attrs:
        if key == "tmr_copy":
            return True
    return False

counts = [0, 0, 0]
for name, cell in ctx.cells:
    found = copy_scope.findall(name)
    if found and tagged(cell):
        copy = int(found[-1])
        ctx.constrainCellToRegion(name, "copy%d" % copy)
        counts[copy] += 1

print("regions: %d, %d and %d cells constrained to copy0, copy1, copy2" % tuple(counts))
