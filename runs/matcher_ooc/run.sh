#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
out=build/matcher/ooc/latest
mkdir -p "$out"

yosys -l "$out/synth.log" -p "
  read_slang rtl/common/secded_enc.sv rtl/common/secded_dec.sv $(tr '\n' ' ' < rtl/matcher/files.f) --top block_matcher;
  synth_ecp5 -nowidelut -top block_matcher -json $out/synth.json;
  stat" > /dev/null

# nextpnr exits non-zero when timing fails, so the seeds are not checked here
for seed in 1 2; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 167 --seed "$seed" --json "$out/synth.json" --write "$out/placed_seed$seed.json" \
    --report "$out/report_seed$seed.json" --placed-svg "$out/placed_seed$seed.svg" \
    -l "$out/pnr_seed$seed.log" > /dev/null 2>&1 &
done
wait || true

grep -H "Max frequency for clock" "$out"/pnr_seed*.log
