#!/bin/sh
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$repo/build/matcher
mkdir -p "$build/logs"
cd "$repo"
rtl="rtl/common/secded_enc.sv rtl/common/secded_dec.sv $(tr '\n' ' ' < rtl/matcher/files.f)"
passed=0
failed=0

check() {
  name=$1
  shift
  if "$@" > "$build/logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see build/matcher/logs/$name.log)"
  fi
}

# A simulation passes only with exit code 0 and its closing PASS line
sim() {
  "$@" && grep -q '^PASS' "$log_file"
}

run_case() {
  name=$1 model=$2 case_dir=$3
  shift 3
  log_file=$build/logs/$name.log
  check "$name" sim "$build/$model/vtb" +dir="$build/cases/$case_dir" "$@"
}

# LINT AND ELABORATION
check lint_verilator verilator --lint-only -Wall --top-module block_matcher $rtl
check elab_icarus iverilog -g2012 -o "$build/elab.vvp" -s block_matcher $rtl
check elab_slang yosys -q -p "read_slang $rtl --top block_matcher; hierarchy -check -top block_matcher"

# MODELS
check golden g++ -O2 -Wall -Wextra -Werror -o "$build/matcher_golden" tb/matcher_dev/golden.cpp
for rows in 32 480; do
  check "verilate_$rows" verilator --binary -Wno-fatal --timing -O2 -j "${VJOBS:-2}" -GIMAGE_ROWS=$rows \
    --top-module tb_matcher_dev -Mdir "$build/obj$rows" $rtl tb/matcher_dev/tb_matcher_dev.sv -o vtb
done

# CORRECTOR, every single and double error
rm -f "$build/corrector.vvp"
check build_corrector iverilog -g2012 -o "$build/corrector.vvp" -s tb_word_corrector \
  rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/matcher/word_corrector.sv tb/matcher_dev/tb_word_corrector.sv
log_file=$build/logs/corrector.log
check corrector sim vvp -n "$build/corrector.vvp"

# STIMULUS
gen() {
  mkdir -p "$build/cases/$1" && "$build/matcher_golden" "$2" "$3" "$4" "$build/cases/$1"
}
check gen_random  gen random  random 1 32
check gen_shift   gen shift   shift  2 32
check gen_edge    gen edge    edge   3 32
check gen_flat    gen flat    flat   4 32
check gen_ties    gen ties    ties   5 32
check gen_lowtex  gen lowtex  lowtex 6 32
check gen_diagonal gen diagonal diagonal 9 32
check gen_full    gen full    shift  7 480
check gen_fulledge gen fulledge edge 8 480

# CASES
run_case random        obj32  random
run_case shift         obj32  shift
run_case edge          obj32  edge
run_case flat          obj32  flat
run_case ties          obj32  ties   +subframe=7
run_case lowtex        obj32  lowtex +subframe=3
run_case diagonal      obj32  diagonal
run_case abort_mid     obj32  shift  +abort=37
run_case abort_rowend  obj32  edge   +abort=40
run_case restart       obj32  random +restart=55 +subframe=2
run_case paced         obj32  shift  +pace=820
run_case paced_ref     obj32  ties   +pace=300 +refpace=200
run_case inject_search_single  obj32 shift +inject=search +bits=1 +at=100
run_case inject_search_double  obj32 shift +inject=search +bits=2 +at=100
run_case inject_refine_single  obj32 shift +inject=refine +bits=1 +at=100
run_case inject_refine_double  obj32 shift +inject=refine +bits=2 +at=100
run_case inject_current_single obj32 shift +inject=current +bits=1 +at=300
run_case inject_current_double obj32 shift +inject=current +bits=2 +at=300
run_case full          obj480 full
run_case full_paced    obj480 fulledge +pace=820

# The same testbench in Icarus on one small case
rm -f "$build/tb_icarus.vvp"
check build_icarus iverilog -g2012 -o "$build/tb_icarus.vvp" -s tb_matcher_dev \
  -P tb_matcher_dev.IMAGE_ROWS=32 $rtl tb/matcher_dev/tb_matcher_dev.sv
log_file=$build/logs/icarus_edge.log
check icarus_edge sim vvp -n "$build/tb_icarus.vvp" +dir="$build/cases/edge"

# Block row budget at full size, from the unpaced run
budget() {
  line=$(grep '^cycles:' "$build/logs/full.log") || return 1
  echo "$line"
  period=$(echo "$line" | sed -n 's/.*period at most \([0-9]*\),.*/\1/p')
  first=$(echo "$line" | sed -n 's/.*first block row \([0-9]*\),.*/\1/p')
  [ -n "$period" ] && [ -n "$first" ] && [ "$period" -le 12100 ] && [ "$first" -le 12100 ]
}
check budget budget

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
