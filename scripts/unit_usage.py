#!/usr/bin/env python3
"""Count the cells of each top-level instance in a nextpnr-ecp5 JSON, and those of the copies.

  unit_usage.py design.json [out.csv]
"""

import csv
import json
import re
import sys
from collections import defaultdict

KINDS = ["TRELLIS_COMB", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_RAMW", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: unit_usage.py design.json [out.csv]")
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"unit_usage: {error}")
    modules = design.get("modules", {})
    if not modules:
        sys.exit("unit_usage: no module")
    module = max(modules.values(), key=lambda m: len(m.get("cells", {})))
    counts = defaultdict(lambda: defaultdict(int))
    for name, cell in module.get("cells", {}).items():
        kind = cell.get("type")
        if kind not in KINDS:
            continue
        unit = re.split(r"[.]", name.lstrip("\\").lstrip("$"))[0] if name.startswith("u_") else "(top and tools)"
        counts[unit][kind] += 1
        if str(cell.get("attributes", {}).get("tmr_copy", "0")).strip("0"):
            counts[unit]["copy " + kind] += 1
    if not counts:
        sys.exit("unit_usage: no cells of the known kinds")
    used = [k for k in KINDS if any(counts[u][k] for u in counts)]
    header = ["unit"] + used + ["copy " + k for k in ("TRELLIS_COMB", "LUT4", "TRELLIS_FF") if k in used]
    rows = []
    for unit in sorted(counts, key=lambda u: -counts[u]["TRELLIS_COMB"]):
        rows.append([unit] + [counts[unit][k] for k in header[1:]])
    rows.append(["total"] + [sum(counts[u][k] for u in counts) for k in header[1:]])
    out = csv.writer(open(sys.argv[2], "w", newline="")) if len(sys.argv) > 2 else None
    if out:
        out.writerow(header)
        out.writerows(rows)
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(v).rjust(w) if i else str(v).ljust(w) for i, (v, w) in enumerate(zip(row, widths))))


if __name__ == "__main__":
    main()
