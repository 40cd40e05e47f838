// Triplicated link state machine of the transmitter (TRAIN, WAIT, UP).
module link_state #(
  parameter int TRAIN_CYCLES = 10240,   // 1024 training sets
  parameter int WAIT_CYCLES  = 10240
) (
  input  logic       clk,               // clk_io
  input  logic [2:0] rst_io_copy,
  input  logic [2:0] rst_sys_copy,      // asynchronous, synchronized in each copy

  input  logic       triplet_valid,
  input  logic       triplet_lock,
  input  logic       credit_behind,     // with triplet_valid
  input  logic       return_sync,

  output logic       train,
  output logic       wait_lock,
  output logic       up
);
  localparam int TIMER = $clog2((TRAIN_CYCLES > WAIT_CYCLES ? TRAIN_CYCLES : WAIT_CYCLES) + 1);
  localparam logic [1:0] WAIT = 2'd1, UP = 2'd2;

  // COPIES
  logic [TIMER+1:0] stored [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    link_state_copy #(.TRAIN_CYCLES(TRAIN_CYCLES), .WAIT_CYCLES(WAIT_CYCLES), .TIMER(TIMER),
                      .COPY(c)) u_copy (
      .clk(clk), .rst_io(rst_io_copy[c]), .rst_sys(rst_sys_copy[c]),
      .stored_in(stored),
      .triplet_valid(triplet_valid), .triplet_lock(triplet_lock),
      .credit_behind(credit_behind), .return_sync(return_sync),
      .stored(stored[c])
    );
  end

  // CONSUMER VOTER
  logic [1:0] state;

  tmr_vote #(.WIDTH(2)) u_vote (
    .a(stored[0][TIMER+1:TIMER]), .b(stored[1][TIMER+1:TIMER]), .c(stored[2][TIMER+1:TIMER]), .y(state)
  );

  assign train     = state != WAIT && state != UP;
  assign wait_lock = state == WAIT;
  assign up        = state == UP;
endmodule
