#!/bin/sh
set -e
out=build/sensor/ooc
mkdir -p $out
yosys -q -l $out/sensor_datapath_yosys.log -s tb/sensor/ooc.ys
# per copy: 8 lanes of 26 flops, training 25, two reset synchronizers of 3, one synchronizer of 2
python3 tb/sensor/copy_ffs.py $out/sensor_datapath.json 241 > $out/copy_ffs.txt || { cat $out/copy_ffs.txt; exit 1; }
cat $out/copy_ffs.txt
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 100 --pre-pack tb/sensor/ooc_clocks.py \
  --json $out/sensor_datapath.json --write $out/sensor_datapath_routed.json \
  --report $out/sensor_datapath_report.json --placed-svg $out/sensor_datapath.svg \
  -l $out/sensor_datapath_pnr.log
python3 tb/phase/timing_summary.py $out/sensor_datapath_report.json clk_sensor 100 clk_core 167
