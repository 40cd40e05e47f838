import json
import os
import re
import time
import traceback

CLOCK_PORTS = {
    "CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3",
    "SCLK", "ECLK", "CLKI", "ECLKI", "CLKFB", "CLKINTFB",
}
LOGIC_PARAMS = {"MODE", "CLKMUX", "GSR", "SRMODE"}
CLOCK_DRIVERS = {"DCCA", "DCSC", "TRELLIS_ECLKBUF"}


def output_path():
    path = os.environ.get("TMR_DELAYS_OUT")
    if path:
        return path
    placed = os.environ.get("TMR_PLACED_OUT")
    if placed:
        folder, name = os.path.split(placed)
        return os.path.join(folder, re.sub(r"^placed", "delays", name) if name.startswith("placed")
                            else "delays_" + name)
    raise RuntimeError("route_delays: set TMR_DELAYS_OUT or TMR_PLACED_OUT")


def params_of(cell, cell_type):
    values = {}
    for key, value in cell.params:
        if cell_type in ("TRELLIS_COMB", "TRELLIS_FF") and key not in LOGIC_PARAMS:
            continue
        values[str(key)] = str(value)
    return values


# Every connection is walked from its sink back up the routing tree to the
# driver, so an unrouted one is caught. getNetinfoRouteDelay alone would
# quietly return an estimate for it. Its delay is then nextpnr's sum of the
# pip delays along the walk, which the script repeats itself for every 500th
# connection. A clock is summed here throughout, because nextpnr gives zero
# for a global net. getPipDelay takes about 2 ms a call from Python, too slow
# to sum every connection of the whole design.
SUM_EVERY = 500
checked = [0]

# A pip's name gives its source wire, X/Y of the tile and the offset of the
# wire. Parsing it avoids getPipSrcWire, whose name lookup takes milliseconds
# in some tiles. Every 50th parse is compared with nextpnr.
PARSE_EVERY = 50
PIP_NAME = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+?)->")
parsed = [0]


def pip_source(pip):
    match = PIP_NAME.match(pip)
    if match is None:
        return ctx.getPipSrcWire(pip)
    x, y, dx, dy, wire = match.groups()
    source = "X%d/Y%d/%s" % (int(x) + int(dx), int(y) + int(dy), wire)
    parsed[0] += 1
    if parsed[0] % PARSE_EVERY == 0 and source != ctx.getPipSrcWire(pip):
        raise RuntimeError("route_delays: pip %s does not start at %s" % (pip, source))
    return source


def net_delays(net, errors):
    # routing tree, wire -> the pip that drives it
    uphill = {}
    for entry in net.wires:
        uphill[entry.first] = entry.second.pip
    driver = net.driver
    source = ctx.getBelPinWire(driver.cell.bel, driver.port)
    clock_tree = str(driver.cell.type) in CLOCK_DRIVERS
    reached = {source: None}       # wire -> anchor
    summed = {source: 0}

    # The global router binds the spine and branch wires of a clock without
    # their pips, and a bank's edge clock spine has no pip to its buffer at
    # all. A clock's delay is therefore summed only from the last such wire
    # (its anchor) to the sink.
    def anchor_at(wire):
        if not clock_tree:
            return False
        if wire in uphill:
            return wire.split("/")[-1].startswith("G_")
        for _ in ctx.getPipsUphill(wire):
            return False
        return True

    def walk(sink_wire):
        trail = []
        cursor = sink_wire
        while cursor not in reached:
            if cursor not in uphill or uphill[cursor] is None:
                if not anchor_at(cursor):
                    return False
                reached[cursor] = cursor
                break
            trail.append(cursor)
            cursor = pip_source(uphill[cursor])
            if len(trail) > 10000:
                return False
        for wire in trail:
            reached[wire] = reached[cursor]
        return True

    def pip_sum(sink_wire):
        trail = []
        cursor = sink_wire
        while cursor not in summed:
            if uphill.get(cursor) is None:
                summed[cursor] = 0
                break
            trail.append(cursor)
            cursor = pip_source(uphill[cursor])
        delay = summed[cursor]
        for wire in reversed(trail):
            delay += ctx.getPipDelay(uphill[wire]).maxDelay()
            summed[wire] = delay
        return delay

    sinks = []
    for user in net.users:
        cell = user.cell
        where = "%s -> %s.%s" % (net.name, cell.name, user.port)
        if not cell.bel:
            errors.append("unplaced sink " + where)
            continue
        sink_wire = ctx.getBelPinWire(cell.bel, user.port)
        if not walk(sink_wire):
            errors.append("unrouted " + where)
            continue

        reference = ctx.getNetinfoRouteDelay(net, user)
        if clock_tree:
            delay = pip_sum(sink_wire)
            if reference not in (0, delay):
                errors.append("%s: %d ps summed, nextpnr gives %d ps" % (where, delay, reference))
        else:
            delay = reference
            checked[0] += 1
            if checked[0] % SUM_EVERY == 0 and pip_sum(sink_wire) != delay:
                errors.append("%s: %d ps summed, nextpnr gives %d ps" % (where, pip_sum(sink_wire), delay))
        sink = [str(cell.name), str(user.port), int(delay)]
        if reached[sink_wire] is not None:
            sink.append(reached[sink_wire])
        sinks.append(sink)
    return sinks


path = output_path()
started = time.time()
errors = []
cells = {}
nets = {}
aliases = {}
try:
    for name, cell in ctx.cells:
        cell_type = str(cell.type)
        clocks = {}
        for port_name, port in cell.ports:
            if port_name in CLOCK_PORTS and port.net is not None:
                clocks[str(port_name)] = str(port.net.name)
        cells[str(name)] = {
            "type": cell_type,
            "bel": str(cell.bel) if cell.bel else None,
            "clocks": clocks,
            "params": params_of(cell, cell_type),
        }

    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            # a top-level port net, between the pin and its I/O buffer
            sinks = []
            for user in net.users:
                sinks.append([str(user.cell.name), str(user.port), 0])
            nets[str(name)] = {"driver": None, "sinks": sinks}
            continue
        if not driver.cell.bel:
            errors.append("unplaced driver of " + str(name))
            continue
        nets[str(name)] = {"driver": [str(driver.cell.name), str(driver.port)],
                           "sinks": net_delays(net, errors)}

    for alias, name in ctx.net_aliases:
        if alias != name and name in nets:
            aliases[str(alias)] = str(name)
except Exception:
    errors.append("script failure: " + traceback.format_exc())

dump = {
    "format": "route-delays 1",
    "chip": ctx.getChipName(),
    "unit": "ps",
    "complete": not errors,
    "errors": errors,
    "cells": cells,
    "nets": nets,
    "aliases": aliases,
}
with open(path + ".part", "w") as handle:
    json.dump(dump, handle, separators=(",", ":"))
os.replace(path + ".part", path)
arcs = sum(len(net["sinks"]) for net in nets.values())
print("route_delays: %d nets, %d connections, %d cells written to %s in %.1f s"
      % (len(nets), arcs, len(cells), path, time.time() - started))

# A raise here stops nextpnr before it writes the routed netlist and the
# bitstream configuration. TMR_DELAYS_ON_ERROR=record keeps those outputs and
# leaves the failure in the dump, which every check then refuses.
if errors:
    for line in errors[:20]:
        print("route_delays: ERROR " + line)
    if os.environ.get("TMR_DELAYS_ON_ERROR", "raise") != "record":
        raise RuntimeError("route_delays: %d errors, see above" % len(errors))
