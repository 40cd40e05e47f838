// One copy of the link state machine, stepping from its own vote of all three.
(* keep_hierarchy *)
module link_state_copy #(
  parameter int TRAIN_CYCLES = 10240,
  parameter int WAIT_CYCLES  = 10240,
  parameter int TIMER        = 14,
  // COPY is not read. Every copy module carries it, so no two copies
  // elaborate as the same module.
  /* verilator lint_off UNUSEDPARAM */
  parameter int COPY         = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,            // clk_io
  input  logic             rst_io,         // this copy's io reset
  input  logic             rst_sys,        // this copy's sys reset, synchronized here

  input  logic [TIMER+1:0] stored_in [3],  // {state, timer} of every copy
  input  logic             triplet_valid,
  input  logic             triplet_lock,
  input  logic             credit_behind,
  input  logic             return_sync,

  output logic [TIMER+1:0] stored
);
  localparam logic [1:0] TRAIN = 2'd0, WAIT = 2'd1, UP = 2'd2;

  // RESET
  // A reset of clk_sys alone also restarts the link, through this copy's own
  // synchronizer.
  logic rst_from_sys, rst;

  reset_sync #(.STAGES(3)) u_sys_reset (.clk(clk), .rst_in(rst_sys), .rst_out(rst_from_sys));
  assign rst = rst_io || rst_from_sys;

  // VOTER
  logic [1:0]       state_vote;
  logic [TIMER-1:0] timer_vote;

  tmr_vote #(.WIDTH(TIMER + 2)) u_vote (
    .a(stored_in[0]), .b(stored_in[1]), .c(stored_in[2]), .y({state_vote, timer_vote})
  );

  // NEXT STATE
  logic [1:0]       state_next;
  logic [TIMER-1:0] timer_next;

  always_comb begin
    state_next = state_vote;
    timer_next = timer_vote;
    case (state_vote)
      WAIT: begin
        if (triplet_valid && triplet_lock) begin
          state_next = UP;
        end else if (timer_vote >= TIMER'(WAIT_CYCLES)) begin
          state_next = TRAIN;
          timer_next = '0;
        end else begin
          timer_next = timer_vote + 1'b1;
        end
      end
      UP: begin
        if ((triplet_valid && (!triplet_lock || credit_behind)) || !return_sync) begin
          state_next = TRAIN;
          timer_next = '0;
        end
      end
      TRAIN: begin
        // Triplets in the first part of training were sent before the
        // receiver saw it, so they are ignored.
        if (timer_vote < TIMER'(TRAIN_CYCLES)) begin
          timer_next = timer_vote + 1'b1;
        end else if (triplet_valid && !triplet_lock) begin
          state_next = WAIT;
          timer_next = '0;
        end
      end
      default: begin
        state_next = TRAIN;
        timer_next = '0;
      end
    endcase
  end

  // STATE
  (* keep *) logic [TIMER+1:0] saved;

  always_ff @(posedge clk)
    if (rst) saved <= {TRAIN, {TIMER{1'b0}}};
    else     saved <= {state_next, timer_next};

  assign stored = saved;
endmodule
