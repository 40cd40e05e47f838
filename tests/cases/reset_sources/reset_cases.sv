// Small designs for the reset-source check, the allowed forms and the faults.

// RESET CHAINS
module chain_plain (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  logic [2:0] stage;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stage <= '1;
    else        stage <= {stage[1:0], 1'b0};

  assign rst_out = stage[2];
endmodule

// The AND of the last two stages, unregistered
module chain_and (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  logic [3:0] stage;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stage <= '1;
    else        stage <= {stage[2:0], 1'b0};

  assign rst_out = stage[3] & stage[2];
endmodule

// The same AND taken into a flop that the input sets
module chain_and_registered (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  logic [2:0] stage;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) begin
      stage   <= '1;
      rst_out <= 1'b1;
    end else begin
      stage   <= {stage[1:0], 1'b0};
      rst_out <= stage[2] & stage[1];
    end
endmodule

// A counter reset through a port
module counter (
  input  logic       clk,
  input  logic       rst,
  output logic [3:0] count
);
  always_ff @(posedge clk or posedge rst)
    if (rst) count <= '0;
    else     count <= count + 4'd1;
endmodule

// Two sides, each reset by its own input or by the other side's chain
module two_sides #(
  parameter bit FILTERED = 1'b0
) (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a,
  input  logic       rst_b,
  output logic [3:0] count_a,
  output logic [3:0] count_b
);
  logic far_a, far_b, rst_a_all, rst_b_all;

  if (FILTERED) begin : g_filtered
    chain_and u_b_to_a (.clk(clk_a), .rst_in(rst_b), .rst_out(far_a));
    chain_and u_a_to_b (.clk(clk_b), .rst_in(rst_a_all), .rst_out(far_b));
  end else begin : g_registered
    chain_and_registered u_b_to_a (.clk(clk_a), .rst_in(rst_b), .rst_out(far_a));
    chain_and_registered u_a_to_b (.clk(clk_b), .rst_in(rst_a_all), .rst_out(far_b));
  end

  assign rst_a_all = rst_a | far_a;
  assign rst_b_all = rst_b | far_b;

  counter u_count_a (.clk(clk_a), .rst(rst_a_all), .count(count_a));
  counter u_count_b (.clk(clk_b), .rst(rst_b_all), .count(count_b));
endmodule

// ALLOWED FORMS
// A plain chain, a pin, a pin OR one flop, a vote of three chains, and the
// registered filter on both sides
module reset_good (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       por,
  output logic [3:0] count_plain,
  output logic [3:0] count_pin,
  output logic [3:0] count_voted,
  output logic [3:0] count_a,
  output logic [3:0] count_b
);
  logic       rst_plain, rst_voted;
  logic [2:0] rst_copy;

  chain_plain u_plain (.clk(clk_a), .rst_in(por), .rst_out(rst_plain));
  counter u_count_plain (.clk(clk_a), .rst(rst_plain), .count(count_plain));
  counter u_count_pin (.clk(clk_a), .rst(por), .count(count_pin));

  for (genvar c = 0; c < 3; c++) begin : g_copy
    chain_plain u_chain (.clk(clk_b), .rst_in(por), .rst_out(rst_copy[c]));
  end

  tmr_vote u_vote (.a(rst_copy[0]), .b(rst_copy[1]), .c(rst_copy[2]), .y(rst_voted));
  counter u_count_voted (.clk(clk_b), .rst(rst_voted), .count(count_voted));

  two_sides #(.FILTERED(1'b0)) u_sides (
    .clk_a(clk_a), .clk_b(clk_b), .rst_a(rst_plain), .rst_b(rst_voted), .count_a(count_a), .count_b(count_b)
  );
endmodule

// FAULTS
// The unregistered filter on both sides of a crossing, and two flops of one
// module gated together into a reset that reaches a counter through its port
module reset_bad (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       por,
  output logic [3:0] count_a,
  output logic [3:0] count_b,
  output logic [3:0] count_gated
);
  logic rst_plain, hold, armed, gated;

  chain_plain u_plain (.clk(clk_a), .rst_in(por), .rst_out(rst_plain));

  two_sides #(.FILTERED(1'b1)) u_sides (
    .clk_a(clk_a), .clk_b(clk_b), .rst_a(rst_plain), .rst_b(por), .count_a(count_a), .count_b(count_b)
  );

  always_ff @(posedge clk_a or posedge rst_plain)
    if (rst_plain) {hold, armed} <= 2'b10;
    else           {hold, armed} <= {count_a != 4'd15, hold};

  assign gated = hold & armed;
  counter u_count_gated (.clk(clk_a), .rst(gated), .count(count_gated));
endmodule
