// One copy of a client port's count of bursts in flight with its own voter.
(* keep_hierarchy *)
module sdram_flight_copy #(
  parameter int COPY = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [8:0] copies [3],
  output logic [8:0] stored,

  input  logic       head_pop,
  input  logic       complete,
  input  logic       client_rst
);
  logic [3:0] in_flight, to_drop, to_drop_next;
  logic       drop_none;

  tmr_vote #(.WIDTH(9)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y({in_flight, to_drop, drop_none}));

  always_comb begin
    to_drop_next = to_drop;
    if (client_rst) to_drop_next = in_flight - 4'(complete);
    else if (complete && to_drop != 0) to_drop_next = to_drop - 4'd1;
  end

  (* keep *) logic [8:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= {4'd0, 4'd0, 1'b1};
    else state_q <= {in_flight + 4'(head_pop) - 4'(complete), to_drop_next, to_drop_next == 0};

  assign stored = state_q;
endmodule
