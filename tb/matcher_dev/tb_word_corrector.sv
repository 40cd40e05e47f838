// Every single and double error of a window word through the matcher's corrector.
module tb_word_corrector;
  logic        clk = 1'b0;
  logic [63:0] data_in;
  logic [71:0] clean, code;
  logic [63:0] data;
  logic        err_single, err_double;
  int          errors = 0;
  int          cases = 0;

  always #5 clk = ~clk;

  secded_enc #(.DATA(64)) encoder (.data(data_in), .code(clean));

  word_corrector dut (
    .clk        (clk),
    .code       (code),
    .data       (data),
    .err_single (err_single),
    .err_double (err_double)
  );

  // The code is held for four edges, so data (two) and flags (three) are settled
  task automatic check(input logic [71:0] mask, input int flipped);
    code = clean ^ mask;
    repeat (4) @(posedge clk);
    #1;
    cases++;
    if (flipped < 2 && data !== data_in) begin
      errors++;
      $display("ERROR: mask %h: data %h, expected %h", mask, data, data_in);
    end
    if (err_single !== (flipped == 1) || err_double !== (flipped == 2)) begin
      errors++;
      $display("ERROR: mask %h: single %b double %b with %0d bits flipped", mask, err_single, err_double, flipped);
    end
  endtask

  initial begin
    data_in = 64'h0123_4567_89AB_CDEF;
    #1;
    check('0, 0);

    for (int i = 0; i < 72; i++) begin
      data_in = {$urandom, $urandom};
      #1;
      check(72'(1) << i, 1);
    end

    for (int i = 0; i < 72; i++)
      for (int j = i + 1; j < 72; j++) begin
        data_in = {$urandom, $urandom};
        #1;
        check((72'(1) << i) | (72'(1) << j), 2);
      end

    if (errors == 0) $display("PASS %0d codes, every single corrected and flagged, every double flagged", cases);
    else             $display("FAIL %0d of %0d codes", errors, cases);
    $finish;
  end
endmodule
