yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set defines {}
if {$::env(VARIANT) eq "early"} { set defines {-D EARLY_CAPTURE} }
if {$::env(VARIANT) eq "fabric"} { set defines {-D FABRIC_COMMANDS} }
read_slang -D SYNTHESIS {*}$defines --top io_top $root/rtl/common/ecp5_blackboxes.sv $root/rtl/common/tmr_vote.sv $root/rtl/common/reset_sync.sv \
  $root/tests/cases/io_timing/io_top.sv
synth_ecp5 -top io_top -nowidelut
write_json $::env(OUT)
