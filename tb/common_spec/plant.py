#!/usr/bin/env python3
"""Plant each fault of a table in a copy of a unit's RTL and require its case to fail."""

import shutil
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit("usage: plant.py TABLE RTL_DIR BUILD TB_DIR [MAKE_TARGET BINARY]")
    table, rtl_dir, build, tb_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
    target_name, binary = (sys.argv[5], sys.argv[6]) if len(sys.argv) == 7 else ("build", "tb")
    rows = [line.split("\t") for line in table.read_text().splitlines() if line and not line.startswith("#")]
    caught = 0
    for number, row in enumerate(rows):
        if len(row) != 5:
            sys.exit(f"{table}: row {number + 1} needs 5 tab-separated fields")
        name, file_name, original, mutated, case = row
        work = build / f"mut_{name}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(rtl_dir, work / "rtl")
        target = work / "rtl" / file_name
        text = target.read_text()
        if text.count(original) != 1:
            print(f"{name}: line not found exactly once in {file_name}")
            return 1
        target.write_text(text.replace(original, mutated))
        build_run = subprocess.run(["make", "-C", str(tb_dir), target_name, f"BUILD={work}", f"UNIT_DIR={work / 'rtl'}"],
                                   capture_output=True, text=True)
        if build_run.returncode != 0:
            print(f"{name}: build failed")
            return 1
        try:
            run = subprocess.run([str(work / binary), f"+case={case}", "+verilator+error+limit+100"], capture_output=True, text=True, timeout=600)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "time-out"
        (work / "run.log").write_text(output)
        if f"RESULT {case} pass" in output:
            print(f"{name}: NOT caught by {case}")
            continue
        first = next((l for l in output.splitlines() if l.startswith("FAIL") or "%Fatal" in l or "%Error" in l),
                     "no result line")
        print(f"{name}: caught by {case}: {first.strip()}")
        caught += 1
    print(f"{caught} of {len(rows)} planted faults caught")
    return 0 if caught == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
