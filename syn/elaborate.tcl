yosys -import

set root [file normalize [file dirname [info script]]/..]
read_slang --best-effort-hierarchy -D SYNTHESIS --top $::env(TOP) $root/rtl/common/ecp5_blackboxes.sv {*}$::env(FILES)
hierarchy -check -top $::env(TOP)
yosys proc
write_json $::env(OUT)
