rtl/seq/frame_seq_pkg.sv
rtl/seq/regfile_pkg.sv
rtl/seq/regfile_status.sv
rtl/seq/regfile_sys_copy.sv
rtl/seq/regfile_core_copy.sv
rtl/seq/regfile.sv
rtl/seq/frame_seq_fe_copy.sv
rtl/seq/frame_events_copy.sv
rtl/seq/frame_seq_be_copy.sv
rtl/seq/frame_seq.sv
rtl/seq/backend_ctrl_copy.sv
rtl/seq/backend_ctrl.sv
