#!/usr/bin/env python3
"""Check the timing budget of every pin group on the routed design."""

import argparse
import csv
import re
import sys

from routed_paths import CellTiming, Dump, Paths

FIGURE = re.compile(r"^``(\w+)``\s+(-?[\d.]+) (ns|steps)\b")
SDRAM_COMMANDS = ("cs_n", "ras_n", "cas_n", "we_n", "dqm", "ba", "a")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def number(text):
    text = str(text).strip()
    return int(text, 2) if re.fullmatch(r"[01]{9,}", text) else int(float(text))


class Pins:
    def __init__(self, dump, timing, rows, figures):
        self.dump = dump
        self.timing = timing
        self.rows = {row["port"]: row for row in rows}
        self.figures = figures
        self.paths = Paths(dump, timing)
        self.failures = []
        self.results = []

    # LOOKUP
    def figure(self, name):
        if name not in self.figures:
            raise SystemExit("check_io: figure %s is not in the I/O timing note" % name)
        return self.figures[name]

    def pad(self, port):
        cell = port + "$tr_io"
        if cell not in self.dump.cells:
            self.failures.append("%s: no I/O buffer in the routed design" % port)
            return None
        return cell

    def iologic(self, port):
        cell = port + "$tr_io$IOL"
        return cell if cell in self.dump.cells else None

    def input_net(self, cell, pin):
        return self.dump.inputs.get(cell, {}).get(pin)

    def route(self, cell, pin):
        net = self.input_net(cell, pin)
        return (net, self.dump.route[(net, cell, pin)] / 1000.0) if net else (None, None)

    def clock(self, cell, pin="CLK"):
        # clock net and its routed delay from the last spine wire
        net, delay = self.route(cell, pin)
        return net, delay

    def buffer(self, port, corner, direction):
        # output or input buffer of the pin's I/O standard, worst (max) or best (min) corner
        kind = "PIO:IOTYPE=" + self.rows[port]["io_type"]
        entries = self.timing.paths.get(kind)
        if entries is None:
            raise SystemExit("check_io: no timing of %s in the Trellis database" % kind)
        key = {"out": ("PADDO", "PAD"), "enable": ("PADDT", "PAD"), "in": ("PAD", "PADDI")}[direction]
        delays = self.timing.corners[kind][key]
        return (delays[-1] if corner == "max" else delays[0]) / 1000.0

    def cell_path(self, cell, source, target, corner="max"):
        kind = self.timing.kind_of(self.dump, cell)
        delays = self.timing.corners.get(kind, {}).get((source, target))
        if delays is None:
            raise SystemExit("check_io: no %s to %s arc of %s in the Trellis database" % (source, target, kind))
        return (delays[-1] if corner == "max" else delays[0]) / 1000.0

    def result(self, group, item, value, budget, unit="ns", below=True):
        met = value <= budget if below else value >= budget
        self.results.append((group, item, value, budget, met))
        if not met:
            relation = "above" if below else "below"
            self.failures.append("%s: %s is %.3f %s, %s its budget of %.3f %s" % (group, item, value, unit, relation, budget, unit))

    def clock_named(self, net, name):
        return net is not None and re.search(r"(^|[$.])%s($|[$.\[])" % re.escape(name), net) is not None

    def pll_lag(self):
        # CLKOS2 behind CLKOS of PLL A, from its settings
        plls = [c for c, v in self.dump.cells.items() if v["type"] == "EHXPLLL" and "CLKOS2" in self.dump.outputs.get(c, {})]
        if len(plls) != 1:
            self.failures.append("SDRAM: the PLL with the capture clock was not found")
            return None
        params = self.dump.cells[plls[0]]["params"]
        vco = 25.0 * number(params["CLKFB_DIV"]) * number(params[params.get("FEEDBK_PATH", "CLKOP") + "_DIV"]) \
            / number(params["CLKI_DIV"])

        def phase(out):
            divide = number(params[out + "_DIV"])
            return (number(params[out + "_CPHASE"]) - (divide - 1) + number(params[out + "_FPHASE"]) / 8.0) * 1000.0 / vco

        return phase("CLKOS2") - phase("CLKOS"), 1000.0 / vco * number(params["CLKOS_DIV"])

    # OUTPUT PATHS
    def output_driver(self, port):
        """(kind, register cell, delay to the pin max and min) of an output or its enable."""
        pad = self.pad(port)
        if pad is None:
            return None
        io_register = self.iologic(port)
        if self.input_net(pad, "IOLDO") and io_register:
            net, route = self.route(pad, "IOLDO")
            clock_net, arrival = self.clock(io_register, "ECLK") if self.input_net(io_register, "ECLK") \
                else self.clock(io_register)
            mode = self.timing.kind_of(self.dump, io_register)
            source = "ECLK" if mode.endswith("ODDRX2F") else "CLK"
            late = arrival + self.cell_path(io_register, source, "IOLDO") + route + self.buffer(port, "max", "out")
            early = arrival + self.cell_path(io_register, source, "IOLDO", "min") + route + self.buffer(port, "min", "out")
            return mode, io_register, clock_net, late, early
        net, route = self.route(pad, "I")
        if net is None:
            self.failures.append("%s: output buffer has no driver" % port)
            return None
        register, pin = self.dump.driver(net)
        if self.dump.type_of(register) != "TRELLIS_FF":
            self.failures.append("%s: driven by %s %s, not by a register" % (port, self.dump.type_of(register), register))
            return None
        clock_net, arrival = self.clock(register)
        clock_to_out = self.timing.path("SLOGICB", "CLK", "Q") / 1000.0
        late = arrival + clock_to_out + route + self.buffer(port, "max", "out")
        early = arrival + clock_to_out + route + self.buffer(port, "min", "out")
        return "fabric", register, clock_net, late, early

    def enable_path(self, port):
        pad = self.pad(port)
        net, route = self.route(pad, "T")
        if net is None:
            return None
        cell, _ = self.dump.driver(net)
        total = route
        if self.dump.type_of(cell) == "TRELLIS_COMB":
            # the inverter that nextpnr puts in front of T
            inputs = self.dump.inputs.get(cell, {})
            upstream = [(pin, n) for pin, n in inputs.items() if self.dump.driver(n)]
            if len(upstream) != 1:
                self.failures.append("%s: output enable through logic" % port)
                return None
            pin, net = upstream[0]
            total += self.timing.path("SLOGICB", pin, "F") / 1000.0 + self.dump.route[(net, cell, pin)] / 1000.0
            cell, _ = self.dump.driver(net)
        if self.dump.type_of(cell) != "TRELLIS_FF":
            self.failures.append("%s: output enable not from a register" % port)
            return None
        _, arrival = self.clock(cell)
        clock_to_out = self.timing.path("SLOGICB", "CLK", "Q") / 1000.0
        return (arrival + clock_to_out + total + self.buffer(port, "max", "enable"),
                arrival + clock_to_out + total + self.buffer(port, "min", "enable"))

    # GROUPS
    def sdram(self, group, prefix):
        ports = [p for p, row in self.rows.items() if row["interface"] == group]
        clock = self.output_driver(prefix + "clk")
        if clock is None:
            return
        mode, _, clock_net, clock_late, clock_early = clock
        if not mode.endswith("ODDRX1F") or not self.clock_named(clock_net, "clk_sys"):
            self.failures.append("%s: %sclk is not an ODDRX1F on clk_sys (%s on %s)" % (group, prefix, mode, clock_net))
        half = 5.0
        t_is, t_ih, match = self.figure("t_is"), self.figure("t_ih"), self.figure("board_sdram_match")

        # commands, address and mask in I/O registers
        setup, hold = [], []
        for port in ports:
            name = re.sub(r"\[\d+\]$", "", port[len(prefix):])
            if name not in SDRAM_COMMANDS:
                continue
            found = self.output_driver(port)
            if found is None:
                continue
            mode, _, clock_net, late, early = found
            if not mode.endswith("OREG") or not self.clock_named(clock_net, "clk_sys"):
                self.failures.append("%s: %s is not in an output register on clk_sys (%s on %s)" % (group, port, mode, clock_net))
            setup.append((half + clock_early - late - match - t_is, port))
            hold.append((half + early - clock_late - match - t_ih, port))
        self.margins(group + " command", setup, hold)

        # write data and enable from fabric registers next to the pad
        setup, hold = [], []
        for port in ports:
            if not port.startswith(prefix + "dq["):
                continue
            found = self.output_driver(port)
            enable = self.enable_path(port)
            if found is None or enable is None:
                continue
            mode, register, clock_net, late, early = found
            if not self.clock_named(clock_net, "clk_sys"):
                self.failures.append("%s: %s write data not on clk_sys (%s)" % (group, port, clock_net))
            for name, (worst, best) in (("data", (late, early)), ("enable", enable)):
                setup.append((half + clock_early - worst - match - t_is, "%s %s" % (port, name)))
                hold.append((half + best - clock_late - match - t_ih, "%s %s" % (port, name)))
        self.margins(group + " write data", setup, hold)

        # read capture in clk_sdr, then into clk_sys
        lag = self.pll_lag()
        if lag is None:
            return
        lag, period = lag
        t_ac, t_oh = self.figure("t_ac"), self.figure("t_oh")
        flight = self.figure("board_sdram_clock") + self.figure("board_sdram_data")
        setup, hold, transfer = [], [], []
        for port in ports:
            if not port.startswith(prefix + "dq["):
                continue
            register = self.iologic(port)
            if register is None or self.timing.kind_of(self.dump, register) != "IOLOGIC:MODE=IREG":
                self.failures.append("%s: %s read data not in an input register" % (group, port))
                continue
            clock_net, arrival = self.clock(register)
            if not self.clock_named(clock_net, "clk_sdr"):
                self.failures.append("%s: %s input register not on clk_sdr (%s)" % (group, port, clock_net))
            net, route = self.route(register, "PADDI") if self.input_net(register, "PADDI") else self.route(register, "DI")
            valid_from = -half + clock_late + t_ac + flight
            valid_to = half + clock_early + t_oh + flight
            capture = lag + arrival
            setup.append((capture - valid_from - self.buffer(port, "max", "in") - route
                           - self.timing.setups["IOLOGIC:MODE=IREG"]["DI"] / 1000.0, port))
            hold.append((valid_to + self.buffer(port, "min", "in") + route - capture
                         - self.timing.holds["IOLOGIC:MODE=IREG"]["DI"] / 1000.0, port))
            out = self.dump.outputs.get(register, {}).get("INFF")
            if out is None:
                self.failures.append("%s: %s input register drives no fabric register" % (group, port))
                continue
            for sink, _ in self.dump.sinks(out):
                found = self.paths.to_cell(sink, {register})
                if found is None:
                    self.failures.append("%s: no routed path from %s to %s" % (group, register, sink))
                    continue
                transfer.append((found[0] / 1000.0, "%s to %s" % (port, sink)))
        self.margins(group + " read capture", setup, hold)
        if transfer:
            worst = max(transfer)
            self.result(group + " read transfer", "worst path (%s)" % worst[1], worst[0], period - lag)
        else:
            self.failures.append("%s: no read transfer into clk_sys found" % group)

    def margins(self, group, setup, hold):
        if not setup:
            self.failures.append("%s: no pin found" % group)
            return
        worst = min(setup)
        self.result(group, "setup margin (%s)" % worst[1], worst[0], 0.0, below=False)
        worst = min(hold)
        self.result(group, "hold margin (%s)" % worst[1], worst[0], 0.0, below=False)

    def edge_clock(self, register):
        # the bank edge clock buffer and the pad behind its ECLKSYNCB
        net = self.input_net(register, "ECLK")
        driver = self.dump.driver(net) if net else None
        if driver is None or self.dump.type_of(driver[0]) != "TRELLIS_ECLKBUF":
            return None, None
        upstream = self.input_net(driver[0], "ECLKI")
        sync = self.dump.driver(upstream)
        if sync is None or self.dump.type_of(sync[0]) != "ECLKSYNCB":
            return net, None
        source = self.dump.driver(self.input_net(sync[0], "ECLKI"))
        return net, source

    def capture(self, group, port, clock, edge_clock_pad=None):
        register = self.iologic(port)
        if register is None or not self.timing.kind_of(self.dump, register).endswith("IDDRX2F"):
            self.failures.append("%s: %s is not captured by an IDDRX2F" % (group, port))
            return None
        clock_net, _ = self.clock(register)
        if not self.clock_named(clock_net, clock):
            self.failures.append("%s: %s IDDRX2F not on %s (%s)" % (group, port, clock, clock_net))
        eclk, source = self.edge_clock(register)
        if eclk is None:
            self.failures.append("%s: %s IDDRX2F not on a bank edge clock" % (group, port))
            return None
        if edge_clock_pad and (source is None or source[0] != edge_clock_pad + "$tr_io"):
            self.failures.append("%s: %s edge clock does not come from %s" % (group, port, edge_clock_pad))
        net, route = self.route(register, "PADDI") if self.input_net(register, "PADDI") else self.route(register, "DI")
        if net is None:
            self.failures.append("%s: %s has no data input" % (group, port))
            return None
        driver = self.dump.driver(net)
        if driver is None or driver[0] not in (port + "$tr_io", register):
            self.failures.append("%s: %s data reaches the IDDRX2F through %s" % (group, port, driver))
        _, eclk_arrival = self.route(register, "ECLK")
        return route - eclk_arrival, register

    def sensor(self, group):
        ports = sorted(p for p, row in self.rows.items() if row["interface"] == group and p.startswith("sen_data"))
        aperture = (self.timing.setups["IOLOGIC:MODE=IDDRX2F"]["DI"] + self.timing.holds["IOLOGIC:MODE=IDDRX2F"]["DI"]) / 1000.0
        offsets = []
        for port in ports:
            found = self.capture(group, port, "clk_sensor", "sen_clk")
            if found is None:
                continue
            offset, register = found
            params = self.dump.cells[register]["params"]
            if "DELAY.DEL_VALUE" not in params or any(self.input_net(register, pin) is None for pin in ("LOADN", "MOVE", "DIRECTION")):
                self.failures.append("%s: %s has no delay line under control of the eye search" % (group, port))
            offsets.append(offset)
        if offsets:
            bit = self.figure("sensor_bit")
            reach = self.figure("delay_steps") * self.figure("delay_step")
            eye = bit - self.figure("sensor_eye_loss") - aperture
            self.result(group, "delay range short of a bit period, against the eye", bit - reach, eye)
            self.results.append((group, "spread of data against edge clock over %d lanes" % len(offsets),
                                 max(offsets) - min(offsets), None, True))
        for port in ("sen_reset_n", "sen_trigger"):
            found = self.output_driver(port)
            if found and found[0] not in ("fabric",) and not found[0].endswith("OREG"):
                self.failures.append("%s: %s not driven by a register" % (group, port))

    def link(self, group):
        ports = sorted(p for p, row in self.rows.items() if row["interface"] == group and row["direction"] == "out")
        pins = {}
        for port in ports:
            found = self.output_driver(port)
            if found is None:
                continue
            mode, register, clock_net, late, early = found
            if not mode.endswith("ODDRX2F"):
                self.failures.append("%s: %s is not driven by an ODDRX2F (%s)" % (group, port, mode))
                continue
            if self.edge_clock(register)[0] is None:
                self.failures.append("%s: %s ODDRX2F not on a bank edge clock" % (group, port))
            pins[port] = (late, early)
        if "lnk_clk" in pins:
            late_clock, early_clock = pins.pop("lnk_clk")
            budget = self.figure("link_bit") / 2 - self.figure("link_receiver_aperture") / 2 - self.figure("link_board_skew")
            skew = max([max(late - early_clock, late_clock - early) for late, early in pins.values()] or [0.0])
            self.result(group, "lane to clock skew at the pins", skew, budget)
        elif ports:
            self.failures.append("%s: lnk_clk not found" % group)
        for port in sorted(p for p, row in self.rows.items() if row["interface"] == group and row["direction"] == "in"):
            self.capture(group, port, "clk_io")

    def spacewire(self, group):
        sample = self.figure("spw_sample")
        aperture = (self.timing.setups["IOLOGIC:MODE=IDDRX2F"]["DI"] + self.timing.holds["IOLOGIC:MODE=IDDRX2F"]["DI"]) / 1000.0
        inputs = [self.capture(group, port, "clk_io") for port in ("spw_din", "spw_sin")]
        if all(inputs):
            skew = abs(inputs[0][0] - inputs[1][0])
            self.result(group, "data to strobe skew in", skew, sample - self.figure("spw_external_skew") - aperture)
        outputs = [self.output_driver(port) for port in ("spw_dout", "spw_sout")]
        if all(outputs):
            skew = max(outputs[0][3] - outputs[1][4], outputs[1][3] - outputs[0][4])
            self.result(group, "data to strobe skew out", skew, self.figure("spw_output_skew"))

    def oscillator(self, group):
        pad = self.pad("osc_25m")
        if pad is None:
            return
        net = self.dump.outputs.get(pad, {}).get("O")
        sinks = [self.dump.type_of(cell) for cell, _ in self.dump.sinks(net)] if net else []
        if not sinks or set(sinks) != {"EHXPLLL"}:
            self.failures.append("%s: osc_25m does not reach the PLLs alone (%s)" % (group, sinks))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="delay dump of syn/route_delays.py")
    parser.add_argument("--pins", default="constraints/pins.csv")
    parser.add_argument("--figures", default="doc/spec/io_timing.rst", help="the note that gives the assumed figures")
    parser.add_argument("--groups", default="clock,sensor,link,spacewire,sdram_a,sdram_b")
    args = parser.parse_args()

    with open(args.pins, newline="") as handle:
        rows = [row for row in csv.DictReader(handle)]
    groups = args.groups.split(",")
    rows = [row for row in rows if row["interface"] in groups]
    dump = Dump(args.dump)
    timing = CellTiming()
    pins = Pins(dump, timing, rows, read_figures(args.figures))
    for row in rows:
        pins.pad(row["port"])

    for group in groups:
        if group == "clock":
            pins.oscillator(group)
        elif group == "sensor":
            pins.sensor(group)
        elif group == "link":
            pins.link(group)
        elif group == "spacewire":
            pins.spacewire(group)
        elif group.startswith("sdram_"):
            pins.sdram(group, "sd" + group[-1] + "_")
        else:
            raise SystemExit("check_io: no budget for pin group %s" % group)

    for group, item, value, budget, met in pins.results:
        limit = "" if budget is None else ", budget %.3f ns" % budget
        print("check_io: %-22s %-62s %7.3f ns%s" % (group, item[:62], value, limit))
    for failure in pins.failures:
        print("check_io: FAIL " + failure)
    print("check_io: %d figures checked, %d failures" % (sum(1 for r in pins.results if r[3] is not None), len(pins.failures)))
    return 1 if pins.failures else 0


if __name__ == "__main__":
    sys.exit(main())
