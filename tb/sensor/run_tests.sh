#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/sensor/tb}
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$2" = 0 ]; then echo "PASS $1"; passed=$((passed + 1))
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

sim=$(sed "s|^|$root/|" "$root/rtl/sim/files.f")
common="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/tmr_vote.sv $root/rtl/common/async_fifo.sv"
sensor=$(sed "s|^|$root/|" "$root/rtl/sensor/files.f")

# LINT
verilator --lint-only -Wall --timing --timescale 1ps/1ps $(for f in $sim; do echo "-v $f"; done) \
  $common $sensor --top-module sensor_rx > "$out/lint.log" 2>&1
result lint $?

# COVERAGE BUILD
# Only the Verilator stream carries coverage data, so the Icarus runs are left out.
if [ -n "${COVERAGE:-}" ]; then
  rc=1
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --coverage-line --top-module tb_sensor_rx \
       -Mdir "$out/verilator" -o tb_sensor_rx $sim $common $sensor "$root/tb/sensor/tb_sensor_rx.sv" \
       > "$out/verilator_build.log" 2>&1 && python3 "$root/scripts/coverage.py" wrap "$out/verilator/tb_sensor_rx"; then
    timeout 3600 "$out/verilator/tb_sensor_rx" > "$out/stream_verilator.log" 2>&1 \
      && grep -q "^[0-9]* passed, 0 failed$" "$out/stream_verilator.log" && rc=0
  fi
  grep -E "^(FAIL|[0-9]+ passed)" "$out/stream_verilator.log" "$out/verilator_build.log" | head -10
  result stream_verilator $rc
  echo "$passed passed, $failed failed"
  [ $failed = 0 ]
  exit
fi

