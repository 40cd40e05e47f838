#!/usr/bin/env python3
"""Run every SDRAM subsystem case and report N passed, N failed."""

import subprocess
import sys
from pathlib import Path

TIMEOUT = 600


def run(binary, name):
    if not binary.is_file():
        return False, f"{binary} missing"
    try:
        result = subprocess.run([str(binary), f"+test={name}"], capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or f"PASS {name}" not in lines:
        detail = [l for l in lines if l.startswith("ERROR") or "%Fatal" in l or "%Error" in l]
        return False, "; ".join(detail[:4]) or f"exit {result.returncode}"
    summary = next((l for l in lines if l.startswith(f"{name}:")), "")
    extra = [l for l in lines if l.startswith(("refreshes ", "bandwidth ", "upsets ", "bursts "))]
    return True, " ".join([summary] + extra)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: run_tests.py BUILD TEST...")
    build = Path(sys.argv[1])
    passed = failed = 0
    cases = [(build / "full" / "tb_sdram", "init")]
    for arg in sys.argv[2:]:
        variant, _, name = arg.rpartition("/")
        cases.append((build / (variant or "short") / "tb_sdram", name))
    for binary, name in cases:
        ok, text = run(binary, name)
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
