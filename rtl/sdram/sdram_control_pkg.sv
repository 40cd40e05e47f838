// Stored widths of the SDRAM control copies.
package sdram_control_pkg;
  localparam int SEQUENCER_BITS = 57;
  localparam int ARBITER_BITS   = 5;
  localparam int SCHEDULER_BITS = 265;

  // The scheduler keeps its last command register and its start register
  // last. They are rewritten every cycle, so no copy reads them back.
  localparam int SCHEDULER_OUT_BITS = 24;

  function automatic int scrub_bits(input int interval);
    return $clog2(interval) + 1;
  endfunction
endpackage
