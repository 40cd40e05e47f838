yosys -import

set out $::env(OUT)
set rows $::env(IMAGE_ROWS)

set root [file normalize [file dirname [info script]]/..]
read_slang --best-effort-hierarchy -D SYNTHESIS --top tof_top -G IMAGE_ROWS=$rows $root/rtl/common/ecp5_blackboxes.sv {*}$::env(RTL_FILES)
hierarchy -check -top tof_top

synth_ecp5 -top tof_top -nowidelut

# Triplicated copies keep their hierarchy through synth_ecp5, so each copy's voter
# and next-state logic stay its own. The netlist is flattened only afterwards.
# Cells of the copies are tagged before flattening, since a datapath cell can be
# named after a net of a copy and a name alone does not tell them apart.
setattr -set tmr_copy 1 A:keep_hierarchy %m
setattr -mod -unset keep_hierarchy
flatten
delete {t:$scopeinfo}
write_json $out/tof_top.json
tee -o $out/stat.txt stat
