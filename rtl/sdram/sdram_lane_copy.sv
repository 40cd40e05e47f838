// One copy of a write lane's beat counter with its own voter.
(* keep_hierarchy *)
module sdram_lane_copy #(
  parameter int BURST = 8,
  parameter int COPY  = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [6:0] copies [3],
  output logic [6:0] stored,

  input  logic       start,
  input  logic [2:0] start_client
);
  logic       busy;
  logic [2:0] beat, client;

  tmr_vote #(.WIDTH(7)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y({busy, beat, client}));

  logic       active;
  logic [2:0] index;

  assign active = start || busy;
  assign index  = start ? 3'd0 : beat;

  (* keep *) logic [6:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= '0;
    else state_q <= {active && index != 3'(BURST - 1), index + 3'd1, start ? start_client : client};

  assign stored = state_q;
endmodule
