#!/usr/bin/env python3
"""Line coverage of the RTL units from Verilator coverage files."""

import argparse
import re
import stat
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNITS = ["common", "sensor", "tapcorr", "linebuf", "matcher", "median", "warp", "sdram", "phase", "link",
         "spw", "seq", "top"]
LIMIT = 90.0
MARK = "# coverage wrapper"

WRAPPER = """#!/bin/sh
{mark}
# Each run writes its own file, so runs of one binary never overwrite each other.
dir=${{COVERAGE_DIR:-{default}}}
mkdir -p "$dir"
COVERAGE_FILE="$dir/{name}_$(date +%s%N)_$$"
export COVERAGE_FILE
exec "{real}" "$@" +verilator+coverage+file+"$COVERAGE_FILE.dat"
"""


# WRAP
def wrap(binary):
    binary = Path(binary).resolve()
    if not binary.is_file():
        sys.exit(f"coverage wrap: {binary} was not built")
    with open(binary, "rb") as handle:
        head = handle.read(256)
    if MARK.encode() in head:
        return
    real = binary.with_name(binary.name + ".cov")
    binary.replace(real)
    name = binary.parent.name + "_" + binary.name
    binary.write_text(WRAPPER.format(mark=MARK, default=binary.parent / "coverage", name=name, real=real))
    binary.chmod(binary.stat().st_mode | stat.S_IXUSR | stat.S_IXGRP | stat.S_IXOTH)


# MERGE
def rtl_points(merged, out):
    """Keep the points of files under rtl/, since the annotation needs every file it names."""
    rtl = ROOT / "rtl"
    kept = []
    for line in merged.read_text(errors="surrogateescape").splitlines(keepends=True):
        match = re.search("\x01f\x02([^\x01']*)", line)
        if match is None:
            if line.startswith("#"):
                kept.append(line)
            continue
        path = Path(match.group(1))
        if not path.is_absolute():
            path = ROOT / path
        if rtl in path.resolve().parents:
            kept.append(line)
    out.write_text("".join(kept), errors="surrogateescape")


def merge(data, out):
    files = sorted(Path(data).glob("*.dat"))
    if not files:
        sys.exit(f"coverage: no coverage files in {data}")
    (out / "inputs.txt").write_text("".join(f"{f}\n" for f in files))
    merged, rtl, info = out / "merged.dat", out / "rtl.dat", out / "rtl.info"
    subprocess.run(["verilator_coverage", "--write", str(merged), *map(str, files)], check=True,
                   stdout=subprocess.DEVNULL)
    rtl_points(merged, rtl)
    subprocess.run(["verilator_coverage", "--write-info", str(info), str(rtl)], check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["verilator_coverage", "--annotate", str(out / "annotated"), "--annotate-min", "1", str(rtl)],
                   check=True, stdout=subprocess.DEVNULL, cwd=ROOT)
    return info, len(files)


def read_info(info):
    lines = defaultdict(dict)
    source = None
    for text in Path(info).read_text().splitlines():
        if text.startswith("SF:"):
            source = Path(text[3:])
            if not source.is_absolute():
                source = (ROOT / source).resolve()
        elif text.startswith("DA:"):
            number, count = text[3:].split(",")[:2]
            current = lines[source].get(int(number), 0)
            lines[source][int(number)] = max(current, int(count))
        elif text.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "end_of_record")) or not text:
            continue
        else:
            sys.exit(f"coverage: unparsed line in {info}: {text}")
    return lines


def unit_files(unit):
    listed = (ROOT / "rtl" / unit / "files.f").read_text().split()
    return [(ROOT / name).resolve() for name in listed]


