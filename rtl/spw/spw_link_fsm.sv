// Triplicated SpaceWire link interface state machine with its reset, wait and connect time-outs.
module spw_link_fsm #(
  parameter int RESET_CYCLES = 640,        // 6.4 us in clk_sys
  parameter int WAIT_CYCLES  = 1280        // 12.8 us
) (
  input  logic       clk,                  // clk_sys
  input  logic [2:0] rst_copy,
  input  logic       clk_io,
  input  logic [2:0] rst_io_copy,

  input  logic       link_enable,
  input  logic       got_null,             // characters, read outside ErrorReset only
  input  logic       got_fct,
  input  logic       got_nchar,
  input  logic       got_time,
  input  logic       rx_error,             // disconnect, parity or escape error
  input  logic       credit_error,         // read in Run only

  output logic [2:0] state,
  output logic       rx_enable,
  output logic       rx_enable_io,         // voted after the three synchronizers
  output logic       tx_enable,
  output logic       fct_enable,           // Connecting and Run
  output logic       run
);
  localparam logic [2:0] ERROR_RESET = 3'd0, STARTED = 3'd3, CONNECTING = 3'd4, RUN = 3'd5;
  localparam int TIMER = $clog2(WAIT_CYCLES + 1);

  // COPIES
  logic [TIMER+3:0] stored [3];
  logic [2:0]       enable_io;

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    spw_link_fsm_copy #(.RESET_CYCLES(RESET_CYCLES), .WAIT_CYCLES(WAIT_CYCLES), .TIMER(TIMER),
                        .COPY(c)) u_copy (
      .clk(clk), .rst(rst_copy[c]), .clk_io(clk_io), .rst_io(rst_io_copy[c]),
      .stored_in(stored), .link_enable(link_enable),
      .got_null(got_null), .got_fct(got_fct), .got_nchar(got_nchar), .got_time(got_time),
      .rx_error(rx_error), .credit_error(credit_error),
      .stored(stored[c]), .rx_enable_io(enable_io[c])
    );
  end

  // CONSUMER VOTERS
  tmr_vote #(.WIDTH(3)) u_state_vote (
    .a(stored[0][TIMER+3:TIMER+1]), .b(stored[1][TIMER+3:TIMER+1]), .c(stored[2][TIMER+3:TIMER+1]), .y(state)
  );

  tmr_vote u_enable_vote (.a(enable_io[0]), .b(enable_io[1]), .c(enable_io[2]), .y(rx_enable_io));

  assign rx_enable  = state != ERROR_RESET;
  assign tx_enable  = state == STARTED || state == CONNECTING || state == RUN;
  assign fct_enable = state == CONNECTING || state == RUN;
  assign run        = state == RUN;
endmodule
