// Tap delay buffer and bilinear warp of both taps onto the reference grid.
module delay_warp #(
  parameter int IMAGE_ROWS = 480
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        tc_valid,
  input  logic [11:0] tc_a,
  input  logic [11:0] tc_b,
  input  logic [9:0]  tc_col,
  input  logic        tc_line_end,
  input  logic        tc_line_end_error,

  input  logic        fe_sf_start,
  input  logic [2:0]  fe_subframe,
  input  logic        fe_abort,
  input  logic        fe_diff_buf,

  output logic [5:0]  fv_bi,
  output logic [4:0]  fv_bj,
  input  logic [6:0]  fv_vx,
  input  logic [6:0]  fv_vy,
  input  logic        fv_novec,
  input  logic [5:0]  fv_rows,

  output logic        c2_cmd_valid,
  input  logic        c2_cmd_ready,
  output logic [23:0] c2_cmd_addr,
  output logic        c2_wdata_valid,
  input  logic        c2_wdata_ready,
  output logic [63:0] c2_wdata,
  input  logic        c2_done,

  output logic [8:0]  warp_rows_done,
  output logic        warp_sf_done,
  output logic        warp_overrun,
  output logic [15:0] ecc_corrected,
  output logic [15:0] ecc_double
);
  localparam int WIDTH      = 640;
  localparam int ROWS_HELD  = 60;
  localparam int BANK_WORDS = ROWS_HELD / 2 * WIDTH;
  localparam int LAST_ROW   = IMAGE_ROWS - 1;
  localparam logic signed [10:0] LAST_LINE = 11'(LAST_ROW);
  localparam int LAST_COL   = WIDTH - 1;
  localparam int LAST_BLOCK = WIDTH / 16 - 1;
  // Largest row offset of a read below the output row: a vector component
  // of -35 quarter pixels gives -35 >> 2 = -9.
  localparam int REACH      = 9;
  localparam int BANK_DELAY = 4;

  function automatic logic [5:0] slot_wrap(input logic signed [7:0] s);
    if (s < 0)                 slot_wrap = 6'(s + 8'sd60);
    else if (s >= 8'sd60)      slot_wrap = 6'(s - 8'sd60);
    else                       slot_wrap = 6'(s);
  endfunction

  function automatic logic [14:0] row_base(input logic [4:0] pair);
    row_base = {1'b0, pair, 9'd0} + {3'd0, pair, 7'd0};       // pair * 640
  endfunction

  function automatic logic [9:0] clamp_col(input logic signed [10:0] x);
    if (x < 0)                    clamp_col = 10'd0;
    else if (x > 11'sd639)        clamp_col = 10'(LAST_COL);
    else                          clamp_col = x[9:0];
  endfunction

  // Product of a 14-bit sample and a bilinear weight of 0 to 4, without a multiplier.
  function automatic logic [15:0] weigh(input logic [13:0] v, input logic [2:0] w);
    case (w)
      3'd1:    weigh = 16'(v);
      3'd2:    weigh = {1'b0, v, 1'b0};
      3'd3:    weigh = 16'(v) + {1'b0, v, 1'b0};
      3'd4:    weigh = {v, 2'b00};
      default: weigh = 16'd0;
    endcase
  endfunction

  // INPUT REGISTERS
  // The sequencer and the tap correction sit far away, so their outputs are
  // registered before any logic. The pixel stream passes the same stage as
  // the subframe control, which keeps their order.
  logic        sf_start_q, abort_q;
  logic [2:0]  subframe_q;
  logic        diff_buf_q;
  logic        pixel_q, line_end_q, line_error_q;
  logic [11:0] tap_a_q, tap_b_q;
  logic [9:0]  column_q;

  always_ff @(posedge clk)
    if (rst) begin
      sf_start_q <= 1'b0;
      abort_q    <= 1'b0;
      pixel_q    <= 1'b0;
      line_end_q <= 1'b0;
    end else begin
      sf_start_q <= fe_sf_start;
      abort_q    <= fe_abort;
      pixel_q    <= tc_valid;
      line_end_q <= tc_line_end;
    end

  always_ff @(posedge clk) begin
    subframe_q   <= fe_subframe;
    diff_buf_q   <= fe_diff_buf;
    line_error_q <= tc_line_end_error;
    tap_a_q      <= tc_a;
    tap_b_q      <= tc_b;
    column_q     <= tc_col;
  end

  // SUBFRAME CONTROL
  logic       start;
  logic       restart;
  logic       flush;
  logic       sf_run;
  logic       reads_left;
  logic       overwrite;
  logic       writer_done;
  logic [8:0] writer_rows;
  logic       clear;

  assign start   = sf_start_q && !abort_q;
  assign restart = start && sf_run;
  assign flush   = abort_q || restart;
  assign clear   = flush || rst;

  always_ff @(posedge clk)
    if (rst || abort_q) begin
      sf_run <= 1'b0;
    end else if (start) begin
      sf_run <= 1'b1;
    end else if (writer_done) begin
      sf_run <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rst || abort_q)           warp_overrun <= 1'b0;
    else if (restart || overwrite)  warp_overrun <= 1'b1;

  // DELAY BUFFER WRITE
  logic        wr_active;
  logic [5:0]  wr_slot;
  logic [9:0]  wr_rows;
  logic [14:0] wr_base;
  logic [59:0] line_error;
  logic        w_en;
  logic        w_bank;
  logic [14:0] w_addr;
  logic [17:0] w_code_a, w_code_b;
  logic [17:0] code_a, code_b;

  secded_enc #(.DATA(12)) u_enc_a (.data(tap_a_q), .code(code_a));
  secded_enc #(.DATA(12)) u_enc_b (.data(tap_b_q), .code(code_b));

  logic [5:0]  next_slot;

  assign next_slot = (wr_slot == 6'(ROWS_HELD - 1)) ? 6'd0 : wr_slot + 6'd1;

  // The row base moves with the slot, so a line may start in the cycle after
  // the previous line end.
  always_ff @(posedge clk)
    if (rst || abort_q) begin
      wr_active <= 1'b0;
      wr_slot   <= '0;
      wr_base   <= '0;
      wr_rows   <= '0;
    end else if (start) begin
      wr_active <= 1'b1;
      wr_rows   <= '0;
    end else if (wr_active && line_end_q) begin
      line_error[wr_slot] <= line_error_q;
      wr_slot             <= next_slot;
      wr_base             <= row_base(next_slot[5:1]);
      wr_rows             <= wr_rows + 10'd1;
      if (wr_rows == 10'(LAST_ROW)) wr_active <= 1'b0;
    end

  always_ff @(posedge clk) begin
    w_en     <= wr_active && pixel_q && !abort_q;
    w_bank   <= wr_slot[0];
    w_addr   <= wr_base + 15'(column_q);
    w_code_a <= code_a;
    w_code_b <= code_b;
  end

  // BANKS
  logic [14:0] rd_addr [0:1];
  logic [17:0] rd_code [0:1][0:1];                 // [bank][tap]

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    delay_bank #(.WORDS(BANK_WORDS), .WIDTH(18)) u_tap_a (
      .clk     (clk),
      .wr_en   (w_en && w_bank == 1'(bank)),
      .wr_addr (w_addr),
      .wr_data (w_code_a),
      .rd_addr (rd_addr[bank]),
      .rd_data (rd_code[bank][0])
    );
    delay_bank #(.WORDS(BANK_WORDS), .WIDTH(18)) u_tap_b (
      .clk     (clk),
      .wr_en   (w_en && w_bank == 1'(bank)),
      .wr_addr (w_addr),
      .wr_data (w_code_b),
      .rd_addr (rd_addr[bank]),
      .rd_data (rd_code[bank][1])
    );
  end

  // BLOCK SETUP
  logic              nxt_pending;
  logic [8:0]        nxt_y;
  logic [5:0]        nxt_i;
  logic [5:0]        nxt_slot_y;
  logic [3:0]        setup_step;
  logic              nxt_ready;
  logic [6:0]        s_vx, s_vy;
  logic              s_novec;
  logic signed [10:0] s_row, s_col;
  logic [8:0]        s_row_next;
  logic [8:0]        s_row0, s_row1;
  logic signed [7:0] s_off0, s_off1;
  logic [5:0]        s_slot0, s_slot1;
  logic [14:0]       s_base0, s_base1;
  logic              s_same;
  logic              rows_ok, rows_seen;
  logic              row0_low, row0_high, row1_low, row1_high;
  logic [5:0]        fv_rows_q;
  logic              s_error;
  logic [7:0]        s_group0, s_group1;
  logic signed [7:0] s_sum0, s_sum1;
  logic              transfer;
  logic              last_block;

  // The median's row count is registered here, and cleared with the setup,
  // so that the first row test of a subframe never sees the old count.
  always_ff @(posedge clk)
    if (rst || flush || start) fv_rows_q <= '0;
    else                       fv_rows_q <= fv_rows;

  assign fv_bi      = nxt_i;
  assign fv_bj      = nxt_y[8:4];
  assign last_block = (nxt_i == 6'(LAST_BLOCK)) && (nxt_y == 9'(LAST_ROW));

  always_ff @(posedge clk)
    if (rst || flush || start) begin
      setup_step <= '0;
      nxt_ready  <= 1'b0;
      rows_ok    <= 1'b0;
    end else if (transfer) begin
      setup_step <= '0;
      nxt_ready  <= 1'b0;
      rows_ok    <= 1'b0;
    end else begin
      case (setup_step)
        4'd0: if (sf_run && nxt_pending && fv_rows_q > 6'(nxt_y[8:4])) begin
          s_vx       <= fv_vx;
          s_vy       <= fv_vy;
          s_novec    <= fv_novec;
          setup_step <= 4'd1;
        end
        4'd1: begin
          s_row      <= $signed({2'b00, nxt_y}) + 11'($signed(s_vy[6:2]));
          s_col      <= $signed({1'b0, nxt_i, 4'd0}) + 11'($signed(s_vx[6:2]));
          setup_step <= 4'd2;
        end
        // The clamp compares are taken a step ahead of the clamp
        4'd2: begin
          s_row_next <= 9'(s_row + 11'sd1);
          row0_low   <= s_row < 11'sd0;
          row0_high  <= s_row > LAST_LINE;
          row1_low   <= s_row < -11'sd1;
          row1_high  <= s_row >= LAST_LINE;
          setup_step <= 4'd3;
        end
        4'd3: begin
          s_row0     <= row0_low ? 9'd0 : row0_high ? 9'(LAST_ROW) : s_row[8:0];
          s_row1     <= row1_low ? 9'd0 : row1_high ? 9'(LAST_ROW) : s_row_next;
          setup_step <= 4'd4;
        end
        4'd4: begin
          s_off0     <= 8'($signed({2'b00, s_row0}) - $signed({2'b00, nxt_y}));
          s_off1     <= 8'($signed({2'b00, s_row1}) - $signed({2'b00, nxt_y}));
          s_same     <= (s_row0 == s_row1);
          setup_step <= 4'd5;
        end
        4'd5: begin
          s_sum0     <= $signed({2'b00, nxt_slot_y}) + s_off0;
          s_sum1     <= $signed({2'b00, nxt_slot_y}) + s_off1;
          setup_step <= 4'd6;
        end
        4'd6: begin
          s_slot0    <= slot_wrap(s_sum0);
          s_slot1    <= slot_wrap(s_sum1);
          setup_step <= 4'd7;
        end
        4'd7: begin
          s_base0    <= row_base(s_slot0[5:1]);
          s_base1    <= row_base(s_slot1[5:1]);
          setup_step <= 4'd8;
        end
        default: begin
          // The row count and the line-error flags are sampled at the same
          // edge and pass the two-stage flag select together, so the flag of
          // row Y1 is current whenever rows_ok is.
          rows_seen  <= (wr_rows > 10'(s_row1));
          s_group0   <= 8'(line_error >> {s_slot0[5:3], 3'd0});
          s_group1   <= 8'(line_error >> {s_slot1[5:3], 3'd0});
          rows_ok    <= rows_seen;
          s_error    <= s_group0[s_slot0[2:0]] || s_group1[s_slot1[2:0]];
          nxt_ready  <= (setup_step == 4'd9);
          setup_step <= 4'd9;
        end
      endcase
    end

  // ISSUE
  logic              cur_valid;
  logic [4:0]        cur_k;
  logic signed [10:0] cur_x;
  logic [9:0]        cur_col;
  logic [10:0]       cur_limit, nxt_limit;     // write limit of the block's output row
  logic [14:0]       cur_base0, cur_base1;
  logic              cur_bank0, cur_same, cur_error, cur_novec;
  logic [1:0]        cur_fx, cur_fy;
  logic [8:0]        cur_row0, cur_row1;
  logic              fire;
  logic              space_ok;

  assign fire     = cur_valid && space_ok;
  assign transfer = nxt_ready && rows_ok && (!cur_valid || (fire && cur_k == 5'd16));

  always_ff @(posedge clk)
    if (rst || flush) begin
      cur_valid   <= 1'b0;
      nxt_pending <= start;
      nxt_y       <= '0;
      nxt_limit   <= 11'(ROWS_HELD);
      nxt_i       <= '0;
      nxt_slot_y  <= wr_slot;
    end else if (start) begin
      cur_valid   <= 1'b0;
      nxt_pending <= 1'b1;
      nxt_y       <= '0;
      nxt_limit   <= 11'(ROWS_HELD);
      nxt_i       <= '0;
      nxt_slot_y  <= wr_slot;
    end else begin
      if (fire) begin
        cur_k   <= cur_k + 5'd1;
        cur_x   <= cur_x + 11'sd1;
        cur_col <= clamp_col(cur_x + 11'sd1);
        if (cur_k == 5'd16) cur_valid <= 1'b0;
      end
      if (transfer) begin
        cur_valid <= 1'b1;
        cur_k     <= '0;
        cur_x     <= s_col;
        cur_col   <= clamp_col(s_col);
        cur_limit <= nxt_limit;
        cur_base0 <= s_base0;
        cur_base1 <= s_base1;
        cur_bank0 <= s_slot0[0];
        cur_same  <= s_same;
        cur_error <= s_error;
        cur_novec <= s_novec;
        cur_fx    <= s_vx[1:0];
        cur_fy    <= s_vy[1:0];
        cur_row0  <= s_row0;
        cur_row1  <= s_row1;
        nxt_pending <= !last_block;
        if (nxt_i == 6'(LAST_BLOCK)) begin
          nxt_i      <= '0;
          nxt_y      <= nxt_y + 9'd1;
          nxt_limit  <= (nxt_y >= 9'(REACH)) ? nxt_limit + 11'd1 : 11'(ROWS_HELD);
          nxt_slot_y <= (nxt_slot_y == 6'(ROWS_HELD - 1)) ? 6'd0 : nxt_slot_y + 6'd1;
        end else begin
          nxt_i <= nxt_i + 6'd1;
        end
      end
    end

  // READ REQUEST
  logic        r0_valid, r1_valid;
  logic [14:0] r0_addr0, r0_addr1;
  logic        r0_bank0;
  logic [10:0] r0_limit, r1_limit;
  logic [8:0]  r0_row0, r0_row1;
  logic [9:0]  r0_col;
  // Image rows and column at the bank ports, probed by the testbench read
  // checks and removed by synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  r1_row0, r1_row1;
  logic [9:0]  r1_col;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  r0_ctrl, r1_ctrl;                   // {first, same, bank0, error, novec, fx}
  logic [1:0]  r0_fy, r1_fy;

  always_ff @(posedge clk) begin
    r0_valid <= fire && !clear;
    r0_addr0 <= cur_base0 + 15'(cur_col);
    r0_addr1 <= cur_base1 + 15'(cur_col);
    r0_bank0 <= cur_bank0;
    r0_limit <= cur_limit;
    r0_row0  <= cur_row0;
    r0_row1  <= cur_row1;
    r0_col   <= cur_col;
    r0_ctrl  <= {1'b0, cur_k == 5'd0, cur_same, cur_bank0, cur_error, cur_novec, cur_fx};
    r0_fy    <= cur_fy;

    r1_valid <= r0_valid && !clear;
    r1_limit <= r0_limit;
    r1_row0  <= r0_row0;
    r1_row1  <= r0_row1;
    r1_col   <= r0_col;
    r1_ctrl  <= r0_ctrl;
    r1_fy    <= r0_fy;
    for (int bank = 0; bank < 2; bank++)
      rd_addr[bank] <= (r0_bank0 == 1'(bank)) ? r0_addr0 : r0_addr1;
  end

  // OVERWRITE CHECK
  // A held row is destroyed when the row 60 below it is written. Every read
  // still to come is for an output row at or after the one at the bank ports,
  // and reaches at most REACH rows above it.
  // The limit of output row y is y - REACH + ROWS_HELD, at least ROWS_HELD.
  // It is kept with the row in every stage, so that the oldest one is only
  // selected here. The limit is registered. Being one cycle old it can only
  // be lower, which flags earlier, never later.
  logic [10:0] oldest_limit;
  logic [10:0] write_limit;
  logic        reads_left_reg;

  assign oldest_limit = r1_valid ? r1_limit : r0_valid ? r0_limit : cur_valid ? cur_limit : nxt_limit;
  assign reads_left   = nxt_pending || cur_valid || r0_valid || r1_valid;

  always_ff @(posedge clk) begin
    write_limit    <= oldest_limit;
    reads_left_reg <= reads_left;
  end

  assign overwrite = w_en && sf_run && reads_left_reg && (11'(wr_rows) >= write_limit);

  // BANK DATA
  logic [BANK_DELAY-1:0] d_valid_pipe;
  logic [7:0]            d_ctrl_pipe [0:BANK_DELAY-1];
  logic [1:0]            d_fy_pipe   [0:BANK_DELAY-1];

  always_ff @(posedge clk) begin
    d_valid_pipe <= {d_valid_pipe[BANK_DELAY-2:0], r1_valid && !clear};
    if (clear) d_valid_pipe <= '0;
    d_ctrl_pipe[0] <= r1_ctrl;
    d_fy_pipe[0]   <= r1_fy;
    for (int s = 1; s < BANK_DELAY; s++) begin
      d_ctrl_pipe[s] <= d_ctrl_pipe[s-1];
      d_fy_pipe[s]   <= d_fy_pipe[s-1];
    end
  end

  logic       d0_valid;
  logic [7:0] d0_ctrl;
  logic       d0_bank0, d0_bank1;

  assign d0_valid = d_valid_pipe[BANK_DELAY-1];
  assign d0_ctrl  = d_ctrl_pipe[BANK_DELAY-1];
  assign d0_bank0 = d0_ctrl[4];
  assign d0_bank1 = d0_ctrl[5] ? d0_ctrl[4] : !d0_ctrl[4];

  // Word order is row Y0 tap A, Y0 tap B, row Y1 tap A, Y1 tap B.
  logic        d1_valid;
  logic [7:0]  d1_ctrl;
  logic [1:0]  d1_fy;
  logic [17:0] d1_code [0:3];

  always_ff @(posedge clk) begin
    d1_valid   <= d0_valid && !clear;
    d1_ctrl    <= d0_ctrl;
    d1_fy      <= d_fy_pipe[BANK_DELAY-1];
    d1_code[0] <= rd_code[d0_bank0][0];
    d1_code[1] <= rd_code[d0_bank0][1];
    d1_code[2] <= rd_code[d0_bank1][0];
    d1_code[3] <= rd_code[d0_bank1][1];
  end

  // DECODE
  logic [11:0] dec_data [0:3];
  logic        dec_single [0:3];
  logic        dec_double [0:3];

  for (genvar w = 0; w < 4; w++) begin : g_dec
    secded_dec #(.DATA(12)) u_dec (
      .code       (d1_code[w]),
      .data       (dec_data[w]),
      .err_single (dec_single[w]),
      .err_double (dec_double[w])
    );
  end

  logic        d2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  d2_ctrl;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  d2_fy;
  logic [11:0] d2_data [0:3];
  logic [3:0]  d2_double;
  logic [3:0]  d2_full;
  logic [3:0]  d2_single;
  logic [3:0]  d2_counted;

  always_ff @(posedge clk) begin
    d2_valid <= d1_valid && !clear;
    d2_ctrl  <= d1_ctrl;
    d2_fy    <= d1_fy;
    for (int w = 0; w < 4; w++) begin
      d2_data[w]   <= dec_data[w];
      d2_single[w] <= dec_single[w];
      d2_double[w] <= dec_double[w];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_flags
    assign d2_full[w] = (d2_data[w] == 12'hFFF);
  end

  // Rows Y0 and Y1 share one word when clamping folds them together, so
  // that word is counted once.
  logic [2:0] single_count, double_count;

  assign d2_counted   = d2_valid ? (d2_ctrl[5] ? 4'b0011 : 4'b1111) : 4'b0000;
  assign single_count = 3'(d2_counted[0] & d2_single[0]) + 3'(d2_counted[1] & d2_single[1]) +
                        3'(d2_counted[2] & d2_single[2]) + 3'(d2_counted[3] & d2_single[3]);
  assign double_count = 3'(d2_counted[0] & d2_double[0]) + 3'(d2_counted[1] & d2_double[1]) +
                        3'(d2_counted[2] & d2_double[2]) + 3'(d2_counted[3] & d2_double[3]);

  always_ff @(posedge clk)
    if (rst) begin
      ecc_corrected <= '0;
      ecc_double    <= '0;
    end else begin
      ecc_corrected <= ecc_corrected + 16'(single_count);
      ecc_double    <= ecc_double + 16'(double_count);
    end

  // BILINEAR WEIGHTS
  // Column X0 of a pixel is the column X1 of the pixel before it, so each
  // cycle reads one new column and keeps the last one.
  logic [11:0] prev_data [0:3];
  logic [3:0]  prev_double;
  logic [3:0]  prev_full;

  always_ff @(posedge clk)
    if (d2_valid) begin
      for (int w = 0; w < 4; w++) prev_data[w] <= d2_data[w];
      prev_double <= d2_double;
      prev_full   <= d2_full;
    end

  logic        e1_valid, e2_valid, e3_valid, e4_valid, e5_valid;
  logic [15:0] e1_m00 [0:1], e1_m10 [0:1], e1_m01 [0:1], e1_m11 [0:1];
  logic [13:0] e2_h0 [0:1], e2_h1 [0:1];
  logic [15:0] e3_n0 [0:1], e3_n1 [0:1];
  logic [11:0] e4_a [0:1];
  logic [1:0]  e1_fy, e2_fy;
  logic [3:0]  e1_flags, e2_flags, e3_flags, e4_flags;      // {line error, double, saturated, novec}
  logic [1:0]  fx;

  assign fx = d2_ctrl[1:0];

  always_ff @(posedge clk) begin
    e1_valid <= d2_valid && !d2_ctrl[6] && !clear;
    e1_fy    <= d2_fy;
    e1_flags <= {d2_ctrl[3], (|d2_double) || (|prev_double), (|d2_full) || (|prev_full), d2_ctrl[2]};
    for (int t = 0; t < 2; t++) begin
      e1_m00[t] <= weigh(14'(prev_data[t]),   3'd4 - 3'(fx));
      e1_m10[t] <= weigh(14'(d2_data[t]),     3'(fx));
      e1_m01[t] <= weigh(14'(prev_data[t+2]), 3'd4 - 3'(fx));
      e1_m11[t] <= weigh(14'(d2_data[t+2]),   3'(fx));
    end

    e2_valid <= e1_valid && !clear;
    e2_fy    <= e1_fy;
    e2_flags <= e1_flags;
    for (int t = 0; t < 2; t++) begin
      e2_h0[t] <= 14'(e1_m00[t] + e1_m10[t]);
      e2_h1[t] <= 14'(e1_m01[t] + e1_m11[t]);
    end

    e3_valid <= e2_valid && !clear;
    e3_flags <= e2_flags;
    for (int t = 0; t < 2; t++) begin
      e3_n0[t] <= weigh(e2_h0[t], 3'd4 - 3'(e2_fy));
      e3_n1[t] <= weigh(e2_h1[t], 3'(e2_fy));
    end

    e4_valid <= e3_valid && !clear;
    e4_flags <= e3_flags;
    for (int t = 0; t < 2; t++)
      e4_a[t] <= 12'((17'(e3_n0[t]) + 17'(e3_n1[t]) + 17'd8) >> 4);
  end

  // DIFFERENCE WORD
  logic [15:0] e5_word;
  logic [12:0] difference;

  assign difference = 13'(e4_a[0]) - 13'(e4_a[1]);

  always_ff @(posedge clk) begin
    e5_valid <= e4_valid && !clear;
    if (e4_flags[2])      e5_word <= 16'h8000;
    else if (e4_flags[3]) e5_word <= 16'h8002;
    else if (e4_flags[1]) e5_word <= 16'h8001;
    else                  e5_word <= {2'b00, e4_flags[0], difference};
  end

  // DIFFERENCE WRITER
  // An abort or a frame start resets the writer in the cycle that the top
  // level resets the client side of its SDRAM port, so a spoiled pointer or
  // burst count cannot outlive the frame.
  diff_writer #(.IMAGE_ROWS(IMAGE_ROWS)) u_writer (
    .clk            (clk),
    .rst            (rst || abort_q || (start && subframe_q == 3'd0)),
    .start          (start),
    .flush          (flush),
    .subframe       (subframe_q),
    .diff_buf       (diff_buf_q),
    .pix_valid      (e5_valid),
    .pix_word       (e5_word),
    .space_ok       (space_ok),
    .c2_cmd_valid   (c2_cmd_valid),
    .c2_cmd_ready   (c2_cmd_ready),
    .c2_cmd_addr    (c2_cmd_addr),
    .c2_wdata_valid (c2_wdata_valid),
    .c2_wdata_ready (c2_wdata_ready),
    .c2_wdata       (c2_wdata),
    .c2_done        (c2_done),
    .rows_done      (writer_rows),
    .sf_done        (warp_sf_done)
  );

  assign writer_done = warp_sf_done;

  // The writer clears its row count a cycle after the sequencer's start or
  // abort, so the count is held at zero in that cycle and never shows the
  // rows of the subframe before.
  assign warp_rows_done = (sf_start_q || abort_q) ? 9'd0 : writer_rows;
endmodule
