rtl/sdram/sdram_control_pkg.sv
rtl/sdram/sdram_fifo.sv
rtl/sdram/sdram_reserve_copy.sv
rtl/sdram/sdram_flight_copy.sv
rtl/sdram/sdram_staging_copy.sv
rtl/sdram/sdram_port.sv
rtl/sdram/sdram_sequencer_copy.sv
rtl/sdram/sdram_scrub_copy.sv
rtl/sdram/sdram_arbiter_copy.sv
rtl/sdram/sdram_scheduler_copy.sv
rtl/sdram/sdram_control.sv
rtl/sdram/sdram_stage_copy.sv
rtl/sdram/sdram_stage.sv
rtl/sdram/sdram_tag_copy.sv
rtl/sdram/sdram_lane_copy.sv
rtl/sdram/sdram_data.sv
rtl/sdram/sdram_phy.sv
rtl/sdram/sdram_subsystem.sv
