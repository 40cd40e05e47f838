// Fabric side of the sensor receiver, from the captured nibbles to clk_core.
module sensor_datapath #(
  parameter int IMAGE_ROWS = 480
) (
  input  logic        clk_sensor,
  input  logic        rst_sensor,
  input  logic [2:0]  rst_sensor_copy,
  input  logic [31:0] nibbles,       // lane l in bits 4l+3 to 4l
  output logic [7:0]  delay_loadn,
  output logic [7:0]  delay_move,
  output logic [7:0]  delay_down,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [2:0]  rst_core_copy,

  output logic        px_valid,
  output logic [11:0] px_tap_a,
  output logic [11:0] px_tap_b,
  output logic [9:0]  px_col,
  output logic [8:0]  px_row,
  output logic        px_sol,
  output logic        px_eol,
  output logic        line_end,
  output logic [8:0]  line_end_row,
  output logic        line_end_error,
  output logic        hdr_valid,
  output logic [2:0]  hdr_subframe,
  output logic [11:0] hdr_frame,
  output logic        hdr_error,
  output logic        rx_aligned,
  output logic [2:0]  rx_aligned_copy
);
  // LANES
  logic        slot;
  logic [1:0]  phase;
  logic [2:0]  slot_copy, train_copy;
  logic [95:0] lane_words;
  logic [2:0]  lane_locked [8];
  logic [23:0] locked_by_copy;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    sensor_lane u_lane (
      .clk(clk_sensor), .rst(rst_sensor), .rst_copy(rst_sensor_copy), .nibble(nibbles[4*l +: 4]),
      .slot(slot), .phase(phase), .slot_copy(slot_copy), .train_copy(train_copy),
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]), .delay_down(delay_down[l]),
      .word(lane_words[12*l +: 12]), .locked_copy(lane_locked[l])
    );

    for (genvar c = 0; c < 3; c++) begin : g_copy
      assign locked_by_copy[8*c + l] = lane_locked[l][c];
    end
  end

  // FRAMING
  logic         hold;
  logic [2:0]   aligned_copy;
  logic         fifo_write;
  logic [114:0] fifo_wdata;

  // CROSSING RESETS
  // Each copy reset crosses in its own synchronizer and the datapath takes the
  // vote, so one upset in a synchronizer flop changes no datapath reset. The
  // aligned flag of each copy crosses into clk_core under its own copy resets.
  logic [2:0] core_reset_sensor, sensor_reset_core;

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    logic aligned_reset;

    reset_sync #(.STAGES(3)) u_core_reset (.clk(clk_sensor), .rst_in(rst_core_copy[c]), .rst_out(core_reset_sensor[c]));
    reset_sync #(.STAGES(3)) u_sensor_reset (.clk(clk_core), .rst_in(rst_sensor_copy[c]), .rst_out(sensor_reset_core[c]));
    assign aligned_reset = rst_core_copy[c] | sensor_reset_core[c];

    sync_bit u_aligned (.clk(clk_core), .rst(aligned_reset), .d(aligned_copy[c]), .q(rx_aligned_copy[c]));
  end

  tmr_vote u_aligned_vote (.a(rx_aligned_copy[0]), .b(rx_aligned_copy[1]), .c(rx_aligned_copy[2]), .y(rx_aligned));

  // A core reset empties the FIFO, so the sensor side must wait for a header.
  // The hold ends one cycle after the FIFO write side leaves reset, when its
  // full flag is valid again.
  tmr_vote u_hold_vote (.a(core_reset_sensor[0]), .b(core_reset_sensor[1]), .c(core_reset_sensor[2]), .y(hold));

  sensor_deframe #(.IMAGE_ROWS(IMAGE_ROWS)) u_deframe (
    .clk(clk_sensor), .rst(rst_sensor), .rst_copy(rst_sensor_copy),
    .lane_words(lane_words), .lane_locked(locked_by_copy), .hold(hold),
    .slot(slot), .phase(phase), .slot_copy(slot_copy), .train_copy(train_copy),
    .aligned_copy(aligned_copy),
    .fifo_write(fifo_write), .fifo_data(fifo_wdata)
  );

  // CROSSING
  logic [114:0] fifo_rdata;
  logic         fifo_empty, fifo_read, fifo_full;

  async_fifo #(.WIDTH(115), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(clk_sensor), .wr_rst(rst_sensor), .wr_en(fifo_write), .wr_data(fifo_wdata),
    .wr_full(fifo_full),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_en(fifo_read), .rd_data(fifo_rdata),
    .rd_empty(fifo_empty)
  );

  // The core side stops delivering as soon as the sensor domain is reset,
  // not when the FIFO read side learns of it a few cycles later.
  logic sensor_reset_voted, unpack_reset;

  tmr_vote u_sensor_reset_vote (
    .a(sensor_reset_core[0]), .b(sensor_reset_core[1]), .c(sensor_reset_core[2]), .y(sensor_reset_voted)
  );
  assign unpack_reset = rst_core | sensor_reset_voted;

  sensor_unpack u_unpack (
    .clk(clk_core), .rst(unpack_reset),
    .fifo_data(fifo_rdata), .fifo_empty(fifo_empty), .fifo_read(fifo_read),
    .px_valid(px_valid), .px_tap_a(px_tap_a), .px_tap_b(px_tap_b),
    .px_col(px_col), .px_row(px_row), .px_sol(px_sol), .px_eol(px_eol),
    .line_end(line_end), .line_end_row(line_end_row), .line_end_error(line_end_error),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame),
    .hdr_error(hdr_error)
  );

  // The write rate is at most one entry per word slot and the core side takes
  // one per four core cycles, so the FIFO cannot fill.
  logic unused;
  assign unused = fifo_full;
endmodule
