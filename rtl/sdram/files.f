rtl/sdram/sdram_control_pkg.sv
rtl/sdram/sdram_fifo.sv
rtl/sdram/sdram_port.sv
rtl/sdram/sdram_sequencer_copy.sv
rtl/sdram/sdram_scrub_copy.sv
rtl/sdram/sdram_arbiter_copy.sv
rtl/sdram/sdram_scheduler_copy.sv
rtl/sdram/sdram_control.sv
rtl/sdram/sdram_data.sv
rtl/sdram/sdram_phy.sv
rtl/sdram/sdram_subsystem.sv
