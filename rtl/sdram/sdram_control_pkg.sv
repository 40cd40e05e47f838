// Stored widths of the SDRAM control copies and their transport stages.
package sdram_control_pkg;
  localparam int SEQUENCER_BITS = 57;
  localparam int ARBITER_BITS   = 5;
  localparam int SCHEDULER_BITS = 250;

  // The scheduler keeps its second command register, the DQ enable and the
  // start register last. They are rewritten every cycle, so no copy reads
  // them back.
  localparam int SCHEDULER_OUT_BITS = 25;

  // Bundle of one copy towards a pin group
  // {cmd[3:0], ba[1:0], addr[12:0], dq_enable, wr_start, rd_start, start_client[2:0]}
  localparam int BUNDLE_BITS = 25;

  // Channel B's stages leave out rd_start, because the read tags take
  // channel A's vote.
  localparam int STAGE_A_BITS = BUNDLE_BITS;
  localparam int STAGE_B_BITS = BUNDLE_BITS - 1;

  function automatic int scrub_bits(input int interval);
    return $clog2(interval) + 1;
  endfunction
endpackage
