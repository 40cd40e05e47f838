// RMAP write buffer, single and protected by SECDED, written and read from the voted sequencer.
module spw_rmap_buffer
  import spw_rmap_pkg::*;
#(
  parameter int BUFFER_WORDS = 64
) (
  input  logic        clk,                 // clk_sys
  input  sequencer_t  now,                 // voted sequencer state
  output logic [31:0] data,                // corrected word at count, two cycles after count
  output logic        double_error         // three cycles after count
);
  localparam int INDEX = $clog2(BUFFER_WORDS);

  // WRITE
  // A word is written in the cycle after its last byte, from the word
  // register, so the RAM write enable comes straight from a voted flop.
  logic [INDEX-1:0] buffer_write_index, buffer_read_index;
  logic [39:0]      write_code, ram_code, read_code;

  assign buffer_write_index = now.count[INDEX+1:2] - 1'b1;
  assign buffer_read_index  = now.count[INDEX-1:0];

  secded_enc #(.DATA(32)) u_encode (.data(now.word), .code(write_code));

  // Distributed RAM is read without an address register, so no single
  // register can select another word than the voted count.
  (* ram_style = "distributed" *)
  logic [39:0]      buffer [BUFFER_WORDS];

  // Power-up contents are zero, which is a valid code word.
  initial for (int i = 0; i < BUFFER_WORDS; i++) buffer[i] = '0;

  always_ff @(posedge clk) begin
    if (now.buffer_write) buffer[buffer_write_index] <= write_code;
    ram_code <= buffer[buffer_read_index];
  end

  // READ
  // The code word is registered twice before it is corrected. An upset in
  // either register is one more bit error, which the decoder corrects,
  // because both are loaded again every cycle. The double error flag is
  // registered too, since it only refuses a write.
  logic [31:0] decoded;
  logic        corrected, decoded_double;

  secded_dec #(.DATA(32)) u_decode (
    .code(read_code), .data(decoded), .err_single(corrected), .err_double(decoded_double)
  );

  assign data = decoded;

  always_ff @(posedge clk) begin
    read_code    <= ram_code;
    double_error <= decoded_double;
  end
endmodule
