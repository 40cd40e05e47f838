// Reference band prefetch through SDRAM client 1.
module linebuf_prefetch #(
  parameter int IMAGE_ROWS = 480
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        pass_start,     // restart the band at row 0
  input  logic        pass_buf,
  input  logic        pass_stop,
  input  logic        enable,         // reference is complete in SDRAM
  input  logic        release_row,    // matcher released a block row
  output logic [9:0]  ref_rows,

  output logic        wr_en,
  output logic [5:0]  wr_slot,
  output logic [6:0]  wr_word,
  output logic [63:0] wr_data,
  output logic        wr_poison,
  output logic        wr_row_end,

  output logic        c1_cmd_valid,
  input  logic        c1_cmd_ready,
  output logic [23:0] c1_cmd_addr,
  input  logic        c1_rdata_valid,
  input  logic [63:0] c1_rdata,
  input  logic        c1_rdata_error
);
  localparam int BAND_ROWS = 64;
  localparam int INFLIGHT  = 8;

  logic        active;
  logic        buffer_select;
  logic [9:0]  fetch_row;
  logic [3:0]  fetch_burst;
  logic [12:0] burst_count;
  logic [5:0]  released;
  logic [9:0]  limit;
  logic        cmd_stale;
  logic [3:0]  outstanding;
  logic [3:0]  stale;
  logic [2:0]  burst_word;

  logic restart, cmd_accept, burst_complete, keep, issue, row_room;
  logic [3:0] outstanding_next;

  assign restart        = pass_start || pass_stop;
  assign cmd_accept     = c1_cmd_valid && c1_cmd_ready;
  assign burst_complete = c1_rdata_valid && burst_word == 3'd7;
  assign keep           = c1_rdata_valid && stale == '0;
  assign outstanding_next = outstanding + 4'(cmd_accept) - 4'(burst_complete);

  // Rows below the matcher's lowest needed row, 16 n - 9 after n releases,
  // may be overwritten.
  assign limit = (released == '0) ? 10'(BAND_ROWS) : {released, 4'b0000} + 10'(BAND_ROWS - 9);

  // The row test is registered. A command is held for at least one cycle,
  // so the row has moved at most once since the test, and a stale limit can
  // only be lower, except in the cycle after a restart, when row 0 is below
  // every limit.
  always_ff @(posedge clk)
    row_room <= fetch_row < 10'(IMAGE_ROWS) && fetch_row < limit;

  assign issue = active && enable && !restart && !c1_cmd_valid && row_room
              && outstanding < 4'(INFLIGHT);

  // PASS STATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active   <= 1'b0;
      released <= '0;
    end else if (pass_stop) begin
      active   <= 1'b0;
      released <= '0;
    end else if (pass_start) begin
      active   <= 1'b1;
      released <= '0;
    end else if (release_row && active) begin
      released <= released + 1'b1;
    end

  always_ff @(posedge clk)
    if (pass_start) buffer_select <= pass_buf;

  // COMMANDS
  always_ff @(posedge clk or posedge rst)
    if (rst) c1_cmd_valid <= 1'b0;
    else if (issue) c1_cmd_valid <= 1'b1;
    else if (cmd_accept) c1_cmd_valid <= 1'b0;

  always_ff @(posedge clk) begin
    if (restart) begin
      fetch_row   <= '0;
      fetch_burst <= '0;
      burst_count <= '0;
    end else if (issue) begin
      burst_count <= burst_count + 1'b1;
      if (fetch_burst == 4'd9) begin
        fetch_burst <= '0;
        fetch_row   <= fetch_row + 1'b1;
      end else begin
        fetch_burst <= fetch_burst + 1'b1;
      end
    end

    if (issue) c1_cmd_addr <= {7'd0, buffer_select, burst_count, 3'b000};
  end

  // Bursts accepted before a restart still return their data, which is
  // counted off and dropped.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      outstanding <= '0;
      stale       <= '0;
      cmd_stale   <= 1'b0;
      burst_word  <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (c1_rdata_valid) burst_word <= burst_word + 1'b1;

      if (restart) begin
        stale     <= outstanding_next;
        cmd_stale <= c1_cmd_valid && !cmd_accept;
      end else begin
        stale <= stale - 4'(burst_complete && stale != '0) + 4'(cmd_accept && cmd_stale);
        if (cmd_accept) cmd_stale <= 1'b0;
      end
    end

  // BAND WRITES
  always_ff @(posedge clk) begin
    if (restart) begin
      wr_slot <= '0;
      wr_word <= '0;
    end else if (keep) begin
      if (wr_word == 7'd79) begin
        wr_word <= '0;
        wr_slot <= wr_slot + 1'b1;
      end else begin
        wr_word <= wr_word + 1'b1;
      end
    end
  end

  assign wr_en      = keep && !restart;
  assign wr_data    = c1_rdata;
  assign wr_poison  = c1_rdata_error;
  assign wr_row_end = wr_en && wr_word == 7'd79;

  // ROW COUNT
  // A row is counted one cycle after its last word is in the block RAM,
  // which the store writes two cycles after wr_en.
  logic [1:0] row_end_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_end_q <= '0;
      ref_rows  <= '0;
    end else if (restart) begin
      row_end_q <= '0;
      ref_rows  <= '0;
    end else begin
      row_end_q <= {row_end_q[0], wr_row_end};
      if (row_end_q[1]) ref_rows <= ref_rows + 1'b1;
    end
endmodule
