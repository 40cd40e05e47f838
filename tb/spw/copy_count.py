#!/usr/bin/env python3
"""Count the flip-flops and RAM cells of each copy of a triplicated unit in a flattened netlist."""

import json
import sys

KINDS = ("TRELLIS_FF", "TRELLIS_DPR16X4", "LUT4")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: copy_count.py netlist.json SCOPE [SCOPE ...]")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"copy_count: {len(tops)} top modules in {sys.argv[1]}")
    cells = tops[0]["cells"]
    failed = 0
    for scope in sys.argv[2:]:
        counts = []
        for copy in range(3):
            prefix = f"{scope}.g_tmr[{copy}]."
            found = {kind: 0 for kind in KINDS}
            for name, cell in cells.items():
                if name.startswith(prefix) and cell["type"] in found:
                    found[cell["type"]] += 1
            counts.append(found)
        flops = [c["TRELLIS_FF"] for c in counts]
        luts = [c["LUT4"] for c in counts]
        # Copies whose logic was merged keep their flops but lose their LUTs.
        verdict = "PASS" if flops[0] > 0 and len(set(flops)) == 1 and 2 * min(luts) >= max(luts) else "FAIL"
        failed += verdict == "FAIL"
        row = ", ".join(f"copy {i}: {c['TRELLIS_FF']} FF, {c['TRELLIS_DPR16X4']} RAM, {c['LUT4']} LUT4"
                        for i, c in enumerate(counts))
        print(f"{verdict} {scope}: {row}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
