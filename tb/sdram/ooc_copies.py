#!/usr/bin/env python3
"""Count the flip-flops of each control copy in the synthesized netlist and require three equal copies."""

import json
import re
import sys
from collections import Counter

UNITS = ("u_sequencer", "u_scrub", "u_arbiter", "u_scheduler")
COPY = re.compile(r"(?:^|\.)g_tmr\[(\d)\]\.(\w+)\.")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ooc_copies.py netlist.json")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    top = next((m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        print("no top module in the netlist")
        print("0 passed, 1 failed")
        return 1
    counts = Counter()
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        match = COPY.search(name)
        if match:
            counts[(match.group(2), int(match.group(1)))] += 1
    passed = failed = 0
    print("unit          copy 0  copy 1  copy 2")
    for unit in UNITS:
        row = [counts[(unit, c)] for c in range(3)]
        ok = row[0] > 0 and row[0] == row[1] == row[2]
        print(f"{unit:12s}  {row[0]:6d}  {row[1]:6d}  {row[2]:6d}  {'ok' if ok else 'FAILED'}")
        passed += ok
        failed += not ok
    print(f"total         {sum(counts[(u, 0)] for u in UNITS):6d}  {sum(counts[(u, 1)] for u in UNITS):6d}  "
          f"{sum(counts[(u, 2)] for u in UNITS):6d}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
