// One copy of a transport stage between the SDRAM control copies and a pin group.
(* keep_hierarchy *)
module sdram_stage_copy #(
  parameter int WIDTH = 1,
  parameter int COPY  = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,       // registers of control copy COPY
  output logic [WIDTH-1:0] q
);
  // Rewritten every cycle and read by no copy, so an upset lasts one cycle
  // and is outvoted at the pin group. No reset, because a stopped clock
  // would hold an asynchronous one back.
  (* keep *) logic [WIDTH-1:0] stage_q;

  always_ff @(posedge clk) stage_q <= d;

  assign q = stage_q;
endmodule
