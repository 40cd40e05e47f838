#!/usr/bin/env python3
"""List the clock-domain crossings of a synthesized netlist, with their kind and bound."""

import argparse
import collections
import csv
import io
import json
import os
import re
import subprocess
import sys
import tempfile

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "INV"}
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCCA", "DCSC"}
PAD_CELLS = {"TRELLIS_IO", "BB", "IB", "OB", "$_TBUF_"}
DELAY_CELLS = {"DELAYF", "DELAYG"}
RAM_CELLS = {"TRELLIS_DPR16X4", "DP16KD", "PDPW16KD"}
AUTO_NAME = re.compile(r"_(TRELLIS_|LUT4|CCU2C|DPR16X4|DP16KD|PDPW16KD|MULT18X18D|PFUMX|L6MUX21)|\$")
FLOP_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
GENERIC = {"n", "v", "d", "q", "a", "b", "c", "y", "next", "voted", "state", "state_in", "stored", "own", "other"}
COPY_SCOPE = re.compile(r"g_tmr\[(\d)\]")

FIELDS = ["kind", "from", "to", "destination", "bits", "source", "stages", "copy", "bound_ns"]


# STRUCT FIELDS
# A packed struct reaches the netlist as a plain vector, so the field of each
# bit is found from the types Verilator elaborates and the RTL declarations.
def struct_types(rtl_files):
    packages = {}
    for path in rtl_files:
        with open(path) as handle:
            text = handle.read()
        package = re.search(r"^\s*package\s+(\w+)", text, re.M)
        if package:
            for name in re.findall(r"typedef\s+struct\s+packed\s*\{.*?\}\s*(\w+)\s*;", text, re.S):
                packages.setdefault(path, (package.group(1), []))[1].append(name)
    if not packages:
        return {}

    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "struct_probe.sv")
        ports = ["output %s::%s p%d" % (package, name, index)
                 for index, (package, name) in enumerate((p, n) for p, names in packages.values() for n in names)]
        with open(probe, "w") as handle:
            handle.write("module struct_probe (%s);\nendmodule\n" % ", ".join(ports))
        result = subprocess.run(["verilator", "--json-only", "-Wno-fatal", "--top-module", "struct_probe",
                                 "-Mdir", folder] + sorted(packages) + [probe],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("crossings: verilator could not elaborate the packages:\n" + result.stderr[-2000:])
        with open(os.path.join(folder, "Vstruct_probe.tree.json")) as handle:
            tree = json.load(handle)

    nodes = {}
    stack = [tree]
    while stack:
        node = stack.pop()
        if isinstance(node, dict):
            if "addr" in node:
                nodes[node["addr"]] = node
            stack.extend(node.values())
        elif isinstance(node, list):
            stack.extend(node)

    def span(text):
        left, right = (int(v) for v in text.strip("[]").split(":"))
        return abs(left - right) + 1

    def bits(address, prefix):
        # field name of each bit, most significant first
        node = nodes[address]
        kind = node["type"]
        if kind in ("REFDTYPE", "ENUMDTYPE", "TYPEDEF"):
            return bits(node.get("refDTypep") or node.get("dtypep"), prefix)
        if kind == "BASICDTYPE":
            width = span(node["range"]) if node.get("range") else 1
            return [prefix if width == 1 else "%s[%d]" % (prefix, i) for i in reversed(range(width))]
        if kind == "PACKARRAYDTYPE":
            inner = bits(node["refDTypep"], "")
            count = span(node["declRange"])
            return ["%s[%d]%s" % (prefix, i, field) for i in reversed(range(count)) for field in inner]
        if kind == "STRUCTDTYPE":
            out = []
            for member in stack_members(node):
                out.extend(bits(member["dtypep"], (prefix + "." if prefix else "") + member["name"]))
            return out
        raise SystemExit("crossings: no width rule for %s in a struct" % kind)

    def stack_members(node):
        return [child for value in node.values() if isinstance(value, list)
                for child in value if isinstance(child, dict) and child.get("type") == "MEMBERDTYPE"]

    types = {}
    for node in nodes.values():
        if node["type"] == "STRUCTDTYPE" and node.get("name"):
            types[node["name"].split("::")[-1]] = list(reversed(bits(node["addr"], "")))
    return types


def struct_variables(rtl_files, types):
    """Field names of each bit, LSB first, per variable name and width."""
    variables = collections.defaultdict(dict)
    if not types:
        return variables
    pattern = re.compile(r"\b(?:\w+::)?(%s)\s+((?:\w+\s*(?:\[[^\]]*\]\s*)*,\s*)*\w+)" % "|".join(types))
    keywords = {"input", "output", "inout", "function", "automatic"}
    for path in rtl_files:
        with open(path) as handle:
            text = re.sub(r"//.*", "", handle.read())
        for match in pattern.finditer(text):
            for name in re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:,|$)", match.group(2)):
                if name in keywords:
                    continue
                fields = types[match.group(1)]
                variables[name][len(fields)] = fields
    return variables


