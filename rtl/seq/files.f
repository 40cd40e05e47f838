rtl/seq/regfile_pkg.sv
rtl/seq/regfile_status.sv
rtl/seq/regfile_sys_copy.sv
rtl/seq/regfile_core_copy.sv
rtl/seq/regfile.sv
rtl/seq/frame_seq.sv
rtl/seq/backend_ctrl.sv
