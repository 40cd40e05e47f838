yosys -import

set root [file normalize [file dirname [info script]]/../../..]
set defines {}
if {$::env(VARIANT) eq "merged"} { set defines {-D MERGED} }
read_slang --best-effort-hierarchy {*}$defines --top counter_tmr $root/rtl/common/tmr_vote.sv $root/tests/cases/tmr_netlist/counter_tmr.sv
synth_ecp5 -top counter_tmr -nowidelut
# Cells of the copies are tagged before flattening, since a datapath cell can be
# named after a net of a copy and a name alone does not tell them apart.
setattr -set tmr_copy 1 A:keep_hierarchy %m
setattr -mod -unset keep_hierarchy
flatten
delete {t:$scopeinfo}
write_json $::env(OUT)
