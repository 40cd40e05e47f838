// SECDED correction of a 64-bit word in two stages, the syndrome first and the flip a cycle later.
module word_corrector (
  input  logic        clk,
  input  logic [71:0] code,
  output logic [63:0] data      // two cycles after its code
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

endmodule