# NETLIST
class Netlist:
    def __init__(self, path, fields=None):
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        self.top = tops[0] if len(tops) == 1 else max(modules, key=lambda name: len(modules[name].get("cells", {})))
        module = modules[self.top]
        self.cells = module["cells"]
        self.netnames = module["netnames"]

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise SystemExit("crossings: cell %s (%s) has no port directions" % (name, cell["type"]))
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.port_bits = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, str):
                    self.port_bits[bit] = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)

        self.bit_names = collections.defaultdict(list)
        self.struct_names = {}
        fields = fields or {}
        for name, net in self.netnames.items():
            if net.get("hide_name") or AUTO_NAME.search(name):
                continue
            width = len(net["bits"])
            struct = fields.get(name.rsplit(".", 1)[-1], {}).get(width)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                if struct:
                    self.bit_names[bit].append("%s.%s" % (name, struct[index]))
                    scope, _, var = name.rpartition(".")
                    self.struct_names["%s.%s" % (name, struct[index])] = (scope + "." if scope else "", var, width, index)
                else:
                    self.bit_names[bit].append(name if width == 1 else "%s[%d]" % (name, index))

    def group_base(self, name):
        # a register without its index, a struct field without its own fields
        if name in self.struct_names:
            scope, var = self.struct_names[name][:2]
            field = name[len(scope) + len(var) + 1:]
            return scope + var + "." + re.split(r"[.\[]", field)[0]
        return split_index(name)[0]

    def struct_var(self, name):
        return self.struct_names[name][1]

    def struct_scope(self, name):
        return self.struct_names[name][0]

    def type_of(self, cell):
        return self.cells[cell]["type"]

    def bits(self, cell, port):
        return [bit for bit in self.cells[cell]["connections"].get(port, []) if not isinstance(bit, str)]

    def bit(self, cell, port):
        bits = self.bits(cell, port)
        return bits[0] if bits else None

    def param(self, cell, name, default=""):
        return str(self.cells[cell].get("parameters", {}).get(name, default)).strip()

    def clean_name(self, bit):
        names = self.bit_names.get(bit, [])
        if not names:
            return None
        return min(names, key=lambda name: (leaf(name) in GENERIC, name.count("."), len(name), name))

    def register_name(self, cell):
        # A flop is named after its output net, with the bit index or field of
        # that net, and a flop that synthesis renamed after its source line.
        kind = self.type_of(cell)
        if kind in RAM_CELLS:
            return re.sub(r"\.\d+\.\d+$", "", cell)
        if kind != "TRELLIS_FF":
            return cell
        base = FLOP_SUFFIX.sub("", cell)
        q = self.bit(cell, "Q")
        names = self.bit_names.get(q, [])
        if not AUTO_NAME.search(base):
            scope = base.rsplit(".", 1)[0] + "." if "." in base else ""
            local = [name for name in names if name.startswith(scope) and "." not in name[len(scope):].split("[")[0]]
            own = [name for name in names if name == base or name.startswith(base + "[")]
            net = self.netnames.get(base)
            if net is not None and q in net["bits"]:
                # the struct views of the register itself, not those of its next state
                view = (len(net["bits"]), net["bits"].index(q))
                fielded = [name for name in names if name in self.struct_names
                           and self.struct_names[name][2:] == view and scope.startswith(self.struct_scope(name))]
                if fielded:
                    return min(fielded, key=lambda name: (-len(self.struct_scope(name)), len(name), name))
            for group in (own if leaf(base) not in GENERIC else [],
                          [name for name in local if leaf(name) not in GENERIC], own):
                if group:
                    return min(group, key=lambda name: (len(name), name))
        name = self.clean_name(q)
        if name:
            return name
        sources = [part for part in self.cells[cell].get("attributes", {}).get("src", "").split("|")
                   if part.startswith("rtl/") or "/rtl/" in part]
        if sources:
            return "@" + re.sub(r"\.\d+(-[\d.]+)?$", "", sources[0].rsplit("/", 1)[-1])
        return cell


