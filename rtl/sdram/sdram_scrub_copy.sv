// One copy of the scrub pacing timer with its own voter.
(* keep_hierarchy *)
module sdram_scrub_copy #(
  parameter int INTERVAL = 8192,
  parameter int COPY     = 0,
  localparam int BITS    = sdram_control_pkg::scrub_bits(INTERVAL)
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BITS-1:0] copies [3],
  output logic [BITS-1:0] stored,

  input  logic            enable,
  input  logic            grant,
  output logic            request      // voted
);
  logic [BITS-2:0] timer, timer_next;
  logic            request_next;

  tmr_vote #(.WIDTH(BITS)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y({timer, request}));

  always_comb begin
    timer_next   = timer;
    request_next = request;
    if (grant) begin
      request_next = 1'b0;
      timer_next   = '0;
    end else if (!request) begin
      if (timer == $bits(timer)'(INTERVAL - 1)) request_next = enable;
      else timer_next = timer + 1'b1;
    end else if (!enable) begin
      request_next = 1'b0;
    end
  end

  (* keep *) logic [BITS-1:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= '0;
    else state_q <= {timer_next, request_next};

  assign stored = state_q;
endmodule
