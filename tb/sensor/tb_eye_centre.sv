// Eye centre of the lane search against its defining cases, for every start and length.
module tb_eye_centre;
  localparam int HALF_UI_TAPS = 66;

  logic        clk = 1'b0, rst = 1'b1;
  logic [6:0]  pick_tap;
  logic        eye_ok;
  logic [3:0]  count, check_offset;
  logic        check_ok;
  bit          broken;

  sensor_eye_search #(.HALF_UI_TAPS(HALF_UI_TAPS)) dut (
    .clk(clk), .rst(rst), .slot(1'b0), .step(4'd0), .tap(7'd0),
    .match(12'd0), .single_match(1'b0), .match_offset(4'd0),
    .count(count), .check_ok(check_ok), .check_offset(check_offset), .pick_tap(pick_tap),
    .eye_ok(eye_ok)
  );

  // EXPECTED CENTRE
  // A run that touches step 0 or step 127 is taken to reach half a bit past
  // that end, any other run gives its middle rounded down. Every sum wraps
  // at eight bits, as in the search engine.
  function automatic logic [6:0] centre(input logic [6:0] start, input logic [7:0] length);
    logic [7:0] last, value;
    int half;
    half = broken ? HALF_UI_TAPS - 1 : HALF_UI_TAPS;
    last = {1'b0, start} + length - 8'd1;
    if (length == 8'd128)
      value = 8'd64;
    else if (start == 7'd0)
      value = (last + 8'd1 >= 8'(half)) ? last + 8'd1 - 8'(half) : 8'd0;
    else if (last == 8'd127)
      value = ({1'b0, start} + 8'(half) - 8'd1 <= 8'd127) ? {1'b0, start} + 8'(half) - 8'd1 : 8'd127;
    else
      value = ({1'b0, start} + last) >> 1;
    return value[6:0];
  endfunction

  int passed = 0, failed = 0, shown = 0;

  initial begin
    broken = $test$plusargs("break");
    #1;
    for (int start = 0; start < 128; start++)
      for (int length = 0; length < 256; length++) begin
        force dut.best_start  = 7'(start);
        force dut.best_length = 8'(length);
        #1;
        if (pick_tap === centre(7'(start), 8'(length))) begin
          passed++;
        end else begin
          failed++;
          if (shown++ < 5)
            $display("FAIL eye centre start %0d length %0d: %0d, %0d expected", start, length, pick_tap,
                     centre(7'(start), 8'(length)));
        end
      end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "eye centre testbench failed");
    $finish;
  end

  logic unused;
  assign unused = ^{clk, rst, eye_ok, count, check_offset, check_ok};
endmodule
