read_slang --best-effort-hierarchy -D SYNTHESIS rtl/common/ecp5_blackboxes.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/tmr_vote.sv rtl/common/async_fifo.sv rtl/seq/regfile_pkg.sv rtl/seq/regfile_status.sv rtl/seq/regfile_sys_copy.sv rtl/seq/regfile_core_copy.sv rtl/seq/regfile.sv --top regfile
hierarchy -check -top regfile
synth_ecp5 -nowidelut -top regfile
tee -o build/regfile/ooc/regfile_stat.txt stat
setattr -mod -unset keep_hierarchy
flatten
delete t:$scopeinfo
write_json build/regfile/ooc/regfile.json