# REPORT
def report(info, inputs, out):
    lines = read_info(info)
    table, failures, uncovered = [], [], []
    for unit in UNITS:
        total = hit = 0
        silent, unmeasured = [], []
        for path in unit_files(unit):
            points = lines.get(path)
            if not points:
                silent.append(path.name)
                if re.search(r"\balways(_ff|_comb|_latch)?\b", path.read_text()):
                    unmeasured.append(f"{unit}: {path.name} has processes but no coverage data")
                continue
            total += len(points)
            hit += sum(1 for count in points.values() if count > 0)
            source = path.read_text().splitlines()
            for number in sorted(n for n, count in points.items() if count == 0):
                text = source[number - 1].strip() if number <= len(source) else ""
                uncovered.append(f"{path.relative_to(ROOT)}:{number}: {text}")
        percent = 100.0 * hit / total if total else 0.0
        table.append((unit, hit, total, percent, silent))
        if total == 0:
            failures.append(f"{unit}: no coverage data")
            continue
        failures += unmeasured
        if percent < LIMIT:
            failures.append(f"{unit}: {percent:.1f}% of lines, under {LIMIT:.0f}%")

    others = sorted(p for p in lines if ROOT / "rtl" in p.parents and p.parent.name not in UNITS)
    rows = ["| Unit | Lines hit | Lines | Coverage | Files without coverage points |",
            "|---|---|---|---|---|"]
    for unit, hit, total, percent, silent in table:
        rows.append(f"| {unit} | {hit:,} | {total:,} | {percent:.1f}% | {', '.join(silent) or '-'} |")
    all_hit, all_total = sum(r[1] for r in table), sum(r[2] for r in table)
    rows.append(f"| all units | {all_hit:,} | {all_total:,} | {100.0 * all_hit / max(all_total, 1):.1f}% | |")
    summary = "\n".join(rows)

    (out / "units.md").write_text(summary + "\n")
    (out / "uncovered.txt").write_text("".join(f"{line}\n" for line in uncovered))
    print(f"{inputs} coverage files merged")
    print(summary)
    for path in others:
        points = lines[path]
        hit = sum(1 for count in points.values() if count > 0)
        print(f"not a unit: {path.relative_to(ROOT)} {hit} of {len(points)} lines")
    print(f"{len(uncovered)} lines not hit, listed in {out / 'uncovered.txt'}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


# SELF-TEST INPUTS
# Ten lines in every listed file, all hit in the good case. The bad case hits
# eight of ten in common, leaves median out and drops one warp file.
def selftest(out):
    out.mkdir(parents=True, exist_ok=True)
    good, bad = ["TN:selftest"], ["TN:selftest"]
    for unit in UNITS:
        for path in unit_files(unit):
            name = path.relative_to(ROOT)
            good += [f"SF:{name}"] + [f"DA:{10 + n},3" for n in range(10)] + ["end_of_record"]
            if unit == "median" or path.name == "diff_writer.sv":
                continue
            hits = [0, 0] + [3] * 8 if unit == "common" else [0] + [5] * 9
            bad += [f"SF:{name}"] + [f"DA:{10 + n},{h}" for n, h in enumerate(hits)] + ["end_of_record"]
    (out / "pass.info").write_text("\n".join(good) + "\n")
    (out / "fail.info").write_text("\n".join(bad) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapping = commands.add_parser("wrap", help="make a Verilator binary write its own coverage file per run")
    wrapping.add_argument("binary")
    reporting = commands.add_parser("report", help="merge the coverage files and write the per-unit table")
    reporting.add_argument("data", help="folder of coverage files, or one lcov file")
    reporting.add_argument("out", help="output folder")
    inputs = commands.add_parser("selftest", help="write a good and a bad lcov file for the report's self-test")
    inputs.add_argument("out")
    args = parser.parse_args()

    if args.command == "selftest":
        selftest(Path(args.out))
        return 0

    if args.command == "wrap":
        wrap(args.binary)
        return 0
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.data.endswith(".info"):
        return report(args.data, 1, out)
    info, inputs = merge(args.data, out)
    return report(info, inputs, out)


if __name__ == "__main__":
    sys.exit(main())
