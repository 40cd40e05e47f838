// SDRAM write data, read return, SECDED and the scrub write-back buffer.
module sdram_data #(
  parameter int READ_LATENCY = 7,
  parameter int BURST        = 8
) (
  input  logic        clk,
  input  logic        rst,

  // STARTS, voted after the stages towards each pin group
  input  logic        wr_start_a,
  input  logic        rd_start_a,
  input  logic [2:0]  start_client_a,
  input  logic        wr_start_b,
  input  logic [2:0]  start_client_b,

  // CLIENT WRITE CODEWORDS, clients 0 and 2
  input  logic [79:0] word0,
  input  logic [79:0] word2,
  output logic        word0_pop,
  output logic        word2_pop,

  // RESPONSES, index is the client
  output logic [3:0]  resp_push,
  output logic        resp_last,
  output logic        resp_error,
  output logic [1:0]  resp_single,    // corrected channel words of this word
  output logic [63:0] resp_data,

  // PHY
  output logic [39:0] wr_code_a,
  output logic [39:0] wr_code_b,
  input  logic [39:0] rd_code_a,
  input  logic [39:0] rd_code_b,

  output logic [15:0] err_single_count,
  output logic [15:0] err_double_count
);
  localparam int SCRUB = 4;

  // COPIES
  // The beat counters of both write lanes, the read tags and the response
  // push register are triplicated, because an added or lost beat, word or
  // done token of channel A leaves the staging FIFO or a client's
  // reservation off for good.
  localparam int TAG_BITS = 7 + 7 * READ_LATENCY;

  logic [6:0]          lane_a_copies [3], lane_b_copies [3];
  logic [TAG_BITS-1:0] tag_copies [3];
  logic [3:0]          push_copies [3];
  logic [3:0]          push;

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    sdram_lane_copy #(.BURST(BURST), .COPY(c)) u_lane_a (
      .clk(clk), .rst(rst), .copies(lane_a_copies), .stored(lane_a_copies[c]),
      .start(wr_start_a), .start_client(start_client_a)
    );

    sdram_lane_copy #(.BURST(BURST), .COPY(c)) u_lane_b (
      .clk(clk), .rst(rst), .copies(lane_b_copies), .stored(lane_b_copies[c]),
      .start(wr_start_b), .start_client(start_client_b)
    );

    sdram_tag_copy #(.READ_LATENCY(READ_LATENCY), .BURST(BURST), .COPY(c)) u_tags (
      .clk(clk), .rst(rst), .copies(tag_copies), .stored(tag_copies[c]),
      .rd_start(rd_start_a), .start_client(start_client_a)
    );

    sdram_stage_copy #(.WIDTH(4), .COPY(c)) u_push (.clk(clk), .d(push), .q(push_copies[c]));
  end

  // WRITE LANES
  // Each channel steps its own beats from the start voted at its own pin
  // group, so both halves of a word leave with the command of that group.
  // Channel A pops the staged words and sends the done token, and channel B
  // reads the same head.
  logic [79:0] scrub_buf [BURST];
  logic        lane_start [2];
  logic [2:0]  lane_start_client [2];
  logic        beat_active [2];
  logic [2:0]  beat_client [2], beat_index [2];
  logic [39:0] lane_code [2];
  logic [6:0]  lane_state [2];

  tmr_vote #(.WIDTH(7)) u_lane_a_vote (
    .a(lane_a_copies[0]), .b(lane_a_copies[1]), .c(lane_a_copies[2]), .y(lane_state[0])
  );

  tmr_vote #(.WIDTH(7)) u_lane_b_vote (
    .a(lane_b_copies[0]), .b(lane_b_copies[1]), .c(lane_b_copies[2]), .y(lane_state[1])
  );

  assign lane_start[0]        = wr_start_a;
  assign lane_start[1]        = wr_start_b;
  assign lane_start_client[0] = start_client_a;
  assign lane_start_client[1] = start_client_b;

  for (genvar ch = 0; ch < 2; ch++) begin : g_lane
    logic        busy;
    logic [2:0]  beat, client;
    logic [39:0] code;

    assign {busy, beat, client} = lane_state[ch];

    assign beat_active[ch] = lane_start[ch] || busy;
    assign beat_client[ch] = lane_start[ch] ? lane_start_client[ch] : client;
    assign beat_index[ch]  = lane_start[ch] ? 3'd0 : beat;

    // WRITE DATA REGISTER
    always_ff @(posedge clk)
      if (beat_client[ch] == 3'(SCRUB)) code <= scrub_buf[beat_index[ch]][40*ch +: 40];
      else if (beat_client[ch] == 3'd0) code <= word0[40*ch +: 40];
      else code <= word2[40*ch +: 40];

    assign lane_code[ch] = code;
  end

  assign wr_code_a = lane_code[0];
  assign wr_code_b = lane_code[1];

  assign word0_pop = beat_active[0] && beat_client[0] == 3'd0;
  assign word2_pop = beat_active[0] && beat_client[0] == 3'd2;

  // WRITE DONE
  // The done token leaves with the eighth word of the burst.
  logic [3:0] write_done;

  always_comb begin
    write_done = '0;
    if (beat_active[0] && beat_index[0] == 3'(BURST - 1) && beat_client[0] < 3'd4)
      write_done[beat_client[0][1:0]] = 1'b1;
  end

  // READ TAGS
  // Each READ starts 8 tags, delayed to meet the decoded words. The start is
  // channel A's, and channel B's command left through the same number of
  // stages.
  logic [6:0] ret_tag;

  tmr_vote #(.WIDTH(7)) u_tag_vote (
    .a(tag_copies[0][6:0]), .b(tag_copies[1][6:0]), .c(tag_copies[2][6:0]), .y(ret_tag)
  );

  // DECODE
  // Two stages. The first forms the syndrome with the encoder. The second
  // feeds the syndrome alone to the decoder, which returns the bits to flip
  // and the error flags.
  logic [39:0] check_a, check_b;
  logic [7:0]  syndrome_a, syndrome_b;
  logic [39:0] raw_a, raw_b;
  logic [31:0] flip_a, flip_b;
  logic        single_a, single_b, double_a, double_b;
  logic [31:0] got_a, got_b;
  logic [39:0] held_a, held_b;
  logic        got_single_a, got_single_b, got_double_a, got_double_b;

  secded_enc #(.DATA(32)) u_check_a (.data(rd_code_a[31:0]), .code(check_a));
  secded_enc #(.DATA(32)) u_check_b (.data(rd_code_b[31:0]), .code(check_b));

  always_ff @(posedge clk) begin
    syndrome_a <= check_a[39:32] ^ rd_code_a[39:32];
    syndrome_b <= check_b[39:32] ^ rd_code_b[39:32];
    raw_a      <= rd_code_a;
    raw_b      <= rd_code_b;
  end

  secded_dec #(.DATA(32)) u_dec_a (.code({syndrome_a, 32'd0}), .data(flip_a), .err_single(single_a), .err_double(double_a));
  secded_dec #(.DATA(32)) u_dec_b (.code({syndrome_b, 32'd0}), .data(flip_b), .err_single(single_b), .err_double(double_b));

  always_ff @(posedge clk) begin
    got_a        <= raw_a[31:0] ^ flip_a;
    got_b        <= raw_b[31:0] ^ flip_b;
    held_a       <= raw_a;
    held_b       <= raw_b;
    got_single_a <= single_a;
    got_single_b <= single_b;
    got_double_a <= double_a;
    got_double_b <= double_b;
  end

  // READ RETURN
  logic       ret_valid;
  logic [2:0] ret_client, ret_beat;

  assign {ret_valid, ret_client, ret_beat} = ret_tag;

  // Responses leave through a register in three copies, to keep the
  // crossing FIFOs' write pointers away from the beat logic. It has no reset
  // and takes the empty push of the reset tags at the first edge.
  always_comb begin
    push = write_done;
    if (ret_valid && ret_client < 3'd4) push[ret_client[1:0]] = 1'b1;
  end

  tmr_vote #(.WIDTH(4)) u_push_vote (.a(push_copies[0]), .b(push_copies[1]), .c(push_copies[2]), .y(resp_push));

  always_ff @(posedge clk) begin
    resp_last  <= ret_beat == 3'(BURST - 1);
    resp_error <= got_double_a || got_double_b;
    resp_single <= {got_single_b, got_single_a};
    resp_data  <= {got_b, got_a};
  end

  // SCRUB WRITE-BACK
  // A word with a double error goes back raw, so that its error stays visible.
  logic [39:0] fix_a, fix_b;

  secded_enc #(.DATA(32)) u_fix_a (.data(got_a), .code(fix_a));
  secded_enc #(.DATA(32)) u_fix_b (.data(got_b), .code(fix_b));

  always_ff @(posedge clk)
    if (ret_valid && ret_client == 3'(SCRUB))
      scrub_buf[ret_beat] <= {got_double_b ? held_b : fix_b, got_double_a ? held_a : fix_a};

  // ERROR COUNTS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      err_single_count <= '0;
      err_double_count <= '0;
    end else if (ret_valid) begin
      err_single_count <= err_single_count + 16'(got_single_a) + 16'(got_single_b);
      err_double_count <= err_double_count + 16'(got_double_a) + 16'(got_double_b);
    end
endmodule
