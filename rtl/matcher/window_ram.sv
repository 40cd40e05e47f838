// Simple dual-port block RAM of SECDED words with a registered read.
module window_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_row,
  input  logic [WIDTH-1:0]         write_code,
  input  logic [$clog2(DEPTH)-1:0] read_row,
  output logic [WIDTH-1:0]         read_code
);

  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] words [DEPTH];

  // Zero is a valid codeword, so a word read before its first write decodes
  // without an error.
  initial
    for (int i = 0; i < DEPTH; i++)
      words[i] = '0;

  // The read takes the old word when the same row is written in the same
  // cycle. The loader never writes a row that a search or a patch copy still
  // reads, so the choice is not visible.
  always_ff @(posedge clk)
    if (write)
      words[write_row] <= write_code;

  always_ff @(posedge clk)
    read_code <= words[read_row];

endmodule
