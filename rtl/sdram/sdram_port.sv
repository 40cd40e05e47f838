// One SDRAM client port with its crossing FIFOs and reservation counter.
module sdram_port #(
  parameter bit WRITE           = 1'b0,
  parameter int READ_DEPTH_LOG2 = 5
) (
  // CLIENT SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [23:0] cmd_addr,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  output logic        rdata_valid,
  output logic [63:0] rdata,
  output logic        rdata_error,
  output logic [1:0]  rdata_single,   // corrected channel words of this word
  output logic        done,

  // CONTROLLER SIDE
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        sys_ready,      // initialization finished
  output logic        head_valid,
  output logic [23:3] head_addr,
  output logic        head_reset,     // either reset, head stale
  input  logic        head_pop,
  output logic [79:0] word,           // write codewords in order, {B, A}
  input  logic        word_pop,
  input  logic        resp_push,      // read word, or write done
  input  logic        resp_last,
  input  logic        resp_error,
  input  logic [1:0]  resp_single,
  input  logic [63:0] resp_data
);
  localparam int DONE_DEPTH_LOG2 = 4;
  localparam int RESP_LOG2  = WRITE ? DONE_DEPTH_LOG2 : READ_DEPTH_LOG2;
  localparam int RESP_WIDTH = WRITE ? 1 : 68;
  localparam int STAGE_LOG2 = 4;

  // READY IN THE CLIENT CLOCK
  // Either reset clears the synchronizer at once, so no transfer is taken
  // while the controller is in reset.
  logic ready, rst_any;

  assign rst_any = rst || sys_rst;

  sync_bit #(.STAGES(2)) u_ready (
    .clk(clk), .rst(rst_any), .d(sys_ready), .q(ready)
  );

  // COMMAND FIFO
  logic cmd_full, cmd_empty, cmd_push;
  logic reserve_ok;      // voted
  logic head_taken;      // the pop, less a withdrawn grant

  assign cmd_ready = ready && !cmd_full && reserve_ok;
  assign cmd_push  = cmd_valid && cmd_ready;

  // The FIFOs ignore a write when full, so their enables leave out the flag.
  sdram_fifo #(.WIDTH(21), .DEPTH_LOG2(4)) u_cmd (
    .wr_clk(clk), .wr_rst(rst), .wr_en(cmd_valid && ready && reserve_ok), .wr_data(cmd_addr[23:3]), .wr_full(cmd_full),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_en(head_taken), .rd_data(head_addr), .rd_empty(cmd_empty)
  );

  // CLIENT RESET IN THE CONTROLLER CLOCK
  // Bursts already selected for a client that is reset still run. Their
  // read words and done tokens are dropped, and only their own write words
  // stay staged.
  logic client_rst;
  logic complete;
  logic drop_none;
  logic resp_take;

  // Filtered, because a client reset that the client never had drops the
  // replies that it still waits for.
  reset_sync #(.STAGES(3), .FILTER(1'b1)) u_client_rst (.clk(sys_clk), .rst_in(rst), .rst_out(client_rst));

  // Either reset clears the command FIFO's read side at once, so the head is
  // stale from the cycle in which it comes. A grant that meets it is
  // withdrawn here and in the scheduler, and the burst is not counted.
  assign head_reset = client_rst || sys_rst;
  assign head_taken = head_pop && !head_reset;

  assign complete  = resp_push && (WRITE || resp_last);
  assign resp_take = resp_push && drop_none && !client_rst;

  // RESPONSE FIFO
  logic                  resp_empty;
  logic                  resp_full;        // checked by the testbench
  logic [RESP_WIDTH-1:0] resp_in, resp_out;

  if (WRITE) begin : g_done_in
    assign resp_in = 1'b1;
  end else begin : g_read_in
    assign resp_in = {resp_last, resp_single, resp_error, resp_data};
  end

  sdram_fifo #(.WIDTH(RESP_WIDTH), .DEPTH_LOG2(RESP_LOG2)) u_resp (
    .wr_clk(sys_clk), .wr_rst(sys_rst), .wr_en(resp_take), .wr_data(resp_in), .wr_full(resp_full),
    .rd_clk(clk), .rd_rst(rst), .rd_en(!resp_empty), .rd_data(resp_out), .rd_empty(resp_empty)
  );

  // RESERVATION AND BURSTS IN FLIGHT
  // Both counts are triplicated. A reserved count that is too high stops the
  // client for good, and a wrong count of bursts in flight drops the replies
  // of later bursts after a client reset, or passes stale ones, so the
  // reservation never returns. Half the response FIFO is reserved for
  // accepted bursts, and the other half covers words already taken that the
  // write side cannot see yet.
  localparam int LIMIT = 2 ** RESP_LOG2 / 2;
  localparam int UNIT  = WRITE ? 1 : 8;
  localparam int COUNT = RESP_LOG2 + 1;

  logic [COUNT:0] reserve_copies [3];
  logic [8:0]     flight_copies [3];
  logic           resp_ready;

  assign resp_ready = !resp_empty;

  // A controller reset loses every burst in flight, so it clears the
  // reserved count. No command or response moves near its release, because
  // ready is low.
  for (genvar c = 0; c < 3; c++) begin : g_tmr
    sdram_reserve_copy #(.COUNT(COUNT), .UNIT(UNIT), .LIMIT(LIMIT), .COPY(c)) u_reserve (
      .clk(clk), .rst(rst_any), .copies(reserve_copies), .stored(reserve_copies[c]),
      .cmd_push(cmd_push), .take(resp_ready)
    );

    sdram_flight_copy #(.COPY(c)) u_flight (
      .clk(sys_clk), .rst(sys_rst), .copies(flight_copies), .stored(flight_copies[c]),
      .head_pop(head_taken), .complete(complete), .client_rst(client_rst)
    );
  end

  tmr_vote #(.WIDTH(1)) u_reserve_vote (
    .a(reserve_copies[0][0]), .b(reserve_copies[1][0]), .c(reserve_copies[2][0]), .y(reserve_ok)
  );

  tmr_vote #(.WIDTH(1)) u_drop_vote (
    .a(flight_copies[0][0]), .b(flight_copies[1][0]), .c(flight_copies[2][0]), .y(drop_none)
  );

  if (WRITE) begin : g_write
    assign rdata_valid = 1'b0;
    assign rdata       = '0;
    assign rdata_error = 1'b0;
    assign rdata_single = '0;
    assign done        = !resp_empty;

    // WRITE DATA FIFO
    logic        data_full, data_empty, data_pop;
    logic [63:0] data_head;

    assign wdata_ready = ready && !data_full;

    sdram_fifo #(.WIDTH(64), .DEPTH_LOG2(5)) u_data (
      .wr_clk(clk), .wr_rst(rst), .wr_en(wdata_valid && ready), .wr_data(wdata), .wr_full(data_full),
      .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_en(data_pop), .rd_data(data_head), .rd_empty(data_empty)
    );

    // STAGING
    // A write is eligible only when its 8 words sit here, so the column
    // command never waits for data. Words of selected bursts stay claimed.
    // They are encoded on the way in, to keep the encoder out of the path
    // to the write data register. The counts and pointers are triplicated,
    // because one wrong pointer shifts every later burst of the client by a
    // word and a wrong count stops it.
    localparam int STAGING_BITS = 6 * STAGE_LOG2 + 4;

    logic [79:0]             stage [2 ** STAGE_LOG2];
    logic [39:0]             code_a, code_b;
    logic [STAGING_BITS-1:0] staging_copies [3], staging;
    logic [STAGE_LOG2:0]     stage_count, count_less, unclaimed, count_now;
    logic [STAGE_LOG2-1:0]   stage_wr, stage_rd, rd_more, rd_now;
    logic                    popped;

    for (genvar c = 0; c < 3; c++) begin : g_tmr
      sdram_staging_copy #(.STAGE_LOG2(STAGE_LOG2), .COPY(c)) u_staging (
        .clk(sys_clk), .rst(sys_rst), .copies(staging_copies), .stored(staging_copies[c]),
        .data_empty(data_empty), .word_pop(word_pop), .head_pop(head_taken), .client_rst(client_rst)
      );
    end

    tmr_vote #(.WIDTH(STAGING_BITS)) u_staging_vote (
      .a(staging_copies[0]), .b(staging_copies[1]), .c(staging_copies[2]), .y(staging)
    );

    // The pop of the cycle before is counted here, as in the copies.
    assign {stage_count, count_less, unclaimed, stage_wr, stage_rd, rd_more, popped} = staging;
    assign count_now = popped ? count_less : stage_count;
    assign rd_now    = popped ? rd_more : stage_rd;

    assign data_pop   = !data_empty && count_now != (STAGE_LOG2+1)'(2 ** STAGE_LOG2);
    assign word       = stage[rd_now];
    assign head_valid = !cmd_empty && !client_rst && unclaimed >= (STAGE_LOG2+1)'(8);

    secded_enc #(.DATA(32)) u_enc_a (.data(data_head[31:0]),  .code(code_a));
    secded_enc #(.DATA(32)) u_enc_b (.data(data_head[63:32]), .code(code_b));

    always_ff @(posedge sys_clk)
      if (data_pop) stage[stage_wr] <= {code_b, code_a};
  end else begin : g_read
    assign wdata_ready = 1'b0;
    assign word        = '0;
    assign head_valid  = !cmd_empty && !client_rst;
    assign rdata_valid = !resp_empty;
    assign rdata       = resp_out[63:0];
    assign rdata_error = resp_out[64];
    assign rdata_single = resp_out[66:65];
    assign done        = !resp_empty && resp_out[67];
  end
endmodule
