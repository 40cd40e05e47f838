#!/usr/bin/env bash
# Build the SpaceWire testbench once and run every case against the host model.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/spw/tb}
mkdir -p "$out"
passed=0
failed=0

common="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/async_fifo.sv $root/rtl/common/tmr_vote.sv"
common="$common $root/rtl/common/secded_enc.sv $root/rtl/common/secded_dec.sv"
# SPW_RTL points the build at a changed copy of rtl/spw (mutants.sh)
spw_rtl=${SPW_RTL:-$root/rtl/spw}
spw=$(sed "s|^rtl/spw|$spw_rtl|" "$root/rtl/spw/files.f")
sim="$root/rtl/sim/IDDRX2F.sv $root/rtl/sim/CLKDIVF.sv"
regfile="$root/rtl/common/tmr_vote.sv $(sed -n "s|^rtl/seq/regfile|$root/rtl/seq/regfile|p" "$root/rtl/seq/files.f")"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 ${COVERAGE:+--coverage-line} --top-module tb_spw \
     -Mdir "$out/obj" -o tb_spw $common $sim $spw $regfile \
     "$root/tb/models/spw_host.sv" "$root/tb/spw/tb_spw.sv" > "$out/build.log" 2>&1; then
  grep -m 20 -i error "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
[ -z "${COVERAGE:-}" ] || python3 "$root/scripts/coverage.py" wrap "$out/obj/tb_spw" || exit 1

for name in ${CASES:-start registers tables header_crc data_crc cut restart timeout parity status credit reply_cut upset_rmap upset_held upset_single upset_link upset_words slow_read}; do
  timeout 600 "$out/obj/tb_spw" +case="$name" > "$out/$name.log" 2>&1
  if grep -qx PASS "$out/$name.log" && ! grep -q FAIL "$out/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    grep -m 12 "FAIL\|rror" "$out/$name.log"
    echo "FAIL $name (log $out/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
