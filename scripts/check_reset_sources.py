#!/usr/bin/env python3
"""Check that no asynchronous reset is combinational logic of more than one flop.

  check_reset_sources.py ELABORATED.json [--waivers CSV]

The input is a Yosys elaboration after proc, with the hierarchy kept. The
clear or preset of every flop is traced back through combinational cells, and
into submodules through their outputs, up to the ports of the module that
holds the flop. That cone may reach any number of ports and at most one flop.
A port reached in this way makes the net on it a reset net of the module
above, which is traced there in the same way. A vote of three single sources
(tmr_vote) counts as one, and an output of a device primitive that is not a
register (PLL lock) counts as a port. A waiver that matches nothing fails.
"""

import argparse
import csv
import json
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# FLOPS
# Yosys cells and their asynchronous controls. read_slang gives $aldff with a
# constant AD for an asynchronous reset.
ASYNC_CONTROLS = {
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
    "$adlatch": ("ARST",), "$dlatchsr": ("SET", "CLR"), "$sr": ("SET", "CLR"),
}
SYNC_STATE = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff", "$memrd", "$memrd_v2",
              "$mem", "$mem_v2"}

# ECP5 registers that the RTL instantiates. The I/O registers named D and B
# clear and preset asynchronously, and DP16KD resets its output registers
# asynchronously with RESETMODE set to ASYNC.
PRIMITIVE_ASYNC = {"IFS1P3DX": ("CD",), "OFS1P3DX": ("CD",), "IFS1P3BX": ("PD",), "OFS1P3BX": ("PD",)}
PRIMITIVE_REGISTERS = {"IFS1P3DX", "IFS1P3BX", "IFS1P3IX", "IFS1P3JX", "OFS1P3DX", "OFS1P3BX", "OFS1P3IX",
                       "OFS1P3JX", "DP16KD", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}

# Cells whose output bit i depends on bit i of the listed inputs only
BITWISE = {"$buf": ("A",), "$pos": ("A",), "$not": ("A",), "$and": ("A", "B"), "$or": ("A", "B"),
           "$xor": ("A", "B"), "$xnor": ("A", "B"), "$bwmux": ("A", "B", "S")}
COMBINATIONAL = {"$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
                 "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
                 "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
                 "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or", "$pmux", "$bmux",
                 "$demux", "$tribuf", "$concat", "$slice", "$bweqx"}


class CheckError(Exception):
    pass


def active(value, wanted):
    return str(value).strip('"').upper() == wanted


