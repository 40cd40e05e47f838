#!/usr/bin/env python3
"""Cells of each submodule of a hierarchical Yosys netlist, summed over its instances.

  breakdown.py netlist.json
"""

import json
import re
import sys
from collections import Counter, defaultdict

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: breakdown.py netlist.json")
    modules = json.load(open(sys.argv[1]))["modules"]
    designs = {name: m for name, m in modules.items()
               if int(m.get("attributes", {}).get("blackbox", "0"), 2) == 0}
    tops = [name for name, m in designs.items() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("breakdown: no single top module")

    own = {}
    for name, module in designs.items():
        own[name] = Counter(c["type"] for c in module["cells"].values() if c["type"] in KINDS)
    if not any(own.values()):
        sys.exit("breakdown: no cells of the known kinds")

    # each instance of a module is counted under the module's own name
    totals, instances = defaultdict(Counter), Counter()

    def walk(name):
        base = re.sub(r"\$.*", "", name.lstrip("\\"))
        instances[base] += 1
        totals[base] += own[name]
        for cell in designs[name]["cells"].values():
            if cell["type"] in designs:
                walk(cell["type"])

    walk(tops[0])
    print("| Submodule | Instances | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalents |")
    print("|---|---|---|---|---|---|---|")
    grand = Counter()
    for base in sorted(totals, key=lambda b: -(totals[b]["LUT4"] + 2 * totals[b]["CCU2C"])):
        t = totals[base]
        if not sum(t.values()):
            continue
        grand += t
        equivalents = t["LUT4"] + 2 * t["CCU2C"] + 4 * t["TRELLIS_DPR16X4"]
        print(f"| `{base}` | {instances[base]} | {t['LUT4']:,} | {t['CCU2C']:,} | {t['TRELLIS_DPR16X4']} "
              f"| {t['TRELLIS_FF']:,} | {equivalents:,} |")
    equivalents = grand["LUT4"] + 2 * grand["CCU2C"] + 4 * grand["TRELLIS_DPR16X4"]
    print(f"| total | | {grand['LUT4']:,} | {grand['CCU2C']:,} | {grand['TRELLIS_DPR16X4']} "
          f"| {grand['TRELLIS_FF']:,} | {equivalents:,} |")


if __name__ == "__main__":
    main()
