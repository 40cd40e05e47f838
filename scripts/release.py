#!/usr/bin/env python3
"""Run every release stage outside CI and keep one line per stage.

  release.py BUILD_DIR [--jobs N]

Place and route takes one core per seed and the simulations take the rest, so
the stages after synthesis run side by side in two lanes. The bitstream waits
for place and route. Every stage runs even when an earlier one fails, and the
run fails when any stage fails or cannot run.
"""

import argparse
import os
import subprocess
import sys
import threading
import time

LANES = [
    ["pnr", "bit"],
    ["sim-full", "upsets", "coverage", "gate", "sim-4state"],
]


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
        return commit + (" with local changes" if dirty else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def run_stage(stage, logs, results):
    start = time.time()
    with open(os.path.join(logs, f"release-{stage}.log"), "w") as log:
        code = subprocess.run(["make", stage], stdout=log, stderr=subprocess.STDOUT).returncode
    results[stage] = (code, time.time() - start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    args = parser.parse_args()
    logs = os.path.join(args.build, "release")
    os.makedirs(logs, exist_ok=True)
    results = {}

    run_stage("synth", logs, results)
    if results["synth"][0] == 0:
        lanes = [threading.Thread(target=lambda lane=lane: [run_stage(s, logs, results) for s in lane])
                 for lane in LANES]
        for lane in lanes:
            lane.start()
        for lane in lanes:
            lane.join()

    lines = [f"release run on commit {git_commit()}"]
    failed = False
    for stage in ["synth"] + [s for lane in LANES for s in lane]:
        if stage not in results:
            lines.append(f"{stage:12s} NOT RUN")
            failed = True
            continue
        code, seconds = results[stage]
        failed |= code != 0
        lines.append(f"{stage:12s} {'pass' if code == 0 else 'FAIL'}  {seconds / 60:6.1f} min  "
                     f"(build/release/release-{stage}.log)")
    with open(os.path.join(logs, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
