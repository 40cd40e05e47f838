// One word column of the window store, with separate search and refinement copies in block RAM.
module window_bank (
  input  logic        clk,
  input  logic        search_write,      // rows 1 to 32 only
  input  logic [4:0]  search_write_row,  // store row minus one
  input  logic [71:0] search_write_code,
  input  logic        refine_write,
  input  logic [5:0]  refine_write_row,
  input  logic [71:0] refine_write_code,
  input  logic [4:0]  search_row,        // store row minus one
  output logic [71:0] search_code,
  input  logic [5:0]  refine_row,
  output logic [71:0] refine_code
);

  // Both copies are written together. The search reads only rows 1 to 32,
  // so its copy is 32 deep. Refinement reads rows 0 to 33. Each read row is
  // taken at the clock edge and its word appears a cycle later.
  window_ram #(.WIDTH(72), .DEPTH(32)) search_copy (
    .clk        (clk),
    .write      (search_write),
    .write_row  (search_write_row),
    .write_code (search_write_code),
    .read_row   (search_row),
    .read_code  (search_code)
  );

  window_ram #(.WIDTH(72), .DEPTH(64)) refine_copy (
    .clk        (clk),
    .write      (refine_write),
    .write_row  (refine_write_row),
    .write_code (refine_write_code),
    .read_row   (refine_row),
    .read_code  (refine_code)
  );

endmodule
