#!/usr/bin/env python3
"""Count the three copies of every protected register in a netlist.

  check_copies.py SYNTH.json [--routed ROUTED.json] [--require FILE] [--table OUT]

Every flop of a copy module is one copy of a protected register bit. Synthesis
tags the cells of copy modules with tmr_copy before it flattens the netlist, and
the copy index is that of the innermost g_tmr[c] scope in the cell's name. Cells
are named inside their copy before the netlist is flattened, so the three copies
of a bit carry the same name but for the copy index. The check fails when a
register bit lacks a copy (copies merged), when a copy's flop is fed by another
copy's logic (logic merged),
when a scope named in the --require file has no copies, and, with --routed,
when a protected flop of the synthesized netlist is missing from the routed one.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

COPY = re.compile(r"g_tmr\[(\d)\]")
FF_TYPES = {"TRELLIS_FF"}
FF_INPUTS = ("DI", "M", "CE", "LSR")


def top_module(design):
    modules = design.get("modules", {})
    for name, module in modules.items():
        if str(module.get("attributes", {}).get("top", "0")).strip("0") not in ("", "."):
            return name, module
    candidates = [(len(m.get("cells", {})), n) for n, m in modules.items()]
    if not candidates:
        sys.exit("check_copies: no module in netlist")
    name = max(candidates)[1]
    return name, modules[name]


def copies_in(name):
    return {int(c) for c in COPY.findall(name)}


def is_copy_cell(cell):
    """Cells of copy modules carry tmr_copy, set by synthesis before flattening."""
    return str(cell.get("attributes", {}).get("tmr_copy", "0")).strip("0") != ""


def copy_index(name):
    found = COPY.findall(name)
    return int(found[-1]) if found else None


def canonical(name):
    return COPY.sub("g_tmr[*]", name)


def scope_of(name):
    match = list(COPY.finditer(name))[-1]
    return canonical(name[:match.end()])


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_copies: cannot read {path}: {error}")


def analyse(module):
    cells = module.get("cells", {})
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    faults = []
    registers = defaultdict(lambda: defaultdict(list))
    scopes = defaultdict(lambda: [0, 0, 0])
    protected_cells = {}
    for name, cell in cells.items():
        if cell.get("type") not in FF_TYPES:
            continue
        if not is_copy_cell(cell):
            continue
        copy = copy_index(name)
        if copy is None:
            faults.append(f"{name}: tagged as a copy cell but has no g_tmr scope in its name")
            continue
        key = canonical(name)
        registers[key][copy].append(name)
        scopes[scope_of(name)][copy] += 1
        protected_cells[name] = (copy, key)
        for port in FF_INPUTS:
            for bit in cell.get("connections", {}).get(port, []):
                source = driver.get(bit) if isinstance(bit, int) else None
                if source is None:
                    continue
                if not is_copy_cell(cells[source]):
                    continue
                other = copy_index(source)
                if other is not None and other != copy:
                    faults.append(f"{name}: {port} of copy {copy} is driven by {source} of copy {other}")

    for key, by_copy in sorted(registers.items()):
        counts = [len(by_copy.get(c, [])) for c in range(3)]
        if counts != [1, 1, 1]:
            faults.append(f"{key}: flops per copy {counts}")
    return registers, scopes, protected_cells, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth")
    parser.add_argument("--routed")
    parser.add_argument("--require")
    parser.add_argument("--table")
    args = parser.parse_args()

    _, module = top_module(load(args.synth))
    registers, scopes, protected_cells, faults = analyse(module)
    if not registers:
        faults.append("no protected flop (no cell under a g_tmr scope)")

    if args.require:
        try:
            patterns = [line.strip() for line in open(args.require)
                        if line.strip() and not line.startswith("#")]
        except OSError as error:
            sys.exit(f"check_copies: cannot read {args.require}: {error}")
        if not patterns:
            faults.append(f"{args.require} names no scope")
        for pattern in patterns:
            if not any(re.search(pattern, scope) for scope in scopes):
                faults.append(f"required scope /{pattern}/ has no copies")

    if args.routed:
        _, routed = top_module(load(args.routed))
        routed_cells = routed.get("cells", {})
        placed = [0, 0, 0]
        for name, (copy, key) in protected_cells.items():
            cell = routed_cells.get(name)
            if cell is None:
                faults.append(f"{name}: protected flop of copy {copy} is not in the routed netlist")
            elif not cell.get("attributes", {}).get("NEXTPNR_BEL"):
                faults.append(f"{name}: protected flop of copy {copy} is not placed")
            else:
                placed[copy] += 1
        print(f"routed: {placed[0]}, {placed[1]} and {placed[2]} protected flops placed in copies 0, 1, 2")

    lines = ["scope,copy0,copy1,copy2"]
    for scope, counts in sorted(scopes.items()):
        lines.append(f"{scope},{counts[0]},{counts[1]},{counts[2]}")
        if len(set(counts)) != 1:
            faults.append(f"{scope}: flops per copy {counts}")
    total = [sum(c[i] for c in scopes.values()) for i in range(3)]
    lines.append(f"total,{total[0]},{total[1]},{total[2]}")
    text = "\n".join(lines) + "\n"
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    print(text, end="")
    print(f"{len(registers)} protected register bits, {len(scopes)} scopes")

    if faults:
        for fault in faults[:40]:
            print("FAIL " + fault)
        if len(faults) > 40:
            print(f"FAIL ... and {len(faults) - 40} more")
        sys.exit(1)
    print("PASS every protected register bit has three copies")


if __name__ == "__main__":
    main()
