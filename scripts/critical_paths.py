#!/usr/bin/env python3
"""Print the worst path of each clock pair from nextpnr reports: ends, delay, logic and routing, spread.

  critical_paths.py REPORT.json [REPORT.json ...]
"""

import json
import sys


def summary(path):
    logic = sum(step["delay"] for step in path if step["type"] != "routing")
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    levels = sum(1 for step in path if step["type"] == "logic")
    points = [tuple(step["from"]["loc"]) for step in path] + [tuple(path[-1]["to"]["loc"])]
    span = max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in points for b in points)
    longest = max((step for step in path if step["type"] == "routing"), key=lambda s: s["delay"], default=None)
    return logic, routing, levels, span, longest


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: critical_paths.py REPORT.json ...")
    for name in sys.argv[1:]:
        try:
            report = json.load(open(name))
        except (OSError, ValueError) as error:
            sys.exit(f"critical_paths: {error}")
        paths = report.get("critical_paths")
        if not paths:
            sys.exit(f"critical_paths: no critical path in {name}")
        print(name)
        for entry in paths:
            path = entry["path"]
            if not path:
                continue
            logic, routing, levels, span, longest = summary(path)
            start, end = path[0]["from"], path[-1]["to"]
            print(f"  {entry['from']} -> {entry['to']}: {logic + routing:.2f} ns, {logic:.2f} logic "
                  f"({levels} levels), {routing:.2f} routing, ends {span} tiles apart")
            print(f"    from {start['cell']} {tuple(start['loc'])}")
            print(f"    to   {end['cell']} {tuple(end['loc'])}")
            if longest:
                print(f"    longest net {longest['delay']:.2f} ns {tuple(longest['from']['loc'])} -> "
                      f"{tuple(longest['to']['loc'])} into {longest['to']['cell']}")


if __name__ == "__main__":
    main()
