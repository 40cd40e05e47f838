// Triplicated counter for the copy-count and region checks; MERGED drops the attributes that keep the copies apart.
`ifdef MERGED
module counter_copy #(
`else
(* keep_hierarchy *)
module counter_copy #(
`endif
  parameter int COPY = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic [7:0] count_in [3],
  output logic [7:0] count
);
  logic [7:0] count_vote;

  tmr_vote #(.WIDTH(8)) u_vote (.a(count_in[0]), .b(count_in[1]), .c(count_in[2]), .y(count_vote));

`ifdef MERGED
  always_ff @(posedge clk or posedge rst)
`else
  (* keep *)
  always_ff @(posedge clk or posedge rst)
`endif
    if (rst)         count <= '0;
    else if (enable) count <= count_vote + 8'd1;
    else             count <= count_vote;
endmodule

module counter_tmr (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  output logic [7:0] count
);
  logic [7:0] copies [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    counter_copy #(.COPY(c)) u_copy (.clk, .rst, .enable, .count_in(copies), .count(copies[c]));
  end

  tmr_vote #(.WIDTH(8)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y(count));
endmodule