def leaf(name):
    return re.sub(r"\[\d+\]$", "", name).rsplit(".", 1)[-1]


def split_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ranges(indices):
    indices = sorted(set(indices))
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if index is not None:
            start = previous = index
    return ",".join(reversed(parts))


def group_name(names):
    bases = collections.defaultdict(list)
    for name in names:
        base, index = split_index(name)
        bases[base].append(index)
    parts = []
    for base in sorted(bases):
        indices = [index for index in bases[base] if index is not None]
        parts.append("%s[%s]" % (base, ranges(indices)) if indices else base)
    return " ".join(parts)


# CLOCKS
def number(value):
    text = str(value).strip()
    return int(text, 2) if re.fullmatch(r"[01]{9,}", text) else int(float(text))


def pll_output(reference_mhz, netlist, cell, port):
    feedback = netlist.param(cell, "FEEDBK_PATH", "CLKOP")
    vco = reference_mhz / number(netlist.param(cell, "CLKI_DIV", 1)) * number(netlist.param(cell, "CLKFB_DIV", 1)) \
        * number(netlist.param(cell, feedback + "_DIV", 1))
    divide = number(netlist.param(cell, port + "_DIV", 1))
    # phase in VCO periods, CPHASE = DIV - 1 being zero, FPHASE in eighths
    steps = number(netlist.param(cell, port + "_CPHASE", divide - 1)) - (divide - 1) \
        + number(netlist.param(cell, port + "_FPHASE", 0)) / 8.0
    return {"mhz": vco / divide, "phase_ns": steps * 1000.0 / vco, "pll": cell}


class Clocks:
    """Clock domain of each clock net, named after its root: an input, a PLL output or a divider."""

    def __init__(self, netlist, input_mhz):
        self.netlist = netlist
        self.input_mhz = input_mhz
        self.root = {}
        self.info = {}

    def domain(self, bit):
        if bit in self.root:
            return self.root[bit]
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if driver is None:
            name = netlist.port_bits.get(bit)
            if name is None:
                raise SystemExit("crossings: clock net %s has no driver" % netlist.bit_names.get(bit, [bit]))
            if name not in self.input_mhz:
                raise SystemExit("crossings: no frequency for clock input %s, give --clock %s=MHz" % (name, name))
            self.info[name] = {"mhz": self.input_mhz[name]}
        else:
            cell, port = driver
            kind = netlist.type_of(cell)
            upstream_port = {"DCCA": "CLKI", "DCSC": "CLK0", "ECLKBRIDGECS": "CLK0", "ECLKSYNCB": "ECLKI"}.get(kind)
            if upstream_port:
                self.root[bit] = self.domain(netlist.bit(cell, upstream_port))
                return self.root[bit]
            name = netlist.clean_name(bit) or "%s.%s" % (cell, port)
            if kind == "CLKDIVF":
                upstream = self.domain(netlist.bit(cell, "CLKI"))
                self.info[name] = {"mhz": self.info[upstream]["mhz"] / float(netlist.param(cell, "DIV", "2.0"))}
            elif kind == "EHXPLLL":
                upstream = self.domain(netlist.bit(cell, "CLKI"))
                self.info[name] = pll_output(self.info[upstream]["mhz"], netlist, cell, port)
            else:
                raise SystemExit("crossings: clock %s is driven by %s %s, not a clock cell" % (name, kind, cell))
        self.root[bit] = name
        return name

    def period(self, domain):
        if domain not in self.info:
            return None
        return 1000.0 / self.info[domain]["mhz"]


# SEQUENTIAL CELLS
def multiplier_clocks(netlist, cell):
    return [port for port in ("CLK0", "CLK1", "CLK2", "CLK3") if netlist.bit(cell, port) is not None]


def combinational(netlist, cell):
    kind = netlist.type_of(cell)
    return kind in COMBINATIONAL or (kind in ("MULT18X18D", "ALU54B") and not multiplier_clocks(netlist, cell))


