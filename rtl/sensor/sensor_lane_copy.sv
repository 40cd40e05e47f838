// One copy of a lane's search control, delay code and word offset, with its own voter.
(* keep_hierarchy *)
module sensor_lane_copy
  import sensor_lane_pkg::*;
#(
  parameter int COPY        = 0,
  parameter int CHECK_WORDS = 8,
  parameter int WIDTH       = 26
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             slot,
  input  logic             train,

  // from the single search engine
  input  logic [3:0]       count,
  input  logic             check_ok,
  input  logic [3:0]       check_offset,
  input  logic [6:0]       pick_tap,
  input  logic             eye_ok,

  input  logic [WIDTH-1:0] state_in [3],
  output logic [WIDTH-1:0] state,
  output logic             locked_vote
);
  // VOTER
  logic [WIDTH-1:0] vote;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(vote));

  logic [3:0] step, offset;
  logic [6:0] target, tap;
  logic       locked, delay_loadn, delay_move, delay_down;

  assign {step, target, tap, offset, locked, delay_loadn, delay_move, delay_down} = vote;
  assign locked_vote = locked;

  // NEXT STATE
  // The sweep steps up with DIRECTION low and the return steps down with it
  // high, so one adder moves the delay code both ways.
  logic [3:0] n_step, n_offset;
  logic [6:0] n_target, n_tap, moved_tap;
  logic       n_locked, n_delay_loadn, n_delay_move, n_delay_down;

  assign moved_tap = tap + (delay_down ? 7'h7F : 7'h01);

  always_comb begin
    {n_step, n_target, n_tap, n_offset, n_locked, n_delay_loadn, n_delay_move, n_delay_down} = vote;

    if (train) begin
      n_step        = S_LOAD;
      n_locked      = 1'b0;
      n_delay_loadn = 1'b0;
      n_delay_move  = 1'b0;
    end else if (slot) begin
      case (step)
        S_LOAD: begin
          n_delay_loadn = 1'b1;
          n_delay_down  = 1'b0;
          n_tap         = '0;
          n_step        = S_SETTLE;
        end

        S_SETTLE, S_VERIFY_SETTLE:
          if (count == 4'd2) n_step = (step == S_SETTLE) ? S_CHECK : S_VERIFY;

        S_CHECK, S_VERIFY:
          if (count == 4'(CHECK_WORDS - 1)) n_step = (step == S_CHECK) ? S_EVAL : S_LOCKED;

        S_EVAL:
          n_step = (tap == 7'd127) ? S_PICK : S_STEP_HIGH;

        S_STEP_HIGH: begin
          n_delay_move = 1'b1;
          n_step       = S_STEP_LOW;
        end

        S_STEP_LOW: begin
          n_delay_move = 1'b0;
          n_tap        = moved_tap;
          n_step       = S_SETTLE;
        end

        S_PICK: begin
          n_target     = pick_tap;
          n_delay_down = 1'b1;
          if (!eye_ok) begin
            n_step        = S_LOAD;
            n_delay_loadn = 1'b0;
          end else begin
            n_step = S_BACK_HIGH;
          end
        end

        S_BACK_HIGH: begin
          if (tap == target) begin
            n_step = S_VERIFY_SETTLE;
          end else begin
            n_delay_move = 1'b1;
            n_step       = S_BACK_LOW;
          end
        end

        S_BACK_LOW: begin
          n_delay_move = 1'b0;
          n_tap        = moved_tap;
          n_step       = S_BACK_HIGH;
        end

        // The verify result and its offset are taken once. A locked lane no
        // longer reads the search engine, so an upset there cannot move it.
        S_LOCKED:
          if (!locked) begin
            if (!check_ok) begin
              n_step        = S_LOAD;
              n_delay_loadn = 1'b0;
            end else begin
              n_offset = check_offset;
              n_locked = 1'b1;
            end
          end

        default: n_step = S_LOAD;
      endcase
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) state <= {S_LOAD, {(WIDTH - 4){1'b0}}};
    else     state <= {n_step, n_target, n_tap, n_offset, n_locked, n_delay_loadn, n_delay_move, n_delay_down};

  logic unused;
  assign unused = ^{offset, delay_loadn, delay_move, COPY[0]};
endmodule
