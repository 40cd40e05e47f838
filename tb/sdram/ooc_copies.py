#!/usr/bin/env python3
"""Count the flip-flops of each copy in the synthesized netlist and require three equal copies."""

import json
import re
import sys
from collections import Counter

# Copy scopes that the subsystem must hold, as the path up to g_tmr and the
# copy's instance name
REQUIRED = (
    "u_control.u_sequencer", "u_control.u_scrub", "u_control.u_arbiter", "u_control.u_scheduler",
    "u_stage_a.u_copy", "u_stage_b.u_copy",
    "u_port0.u_reserve", "u_port1.u_reserve", "u_port2.u_reserve", "u_port3.u_reserve",
    "u_port0.u_flight", "u_port1.u_flight", "u_port2.u_flight", "u_port3.u_flight",
    "u_port0.g_write.u_staging", "u_port2.g_write.u_staging",
    "u_data.u_tags", "u_data.u_lane_a", "u_data.u_lane_b", "u_data.u_push",
)
COPY = re.compile(r"^(.*?)\.?g_tmr\[(\d)\]\.(\w+)\.")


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
        match = COPY.search(name.lstrip("\\"))
        if match:
            unit = f"{match.group(1)}.{match.group(3)}" if match.group(1) else match.group(3)
            counts[(unit, int(match.group(2)))] += 1
    units = sorted({unit for unit, _ in counts} | set(REQUIRED))
    passed = failed = 0
    print(f"{'unit':28s}  copy 0  copy 1  copy 2")
    for unit in units:
        row = [counts[(unit, c)] for c in range(3)]
        ok = row[0] > 0 and row[0] == row[1] == row[2]
        print(f"{unit:28s}  {row[0]:6d}  {row[1]:6d}  {row[2]:6d}  {'ok' if ok else 'FAILED'}")
        passed += ok
        failed += not ok
    print(f"{'total':28s}  " + "  ".join(f"{sum(counts[(u, c)] for u in units):6d}" for c in range(3)))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
