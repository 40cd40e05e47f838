#!/bin/sh
set -e
out=build/reset/ooc
mkdir -p $out
yosys -q -l $out/reset_ctrl_yosys.log -s tb/reset/ooc.ys
# per copy: five reset synchronizers of 3, divider 4, monitor 15, two synchronizers of 2
python3 tb/sensor/copy_ffs.py $out/reset_ctrl.json 38 > $out/copy_ffs.txt || { cat $out/copy_ffs.txt; exit 1; }
cat $out/copy_ffs.txt
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --pre-pack tb/reset/ooc_clocks.py \
  --json $out/reset_ctrl.json --write $out/reset_ctrl_routed.json \
  --report $out/reset_ctrl_report.json -l $out/reset_ctrl_pnr.log
python3 tb/phase/timing_summary.py $out/reset_ctrl_report.json clk_sys 133 clk_core 167 clk_io 100 clk_sensor 100
