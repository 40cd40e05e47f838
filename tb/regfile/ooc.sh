#!/bin/sh
set -e
out=build/regfile/ooc
mkdir -p $out
yosys -q -l $out/regfile_yosys.log -s tb/regfile/ooc.ys
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --pre-pack tb/regfile/ooc_clocks.py --json $out/regfile.json --write $out/regfile_routed.json \
  --report $out/regfile_report.json -l $out/regfile_pnr.log > /dev/null 2>&1
python3 tb/phase/timing_summary.py $out/regfile_report.json clk_sys 133 clk_core 167
