"""Routed delay dump of syn/route_delays.py, cell delays from the Trellis timing database, and path delays."""

import json
import os
import re

DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}


class Dump:
    def __init__(self, path):
        try:
            with open(path) as handle:
                dump = json.load(handle)
        except (OSError, ValueError) as error:
            raise SystemExit("cannot read the delay dump %s: %s" % (path, error))
        if dump.get("format") != "route-delays 1" or dump.get("unit") != "ps":
            raise SystemExit("%s is not a delay dump of syn/route_delays.py" % path)
        if not dump.get("complete"):
            errors = dump.get("errors", [])
            raise SystemExit("%s is incomplete, %d errors, the first: %s" % (path, len(errors), errors[:1]))
        self.cells = dump["cells"]
        self.nets = dump["nets"]
        self.aliases = dump.get("aliases", {})
        self.inputs = {}
        self.outputs = {}
        self.route = {}
        self.anchor = {}
        for net, info in self.nets.items():
            if info["driver"]:
                cell, port = info["driver"]
                self.outputs.setdefault(cell, {})[port] = net
            for sink in info["sinks"]:
                cell, port, delay = sink[:3]
                self.inputs.setdefault(cell, {})[port] = net
                self.route[(net, cell, port)] = delay
                if len(sink) > 3:
                    self.anchor[(net, cell, port)] = sink[3]

    def driver(self, net):
        info = self.nets.get(net)
        return tuple(info["driver"]) if info and info["driver"] else None

    def sinks(self, net):
        return [tuple(sink[:2]) for sink in self.nets.get(net, {}).get("sinks", [])]

    def net(self, name):
        return name if name in self.nets else self.aliases.get(name)

    def type_of(self, cell):
        return self.cells[cell]["type"]

    def mode(self, cell):
        return self.cells[cell]["params"].get("MODE", "")


def base(pin):
    return re.sub(r"\d+$", "", pin)


class CellTiming:
    """Worst-corner cell delays and setup times of speed grade 8."""

    def __init__(self, speed="8"):
        path = os.path.join(DATABASE, "ECP5", "timing", "speed_%s" % speed, "cells.json")
        try:
            with open(path) as handle:
                cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise SystemExit("cannot read the Trellis timing database %s: %s" % (path, error))
        self.paths = {}
        self.corners = {}
        self.setups = {}
        self.holds = {}
        for kind, entries in cells.items():
            paths, corners, setups, holds = {}, {}, {}, {}
            for entry in entries:
                if entry["type"] == "IOPath":
                    key = (base(entry["from_pin"]), base(entry["to_pin"]))
                    paths[key] = max(paths.get(key, 0), max(entry["rising"] + entry["falling"]))
                    # min, typical and max corners, the slower of the two edges
                    both = [max(r, f) for r, f in zip(entry["rising"], entry["falling"])]
                    corners[key] = [max(a, b) for a, b in zip(corners.get(key, both), both)]
                elif entry["type"] == "SetupHold" and isinstance(entry.get("pin"), str):
                    key = base(entry["pin"])
                    setups[key] = max(setups.get(key, 0), max(entry["setup"]))
                    holds[key] = max(holds.get(key, 0), max(entry["hold"]))
            self.paths[kind] = paths
            self.corners[kind] = corners
            self.setups[kind] = setups
            self.holds[kind] = holds

    def path(self, kind, source, target):
        paths = self.paths.get(kind)
        if paths is None:
            raise SystemExit("no timing of %s in the Trellis database" % kind)
        if (base(source), base(target)) in paths:
            return paths[(base(source), base(target))]
        # a pin pair the database does not list takes the slowest arc of the cell
        return max(paths.values())

    def kind_of(self, dump, cell):
        kind = dump.type_of(cell)
        if kind == "TRELLIS_FF":
            return "SLOGICB"
        if kind == "TRELLIS_COMB":
            return {"CCU2": "SCCU2C", "DPRAM": "SDPRAME", "RAMW_BLOCK": "SRAMWB"}.get(dump.mode(cell), "SLOGICB")
        if kind == "IOLOGIC":
            return "IOLOGIC:MODE=" + iologic_mode(dump, cell)
        if kind == "TRELLIS_RAMW":
            return "SRAMWB"
        return kind

    def through(self, dump, cell, source, target):
        if dump.type_of(cell) == "TRELLIS_COMB" and dump.mode(cell) == "DPRAM":
            return self.path("SDPRAME", "RAD", target)
        return self.path(self.kind_of(dump, cell), source, target)

    def clock_to_out(self, dump, cell, port):
        kind = dump.type_of(cell)
        if kind == "TRELLIS_FF":
            return self.path("SLOGICB", "CLK", "Q")
        if kind == "TRELLIS_COMB" and dump.mode(cell) == "DPRAM":
            return self.path("SDPRAME", "WCK", "F")
        if kind == "IOLOGIC":
            return self.path(self.kind_of(dump, cell), "CLK", port)
        raise SystemExit("no clock-to-output rule for %s %s" % (kind, cell))

    def setup(self, dump, cell, port):
        kind = self.kind_of(dump, cell)
        if kind not in self.setups:
            raise SystemExit("no setup of %s in the Trellis database" % kind)
        return self.setups[kind].get(base(port), 0)


