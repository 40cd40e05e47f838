read_slang --best-effort-hierarchy -D SYNTHESIS rtl/common/ecp5_blackboxes.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/tmr_vote.sv rtl/top/reset_ctrl_copy.sv rtl/top/reset_ctrl.sv --top reset_ctrl
hierarchy -check -top reset_ctrl
synth_ecp5 -nowidelut -top reset_ctrl
setattr -mod -unset keep_hierarchy
flatten
delete t:$scopeinfo
write_json build/reset/ooc/reset_ctrl.json
tee -o build/reset/ooc/reset_ctrl_stat.txt stat
