#!/usr/bin/env bash
# Build the phase_unit testbench once and run every golden case.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/backend/tb_phase}
mkdir -p "$out"
passed=0
failed=0

sources=$(sed "s|^|$root/|" "$root/rtl/common/files.f" "$root/rtl/phase/files.f")
if ! iverilog -g2012 -o "$out/tb_phase.vvp" $sources "$root/tb/phase/tb_phase.sv" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

for name in ${CASES:-basic special errors cut ties flat reset}; do
  if ! python3 "$root/tb/phase/phase_golden.py" "$name" "$out/$name" > "$out/$name.gen.log" 2>&1; then
    cat "$out/$name.gen.log"
    echo "FAIL $name: golden"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 vvp -n "$out/tb_phase.vvp" +case="$out/$name" > "$out/$name.log" 2>&1
  if [ $? -eq 0 ] && grep -qx PASS "$out/$name.log" && ! grep -q FAIL "$out/$name.log"; then
    echo "PASS $name ($(grep -h 'pixel rate' "$out/$name.log"))"
    passed=$((passed + 1))
  else
    grep -m 12 FAIL "$out/$name.log"
    echo "FAIL $name (log $out/$name.log)"
    failed=$((failed + 1))
  fi
done

# Read-back and scrub of the wiggling tables, on the basic case's tables.
timeout 600 vvp -n "$out/tb_phase.vvp" +case="$out/basic" +tables > "$out/tables.log" 2>&1
if [ $? -eq 0 ] && grep -qx PASS "$out/tables.log" && ! grep -q FAIL "$out/tables.log"; then
  echo "PASS tables ($(grep -h 'table case' "$out/tables.log"))"
  passed=$((passed + 1))
else
  grep -m 12 FAIL "$out/tables.log"
  echo "FAIL tables (log $out/tables.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