def pin_clocks(netlist, cell):
    """Clock pin of each data pin and output of a sequential cell, with @async on an asynchronous reset."""
    kind = netlist.type_of(cell)
    ports = netlist.cells[cell]["connections"]
    if kind == "TRELLIS_FF":
        asynchronous = netlist.param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"
        return {"DI": "CLK", "CE": "CLK", "M": "CLK", "Q": "CLK", "LSR": "CLK@async" if asynchronous else "CLK"}
    if kind == "TRELLIS_DPR16X4":
        return {"DI": "WCK", "WAD": "WCK", "WRE": "WCK", "DO": "WCK"}
    if kind == "DP16KD":
        return {port: "CLK" + side for port in ports for side in "AB"
                if re.match(r"^(DI|AD|CE|OCE|WE|CS|RST|DO)%s\d*$" % side, port)}
    if kind == "PDPW16KD":
        roles = {port: "CLKW" for port in ports if re.match(r"^(DI|ADW|BE|CEW|CSW)\d*$", port)}
        roles.update({port: "CLKR" for port in ports if re.match(r"^(ADR|CER|OCER|CSR|RST|DO)\d*$", port)})
        return roles
    if kind in ("MULT18X18D", "ALU54B"):
        clocks = multiplier_clocks(netlist, cell)
        if len(set(netlist.bit(cell, port) for port in clocks)) != 1:
            raise SystemExit("crossings: %s %s has clocks %s, one was expected" % (kind, cell, clocks))
        return {port: clocks[0] for port in ports if not port.startswith("CLK")}
    if kind in ("IDDRX2F", "IDDRX1F"):
        return {"RST": "SCLK", "ALIGNWD": "SCLK", "Q0": "SCLK", "Q1": "SCLK", "Q2": "SCLK", "Q3": "SCLK"}
    if kind in ("ODDRX2F", "ODDRX1F"):
        return {"RST": "SCLK", "D0": "SCLK", "D1": "SCLK", "D2": "SCLK", "D3": "SCLK"}
    raise SystemExit("crossings: no pin model for %s (%s)" % (kind, cell))


