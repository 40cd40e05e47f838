// Single eye search engine of one lane, stepped by the voted lane control.
module sensor_eye_search
  import sensor_lane_pkg::*;
#(
  parameter int HALF_UI_TAPS = 66,
  parameter int CHECK_WORDS  = 8,
  parameter int MIN_EYE_TAPS = 8,
  parameter int MAX_BAD_TAPS = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot,
  input  logic [3:0]  step,           // voted
  input  logic [6:0]  tap,            // voted delay code
  input  logic [11:0] match,          // training word found at each offset
  input  logic        single_match,
  input  logic [3:0]  match_offset,

  output logic [3:0]  count,
  output logic        check_ok,
  output logic [3:0]  check_offset,
  output logic [6:0]  pick_tap,       // eye centre
  output logic        eye_ok          // wide enough and with few bad steps
);
  logic [6:0] run_start, best_start;
  logic [7:0] run_length, best_length, bad_taps;
  logic [3:0] run_offset;

  // RUN OF GOOD TAPS
  logic       run_continues;
  logic [7:0] next_length;
  logic [6:0] next_start;
  logic [7:0] best_end;
  logic [7:0] pick;

  assign run_continues = check_ok && run_length != 0 && check_offset == run_offset;
  assign next_length   = !check_ok ? 8'd0 : run_continues ? run_length + 8'd1 : 8'd1;
  assign next_start    = run_continues ? run_start : tap;
  assign best_end      = {1'b0, best_start} + best_length - 8'd1;

  // CENTRE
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

  // A narrow eye starts the search again. So do many bad steps, which are
  // seen when the sweep began during line data rather than training words,
  // and would leave a false edge.
  assign eye_ok = best_length >= 8'(MIN_EYE_TAPS) && bad_taps <= 8'(MAX_BAD_TAPS);

  // SCAN
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count        <= '0;
      check_ok     <= 1'b0;
      check_offset <= '0;
      run_length   <= '0;
      best_length  <= '0;
      run_start    <= '0;
      best_start   <= '0;
      run_offset   <= '0;
      bad_taps     <= '0;
    end else if (slot) begin
      case (step)
        S_LOAD: begin
          run_length  <= '0;
          best_length <= '0;
          best_start  <= '0;
          bad_taps    <= '0;
          count       <= '0;
        end

        S_SETTLE, S_VERIFY_SETTLE:
          count <= (count == 4'd2) ? 4'd0 : count + 4'd1;

        S_CHECK, S_VERIFY: begin
          if (count == 4'd0) begin
            check_ok     <= single_match;
            check_offset <= match_offset;
          end else begin
            check_ok <= check_ok && match[check_offset];
          end
          count <= (count == 4'(CHECK_WORDS - 1)) ? 4'd0 : count + 4'd1;
        end

        S_EVAL: begin
          run_length <= next_length;
          run_start  <= next_start;
          run_offset <= check_offset;
          if (!check_ok) bad_taps <= bad_taps + 8'd1;
          if (next_length > best_length) begin
            best_length <= next_length;
            best_start  <= next_start;
          end
        end

        default: ;
      endcase
    end

  logic unused;
  assign unused = pick[7];
endmodule
