#!/usr/bin/env python3
"""Count the flip-flops of each copy in a flattened Yosys netlist, by the g_tmr[c] in their names.

A flop whose name was made up from the logic that drives it (a LUT4 or carry
chain in the name) may carry the g_tmr scope of a net it reads without
belonging to that copy, so it is counted outside the copies.
"""

import json
import re
import sys
from collections import Counter

DERIVED = re.compile(r"_(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4)_")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: copy_ffs.py netlist.json [FFS_PER_COPY]")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    copies = Counter()
    single = 0
    for module in netlist["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] != "TRELLIS_FF":
                continue
            found = re.findall(r"g_tmr\[(\d)\]", name)
            if found and not DERIVED.search(name):
                copies[int(found[-1])] += 1
            else:
                single += 1
    if not copies:
        sys.exit("copy_ffs: no flip-flop of any copy in the netlist")
    for copy in range(3):
        print(f"copy {copy}: {copies[copy]} FFs")
    print(f"outside the copies: {single} FFs")
    if len(set(copies[c] for c in range(3))) != 1 or set(copies) != {0, 1, 2}:
        print("ERROR: the three copies have different flip-flop counts")
        return 1
    if len(sys.argv) == 3 and copies[0] != int(sys.argv[2]):
        print(f"ERROR: {copies[0]} flip-flops per copy, {sys.argv[2]} expected")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
