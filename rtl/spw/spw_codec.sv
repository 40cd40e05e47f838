// SpaceWire codec: receiver in clk_io, link state machine, credit and transmitter in clk_sys.
module spw_codec #(
  parameter int SLOW_DIVIDE       = 10,
  parameter int RESET_CYCLES      = 640,
  parameter int WAIT_CYCLES       = 1280,
  parameter int DISCONNECT_CYCLES = 64
) (
  input  logic       clk_sys,
  // rst_sys clears the crossing FIFO asynchronously and the codec on clk_sys
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_sys,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [2:0] rst_sys_copy,         // the link state machine copies
  input  logic       clk_io,
  input  logic       eclk_io,
  input  logic       rst_io,
  input  logic [2:0] rst_io_copy,          // their receiver enable synchronizers

  input  logic       spw_din,
  input  logic       spw_sin,
  output logic       spw_dout,
  output logic       spw_sout,

  // RECEIVED PACKETS, {end, byte}, an end is an EEP when byte bit 0 is set
  output logic       rx_valid,
  output logic [8:0] rx_data,
  input  logic       rx_pop,

  // PACKETS TO SEND
  input  logic       tx_valid,
  input  logic [8:0] tx_data,
  output logic       tx_taken,             // pulse

  output logic       run
);
  localparam logic [1:0] KIND_DATA = 2'd0, KIND_CONTROL = 2'd1, KIND_TIME = 2'd2, KIND_ERROR = 2'd3;
  localparam int CREDIT_MAX = 56;
  localparam int BUFFER_LOG2 = 6;

  logic rx_enable, rx_enable_io, tx_enable, fct_enable;

  // RECEIVER
  // The receiver enable crosses from the link state machine through one
  // synchronizer per copy, voted in clk_io.
  logic       char_valid;
  logic [9:0] char_code;

  spw_rx #(.DISCONNECT_CYCLES(DISCONNECT_CYCLES)) u_rx (
    .clk(clk_io), .eclk(eclk_io), .rst(rst_io), .enable(rx_enable_io),
    .din(spw_din), .sin(spw_sin), .char_valid(char_valid), .char_code(char_code)
  );

  // CROSSING
  // Characters are read every cycle and registered, so the FIFO's RAM read
  // is off the decode into the link state machine copies. Those that arrive
  // in ErrorReset are left over from before the error and are dropped.
  logic       char_empty, char_full, char_held;
  logic [9:0] char_fifo, char_sys;

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_char_fifo (
    .wr_clk(clk_io), .wr_rst(rst_io), .wr_en(char_valid), .wr_data(char_code), .wr_full(char_full),
    .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_en(!char_empty), .rd_data(char_fifo), .rd_empty(char_empty)
  );

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      char_held <= 1'b0;
      char_sys  <= '0;
    end else begin
      char_held <= !char_empty;
      char_sys  <= char_fifo;
    end

  logic char_null, char_fct, char_nchar, char_time, char_error;
  logic got_fct, got_nchar;

  assign char_null  = char_held && char_sys[9:8] == KIND_CONTROL && char_sys[1:0] == 2'd3;
  assign char_fct   = char_held && char_sys[9:8] == KIND_CONTROL && char_sys[1:0] == 2'd0;
  assign char_nchar = char_held && (char_sys[9:8] == KIND_DATA ||
                      (char_sys[9:8] == KIND_CONTROL && (char_sys[1:0] == 2'd1 || char_sys[1:0] == 2'd2)));
  assign char_time  = char_held && char_sys[9:8] == KIND_TIME;
  assign char_error = char_held && char_sys[9:8] == KIND_ERROR;
  assign got_fct    = char_fct && rx_enable;
  assign got_nchar  = char_nchar && rx_enable;

  // LINK STATE MACHINE
  // The copies take the characters without the receiver enable and the
  // credit error without the Run decode, so no path runs through the
  // consumer vote into a copy. A copy reads a character only in states in
  // which the receiver is enabled and a credit error only in Run, so its
  // next state is the same as with the gated inputs.
  logic       credit_error, credit_overrun;
  logic [2:0] link_state;

  spw_link_fsm #(.RESET_CYCLES(RESET_CYCLES), .WAIT_CYCLES(WAIT_CYCLES)) u_fsm (
    .clk(clk_sys), .rst_copy(rst_sys_copy), .clk_io(clk_io), .rst_io_copy(rst_io_copy), .link_enable(1'b1),
    .got_null(char_null), .got_fct(char_fct), .got_nchar(char_nchar), .got_time(char_time),
    .rx_error(char_error), .credit_error(credit_overrun),
    .state(link_state), .rx_enable(rx_enable), .rx_enable_io(rx_enable_io), .tx_enable(tx_enable),
    .fct_enable(fct_enable), .run(run)
  );

  // RECEIVE BUFFER
  // A packet cut by a link error is closed with an EEP, for which the buffer
  // keeps one entry beyond the credit it has given.
  logic                 buffer_write, in_packet, run_before;
  logic [8:0]           buffer_in;
  logic [BUFFER_LOG2:0] buffer_count;
  logic                 buffer_empty;

  always_comb begin
    buffer_write = 1'b0;
    buffer_in    = {1'b0, char_sys[7:0]};
    if (run && got_nchar) begin
      buffer_write = 1'b1;
      if (char_sys[9:8] == KIND_CONTROL) buffer_in = {1'b1, 7'd0, char_sys[1:0] == 2'd2};
    end else if (run_before && !run && in_packet) begin
      buffer_write = 1'b1;
      buffer_in    = {1'b1, 8'd1};
    end
  end

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      in_packet  <= 1'b0;
      run_before <= 1'b0;
    end else begin
      run_before <= run;
      if (buffer_write) in_packet <= !buffer_in[8];
    end

  spw_fifo #(.WIDTH(9), .DEPTH_LOG2(BUFFER_LOG2)) u_buffer (
    .clk(clk_sys), .rst(rst_sys), .wr_en(buffer_write), .wr_data(buffer_in),
    .rd_en(rx_pop), .rd_data(rx_data), .empty(buffer_empty), .count(buffer_count)
  );

  assign rx_valid = !buffer_empty;

  // CREDIT
  // tx_credit is what the far end allows us, outstanding what we allowed it.
  logic [5:0] tx_credit, outstanding;
  logic       fct_request, fct_sent, nchar_taken;
  logic [6:0] room;

  assign room        = 7'(2**BUFFER_LOG2 - 1) - 7'(buffer_count);
  assign fct_request = fct_enable && outstanding <= 6'(CREDIT_MAX - 8) && room >= 7'(outstanding) + 7'd8;
  assign credit_overrun = (char_fct && tx_credit > 6'(CREDIT_MAX - 8)) || (char_nchar && outstanding == '0);
  assign credit_error   = (got_fct && fct_enable && tx_credit > 6'(CREDIT_MAX - 8)) ||
                          (got_nchar && run && outstanding == '0);

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      tx_credit   <= '0;
      outstanding <= '0;
    end else if (!fct_enable) begin
      tx_credit   <= '0;
      outstanding <= '0;
    end else begin
      tx_credit   <= tx_credit + (got_fct && !credit_error ? 6'd8 : 6'd0) - 6'(nchar_taken);
      outstanding <= outstanding + (fct_sent ? 6'd8 : 6'd0) - 6'(got_nchar && run && outstanding != '0);
    end

  // TRANSMITTER
  spw_tx #(.SLOW_DIVIDE(SLOW_DIVIDE)) u_tx (
    .clk(clk_sys), .rst(rst_sys), .enable(tx_enable), .fast(run),
    .fct_request(fct_request), .fct_sent(fct_sent),
    .nchar_valid(tx_valid && run && tx_credit != '0), .nchar_data(tx_data), .nchar_taken(nchar_taken),
    .dout(spw_dout), .sout(spw_sout)
  );

  assign tx_taken = nchar_taken;
endmodule
