#!/usr/bin/env bash
# Build the register file testbench and run it, then once with the voter broken.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/regfile}
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$2" = 0 ]; then echo "PASS $1"; passed=$((passed + 1))
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

rtl="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/tmr_vote.sv
     $root/rtl/common/async_fifo.sv $(sed -n "s|^rtl/seq/regfile|$root/rtl/seq/regfile|p" "$root/rtl/seq/files.f")"

verilator --lint-only -Wall $rtl --top-module regfile > "$out/lint.log" 2>&1
result lint $?

if ! iverilog -g2012 -s tb_regfile -o "$out/tb_regfile.vvp" $rtl "$root/tb/regfile/tb_regfile.sv" \
     > "$out/build.log" 2>&1; then
  grep -v "sorry: constant selects\|no sensitivities" "$out/build.log" | head -20
  result build 1
  echo "$passed passed, $failed failed"
  exit 1
fi

timeout 900 vvp -n "$out/tb_regfile.vvp" > "$out/run.log" 2>&1
rc=$?
grep -E "^(FAIL|longest|[0-9]+ upsets|[0-9]+ passed)" "$out/run.log" | head -30
if [ $rc = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"; then result regfile 0
else result regfile 1; fi

# Two copies upset in the same bit must show at the outputs.
timeout 900 vvp -n "$out/tb_regfile.vvp" +break=vote > "$out/break.log" 2>&1
rc=$?
if [ $rc != 0 ] && grep -q "FAIL.*output changes" "$out/break.log"; then result "break_vote caught" 0
else result "break_vote caught" 1; fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
