// Planted faults that the bound reset and clock checks must catch, one per run.
`timescale 1ns/1ps
module reset_check_selftest;
  logic wr_clk = 1'b0, rd_clk = 1'b0, eclk = 1'b0, sclk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1, wr_en = 1'b0, rd_en = 1'b0;
  logic [7:0] wr_data = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] rd_data;
  logic       wr_full, rd_empty, q;
  /* verilator lint_on UNUSEDSIGNAL */
  string name;

  always #5.0 wr_clk = ~wr_clk;
  always #4.0 rd_clk = ~rd_clk;
  always #3.333 eclk = ~eclk;

  // The slow clock follows the edge clock, or 0.5 ns behind it when planted.
  bit late_clock = 1'b0;
  always @(posedge eclk) sclk <= #(late_clock ? 0.5 : 0.0) ~sclk;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(2)) u_fifo (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data), .wr_full(wr_full),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty)
  );

  ODDRX2F u_oddr (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .D2(1'b0), .D3(1'b1), .Q(q));

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "good";
    late_clock = name == "late_clock";
    #100;
    @(negedge wr_clk) wr_rst = 1'b0;
    @(negedge rd_clk) rd_rst = 1'b0;
    #100;

    // Traffic through a reset of each side
    repeat (20) begin
      @(negedge wr_clk);
      wr_en = !wr_full;
      wr_data = wr_data + 8'd1;
      @(negedge rd_clk);
      rd_en = !rd_empty;
    end
    @(negedge wr_clk) wr_rst = 1'b1;

    // The FIFO's own flags are overridden, as a FIFO without its reset
    // handshake would leave them.
    if (name == "write_in_reset") force u_fifo.wr_full = 1'b0;
    if (name == "read_in_reset") force u_fifo.rd_empty = 1'b0;
    wr_en = 1'b1;
    rd_en = 1'b1;
    #100;
    release u_fifo.wr_full;
    release u_fifo.rd_empty;
    wr_en = 1'b0;
    rd_en = 1'b0;
    @(negedge wr_clk) wr_rst = 1'b0;
    #200;
    $display("reset_check_selftest: %s ran to the end", name);
    $finish;
  end
endmodule
