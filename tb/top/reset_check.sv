// Checks, bound into the design, that no port takes a transfer while the logic behind it is in reset.
`timescale 1ns/1ps

package reset_port_count;
  int first_writes = 0;
  int first_reads = 0;
  int first_requests = 0;
endpackage

// CROSSING FIFO
// Neither side may move a word while either side's reset is asserted. A write
// or read attempted in the first cycle after a side leaves reset is counted,
// so a case can show that it reached that cycle.
module fifo_reset_check (
  input logic wr_clk,
  input logic wr_rst,
  input logic wr_en,
  input logic wr_full,
  input logic wr_rst_all,
  input logic rd_clk,
  input logic rd_rst,
  input logic rd_en,
  input logic rd_empty,
  input logic rd_rst_all
);
  logic    wr_rst_before = 1'b1, rd_rst_before = 1'b1;
  realtime reset_rise = -1.0;

  // A reset that rises in the time step of a clock edge races that edge, so
  // the edge is not taken as a transfer in reset.
  always @(posedge wr_rst or posedge rd_rst) reset_rise = $realtime;

  always @(posedge wr_clk) begin
    if ((wr_rst || rd_rst || wr_rst_all) && wr_en && !wr_full && $realtime != reset_rise)
      $fatal(1, "reset_check %m at %0.3f ns: write taken while a side of the FIFO is in reset", $realtime);
    if (wr_rst_before && !wr_rst_all && wr_en && $realtime > 0.0) reset_port_count::first_writes++;
    wr_rst_before <= wr_rst_all;
  end

  always @(posedge rd_clk) begin
    if ((wr_rst || rd_rst || rd_rst_all) && rd_en && !rd_empty && $realtime != reset_rise)
      $fatal(1, "reset_check %m at %0.3f ns: read taken while a side of the FIFO is in reset", $realtime);
    if (rd_rst_before && !rd_rst_all && rd_en && $realtime > 0.0) reset_port_count::first_reads++;
    rd_rst_before <= rd_rst_all;
  end
endmodule

// SDRAM CLIENT PORT
// Commands and write data wait for the controller's initialization as well.
module sdram_port_reset_check (
  input logic clk,
  input logic rst,
  input logic sys_rst,
  input logic sys_ready,
  input logic cmd_valid,
  input logic cmd_ready,
  input logic wdata_valid,
  input logic wdata_ready
);
  logic    rst_before = 1'b1;
  realtime reset_rise = -1.0;

  always @(posedge rst or posedge sys_rst) reset_rise = $realtime;

  // A reset of either side counts, since the client's request waits through both.
  always @(posedge clk) begin
    if ((rst || sys_rst || !sys_ready) && cmd_valid && cmd_ready && $realtime != reset_rise)
      $fatal(1, "reset_check %m at %0.3f ns: SDRAM command taken in reset or before initialization", $realtime);
    if ((rst || sys_rst || !sys_ready) && wdata_valid && wdata_ready && $realtime != reset_rise)
      $fatal(1, "reset_check %m at %0.3f ns: SDRAM write data taken in reset or before initialization", $realtime);
    if (rst_before && !(rst || sys_rst) && cmd_valid && $realtime > 0.0) reset_port_count::first_requests++;
    rst_before <= rst || sys_rst;
  end
endmodule

// DIVIDED CLOCKS
// Every gearbox on clk_io or clk_sensor must see a rising edge of its slow
// clock only together with a rising edge of the edge clock it was divided from.
module divided_clock_check (
  input logic eclk,
  input logic clk,
  input logic rst
);
  realtime eclk_rise = -1.0;

  always @(posedge eclk) eclk_rise = $realtime;

  always @(posedge clk)
    if (!rst && $realtime > 0.0 && $realtime != eclk_rise && eclk_rise >= 0.0)
      $fatal(1, "reset_check %m at %0.3f ns: divided clock edge %0.3f ns after the edge clock's", $realtime,
             $realtime - eclk_rise);
endmodule

bind async_fifo fifo_reset_check u_reset_check (
  .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_full(wr_full), .wr_rst_all(wr_rst_all),
  .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_empty(rd_empty), .rd_rst_all(rd_rst_all)
);

bind sdram_port sdram_port_reset_check u_reset_check (
  .clk(clk), .rst(rst), .sys_rst(sys_rst), .sys_ready(sys_ready),
  .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .wdata_valid(wdata_valid), .wdata_ready(wdata_ready)
);

bind IDDRX2F divided_clock_check u_clock_check (.eclk(ECLK), .clk(SCLK), .rst(RST));
bind ODDRX2F divided_clock_check u_clock_check (.eclk(ECLK), .clk(SCLK), .rst(RST));
