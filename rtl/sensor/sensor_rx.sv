// Sensor receiver: eight geared LVDS lanes to the core pixel stream.
module sensor_rx #(
  parameter int IMAGE_ROWS = 480
) (
  input  logic        sen_clk,
  input  logic [7:0]  sen_data,
  output logic        clk_sensor,
  input  logic        rst_sensor,
  input  logic [2:0]  rst_sensor_copy,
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
  // CLOCKS
  logic eclk;

  ECLKSYNCB u_eclk (.ECLKI(sen_clk), .STOP(1'b0), .ECLKO(eclk));

  // CLKDIVF is never reset, because rst_sensor is released on clk_sensor and
  // would then stay asserted for good.
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_sensor));

  // CAPTURE
  logic [7:0]  delay_loadn, delay_move, delay_down;
  logic [31:0] nibbles;

  for (genvar l = 0; l < 8; l++) begin : g_pin
    logic delayed;
    /* verilator lint_off UNUSEDSIGNAL */
    logic limit;  // not needed, the search counts its own steps
    /* verilator lint_on UNUSEDSIGNAL */

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(sen_data[l]), .LOADN(delay_loadn[l]), .MOVE(delay_move[l]),
      .DIRECTION(delay_down[l]), .Z(delayed), .CFLAG(limit)
    );

    IDDRX2F u_iddr (
      .D(delayed), .SCLK(clk_sensor), .ECLK(eclk), .RST(rst_sensor), .ALIGNWD(1'b0),
      .Q0(nibbles[4*l+3]), .Q1(nibbles[4*l+2]), .Q2(nibbles[4*l+1]), .Q3(nibbles[4*l])
    );
  end

  sensor_datapath #(.IMAGE_ROWS(IMAGE_ROWS)) u_datapath (
    .clk_sensor(clk_sensor), .rst_sensor(rst_sensor), .rst_sensor_copy(rst_sensor_copy), .nibbles(nibbles),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_down(delay_down),
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy(rst_core_copy),
    .px_valid(px_valid), .px_tap_a(px_tap_a), .px_tap_b(px_tap_b),
    .px_col(px_col), .px_row(px_row), .px_sol(px_sol), .px_eol(px_eol),
    .line_end(line_end), .line_end_row(line_end_row), .line_end_error(line_end_error),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame),
    .hdr_error(hdr_error), .rx_aligned(rx_aligned), .rx_aligned_copy(rx_aligned_copy)
  );
endmodule
