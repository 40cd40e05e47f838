#!/bin/sh
# Each planted fault must make its testbench case fail.
cd "$(dirname "$0")/../.."
out=build/sdram/mutants
mkdir -p $out
passed=0
failed=0

# name, file, original text, planted text, case
plant() {
  name=$1 file=$2 from=$3 to=$4 case=$5 shadow=${6:+-GSHADOW=1}
  dir=$out/$name
  rm -rf $dir
  mkdir -p $dir/rtl
  cp rtl/sdram/*.sv $dir/rtl/
  sed -i "s/$from/$to/" $dir/rtl/$file
  if cmp -s rtl/sdram/$file $dir/rtl/$file; then
    echo "$name: fault not planted"
    failed=$((failed + 1))
    return
  fi
  rtl=$(sed "s|rtl/sdram/|$dir/rtl/|" rtl/sdram/files.f)
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module tb_sdram \
      -Mdir $dir/obj -o tb_sdram $shadow $(cat rtl/common/files.f) $rtl tb/models/sdr_sdram.sv \
      tb/sdram/tb_sdram.sv > $dir/build.log 2>&1; then
    echo "$name: build failed"
    failed=$((failed + 1))
    return
  fi
  if timeout 600 $dir/obj/tb_sdram +test=$case > $dir/run.log 2>&1 && grep -q "PASS $case" $dir/run.log; then
    echo "$name: not caught by $case"
    failed=$((failed + 1))
  else
    echo "$name: caught by $case, $(grep -m1 'ERROR\|violation\|%Fatal' $dir/run.log | cut -c1-100)"
    passed=$((passed + 1))
  fi
}

plant scrub_not_held sdram_scheduler_copy.sv \
  "if (column_go \&\& (!c_scrub || c_wait)) c_valid_next = 1'b0;" "if (column_go) c_valid_next = 1'b0;" scrub
plant maint_no_stall sdram_scheduler_copy.sv \
  "assign p_blocked   = maint_req || seq_owns_bus;" "assign p_blocked   = seq_owns_bus;" frame_starts
plant no_turnaround sdram_scheduler_copy.sv \
  "localparam int RD_TO_WR  = CL + BURST + 1;" "localparam int RD_TO_WR  = BURST;" all_clients
plant double_one_channel sdram_data.sv \
  "resp_error <= got_double_a || got_double_b;" "resp_error <= got_double_a;" ecc
plant read_latency sdram_subsystem.sv \
  "parameter int READ_LATENCY     = 7," "parameter int READ_LATENCY     = 8," read_alone
plant refresh_late sdram_subsystem.sv \
  "parameter int REFRESH_INTERVAL = 700," "parameter int REFRESH_INTERVAL = 800," refresh
plant scheduler_self_vote sdram_scheduler_copy.sv \
  "\.a(copies\[0\]\[BITS-1:OUT_BITS\]), \.b(copies\[1\]\[BITS-1:OUT_BITS\]), \.c(copies\[2\]\[BITS-1:OUT_BITS\])" \
  ".a(stored[BITS-1:OUT_BITS]), .b(stored[BITS-1:OUT_BITS]), .c(stored[BITS-1:OUT_BITS])" upset_scheduler shadow
plant command_one_copy sdram_stage.sv \
  "\.b(staged\[1\])" ".b(staged[0])" upset_stage shadow
plant match_not_set sdram_scheduler_copy.sv \
  "else if (activate_go) row_match_next\[p_bank\] = 1'b1;" "else if (activate_go) row_match_next[p_bank] = 1'b0;" \
  write_alone
plant staging_self_vote sdram_staging_copy.sv \
  "u_vote (.a(copies\[0\]), .b(copies\[1\]), .c(copies\[2\])," "u_vote (.a(stored), .b(stored), .c(stored)," port_staging
plant push_one_copy sdram_data.sv \
  "\.b(push_copies\[1\])" ".b(push_copies[0])" port_lanes
plant grant_while_busy sdram_control.sv "\.enable(sel_enable)" ".enable(1'b1)" all_clients

echo "$passed passed, $failed failed"
test $failed -eq 0
