// Three transport stages towards one SDRAM pin group, voted at the group.
module sdram_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] copies [3],
  output logic [WIDTH-1:0] voted
);
  logic [WIDTH-1:0] staged [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    sdram_stage_copy #(.WIDTH(WIDTH), .COPY(c)) u_copy (.clk(clk), .d(copies[c]), .q(staged[c]));
  end

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(staged[0]), .b(staged[1]), .c(staged[2]), .y(voted));
endmodule
