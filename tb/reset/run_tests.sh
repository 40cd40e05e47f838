#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/reset}
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$2" = 0 ]; then echo "PASS $1"; passed=$((passed + 1))
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

rtl="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/tmr_vote.sv"
rtl="$rtl $root/rtl/top/reset_ctrl_copy.sv $root/rtl/top/reset_ctrl.sv"

# LINT
verilator --lint-only -Wall $rtl --top-module reset_ctrl > "$out/lint.log" 2>&1
result lint $?

# BUILD
if ! iverilog -g2012 -s tb_reset_ctrl -o "$out/tb_reset_ctrl.vvp" $rtl "$root/tb/reset/tb_reset_ctrl.sv" \
     > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  result build 1
  echo "$passed passed, $failed failed"
  exit 1
fi

# A run passes only when it prints its own closing line with no failure.
timeout 600 vvp -n "$out/tb_reset_ctrl.vvp" > "$out/upsets.log" 2>&1
rc=$?
[ $rc = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$out/upsets.log" || rc=1
grep -E "^(FAIL|[0-9]+ passed)" "$out/upsets.log" | head -20
result upsets $rc

# The same flop flipped in two copies must reach the voted reset.
timeout 600 vvp -n "$out/tb_reset_ctrl.vvp" +break=double > "$out/double.log" 2>&1
rc=$?
[ $rc != 0 ] && grep -q "FAIL.*voted reset .* during the upsets" "$out/double.log"
result "double caught" $?

echo "$passed passed, $failed failed"
[ $failed = 0 ]
