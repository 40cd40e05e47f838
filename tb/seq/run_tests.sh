#!/usr/bin/env bash
set -u
out=$1
seed=${2:-1}
passed=0
failed=0

cases="normal header_order header_error late_frame abort_sf7 link_down_handover link_loss
       fe_watchdog_header fe_watchdog_final be_watchdog reg_midframe reg_stream reg_decode
       sensor_lost align_lost overrun abort_sf7_pending core_reset sys_reset upset"
reset_breaks="release lock lost held return false"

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

# A run with a wrong expectation passes only when it fails on the named check.
caught() {
  local name=$1 want=$2 log=$3; shift 3
  timeout 600 "$@" > "$log" 2>&1
  local rc=$?
  if [ $rc != 0 ] && grep -q "^FAIL $want" "$log"; then result "$name caught" 0
  else result "$name caught" 1; fi
}

# A run with a corrupted environment passes only when it fails with the
# monitor's message.
caught_message() {
  local name=$1 want=$2 log=$3; shift 3
  timeout 600 "$@" > "$log" 2>&1
  local rc=$?
  if [ $rc != 0 ] && grep -q "$want" "$log"; then result "$name caught" 0
  else result "$name caught" 1; fi
}

mkdir -p "$out/logs"

# SEQUENCER CASES
for c in $cases; do
  run "$out/logs/$c.log" "$out/seq/tb_seq" +case=$c +verilator+seed+$seed
  rc=$?
  [ $rc = 0 ] || grep -E "^$c: " "$out/logs/$c.log" | head -8
  result "seq $c" $rc
done

# RESET CONTROLLER
run "$out/logs/reset_ctrl.log" "$out/resets/tb_reset_ctrl" +verilator+seed+$seed
rc=$?
grep -E "^(PASS|FAIL)" "$out/logs/reset_ctrl.log"
result "reset_ctrl" $rc

# WRONG EXPECTATIONS
for c in $cases; do
  caught "seq $c" "$c" "$out/logs/break_$c.log" "$out/seq/tb_seq" +case=$c +break +verilator+seed+$seed
done
for b in $reset_breaks; do
  case $b in
    release) want="domain release" ;;
    lock)    want="lock loss" ;;
    lost)    want="loss time" ;;
    held)    want="held in reset" ;;
    return)  want="return" ;;
    false)   want="no false loss" ;;
  esac
  caught "reset_ctrl $b" "$want" "$out/logs/break_reset_$b.log" "$out/resets/tb_reset_ctrl" +break=$b
done

# CORRUPTED ENVIRONMENT
# A stale row tag, a row count one short, a changed descriptor, a frame never
# handed over, a warp that ignores fe_diff_buf_owned as the top level's does,
# an upset repeated in one copy after every edge, and an event-word sweep
# without its vote.
seq=$out/seq/tb_seq
caught_message "monitor row tags"    "back end read buffer 1 row 5"       "$out/logs/monitor_tags.log"     $seq +case=normal +monitor_break=tags
caught_message "monitor rows ready"  "ahead of the"                       "$out/logs/monitor_rows.log"     $seq +case=normal +monitor_break=rows
caught_message "monitor descriptor"  "back-end descriptor differs"        "$out/logs/monitor_desc.log"     $seq +case=normal +monitor_break=desc
caught_message "monitor hand-over"   "never handed over"                  "$out/logs/monitor_handover.log" $seq +case=normal +monitor_break=handover
caught_message "monitor overwrite"   "front end wrote buffer 0"           "$out/logs/monitor_ungated.log"  $seq +case=late_frame +monitor_break=ungated
caught_message "monitor agreement"   "copies disagree 4 cycles"           "$out/logs/monitor_stuck.log"    $seq +case=upset +monitor_break=stuck
caught_message "monitor sweep"       "event words disagree"               "$out/logs/monitor_unswept.log"  $seq +case=upset +monitor_break=unswept

echo "$passed passed, $failed failed"
[ $failed = 0 ]