class Design:
    def __init__(self, design):
        self.modules = design.get("modules", {})
        self.blackboxes = {name for name, module in self.modules.items()
                           if str(module.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
        self.drivers = {}
        self.inputs = {}
        self.names = {}
        self.memo = {}
        self.busy = set()
        self.nets = {}
        self.ports = {}

    def index(self, name):
        if name in self.drivers:
            return
        module = self.modules[name]
        drivers, inputs, names = {}, {}, {}
        for port, info in module.get("ports", {}).items():
            if info.get("direction") in ("input", "inout"):
                for i, bit in enumerate(info["bits"]):
                    if isinstance(bit, int):
                        inputs[bit] = (port, i)
        for cell_name, cell in module.get("cells", {}).items():
            directions = self.directions(cell)
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    for i, bit in enumerate(bits):
                        if isinstance(bit, int):
                            drivers[bit] = (cell_name, port, i)
        for net, info in sorted(module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
            for i, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and bit not in names:
                    names[bit] = net if len(info["bits"]) == 1 else f"{net}[{i}]"
        self.drivers[name], self.inputs[name], self.names[name] = drivers, inputs, names

    def directions(self, cell):
        directions = dict(cell.get("port_directions", {}))
        definition = self.modules.get(cell["type"])
        if definition:
            for port, info in definition.get("ports", {}).items():
                directions.setdefault(port, info.get("direction"))
        return directions

    def net_name(self, module, bit):
        self.index(module)
        return self.names[module].get(bit, f"bit {bit}")

    # CONE TRACE
    # A source is ("flop", name), ("port", port, index) of the module traced,
    # ("input", name) for a primitive output that is no register, or
    # ("vote", (a, b, c)) of three single sources.
    def trace(self, module, bit):
        if not isinstance(bit, int):
            return frozenset()
        key = (module, bit)
        if key in self.memo:
            return self.memo[key]
        if key in self.busy:
            raise CheckError(f"combinational loop through {module}: {self.net_name(module, bit)}")
        self.busy.add(key)
        self.index(module)
        if bit in self.inputs[module]:
            port, i = self.inputs[module][bit]
            result = frozenset({("port", port, i)})
        elif bit in self.drivers[module]:
            result = self.trace_cell(module, *self.drivers[module][bit])
        else:
            raise CheckError(f"undriven net in a reset cone: {module}: {self.net_name(module, bit)}")
        self.busy.discard(key)
        self.memo[key] = result
        return result

    def trace_inputs(self, module, cell, ports, index=None):
        sources = set()
        for port in ports:
            bits = cell["connections"].get(port, [])
            chosen = bits if index is None else bits[index:index + 1]
            for bit in chosen:
                sources |= self.trace(module, bit)
        return sources

    def trace_cell(self, module, cell_name, port, index):
        cell = self.modules[module]["cells"][cell_name]
        kind = cell["type"]
        if kind in ASYNC_CONTROLS or kind in SYNC_STATE or kind in PRIMITIVE_REGISTERS:
            return frozenset({("flop", self.net_name(module, cell["connections"][port][index]))})
        if kind in BITWISE:
            return frozenset(self.trace_inputs(module, cell, BITWISE[kind], index))
        if kind == "$mux":
            return frozenset(self.trace_inputs(module, cell, ("A", "B"), index) | self.trace_inputs(module, cell, ("S",)))
        if kind in COMBINATIONAL:
            directions = self.directions(cell)
            inputs = [p for p in cell["connections"] if directions.get(p) == "input"]
            return frozenset(self.trace_inputs(module, cell, inputs))
        if kind in self.blackboxes:
            return frozenset({("input", f"{cell_name}.{port}")})
        if kind in self.modules:
            return self.trace_instance(module, cell_name, cell, port, index)
        raise CheckError(f"unknown cell type {kind} in {module}: {cell_name}")

    def trace_instance(self, module, cell_name, cell, port, index):
        inner = cell["type"]
        if self.is_vote(inner):
            triple = []
            for name in ("a", "b", "c"):
                sources = self.trace(module, cell["connections"][name][index])
                if len(sources) != 1:
                    break
                triple.append(next(iter(sources)))
            else:
                return frozenset({("vote", tuple(sorted(triple)))})
            return frozenset(self.trace_inputs(module, cell, ("a", "b", "c"), index))
        bit = self.modules[inner]["ports"][port]["bits"][index]
        lifted = set()
        for source in self.trace(inner, bit):
            lifted |= self.lift_all(module, cell_name, cell, source)
        return frozenset(lifted)

    def lift_all(self, module, cell_name, cell, source):
        """A source of an instance in the terms of the module that holds it."""
        kind = source[0]
        if kind == "flop":
            return {("flop", f"{cell_name}.{source[1]}")}
        if kind == "input":
            return {("input", f"{cell_name}.{source[1]}")}
        if kind == "port":
            bits = cell["connections"].get(source[1], [])
            if source[2] >= len(bits):
                return set()
            return set(self.trace(module, bits[source[2]]))
        members = []
        for member in source[1]:
            lifted = self.lift_all(module, cell_name, cell, member)
            if len(lifted) != 1:
                return set().union(*(self.lift_all(module, cell_name, cell, m) for m in source[1]))
            members.append(next(iter(lifted)))
        return {("vote", tuple(sorted(members)))}

    @staticmethod
    def is_vote(name):
        return name == "tmr_vote" or name.startswith("tmr_vote$") or name.startswith("$paramod\\tmr_vote\\")

    # ASYNCHRONOUS CONTROLS
    def controls(self, module):
        found = defaultdict(int)
        for cell in self.modules[module].get("cells", {}).values():
            kind = cell["type"]
            params = cell.get("parameters", {})
            ports = ASYNC_CONTROLS.get(kind) or PRIMITIVE_ASYNC.get(kind, ())
            if kind == "DP16KD" and active(params.get("RESETMODE", "SYNC"), "ASYNC"):
                ports = ("RSTA", "RSTB")
            width = len(cell["connections"].get("Q", [None]))
            for port in ports:
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        found[bit] += width if len(cell["connections"][port]) == 1 else 1
        return found

    # A port of a submodule that reaches an asynchronous reset inside it makes
    # the net on it a reset net of the module that holds the instance.
    def reset_nets(self, module):
        if module in self.nets:
            return self.nets[module]
        nets = defaultdict(lambda: [0, []])
        for bit, count in self.controls(module).items():
            nets[bit][0] += count
        for cell_name, cell in self.modules[module].get("cells", {}).items():
            inner = cell["type"]
            if inner in self.modules and inner not in self.blackboxes:
                for port, index in sorted(self.reset_ports(inner)):
                    bits = cell["connections"].get(port, [])
                    if index < len(bits) and isinstance(bits[index], int):
                        nets[bits[index]][1].append(f"{cell_name}.{port}[{index}]")
        self.nets[module] = nets
        return nets

    def reset_ports(self, module):
        if module not in self.ports:
            found = set()
            for bit in self.reset_nets(module):
                pending = list(self.trace(module, bit))
                while pending:
                    source = pending.pop()
                    if source[0] == "port":
                        found.add(source[1:])
                    elif source[0] == "vote":
                        pending.extend(source[1])
            self.ports[module] = found
        return self.ports[module]


def flops_in(sources):
    count = 0
    for source in sources:
        if source[0] == "flop":
            count += 1
        elif source[0] == "vote" and flops_in(source[1]):
            count += 1
    return count


def describe(source):
    if source[0] == "vote":
        return "vote(" + ", ".join(describe(member) for member in source[1]) + ")"
    if source[0] == "port":
        return f"port {source[1]}[{source[2]}]"
    return source[1]


def instance_paths(design, top):
    """The first instance path of every module under the top."""
    paths = {top: top}
    queue = [top]
    while queue:
        name = queue.pop()
        for cell_name, cell in design.modules[name].get("cells", {}).items():
            inner = cell["type"]
            if inner in design.modules and inner not in design.blackboxes and inner not in paths:
                paths[inner] = f"{paths[name]}.{cell_name}"
                queue.append(inner)
    return paths


def load_waivers(path):
    waivers = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if not row.get("instance") or not row.get("net") or not row.get("reason", "").strip():
                    sys.exit(f"reset_sources: ERROR waiver without instance, net or reason in {path}: {row}")
                waivers[(row["instance"], row["net"])] = row["reason"].strip()
    except OSError as error:
        sys.exit(f"reset_sources: ERROR cannot read {path}: {error}")
    return waivers


def main():
    parser = argparse.ArgumentParser(description="asynchronous reset sources of an elaborated design")
    parser.add_argument("design")
    parser.add_argument("--waivers", help="CSV of instance, net and reason")
    args = parser.parse_args()
    try:
        with open(args.design) as handle:
            design = Design(json.load(handle))
    except (OSError, ValueError) as error:
        sys.exit(f"reset_sources: ERROR cannot read {args.design}: {error}")
    waivers = load_waivers(args.waivers) if args.waivers else {}

    tops = [name for name, module in design.modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        sys.exit(f"reset_sources: ERROR expected one top module, found {len(tops)}")
    paths = instance_paths(design, tops[0])

    resets = flop_bits = 0
    failures = []
    waived = []
    try:
        for module in sorted(paths, key=paths.get):
            for bit, (count, ports) in sorted(design.reset_nets(module).items()):
                sources = design.trace(module, bit)
                resets += 1
                flop_bits += count
                if flops_in(sources) > 1:
                    targets = ([f"{count} flop bits"] if count else []) + ports
                    key = (paths[module], design.net_name(module, bit))
                    (waived if key in waivers else failures).append((*key, targets, sources))
    except CheckError as error:
        sys.exit(f"reset_sources: ERROR {error}")

    if flop_bits == 0:
        sys.exit("reset_sources: ERROR no asynchronous reset found")
    for path, net, targets, sources in waived:
        print(f"WAIVED {path}: {net} ({waivers[(path, net)]})")
    for path, net, targets, sources in failures:
        driven = sorted(describe(s) for s in sources if s[0] in ("flop", "vote"))
        print(f"FAIL {path}: {net} resets {', '.join(targets)} and comes from {len(driven)} flops: "
              + ", ".join(driven))
    stale = sorted(set(waivers) - {(path, net) for path, net, _, _ in waived})
    for path, net in stale:
        print(f"FAIL waiver of {path}: {net} matches no reset from more than one flop")
    print(f"reset_sources: {resets} reset nets into {flop_bits} flop bits in {len(paths)} module instances, "
          f"{len(failures)} from more than one flop, {len(waived)} waived")
    sys.exit(1 if failures or stale else 0)


if __name__ == "__main__":
    main()
