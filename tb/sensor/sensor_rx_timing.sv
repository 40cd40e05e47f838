// Placement harness that puts sensor_rx on its own pins with one output pin.
module sensor_rx_timing (
  input  logic       sen_clk,
  input  logic [7:0] sen_data,
  input  logic       clk_core,
  input  logic       rst_sensor_in,
  input  logic       rst_core_in,
  output logic       digest
);
  logic clk_sensor, rst_sensor, rst_core;

  reset_sync u_rst_sensor (.clk(clk_sensor), .rst_in(rst_sensor_in), .rst_out(rst_sensor));
  reset_sync u_rst_core (.clk(clk_core), .rst_in(rst_core_in), .rst_out(rst_core));

  logic        px_valid, px_sol, px_eol, line_end, line_end_error, hdr_valid, hdr_error, rx_aligned;
  logic [11:0] px_tap_a, px_tap_b, hdr_frame;
  logic [9:0]  px_col;
  logic [8:0]  px_row, line_end_row;
  logic [2:0]  hdr_subframe, rx_aligned_copy;

  sensor_rx u_rx (
    .sen_clk(sen_clk), .sen_data(sen_data), .clk_sensor(clk_sensor), .rst_sensor(rst_sensor),
    .rst_sensor_copy({3{rst_sensor}}), .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy({3{rst_core}}),
    .px_valid(px_valid), .px_tap_a(px_tap_a), .px_tap_b(px_tap_b), .px_col(px_col),
    .px_row(px_row), .px_sol(px_sol), .px_eol(px_eol),
    .line_end(line_end), .line_end_row(line_end_row), .line_end_error(line_end_error),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame),
    .hdr_error(hdr_error), .rx_aligned(rx_aligned), .rx_aligned_copy(rx_aligned_copy)
  );

  // Every output bit reaches the pin, so none is optimized away.
  always_ff @(posedge clk_core)
    digest <= ^{px_valid, px_tap_a, px_tap_b, px_col, px_row, px_sol, px_eol,
                line_end, line_end_row, line_end_error, hdr_valid, hdr_subframe,
                hdr_frame, hdr_error, rx_aligned, rx_aligned_copy};
endmodule
