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

  assign run_continues = check_ok && run_length != 0 && check_offset == run_offset;
  assign next_length   = !check_ok ? 8'd0 : run_continues ? run_length + 8'd1 : 8'd1;
  assign next_start    = run_continues ? run_start : tap;

  // CENTRE
  // A run from step 0 gives its length less half a bit, one that ends at step
  // 127 its start plus half a bit less one, and any other run its middle,
  // start + (length - 1) / 2. The three cases share one adder, whose carry
  // and top bit give the two limits.
  logic [7:0] best_sum, best_half, addend_a, addend_b, total;
  logic       total_carry, at_bottom, at_top;

  assign best_sum  = {1'b0, best_start} + best_length;
  assign best_half = (best_length - 8'd1) >> 1;
  assign at_bottom = best_start == 7'd0;
  assign at_top    = best_sum == 8'd128;

  assign addend_a = at_bottom ? best_length : {1'b0, best_start};
  assign addend_b = at_bottom ? 8'(256 - HALF_UI_TAPS) : at_top ? 8'(HALF_UI_TAPS - 1) : best_half;
  assign {total_carry, total} = {1'b0, addend_a} + {1'b0, addend_b};

  assign pick_tap = best_length == 8'd128   ? 7'd64
                  : at_bottom               ? (total_carry ? total[6:0] : 7'd0)
                  : at_top && total[7]      ? 7'd127
                  :                           total[6:0];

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
  assign unused = best_half[7];
endmodule
