// Error and refusal counters of every memory class, read through the register file.
module regfile_status
  import regfile_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clk_core,
  input  logic        rst_core,

  // core events
  input  logic        tap_corrected,
  input  logic        tap_double,
  input  logic        lb_corrected,
  input  logic        lb_double,
  input  logic        mt_corrected,
  input  logic        mt_double,
  input  logic [15:0] delay_corrected_count,
  input  logic [15:0] delay_double_count,
  input  logic        tap_refused,

  // sys events
  input  logic        rob_corrected,
  input  logic        rob_double,
  input  logic [2:0]  wig_corrected,
  input  logic [3:0]  wig_double,
  input  logic        wig_refused,
  input  logic        tbl_lost,
  input  logic [15:0] sdram_corrected_count,
  input  logic [15:0] sdram_double_count,
  input  logic        trailer_end,
  input  logic [15:0] trailer_line_errors,
  input  logic [15:0] trailer_single,
  input  logic [15:0] trailer_double,

  output logic [31:0] status [STATUS_WORDS]
);
  function automatic logic [15:0] bump(input logic [15:0] count, input logic [15:0] add);
    return (17'(count) + 17'(add) > 17'hFFFF) ? 16'hFFFF : count + add;
  endfunction

  // CORE COUNTERS
  localparam int CORE_COUNTS = 9;

  logic [15:0] core_count [CORE_COUNTS];
  logic [15:0] delay_corrected_prev, delay_double_prev;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int i = 0; i < CORE_COUNTS; i++) core_count[i] <= '0;
      delay_corrected_prev <= '0;
      delay_double_prev    <= '0;
    end else begin
      delay_corrected_prev <= delay_corrected_count;
      delay_double_prev    <= delay_double_count;
      core_count[0] <= bump(core_count[0], 16'(tap_corrected));
      core_count[1] <= bump(core_count[1], 16'(tap_double));
      core_count[2] <= bump(core_count[2], 16'(lb_corrected));
      core_count[3] <= bump(core_count[3], 16'(lb_double));
      core_count[4] <= bump(core_count[4], delay_corrected_count - delay_corrected_prev);
      core_count[5] <= bump(core_count[5], delay_double_count - delay_double_prev);
      core_count[6] <= bump(core_count[6], 16'(tap_refused));
      core_count[7] <= bump(core_count[7], 16'(mt_corrected));
      core_count[8] <= bump(core_count[8], 16'(mt_double));
    end

  // CORE TO SYS HANDSHAKE
  // The snapshot is held while the request is open and sent again as soon as
  // it is acknowledged, like the register shadow in the other direction.
  logic [16*CORE_COUNTS-1:0] snapshot;
  logic                      snap_req, snap_busy, snap_ack_core;
  logic                      snap_req_sys, snap_seen, snap_ack;
  logic [15:0]               core_view [CORE_COUNTS];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      snapshot  <= '0;
      snap_req  <= 1'b0;
      snap_busy <= 1'b0;
    end else if (!snap_busy) begin
      for (int i = 0; i < CORE_COUNTS; i++) snapshot[16*i +: 16] <= core_count[i];
      snap_req  <= !snap_req;
      snap_busy <= 1'b1;
    end else if (snap_ack_core == snap_req) begin
      snap_busy <= 1'b0;
    end

  sync_bit u_req_sync (.clk(clk_sys), .rst(rst_sys), .d(snap_req), .q(snap_req_sys));
  sync_bit u_ack_sync (.clk(clk_core), .rst(rst_core), .d(snap_ack), .q(snap_ack_core));

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      snap_seen <= 1'b0;
      snap_ack  <= 1'b0;
      for (int i = 0; i < CORE_COUNTS; i++) core_view[i] <= '0;
    end else begin
      snap_seen <= snap_req_sys;
      if (snap_req_sys != snap_seen) begin
        for (int i = 0; i < CORE_COUNTS; i++) core_view[i] <= snapshot[16*i +: 16];
        snap_ack <= snap_req_sys;
      end
    end

  // SYS COUNTERS
  logic [15:0] rob_corrected_count, rob_double_count, wig_corrected_count, wig_double_count;
  logic [15:0] wig_refused_count, tbl_lost_count;
  logic [15:0] sdram_corrected_total, sdram_double_total, sdram_corrected_prev, sdram_double_prev;
  logic [15:0] last_line_errors, last_single, last_double;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      rob_corrected_count   <= '0;
      rob_double_count      <= '0;
      wig_corrected_count   <= '0;
      wig_double_count      <= '0;
      wig_refused_count     <= '0;
      tbl_lost_count        <= '0;
      sdram_corrected_total <= '0;
      sdram_double_total    <= '0;
      sdram_corrected_prev  <= '0;
      sdram_double_prev     <= '0;
      last_line_errors      <= '0;
      last_single           <= '0;
      last_double           <= '0;
    end else begin
      rob_corrected_count   <= bump(rob_corrected_count, 16'(rob_corrected));
      rob_double_count      <= bump(rob_double_count, 16'(rob_double));
      wig_corrected_count   <= bump(wig_corrected_count, 16'(wig_corrected));
      wig_double_count      <= bump(wig_double_count, 16'(wig_double));
      wig_refused_count     <= bump(wig_refused_count, 16'(wig_refused));
      tbl_lost_count        <= bump(tbl_lost_count, 16'(tbl_lost));
      sdram_corrected_prev  <= sdram_corrected_count;
      sdram_double_prev     <= sdram_double_count;
      sdram_corrected_total <= bump(sdram_corrected_total, sdram_corrected_count - sdram_corrected_prev);
      sdram_double_total    <= bump(sdram_double_total, sdram_double_count - sdram_double_prev);
      if (trailer_end) begin
        last_line_errors <= trailer_line_errors;
        last_single      <= trailer_single;
        last_double      <= trailer_double;
      end
    end

  // WORDS FROM 0x40
  assign status[0]  = {core_view[1], core_view[0]};
  assign status[1]  = {core_view[3], core_view[2]};
  assign status[2]  = {core_view[5], core_view[4]};
  assign status[3]  = {rob_double_count, rob_corrected_count};
  assign status[4]  = {wig_double_count, wig_corrected_count};
  assign status[5]  = {sdram_double_total, sdram_corrected_total};
  assign status[6]  = {wig_refused_count, core_view[6]};
  assign status[7]  = {16'd0, tbl_lost_count};
  assign status[8]  = {16'd0, last_line_errors};
  assign status[9]  = {16'd0, last_single};
  assign status[10] = {16'd0, last_double};
  assign status[11] = {core_view[8], core_view[7]};
endmodule
