#!/bin/sh
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$repo/build/matcher
work=$build/mutants
cd "$repo"
[ -x "$build/matcher_golden" ] && [ -d "$build/cases/ties" ] || { echo "run make test first"; exit 1; }
caught=0
missed=0

# mutant NAME FILE SED-EXPRESSION CASE [PLUSARGS]
mutant() {
  name=$1 file=$2 expr=$3 case_dir=$4
  shift 4
  rm -rf "$work/$name" && mkdir -p "$work/$name/rtl"
  cp rtl/matcher/*.sv "$work/$name/rtl/"
  sed -i "$expr" "$work/$name/rtl/$file"
  if cmp -s "rtl/matcher/$file" "$work/$name/rtl/$file"; then
    echo "FAIL  $name: the expression changed nothing"
    missed=$((missed + 1))
    return
  fi
  files="rtl/common/secded_enc.sv rtl/common/secded_dec.sv $(sed "s|rtl/matcher/|$work/$name/rtl/|" rtl/matcher/files.f | tr '\n' ' ')"
  if ! verilator --binary -Wno-fatal --timing -O2 -GIMAGE_ROWS=32 --top-module tb_matcher_dev \
       -Mdir "$work/$name/obj" $files tb/matcher_dev/tb_matcher_dev.sv -o vtb > "$work/$name/build.log" 2>&1; then
    echo "FAIL  $name: does not build"
    missed=$((missed + 1))
    return
  fi
  if "$work/$name/obj/vtb" +dir="$build/cases/$case_dir" "$@" > "$work/$name/run.log" 2>&1; then
    echo "FAIL  $name: not caught by $case_dir"
    missed=$((missed + 1))
  else
    echo "pass  $name: caught by $case_dir, $(grep -m1 ERROR "$work/$name/run.log" | cut -c1-100)"
    caught=$((caught + 1))
  fi
}

mutant key_order     block_matcher.sv 's/cand_key = {sad, cand_mag, cand_dy_key, cand_dx_key}/cand_key = {sad, cand_mag, cand_dx_key, cand_dy_key}/' diagonal
mutant store_row     block_matcher.sv 's/ref_token_row\[READ_LATENCY+1\], ref_code_q/ref_token_row[READ_LATENCY], ref_code_q/' shift
mutant row_ready     block_matcher.sv 's/&& job_row_ready && job_order_ready/\&\& job_order_ready/' shift +pace=820
mutant early_release block_matcher.sv 's/job_finish \&\& (job_i == 6.(BLOCK_COLS - 1))/job_finish \&\& (job_i == 6'"'"'(BLOCK_COLS - 3))/' shift
mutant subframe_zero block_matcher.sv "s/(subframe_q != 3'd0) ? 2'd2 : 2'd0/2'd2/" shift
mutant right_edge    block_matcher.sv 's/s7_lanes\[0\]\[63:56\] : s7_lanes\[1\]\[63:56\]/s7_lanes[0][7:0] : s7_lanes[1][7:0]/' edge
mutant load_order    block_matcher.sv 's/(job_count == search_count)/(job_count <= search_count + 11'"'"'d1)/' shift
mutant search_early  block_matcher.sv 's/search_step <= s3_valid \&\& s3_tag\[TAG-2\] \&\& !flush/search_step <= op_valid \&\& op_first \&\& !flush/' shift
mutant left_edge     subpixel_refine.sv 's/copy5_lanes\[2\]\[7:0\] : copy5_lanes\[1\]\[7:0\]/copy5_lanes[2][15:8] : copy5_lanes[1][15:8]/' edge
mutant threshold     subpixel_refine.sv 's/texture\[texture_slot\] >= tex_threshold/texture[texture_slot] > tex_threshold/' lowtex
mutant rounding      subpixel_refine.sv "s/left  = {strip\[u\], 1'b1}/left  = {strip[u], 1'b0}/" shift
mutant refine_order  subpixel_refine.sv 's/7.(qy + 7.sd40), 7.(qx + 7.sd40)}/7'"'"'(qx + 7'"'"'sd40), 7'"'"'(qy + 7'"'"'sd40)}/' diagonal
mutant unmarked      subpixel_refine.sv 's/mv_textured <= textured \&\& !spoiled/mv_textured <= textured/' shift +inject=current +bits=2 +at=300
mutant patch_mark    block_matcher.sv 's/tree_spoiled\[0\] <= patch_spoiled != .0;/tree_spoiled[0] <= 1'"'"'b0;/' shift +inject=search +bits=2 +at=100
mutant uncounted     block_matcher.sv 's/lane_used\[l\] <= s7_valid/lane_used[l] <= !s7_valid \&\& s7_valid/' shift +inject=search +bits=1 +at=100

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
