// SpaceWire RMAP target: codec and command sequencer.
module spw_rmap #(
  parameter logic [7:0] LOGICAL_ADDRESS  = 8'hFE,
  parameter logic [7:0] KEY              = 8'h00,
  parameter int         TIMEOUT_CYCLES   = 200_000,
  parameter int         READ_WAIT_CYCLES = 1100
) (
  input  logic        clk_sys,
  // rst_sys clears the crossing FIFO asynchronously and the codec on clk_sys
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_sys,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [2:0]  rst_sys_copy,
  input  logic        clk_io,
  input  logic        eclk_io,
  input  logic        rst_io,
  input  logic [2:0]  rst_io_copy,

  // PADS
  input  logic        spw_din,
  input  logic        spw_sin,
  output logic        spw_dout,
  output logic        spw_sout,

  // REGISTER FILE
  output logic        reg_wr_en,
  output logic [17:0] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic        reg_wr_open,
  output logic        reg_rd_en,
  output logic [17:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_valid,

  output logic        spw_run
);
  logic       rx_valid, rx_pop, tx_valid, tx_taken;
  logic [8:0] rx_data, tx_data;

  spw_codec u_codec (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy(rst_sys_copy),
    .clk_io(clk_io), .eclk_io(eclk_io), .rst_io(rst_io), .rst_io_copy(rst_io_copy),
    .spw_din(spw_din), .spw_sin(spw_sin), .spw_dout(spw_dout), .spw_sout(spw_sout),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_pop(rx_pop),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_taken(tx_taken),
    .run(spw_run)
  );

  // COMMAND SEQUENCER
  spw_rmap_seq #(
    .LOGICAL_ADDRESS(LOGICAL_ADDRESS), .KEY(KEY), .TIMEOUT_CYCLES(TIMEOUT_CYCLES),
    .READ_WAIT_CYCLES(READ_WAIT_CYCLES)
  ) u_seq (
    .clk(clk_sys), .rst(rst_sys), .rst_copy(rst_sys_copy), .link_run(spw_run),
    .in_valid(rx_valid), .in_data(rx_data), .in_pop(rx_pop),
    .out_valid(tx_valid), .out_data(tx_data), .out_taken(tx_taken),
    .reg_wr_en(reg_wr_en), .reg_wr_addr(reg_wr_addr), .reg_wr_data(reg_wr_data), .reg_wr_open(reg_wr_open),
    .reg_rd_en(reg_rd_en), .reg_rd_addr(reg_rd_addr), .reg_rd_data(reg_rd_data),
    .reg_rd_valid(reg_rd_valid)
  );
endmodule
