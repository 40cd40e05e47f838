// One copy of the SpaceWire link state machine, stepping from its own vote of all three.
(* keep_hierarchy *)
module spw_link_fsm_copy #(
  parameter int RESET_CYCLES = 640,
  parameter int WAIT_CYCLES  = 1280,
  parameter int TIMER        = 11,
  // COPY is not read. Every copy module carries it, so no two copies
  // elaborate as the same module.
  /* verilator lint_off UNUSEDPARAM */
  parameter int COPY         = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,            // clk_sys
  input  logic             rst,
  input  logic             clk_io,
  input  logic             rst_io,

  input  logic [TIMER+3:0] stored_in [3],  // {state, timer, null_seen} of every copy
  input  logic             link_enable,
  input  logic             got_null,
  input  logic             got_fct,
  input  logic             got_nchar,
  input  logic             got_time,
  input  logic             rx_error,
  input  logic             credit_error,

  output logic [TIMER+3:0] stored,
  output logic             rx_enable_io    // this copy's receiver enable, synchronized to clk_io
);
  localparam logic [2:0] ERROR_RESET = 3'd0, ERROR_WAIT = 3'd1, READY = 3'd2, STARTED = 3'd3,
                         CONNECTING = 3'd4, RUN = 3'd5;

  // VOTER
  logic [TIMER+3:0] vote;
  logic [2:0]       state_vote;
  logic [TIMER-1:0] timer_vote;
  logic             null_seen_vote;

  tmr_vote #(.WIDTH(TIMER + 4)) u_vote (.a(stored_in[0]), .b(stored_in[1]), .c(stored_in[2]), .y(vote));

  assign {state_vote, timer_vote, null_seen_vote} = vote;

  // NEXT STATE
  logic [2:0]       state_next;
  logic [TIMER-1:0] timer_next;
  logic             null_seen_next;
  logic             reset_done, wait_done, early_char;

  assign reset_done = timer_vote == TIMER'(RESET_CYCLES - 1);
  assign wait_done  = timer_vote == TIMER'(WAIT_CYCLES - 1);
  assign early_char = got_nchar || got_time;

  always_comb begin
    state_next = state_vote;
    timer_next = wait_done ? timer_vote : timer_vote + 1'b1;

    if (state_vote == ERROR_RESET) null_seen_next = 1'b0;
    else if (got_null)             null_seen_next = 1'b1;
    else                           null_seen_next = null_seen_vote;

    case (state_vote)
      ERROR_RESET:
        if (reset_done) begin
          state_next = ERROR_WAIT;
          timer_next = '0;
        end
      ERROR_WAIT:
        if (rx_error || got_fct || early_char) begin
          state_next = ERROR_RESET;
          timer_next = '0;
        end else if (wait_done) begin
          state_next = READY;
          timer_next = '0;
        end
      READY:
        if (rx_error || got_fct || early_char) begin
          state_next = ERROR_RESET;
          timer_next = '0;
        end else if (link_enable) begin
          state_next = STARTED;
          timer_next = '0;
        end
      STARTED:
        if (rx_error || got_fct || early_char || wait_done) begin
          state_next = ERROR_RESET;
          timer_next = '0;
        end else if (null_seen_vote || got_null) begin
          state_next = CONNECTING;
          timer_next = '0;
        end
      CONNECTING:
        if (rx_error || early_char || wait_done) begin
          state_next = ERROR_RESET;
          timer_next = '0;
        end else if (got_fct) begin
          state_next = RUN;
        end
      RUN:
        if (rx_error || credit_error || !link_enable) begin
          state_next = ERROR_RESET;
          timer_next = '0;
        end
      default: begin
        state_next = ERROR_RESET;
        timer_next = '0;
      end
    endcase
  end

  // STATE
  (* keep *) logic [2:0]       state;
  (* keep *) logic [TIMER-1:0] timer;
  (* keep *) logic             null_seen;
  (* keep *) logic             rx_enable;  // registered, so the synchronizer never sees a decoding glitch

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= ERROR_RESET;
      timer     <= '0;
      null_seen <= 1'b0;
      rx_enable <= 1'b0;
    end else begin
      state     <= state_next;
      timer     <= timer_next;
      null_seen <= null_seen_next;
      rx_enable <= state_next != ERROR_RESET;
    end

  assign stored = {state, timer, null_seen};

  // RECEIVER ENABLE CROSSING
  sync_bit u_enable_sync (.clk(clk_io), .rst(rst_io), .d(rx_enable), .q(rx_enable_io));
endmodule
