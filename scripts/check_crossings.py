#!/usr/bin/env python3
"""Check every listed clock-domain crossing against its bound in the routed delays."""

import argparse
import collections
import csv
import sys

import crossings
from routed_paths import CellTiming, Dump, Paths

KEY = ["kind", "from", "to", "destination", "bits", "source", "stages", "copy"]


def read_list(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def pad_of(netlist, cell):
    # the port that an I/O cell register samples or drives
    for port in ("DI", "Q"):
        bit = netlist.bit(cell, port)
        if bit in netlist.port_bits:
            return netlist.port_bits[bit]
        for sink, pin in netlist.sinks.get(bit, []):
            if netlist.type_of(sink) == "$_TBUF_":
                out = netlist.bit(sink, "Y")
                if out in netlist.port_bits:
                    return netlist.port_bits[out]
    return None


class Cells:
    """Cells of the routed netlist that hold a cell of the synthesized one."""

    def __init__(self, netlist, dump):
        self.netlist = netlist
        self.dump = dump
        self.parts = collections.defaultdict(list)
        for name in dump.cells:
            if "$" in name:
                self.parts[name.split("$", 1)[0]].append(name)

    def of(self, cell, reading=True):
        if cell in self.dump.cells:
            return [cell]
        kind = self.netlist.type_of(cell)
        if kind == "TRELLIS_DPR16X4":
            parts = self.parts.get(cell, [])
            return [p for p in parts if "$DPRAM_COMB" in p] if reading else parts
        if kind == "TRELLIS_FF" and "syn_useioff" in self.netlist.cells[cell].get("attributes", {}):
            pad = pad_of(self.netlist, cell)
            if pad and pad + "$tr_io$IOL" in self.dump.cells:
                return [pad + "$tr_io$IOL"]
        return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="delay dump of syn/route_delays.py")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("list", help="the committed crossing list")
    parser.add_argument("--lpf")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--waivers")
    parser.add_argument("--report", help="write each row's worst delay here (CSV)")
    args = parser.parse_args()

    listed = read_list(args.list)
    analysis, rows = crossings.analyse(args.netlist, crossings.input_clocks(args.lpf, args.clock), args.rtl, args.waivers)
    failures = ["unclassified crossing: " + failure for failure in analysis.failures]

    # The list must name exactly the crossings of this netlist.
    listed_keys = {tuple(str(row[k]) for k in KEY): row for row in listed}
    found_keys = {tuple(str(row[k]) for k in KEY): row for row in rows}
    for key in sorted(set(found_keys) - set(listed_keys)):
        failures.append("crossing not in the list: %s" % ",".join(key))
    for key in sorted(set(listed_keys) - set(found_keys)):
        failures.append("listed crossing not in the netlist: %s" % ",".join(key))

    dump = Dump(args.dump)
    paths = Paths(dump, CellTiming())
    cells = Cells(analysis.netlist, dump)
    report = []
    for key, row in sorted(found_keys.items()):
        if key not in listed_keys:
            continue
        bound = float(listed_keys[key]["bound_ns"]) * 1000.0
        delays = []
        for entry in row["entries"]:
            sinks = cells.of(entry["cell"], reading=False)
            sources = set()
            for source in entry["sources"]:
                sources.update(cells.of(source))
            where = "%s (%s) of %s" % (entry["destination"], entry["port"], ",".join(key[:4]))
            if not sinks or not sources:
                failures.append("not found in the routed netlist: %s" % where)
                continue
            worst = None
            for sink in sinks:
                found = paths.to_cell(sink, sources)
                if found and (worst is None or found[0] > worst[0]):
                    worst = found
            if worst is None:
                failures.append("no routed path from %s to %s" % (" ".join(sorted(sources))[:200], where))
                continue
            delays.append((worst[0], entry["destination"], worst))
        if not delays:
            continue
        delay, destination, worst = max(delays)
        skew = delay - min(d[0] for d in delays)
        status = "met" if delay <= bound else "MISSED"
        report.append({"kind": row["kind"], "from": row["from"], "to": row["to"], "destination": row["destination"],
                       "worst_ns": "%.3f" % (delay / 1000.0), "skew_ns": "%.3f" % (skew / 1000.0),
                       "bound_ns": "%.3f" % (bound / 1000.0), "status": status})
        if delay > bound:
            failures.append("bound missed: %s %s -> %s %s, %.3f ns on %s against %.3f ns"
                            % (row["kind"], row["from"], row["to"], row["destination"][:120], delay / 1000.0,
                               " > ".join(worst[2]), bound / 1000.0))

    if args.report:
        with open(args.report, "w", newline="") as handle:
            writer = csv.DictWriter(handle, ["kind", "from", "to", "destination", "worst_ns", "skew_ns", "bound_ns", "status"])
            writer.writeheader()
            writer.writerows(report)

    tight = sorted(report, key=lambda r: float(r["bound_ns"]) - float(r["worst_ns"]))[:5]
    for row in tight:
        print("check_crossings: %-18s %s -> %s %-60s worst %s ns, bound %s ns"
              % (row["kind"], row["from"], row["to"], row["destination"][:60], row["worst_ns"], row["bound_ns"]))
    met = sum(1 for row in report if row["status"] == "met")
    print("check_crossings: %d of %d listed crossings measured, %d within their bounds" % (len(report), len(listed), met))
    for failure in failures:
        print("check_crossings: FAIL " + failure)
    return 1 if failures or len(report) != len(listed) else 0


if __name__ == "__main__":
    sys.exit(main())
