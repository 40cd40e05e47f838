#!/usr/bin/env bash
# Plant each fault of mutants.tsv (or MUTANTS) in a copy of rtl/spw and require its case to fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/spw/mutants}
mkdir -p "$out"
passed=0
failed=0
line=0

while IFS=$'\t' read -r name file original mutated; do
  line=$((line + 1))
  [ "$line" -eq 1 ] && continue
  tree="$out/m$line"
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$root/rtl/spw" "$tree/"
  if ! python3 - "$tree/spw/$file" "$original" "$mutated" <<'PY'
import sys
path, original, mutated = sys.argv[1:]
# \n in a column stands for a line break, for a fault that spans lines
original, mutated = (column.replace("\\n", "\n") for column in (original, mutated))
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: the original line is found {text.count(original)} times")
open(path, "w").write(text.replace(original, mutated))
PY
  then
    echo "FAIL mutant $line ($name): not applied"
    failed=$((failed + 1))
    continue
  fi
  SPW_RTL="$tree/spw" OUT="$tree/tb" CASES="$name" "$root/tb/spw/run_tests.sh" > "$tree/run.log" 2>&1
  if grep -q "^FAIL $name" "$tree/run.log" && grep -q "^0 passed, 1 failed" "$tree/run.log"; then
    echo "PASS mutant $line caught by $name: $(grep -m 1 '^FAIL ' "$tree/tb/$name.log" 2>/dev/null)"
    passed=$((passed + 1))
  else
    echo "FAIL mutant $line ($name) not caught (log $tree/run.log)"
    failed=$((failed + 1))
  fi
done < "${MUTANTS:-$root/tb/spw/mutants.tsv}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
