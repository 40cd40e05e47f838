// One copy of the SDRAM read tags with its own voter.
(* keep_hierarchy *)
module sdram_tag_copy #(
  parameter int READ_LATENCY = 7,
  parameter int BURST        = 8,
  parameter int COPY         = 0,
  localparam int BITS        = 7 + 7 * READ_LATENCY
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BITS-1:0] copies [3],
  output logic [BITS-1:0] stored,

  input  logic            rd_start,
  input  logic [2:0]      start_client
);
  // Each tag is {valid, client, beat}, and the oldest sits in the lowest bits.
  logic                         rd_busy;
  logic [2:0]                   rd_beat, rd_client;
  logic [READ_LATENCY-1:0][6:0] tags;

  tmr_vote #(.WIDTH(BITS)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y({rd_busy, rd_beat, rd_client, tags}));

  logic       rd_busy_next;
  logic [2:0] rd_beat_next, rd_client_next;
  logic [6:0] tag_in;

  always_comb begin
    rd_busy_next   = rd_busy;
    rd_beat_next   = rd_beat;
    rd_client_next = rd_client;
    if (rd_start) begin
      rd_busy_next   = 1'b1;
      rd_beat_next   = 3'd1;
      rd_client_next = start_client;
    end else if (rd_busy) begin
      rd_busy_next = rd_beat != 3'(BURST - 1);
      rd_beat_next = rd_beat + 3'd1;
    end
    tag_in = {rd_start || rd_busy, rd_start ? start_client : rd_client, rd_start ? 3'd0 : rd_beat};
  end

  (* keep *) logic [BITS-1:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= '0;
    else state_q <= {rd_busy_next, rd_beat_next, rd_client_next, tag_in, tags[READ_LATENCY-1:1]};

  assign stored = state_q;
endmodule
