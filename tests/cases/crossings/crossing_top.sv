// Small two-clock design with one crossing of each kind, for the crossing checks.
module crossing_top (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_a,
  input  logic        wr_en,
  input  logic [7:0]  wr_data,
  input  logic        rd_en,
  input  logic [11:0] count_in,
  input  logic        level_a,
  output logic [7:0]  rd_q,
  output logic        rd_empty,
  output logic        wr_full,
  output logic [11:0] count_b,
  output logic        level_b,
  output logic        rst_b,
  output logic [3:0]  count_raw
);
  // RESETS
  reset_sync u_rst_b (.clk(clk_b), .rst_in(rst_a), .rst_out(rst_b));

  // FIFO
  logic [7:0] rd_data;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(wr_en), .wr_data(wr_data), .wr_full(wr_full),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty)
  );

  always_ff @(posedge clk_b) rd_q <= rd_data;

  // LEVEL
  sync_bit u_level (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level_b));

  // HELD-DATA HANDSHAKE
  logic [11:0] held;
  logic        req, busy, ack_a, req_b, seen, ack;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      held <= '0;
      req  <= 1'b0;
      busy <= 1'b0;
    end else if (!busy) begin
      held <= count_in;
      req  <= !req;
      busy <= 1'b1;
    end else if (ack_a == req) begin
      busy <= 1'b0;
    end

  sync_bit u_req_sync (.clk(clk_b), .rst(rst_b), .d(req), .q(req_b));
  sync_bit u_ack_sync (.clk(clk_a), .rst(rst_a), .d(ack), .q(ack_a));

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      seen    <= 1'b0;
      ack     <= 1'b0;
      count_b <= '0;
    end else begin
      seen <= req_b;
      if (req_b != seen) begin
        count_b <= held;
        ack     <= req_b;
      end
    end

  // UNSYNCHRONIZED BUS
  // A binary count taken straight into the other clock, which the crossing
  // list must refuse.
  logic [3:0] count_a;

  always_ff @(posedge clk_a) count_a <= count_a + 4'd1;

`ifdef UNSYNCED
  logic [3:0] count_meta;

  always_ff @(posedge clk_b) begin
    count_meta <= count_a;
    count_raw  <= count_meta;
  end
`else
  assign count_raw = count_a;
`endif
endmodule
