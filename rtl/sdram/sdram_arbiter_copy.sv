// One copy of the fixed-priority SDRAM grant register with its own voter.
(* keep_hierarchy *)
module sdram_arbiter_copy #(
  parameter int COPY = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] copies [3],   // stored grant of every copy
  output logic [4:0] stored,

  input  logic       enable,
  input  logic [4:0] request,      // clients 0 to 3, scrub
  output logic [4:0] grant         // voted, one cycle long
);
  tmr_vote #(.WIDTH(5)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y(grant));

  // Priority order 0, 2, 1, 3, scrub. A pending grant blocks the next one.
  logic [4:0] next;

  always_comb begin
    next = '0;
    if (enable && grant == '0) begin
      if      (request[0]) next[0] = 1'b1;
      else if (request[2]) next[2] = 1'b1;
      else if (request[1]) next[1] = 1'b1;
      else if (request[3]) next[3] = 1'b1;
      else if (request[4]) next[4] = 1'b1;
    end
  end

  (* keep *) logic [4:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= '0;
    else state_q <= next;

  assign stored = state_q;
endmodule
