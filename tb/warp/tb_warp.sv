`timescale 1ns / 1ps

module tb_warp;
  parameter int H = 64;
  localparam int W          = 640;
  localparam int BLOCK_ROWS = H / 16;
  localparam int BANK_WORDS = 30 * W;
  localparam int BLOCKS     = (BANK_WORDS + 1023) / 1024;
  localparam int HELD       = 60;

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        tc_valid = 1'b0;
  logic [11:0] tc_a = '0, tc_b = '0;
  logic [9:0]  tc_col = '0;
  logic        tc_line_end = 1'b0;
  logic        tc_line_end_error = 1'b0;
  logic        fe_sf_start = 1'b0;
  logic [2:0]  fe_subframe = '0;
  logic        fe_abort = 1'b0;
  logic        fe_diff_buf = 1'b0;
  logic        mv_valid = 1'b0;
  logic [5:0]  mv_bi = '0;
  logic [4:0]  mv_bj = '0;
  logic [6:0]  mv_dx = '0, mv_dy = '0;
  logic        mv_textured = 1'b0;
  logic [5:0]  fv_bi;
  logic [4:0]  fv_bj;
  logic [6:0]  fv_vx, fv_vy;
  logic        fv_novec;
  logic [5:0]  fv_rows;
  logic        c2_cmd_valid;
  logic        c2_cmd_ready = 1'b0;
  logic [23:0] c2_cmd_addr;
  logic        c2_wdata_valid;
  logic        c2_wdata_ready = 1'b0;
  logic [63:0] c2_wdata;
  logic        c2_done = 1'b0;
  logic [8:0]  warp_rows_done;
  logic        warp_sf_done;
  logic        warp_overrun;
  logic [15:0] ecc_corrected, ecc_double;

  always #4 clk = ~clk;

  vector_median #(.IMAGE_ROWS(H)) u_median (
    .clk, .rst, .mv_valid, .mv_bi, .mv_bj, .mv_dx, .mv_dy, .mv_textured,
    .tc_line_end, .fe_sf_start, .fe_subframe, .fe_abort,
    .fv_bi, .fv_bj, .fv_vx, .fv_vy, .fv_novec, .fv_rows
  );

  delay_warp #(.IMAGE_ROWS(H)) u_dut (
    .clk, .rst, .tc_valid, .tc_a, .tc_b, .tc_col, .tc_line_end, .tc_line_end_error,
    .fe_sf_start, .fe_subframe, .fe_abort, .fe_diff_buf,
    .fv_bi, .fv_bj, .fv_vx, .fv_vy, .fv_novec, .fv_rows,
    .c2_cmd_valid, .c2_cmd_ready, .c2_cmd_addr, .c2_wdata_valid, .c2_wdata_ready,
    .c2_wdata, .c2_done, .warp_rows_done, .warp_sf_done, .warp_overrun,
    .ecc_corrected, .ecc_double
  );

  `include "median_golden.svh"

  // SETTINGS
  string test_case;
  int line_cycles  = 820;
  int pixel_cycles = 0;           // cycles a pixel when set, else four pixels in five cycles
  int match_gap    = 302;
  int match_lead   = 0;           // rows by which the matcher model runs ahead of its start rule
  int sf_gap       = 40000;
  int ready_pct    = 70;
  int stall_row    = -1;          // image row whose line end starts a full client 2 stall
  int stall_cycles = 0;

  // RESULTS
  int errors = 0;
  int pixels_checked = 0;
  int cover_left = 0, cover_right = 0, cover_top = 0, cover_bottom = 0;
  int cover_sat = 0, cover_line = 0, cover_double = 0, cover_novec = 0, cover_fold = 0;
  int max_held = 0;
  int min_slack = 1 << 30;
  int max_tail = 0;

  task automatic fail(input string text);
    if (errors < 30) $display("ERROR @%0t: %s", $time, text);
    errors++;
  endtask

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // SCENE
  int  tap      [0:1][0:479][0:639];
  bit  line_bad [0:479];
  byte injected [0:1][0:479][0:639];  // 0 clean, 1 single flip, 2 double flip
  int  raw_dx   [0:31][0:39];
  int  raw_dy   [0:31][0:39];
  int  sf_k;
  int  sf_buf;

  task automatic make_scene(input int k, input int sat_per_mille, input int faults);
    for (int y = 0; y < H; y++) begin
      line_bad[y] = 1'b0;
      for (int x = 0; x < W; x++)
        for (int t = 0; t < 2; t++) begin
          tap[t][y][x] = int'($urandom_range(4094));
          if (int'($urandom_range(999)) < sat_per_mille) tap[t][y][x] = 4095;
          injected[t][y][x] = 0;
        end
    end
    if (faults) begin
      line_bad[$urandom_range(H - 1)] = 1'b1;
      line_bad[(k % 2 == 0) ? 0 : H - 1] = 1'b1;
      for (int n = 0; n < 3; n++)
        injected[$urandom_range(1)][$urandom_range(H - 1)][$urandom_range(W - 1)] = 1;
      injected[$urandom_range(1)][$urandom_range(H - 1)][$urandom_range(W - 1)] = 2;
      injected[0][H / 2][0] = 2;
      // Row H-1 is read folded (Y0 = Y1) by the last output row.
      injected[1][H - 1][W / 2] = 1;
    end
    for (int j = 0; j < BLOCK_ROWS; j++)
      for (int i = 0; i < 40; i++) begin
        int dx, dy;
        dx = int'($urandom_range(70)) - 35;
        dy = int'($urandom_range(70)) - 35;
        // Push the outer blocks across the image edges.
        if (i == 0 && $urandom_range(1)) dx = 35;
        if (i == 39 && $urandom_range(1)) dx = -35;
        if (j == 0 && $urandom_range(1)) dy = 35;
        if (j == BLOCK_ROWS - 1 && $urandom_range(1)) dy = -35;
        raw_dx[j][i] = dx;
        raw_dy[j][i] = dy;
        golden_set_raw(j, i, dx, dy, int'($urandom_range(99)) < 80);
      end
    // An untextured patch leaves its centre block with no valid neighbour.
    begin
      int centre_i, centre_j;
      centre_i = int'($urandom_range(38)) + 1;
      centre_j = int'($urandom_range(BLOCK_ROWS - 3)) + 1;
      for (int j = centre_j - 1; j <= centre_j + 1; j++)
        for (int i = centre_i - 1; i <= centre_i + 1; i++) golden_raw_ok[j][i] = 0;
    end
    for (int j = 0; j < BLOCK_ROWS; j++)
      if (k == 0) golden_zero_row(j);
      else        golden_median_row(BLOCK_ROWS, j);
  endtask

  // GOLDEN WARP
  function automatic int clamp(input int v, input int lo, input int hi);
    return (v < lo) ? lo : (v > hi) ? hi : v;
  endfunction

  function automatic int expect_word(input int y, input int x);
    int vx, vy, nv, xx, yy, fx, fy, x0, x1, y0, y1, invalid, saturated;
    int a [0:1];
    vx = golden_filt_vx[y / 16][x / 16];
    vy = golden_filt_vy[y / 16][x / 16];
    nv = golden_filt_nv[y / 16][x / 16];
    xx = x + (vx >>> 2);
    fx = vx & 3;
    yy = y + (vy >>> 2);
    fy = vy & 3;
    y0 = clamp(yy, 0, H - 1);
    y1 = clamp(yy + 1, 0, H - 1);
    x0 = clamp(xx, 0, W - 1);
    x1 = clamp(xx + 1, 0, W - 1);
    invalid = 0;
    saturated = 0;
    for (int t = 0; t < 2; t++) begin
      if (injected[t][y0][x0] == 2 || injected[t][y0][x1] == 2 ||
          injected[t][y1][x0] == 2 || injected[t][y1][x1] == 2) invalid = 1;
      if (tap[t][y0][x0] == 4095 || tap[t][y0][x1] == 4095 ||
          tap[t][y1][x0] == 4095 || tap[t][y1][x1] == 4095) saturated = 1;
      a[t] = ((4 - fx) * (4 - fy) * tap[t][y0][x0] + fx * (4 - fy) * tap[t][y0][x1] +
              (4 - fx) * fy * tap[t][y1][x0] + fx * fy * tap[t][y1][x1] + 8) >> 4;
    end
    if (xx < 0) cover_left++;
    if (xx + 1 > W - 1) cover_right++;
    if (yy < 0) cover_top++;
    if (yy + 1 > H - 1) cover_bottom++;
    if (y0 == y1) cover_fold++;
    if (invalid) begin
      cover_double++;
      return 16'h8000;
    end
    if (line_bad[y0] || line_bad[y1]) begin
      cover_line++;
      return 16'h8002;
    end
    if (saturated) begin
      cover_sat++;
      return 16'h8001;
    end
    if (nv) cover_novec++;
    return ((a[0] - a[1]) & 16'h1FFF) | (nv << 13);
  endfunction

  // The warp reads the 17 columns of each block once per row, and each of
  // rows Y0 and Y1 once when they differ.
  task automatic expect_ecc(output int singles, output int doubles);
    singles = 0;
    doubles = 0;
    for (int y = 0; y < H; y++)
      for (int i = 0; i < 40; i++) begin
        int vx, vy, y0, y1, c;
        vx = golden_filt_vx[y / 16][i];
        vy = golden_filt_vy[y / 16][i];
        y0 = clamp(y + (vy >>> 2), 0, H - 1);
        y1 = clamp(y + (vy >>> 2) + 1, 0, H - 1);
        for (int k = 0; k <= 16; k++) begin
          c = clamp(16 * i + (vx >>> 2) + k, 0, W - 1);
          for (int t = 0; t < 2; t++) begin
            if (injected[t][y0][c] == 1) singles++;
            if (injected[t][y0][c] == 2) doubles++;
            if (y1 != y0 && injected[t][y1][c] == 1) singles++;
            if (y1 != y0 && injected[t][y1][c] == 2) doubles++;
          end
        end
      end
  endtask

  // CLIENT 2 MODEL
  logic [63:0] sdram   [0:2*480*1280-1];
  byte         written [0:2*480*1280-1];
  logic [23:0] cmd_queue  [$];
  logic [63:0] word_queue [$];
  int          done_due   [$];
  int          last_due = 0;
  bit          stalled = 1'b0;
  int          bursts_done = 0;

  // Index of a word in the model memory, or -1 outside both buffers.
  function automatic int sdram_index(input logic [23:0] addr);
    int base, offset;
    base = (addr >= 24'h200000) ? 24'h200000 : 24'h100000;
    offset = int'(addr) - base;
    if (addr < 24'h100000 || offset >= H * 1280) return -1;
    return ((base == 24'h200000) ? H * 1280 : 0) + offset;
  endfunction

  // An abort or a frame start resets the writer and, at the top level, the
  // client side of its SDRAM port, which then drops the bursts and done
  // tokens still queued.
  logic port_reset;

  assign port_reset = u_dut.abort_q || (u_dut.start && u_dut.subframe_q == 3'd0);

  always @(negedge clk) begin
    c2_cmd_ready   = !stalled && !port_reset && (int'($urandom_range(99)) < ready_pct);
    c2_wdata_ready = !stalled && !port_reset && (int'($urandom_range(99)) < ready_pct);
    c2_done        = 1'b0;
    if (port_reset) begin
      cmd_queue.delete();
      word_queue.delete();
      done_due.delete();
    end
    if (done_due.size() > 0 && done_due[0] <= cycle) begin
      void'(done_due.pop_front());
      c2_done = 1'b1;
      bursts_done++;
    end
  end

  always @(posedge clk) begin
    if (c2_cmd_valid && c2_cmd_ready) begin
      if (c2_cmd_addr[2:0] != 3'd0) fail($sformatf("burst address %h not aligned", c2_cmd_addr));
      cmd_queue.push_back(c2_cmd_addr);
    end
    if (c2_wdata_valid && c2_wdata_ready) word_queue.push_back(c2_wdata);
    while (cmd_queue.size() > 0 && word_queue.size() >= 8) begin
      logic [23:0] addr;
      int index, due;
      addr = cmd_queue.pop_front();
      index = sdram_index(addr);
      if (index < 0) fail($sformatf("burst address %h outside the difference buffers", addr));
      for (int n = 0; n < 8; n++) begin
        logic [63:0] word;
        word = word_queue.pop_front();
        if (index >= 0) begin
          sdram[index + n] = word;
          written[index + n] = written[index + n] + 1;
        end
      end
      due = cycle + int'($urandom_range(4, 40));
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      done_due.push_back(due);
    end
  end

  // The warp must stall before the word FIFO of the writer overflows.
  always @(posedge clk)
    if (u_dut.u_writer.push && !u_dut.u_writer.flush && int'(u_dut.u_writer.fifo_count) >= 32)
      fail("difference word pushed into a full FIFO");

  // A row counted in warp_rows_done must be complete in memory.
  int rows_done_seen = 0;
  always @(posedge clk) begin
    if (int'(warp_rows_done) > rows_done_seen) begin
      int row, index;
      row = int'(warp_rows_done) - 1;
      if (int'(warp_rows_done) != rows_done_seen + 1) fail("warp_rows_done skipped a row");
      index = sdram_index(24'((sf_buf ? 24'h200000 : 24'h100000) + row * 1280 + sf_k * 160));
      for (int n = 0; n < 160; n++)
        if (written[index + n] != 1) begin
          fail($sformatf("row %0d reported done, word %0d written %0d times", row, n, written[index + n]));
          break;
        end
    end
    rows_done_seen = int'(warp_rows_done);
  end

  // DELAY BUFFER READ CHECKS
  // Every read must find, in its slot and column, the subframe row that it
  // asks for: a newer row means it was overwritten, an older one that it was
  // read before it was written.
  int  written_seq [0:HELD-1][0:W-1];
  int  row_seq = 0;
  int  drive_seq = 0;
  int  sf_base_seq = 0;
  int  read_base_seq = 0;
  bit  overrun_seen = 1'b0;
  int  read_violations = 0;
  int  last_read  [0:479];
  int  first_write [0:479];
  int  sf_row_base = 0;

  always @(posedge clk) begin
    if (u_dut.overwrite || u_dut.restart || warp_overrun) overrun_seen = 1'b1;
    if (u_dut.r1_valid) begin
      int rows [0:1];
      rows[0] = int'(u_dut.r1_row0);
      rows[1] = int'(u_dut.r1_row1);
      for (int n = 0; n < 2; n++) begin
        int slot, seq;
        seq = read_base_seq + rows[n];
        slot = seq % HELD;
        if (written_seq[slot][u_dut.r1_col] != seq) begin
          read_violations++;
          if (!overrun_seen)
            fail($sformatf("read of row %0d col %0d found row seq %0d, expected %0d, with no overrun flagged",
                           rows[n], u_dut.r1_col, written_seq[slot][u_dut.r1_col], seq));
        end
        last_read[rows[n]] = cycle;
      end
    end
    if (u_dut.w_en) begin
      int slot, col;
      slot = 2 * (int'(u_dut.w_addr) / W) + int'(u_dut.w_bank);
      col = int'(u_dut.w_addr) % W;
      if (slot != drive_seq % HELD) fail($sformatf("pixel of seq %0d written to slot %0d", drive_seq, slot));
      written_seq[slot][col] = drive_seq;
      if (col == 0 && drive_seq - sf_base_seq < H) first_write[drive_seq - sf_base_seq] = cycle;
    end
    // The warp registers fe_sf_start, so reads in the cycle after it still
    // belong to the subframe before.
    if (u_dut.start) read_base_seq = sf_base_seq;
  end

  // FAULT INJECTION
  // Bits are flipped in the stored codeword after its row has been written.
  int          inject_bank, inject_block, inject_index, inject_tap;
  logic [17:0] inject_mask;
  event        inject_now;

  for (genvar b = 0; b < 2; b++) begin : g_inject_bank
    for (genvar k = 0; k < BLOCKS; k++) begin : g_inject_block
      always @(inject_now)
        if (inject_bank == b && inject_block == k) begin
          if (inject_tap == 0)
            u_dut.g_bank[b].u_tap_a.g_blk[k].mem[inject_index] =
              u_dut.g_bank[b].u_tap_a.g_blk[k].mem[inject_index] ^ inject_mask;
          else
            u_dut.g_bank[b].u_tap_b.g_blk[k].mem[inject_index] =
              u_dut.g_bank[b].u_tap_b.g_blk[k].mem[inject_index] ^ inject_mask;
        end
    end
  end

  task automatic inject_row(input int y);
    for (int x = 0; x < W; x++)
      for (int t = 0; t < 2; t++)
        if (injected[t][y][x] != 0) begin
          int slot, addr, bit_a, bit_b;
          slot = (sf_base_seq + y) % HELD;
          addr = (slot / 2) * W + x;
          inject_bank = slot % 2;
          inject_block = addr / 1024;
          inject_index = addr % 1024;
          inject_tap = t;
          bit_a = int'($urandom_range(17));
          bit_b = (bit_a + 1 + int'($urandom_range(16))) % 18;
          inject_mask = 18'(1) << bit_a;
          if (injected[t][y][x] == 2) inject_mask = inject_mask | (18'(1) << bit_b);
          -> inject_now;
          #0;
        end
  endtask

  // MATCHER MODEL
  // Block row j is matched once its 16 rows are in, one result every
  // match_gap cycles, as the matcher's budget of 12,100 cycles a block row.
  int rows_in = 0;
  int match_epoch = 0;
  bit match_on = 1'b0;

  initial begin
    forever begin
      int epoch;
      tick();
      if (match_on) begin
        epoch = match_epoch;
        for (int j = 0; j < BLOCK_ROWS && epoch == match_epoch; j++) begin
          while (rows_in < 16 * j + 16 - match_lead && epoch == match_epoch) tick();
          for (int i = 0; i < 40 && epoch == match_epoch; i++) begin
            tick(match_gap - 1);
            if (epoch != match_epoch) break;
            mv_valid    = 1'b1;
            mv_bi       = 6'(i);
            mv_bj       = 5'(j);
            mv_dx       = 7'(raw_dx[j][i]);
            mv_dy       = 7'(raw_dy[j][i]);
            mv_textured = 1'(golden_raw_ok[j][i]);
            tick();
            mv_valid = 1'b0;
          end
        end
        while (epoch == match_epoch) tick();
      end
    end
  end

  // SUBFRAME DRIVER
  int ecc_single_start, ecc_double_start;
  int last_line_cycle;

  task automatic start_subframe(input int k, input int buffer);
    sf_k = k;
    sf_buf = buffer;
    for (int n = 0; n < H * 1280; n++) written[(buffer ? H * 1280 : 0) + n] = 0;
    ecc_single_start = int'(ecc_corrected);
    ecc_double_start = int'(ecc_double);
    match_epoch++;
    match_on = 1'b0;
    rows_in = 0;
    overrun_seen = 1'b0;
    read_violations = 0;
    for (int r = 0; r < H; r++) begin
      last_read[r] = -1;
      first_write[r] = -1;
    end
    tick();
    fe_sf_start = 1'b1;
    fe_subframe = 3'(k);
    fe_diff_buf = 1'(buffer);
    sf_base_seq = row_seq;
    tick();
    fe_sf_start = 1'b0;
    match_on = (k != 0);
    tick(line_cycles);
  endtask

  task automatic drive_rows(input int first, input int last);
    for (int y = first; y <= last; y++) begin
      int start_cycle;
      start_cycle = cycle;
      drive_seq = row_seq;
      for (int x = 0; x < W; x++) begin
        if (pixel_cycles > 1) tick(pixel_cycles - 1);
        else if (pixel_cycles == 0 && x % 4 == 0) tick();
        tc_valid = 1'b1;
        tc_col   = 10'(x);
        tc_a     = 12'(tap[0][y][x]);
        tc_b     = 12'(tap[1][y][x]);
        tick();
        tc_valid = 1'b0;
      end
      tc_line_end       = 1'b1;
      tc_line_end_error = line_bad[y];
      tick();
      tc_line_end       = 1'b0;
      tc_line_end_error = 1'b0;
      row_seq++;
      rows_in++;
      last_line_cycle = cycle;
      inject_row(y);
      if (y == stall_row) begin
        fork
          begin
            stalled = 1'b1;
            tick(stall_cycles);
            stalled = 1'b0;
          end
        join_none
      end
      while (cycle - start_cycle < line_cycles) tick();
    end
  endtask

  task automatic abort_frame;
    fe_abort = 1'b1;
    match_epoch++;
    match_on = 1'b0;
    tick();
    fe_abort = 1'b0;
    // The delay buffer starts again at slot 0.
    row_seq = 0;
    tick(10);
  endtask

  // SUBFRAME CHECK
  task automatic check_subframe;
    int singles, doubles, tail, limit, bad;
    limit = 200000 + stall_cycles;
    tail = 0;
    while (!warp_sf_done && tail < limit) begin
      tick();
      tail++;
    end
    if (!warp_sf_done) begin
      fail($sformatf("no warp_sf_done for subframe %0d within %0d cycles", sf_k, limit));
      return;
    end
    tail = cycle - last_line_cycle;
    if (tail > max_tail) max_tail = tail;
    if (int'(warp_rows_done) != H) fail($sformatf("warp_rows_done %0d at the subframe end", warp_rows_done));
    if (warp_overrun) fail("warp_overrun in a clean subframe");
    if (read_violations != 0) fail($sformatf("%0d reads of overwritten or unwritten rows", read_violations));
    bad = 0;
    for (int y = 0; y < H; y++)
      for (int x = 0; x < W; x++) begin
        int index, expected, got;
        index = sdram_index(24'((sf_buf ? 24'h200000 : 24'h100000) + y * 1280 + sf_k * 160 + x / 4));
        expected = expect_word(y, x);
        got = int'(sdram[index][16 * (x % 4) +: 16]);
        pixels_checked++;
        if (written[index] != 1 || got != expected) begin
          bad++;
          if (bad <= 10)
            fail($sformatf("subframe %0d pixel (%0d,%0d) got %h expected %h (written %0d)",
                           sf_k, x, y, got, expected, written[index]));
        end
      end
    if (bad > 10) fail($sformatf("subframe %0d has %0d wrong pixels", sf_k, bad));
    expect_ecc(singles, doubles);
    if (int'(ecc_corrected) - ecc_single_start != singles)
      fail($sformatf("corrected count %0d, expected %0d", int'(ecc_corrected) - ecc_single_start, singles));
    if (int'(ecc_double) - ecc_double_start != doubles)
      fail($sformatf("double error count %0d, expected %0d", int'(ecc_double) - ecc_double_start, doubles));
    // Delay-buffer rows that were held at once, and the slack before each
    // row's slot was taken by the row 60 below it.
    for (int r = 0; r < H; r++) begin
      int held;
      held = 0;
      if (last_read[r] < 0) continue;
      for (int w = r; w < H; w++)
        if (first_write[w] >= 0 && first_write[w] <= last_read[r]) held = w - r + 1;
      if (held > max_held) max_held = held;
      if (r + HELD < H && first_write[r + HELD] >= 0 && first_write[r + HELD] - last_read[r] < min_slack)
        min_slack = first_write[r + HELD] - last_read[r];
    end
    $display("subframe %0d buffer %0d: %0d pixels, %0d corrected, %0d double, tail %0d cycles",
             sf_k, sf_buf, H * W, singles, doubles, tail);
  endtask

  task automatic run_subframe(input int k, input int buffer, input int faults);
    make_scene(k, 2, faults);
    start_subframe(k, buffer);
    drive_rows(0, H - 1);
    check_subframe();
    tick(sf_gap - (cycle - last_line_cycle) > 0 ? sf_gap - (cycle - last_line_cycle) : 1);
  endtask

  task automatic expect_overrun(input string what);
    if (!warp_overrun) fail($sformatf("no warp_overrun after %s", what));
    else $display("warp_overrun raised after %s (%0d reads of replaced rows)", what, read_violations);
  endtask

  // SEQUENCE
  initial begin
    int frames;
    if (!$value$plusargs("case=%s", test_case)) test_case = "frame";
    void'($value$plusargs("ready=%d", ready_pct));
    void'($value$plusargs("gap=%d", sf_gap));
    void'($value$plusargs("stall_row=%d", stall_row));
    void'($value$plusargs("stall=%d", stall_cycles));
    for (int s = 0; s < HELD; s++)
      for (int x = 0; x < W; x++) written_seq[s][x] = -1;
    tick(5);
    rst = 1'b0;
    tick(5);

    if (test_case == "frame") begin
      // A depth frame into buffer 0, then two subframes of the next one.
      for (int k = 0; k < 8; k++) run_subframe(k, 0, 1);
      run_subframe(0, 1, 1);
      run_subframe(5, 1, 1);
      if (cover_left == 0 || cover_right == 0 || cover_top == 0 || cover_bottom == 0 ||
          cover_sat == 0 || cover_line == 0 || cover_double == 0 || cover_novec == 0 || cover_fold == 0)
        fail("a border, saturation, line error, double error, no-vector or row fold case was never hit");
      $display("cover: left %0d right %0d top %0d bottom %0d fold %0d sat %0d line %0d double %0d novec %0d",
               cover_left, cover_right, cover_top, cover_bottom, cover_fold, cover_sat, cover_line,
               cover_double, cover_novec);
    end else if (test_case == "stall") begin
      // Client 2 stops long enough that the sensor overtakes the warp.
      run_subframe(0, 0, 0);
      make_scene(1, 2, 0);
      start_subframe(1, 0);
      stall_row = 36;
      stall_cycles = 20000;
      drive_rows(0, H - 1);
      tick(stall_cycles);
      expect_overrun("a stalled client 2");
      abort_frame();
      stall_row = -1;
      stall_cycles = 0;
      tick(2000);
      run_subframe(0, 1, 1);
      run_subframe(2, 1, 1);
    end else if (test_case == "quick") begin
      run_subframe(0, 0, 1);
      run_subframe(6, 1, 1);
    end else if (test_case == "eager") begin
      // The matcher model breaks its start rule and reports each block row
      // before its rows are in, so only the row check holds the warp back.
      match_lead = 32;
      match_gap = 20;
      run_subframe(0, 0, 1);
      run_subframe(2, 0, 1);
    end else if (test_case == "slowline") begin
      // Rows arrive slower than the warp runs, so it waits on row Y1 of
      // subframe 0 at every block row end.
      pixel_cycles = 3;
      line_cycles = 3 * W + 20;
      run_subframe(0, 0, 1);
      run_subframe(4, 0, 1);
    end else if (test_case == "slow") begin
      // Client 2 accepts one transfer in four and the warp stalls without loss.
      ready_pct = 25;
      run_subframe(0, 0, 1);
      run_subframe(3, 0, 1);
    end else if (test_case == "early") begin
      // The next header arrives while the warp still works on the last rows.
      run_subframe(0, 0, 0);
      make_scene(1, 2, 0);
      start_subframe(1, 0);
      drive_rows(0, H - 1);
      tick(3000);
      make_scene(2, 2, 0);
      start_subframe(2, 0);
      expect_overrun("an early header");
      abort_frame();
      tick(2000);
      run_subframe(0, 0, 1);
      run_subframe(1, 0, 1);
    end else if (test_case == "abort") begin
      run_subframe(0, 0, 1);
      make_scene(3, 2, 0);
      start_subframe(3, 0);
      drive_rows(0, 40);
      abort_frame();
      tick(5000);
      run_subframe(0, 1, 1);
      run_subframe(3, 1, 1);
    end else if (test_case == "full") begin
      // Full height with the matcher at its budget and a stall of client 2
      // where the delay buffer is fullest.
      run_subframe(0, 0, 1);
      stall_row = 45 + 16 * 12;
      run_subframe(1, 0, 1);
      stall_row = -1;
      $display("delay buffer: at most %0d rows held at once, least slack before an overwrite %0d cycles",
               max_held, min_slack);
      $display("longest time from the last line end to warp_sf_done: %0d cycles", max_tail);
    end else if (test_case == "full_stall") begin
      run_subframe(0, 0, 0);
      make_scene(1, 2, 0);
      start_subframe(1, 0);
      stall_row = 45 + 16 * 12;
      drive_rows(0, H - 1);
      tick(stall_cycles + 40000);
      if (stall_cycles > 0) expect_overrun("a stalled client 2 at the fullest point");
    end else begin
      fail($sformatf("unknown case %s", test_case));
    end

    if (pixels_checked == 0) fail("no pixel was checked");
    if (errors == 0) begin
      $display("tb_warp %s H=%0d: PASS (%0d pixels checked)", test_case, H, pixels_checked);
      $finish;
    end else begin
      $display("tb_warp %s H=%0d: FAIL (%0d errors)", test_case, H, errors);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #(64'd400_000_000 * 8);
    fail("simulation time limit");
    $fatal(1);
  end
endmodule
