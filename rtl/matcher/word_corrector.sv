// SECDED correction of a 64-bit word in two stages, the syndrome first and the flip a cycle later.
module word_corrector (
  input  logic        clk,
  input  logic [71:0] code,
  output logic [63:0] data,      // two cycles after its code
  output logic        err_single,  // three cycles after its code
  output logic        err_double
);

  // The syndrome of {s, 0} is s, so the decoder turns a registered syndrome
  // into the flip mask. Splitting the correction keeps each stage to about
  // three LUT levels.
  logic [7:0]  recheck;
  logic [7:0]  syndrome_q;
  logic [63:0] data_q;
  logic [63:0] flip;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] data_copy;
  logic        flip_single, flip_double;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_enc #(.DATA(64)) recoder (
    .data (code[63:0]),
    .code ({recheck, data_copy})
  );

  always_ff @(posedge clk) begin
    syndrome_q <= code[71:64] ^ recheck;
    data_q     <= code[63:0];
  end

  secded_dec #(.DATA(64)) flipper (
    .code       ({syndrome_q, 64'd0}),
    .data       (flip),
    .err_single (flip_single),
    .err_double (flip_double)
  );

  always_ff @(posedge clk)
    data <= data_q ^ flip;

  // ERROR FLAGS
  // A single error has an odd syndrome that matches a data column (a bit of
  // the flip mask) or a check column (weight one). The flags take their own
  // copy of the syndrome register, away from the fanout of the flip, and the
  // OR of the 64 compares is split into groups of four over two stages.
  logic [7:0]  flag_syndrome_q;
  logic [63:0] flag_flip;
  logic [15:0] hit_q;
  logic        check_hit_q, odd_q, nonzero_q;
  logic        found;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        flag_single, flag_double;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    flag_syndrome_q <= code[71:64] ^ recheck;

  secded_dec #(.DATA(64)) classifier (
    .code       ({flag_syndrome_q, 64'd0}),
    .data       (flag_flip),
    .err_single (flag_single),
    .err_double (flag_double)
  );

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) hit_q[g] <= |flag_flip[4*g +: 4];
    check_hit_q <= 1'b0;
    for (int b = 0; b < 8; b++)
      if (flag_syndrome_q == 8'(1 << b)) check_hit_q <= 1'b1;
    odd_q       <= ^flag_syndrome_q;
    nonzero_q   <= flag_syndrome_q != '0;
  end

  assign found = odd_q && (hit_q != '0 || check_hit_q);

  always_ff @(posedge clk) begin
    err_single <= found;
    err_double <= nonzero_q && !found;
  end

endmodule
