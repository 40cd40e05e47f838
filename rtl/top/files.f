rtl/top/clock_gen.sv
rtl/top/reset_ctrl_copy.sv
rtl/top/reset_ctrl.sv
rtl/top/tof_top.sv
