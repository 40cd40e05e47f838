#!/bin/sh
# usage: sh runs/sensor_area/area.sh OUT
set -e
out=${1:?usage: area.sh OUT}
mkdir -p "$out"
files="rtl/common/ecp5_blackboxes.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/tmr_vote.sv rtl/common/async_fifo.sv $(tr '\n' ' ' < rtl/sensor/files.f)"

# every submodule apart
yosys -q -l "$out/hierarchy.log" -p "read_slang --best-effort-hierarchy -D SYNTHESIS $files --top sensor_rx; \
  synth_ecp5 -nowidelut -noflatten -top sensor_rx; write_json $out/hierarchy.json" > /dev/null
python3 runs/sensor_area/breakdown.py "$out/hierarchy.json" | tee "$out/breakdown.md"

# the flow of the whole design, flat except the copies
yosys -q -l "$out/design.log" -p "read_slang --best-effort-hierarchy -D SYNTHESIS $files --top sensor_rx; \
  synth_ecp5 -nowidelut -top sensor_rx; tee -o $out/design_stat.txt stat" > /dev/null
sed -n '/design hierarchy/,$p' "$out/design_stat.txt" | grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF)$"
