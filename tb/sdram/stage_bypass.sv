// Stages that the vote goes around, to build a subsystem in which only channel B is staged.
module sdram_stage_bypass #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] copies [3],
  output logic [WIDTH-1:0] voted
);
  for (genvar c = 0; c < 3; c++) begin : g_tmr
    logic [WIDTH-1:0] unused;

    sdram_stage_copy #(.WIDTH(WIDTH), .COPY(c)) u_copy (.clk(clk), .d(copies[c]), .q(unused));
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y(voted));
endmodule
