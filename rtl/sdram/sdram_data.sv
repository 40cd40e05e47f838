// SDRAM write data, read return, SECDED and the scrub write-back buffer.
module sdram_data #(
  parameter int READ_LATENCY = 7,
  parameter int BURST        = 8
) (
  input  logic        clk,
  input  logic        rst,

  // SCHEDULER, voted start registers of the copies
  input  logic        wr_start_in,
  input  logic        rd_start_in,
  input  logic [2:0]  start_client_in,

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
  output logic        wr_enable,
  input  logic [39:0] rd_code_a,
  input  logic [39:0] rd_code_b,

  output logic [15:0] err_single_count,
  output logic [15:0] err_double_count
);
  localparam int SCRUB = 4;

  // START REGISTER
  // Lines up with the scheduler's third command register. It stands next to
  // the write data multiplexer, away from the copies that it votes.
  logic       wr_start, rd_start;
  logic [2:0] start_client;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_start <= 1'b0;
      rd_start <= 1'b0;
    end else begin
      wr_start <= wr_start_in;
      rd_start <= rd_start_in;
    end

  always_ff @(posedge clk) start_client <= start_client_in;

  // WRITE BEATS
  logic       wr_busy;
  logic [2:0] wr_beat;
  logic [2:0] wr_client;
  logic       beat_active;
  logic [2:0] beat_client, beat_index;

  assign beat_active = wr_start || wr_busy;
  assign beat_client = wr_start ? start_client : wr_client;
  assign beat_index  = wr_start ? 3'd0 : wr_beat;
  assign word0_pop   = wr_start ? start_client == 3'd0 : wr_busy && wr_client == 3'd0;
  assign word2_pop   = wr_start ? start_client == 3'd2 : wr_busy && wr_client == 3'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_busy <= 1'b0;
      wr_beat <= '0;
    end else begin
      wr_busy <= beat_active && beat_index != 3'(BURST - 1);
      wr_beat <= beat_index + 3'd1;
    end

  always_ff @(posedge clk)
    if (wr_start) wr_client <= start_client;

  // WRITE DATA REGISTER
  logic [79:0] scrub_buf [BURST];

  always_ff @(posedge clk or posedge rst)
    if (rst) wr_enable <= 1'b0;
    else wr_enable <= beat_active;

  always_ff @(posedge clk)
    if (beat_client == 3'(SCRUB)) {wr_code_b, wr_code_a} <= scrub_buf[beat_index];
    else if (beat_client == 3'd0) {wr_code_b, wr_code_a} <= word0;
    else {wr_code_b, wr_code_a} <= word2;

  // WRITE DONE
  // The done token leaves with the eighth word of the burst.
  logic [3:0] write_done;

  always_comb begin
    write_done = '0;
    if (beat_active && beat_index == 3'(BURST - 1) && beat_client < 3'd4)
      write_done[beat_client[1:0]] = 1'b1;
  end

  // READ TAGS
  // Each READ starts 8 tags, delayed to meet the decoded words.
  logic       rd_busy;
  logic [2:0] rd_beat, rd_client;
  logic       tag_valid [READ_LATENCY];
  logic [2:0] tag_client [READ_LATENCY];
  logic [2:0] tag_beat [READ_LATENCY];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_busy <= 1'b0;
      rd_beat <= '0;
      for (int i = 0; i < READ_LATENCY; i++) tag_valid[i] <= 1'b0;
    end else begin
      if (rd_start) begin
        rd_busy <= 1'b1;
        rd_beat <= 3'd1;
      end else if (rd_busy) begin
        rd_busy <= rd_beat != 3'(BURST - 1);
        rd_beat <= rd_beat + 3'd1;
      end
      tag_valid[0] <= rd_start || rd_busy;
      for (int i = 1; i < READ_LATENCY; i++) tag_valid[i] <= tag_valid[i-1];
    end

  always_ff @(posedge clk) begin
    if (rd_start) rd_client <= start_client;
    tag_client[0] <= rd_start ? start_client : rd_client;
    tag_beat[0]   <= rd_start ? 3'd0 : rd_beat;
    for (int i = 1; i < READ_LATENCY; i++) begin
      tag_client[i] <= tag_client[i-1];
      tag_beat[i]   <= tag_beat[i-1];
    end
  end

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

  assign ret_valid  = tag_valid[READ_LATENCY-1];
  assign ret_client = tag_client[READ_LATENCY-1];
  assign ret_beat   = tag_beat[READ_LATENCY-1];

  // Responses leave through a register, to keep the crossing FIFOs' write
  // pointers away from the beat logic.
  logic [3:0] push;

  always_comb begin
    push = write_done;
    if (ret_valid && ret_client < 3'd4) push[ret_client[1:0]] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) resp_push <= '0;
    else resp_push <= push;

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