class Design:
    """Sequential sources and endpoints with their domains, and the logic between them."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.source = {}           # output bit -> (cell, domain)
        self.endpoints = []        # (cell, port, bit, domain, asynchronous)
        self.memo = {}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if combinational(netlist, name) or kind in PAD_CELLS or kind in DELAY_CELLS:
                # A delay line is stepped by levels from the receiver's own
                # registers and holds no state of another clock.
                continue
            if kind in CLOCK_CELLS:
                if kind == "EHXPLLL" and netlist.bit(name, "LOCK") is not None:
                    self.source[netlist.bit(name, "LOCK")] = (name, "lock " + name)
                continue
            directions = cell.get("port_directions", {})
            for port, role in pin_clocks(netlist, name).items():
                clock_port, _, mode = role.partition("@")
                clock = netlist.bit(name, clock_port)
                if clock is None:
                    raise SystemExit("crossings: %s %s has no clock on %s" % (kind, name, clock_port))
                domain = clocks.domain(clock)
                for bit in netlist.bits(name, port):
                    if directions.get(port) == "output":
                        self.source[bit] = (name, domain)
                    else:
                        self.endpoints.append((name, port, bit, domain, mode == "async"))

    def inputs(self, bit):
        """Input bits of the logic that drives bit, or None at a source or a pad."""
        netlist = self.netlist
        if bit in self.source or bit not in netlist.driver:
            return None
        cell, _ = netlist.driver[bit]
        if combinational(netlist, cell):
            directions = netlist.cells[cell].get("port_directions", {})
            return [b for p in netlist.cells[cell]["connections"] if directions.get(p) != "output"
                    for b in netlist.bits(cell, p)]
        return None

    def domains(self, bit):
        """Domains of the sources in the logic cone of bit."""
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            inputs = self.inputs(current)
            if inputs is None:
                found = set()
                if current in self.source:
                    cell, domain = self.source[current]
                    found.add(domain)
                    if self.netlist.type_of(cell) == "TRELLIS_DPR16X4":
                        # the read address comes through the RAM
                        for address in self.netlist.bits(cell, "RAD"):
                            found |= self.domains(address)
                self.memo[current] = frozenset(found)
            elif not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in self.memo)
            else:
                self.memo[current] = frozenset().union(*(self.memo[other] for other in inputs))
        return self.memo[bit]

    def cone(self, bit):
        """Source bits in the logic cone of bit, through RAM read addresses."""
        sources, seen, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.source:
                sources.add(current)
                cell = self.source[current][0]
                if self.netlist.type_of(cell) == "TRELLIS_DPR16X4":
                    stack.extend(self.netlist.bits(cell, "RAD"))
                continue
            stack.extend(self.inputs(current) or [])
        return sources


# CLASSIFICATION
class Crossings:
    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self.clocks = design.clocks
        self.entries = []          # one per endpoint and source domain
        self.failures = []
        self.first_stages = {}     # first synchronizer stage -> (source flops, stages)
        self.waivers = []
        self.stage_of = {}         # every synchronizer stage -> its first stage

    def domain_of(self, cell):
        bit = self.netlist.bit(cell, "Q")
        return self.design.source.get(bit, (None, None))[1]

    def free_running(self, cell):
        return self.netlist.param(cell, "CEMUX", "1") in ("1", "") and self.netlist.bit(cell, "CE") is None

    def next_stage(self, cell, domain):
        # the single free-running flop that takes Q directly, in the same domain
        readers = self.netlist.sinks.get(self.netlist.bit(cell, "Q"), [])
        flops = [c for c, p in readers if self.netlist.type_of(c) == "TRELLIS_FF" and p in ("DI", "M")]
        if len(readers) == 1 and len(flops) == 1 and self.domain_of(flops[0]) == domain and self.free_running(flops[0]):
            return flops[0]
        return None

    def direct_sources(self, bit):
        """The flop behind bit through at most one single-input LUT, or the
        three copies of one flop through their voter; None otherwise."""
        netlist, design = self.netlist, self.design
        if bit in design.source:
            cell = design.source[bit][0]
            return [cell] if netlist.type_of(cell) == "TRELLIS_FF" else None
        driver = netlist.driver.get(bit)
        if driver is None or netlist.type_of(driver[0]) != "LUT4":
            return None
        inputs = {b for p in "ABCD" for b in netlist.bits(driver[0], p)}
        if not all(b in design.source and netlist.type_of(design.source[b][0]) == "TRELLIS_FF" for b in inputs):
            return None
        cells = sorted(design.source[b][0] for b in inputs)
        if len(cells) == 1:
            return cells
        names = {COPY_SCOPE.sub("g_tmr[*]", c) for c in cells}
        copies = {COPY_SCOPE.findall(c)[-1] for c in cells if COPY_SCOPE.search(c)}
        if len(cells) == 3 and len(names) == 1 and copies == {"0", "1", "2"} and len({self.domain_of(c) for c in cells}) == 1:
            return cells
        return None

    def earlier_stages(self, cell):
        """The stages in front of a reset synchronizer stage: the flop on its D
        input, or the flops of one LUT there (the registered AND of a filtered
        chain). Each shares the stage's reset. None for anything else."""
        netlist, design = self.netlist, self.design
        d = netlist.bit(cell, "DI")
        if d is None:
            return []
        if d in design.source:
            flops = [design.source[d][0]]
        else:
            driver = netlist.driver.get(d)
            if driver is None or netlist.type_of(driver[0]) != "LUT4":
                return None
            inputs = {b for p in "ABCD" for b in netlist.bits(driver[0], p)}
            if len(inputs) < 2 or not all(b in design.source for b in inputs):
                return None
            flops = sorted(design.source[b][0] for b in inputs)
        lsr = netlist.bit(cell, "LSR")
        if all(netlist.type_of(f) == "TRELLIS_FF" and self.domain_of(f) == self.domain_of(cell)
               and netlist.bit(f, "LSR") == lsr for f in flops):
            return flops
        return None

    def reset_stage(self, cell, domain):
        # a stage of a reset synchronizer: every way back through the earlier stages ends at one that takes a constant
        netlist = self.netlist
        if netlist.type_of(cell) != "TRELLIS_FF" or not self.free_running(cell):
            return False
        return self.reset_position(cell) is not None

    def reset_position(self, cell, behind=()):
        # 1 for the stage that takes the constant, else one more than its deepest earlier stage
        earlier = self.earlier_stages(cell)
        if earlier is None or cell in behind or len(behind) >= 16:
            return None
        if not earlier:
            return 1
        positions = [self.reset_position(stage, behind + (cell,)) for stage in earlier]
        return None if None in positions else 1 + max(positions)

    def signal(self, bit, cell):
        """Name of a source bit as the destination's scope sees it, a Gray name first."""
        names = self.netlist.bit_names.get(bit, [])
        gray = [name for name in names if "gray" in leaf(name).lower()]
        if gray:
            return min(gray, key=lambda name: (name.count("."), name))
        scope = FLOP_SUFFIX.sub("", cell).rsplit(".", 1)[0] + "."
        local = [name for name in names if name.startswith(scope) and "." not in name[len(scope):]
                 and leaf(name) not in GENERIC]
        if local:
            return min(local, key=len)
        return self.netlist.register_name(self.design.source[bit][0])

    def run(self):
        netlist, design = self.netlist, self.design
        endpoints = [(cell, port, bit, domain, asynchronous)
                     for cell, port, bit, domain, asynchronous in design.endpoints
                     if any(d != domain for d in design.domains(bit))]

        # synchronizer chains: a free-running flop fed straight from another domain
        for cell, port, bit, domain, asynchronous in endpoints:
            if asynchronous or port not in ("DI", "M") or netlist.type_of(cell) != "TRELLIS_FF":
                continue
            sources = self.direct_sources(bit)
            if sources is None or self.domain_of(sources[0]) == domain or not self.free_running(cell):
                continue
            chain = [cell]
            while len(chain) < 8:
                following = self.next_stage(chain[-1], domain)
                if following is None or following in chain:
                    break
                chain.append(following)
            if len(chain) >= 2:
                self.first_stages[cell] = (sources, len(chain))
                for stage in chain:
                    self.stage_of[stage] = cell

        for cell, port, bit, domain, asynchronous in endpoints:
            by_domain = collections.defaultdict(set)
            for source_bit in design.cone(bit):
                source, source_domain = design.source[source_bit]
                if source_domain != domain:
                    by_domain[source_domain].add(source_bit)
            for source_domain, source_bits in sorted(by_domain.items()):
                self.classify(cell, port, bit, domain, asynchronous, source_domain, source_bits)

    def classify(self, cell, port, bit, domain, asynchronous, source_domain, source_bits):
        netlist, design = self.netlist, self.design
        sources = {design.source[b][0] for b in source_bits}
        destination = netlist.register_name(cell)
        where = "%s.%s in %s from %s" % (destination, port, domain, source_domain)
        entry = {"from": source_domain, "to": domain, "cell": cell, "port": port,
                 "destination": destination, "sources": sorted(sources)}

        resets = " ".join(sorted({split_index(netlist.register_name(s))[0] for s in sources}))
        if asynchronous:
            if cell in self.stage_of:
                # The chain itself resolves a release near its clock edge.
                self.entries.append(dict(entry, kind="synchronizer reset",
                                         stages=self.first_stages[self.stage_of[cell]][1], signal=resets))
            elif self.reset_stage(cell, domain):
                self.entries.append(dict(entry, kind="reset synchronizer", stages=self.reset_position(cell),
                                         signal=resets, chain=bit))
            else:
                waiver = self.waived(cell, source_domain, domain)
                if waiver:
                    self.entries.append(dict(entry, kind="waived reset", stages=0, signal=resets, reason=waiver))
                else:
                    self.failures.append("asynchronous reset from another domain into logic: " + where)
            return

        if cell in self.first_stages and self.domain_of(self.first_stages[cell][0][0]) == source_domain:
            first_sources, stages = self.first_stages[cell]
            if len(first_sources) == 1:
                signal = self.signal(netlist.bit(first_sources[0], "Q"), cell)
            else:
                signal = COPY_SCOPE.sub("g_tmr[*]", netlist.register_name(first_sources[0]))
            self.entries.append(dict(entry, kind="synchronizer", stages=stages, signal=signal))
            return

        info_from, info_to = self.clocks.info.get(source_domain, {}), self.clocks.info.get(domain, {})
        if info_from.get("pll") and info_from.get("pll") == info_to.get("pll") and info_from["mhz"] == info_to["mhz"]:
            self.entries.append(dict(entry, kind="fixed phase", stages=0,
                                     signal=" ".join(sorted({split_index(netlist.register_name(s))[0] for s in sources}))))
            return

        kinds = {netlist.type_of(s) for s in sources}
        if kinds <= RAM_CELLS:
            stages = self.pointer_stages(sources, source_domain, domain)
            if stages:
                self.entries.append(dict(entry, kind="fifo storage", stages=stages,
                                         signal=" ".join(sorted({netlist.register_name(s) for s in sources}))))
            else:
                self.failures.append("RAM read from another domain without a Gray pointer beside it: " + where)
            return

        # Held data: the capture is enabled through a synchronizer from the source domain.
        control = set()
        for pin in ("DI", "M", "CE", "LSR"):
            for control_bit in (netlist.bits(cell, pin) if netlist.type_of(cell) == "TRELLIS_FF" else [bit]):
                control |= {design.source[b][0] for b in design.cone(control_bit)}
        stages = [self.first_stages[self.stage_of[s]][1] for s in control
                  if s in self.stage_of and self.domain_of(self.first_stages[self.stage_of[s]][0][0]) == source_domain]
        if stages and kinds <= {"TRELLIS_FF"}:
            self.entries.append(dict(entry, kind="held data", stages=min(stages),
                                     signal=" ".join(sorted({netlist.group_base(netlist.register_name(s)) for s in sources}))))
            return
        self.failures.append("no synchronizer, handshake or FIFO: %s, sources %s"
                             % (where, group_name(netlist.register_name(s) for s in sources)[:400]))

    def waived(self, cell, source_domain, domain):
        source_line = re.sub(r"\.\d+(-[\d.]+)?$", "", self.netlist.cells[cell].get("attributes", {}).get("src", "").split("|")[0])
        for waiver in self.waivers:
            if source_line.endswith(waiver["source_line"]) and (waiver["from"], waiver["to"]) == (source_domain, domain):
                waiver["used"] = True
                return waiver["reason"]
        return None

    def pointer_stages(self, rams, source_domain, domain):
        # a Gray pointer from the writing side, synchronized in the RAM's instance or its parent
        scopes = set()
        for ram in rams:
            instance = re.sub(r"\.[^.]+\.\d+\.\d+$", "", ram).rsplit(".", 1)[0]
            scopes.add(instance + ".")
            if "." in instance:
                scopes.add(instance.rsplit(".", 1)[0] + ".")
        found = []
        for first, (sources, stages) in self.first_stages.items():
            source = sources[0]
            if self.domain_of(source) != source_domain or self.domain_of(first) != domain:
                continue
            if not any(first.startswith(scope) for scope in scopes):
                continue
            names = self.netlist.bit_names.get(self.netlist.bit(source, "Q"), [])
            if any("gray" in leaf(name).lower() for name in names):
                found.append(stages)
        return min(found) if found else 0

    def bound(self, kind, source_domain, domain, stages):
        destination = self.clocks.period(domain)
        source = self.clocks.period(source_domain)
        if kind in ("reset synchronizer", "synchronizer", "synchronizer reset", "waived reset"):
            return destination
        if kind == "gray pointer":
            return min(source, destination)
        if kind in ("held data", "fifo storage"):
            return stages * destination
        if kind == "fixed phase":
            lag = (self.clocks.info[domain]["phase_ns"] - self.clocks.info[source_domain]["phase_ns"]) % destination
            return lag if lag > 0 else destination
        raise ValueError(kind)

    def rows(self):
        groups = collections.OrderedDict()
        for entry in self.entries:
            base = self.netlist.group_base(entry["destination"])
            if entry["kind"] == "reset synchronizer":
                base = "reset %d" % entry["chain"]
            signal = entry["signal"]
            if entry["kind"] == "synchronizer":
                signal = split_index(signal)[0]
            if entry["kind"] == "synchronizer" and "toggle" in leaf(signal).lower():
                signal = entry["signal"]
            if entry["kind"] == "fifo storage":
                base = ""
            key = (entry["kind"], entry["from"], entry["to"], base, signal)
            groups.setdefault(key, []).append(entry)

        rows = []
        for (kind, source_domain, domain, base, signal), entries in groups.items():
            destinations = sorted({e["destination"] for e in entries})
            stages = min(e["stages"] for e in entries)
            if kind == "reset synchronizer":
                stages = max(e["stages"] for e in entries)
            if kind == "synchronizer":
                sources = sorted({e["signal"] for e in entries})
                if len(destinations) > 1:
                    if "gray" in leaf(signal).lower():
                        kind = "gray pointer"
                    else:
                        self.failures.append("%d bits of %s cross into %s through separate synchronizers "
                                             "and are not a Gray pointer" % (len(destinations), signal, group_name(destinations)))
                        continue
            else:
                sources = sorted({self.netlist.register_name(s) for e in entries for s in e["sources"]})
            copies = {COPY_SCOPE.findall(name)[-1] if COPY_SCOPE.findall(name) else "" for name in destinations}
            rows.append({
                "kind": kind, "from": source_domain, "to": domain,
                "destination": group_name(destinations), "bits": len({e["cell"] for e in entries}),
                "source": group_name(sources), "stages": stages,
                "copy": "/".join(sorted(copies)),
                "bound_ns": "%.3f" % self.bound(kind, source_domain, domain, stages),
                "entries": entries,
            })
        rows.sort(key=lambda row: (row["from"], row["to"], row["kind"], row["destination"]))
        return rows