# PRIMITIVE MODELS
# The models are shared with other units, so they run on both simulators.
if iverilog -g2012 -s tb_primitives -o "$out/tb_primitives.vvp" $sim "$root/tb/sensor/tb_primitives.sv" \
     > "$out/primitives_build.log" 2>&1; then
  timeout 300 vvp -n "$out/tb_primitives.vvp" > "$out/primitives.log" 2>&1
  rc=$?
  [ $rc = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$out/primitives.log" || rc=1
  grep "^FAIL" "$out/primitives.log"
  result primitives $rc
  timeout 300 vvp -n "$out/tb_primitives.vvp" +break=gearbox > "$out/primitives_break.log" 2>&1
  rc=$?
  [ $rc != 0 ] && grep -q "FAIL.*ODDRX2F bit stream" "$out/primitives_break.log"
  result "break_gearbox caught" $?
else
  cat "$out/primitives_build.log"
  result primitives 1
fi
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_primitives \
     -Mdir "$out/primitives_verilator" -o tb_primitives $sim "$root/tb/sensor/tb_primitives.sv" \
     > "$out/primitives_verilator_build.log" 2>&1; then
  timeout 300 "$out/primitives_verilator/tb_primitives" > "$out/primitives_verilator.log" 2>&1
  rc=$?
  [ $rc = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$out/primitives_verilator.log" || rc=1
  grep "^FAIL" "$out/primitives_verilator.log"
  result primitives_verilator $rc
else
  grep -m 10 -i error "$out/primitives_verilator_build.log"
  result primitives_verilator 1
fi

# EYE CENTRE
# Every start and length of the best run against the defining cases, once as
# built and once against a wrong half bit, which must fail.
if iverilog -g2012 -s tb_eye_centre -o "$out/tb_eye_centre.vvp" "$root/rtl/sensor/sensor_lane_pkg.sv" \
     "$root/rtl/sensor/sensor_eye_search.sv" "$root/tb/sensor/tb_eye_centre.sv" > "$out/centre_build.log" 2>&1; then
  timeout 300 vvp -n "$out/tb_eye_centre.vvp" > "$out/centre.log" 2>&1
  rc=$?
  [ $rc = 0 ] && grep -q "^32768 passed, 0 failed$" "$out/centre.log" || rc=1
  result eye_centre $rc
  timeout 300 vvp -n "$out/tb_eye_centre.vvp" +break > "$out/centre_break.log" 2>&1
  rc=$?
  [ $rc != 0 ] && grep -q "^FAIL eye centre" "$out/centre_break.log"
  result "break_centre caught" $?
else
  cat "$out/centre_build.log"
  result eye_centre 1
fi

# BUILD
if ! iverilog -g2012 -s tb_sensor_rx -o "$out/tb_sensor_rx.vvp" $sim $common $sensor \
     "$root/tb/sensor/tb_sensor_rx.sv" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  result build 1
  echo "$passed passed, $failed failed"
  exit 1
fi

# A run passes only when it prints its own closing line with no failure.
run() {
  local name=$1; shift
  timeout 3600 vvp -n "$out/tb_sensor_rx.vvp" "$@" > "$out/$name.log" 2>&1
  local rc=$?
  if [ $rc = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$out/$name.log"; then return 0; fi
  return 1
}

# The Icarus runs are independent, so they run side by side.
# JOBS limits how many run at once, all of them by default.
run_bg() {
  local name=$1; shift
  while [ -n "${JOBS:-}" ] && [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
  ( run "$name" "$@"; echo $? > "$out/$name.rc" ) &
}
rm -f "$out"/*.rc
run_bg stream
run_bg upsets +upset=single
run_bg upset_search +upset=search
run_bg upsets_double +upset=double
run_bg break_pixel +break=pixel
run_bg break_flag +break=flag
rc_of() { cat "$out/$1.rc" 2>/dev/null || echo 1; }

# The same stream on Verilator, whose scheduling differs from Icarus.
[ -n "${JOBS:-}" ] && wait
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
     -Mdir "$out/verilator" -o tb_sensor_rx $sim $common $sensor "$root/tb/sensor/tb_sensor_rx.sv" \
     > "$out/verilator_build.log" 2>&1; then
  timeout 3600 "$out/verilator/tb_sensor_rx" > "$out/stream_verilator.log" 2>&1
  rc_verilator=$?
  if [ $rc_verilator = 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$out/stream_verilator.log"; then rc_verilator=0; else rc_verilator=1; fi
else
  grep -m 10 -i error "$out/verilator_build.log"
  rc_verilator=1
fi
wait

grep -E "^(FAIL|pixels|rx_aligned|[0-9]+ passed)" "$out/stream.log" | head -30
result stream $(rc_of stream)
grep -E "^(FAIL|[0-9]+ passed)" "$out/stream_verilator.log" | head -10
result stream_verilator $rc_verilator

# One bit of one copy of the protected state flipped at a time in mid-traffic.
grep -E "^(FAIL|[0-9]+ upsets|[0-9]+ passed)" "$out/upsets.log" | head -30
result upsets $(rc_of upsets)

# An upset of the single search engine fails one training, which is repeated.
grep -E "^(FAIL|[0-9]+ passed)|search upset|after the search upset" "$out/upset_search.log" | head -30
result upset_search $(rc_of upset_search)

# The same bit flipped in two copies is not masked, and the checks must see it.
if [ "$(rc_of upsets_double)" != 0 ] && grep -qE "FAIL.*(pixel value|line error flag|line end after)" "$out/upsets_double.log"; then
  result "upsets_double caught" 0
else
  result "upsets_double caught" 1
fi

# The same testbench with a wrong expectation must fail on the named check.
for mode in pixel flag; do
  case $mode in
    pixel) want="pixel value row 9 col 77" ;;
    flag)  want="line error flag frame 0 subframe 0 row 5" ;;
  esac
  if [ "$(rc_of break_$mode)" != 0 ] && grep -q "$want" "$out/break_$mode.log"; then result "break_$mode caught" 0
  else result "break_$mode caught" 1; fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
