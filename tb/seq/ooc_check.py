#!/usr/bin/env python3
"""Count the flops of each copy and check the out-of-context clock targets."""

import json
import re
import sys
from pathlib import Path


def copy_flops(netlist, top):
    cells = json.loads(netlist.read_text())["modules"][top]["cells"]
    counts = [0, 0, 0]
    single = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        match = re.search(r"g_tmr\[(\d)\]", name)
        if match:
            counts[int(match.group(1))] += 1
        else:
            single += 1
    return counts, single


def main():
    out = Path(sys.argv[1])
    failed = []
    for top in sys.argv[2:]:
        netlist = out / f"{top}.json"
        report = out / f"{top}_report.json"
        for path in (netlist, report):
            if not path.is_file():
                sys.exit(f"ooc_check: {path} missing")

        counts, single = copy_flops(netlist, top)
        print(f"{top}: flops per copy {counts[0]} / {counts[1]} / {counts[2]}, outside the copies {single}")
        if min(counts) == 0 or len(set(counts)) != 1:
            failed.append(f"{top}: the three copies do not have the same nonzero flop count")
        if single:
            failed.append(f"{top}: {single} flops outside the copies")

        fmax = json.loads(report.read_text()).get("fmax", {})
        if not fmax:
            failed.append(f"{top}: no clock in the timing report")
        for clock, figures in sorted(fmax.items()):
            achieved, target = figures["achieved"], figures["constraint"]
            verdict = "met" if achieved >= target else "MISSED"
            print(f"{top}: {clock} {achieved:.1f} MHz, target {target:.0f} MHz, {verdict}")
            if achieved < target:
                failed.append(f"{top}: {clock} misses its target")

    for message in failed:
        print("ERROR:", message)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