def analyse(netlist_path, input_mhz, rtl_files=(), waivers_path=None):
    fields = struct_variables(rtl_files, struct_types(rtl_files))
    netlist = Netlist(netlist_path, fields)
    clocks = Clocks(netlist, input_mhz)
    crossings = Crossings(Design(netlist, clocks))
    if waivers_path:
        with open(waivers_path, newline="") as handle:
            crossings.waivers = list(csv.DictReader(handle))
    crossings.run()
    rows = crossings.rows()
    for waiver in crossings.waivers:
        if not waiver.get("used"):
            crossings.failures.append("waiver matches no crossing: " + waiver["source_line"])
    return crossings, rows


def input_clocks(lpf, clocks):
    input_mhz = {}
    if lpf:
        with open(lpf) as handle:
            for match in re.finditer(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ', handle.read(), re.I):
                input_mhz[match.group(1)] = float(match.group(2))
    for item in clocks:
        name, _, mhz = item.partition("=")
        input_mhz[name] = float(mhz)
    return input_mhz


def table(rows):
    text = io.StringIO()
    text.write("# Generated by scripts/crossings.py from the synthesized netlist, do not edit.\n")
    writer = csv.DictWriter(text, FIELDS, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    return text.getvalue()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lpf", help="input clock frequencies from its FREQUENCY PORT lines")
    parser.add_argument("--clock", action="append", default=[], help="input clock as name=MHz")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, for the fields of packed structs")
    parser.add_argument("--waivers", help="asynchronous resets released while idle, with the reason")
    parser.add_argument("--out", help="write the list here")
    parser.add_argument("--compare", help="fail unless the list equals this file")
    args = parser.parse_args()

    crossings, rows = analyse(args.netlist, input_clocks(args.lpf, args.clock), args.rtl, args.waivers)
    text = table(rows)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    counts = collections.Counter(row["kind"] for row in rows)
    print("crossings: %d rows, %s" % (len(rows), ", ".join("%d %s" % (n, k) for k, n in sorted(counts.items()))))
    status = 0
    for failure in crossings.failures:
        print("crossings: UNCLASSIFIED " + failure)
        status = 1
    if args.compare:
        with open(args.compare) as handle:
            committed = handle.read()
        # Yosys names some flops after the LUT that feeds them, with suffixes that
        # change from run to run, so such names are compared as placeholders.
        old = collections.Counter(stable(line) for line in committed.splitlines())
        new = collections.Counter(stable(line) for line in text.splitlines())
        if old != new:
            print("crossings: the list differs from %s" % args.compare)
            for line in sorted((old - new).elements()):
                print("crossings: only in %s: %s" % (args.compare, line))
            for line in sorted((new - old).elements()):
                print("crossings: only in the netlist: %s" % line)
            status = 1
    return status


DERIVED = re.compile(r"[\w.\[\]$]*_(?:LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4)_[\w.\[\]$]*")


def stable(line):
    return DERIVED.sub("<derived>", line)


if __name__ == "__main__":
    sys.exit(main())
