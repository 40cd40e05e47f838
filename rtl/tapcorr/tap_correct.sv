// Per-column offset and gain correction of both taps, and the match intensity.
module tap_correct (
  input  logic        clk,
  input  logic        rst,

  // pixel stream from the sensor receiver
  input  logic        px_valid,
  input  logic [11:0] px_tap_a,
  input  logic [11:0] px_tap_b,
  input  logic [9:0]  px_col,
  input  logic [8:0]  px_row,
  input  logic        px_sol,
  input  logic        px_eol,
  input  logic        line_end,
  input  logic [8:0]  line_end_row,
  input  logic        line_end_error,
  input  logic        hdr_valid,
  input  logic [2:0]  hdr_subframe,
  input  logic [11:0] hdr_frame,
  input  logic        hdr_error,
  input  logic        rx_aligned,

  // frame control and descriptor
  input  logic        fe_abort,
  input  logic [2:0]  fe_subframe,
  input  logic        desc_tap_bank,
  input  logic [11:0] desc_sat_level,
  input  logic [23:0] desc_ishift,     // subframe k in bits 3k+2 to 3k

  // table writes, address {bank, table, tap, column}
  input  logic        tbl_wr_en,
  input  logic [12:0] tbl_wr_addr,
  input  logic [11:0] tbl_wr_data,
  output logic        tbl_wr_refused,
  output logic [15:0] tbl_refused_count,

  // table read-back, held until served
  input  logic        tbl_rd_en,
  input  logic [12:0] tbl_rd_addr,
  output logic        tbl_rd_valid,
  output logic [11:0] tbl_rd_data,
  output logic        tbl_rd_error,

  output logic        ecc_single,
  output logic        ecc_double,

  // corrected stream
  output logic        tc_valid,
  output logic [11:0] tc_a,
  output logic [11:0] tc_b,
  output logic [7:0]  tc_int,
  output logic [9:0]  tc_col,
  output logic [8:0]  tc_row,
  output logic        tc_sol,
  output logic        tc_eol,
  output logic        tc_line_end,
  output logic [8:0]  tc_line_end_row,
  output logic        tc_line_end_error,
  output logic        tc_hdr_valid,
  output logic [2:0]  tc_hdr_subframe,
  output logic [11:0] tc_hdr_frame,
  output logic        tc_hdr_error,
  output logic        tc_rx_aligned
);
  localparam int LATENCY = 10;

  // FRONT-END CONTROL REGISTER
  // The sequencer drives the abort from across the die, so it is registered
  // here before any logic uses it. The descriptor fields apply to the pixel
  // of their own cycle and are taken as they come.
  logic abort_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) abort_q <= 1'b0;
    else     abort_q <= fe_abort;

  // TABLE RAMS
  // RAM r holds bank r[2], table r[1] (offset 0, gain 1) and tap r[0].
  logic        a_en   [8];
  logic [17:0] a_rdata[8];
  logic        b_en   [8];
  logic        b_we   [8];
  logic [9:0]  b_addr;
  logic [17:0] b_wdata;
  logic [17:0] b_rdata[8];

  for (genvar r = 0; r < 8; r++) begin : g_ram
    bram_tdp #(.WIDTH(18), .DEPTH(1024)) u_ram (
      .clk(clk),
      .a_en(a_en[r]), .a_we(1'b0), .a_addr(px_col), .a_wdata(18'd0), .a_rdata(a_rdata[r]),
      .b_en(b_en[r]), .b_we(b_we[r]), .b_addr(b_addr), .b_wdata(b_wdata), .b_rdata(b_rdata[r])
    );
  end

  always_comb
    for (int r = 0; r < 8; r++) a_en[r] = px_valid && (r[2] == desc_tap_bank);

  // HOST WRITES AND SCRUB
  logic        host_write;
  logic [17:0] host_code;

  assign host_write = tbl_wr_en && tbl_wr_addr[12] != desc_tap_bank;

  secded_enc #(.DATA(12)) u_host_enc (.data(tbl_wr_data), .code(host_code));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tbl_wr_refused    <= 1'b0;
      tbl_refused_count <= '0;
    end else begin
      tbl_wr_refused <= tbl_wr_en && !host_write;
      if (tbl_wr_en && !host_write && tbl_refused_count != 16'hFFFF)
        tbl_refused_count <= tbl_refused_count + 16'd1;
    end

  // The scrub walks every word of the eight RAMs through port B when no host
  // write uses it. A host write at any time between the scrub read and its
  // write-back cancels the write-back, so a newer word is never overwritten.
  // A host read takes the next scrub read slot and goes through the same
  // decoder, then returns without a write-back. A host write during it makes
  // the read start again, so a read never returns a word older than a write
  // that reached the table first.
  // The RAM outputs are registered before the word is selected and decoded,
  // because the block RAM output alone takes most of a cycle.
  typedef enum logic [2:0] {C_READ, C_CAPTURE, C_SELECT, C_SYNDROME, C_DECODE, C_DECIDE, C_FIX} scrub_t;

  scrub_t      scrub_state;
  logic [12:0] scrub_addr;      // {ram, word}
  logic        scrub_dirty;     // a host write happened since the read
  logic [17:0] scrub_words [8];
  logic [17:0] scrub_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] scrub_recoded;   // only its check bits are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  scrub_syndrome;
  logic [11:0] scrub_raw;
  logic [11:0] scrub_flip;
  logic [11:0] scrub_data;
  logic        scrub_single, scrub_double;
  logic [11:0] scrub_data_q;
  logic        scrub_single_q, scrub_double_q;
  logic [17:0] scrub_code;
  logic [17:0] scrub_fixed_code;
  logic        scrub_collides;
  logic        read_pending;    // host read waiting for a slot
  logic [12:0] read_addr;
  logic        scrub_for_host;  // this pass serves the host read
  logic [12:0] word_addr;

  // DECODE IN TWO STEPS
  // The decoder is too deep for one cycle from a register. The syndrome is
  // registered first, then decoded as the codeword {syndrome, 0}: the code
  // is linear and encodes zero data as zero, so the decoder sees the same
  // syndrome and its data output is the correction mask.
  secded_enc #(.DATA(12)) u_scrub_syndrome (.data(scrub_word[11:0]), .code(scrub_recoded));
  secded_dec #(.DATA(12)) u_scrub_dec (
    .code({scrub_syndrome, 12'd0}), .data(scrub_flip),
    .err_single(scrub_single), .err_double(scrub_double)
  );
  assign scrub_data = scrub_raw ^ scrub_flip;
  secded_enc #(.DATA(12)) u_scrub_enc (.data(scrub_data_q), .code(scrub_fixed_code));

  // The pass serves the host from its read cycle on, before scrub_for_host is set.
  assign word_addr = (scrub_state == C_READ ? read_pending : scrub_for_host) ? read_addr : scrub_addr;

  // A write-back into the bank in use waits while port A reads the same word.
  assign scrub_collides = scrub_addr[12] == desc_tap_bank && px_valid
                          && px_col == scrub_addr[9:0];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      b_en[r] = 1'b0;
      b_we[r] = 1'b0;
    end
    b_addr  = word_addr[9:0];
    b_wdata = scrub_code;
    if (host_write) begin
      b_en[tbl_wr_addr[12:10]] = 1'b1;
      b_we[tbl_wr_addr[12:10]] = 1'b1;
      b_addr  = tbl_wr_addr[9:0];
      b_wdata = host_code;
    end else if (scrub_state == C_FIX) begin
      b_en[scrub_addr[12:10]] = !scrub_collides;
      b_we[scrub_addr[12:10]] = !scrub_collides;
    end else if (scrub_state == C_READ) begin
      b_en[word_addr[12:10]] = 1'b1;
    end
  end

  logic scrub_single_pulse, scrub_double_pulse;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) scrub_words[r] <= b_rdata[r];
    scrub_word     <= scrub_words[word_addr[12:10]];
    scrub_syndrome <= scrub_word[17:12] ^ scrub_recoded[17:12];
    scrub_raw      <= scrub_word[11:0];
    scrub_data_q   <= scrub_data;
    scrub_single_q <= scrub_single;
    scrub_double_q <= scrub_double;
    scrub_code     <= scrub_fixed_code;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scrub_state        <= C_READ;
      scrub_addr         <= '0;
      scrub_dirty        <= 1'b0;
      scrub_single_pulse <= 1'b0;
      scrub_double_pulse <= 1'b0;
      scrub_for_host     <= 1'b0;
      read_pending       <= 1'b0;
      read_addr          <= '0;
      tbl_rd_valid       <= 1'b0;
      tbl_rd_data        <= '0;
      tbl_rd_error       <= 1'b0;
    end else begin
      scrub_single_pulse <= 1'b0;
      scrub_double_pulse <= 1'b0;
      tbl_rd_valid       <= 1'b0;
      if (host_write) scrub_dirty <= 1'b1;

      case (scrub_state)
        C_READ: begin
          scrub_dirty <= 1'b0;
          if (!host_write) begin
            scrub_for_host <= read_pending;
            scrub_state    <= C_CAPTURE;
          end
        end
        C_CAPTURE:  scrub_state <= C_SELECT;
        C_SELECT:   scrub_state <= C_SYNDROME;
        C_SYNDROME: scrub_state <= C_DECODE;
        C_DECODE:   scrub_state <= C_DECIDE;
        C_DECIDE: begin
          if (scrub_dirty || host_write) begin
            scrub_state <= C_READ;          // read the word again
          end else if (scrub_for_host) begin
            tbl_rd_valid <= 1'b1;
            tbl_rd_data  <= scrub_data_q;
            tbl_rd_error <= scrub_double_q;
            read_pending <= 1'b0;
            scrub_state  <= C_READ;
          end else if (scrub_single_q) begin
            scrub_state <= C_FIX;
          end else begin
            scrub_double_pulse <= scrub_double_q;
            scrub_addr         <= scrub_addr + 13'd1;
            scrub_state        <= C_READ;
          end
        end
        C_FIX: begin
          if (host_write) begin
            scrub_state <= C_READ;
          end else if (!scrub_collides) begin
            scrub_single_pulse <= 1'b1;
            scrub_addr         <= scrub_addr + 13'd1;
            scrub_state        <= C_READ;
          end
        end
        default: scrub_state <= C_READ;
      endcase

      if (tbl_rd_en && !read_pending) begin
        read_pending <= 1'b1;
        read_addr    <= tbl_rd_addr;
      end
    end

  // PIXEL PIPELINE
  // stage 1: RAM read, 2: RAM words registered, 3: bank selected,
  // 4: syndromes, 5: corrected, 6: difference and gain, 7: product,
  // 8: corrected taps, 9: tap sum, 10: intensity and outputs. The block RAM
  // output gets a whole cycle, and the decoder two as in the scrub.

  // The saturation test, the bank and the intensity shift are taken with the
  // pixel, so a descriptor change never reaches pixels already in flight.
  logic        s1_bank, s2_bank;
  logic [11:0] s1_a, s1_b, s2_a, s2_b, s3_a, s3_b, s4_a, s4_b, s5_a, s5_b;
  logic        s1_sat_a, s1_sat_b, s2_sat_a, s2_sat_b, s3_sat_a, s3_sat_b;
  logic        s4_sat_a, s4_sat_b, s5_sat_a, s5_sat_b, s6_sat_a, s6_sat_b;
  logic        s7_sat_a, s7_sat_b;
  logic [2:0]  shift_q [1:9];
  logic [17:0] s2_word [8];
  logic [17:0] s3_code [4];      // offset A, offset B, gain A, gain B
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] recoded [4];     // only the check bits are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  s4_syndrome [4];
  logic [11:0] s4_raw [4];
  logic [11:0] s5_value [4];
  logic [3:0]  s5_double;
  logic signed [12:0] s6_diff_a, s6_diff_b, s6_gain_a, s6_gain_b;
  logic signed [25:0] s7_prod_a, s7_prod_b;
  logic [11:0] s8_a, s8_b, s9_a, s9_b;
  logic [12:0] s9_sum;

  logic [11:0] flip [4];
  logic [3:0]  dec_double;

  // A single error on the pixel path is corrected in place and counted once,
  // when the scrub repairs the word, rather than on every read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  dec_single;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 4; k++) begin : g_dec
    secded_enc #(.DATA(12)) u_syndrome (.data(s3_code[k][11:0]), .code(recoded[k]));
    secded_dec #(.DATA(12)) u_dec (
      .code({s4_syndrome[k], 12'd0}), .data(flip[k]),
      .err_single(dec_single[k]), .err_double(dec_double[k])
    );
  end

  function automatic logic [11:0] correct(input logic signed [25:0] product, input logic sat);
    logic signed [14:0] scaled;
    scaled = 15'((product + 26'sd1024) >>> 11);
    if (sat)                     return 12'd4095;
    else if (scaled < 0)         return 12'd0;
    else if (scaled > 15'sd4094) return 12'd4094;
    else                         return scaled[11:0];
  endfunction

  logic [LATENCY:1] valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid <= '0;
    else     valid <= abort_q ? LATENCY'(px_valid) : {valid[LATENCY-1:1], px_valid};

  always_ff @(posedge clk) begin
    s1_bank  <= desc_tap_bank;
    s1_a     <= px_tap_a;
    s1_b     <= px_tap_b;
    s1_sat_a <= px_tap_a >= desc_sat_level;
    s1_sat_b <= px_tap_b >= desc_sat_level;
    shift_q[1] <= desc_ishift[3*fe_subframe +: 3];
    for (int i = 2; i <= 9; i++) shift_q[i] <= shift_q[i-1];

    for (int r = 0; r < 8; r++) s2_word[r] <= a_rdata[r];
    s2_bank  <= s1_bank;
    {s2_a, s2_b, s2_sat_a, s2_sat_b} <= {s1_a, s1_b, s1_sat_a, s1_sat_b};

    // {bank, table, tap}: offsets at r = 4b + 0 and 4b + 1, gains at 4b + 2 and 4b + 3
    for (int k = 0; k < 4; k++) s3_code[k] <= s2_word[{s2_bank, 2'(k)}];
    {s3_a, s3_b, s3_sat_a, s3_sat_b} <= {s2_a, s2_b, s2_sat_a, s2_sat_b};

    for (int k = 0; k < 4; k++) begin
      s4_syndrome[k] <= s3_code[k][17:12] ^ recoded[k][17:12];
      s4_raw[k]      <= s3_code[k][11:0];
    end
    {s4_a, s4_b, s4_sat_a, s4_sat_b} <= {s3_a, s3_b, s3_sat_a, s3_sat_b};

    for (int k = 0; k < 4; k++) s5_value[k] <= s4_raw[k] ^ flip[k];
    s5_double <= dec_double;
    {s5_a, s5_b, s5_sat_a, s5_sat_b} <= {s4_a, s4_b, s4_sat_a, s4_sat_b};

    s6_diff_a <= $signed({1'b0, s5_a}) - $signed({1'b0, s5_value[0]});
    s6_diff_b <= $signed({1'b0, s5_b}) - $signed({1'b0, s5_value[1]});
    s6_gain_a <= 13'sd2048 + $signed({s5_value[2][11], s5_value[2]});
    s6_gain_b <= 13'sd2048 + $signed({s5_value[3][11], s5_value[3]});
    {s6_sat_a, s6_sat_b} <= {s5_sat_a, s5_sat_b};

    s7_prod_a <= s6_diff_a * s6_gain_a;
    s7_prod_b <= s6_diff_b * s6_gain_b;
    {s7_sat_a, s7_sat_b} <= {s6_sat_a, s6_sat_b};

    s8_a <= correct(s7_prod_a, s7_sat_a);
    s8_b <= correct(s7_prod_b, s7_sat_b);

    s9_sum <= {1'b0, s8_a} + {1'b0, s8_b};
    s9_a   <= s8_a;
    s9_b   <= s8_b;
  end

  // INTENSITY
  logic [12:0] shifted;

  assign shifted = s9_sum >> shift_q[9];

  always_ff @(posedge clk) begin
    tc_a   <= s9_a;
    tc_b   <= s9_b;
    tc_int <= (shifted > 13'd255) ? 8'd255 : shifted[7:0];
  end

  // ERROR PULSES
  logic s6_valid_double;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ecc_single      <= 1'b0;
      ecc_double      <= 1'b0;
      s6_valid_double <= 1'b0;
    end else begin
      s6_valid_double <= valid[5] && s5_double != '0;
      ecc_single      <= scrub_single_pulse;
      ecc_double      <= scrub_double_pulse || s6_valid_double;
    end

  // SIDEBAND DELAY
  // Events run in their own pipeline so that an abort can drop them.
  localparam int SIDE = 10 + 9 + 1 + 1 + 9 + 1 + 3 + 12 + 1 + 1;
  logic [SIDE-1:0]    side [LATENCY];
  logic [LATENCY-1:0] line_end_q, hdr_valid_q;

  always_ff @(posedge clk) begin
    side[0] <= {px_col, px_row, px_sol, px_eol, line_end_row, line_end_error,
                hdr_subframe, hdr_frame, hdr_error, rx_aligned};
    for (int i = 1; i < LATENCY; i++) side[i] <= side[i-1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_end_q  <= '0;
      hdr_valid_q <= '0;
    end else if (abort_q) begin
      line_end_q  <= LATENCY'(line_end);
      hdr_valid_q <= LATENCY'(hdr_valid);
    end else begin
      line_end_q  <= {line_end_q[LATENCY-2:0], line_end};
      hdr_valid_q <= {hdr_valid_q[LATENCY-2:0], hdr_valid};
    end

  // The abort acts a cycle after the sequencer raised it, so the output of
  // that cycle is held back and the entry arriving with it is kept. The
  // stream is then the same as with an unregistered abort.
  assign tc_valid     = valid[LATENCY] && !abort_q;
  assign tc_line_end  = line_end_q[LATENCY-1] && !abort_q;
  assign tc_hdr_valid = hdr_valid_q[LATENCY-1] && !abort_q;
  assign {tc_col, tc_row, tc_sol, tc_eol, tc_line_end_row, tc_line_end_error,
          tc_hdr_subframe, tc_hdr_frame, tc_hdr_error, tc_rx_aligned} = side[LATENCY-1];
endmodule
