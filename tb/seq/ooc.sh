#!/bin/sh
# Out-of-context synthesis, placement and routing of the frame sequencer and the back-end control.
set -e
cd "$(dirname "$0")/../.."
out=build/seq/ooc
mkdir -p $out
files="rtl/common/ecp5_blackboxes.sv $(cat rtl/common/files.f rtl/seq/files.f | tr '\n' ' ')"
export TMPDIR=${TMPDIR:-/tmp}

for top in frame_seq backend_ctrl; do
  yosys -q -l $out/${top}_yosys.log -p "read_slang --best-effort-hierarchy -D SYNTHESIS $files --top $top; \
    hierarchy -check -top $top; synth_ecp5 -nowidelut -top $top; \
    setattr -mod -unset keep_hierarchy; flatten; delete t:\$scopeinfo; \
    write_json $out/$top.json; tee -o $out/${top}_stat.txt stat"
  nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --pre-pack tb/seq/ooc_clocks.py \
    --json $out/$top.json --report $out/${top}_report.json -l $out/${top}_pnr.log
done

python3 tb/seq/ooc_check.py $out frame_seq backend_ctrl
