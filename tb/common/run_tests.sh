#!/usr/bin/env bash
set -u
out=$1
seed=${2:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
passed=0
failed=0

result() {
  if [ "$2" = 0 ]; then echo "PASS $1"; passed=$((passed + 1))
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

# A run passes only with exit status 0 and its own closing line.
run() {
  local log=$1; shift
  timeout 600 "$@" > "$log" 2>&1
  local rc=$?
  [ $rc = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$log"
}

# A broken run passes only when it fails and names every expected check
# (a comma-separated list).
caught() {
  local name=$1 want=$2 log=$3; shift 3
  timeout 600 "$@" > "$log" 2>&1
  local rc=$? ok=0 check
  [ $rc != 0 ] || ok=1
  IFS=, read -ra checks <<< "$want"
  for check in "${checks[@]}"; do
    grep -q "^FAIL .*$check" "$log" || ok=1
  done
  result "$name caught" $ok
}

# TESTBENCHES
for s in $seed $((seed + 1)) $((seed + 2)); do
  run "$out/fifo_seed$s.log" "$out/fifo/tb_async_fifo" +verilator+seed+$s
  rc=$?
  grep -E "^(FAIL|[a-z>0-9 ]+: [0-9]+ words)" "$out/fifo_seed$s.log"
  result "async_fifo seed $s" $rc
done

run "$out/sync.log" "$out/sync/tb_sync" +verilator+seed+$seed
rc=$?
grep -E "^(PASS|FAIL)" "$out/sync.log"
result "sync_bit and reset_sync" $rc

# WRONG EXPECTATIONS
caught "fifo order"    "order"       "$out/break_order.log"    "$out/fifo/tb_async_fifo" +break=order
caught "fifo duplicate" "duplicate"  "$out/break_duplicate.log" "$out/fifo/tb_async_fifo" +break=duplicate
caught "fifo flags"    "reset flags" "$out/break_flags.log"    "$out/fifo/tb_async_fifo" +break=flags
caught "fifo first"    "first cycle" "$out/break_first.log"    "$out/fifo/tb_async_fifo" +break=first
caught "fifo overflow" "overflow"    "$out/break_overflow.log" "$out/fifo/tb_async_fifo" +break=overflow
caught "fifo drain"    "drain"       "$out/break_drain.log"    "$out/fifo/tb_async_fifo" +break=drain
caught "sync latency"  "sync_bit"    "$out/break_latency.log"  "$out/sync/tb_sync" +break=latency
caught "reset assert"  "reset_sync"  "$out/break_async.log"    "$out/sync/tb_sync" +break=async
caught "reset release" "reset_sync"  "$out/break_release.log"  "$out/sync/tb_sync" +break=release

# BROKEN COPIES OF THE FIFO
# Without the reset handshake a reset of one side leaves the other side's
# pointer behind, which is the stale-read fault of a one-domain reset. With a
# write side that reports not-full in reset, the port accepts in reset.
mutant() {
  local name=$1 want=$2 from=$3 to=$4
  local dir="$out/mutant_$name"
  mkdir -p "$dir"
  sed "s/$from/$to/" "$root/rtl/common/async_fifo.sv" > "$dir/async_fifo.sv"
  if cmp -s "$dir/async_fifo.sv" "$root/rtl/common/async_fifo.sv"; then
    echo "mutant $name: pattern not found in async_fifo.sv"
    result "mutant $name caught" 1
    return
  fi
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 --top-module tb_async_fifo \
       --Mdir "$dir/obj" -o tb "$root/rtl/common/tmr_vote.sv" "$root/rtl/common/reset_sync.sv" "$dir/async_fifo.sv" \
       "$here/tb_async_fifo.sv" > "$dir/build.log" 2>&1; then
    tail -5 "$dir/build.log"
    result "mutant $name caught" 1
    return
  fi
  caught "mutant $name" "$want" "$dir/run.log" "$dir/obj/tb" +verilator+seed+$seed
}

mutant no_handshake "stale,gray point" \
  "assign rd_rst_all = rd_rst | rd_rst_far;" "assign rd_rst_all = rd_rst;"
mutant not_full_in_reset "reset flags" \
  "wr_full        <= 1'b1;" "wr_full        <= 1'b0;"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
