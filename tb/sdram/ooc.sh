#!/bin/sh
# Out-of-context synthesis, placement and routing of the SDRAM subsystem.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/sdram/ooc}
mkdir -p $out
files="rtl/common/ecp5_blackboxes.sv $(cat rtl/common/files.f rtl/sdram/files.f | tr '\n' ' ')"

# The I/O cell registers and DQ tristates need pads, so this run keeps the
# registers in the fabric and turns each tristate into a plain driver. The
# control copies keep their hierarchy until synth_ecp5 is done, as in the
# full synthesis.
TMPDIR=${TMPDIR:-/tmp} yosys -q -l $out/yosys.log -p "read_slang --best-effort-hierarchy -D SYNTHESIS $files \
  --top sdram_subsystem -G IO_CELLS=0; \
  hierarchy -top sdram_subsystem; proc; flatten; tribuf -formal; chformal -remove; \
  synth_ecp5 -nowidelut -top sdram_subsystem; \
  setattr -mod -unset keep_hierarchy; flatten; delete t:\$scopeinfo; \
  write_json $out/sdram_subsystem.json; tee -o $out/stat.txt stat"
python3 tb/sdram/ooc_copies.py $out/sdram_subsystem.json > $out/copies.txt || { cat $out/copies.txt; exit 1; }
cat $out/copies.txt

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 133 --pre-pack tb/sdram/ooc_clocks.py ${SEED:+--seed $SEED} \
  --json $out/sdram_subsystem.json --write $out/sdram_subsystem_routed.json \
  --report $out/report.json --placed-svg $out/placed.svg -l $out/pnr.log
python3 tb/sdram/ooc_check.py $out/report.json
