"""Copy regions of the triplicated units, shared by the nextpnr scripts and the region check."""

import csv
import re

# LFE5U-85F logic tiles: columns 2 to 124, rows 2 to 93 except the block RAM and DSP rows
LOGIC_COLUMNS = range(2, 125)
LOGIC_ROWS = [row for row in range(2, 94) if row not in (10, 22, 34, 46, 58, 70, 82)]
ROW_INDEX = {row: index for index, row in enumerate(LOGIC_ROWS)}

COPY_SCOPE = re.compile(r"(?:^|\.)g_tmr\[(\d)\]")


class Region:
    def __init__(self, unit, scopes, copy, x0, y0, x1, y1):
        self.unit = unit
        self.scopes = scopes
        self.copy = copy
        self.box = (x0, y0, x1, y1)

    @property
    def name(self):
        return "%s.%d" % (self.unit, self.copy)

    def contains(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x <= x1 and y0 <= y <= y1

    def logic_tiles(self):
        x0, y0, x1, y1 = self.box
        return [(x, y) for x in range(x0, x1 + 1) if x in LOGIC_COLUMNS
                for y in range(y0, y1 + 1) if y in ROW_INDEX]


def read_regions(path):
    """Rows of unit, scope, copy, x0, y0, x1, y1; scope holds instance prefixes split by '|', '-' for the top."""
    regions = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                scopes = ["" if s == "-" else s for s in row["scope"].split("|")]
                regions.append(Region(row["unit"], scopes, int(row["copy"]),
                                      *(int(row[k]) for k in ("x0", "y0", "x1", "y1"))))
            except (KeyError, ValueError, TypeError):
                raise ValueError("cannot parse region row %s" % row)
    return regions


def copy_of(name):
    """Scope and copy index of a cell named inside a g_tmr[c] scope, or None."""
    found = list(COPY_SCOPE.finditer(name))
    if not found:
        return None
    last = found[-1]
    return name[:last.start()], int(last.group(1))


def region_for(regions, scope, copy):
    best = None
    for region in regions:
        if region.copy != copy:
            continue
        for prefix in region.scopes:
            if prefix == "" or scope == prefix or scope.startswith(prefix + "."):
                if best is None or len(prefix) > len(best[0]):
                    best = (prefix, region)
    return best[1] if best else None


def span_gap(a0, a1, b0, b1, index=None):
    """Logic tiles strictly between two spans, -1 where they overlap."""
    if index is not None:
        a0, a1, b0, b1 = (index_of(index, v) for v in (a0, a1, b0, b1))
    if a1 < b0:
        return b0 - a1 - 1
    if b1 < a0:
        return a0 - b1 - 1
    return -1


def index_of(index, row):
    # a block RAM or DSP row counts as the logic row below it, so it adds no distance
    while row not in index and row < 95:
        row += 1
    return index.get(row, len(index))


def box_gap(a, b):
    """Separation of two boxes in logic tiles: rows and columns of other logic between them."""
    columns = span_gap(a[0], a[2], b[0], b[2])
    rows = span_gap(a[1], a[3], b[1], b[3], ROW_INDEX)
    return max(columns, rows)


def tile_gap(a, b):
    return box_gap((a[0], a[1], a[0], a[1]), (b[0], b[1], b[0], b[1]))
