#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 reports of several seeds: utilisation, clocks against targets."""

import json
import re
import sys
from pathlib import Path

TARGETS = {"clk_core": 125.0, "clk_sys": 100.0, "clk_sdr": 100.0, "clk_io": 75.0, "eclk_io": 150.0,
           "clk_sensor": 75.0}


def clock_key(name):
    for key in TARGETS:
        if key in name:
            return key
    return None


def main():
    folder = Path(sys.argv[1])
    seeds = sys.argv[2:]
    failed = False
    for seed in seeds:
        report = folder / f"report_{seed}.json"
        log = folder / f"seed_{seed}.log"
        if not report.is_file():
            print(f"seed {seed}: no report (see {log})")
            failed = True
            continue
        data = json.loads(report.read_text())
        print(f"seed {seed}:")
        for kind, use in sorted(data.get("utilization", {}).items()):
            if use["used"]:
                print(f"  {kind:14s} {use['used']:6d} / {use['available']}")
        for clock, fmax in sorted(data.get("fmax", {}).items()):
            key = clock_key(clock)
            target = fmax.get("constraint", TARGETS.get(key, 0.0))
            achieved = fmax["achieved"]
            verdict = "met" if achieved >= target else "MISSED"
            failed |= achieved < target
            print(f"  {clock:40s} {achieved:7.2f} MHz against {target:7.2f}  {verdict}")
        text = log.read_text() if log.is_file() else ""
        if "ERROR" in text or "Program finished normally." not in text:
            print(f"  run did not finish cleanly, see {log}")
            failed = True
        # nextpnr prints its hold count only when it is not zero
        holds = re.findall(r"(\d+) Hold/min time violations", text)
        if holds:
            print(f"  {holds[-1]} hold violations reported")
            failed = True
        elif "Max frequency for clock" in text and "Routing complete" in text:
            print("  no hold violation reported after routing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
