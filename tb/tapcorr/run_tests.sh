#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/sensor/tb_tapcorr}
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$2" = 0 ]; then echo "PASS $1"; passed=$((passed + 1))
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

common="$root/rtl/common/bram_tdp.sv $root/rtl/common/secded_enc.sv $root/rtl/common/secded_dec.sv"
tapcorr=$(sed "s|^|$root/|" "$root/rtl/tapcorr/files.f")

verilator --lint-only -Wall $common $tapcorr --top-module tap_correct > "$out/lint.log" 2>&1
result lint $?

if ! iverilog -g2012 -s tb_tap_correct -o "$out/tb_tap_correct.vvp" $common $tapcorr \
     "$root/tb/tapcorr/tb_tap_correct.sv" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  result build 1
  echo "$passed passed, $failed failed"
  exit 1
fi

timeout 900 vvp -n "$out/tb_tap_correct.vvp" > "$out/run.log" 2>&1
rc=$?
grep -E "^(FAIL|longest|[0-9]+ outputs|[0-9]+ passed)" "$out/run.log" | head -30
if [ $rc = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"; then result golden 0
else result golden 1; fi

timeout 900 vvp -n "$out/tb_tap_correct.vvp" +break=golden > "$out/break.log" 2>&1
rc=$?
if [ $rc != 0 ] && grep -q "FAIL.*output" "$out/break.log"; then result "break_golden caught" 0
else result "break_golden caught" 1; fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
