// Back-end phase, range and confidence from the eight difference rows.
module phase_unit (
  input  logic        clk,
  input  logic        rst,

  // BACK-END CONTROL
  input  logic        be_start,
  input  logic        be_buf,
  input  logic        be_cut,
  output logic        be_done,
  output logic        be_busy,
  input  logic [9:0]  be_rows,          // H of the frame
  input  logic [9:0]  be_rows_ready,    // warp_rows_done of subframe 7

  // FRAME DESCRIPTOR
  input  logic [15:0] desc_ur1,
  input  logic [15:0] desc_ur2,
  input  logic [2:0]  desc_n1,
  input  logic [2:0]  desc_n2,
  input  logic [4:0]  desc_w1,
  input  logic [3:0]  desc_ashift,
  input  logic [3:0]  desc_eshift,
  input  logic        desc_wig_bank,

  // SDRAM CLIENT 3
  output logic        c3_cmd_valid,
  input  logic        c3_cmd_ready,
  output logic [23:0] c3_cmd_addr,
  input  logic        c3_rdata_valid,
  input  logic [63:0] c3_rdata,
  input  logic        c3_rdata_error,
  input  logic [1:0]  c3_rdata_single,      // corrected SDRAM channel words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        c3_done,          // reads are counted by word instead
  /* verilator lint_on UNUSEDSIGNAL */

  // WIGGLING TABLE WRITES
  input  logic        scrub_enable,
  input  logic        wig_wr_en,
  input  logic [9:0]  wig_wr_addr,      // {bank, freq, index}
  input  logic [15:0] wig_wr_data,
  output logic        wig_wr_refused,

  // WIGGLING TABLE READ-BACK, held until served
  input  logic        wig_rd_en,
  input  logic [9:0]  wig_rd_addr_host, // {bank, freq, index}
  output logic        wig_rd_valid,
  output logic [15:0] wig_rd_data,
  output logic        wig_rd_error,

  // PIXEL STREAM
  output logic        pu_valid,
  input  logic        pu_ready,
  output logic [15:0] pu_range,
  output logic [7:0]  pu_conf,
  output logic [8:0]  pu_row,
  output logic        pu_sol,
  output logic        pu_eol,
  output logic [2:0]  pu_status,

  // ERROR COUNTS OF THE FRAME
  output logic [15:0] pu_err_single,
  output logic [15:0] pu_err_double,

  // ERROR EVENTS BY MEMORY, for the status counters
  output logic        rob_corrected,
  output logic        rob_double_error,
  output logic [2:0]  wig_corrected,    // scrub write-backs
  output logic [3:0]  wig_double_error  // scrub and pixel reads
);
  // BACK-END CONTROL REGISTERS
  // The control and descriptor inputs are registered before any logic,
  // because their sources sit across the die.
  logic        start_q, buf_q, cut_q;
  logic [9:0]  rows_ready_q;
  logic [15:0] desc_ur1_q, desc_ur2_q;
  logic [2:0]  desc_n1_q, desc_n2_q;
  logic [4:0]  desc_w1_q;
  logic [3:0]  desc_ashift_q, desc_eshift_q;
  logic        desc_wig_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      cut_q   <= 1'b0;
    end else begin
      start_q <= be_start;
      cut_q   <= be_cut;
    end
    buf_q        <= be_buf;
    rows_ready_q <= be_rows_ready;
    {desc_ur1_q, desc_ur2_q, desc_n1_q, desc_n2_q, desc_w1_q, desc_ashift_q, desc_eshift_q, desc_wig_bank_q} <=
      {desc_ur1, desc_ur2, desc_n1, desc_n2, desc_w1, desc_ashift, desc_eshift, desc_wig_bank};
  end

  localparam int ROW_WORDS  = 1280;
  localparam int SF_WORDS   = 160;
  localparam int FIFO_LOG2  = 6;
  localparam int FIFO_DEPTH = 1 << FIFO_LOG2;

  // CORDIC angles, 2^20 per turn
  function automatic logic [19:0] atan_step(input int i);
    case (i)
      0:  return 20'd131072;
      1:  return 20'd77376;
      2:  return 20'd40884;
      3:  return 20'd20753;
      4:  return 20'd10417;
      5:  return 20'd5213;
      6:  return 20'd2607;
      7:  return 20'd1304;
      8:  return 20'd652;
      9:  return 20'd326;
      10: return 20'd163;
      11: return 20'd81;
      12: return 20'd41;
      13: return 20'd20;
      14: return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  // FRAME STATE
  logic        active;
  logic        cut_pending;
  logic [9:0]  rows;
  logic [15:0] ur1, ur2;
  logic [2:0]  n1_count, n2_count;
  logic [4:0]  w1;
  logic [3:0]  ashift, eshift;
  logic        wig_bank;
  logic [18:0] wrap2 [7];               // n * ur2

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      rows     <= '0;
      ur1      <= '0;
      ur2      <= '0;
      n1_count <= 3'd1;
      n2_count <= 3'd1;
      w1       <= '0;
      ashift   <= '0;
      eshift   <= '0;
      wig_bank <= 1'b0;
    end else if (start_q && !active) begin
      active   <= 1'b1;
      rows     <= be_rows;
      ur1      <= desc_ur1_q;
      ur2      <= desc_ur2_q;
      // No wrap count at all is taken as one, so a pixel always has a range.
      n1_count <= (desc_n1_q == 3'd0) ? 3'd1 : desc_n1_q;
      n2_count <= (desc_n2_q == 3'd0) ? 3'd1 : desc_n2_q;
      w1       <= (desc_w1_q > 5'd16) ? 5'd16 : desc_w1_q;
      ashift   <= desc_ashift_q;
      eshift   <= desc_eshift_q;
      wig_bank <= desc_wig_bank_q;
    end else if (be_done) begin
      active   <= 1'b0;
    end
  end

  // multiples by shifts and adds, to keep them out of the multipliers
  function automatic logic [18:0] times(input logic [15:0] value, input int n);
    logic [18:0] one;
    one = 19'(value);
    case (n)
      1: return one;
      2: return one << 1;
      3: return (one << 1) + one;
      4: return one << 2;
      5: return (one << 2) + one;
      6: return (one << 2) + (one << 1);
      default: return 19'd0;
    endcase
  endfunction

  always_ff @(posedge clk)
    for (int n = 0; n < 7; n++) wrap2[n] <= times(ur2, n);

  // A start waits a cycle in its input register, and counts as busy there
  assign be_busy = active || start_q;

  // SDRAM FETCH
  // Row y may be fetched into slot y[0] once subframe 7 has row y and the
  // pixel side has finished reading row y - 2 out of that slot.
  logic [9:0]  fetch_row;
  logic [7:0]  fetch_burst;
  logic [9:0]  read_row;                // row whose reorder reads run next
  logic [11:0] outstanding;             // words requested, not yet received
  logic        fetch_ok;
  logic        pass_run;                // the scrub's start pass over the frame's table bank

  // The row checks are registered. They are cleared in the cycle a row's last
  // burst is taken, because fetch_row changes then. The other counts only
  // grow, so a stale check only delays a request.
  logic fetch_allowed;

  always_ff @(posedge clk)
    fetch_allowed <= !rst && active && !start_q && !pass_run && (fetch_row < rows) &&
                     (rows_ready_q > fetch_row) && (fetch_row < read_row + 10'd2) &&
                     !(c3_cmd_valid && c3_cmd_ready && fetch_burst == 8'(SF_WORDS - 1));

  assign fetch_ok = active && !cut_pending && fetch_allowed;

  assign c3_cmd_valid = fetch_ok;

  // The rows of a buffer are one run of words, so the address only steps by 8.
  always_ff @(posedge clk) begin
    if (rst || (start_q && !active)) begin
      fetch_row   <= '0;
      fetch_burst <= '0;
      c3_cmd_addr <= buf_q ? 24'h200000 : 24'h100000;
    end else if (c3_cmd_valid && c3_cmd_ready) begin
      c3_cmd_addr <= c3_cmd_addr + 24'd8;
      if (fetch_burst == 8'(SF_WORDS - 1)) begin
        fetch_burst <= '0;
        fetch_row   <= fetch_row + 10'd1;
      end else begin
        fetch_burst <= fetch_burst + 8'd1;
      end
    end
  end

  // The count is cleared at a frame start, which a frame reaches only when
  // its reads have drained.
  always_ff @(posedge clk)
    if (rst || (start_q && !active))
      outstanding <= '0;
    else
      outstanding <= outstanding + ((c3_cmd_valid && c3_cmd_ready) ? 12'd8 : 12'd0)
                                 - (c3_rdata_valid ? 12'd1 : 12'd0);

  // REORDER BUFFER WRITE
  // A word with an SDRAM double error is stored as four invalid codes, and
  // the slot remembers that memory was at fault.
  logic [10:0] recv_word;
  logic [9:0]  recv_row;
  logic [1:0]  slot_memory_error;
  logic [11:0] rob_wr_addr;
  logic [63:0] rob_wr_data;
  logic [71:0] rob_wr_code;

  assign rob_wr_addr = (recv_row[0] ? 12'(ROW_WORDS) : 12'd0) + 12'(recv_word);
  assign rob_wr_data = c3_rdata_error ? {4{16'h8000}} : c3_rdata;

  secded_enc #(.DATA(64)) u_rob_enc (.data(rob_wr_data), .code(rob_wr_code));

  always_ff @(posedge clk) begin
    if (rst || (start_q && !active)) begin
      recv_word         <= '0;
      recv_row          <= '0;
      slot_memory_error <= '0;
    end else if (c3_rdata_valid) begin
      if (recv_word == 11'd0)
        slot_memory_error[recv_row[0]] <= c3_rdata_error;
      else if (c3_rdata_error)
        slot_memory_error[recv_row[0]] <= 1'b1;
      if (recv_word == 11'(ROW_WORDS - 1)) begin
        recv_word <= '0;
        recv_row  <= recv_row + 10'd1;
      end else begin
        recv_word <= recv_word + 11'd1;
      end
    end
  end

  // REORDER BUFFER READ
  // Eight reads (one per subframe) give four pixels. A group of four output
  // places is reserved in the FIFO before its first read. Groups start only
  // in the first cycle of a pixel period and at least 16 cycles apart, so the
  // pixel datapath receives one pixel in every fourth cycle at most.
  logic [11:0] rob_rd_addr;
  logic [71:0] rob_rd_code;
  logic        rob_rd_en;
  logic [7:0]  read_group;
  logic [2:0]  read_sf;
  logic        read_running;
  logic [6:0]  reserved;                // pixels in flight or in the FIFO
  logic        group_start;
  logic        fifo_pop;
  logic [1:0]  slot;                    // cycle within the pixel period
  logic [3:0]  group_wait;

  always_ff @(posedge clk)
    if (rst) slot <= '0;
    else     slot <= slot + 2'd1;

  // Five banks of 512 words hold the 2560 words. nextpnr's static placer did
  // not converge on a single inferred memory of 2560 words. The banks read
  // every cycle, and the read pipeline marks which words are wanted, so no
  // enable has to reach all ten RAMs in one cycle.
  logic [71:0] rob_bank_code [5];
  logic [2:0]  rob_rd_bank;

  for (genvar b = 0; b < 5; b++) begin : g_rob
    bram_sdp #(.WIDTH(72), .DEPTH(512)) u_rob (
      .clk(clk),
      .wr_en(c3_rdata_valid && active && rob_wr_addr[11:9] == 3'(b)), .wr_addr(rob_wr_addr[8:0]),
      .wr_data(rob_wr_code),
      .rd_en(1'b1), .rd_addr(rob_rd_addr[8:0]), .rd_data(rob_bank_code[b])
    );
  end

  always_ff @(posedge clk) begin
    rob_rd_bank <= rob_rd_addr[11:9];
    rob_rd_code <= rob_bank_code[rob_rd_bank];
  end

  // The start condition is registered. It is cleared in the cycle that ends
  // a row, because the row count changes then, and a group lasts eight
  // cycles, so every other input is current by the next start.
  logic start_ok;

  always_ff @(posedge clk)
    start_ok <= !rst && active && !start_q && (read_row < rows) && (recv_row > read_row) &&
                (reserved <= 7'(FIFO_DEPTH - 4)) && (read_running || !cut_pending) &&
                !(rob_rd_en && read_sf == 3'd7 && read_group == 8'(SF_WORDS - 1)) &&
                !(rob_rd_en && read_sf == 3'd0);

  assign group_start = active && start_ok && (read_sf == 3'd0) && (slot == 2'd0) && (group_wait == 4'd0);
  assign rob_rd_en   = group_start || (read_sf != 3'd0);

  always_ff @(posedge clk)
    if (rst || (be_start && !active)) group_wait <= '0;
    else if (group_start)             group_wait <= 4'd15;
    else if (group_wait != 4'd0)      group_wait <= group_wait - 4'd1;

  always_ff @(posedge clk) begin
    if (rst || (start_q && !active)) begin
      read_row     <= '0;
      read_group   <= '0;
      read_sf      <= '0;
      read_running <= 1'b0;
    end else if (rob_rd_en) begin
      read_sf <= read_sf + 3'd1;
      if (read_sf == 3'd0 && read_group == 8'd0)
        read_running <= 1'b1;
      if (read_sf == 3'd7) begin
        if (read_group == 8'(SF_WORDS - 1)) begin
          read_group   <= '0;
          read_row     <= read_row + 10'd1;
          read_running <= 1'b0;
        end else begin
          read_group <= read_group + 8'd1;
        end
      end
    end
  end

  // The read address steps by one subframe (160 words) inside a group, and
  // the group base by one word, so no multiply sits before the RAM.
  logic [11:0] group_base, group_next;

  assign group_next = (read_group == 8'(SF_WORDS - 1)) ? (read_row[0] ? 12'd0 : 12'(ROW_WORDS))
                                                       : group_base + 12'd1;

  always_ff @(posedge clk)
    if (rst || (start_q && !active)) begin
      group_base  <= '0;
      rob_rd_addr <= '0;
    end else if (rob_rd_en) begin
      if (read_sf == 3'd7) begin
        group_base  <= group_next;
        rob_rd_addr <= group_next;
      end else begin
        rob_rd_addr <= rob_rd_addr + 12'(SF_WORDS);
      end
    end

  // A pop frees its place one cycle late, which only ever overstates the count.
  // The count stops at zero, so the pops of entries that a spoiled FIFO pointer
  // makes up cannot hold the frame's end.
  logic fifo_pop_q;

  always_ff @(posedge clk)
    if (rst || (start_q && !active)) begin
      reserved   <= '0;
      fifo_pop_q <= 1'b0;
    end else begin
      reserved   <= reserved + (group_start ? 7'd4 : 7'd0) - ((fifo_pop_q && reserved != 7'd0) ? 7'd1 : 7'd0);
      fifo_pop_q <= fifo_pop;
    end

  // DECODE IN TWO STAGES
  // The syndrome is registered first (the encoder's check bits of the data
  // against the stored ones). The decoder then sees only the syndrome, with
  // zero data, so its output is the flip pattern, and the data is corrected
  // with it. One 64-bit decode in a single cycle does not meet the clock.
  logic        rd_valid_q, code_valid_q, syn_valid_q, dec_valid_q;
  logic [2:0]  rd_sf_q, code_sf_q, syn_sf_q, dec_sf_q;
  logic        rd_first_q, rd_last_q, code_first_q, code_last_q, syn_first_q, syn_last_q;
  logic        dec_first_q, dec_last_q;
  logic        rd_memerr_q, code_memerr_q, syn_memerr_q, dec_memerr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] recoded;                 // only its check bits are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  syndrome_q;
  logic [63:0] syn_data_q;
  logic [63:0] rob_flip;
  logic        rob_single, rob_double;
  logic [63:0] dec_data_q;
  logic        dec_double_q, dec_single_q;
  logic [63:0] gather [8];
  logic [6:0]  gather_double;

  secded_enc #(.DATA(64)) u_rob_check (.data(rob_rd_code[63:0]), .code(recoded));

  secded_dec #(.DATA(64)) u_rob_dec (
    .code({syndrome_q, 64'd0}), .data(rob_flip), .err_single(rob_single), .err_double(rob_double)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q   <= 1'b0;
      code_valid_q <= 1'b0;
      syn_valid_q  <= 1'b0;
      dec_valid_q  <= 1'b0;
    end else begin
      rd_valid_q   <= rob_rd_en;
      code_valid_q <= rd_valid_q;
      syn_valid_q  <= code_valid_q;
      dec_valid_q  <= syn_valid_q;
    end
    rd_sf_q       <= read_sf;
    rd_first_q    <= read_group == 8'd0;
    rd_last_q     <= read_group == 8'(SF_WORDS - 1);
    rd_memerr_q   <= slot_memory_error[read_row[0]];
    code_sf_q     <= rd_sf_q;
    code_first_q  <= rd_first_q;
    code_last_q   <= rd_last_q;
    code_memerr_q <= rd_memerr_q;
    syn_sf_q      <= code_sf_q;
    syn_first_q   <= code_first_q;
    syn_last_q    <= code_last_q;
    syn_memerr_q  <= code_memerr_q;
    syndrome_q    <= rob_rd_code[71:64] ^ recoded[71:64];
    syn_data_q    <= rob_rd_code[63:0];
    dec_sf_q      <= syn_sf_q;
    dec_first_q   <= syn_first_q;
    dec_last_q    <= syn_last_q;
    dec_memerr_q  <= syn_memerr_q;
    dec_data_q    <= syn_data_q ^ rob_flip;
    dec_double_q  <= rob_double;
    dec_single_q  <= rob_single;
  end

  always_ff @(posedge clk)
    if (dec_valid_q) begin
      gather[dec_sf_q] <= dec_data_q;
      for (int k = 0; k < 7; k++)
        if (dec_sf_q == 3'(k)) gather_double[k] <= dec_double_q;
    end

  // EMIT FOUR PIXELS
  // A pixel leaves in the first cycle of a period. The next group's words
  // arrive 16 cycles later, after the fourth pixel has left.
  logic [63:0] emit [8];
  logic [7:0]  emit_double;
  logic [1:0]  emit_index;
  logic        emit_running;
  logic        emit_first, emit_last, emit_memerr;
  logic        emit_now;

  assign emit_now = emit_running && slot == 2'd0;

  always_ff @(posedge clk) begin
    if (rst || (start_q && !active)) begin
      emit_running <= 1'b0;
      emit_index   <= '0;
    end else if (dec_valid_q && dec_sf_q == 3'd7) begin
      emit_running <= 1'b1;
      emit_index   <= '0;
    end else if (emit_now) begin
      emit_index <= emit_index + 2'd1;
      if (emit_index == 2'd3) emit_running <= 1'b0;
    end
    if (dec_valid_q && dec_sf_q == 3'd7) begin
      for (int k = 0; k < 7; k++) emit[k] <= gather[k];
      emit[7]     <= dec_data_q;
      emit_double <= {dec_double_q, gather_double[6:0]};
      emit_first  <= dec_first_q;
      emit_last   <= dec_last_q;
      emit_memerr <= dec_memerr_q;
    end
  end

  // STAGE 0: THE PIXEL'S EIGHT WORDS
  logic        s0_valid, s0_double, s0_memerr, s0_sol, s0_eol;
  logic [15:0] s0_word [8];

  always_ff @(posedge clk) begin
    s0_valid <= !rst && emit_now;
    if (emit_now) begin
      s0_double <= |emit_double;
      s0_memerr <= emit_memerr || (|emit_double);
      s0_sol    <= emit_first && emit_index == 2'd0;
      s0_eol    <= emit_last && emit_index == 2'd3;
      for (int k = 0; k < 8; k++) s0_word[k] <= emit[k][16 * emit_index +: 16];
    end
  end

  // STAGE 1: FLAGS AND I/Q
  // The stage holds the pixel for its whole period, because the second
  // frequency enters the rotation chain two cycles after the first.
  logic        s1_valid, s1_invalid, s1_saturated, s1_novec, s1_memerr, s1_lineerr, s1_sol, s1_eol;
  logic signed [13:0] s1_i1, s1_q1, s1_i2, s1_q2;

  always_ff @(posedge clk) begin : stage1
    logic signed [13:0] e [8];
    logic invalid, saturated, novec, memerr, lineerr;
    for (int k = 0; k < 8; k++) e[k] = {s0_word[k][12], s0_word[k][12:0]};
    invalid   = s0_double;
    saturated = 1'b0;
    novec     = 1'b0;
    memerr    = s0_memerr;
    lineerr   = 1'b0;
    // 0x8000 marks a double error upstream and 0x8002 a sensor line error
    for (int k = 0; k < 8; k++) begin
      if (s0_word[k] == 16'h8000) begin invalid = 1'b1; memerr = 1'b1; end
      if (s0_word[k] == 16'h8002) begin invalid = 1'b1; lineerr = 1'b1; end
      if (s0_word[k] == 16'h8001) saturated = 1'b1;
      if (s0_word[k][13]) novec = 1'b1;
    end
    s1_valid <= !rst && s0_valid;
    if (s0_valid) begin
      s1_invalid   <= invalid;
      s1_saturated <= saturated;
      s1_novec     <= novec;
      s1_memerr    <= memerr;
      s1_lineerr   <= lineerr;
      s1_sol       <= s0_sol;
      s1_eol       <= s0_eol;
      s1_i1        <= e[0] - e[2];
      s1_q1        <= e[1] - e[3];
      s1_i2        <= e[4] - e[6];
      s1_q2        <= e[5] - e[7];
    end
  end

  // CORDIC
  // One chain of eight rotations serves both frequencies, in two passes
  // (rotations 0 to 7, then 8 to 15). Frequency 1 is folded into the right
  // half plane in the cycle after stage 1, frequency 2 two cycles later. The
  // return path has one extra register, so a second pass enters one cycle
  // after a first-pass cycle, and the four entries of a pixel take the four
  // cycles of its period. The testbench asserts that entries never collide.
  localparam int LOOP_STAGES = 8;

  logic               fold_valid, fold_freq;
  logic [6:0]         fold_flags;       // eol, line error, invalid, saturated, novec, memerr, sol
  logic signed [19:0] fold_x, fold_y;
  logic [19:0]        fold_z;
  logic [1:0]         s1_later;         // s1_valid one and two cycles ago

  always_ff @(posedge clk) begin : fold_stage
    logic signed [13:0] i_value, q_value;
    i_value = s1_later[1] ? s1_i2 : s1_i1;
    q_value = s1_later[1] ? s1_q2 : s1_q1;
    s1_later   <= rst ? 2'b00 : {s1_later[0], s1_valid};
    fold_valid <= !rst && (s1_valid || s1_later[1]);
    fold_freq  <= s1_later[1];
    fold_flags <= {s1_eol, s1_lineerr, s1_invalid, s1_saturated, s1_novec, s1_memerr, s1_sol};
    if (i_value < 0) begin
      fold_x <= -(20'(i_value) <<< 2);
      fold_y <= -(20'(q_value) <<< 2);
      fold_z <= 20'h80000;
    end else begin
      fold_x <= 20'(i_value) <<< 2;
      fold_y <= 20'(q_value) <<< 2;
      fold_z <= 20'h00000;
    end
  end

  logic               loop_valid [LOOP_STAGES + 1];
  logic               loop_pass  [LOOP_STAGES + 1];
  logic               loop_freq  [LOOP_STAGES + 1];
  logic [6:0]         loop_flags [LOOP_STAGES + 1];
  logic signed [19:0] loop_x [LOOP_STAGES + 1], loop_y [LOOP_STAGES + 1];
  logic [19:0]        loop_z [LOOP_STAGES + 1];
  logic               back_valid, back_freq;
  logic [6:0]         back_flags;
  logic signed [19:0] back_x, back_y;
  logic [19:0]        back_z;

  always_comb begin
    loop_valid[0] = fold_valid || back_valid;
    loop_pass[0]  = !fold_valid;
    loop_freq[0]  = fold_valid ? fold_freq : back_freq;
    loop_flags[0] = fold_valid ? fold_flags : back_flags;
    loop_x[0]     = fold_valid ? fold_x : back_x;
    loop_y[0]     = fold_valid ? fold_y : back_y;
    loop_z[0]     = fold_valid ? fold_z : back_z;
  end

  // The add or subtract of each rotation is one adder with the operand
  // inverted and a carry in, so each rotation costs three carry chains.
  for (genvar k = 1; k <= LOOP_STAGES; k++) begin : g_rotation
    localparam int FIRST  = k - 1;
    localparam int SECOND = k + 7;
    logic signed [19:0] x_shift, y_shift;
    logic [19:0]        angle;
    logic               turn_down;      // y >= 0

    assign x_shift   = loop_pass[k - 1] ? loop_x[k - 1] >>> SECOND : loop_x[k - 1] >>> FIRST;
    assign y_shift   = loop_pass[k - 1] ? loop_y[k - 1] >>> SECOND : loop_y[k - 1] >>> FIRST;
    assign angle     = loop_pass[k - 1] ? atan_step(SECOND) : atan_step(FIRST);
    assign turn_down = !loop_y[k - 1][19];

    always_ff @(posedge clk) begin
      loop_valid[k] <= !rst && loop_valid[k - 1];
      loop_pass[k]  <= loop_pass[k - 1];
      loop_freq[k]  <= loop_freq[k - 1];
      loop_flags[k] <= loop_flags[k - 1];
      loop_x[k]     <= loop_x[k - 1] + (y_shift ^ {20{!turn_down}}) + 20'(!turn_down);
      loop_y[k]     <= loop_y[k - 1] + (x_shift ^ {20{turn_down}}) + 20'(turn_down);
      loop_z[k]     <= loop_z[k - 1] + (angle ^ {20{!turn_down}}) + 20'(!turn_down);
    end
  end

  always_ff @(posedge clk) begin
    back_valid <= !rst && loop_valid[LOOP_STAGES] && !loop_pass[LOOP_STAGES];
    back_freq  <= loop_freq[LOOP_STAGES];
    back_flags <= loop_flags[LOOP_STAGES];
    back_x     <= loop_x[LOOP_STAGES];
    back_y     <= loop_y[LOOP_STAGES];
    back_z     <= loop_z[LOOP_STAGES];
  end

  // PHASE, AMPLITUDE AND TABLE ADDRESS
  // Frequency 1 leaves the chain two cycles before frequency 2 and waits here.
  logic        p_valid;
  logic [5:0]  p_flags;
  logic        p_eol;
  logic [15:0] p_phase1, p_phase2;
  logic [16:0] p_ampsum;                // amp1 + amp2
  logic [15:0] first_phase, first_amp;

  always_ff @(posedge clk) begin : phase_stage
    logic        finished;
    logic [15:0] amp, phase;
    finished = loop_valid[LOOP_STAGES] && loop_pass[LOOP_STAGES];
    amp      = ((loop_x[LOOP_STAGES] >>> 2) > 20'sd65535) ? 16'hFFFF : 16'(loop_x[LOOP_STAGES] >>> 2);
    phase    = loop_z[LOOP_STAGES][19:4] + 16'(loop_z[LOOP_STAGES][3]);
    p_valid <= !rst && finished && loop_freq[LOOP_STAGES];
    if (finished && !loop_freq[LOOP_STAGES]) begin
      first_phase <= phase;
      first_amp   <= amp;
    end
    if (finished && loop_freq[LOOP_STAGES]) begin
      p_flags  <= loop_flags[LOOP_STAGES][5:0];
      p_eol    <= loop_flags[LOOP_STAGES][6];
      p_phase1 <= first_phase;
      p_phase2 <= phase;
      p_ampsum <= 17'(first_amp) + 17'(amp);
    end
  end

  // WIGGLING TABLES
  // Each frequency has an even and an odd table, so entries n and n + 1 are
  // read in the same cycle from different memories.
  logic [21:0] wig_code;
  logic        wig_write_ok;
  logic [21:0] wig_rd_code [4];         // {freq, parity}
  logic [7:0]  wig_rd_addr [4];
  logic        wig_wr_table [4];
  logic [7:0]  wig_wr_word [4];
  logic [21:0] wig_wr_code [4];

  assign wig_write_ok   = wig_wr_en && !rst && !(active && wig_wr_addr[9] == wig_bank);
  assign wig_wr_refused = wig_wr_en && !rst && active && wig_wr_addr[9] == wig_bank;

  secded_enc #(.DATA(16)) u_wig_enc (.data(wig_wr_data), .code(wig_code));

  // SPARE TABLE SLOT
  // A pixel reads the tables in one cycle of its four-cycle period. A cycle
  // without a pixel reads either the host's word or one word of all four
  // tables for the scrub. Both pass the pixel decoders two cycles later.
  // The scrub writes a corrected word back through the write port, and gives
  // way to a host write, after which it reads the word again.
  //
  // A frame starts with one scrub pass over its own bank, and its first row
  // is fetched after that pass. For the rest of the frame the scrub walks the
  // other bank only. The frame's bank is then fixed for the whole frame, so
  // what the frame counts and marks does not depend on where the scrub stood
  // when it started.
  logic        slot_host, slot_scrub;
  logic [1:0]  host_q, scrub_q;         // slot kinds at the RAM output and decoder stages
  logic        read_pending;
  logic [9:0]  read_addr;               // {bank, freq, index}
  logic [7:0]  scrub_addr;              // {bank, index / 2} between frames
  logic [7:0]  scrub_word;              // the word that the scrub reads and writes back
  logic        scrub_own;               // the slot result is from the frame's bank
  logic        scrub_dirty;             // a host write came after the slot
  logic        fix_host, fix_scrub;
  logic [15:0] fix_data [4];
  logic [3:0]  fix_single, fix_double;
  logic        scrub_write;
  logic [2:0]  scrub_fixed, scrub_doubles;
  logic        scrub_in_use;            // a double error in the bank of the frame

  assign slot_host  = !p_valid && read_pending && host_q == 2'b00 && !fix_host;
  assign slot_scrub = !p_valid && !slot_host && scrub_enable && scrub_q == 2'b00 && !fix_scrub;
  assign scrub_word = {pass_run ? wig_bank : active ? !wig_bank : scrub_addr[7], scrub_addr[6:0]};

  always_comb begin
    wig_rd_addr[0] = {wig_bank, p_phase1[15:9] + 7'(p_phase1[8])};
    wig_rd_addr[1] = {wig_bank, p_phase1[15:9]};
    wig_rd_addr[2] = {wig_bank, p_phase2[15:9] + 7'(p_phase2[8])};
    wig_rd_addr[3] = {wig_bank, p_phase2[15:9]};
    for (int t = 0; t < 4; t++) begin
      if (slot_host)  wig_rd_addr[t] = {read_addr[9], read_addr[7:1]};
      if (slot_scrub) wig_rd_addr[t] = scrub_word;
    end
  end

  // A host write has the write port. A scrub write-back that meets one is
  // dropped, and the word is read again.
  assign scrub_write = fix_scrub && !scrub_dirty && !wig_write_ok;

  secded_enc #(.DATA(16)) u_fix_enc0 (.data(fix_data[0]), .code(wig_wr_code[0]));
  secded_enc #(.DATA(16)) u_fix_enc1 (.data(fix_data[1]), .code(wig_wr_code[1]));
  secded_enc #(.DATA(16)) u_fix_enc2 (.data(fix_data[2]), .code(wig_wr_code[2]));
  secded_enc #(.DATA(16)) u_fix_enc3 (.data(fix_data[3]), .code(wig_wr_code[3]));

  for (genvar t = 0; t < 4; t++) begin : g_wig
    logic host_here;

    assign host_here       = wig_write_ok && wig_wr_addr[8] == 1'(t / 2) && wig_wr_addr[0] == 1'(t % 2);
    assign wig_wr_table[t] = host_here || (scrub_write && fix_single[t]);
    assign wig_wr_word[t]  = host_here ? {wig_wr_addr[9], wig_wr_addr[7:1]} : scrub_word;

    bram_sdp #(.WIDTH(22), .DEPTH(256)) u_table (
      .clk(clk),
      .wr_en(wig_wr_table[t]), .wr_addr(wig_wr_word[t]),
      .wr_data(host_here ? wig_code : wig_wr_code[t]),
      .rd_en(1'b1), .rd_addr(wig_rd_addr[t]), .rd_data(wig_rd_code[t])
    );
  end

  // table read stage, then a register on the RAM outputs before the decoders
  logic        t_valid, tc_valid;
  logic [5:0]  t_flags, tc_flags;
  logic        t_eol, tc_eol;
  logic [15:0] t_phase1, t_phase2, tc_phase1, tc_phase2;
  logic [7:0]  t_ampsum, tc_ampsum;
  logic [21:0] wig_code_q [4];

  always_ff @(posedge clk) begin : amplitude_term
    logic [16:0] shifted;
    shifted   = p_ampsum >> ashift;
    t_valid   <= !rst && p_valid;
    t_flags   <= p_flags;
    t_eol     <= p_eol;
    t_phase1  <= p_phase1;
    t_phase2  <= p_phase2;
    t_ampsum  <= (shifted > 17'd255) ? 8'd255 : shifted[7:0];
    tc_valid  <= !rst && t_valid;
    tc_flags  <= t_flags;
    tc_eol    <= t_eol;
    tc_phase1 <= t_phase1;
    tc_phase2 <= t_phase2;
    tc_ampsum <= t_ampsum;
    for (int t = 0; t < 4; t++) wig_code_q[t] <= wig_rd_code[t];
  end

  // table decode stage
  logic [15:0] wig_data [4];
  logic [3:0]  wig_single, wig_double;
  logic        d_valid;
  logic [5:0]  d_flags;
  logic        d_eol;
  logic [15:0] d_phase1, d_phase2;
  logic [7:0]  d_ampsum;
  logic signed [15:0] d_base1, d_next1, d_base2, d_next2;
  logic [3:0]  d_single, d_double;

  for (genvar t = 0; t < 4; t++) begin : g_wig_dec
    secded_dec #(.DATA(16)) u_dec (
      .code(wig_code_q[t]), .data(wig_data[t]),
      .err_single(wig_single[t]), .err_double(wig_double[t])
    );
  end

  always_ff @(posedge clk) begin
    d_valid  <= !rst && tc_valid;
    d_flags  <= {tc_flags[5], tc_flags[4] | (|wig_double), tc_flags[3:2], tc_flags[1] | (|wig_double), tc_flags[0]};
    d_eol    <= tc_eol;
    d_phase1 <= tc_phase1;
    d_phase2 <= tc_phase2;
    d_ampsum <= tc_ampsum;
    d_base1  <= tc_phase1[8] ? wig_data[1] : wig_data[0];
    d_next1  <= tc_phase1[8] ? wig_data[0] : wig_data[1];
    d_base2  <= tc_phase2[8] ? wig_data[3] : wig_data[2];
    d_next2  <= tc_phase2[8] ? wig_data[2] : wig_data[3];
    d_single <= wig_single;
    d_double <= wig_double;
  end

  // SLOT RESULTS
  always_ff @(posedge clk)
    for (int t = 0; t < 4; t++) begin
      fix_data[t]   <= wig_data[t];
      fix_single[t] <= wig_single[t];
      fix_double[t] <= wig_double[t];
    end

  always_ff @(posedge clk)
    if (rst) begin
      host_q        <= '0;
      scrub_q       <= '0;
      fix_host      <= 1'b0;
      fix_scrub     <= 1'b0;
      read_pending  <= 1'b0;
      read_addr     <= '0;
      scrub_addr    <= '0;
      scrub_dirty   <= 1'b0;
      wig_rd_valid  <= 1'b0;
      wig_rd_data   <= '0;
      wig_rd_error  <= 1'b0;
      scrub_fixed   <= '0;
      scrub_doubles <= '0;
      scrub_in_use  <= 1'b0;
      scrub_own     <= 1'b0;
      pass_run      <= 1'b0;
    end else begin
      host_q        <= {host_q[0], slot_host};
      scrub_q       <= {scrub_q[0], slot_scrub};
      fix_host      <= host_q[1];
      fix_scrub     <= scrub_q[1];
      wig_rd_valid  <= 1'b0;
      scrub_fixed   <= '0;
      scrub_doubles <= '0;
      scrub_in_use  <= 1'b0;

      if (slot_scrub) scrub_dirty <= wig_write_ok;
      else if (wig_write_ok) scrub_dirty <= 1'b1;

      if (fix_host) begin
        wig_rd_valid <= 1'b1;
        wig_rd_data  <= fix_data[{read_addr[8], read_addr[0]}];
        wig_rd_error <= fix_double[{read_addr[8], read_addr[0]}];
        read_pending <= 1'b0;
      end else if (wig_rd_en && !read_pending) begin
        read_pending <= 1'b1;
        read_addr    <= wig_rd_addr_host;
      end

      if (fix_scrub && !scrub_dirty && !wig_write_ok) begin
        scrub_fixed   <= 3'($countones(fix_single));
        scrub_doubles <= 3'($countones(fix_double));
        scrub_own     <= active && scrub_word[7] == wig_bank;
        scrub_in_use  <= active && scrub_word[7] == wig_bank && fix_double != '0;
        scrub_addr    <= scrub_addr + 8'd1;
        if (pass_run && scrub_addr[6:0] == 7'd127) pass_run <= 1'b0;
      end

      // start pass
      // The slot in flight at a frame start is dropped, since it may have
      // read the frame's bank before the start.
      if (!scrub_enable || be_done) pass_run <= 1'b0;
      if (start_q && !active) begin
        scrub_q    <= '0;
        fix_scrub  <= 1'b0;
        scrub_addr <= '0;
        pass_run   <= scrub_enable;
      end
    end

  // INTERPOLATION
  logic        i_valid;
  logic [5:0]  i_flags;
  logic        i_eol;
  logic [15:0] i_phase1, i_phase2;
  logic [7:0]  i_ampsum;
  logic signed [15:0] i_base1, i_base2;
  logic signed [16:0] i_slope1, i_slope2;

  always_ff @(posedge clk) begin
    i_valid  <= !rst && d_valid;
    i_flags  <= d_flags;
    i_eol    <= d_eol;
    i_phase1 <= d_phase1;
    i_phase2 <= d_phase2;
    i_ampsum <= d_ampsum;
    i_base1  <= d_base1;
    i_base2  <= d_base2;
    i_slope1 <= 17'(d_next1) - 17'(d_base1);
    i_slope2 <= 17'(d_next2) - 17'(d_base2);
  end

  logic        m_valid;
  logic [5:0]  m_flags;
  logic        m_eol;
  logic [15:0] m_phase1, m_phase2;
  logic [7:0]  m_ampsum;
  logic signed [15:0] m_base1, m_base2;
  logic signed [25:0] m_product1, m_product2;

  always_ff @(posedge clk) begin
    m_valid    <= !rst && i_valid;
    m_flags    <= i_flags;
    m_eol      <= i_eol;
    m_phase1   <= i_phase1;
    m_phase2   <= i_phase2;
    m_ampsum   <= i_ampsum;
    m_base1    <= i_base1;
    m_base2    <= i_base2;
    m_product1 <= 26'(i_slope1) * $signed({1'b0, i_phase1[7:0]});
    m_product2 <= 26'(i_slope2) * $signed({1'b0, i_phase2[7:0]});
  end

  logic        w_valid;
  logic [5:0]  w_flags;
  logic        w_eol;
  logic [15:0] w_phase1, w_phase2;
  logic [7:0]  w_ampsum;
  logic [15:0] w_corr1, w_corr2;        // modulo one turn

  always_ff @(posedge clk) begin
    w_valid  <= !rst && m_valid;
    w_flags  <= m_flags;
    w_eol    <= m_eol;
    w_phase1 <= m_phase1;
    w_phase2 <= m_phase2;
    w_ampsum <= m_ampsum;
    w_corr1  <= m_base1 + 16'((m_product1 + 26'sd128) >>> 8);
    w_corr2  <= m_base2 + 16'((m_product2 + 26'sd128) >>> 8);
  end

  // RANGE PER FREQUENCY
  logic        r_valid;
  logic [5:0]  r_flags;
  logic        r_eol;
  logic [7:0]  r_ampsum;
  logic [15:0] r_phase1, r_phase2;

  always_ff @(posedge clk) begin
    r_valid  <= !rst && w_valid;
    r_flags  <= w_flags;
    r_eol    <= w_eol;
    r_ampsum <= w_ampsum;
    r_phase1 <= w_phase1 - w_corr1;
    r_phase2 <= w_phase2 - w_corr2;
  end

  logic        q_valid;
  logic [5:0]  q_flags;
  logic        q_eol;
  logic [7:0]  q_ampsum;
  logic [16:0] q_product1, q_product2;  // product bits 31 to 15

  always_ff @(posedge clk) begin
    q_valid    <= !rst && r_valid;
    q_flags    <= r_flags;
    q_eol      <= r_eol;
    q_ampsum   <= r_ampsum;
    q_product1 <= 17'((32'(r_phase1) * 32'(ur1)) >> 15);
    q_product2 <= 17'((32'(r_phase2) * 32'(ur2)) >> 15);
  end

  logic        g_valid;
  logic [5:0]  g_flags;
  logic        g_eol;
  logic [7:0]  g_ampsum;
  logic [15:0] g_range1, g_range2;

  // The rounding cannot carry out, because the product is below 2^32 - 2^16.
  always_ff @(posedge clk) begin
    g_valid  <= !rst && q_valid;
    g_flags  <= q_flags;
    g_eol    <= q_eol;
    g_ampsum <= q_ampsum;
    g_range1 <= q_product1[16:1] + 16'(q_product1[0]);
    g_range2 <= q_product2[16:1] + 16'(q_product2[0]);
  end

  // UNWRAPPING
  // With E = r1 + n1 * UR1 - r2, R1 - R2 = E - n2 * UR2 falls as n2 grows,
  // so for each n1 only the last n2 with R2 not above R1 (below) and the first
  // one above it (above) can win. Each n1 keeps the better of the two, the
  // lower n2 on a tie. Two n1 are searched in each cycle of the pixel period,
  // and a later pair replaces the best only when strictly lower, which keeps
  // the first pair in loop order. With ur2 = 0 every n2 ties, so one wrap is
  // searched.
  localparam logic [18:0] NO_PAIR = 19'h7FFFF;

  logic [2:0] n2_search;
  logic [6:0] n2_outside;               // n2 not searched

  always_ff @(posedge clk) begin
    n2_search <= (ur2 == 16'd0) ? 3'd1 : n2_count;
    for (int b = 0; b < 7; b++) n2_outside[b] <= b >= int'(n2_search);
  end

  // E for n1 = 2 * step and 2 * step + 1
  logic               ua_valid;
  logic [1:0]         ua_step;
  logic signed [19:0] ua_even, ua_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      ua_valid <= 1'b0;
      ua_step  <= '0;
    end else if (g_valid) begin
      ua_valid <= 1'b1;
      ua_step  <= '0;
    end else if (ua_valid) begin
      ua_step <= ua_step + 2'd1;
      if (ua_step == 2'd3) ua_valid <= 1'b0;
    end
    if (g_valid) begin
      ua_even <= 20'(g_range1) - 20'(g_range2);
      ua_odd  <= 20'(g_range1) - 20'(g_range2) + 20'(ur1);
    end else begin
      ua_even <= ua_even + 20'({ur1, 1'b0});
      ua_odd  <= ua_odd + 20'({ur1, 1'b0});
    end
  end

  // crossing, the first n2 whose R2 is above R1 or that is not searched
  logic               ub_valid;
  logic [1:0]         ub_step;
  logic signed [19:0] ub_e [2];
  logic [2:0]         ub_cross [2];

  always_ff @(posedge clk) begin : crossing_stage
    logic signed [19:0] e;
    logic [2:0]         index;
    ub_valid <= !rst && ua_valid;
    ub_step  <= ua_step;
    for (int l = 0; l < 2; l++) begin
      e     = (l == 0) ? ua_even : ua_odd;
      index = 3'd7;
      for (int b = 6; b >= 0; b--)
        if (n2_outside[b] || e < $signed({1'b0, wrap2[b]})) index = 3'(b);
      ub_e[l]     <= e;
      ub_cross[l] <= index;
    end
  end

  // n2 * UR2 at the crossing and one below it, in the multipliers
  logic               uc_valid;
  logic [1:0]         uc_step;
  logic signed [19:0] uc_e [2];
  logic [2:0]         uc_cross [2];
  logic [18:0]        uc_upper [2], uc_lower [2];

  always_ff @(posedge clk) begin
    uc_valid <= !rst && ub_valid;
    uc_step  <= ub_step;
    for (int l = 0; l < 2; l++) begin
      uc_e[l]     <= ub_e[l];
      uc_cross[l] <= ub_cross[l];
      uc_upper[l] <= 19'(ub_cross[l]) * 19'(ur2);
      uc_lower[l] <= 19'(ub_cross[l] - 3'd1) * 19'(ur2);
    end
  end

  // residuals below and above the crossing
  logic        ud_valid;
  logic [1:0]  ud_step;
  logic [18:0] ud_below [2], ud_above [2];
  logic [18:0] ud_upper [2], ud_lower [2];
  logic [1:0]  ud_below_ok, ud_above_ok, ud_searched;

  always_ff @(posedge clk) begin
    ud_valid <= !rst && uc_valid;
    ud_step  <= uc_step;
    for (int l = 0; l < 2; l++) begin
      ud_below[l]    <= 19'(uc_e[l] - $signed({1'b0, uc_lower[l]}));
      ud_above[l]    <= 19'($signed({1'b0, uc_upper[l]}) - uc_e[l]);
      ud_upper[l]    <= uc_upper[l];
      ud_lower[l]    <= uc_lower[l];
      ud_below_ok[l] <= uc_cross[l] != 3'd0;
      ud_above_ok[l] <= uc_cross[l] < n2_search;
      ud_searched[l] <= {uc_step, 1'(l)} < n1_count;
    end
  end

  // best n2 for each n1, with n2 * UR2 and whether R2 is above R1
  logic        ue_valid;
  logic [1:0]  ue_step;
  logic [18:0] ue_resid [2], ue_wrap [2];
  logic [1:0]  ue_above;

  always_ff @(posedge clk) begin
    ue_valid <= !rst && ud_valid;
    ue_step  <= ud_step;
    for (int l = 0; l < 2; l++)
      if (!ud_searched[l]) begin
        ue_resid[l] <= NO_PAIR;
        ue_wrap[l]  <= '0;
        ue_above[l] <= 1'b0;
      end else if (ud_below_ok[l] && (!ud_above_ok[l] || ud_below[l] <= ud_above[l])) begin
        ue_resid[l] <= ud_below[l];
        ue_wrap[l]  <= ud_lower[l];
        ue_above[l] <= 1'b0;
      end else begin
        ue_resid[l] <= ud_above[l];
        ue_wrap[l]  <= ud_upper[l];
        ue_above[l] <= 1'b1;
      end
  end

  // best pair so far, in loop order
  logic        best_valid;
  logic [18:0] best_resid, best_wrap;
  logic        best_above;

  always_ff @(posedge clk) begin : best_stage
    logic even_wins, odd_wins;
    even_wins = ue_step == 2'd0 || ue_resid[0] < best_resid;
    odd_wins  = even_wins ? ue_resid[1] < ue_resid[0] : ue_resid[1] < best_resid;
    best_valid <= !rst && ue_valid && ue_step == 2'd3;
    if (ue_valid) begin
      if (odd_wins) begin
        best_resid <= ue_resid[1];
        best_wrap  <= ue_wrap[1];
        best_above <= ue_above[1];
      end else if (even_wins) begin
        best_resid <= ue_resid[0];
        best_wrap  <= ue_wrap[0];
        best_above <= ue_above[0];
      end
    end
  end

  // The pixel's other fields follow the search in three held copies, each
  // loaded once in the pixel's period.
  logic [30:0] held_a, held_b, held_c;  // flags, eol, ampsum, r2

  always_ff @(posedge clk) begin
    if (g_valid)                       held_a <= {g_flags, g_eol, g_ampsum, g_range2};
    if (ua_valid && ua_step == 2'd3)   held_b <= held_a;
    if (ue_valid && ue_step == 2'd3)   held_c <= held_b;
  end

  // RANGE AND CONFIDENCE
  logic        b_valid;
  logic [5:0]  b_flags;
  logic        b_eol;
  logic [7:0]  b_ampsum;
  logic [18:0] b_resid;
  logic [18:0] b_full2;
  logic        b_below;                 // R1 below R2

  always_ff @(posedge clk) begin
    b_valid  <= !rst && best_valid;
    b_flags  <= held_c[30:25];
    b_eol    <= held_c[24];
    b_ampsum <= held_c[23:16];
    b_resid  <= best_resid;
    b_full2  <= 19'(held_c[15:0]) + best_wrap;
    b_below  <= best_above;
  end

  logic        h_valid;
  logic [5:0]  h_flags;
  logic        h_eol;
  logic [7:0]  h_ampsum;
  logic [7:0]  h_penalty;
  logic [23:0] h_base;
  logic [20:0] h_weighted;
  logic        h_below;

  // w1 * R1 + (16 - w1) * R2 is taken as 16 * R2 + w1 * (R1 - R2). The pair
  // n1 = n2 = 0 is always searched, so the winning residual is at most
  // |r1 - r2| < 2^16 and one narrow multiplier is enough.
  always_ff @(posedge clk) begin : weight_stage
    logic [18:0] pen;
    pen = b_resid >> eshift;
    h_valid    <= !rst && b_valid;
    h_flags    <= b_flags;
    h_eol      <= b_eol;
    h_ampsum   <= b_ampsum;
    h_penalty  <= (pen > 19'd255) ? 8'd255 : pen[7:0];
    h_base     <= {1'b0, b_full2, 4'd0} + 24'd8;
    h_weighted <= 21'(b_resid[15:0]) * 21'(w1);
    h_below    <= b_below;
  end

  logic        o_valid;
  logic        o_zero;
  logic        o_memerr, o_invalid, o_lineerr, o_sol, o_eol;
  logic [15:0] o_range;
  logic [7:0]  o_conf;

  always_ff @(posedge clk) begin : output_stage
    logic [20:0] range;
    logic [7:0]  conf;
    range = h_below ? 21'((h_base - 24'(h_weighted)) >> 4) : 21'((h_base + 24'(h_weighted)) >> 4);
    conf  = (h_ampsum > h_penalty) ? h_ampsum - h_penalty : 8'd0;
    if (h_flags[2]) conf = conf >> 1;
    o_valid   <= !rst && h_valid;
    o_zero    <= h_flags[4] || h_flags[3];
    o_invalid <= h_flags[4];
    o_memerr  <= h_flags[1];
    o_lineerr <= h_flags[5];
    o_sol     <= h_flags[0];
    o_eol     <= h_eol;
    o_range   <= (range > 21'd65535) ? 16'hFFFF : range[15:0];
    o_conf    <= conf;
  end

  // LINE STATUS AND OUTPUT FIFO
  logic        line_invalid, line_memerr, line_lineerr;
  logic [8:0]  out_row;
  logic [2:0]  status;
  logic [37:0] fifo_mem [FIFO_DEPTH];
  logic [FIFO_LOG2:0] fifo_wr, fifo_rd;
  logic        fifo_empty;
  logic [37:0] fifo_head;

  // A double error that the scrub finds in the frame's own bank marks every
  // line still to come, because any pixel may read that entry.
  logic table_bad;

  always_ff @(posedge clk)
    if (rst || (be_start && !active)) table_bad <= 1'b0;
    else if (scrub_in_use)            table_bad <= 1'b1;

  assign status = {line_memerr | o_memerr | table_bad, line_lineerr | o_lineerr,
                   !(line_invalid | o_invalid | line_memerr | o_memerr | table_bad)};

  always_ff @(posedge clk) begin
    if (rst || (start_q && !active)) begin
      line_invalid <= 1'b0;
      line_memerr  <= 1'b0;
      line_lineerr <= 1'b0;
      out_row      <= '0;
    end else if (o_valid) begin
      if (o_eol) begin
        line_invalid <= 1'b0;
        line_memerr  <= 1'b0;
        line_lineerr <= 1'b0;
        out_row      <= out_row + 9'd1;
      end else begin
        line_invalid <= line_invalid | o_invalid;
        line_memerr  <= line_memerr | o_memerr;
        line_lineerr <= line_lineerr | o_lineerr;
      end
    end
  end

  always_ff @(posedge clk)
    if (o_valid)
      fifo_mem[fifo_wr[FIFO_LOG2-1:0]] <= {o_zero ? 16'd0 : o_range, o_zero ? 8'd0 : o_conf,
                                           out_row, o_sol, o_eol, status};

  always_ff @(posedge clk)
    if (rst || (start_q && !active)) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
    end else begin
      if (o_valid)  fifo_wr <= fifo_wr + 1'b1;
      if (fifo_pop) fifo_rd <= fifo_rd + 1'b1;
    end

  assign fifo_empty = fifo_wr == fifo_rd;
  assign fifo_head  = fifo_mem[fifo_rd[FIFO_LOG2-1:0]];
  assign fifo_pop   = pu_valid && pu_ready;

  assign pu_valid  = !rst && active && !fifo_empty;
  assign pu_range  = fifo_head[37:22];
  assign pu_conf   = fifo_head[21:14];
  assign pu_row    = fifo_head[13:5];
  assign pu_sol    = fifo_head[4];
  assign pu_eol    = fifo_head[3];
  assign pu_status = fifo_head[2:0];

  // CUT AND END OF FRAME
  // A cut lets the row being read out finish and drains the SDRAM reads that
  // were already accepted, because a read client must take its data.
  logic pipeline_busy;
  logic rows_finished;
  logic [3:0] single_add, double_add;   // error count increments

  assign pipeline_busy = read_running || (read_sf != 3'd0) || (reserved != 7'd0);
  assign rows_finished = (read_row >= rows) || (cut_pending && !read_running);

  always_ff @(posedge clk) begin
    if (rst || (start_q && !active))
      cut_pending <= 1'b0;
    else if (cut_q && active)
      cut_pending <= 1'b1;
  end

  // A frame whose rows are finished also ends after 4,095 cycles without a
  // read word, because a read count spoiled by an upset would otherwise hold
  // it for good.
  logic [11:0] quiet;
  logic        drained;

  always_ff @(posedge clk)
    if (rst || !rows_finished || c3_rdata_valid) quiet <= '0;
    else if (quiet != '1)                        quiet <= quiet + 12'd1;

  assign drained = (outstanding == 12'd0) || (quiet == '1);

  assign be_done = active && !start_q && rows_finished && !pipeline_busy &&
                   drained && !c3_rdata_valid &&
                   single_add == 4'd0 && double_add == 4'd0 &&
                   scrub_q == 2'b00 && !fix_scrub && scrub_fixed == 3'd0 && !scrub_in_use;

  // ERROR COUNTS
  // The increments are registered first, away from the decoders.

  always_ff @(posedge clk)
    if (rst || (start_q && !active)) begin
      single_add <= '0;
      double_add <= '0;
    end else begin
      single_add <= 4'(dec_valid_q && dec_single_q) + (d_valid ? 4'($countones(d_single)) : 4'd0) +
                    ((c3_rdata_valid && active) ? 4'(c3_rdata_single[0]) + 4'(c3_rdata_single[1]) : 4'd0) +
                    (scrub_own ? 4'(scrub_fixed) : 4'd0);
      double_add <= 4'(dec_valid_q && dec_double_q) + (d_valid ? 4'($countones(d_double)) : 4'd0) +
                    4'(c3_rdata_valid && c3_rdata_error && active) + (scrub_in_use ? 4'(scrub_doubles) : 4'd0);
    end

  always_ff @(posedge clk)
    if (rst || (start_q && !active)) begin
      pu_err_single <= '0;
      pu_err_double <= '0;
    end else begin
      pu_err_single <= (17'(pu_err_single) + 17'(single_add) > 17'hFFFF) ? 16'hFFFF : pu_err_single + 16'(single_add);
      pu_err_double <= (17'(pu_err_double) + 17'(double_add) > 17'hFFFF) ? 16'hFFFF : pu_err_double + 16'(double_add);
    end

  // ERROR EVENTS
  always_ff @(posedge clk)
    if (rst) begin
      rob_corrected    <= 1'b0;
      rob_double_error <= 1'b0;
      wig_corrected    <= '0;
      wig_double_error <= '0;
    end else begin
      rob_corrected    <= dec_valid_q && dec_single_q;
      rob_double_error <= dec_valid_q && dec_double_q;
      wig_corrected    <= scrub_fixed;
      wig_double_error <= 4'(scrub_doubles) + (d_valid ? 4'($countones(d_double)) : 4'd0);
    end
endmodule
