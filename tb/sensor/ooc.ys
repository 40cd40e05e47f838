read_slang --best-effort-hierarchy -D SYNTHESIS rtl/common/ecp5_blackboxes.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/tmr_vote.sv rtl/common/async_fifo.sv rtl/sensor/sensor_lane_pkg.sv rtl/sensor/sensor_eye_search.sv rtl/sensor/sensor_lane_copy.sv rtl/sensor/sensor_lane.sv rtl/sensor/sensor_train_copy.sv rtl/sensor/sensor_deframe.sv rtl/sensor/sensor_unpack.sv rtl/sensor/sensor_datapath.sv --top sensor_datapath
hierarchy -check -top sensor_datapath
synth_ecp5 -nowidelut -top sensor_datapath
setattr -mod -unset keep_hierarchy
flatten
delete t:$scopeinfo
write_json build/sensor/ooc/sensor_datapath.json
tee -o build/sensor/ooc/sensor_datapath_stat.txt stat
