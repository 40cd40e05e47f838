// One copy of a lane's eye search and word alignment, with its own voter.
(* keep_hierarchy *)
module sensor_lane_copy #(
  parameter int COPY         = 0,
  parameter int HALF_UI_TAPS = 66,
  parameter int CHECK_WORDS  = 8,
  parameter int MIN_EYE_TAPS = 8,
  parameter int MAX_BAD_TAPS = 40,
  parameter int WIDTH        = 77
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             slot,
  input  logic             train,
  input  logic [11:0]      match,          // training word found at each offset
  input  logic             single_match,
  input  logic [3:0]       match_offset,

  input  logic [WIDTH-1:0] state_in [3],
  output logic [WIDTH-1:0] state,
  output logic             locked_vote
);
  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_CHECK, S_EVAL, S_STEP_HIGH, S_STEP_LOW,
    S_PICK, S_BACK_HIGH, S_BACK_LOW, S_VERIFY_SETTLE, S_VERIFY, S_LOCKED
  } phase_t;

  // VOTER
  logic [WIDTH-1:0] vote;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(vote));

  logic [3:0] step, count, check_offset, offset, run_offset;
  logic       check_ok, locked, delay_loadn, delay_move, delay_down;
  logic [6:0] target, tap, run_start, best_start;
  logic [7:0] run_length, best_length, bad_taps;

  assign {step, count, check_ok, check_offset, offset, target, tap, run_length, best_length,
          run_start, best_start, run_offset, bad_taps, locked, delay_loadn, delay_move, delay_down} = vote;
  assign locked_vote = locked;

  // RUN OF GOOD TAPS
  logic       run_continues;
  logic [7:0] next_length;
  logic [6:0] next_start;
  logic [7:0] best_end;
  logic [7:0] pick;
  logic [6:0] pick_tap;

  assign run_continues = check_ok && run_length != 0 && check_offset == run_offset;
  assign next_length   = !check_ok ? 8'd0 : run_continues ? run_length + 8'd1 : 8'd1;
  assign next_start    = run_continues ? run_start : tap;
  assign best_end      = {1'b0, best_start} + best_length - 8'd1;

  always_comb begin
    if (best_length == 8'd128)
      pick = 8'd64;
    else if (best_start == 7'd0)
      pick = (best_end + 8'd1 >= 8'(HALF_UI_TAPS)) ? best_end + 8'd1 - 8'(HALF_UI_TAPS) : 8'd0;
    else if (best_end == 8'd127)
      pick = ({1'b0, best_start} + 8'(HALF_UI_TAPS) - 8'd1 <= 8'd127)
             ? {1'b0, best_start} + 8'(HALF_UI_TAPS) - 8'd1 : 8'd127;
    else
      pick = ({1'b0, best_start} + best_end) >> 1;
  end

  assign pick_tap = pick[6:0];

  // NEXT STATE
  logic [3:0] n_step, n_count, n_check_offset, n_offset, n_run_offset;
  logic       n_check_ok, n_locked, n_delay_loadn, n_delay_move, n_delay_down;
  logic [6:0] n_target, n_tap, n_run_start, n_best_start;
  logic [7:0] n_run_length, n_best_length, n_bad_taps;

  always_comb begin
    {n_step, n_count, n_check_ok, n_check_offset, n_offset, n_target, n_tap, n_run_length,
     n_best_length, n_run_start, n_best_start, n_run_offset, n_bad_taps, n_locked,
     n_delay_loadn, n_delay_move, n_delay_down} = vote;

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
          n_run_length  = '0;
          n_best_length = '0;
          n_best_start  = '0;
          n_bad_taps    = '0;
          n_count       = '0;
          n_step        = S_SETTLE;
        end

        S_SETTLE, S_VERIFY_SETTLE: begin
          n_count = count + 4'd1;
          if (count == 4'd2) begin
            n_count = '0;
            n_step  = (step == S_SETTLE) ? S_CHECK : S_VERIFY;
          end
        end

        S_CHECK, S_VERIFY: begin
          if (count == 4'd0) begin
            n_check_ok     = single_match;
            n_check_offset = match_offset;
          end else begin
            n_check_ok = check_ok && match[check_offset];
          end
          n_count = count + 4'd1;
          if (count == 4'(CHECK_WORDS - 1)) begin
            n_count = '0;
            n_step  = (step == S_CHECK) ? S_EVAL : S_LOCKED;
          end
        end

        S_EVAL: begin
          n_run_length = next_length;
          n_run_start  = next_start;
          n_run_offset = check_offset;
          if (!check_ok) n_bad_taps = bad_taps + 8'd1;
          if (next_length > best_length) begin
            n_best_length = next_length;
            n_best_start  = next_start;
          end
          n_step = (tap == 7'd127) ? S_PICK : S_STEP_HIGH;
        end

        S_STEP_HIGH: begin
          n_delay_move = 1'b1;
          n_step       = S_STEP_LOW;
        end

        S_STEP_LOW: begin
          n_delay_move = 1'b0;
          n_tap        = tap + 7'd1;
          n_step       = S_SETTLE;
        end

        S_PICK: begin
          n_target     = pick_tap;
          n_delay_down = 1'b1;
          // A narrow eye starts the search again. So do many bad steps,
          // which are seen when the sweep began during line data rather
          // than training words, and would leave a false edge.
          if (best_length < 8'(MIN_EYE_TAPS) || bad_taps > 8'(MAX_BAD_TAPS)) begin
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
          n_tap        = tap - 7'd1;
          n_step       = S_BACK_HIGH;
        end

        S_LOCKED: begin
          // A failed verify starts the search again.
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
    else     state <= {n_step, n_count, n_check_ok, n_check_offset, n_offset, n_target, n_tap,
                       n_run_length, n_best_length, n_run_start, n_best_start, n_run_offset,
                       n_bad_taps, n_locked, n_delay_loadn, n_delay_move, n_delay_down};

  logic unused;
  assign unused = ^{pick[7], offset, delay_loadn, delay_move, delay_down, COPY[0]};
endmodule
