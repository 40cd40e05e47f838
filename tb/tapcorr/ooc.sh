#!/bin/sh
set -e
out=build/sensor/ooc
mkdir -p $out
yosys -q -l $out/tap_correct_yosys.log -s tb/tapcorr/ooc.ys
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq 167 --json $out/tap_correct.json --write $out/tap_correct_routed.json \
  --report $out/tap_correct_report.json --placed-svg $out/tap_correct.svg \
  -l $out/tap_correct_pnr.log
python3 tb/phase/timing_summary.py $out/tap_correct_report.json clk 167