def iologic_mode(dump, cell):
    params = dump.cells[cell]["params"]
    if params.get("IDDRXN.MODE", "NONE") not in ("NONE", ""):
        return "IDDRX2F" if "2" in params["IDDRXN.MODE"] else "IDDRX1F"
    if params.get("ODDRXN.MODE", "NONE") not in ("NONE", ""):
        return "ODDRX2F" if "2" in params["ODDRXN.MODE"] else "ODDRX1F"
    if params.get("MODE") == "IDDRX1_ODDRX1":
        return "ODDRX1F"
    if "OUTREG.OUTREGMODE" in params:
        return "OREG"
    if "FF.INREGMODE" in params:
        return "IREG"
    return params.get("MODE", "IREG")


def combinational(dump, cell):
    # The write port cells of a distributed RAM only pass their inputs on to
    # the RAM's write pins, whose setup then applies.
    kind = dump.type_of(cell)
    return kind == "TRELLIS_RAMW" or (kind == "TRELLIS_COMB" and dump.mode(cell) in ("LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK", ""))


class Paths:
    """Longest routed path from a set of source cells to the data pins of a sink cell."""

    def __init__(self, dump, timing):
        self.dump = dump
        self.timing = timing

    def arrival(self, net, sources, memo, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.dump.driver(net)
        if driver is None or depth > 400:
            return None
        cell, port = driver
        found = None
        if cell in sources:
            found = (self.timing.clock_to_out(self.dump, cell, port), [cell])
        elif combinational(self.dump, cell):
            for pin, upstream in self.dump.inputs.get(cell, {}).items():
                if pin in CLOCK_PORTS or (self.dump.mode(cell) == "DPRAM" and re.match(r"^(WAD|WD|WRE)", pin)):
                    continue
                before = self.arrival(upstream, sources, memo, depth + 1)
                if before is None:
                    continue
                delay = before[0] + self.dump.route[(upstream, cell, pin)] + self.timing.through(self.dump, cell, pin, port)
                if found is None or delay > found[0]:
                    found = (delay, before[1] + [cell])
        memo[net] = found
        return found

    def to_cell(self, sink, sources, pins=None):
        """(delay in ps, pin, cells on the path) of the slowest path, or None if there is none."""
        memo = {}
        worst = None
        for pin, net in sorted(self.dump.inputs.get(sink, {}).items()):
            if pin in CLOCK_PORTS or (pins is not None and pin not in pins):
                continue
            found = self.arrival(net, sources, memo)
            if found is None:
                continue
            delay = found[0] + self.dump.route[(net, sink, pin)] + self.timing.setup(self.dump, sink, pin)
            if worst is None or delay > worst[0]:
                worst = (delay, pin, found[1] + [sink])
        return worst
