#!/usr/bin/env python3
"""Planted bugs: draw rows into the committed table, or run every row and require a catch.

  mutants.py draw N SEED    add N rows drawn from the design with the given seed
  mutants.py run [ID ...]   apply each row to a copy of the tree and run its check

A row whose equivalent column gives a reason is listed and not run.

A row names a file, the original text of one line, an operator from the fixed
list below, the mutated text and the check that must fail. The line is found by
its text, so the fault follows the line if it moves.
"""

import csv
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests/cases/mutants.csv"
BUILD = ROOT / "build/mutants"
FIELDS = ["id", "file", "original", "operator", "mutated", "check", "equivalent"]

# Fixed operator list: name, pattern, replacement.
OPERATORS = [
    ("rel_lt_le", r"(?<![<>=!])<(?![<=])", "<="),
    ("rel_le_lt", r"<=(?!=)", "<"),
    ("rel_eq_ne", r"==", "!="),
    ("rel_ne_eq", r"!=", "=="),
    ("arith_add_sub", r"(?<![+])\+(?![+:=])", "-"),
    ("arith_sub_add", r"(?<![-])-(?![-:>=])", "+"),
    ("logic_and_or", r"&&", "||"),
    ("logic_or_and", r"\|\|", "&&"),
    ("const_inc", r"(?<![\w'.])(\d+)(?![\w'.])", None),
    ("csv_bank_pin", None, None),
    ("lpf_frequency", r"(\d+\.\d+) MHZ", None),
]

# Which check must catch a fault in which part of the tree.
CHECKS = [
    ("rtl/matcher/", "make -C tb/matcher test BUILD={build}/unit"),
    ("rtl/linebuf/", "make -C tb/linebuf test BUILD={build}/unit"),
    ("rtl/median/", "make -C tb/median test BUILD={build}/unit"),
    ("rtl/warp/", "make -C tb/warp -j6 test BUILD={build}/unit"),
    ("rtl/sensor/", "make -C tb/sensor test BUILD={build}/unit"),
    ("rtl/tapcorr/", "make -C tb/tapcorr test BUILD={build}/unit"),
    ("rtl/sdram/", "make -C tb/sdram test BUILD={build}/unit"),
    ("rtl/phase/", "make -C tb/phase test BUILD={build}/unit"),
    ("rtl/link/", "make -C tb/link test BUILD={build}/unit"),
    ("rtl/seq/", "make -C tb/seq test BUILD={build}/unit"),
    ("rtl/spw/", "make -C tb/spw test BUILD={build}/unit"),
    ("constraints/pins.csv", "python3 scripts/check_pins.py"),
    ("constraints/", "python3 scripts/check_pins.py"),
    ("syn/", "make synth BUILD={build}"),
]

SKIP_LINE = re.compile(r"^\s*(//|#|module|endmodule|parameter|localparam|input|output|inout|logic|typedef|`)"
                       r"|\blogic\s*\[|\bwire\b|\bgenvar\b|\$display|\$error|\$fatal")


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def load():
    if not TABLE.is_file():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def mutate(line, operator, rng):
    name, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    if name == "csv_bank_pin":
        cells = line.split(",")
        cells[1], cells[2] = (cells[2], cells[1]) if cells[2] else (cells[1], cells[2])
        return ",".join(cells) if cells[2] else None
    matches = list(re.finditer(pattern, line))
    if name.startswith(("rel_", "logic_")):
        # only operators inside parentheses, never a nonblocking assignment
        matches = [m for m in matches if line[:m.start()].count("(") > line[:m.start()].count(")")]
    if not matches:
        return None
    match = rng.choice(matches)
    if name == "const_inc":
        new = str(int(match.group(1)) + 1)
    elif name == "lpf_frequency":
        new = f"{float(match.group(1)) * 0.5:.1f} MHZ"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def candidates(path):
    if path.endswith(".csv"):
        return ["csv_bank_pin"]
    if path.endswith(".lpf"):
        return ["lpf_frequency"]
    return [op[0] for op in OPERATORS if op[0] not in ("csv_bank_pin", "lpf_frequency")]


