#!/usr/bin/env bash
# usage: lockstep.sh COMMIT [testbench arguments...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=${1:?usage: lockstep.sh COMMIT [testbench arguments...]}
shift
out=${OUT:-$root/build/sensor/lockstep}
mkdir -p "$out/reference"
rm -f "$out/reference/"*.sv

# REFERENCE RTL
# Module and package names gain a ref_ prefix, the shared modules stay. With
# BREAK set, the reference starts its line CRCs one bit off, so it flags every
# line, and the run must fail.
names='sensor_(rx|datapath|lane|lane_copy|lane_pkg|eye_search|train_copy|deframe|unpack)'
fault="s/crc\\[l\\] <= 12'hFFF;/crc[l] <= 12'hFFE;/"
listing=$(git -C "$root" show "$reference:rtl/sensor/files.f") || exit 1
reference_files=""
for f in $listing; do
  target="$out/reference/ref_$(basename "$f")"
  git -C "$root" show "$reference:$f" | sed -E "s/\\b($names)\\b/ref_\\1/g" | sed "${BREAK:+$fault}" > "$target" || exit 1
  reference_files="$reference_files $target"
done
if [ -n "${BREAK:-}" ] && ! grep -q "12'hFFE" "$out/reference/ref_sensor_deframe.sv"; then
  echo "lockstep: the planted fault did not apply"
  exit 1
fi

# BUILD
sim=$(sed "s|^|$root/|" "$root/rtl/sim/files.f")
common="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/tmr_vote.sv $root/rtl/common/async_fifo.sv"
sensor=$(sed "s|^|$root/|" "$root/rtl/sensor/files.f")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${VJOBS:-2}" -DLOCKSTEP --top-module tb_sensor_rx \
  -Mdir "$out/obj" -o tb_sensor_rx $sim $common $sensor $reference_files "$root/tb/sensor/tb_sensor_rx.sv" \
  > "$out/build.log" 2>&1 || { grep -m 10 -i error "$out/build.log"; exit 1; }

# RUN
log="$out/run$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
timeout 3600 "$out/obj/tb_sensor_rx" "$@" > "$log" 2>&1
rc=$?
grep -E "^(FAIL|lockstep|pixels|delay steps|[0-9]+ upsets|[0-9]+ passed)" "$log" | head -20
[ $rc = 0 ] && grep -q "^lockstep: [0-9]* edges, 0 mismatches$" "$log" && grep -q "^[0-9]* passed, 0 failed$" "$log"
