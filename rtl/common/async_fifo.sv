// Gray-pointer crossing FIFO in distributed RAM, first-word fall-through.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);
  localparam int PTR = DEPTH_LOG2 + 1;

  // RESET HANDSHAKE
  // A reset on either side resets both. The read side leaves reset only after
  // the write side has, so it never decodes a stale write pointer.
  // Both synchronizers are filtered, so an upset stage cannot reset one side
  // alone and leave the pointers apart.
  logic wr_rst_far, wr_rst_all;
  logic rd_rst_far, rd_rst_all;

  reset_sync #(.STAGES(3), .FILTER(1'b1)) u_rd_to_wr (.clk(wr_clk), .rst_in(rd_rst), .rst_out(wr_rst_far));
  assign wr_rst_all = wr_rst | wr_rst_far;

  reset_sync #(.STAGES(4), .FILTER(1'b1)) u_wr_to_rd (.clk(rd_clk), .rst_in(wr_rst_all), .rst_out(rd_rst_far));
  assign rd_rst_all = rd_rst | rd_rst_far;

  // STORAGE
  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];
  // cleared at configuration, as the LUT RAM is
  initial for (int i = 0; i < 2**DEPTH_LOG2; i++) mem[i] = '0;

  function automatic logic [PTR-1:0] gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [PTR-1:0] wr_bin, wr_gray, wr_gray_step, rd_gray_wsync1, rd_gray_wsync2, wr_limit;
  logic           wr_do, full_stay, full_step;
  logic [PTR-1:0] rd_bin, rd_gray, rd_gray_step, wr_gray_rsync1, wr_gray_rsync2;
  logic           rd_do, empty_stay, empty_step;

  // WRITE SIDE
  // The pointer and its successor are both held in Gray code, so each flag
  // is one compare of registered pointers and the request only selects
  // between two results. The request comes from far away in the register
  // file, and an adder in this path did not close at the sys clock.
  assign wr_do     = wr_en && !wr_full;
  assign wr_limit  = {~rd_gray_wsync2[PTR-1:PTR-2], rd_gray_wsync2[PTR-3:0]};
  assign full_stay = wr_gray == wr_limit;
  assign full_step = wr_gray_step == wr_limit;

  always_ff @(posedge wr_clk)
    if (wr_do) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst_all)
    if (wr_rst_all) begin
      wr_bin         <= '0;
      wr_gray        <= '0;
      wr_gray_step   <= gray(PTR'(1));
      rd_gray_wsync1 <= '0;
      rd_gray_wsync2 <= '0;
      wr_full        <= 1'b1;
    end else begin
      rd_gray_wsync1 <= rd_gray;
      rd_gray_wsync2 <= rd_gray_wsync1;
      wr_full        <= wr_do ? full_step : full_stay;
      if (wr_do) begin
        wr_bin       <= wr_bin + PTR'(1);
        wr_gray      <= wr_gray_step;
        wr_gray_step <= gray(wr_bin + PTR'(2));
      end
    end

  // READ SIDE
  assign rd_do      = rd_en && !rd_empty;
  assign empty_stay = rd_gray == wr_gray_rsync2;
  assign empty_step = rd_gray_step == wr_gray_rsync2;
  assign rd_data    = mem[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst_all)
    if (rd_rst_all) begin
      rd_bin         <= '0;
      rd_gray        <= '0;
      rd_gray_step   <= gray(PTR'(1));
      wr_gray_rsync1 <= '0;
      wr_gray_rsync2 <= '0;
      rd_empty       <= 1'b1;
    end else begin
      wr_gray_rsync1 <= wr_gray;
      wr_gray_rsync2 <= wr_gray_rsync1;
      rd_empty       <= rd_do ? empty_step : empty_stay;
      if (rd_do) begin
        rd_bin       <= rd_bin + PTR'(1);
        rd_gray      <= rd_gray_step;
        rd_gray_step <= gray(rd_bin + PTR'(2));
      end
    end
endmodule
