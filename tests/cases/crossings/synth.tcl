yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set defines {}
if {$::env(VARIANT) eq "unsynced"} { set defines {-D UNSYNCED} }
read_slang -D SYNTHESIS {*}$defines --top crossing_top $root/rtl/common/sync_bit.sv $root/rtl/common/tmr_vote.sv $root/rtl/common/reset_sync.sv \
  $root/rtl/common/async_fifo.sv $root/tests/cases/crossings/crossing_top.sv
synth_ecp5 -top crossing_top -nowidelut
write_json $::env(OUT)
