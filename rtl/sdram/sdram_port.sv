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
  logic reserve_ok;      // registered

  assign cmd_ready = ready && !cmd_full && reserve_ok;
  assign cmd_push  = cmd_valid && cmd_ready;

  // The FIFOs ignore a write when full, so their enables leave out the flag.
  sdram_fifo #(.WIDTH(21), .DEPTH_LOG2(4)) u_cmd (
    .wr_clk(clk), .wr_rst(rst), .wr_en(cmd_valid && ready && reserve_ok), .wr_data(cmd_addr[23:3]), .wr_full(cmd_full),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_en(head_pop), .rd_data(head_addr), .rd_empty(cmd_empty)
  );

  // CLIENT RESET IN THE CONTROLLER CLOCK
  // Bursts already selected for a client that is reset still run. Their
  // read words and done tokens are dropped, and only their own write words
  // stay staged.
  logic       client_rst;
  logic       complete;
  logic [3:0] in_flight, to_drop, to_drop_next;
  logic       drop_none;
  logic       resp_take;

  // Filtered, because a client reset that the client never had drops the
  // replies that it still waits for.
  reset_sync #(.STAGES(3), .FILTER(1'b1)) u_client_rst (.clk(sys_clk), .rst_in(rst), .rst_out(client_rst));

  assign complete  = resp_push && (WRITE || resp_last);
  assign resp_take = resp_push && drop_none && !client_rst;

  always_comb begin
    to_drop_next = to_drop;
    if (client_rst) to_drop_next = in_flight - 4'(complete);
    else if (complete && to_drop != 0) to_drop_next = to_drop - 4'd1;
  end

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      in_flight <= '0;
      to_drop   <= '0;
      drop_none <= 1'b1;
    end else begin
      in_flight <= in_flight + 4'(head_pop) - 4'(complete);
      to_drop   <= to_drop_next;
      drop_none <= to_drop_next == 0;
    end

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

  // RESERVATION
  // Half the response FIFO is reserved for accepted bursts. The other half
  // covers words already taken that the write side cannot see yet.
  localparam int LIMIT = 2 ** RESP_LOG2 / 2;
  localparam int UNIT  = WRITE ? 1 : 8;
  localparam int COUNT = RESP_LOG2 + 1;
  logic [COUNT-1:0] reserved, reserved_next;

  // The four possible counts are formed and checked from the register, so the
  // command push and the word take only select among them.
  logic [COUNT-1:0] count_same, count_push, count_take, count_both;
  logic             ok_same, ok_push, ok_take, ok_both, reserve_next;

  assign count_same = reserved;
  assign count_push = reserved + COUNT'(UNIT);
  assign count_take = reserved - 1'b1;
  assign count_both = reserved + COUNT'(UNIT - 1);

  assign ok_same = int'(count_same) <= LIMIT - UNIT;
  assign ok_push = int'(count_push) <= LIMIT - UNIT;
  assign ok_take = int'(count_take) <= LIMIT - UNIT;
  assign ok_both = int'(count_both) <= LIMIT - UNIT;

  always_comb begin
    case ({cmd_push, !resp_empty})
      2'b10:   {reserved_next, reserve_next} = {count_push, ok_push};
      2'b01:   {reserved_next, reserve_next} = {count_take, ok_take};
      2'b11:   {reserved_next, reserve_next} = {count_both, ok_both};
      default: {reserved_next, reserve_next} = {count_same, ok_same};
    endcase
  end

  // A controller reset loses every burst in flight, so it clears the count.
  // No command or response moves near its release, because ready is low.
  always_ff @(posedge clk or posedge rst_any)
    if (rst_any) begin
      reserved   <= '0;
      reserve_ok <= 1'b1;
    end else begin
      reserved   <= reserved_next;
      reserve_ok <= reserve_next;
    end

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
    // to the write data register.
    logic [79:0]         stage [2 ** STAGE_LOG2];
    logic [39:0]         code_a, code_b;
    logic [STAGE_LOG2:0] stage_count, unclaimed;
    logic [STAGE_LOG2-1:0] stage_wr, stage_rd;

    assign data_pop   = !data_empty && stage_count != (STAGE_LOG2+1)'(2 ** STAGE_LOG2);
    assign word       = stage[stage_rd];
    assign head_valid = !cmd_empty && !client_rst && unclaimed >= (STAGE_LOG2+1)'(8);

    logic word_take;

    assign word_take = word_pop && stage_count != 0;

    secded_enc #(.DATA(32)) u_enc_a (.data(data_head[31:0]),  .code(code_a));
    secded_enc #(.DATA(32)) u_enc_b (.data(data_head[63:32]), .code(code_b));

    always_ff @(posedge sys_clk)
      if (data_pop) stage[stage_wr] <= {code_b, code_a};

    // The word pop arrives late from the control voters, so it only selects
    // between counts prepared without it.
    logic [STAGE_LOG2:0] count_kept, count_taken;

    assign count_kept  = client_rst ? stage_count - unclaimed : stage_count + (STAGE_LOG2+1)'(data_pop);
    assign count_taken = count_kept - 1'b1;

    always_ff @(posedge sys_clk or posedge sys_rst)
      if (sys_rst) begin
        stage_count <= '0;
        unclaimed   <= '0;
        stage_wr    <= '0;
        stage_rd    <= '0;
      end else begin
        stage_count <= word_take ? count_taken : count_kept;
        if (word_take) stage_rd <= stage_rd + 1'b1;
        if (client_rst) begin
          // keep the words of selected bursts, drop the rest
          unclaimed <= '0;
          stage_wr  <= stage_wr - unclaimed[STAGE_LOG2-1:0];
        end else begin
          unclaimed <= unclaimed + (STAGE_LOG2+1)'(data_pop) - (head_pop ? (STAGE_LOG2+1)'(8) : '0);
          if (data_pop) stage_wr <= stage_wr + 1'b1;
        end
      end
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
