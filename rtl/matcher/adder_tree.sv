// Pipelined binary adder tree with one registered level per stage and a carry into every node.
module adder_tree #(
  parameter int INPUTS = 16,   // power of two, at least 4
  parameter int WIDTH = 8
) (
  input  logic                               clk,
  input  logic [INPUTS*WIDTH-1:0]            leaves,
  input  logic [INPUTS-1:0]                  carries,
  output logic [WIDTH+$clog2(INPUTS)-1:0]    sum,
  output logic                               carry_last
);

  localparam int LEVELS = $clog2(INPUTS);
  localparam int SUM_WIDTH = WIDTH + LEVELS;

  // Heap order: node 1 is the root, node n has children 2n and 2n+1.
  logic [SUM_WIDTH-1:0] node [1:INPUTS-1];

  // Carry n enters node n as the carry into its adder, delayed to the level
  // of the node. Carry 0 has no node and comes out with the sum, so the user
  // adds it as the carry into its next adder. A node then sums at most
  // 2^k leaves and 2^k - 1 carries, which still fits in WIDTH + k bits.
  logic [INPUTS-1:0] carry_delay [1:LEVELS];

  always_ff @(posedge clk) begin
    carry_delay[1] <= carries;
    for (int t = 2; t <= LEVELS; t++)
      carry_delay[t] <= carry_delay[t-1];
  end

  // The bits above a node's own width are cleared, so that synthesis drops
  // their carry cells and registers.
  function automatic logic [SUM_WIDTH-1:0] node_mask(input int n);
    node_mask = '0;
    for (int b = 0; b < SUM_WIDTH; b++)
      node_mask[b] = (b < WIDTH + LEVELS + 1 - $clog2(n + 1));
  endfunction

  always_ff @(posedge clk) begin
    for (int n = INPUTS / 2; n < INPUTS; n++)
      node[n] <= (SUM_WIDTH'(leaves[(2*n-INPUTS)*WIDTH +: WIDTH])
                + SUM_WIDTH'(leaves[(2*n+1-INPUTS)*WIDTH +: WIDTH])
                + SUM_WIDTH'(carries[n])) & node_mask(n);
    for (int n = 1; n < INPUTS / 2; n++)
      node[n] <= (node[2*n] + node[2*n+1] + SUM_WIDTH'(carry_delay[LEVELS - $clog2(n + 1)][n]))
               & node_mask(n);
  end

  assign sum = node[1];
  assign carry_last = carry_delay[LEVELS][0];

endmodule