def draw(count, seed):
    rng = random.Random(seed)
    rows = load()
    pool = []
    for prefix, _ in CHECKS:
        base = ROOT / prefix
        files = [base] if base.is_file() else sorted(base.rglob("*.sv")) if base.is_dir() else []
        if prefix == "constraints/":
            files = [ROOT / "constraints/pins.csv"]
        for file in files:
            rel = str(file.relative_to(ROOT))
            if check_for(rel) and rel not in [p for p, _ in pool]:
                pool.append((rel, file))
    # one row from the constraints first, then RTL rows
    wanted = [p for p in pool if p[0].startswith("constraints/")][:1]
    rtl = [p for p in pool if p[0].startswith("rtl/")]
    while len(wanted) < count and rtl:
        wanted.append(rng.choice(rtl))
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    for rel, file in wanted:
        lines = file.read_text().splitlines()
        for _ in range(200):
            index = rng.randrange(len(lines))
            line = lines[index]
            if not line.strip() or SKIP_LINE.search(line) or lines.count(line) != 1:
                continue
            if rel.endswith(".csv") and index == 0:
                continue
            operator = rng.choice(candidates(rel))
            mutated = mutate(line, operator, rng)
            if mutated and mutated != line:
                rows.append({"id": str(next_id), "file": rel, "original": line, "operator": operator,
                             "mutated": mutated, "check": check_for(rel)})
                next_id += 1
                break
    save(rows)


def run_row(row):
    work = BUILD / f"m{row['id']}"
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(ROOT, work, ignore=shutil.ignore_patterns("build", ".git"), symlinks=True)
    (work / "build").mkdir()
    target = work / row["file"]
    text = target.read_text().split("\n")
    if text.count(row["original"]) != 1:
        return row, None, 0.0, "line not found once, cannot run"
    text[text.index(row["original"])] = row["mutated"]
    target.write_text("\n".join(text))
    if row["file"] == "constraints/pins.csv":
        subprocess.run([sys.executable, "scripts/gen_lpf.py"], cwd=work, check=True)
    command = row["check"].format(build=work / "build")
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1500)
        code = result.returncode
        (BUILD / f"m{row['id']}.log").write_text(result.stdout)
    except subprocess.TimeoutExpired:
        code = None
    took = time.time() - start
    shutil.rmtree(work)
    return row, code, took, ""


def run(ids):
    rows = load()
    if len(rows) < 3:
        print("mutants: fewer than three rows in the table")
        return 1
    if not any(r["file"].startswith(("constraints/", "syn/")) for r in rows):
        print("mutants: no row in the constraints or flow settings")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    # A row shown to be equivalent stays in the table with its reason, and
    # another row was drawn for it.
    for row in rows:
        if row.get("equivalent"):
            print(f"mutant {row['id']} ({row['operator']} in {row['file']}): equivalent, not run: {row['equivalent']}")
    rows = [r for r in rows if not r.get("equivalent")]
    if len(rows) < 3:
        print("mutants: fewer than three rows to run")
        return 1
    chosen = [r for r in rows if not ids or r["id"] in ids]
    caught = missed = 0
    with ThreadPoolExecutor(max_workers=len(chosen)) as pool:
        for row, code, took, note in pool.map(run_row, chosen):
            label = f"mutant {row['id']} ({row['operator']} in {row['file']})"
            if note:
                print(f"{label}: {note}")
                missed += 1
            elif code is None:
                print(f"{label}: time-out in '{row['check']}', cannot decide")
                missed += 1
            elif code != 0:
                caught += 1
                print(f"{label}: caught by '{row['check']}' in {took:.0f} s")
            else:
                missed += 1
                print(f"{label}: NOT caught by '{row['check']}'")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "draw":
        draw(int(sys.argv[2]), int(sys.argv[3]))
    elif len(sys.argv) >= 2 and sys.argv[1] == "run":
        sys.exit(run(sys.argv[2:]))
    else:
        sys.exit(__doc__)
