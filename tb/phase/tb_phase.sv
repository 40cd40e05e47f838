// Testbench of phase_unit against the golden files of one case.
`timescale 1ns / 1ps
module tb_phase;
  localparam int MAX_ROWS  = 8;
  localparam int ROW_WORDS = 1280;
  localparam int W         = 640;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // CASE FILES
  logic [31:0] params [16];
  logic [63:0] sdram [MAX_ROWS * ROW_WORDS];
  logic        sdram_error [MAX_ROWS * ROW_WORDS];
  logic [95:0] rob_flip [16];
  logic [35:0] table_flip [16];
  logic [15:0] table_words [1024];
  logic [47:0] expect_px [MAX_ROWS * W];
  logic [3:0]  expect_status [MAX_ROWS];
  string       dir;

  initial begin
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "no +case");
    $readmemh({dir, "/params.hex"}, params);
    if (params[0] < 3 || params[0] > MAX_ROWS) $fatal(1, "bad row count");
    $readmemh({dir, "/sdram.hex"}, sdram, 0, int'(params[0]) * ROW_WORDS - 1);
    $readmemh({dir, "/sdram_error.hex"}, sdram_error, 0, int'(params[0]) * ROW_WORDS - 1);
    $readmemh({dir, "/table.hex"}, table_words);
    $readmemh({dir, "/expect.hex"}, expect_px, 0, int'(params[0]) * W - 1);
    $readmemh({dir, "/status.hex"}, expect_status, 0, int'(params[0]) - 1);
    if (params[11] != 0) $readmemh({dir, "/rob_flip.hex"}, rob_flip, 0, int'(params[11]) - 1);
    if (params[12] != 0) $readmemh({dir, "/table_flip.hex"}, table_flip, 0, int'(params[12]) - 1);
  end

  wire [9:0] rows = params[0][9:0];
  wire       cut_case = params[10] == 1;

  // DUT
  logic        be_start = 1'b0, be_cut = 1'b0;
  logic        be_done, be_busy;
  logic [9:0]  be_rows_ready = '0;
  logic        c3_cmd_valid, c3_cmd_ready;
  logic [23:0] c3_cmd_addr;
  logic        c3_rdata_valid = 1'b0;
  logic [63:0] c3_rdata = '0;
  logic        c3_rdata_error = 1'b0;
  logic [1:0]  c3_rdata_single = 2'b00;  // corrected channel words are not planted here
  logic        c3_done = 1'b0;
  logic        wig_wr_en = 1'b0;
  logic [9:0]  wig_wr_addr = '0;
  logic [15:0] wig_wr_data = '0;
  logic        wig_wr_refused;
  logic        pu_valid, pu_ready, pu_sol, pu_eol;
  logic [15:0] pu_range;
  logic [7:0]  pu_conf;
  logic [8:0]  pu_row;
  logic [2:0]  pu_status;
  logic [15:0] pu_err_single, pu_err_double;
  logic        scrub_enable = 1'b0;
  logic        wig_rd_en = 1'b0;
  logic [9:0]  wig_rd_addr = '0;
  logic        wig_rd_valid, wig_rd_error;
  logic [15:0] wig_rd_data;
  logic        rob_corrected, rob_double_error;
  logic [2:0]  wig_corrected;
  logic [3:0]  wig_double_error;

  phase_unit dut (
    .clk(clk), .rst(rst),
    .be_start(be_start), .be_buf(params[9][0]), .be_cut(be_cut), .be_done(be_done),
    .be_busy(be_busy), .be_rows(rows), .be_rows_ready(be_rows_ready),
    .desc_ur1(params[1][15:0]), .desc_ur2(params[2][15:0]), .desc_n1(params[3][2:0]),
    .desc_n2(params[4][2:0]), .desc_w1(params[5][4:0]), .desc_ashift(params[6][3:0]),
    .desc_eshift(params[7][3:0]), .desc_wig_bank(params[8][0]),
    .c3_cmd_valid(c3_cmd_valid), .c3_cmd_ready(c3_cmd_ready), .c3_cmd_addr(c3_cmd_addr),
    .c3_rdata_valid(c3_rdata_valid), .c3_rdata(c3_rdata), .c3_rdata_error(c3_rdata_error), .c3_rdata_single(c3_rdata_single),
    .c3_done(c3_done),
    .scrub_enable(scrub_enable),
    .wig_wr_en(wig_wr_en), .wig_wr_addr(wig_wr_addr), .wig_wr_data(wig_wr_data),
    .wig_wr_refused(wig_wr_refused),
    .wig_rd_en(wig_rd_en), .wig_rd_addr_host(wig_rd_addr), .wig_rd_valid(wig_rd_valid),
    .wig_rd_data(wig_rd_data), .wig_rd_error(wig_rd_error),
    .pu_valid(pu_valid), .pu_ready(pu_ready), .pu_range(pu_range), .pu_conf(pu_conf),
    .pu_row(pu_row), .pu_sol(pu_sol), .pu_eol(pu_eol), .pu_status(pu_status),
    .pu_err_single(pu_err_single), .pu_err_double(pu_err_double),
    .rob_corrected(rob_corrected), .rob_double_error(rob_double_error),
    .wig_corrected(wig_corrected), .wig_double_error(wig_double_error)
  );

  // RANDOM STALLS
  logic [31:0] lfsr = 32'h1;
  logic        stalls = 1'b1;
  always @(posedge clk) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  assign pu_ready     = !stalls || lfsr[3] || lfsr[7];
  assign c3_cmd_ready = !stalls || lfsr[5];

  // SDRAM CLIENT 3 MODEL
  int          failures = 0;
  logic [23:0] queue_addr [$];
  longint      queue_time [$];
  longint      cycle = 0;
  int          beat = 0;
  int          base_index;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    c3_rdata_valid <= 1'b0;
    c3_rdata_error <= 1'b0;
    c3_done        <= 1'b0;
    if (c3_cmd_valid && c3_cmd_ready) begin
      queue_addr.push_back(c3_cmd_addr);
      queue_time.push_back(cycle + 6 + (stalls ? longint'(lfsr[4:0]) : 0));
    end
    if (queue_addr.size() != 0 && queue_time[0] <= cycle && (!stalls || lfsr[9] || lfsr[2])) begin
      base_index = int'(queue_addr[0]) - (32'h100000 + (params[9][0] ? 32'h100000 : 0));
      if (base_index < 0 || base_index + 8 > int'(rows) * ROW_WORDS || (base_index % 8) != 0) begin
        $display("FAIL bad burst address %h", queue_addr[0]);
        failures++;
        base_index = 0;
      end
      c3_rdata_valid <= 1'b1;
      c3_rdata       <= sdram[base_index + beat];
      c3_rdata_error <= sdram_error[base_index + beat];
      if (beat == 7) begin
        beat = 0;
        c3_done <= 1'b1;
        void'(queue_addr.pop_front());
        void'(queue_time.pop_front());
      end else begin
        beat++;
      end
    end
  end

  // REORDER BUFFER UPSETS
  // A word is flipped just after it is written, before the pixel side reads it.
  int  recv_index;
  logic [11:0] flip_addr;
  always @(posedge clk) begin
    if (dut.c3_rdata_valid && dut.active) begin
      recv_index = int'(dut.recv_row) * ROW_WORDS + int'(dut.recv_word);
      flip_addr  = dut.rob_wr_addr;
      for (int f = 0; f < int'(params[11]); f++)
        if (rob_flip[f][95:72] == 24'(recv_index)) begin
          #1 flip_rob(flip_addr, rob_flip[f][71:0]);
        end
    end
  end

  task automatic flip_rob(input logic [11:0] addr, input logic [71:0] mask);
    case (addr[11:9])
      3'd0: dut.g_rob[0].u_rob.mem[addr[8:0]] = dut.g_rob[0].u_rob.mem[addr[8:0]] ^ mask;
      3'd1: dut.g_rob[1].u_rob.mem[addr[8:0]] = dut.g_rob[1].u_rob.mem[addr[8:0]] ^ mask;
      3'd2: dut.g_rob[2].u_rob.mem[addr[8:0]] = dut.g_rob[2].u_rob.mem[addr[8:0]] ^ mask;
      3'd3: dut.g_rob[3].u_rob.mem[addr[8:0]] = dut.g_rob[3].u_rob.mem[addr[8:0]] ^ mask;
      default: dut.g_rob[4].u_rob.mem[addr[8:0]] = dut.g_rob[4].u_rob.mem[addr[8:0]] ^ mask;
    endcase
  endtask

  task automatic flip_table(input logic [9:0] entry, input logic [21:0] mask);
    logic [7:0] addr;
    addr = {entry[9], entry[7:1]};
    case ({entry[8], entry[0]})
      2'd0: dut.g_wig[0].u_table.mem[addr] = dut.g_wig[0].u_table.mem[addr] ^ mask;
      2'd1: dut.g_wig[1].u_table.mem[addr] = dut.g_wig[1].u_table.mem[addr] ^ mask;
      2'd2: dut.g_wig[2].u_table.mem[addr] = dut.g_wig[2].u_table.mem[addr] ^ mask;
      default: dut.g_wig[3].u_table.mem[addr] = dut.g_wig[3].u_table.mem[addr] ^ mask;
    endcase
  endtask

  // OUTPUT CHECK
  int     received = 0;
  int     mismatches = 0;
  int     frame = 0;
  int     lines_done = 0;
  longint first_cycle, last_cycle;
  logic   last_was_eol = 1'b1;
  int     x, y;
  logic [47:0] e;
  real    rate;

  // With table_bad_expected set, every line must carry the memory error and
  // the pixels are not compared.
  bit     table_bad_expected = 1'b0;
  int     bad_lines = 0;

  always @(posedge clk) begin
    if (pu_valid && pu_ready && table_bad_expected) begin
      if (pu_eol && pu_status != 3'b100 && pu_status != 3'b110) begin
        $display("FAIL row %0d: status %b after a table double error", pu_row, pu_status);
        mismatches++;
      end
      if (pu_eol) bad_lines++;
      if (pu_eol) lines_done++;
      received++;
    end else if (pu_valid && pu_ready) begin
      y = received / W;
      x = received % W;
      e = expect_px[received];
      if (received == 0) first_cycle = cycle;
      last_cycle = cycle;
      if (received >= int'(rows) * W) begin
        $display("FAIL frame %0d: extra pixel", frame);
        mismatches++;
      end else if (pu_row != 9'(y) || pu_sol != (x == 0) || pu_eol != (x == W - 1) ||
                   pu_range != e[23:8] || pu_conf != e[7:0]) begin
        if (mismatches < 10)
          $display("FAIL frame %0d pixel (%0d,%0d): got row %0d sol %b eol %b %h/%h want %h/%h",
                   frame, y, x, pu_row, pu_sol, pu_eol, pu_range, pu_conf, e[23:8], e[7:0]);
        mismatches++;
      end
      if (pu_eol && received < int'(rows) * W && pu_status != expect_status[y][2:0]) begin
        $display("FAIL frame %0d row %0d: status %b want %b", frame, y, pu_status, expect_status[y][2:0]);
        mismatches++;
      end
      if (pu_eol) lines_done++;
      last_was_eol = pu_eol;
      received++;
    end
  end

  // SEQUENCE
  task automatic load_tables;
    for (int i = 0; i < 1024; i++) begin
      @(posedge clk);
      while (lfsr[6]) @(posedge clk);
      wig_wr_en   <= 1'b1;
      wig_wr_addr <= 10'(i);
      wig_wr_data <= table_words[i];
      @(posedge clk);
      wig_wr_en <= 1'b0;
    end
  endtask

  logic done_seen = 1'b0;
  always @(posedge clk)
    if (be_done) done_seen <= 1'b1;

  task automatic run_frame(input bit with_cut);
    longint start;
    received     = 0;
    lines_done   = 0;
    done_seen    = 1'b0;
    last_was_eol = 1'b1;
    be_rows_ready <= 10'd1;
    @(posedge clk);
    be_start <= 1'b1;
    @(posedge clk);
    be_start <= 1'b0;
    start = cycle;
    fork
      begin : rows_arrive
        while (be_rows_ready < rows) begin
          repeat (stalls ? 1500 : 1) @(posedge clk);
          be_rows_ready <= be_rows_ready + 10'd1;
        end
      end
      begin : write_busy_bank
        // A write to the bank in use must be refused, one to the other bank taken.
        repeat (200) @(posedge clk);
        wig_wr_en   <= 1'b1;
        wig_wr_addr <= {params[8][0], 1'b0, 8'd0};
        wig_wr_data <= 16'h1234;
        @(negedge clk);
        if (!wig_wr_refused) begin
          $display("FAIL write to the bank in use was taken");
          failures++;
        end
        @(posedge clk);
        wig_wr_addr <= {!params[8][0], 1'b0, 8'd0};
        @(negedge clk);
        if (wig_wr_refused) begin
          $display("FAIL write to the idle bank was refused");
          failures++;
        end
        @(posedge clk);
        wig_wr_en <= 1'b0;
      end
      begin : cut
        if (with_cut) begin
          wait (received == 2 * W + 100);
          @(posedge clk);
          be_cut <= 1'b1;
          @(posedge clk);
          be_cut <= 1'b0;
        end
      end
      begin : finish
        while (!done_seen && cycle - start < 400000) @(posedge clk);
      end
    join
    if (!done_seen) begin
      $display("FAIL frame %0d: no be_done", frame);
      failures++;
    end
    @(posedge clk);
    if (be_busy || pu_valid) begin
      $display("FAIL frame %0d: busy after be_done", frame);
      failures++;
    end
  endtask

  // The spare table slot and the shared rotation chain rely on pixels that
  // are at least four cycles apart. A first pass and a returning second pass
  // must never meet at the chain's input.
  int pixel_gap = 4;
  int chain_collisions = 0;

  always @(posedge clk) begin
    pixel_gap <= dut.p_valid ? 1 : pixel_gap + 1;
    if (dut.p_valid && pixel_gap < 4) begin
      $display("FAIL pixels %0d cycles apart at the wiggling tables", pixel_gap);
      failures++;
    end
    if (dut.g_valid && dut.ua_valid && dut.ua_step != 2'd3) begin
      $display("FAIL a pixel reached the unwrapping search before the previous one was through");
      failures++;
    end
    if (dut.fold_valid && dut.back_valid) begin
      if (chain_collisions < 10) $display("FAIL two entries at the rotation chain input");
      chain_collisions++;
      failures++;
    end
  end

  // TABLE READ-BACK AND SCRUB
  int longest_read = 0;
  int corrected_total = 0, double_total = 0;

  always @(posedge clk) begin
    corrected_total <= corrected_total + int'(wig_corrected);
    double_total    <= double_total + int'(wig_double_error);
  end

  function automatic logic [21:0] table_code(input logic [9:0] entry);
    logic [7:0] addr;
    addr = {entry[9], entry[7:1]};
    case ({entry[8], entry[0]})
      2'd0: return dut.g_wig[0].u_table.mem[addr];
      2'd1: return dut.g_wig[1].u_table.mem[addr];
      2'd2: return dut.g_wig[2].u_table.mem[addr];
      default: return dut.g_wig[3].u_table.mem[addr];
    endcase
  endfunction

  task automatic read_entry(input logic [9:0] entry, input bit double_expected);
    int waited;
    @(posedge clk);
    wig_rd_en   <= 1'b1;
    wig_rd_addr <= entry;
    @(posedge clk);
    wig_rd_en <= 1'b0;
    waited = 1;
    while (wig_rd_valid !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited > longest_read) longest_read = waited;
    if (wig_rd_valid !== 1'b1 || wig_rd_error !== double_expected ||
        (!double_expected && wig_rd_data != table_words[entry])) begin
      $display("FAIL read of entry %h: valid %b error %b data %h want %h", entry, wig_rd_valid,
               wig_rd_error, wig_rd_data, table_words[entry]);
      failures++;
    end
  endtask

  task automatic tables_case;
    logic [9:0] planted [6];
    logic [9:0] bad;

    // every entry of both banks with the pipeline idle
    for (int i = 0; i < 1024; i++) read_entry(10'(i), 1'b0);
    $display("longest read while idle: %0d cycles", longest_read);
    if (longest_read > 8) begin
      $display("FAIL idle read took more than 8 cycles");
      failures++;
    end

    // reads of both banks while a frame runs, which leaves only the spare slots
    longest_read = 0;
    frame = 0;
    stalls = 1'b0;
    fork
      run_frame(1'b0);
      begin
        wait (received > 100);
        for (int i = 0; i < 400; i++) read_entry(10'($urandom), 1'b0);
      end
    join
    $display("longest read while streaming: %0d cycles", longest_read);
    if (longest_read > 12) begin
      $display("FAIL read while streaming took more than 12 cycles");
      failures++;
    end
    if (received != int'(rows) * W) begin
      $display("FAIL frame with reads: %0d pixels, want %0d", received, int'(rows) * W);
      failures++;
    end

    // single errors in both banks and both frequencies, repaired and counted once
    planted = '{10'h005, 10'h10A, 10'h2FF, 10'h380, 10'h0C3, 10'h244};
    foreach (planted[i]) flip_table(planted[i], 22'(1) << (i * 4));
    read_entry(planted[0], 1'b0);
    corrected_total = 0;
    scrub_enable = 1'b1;
    repeat (3000) @(posedge clk);
    if (corrected_total != 6) begin
      $display("FAIL %0d scrub corrections counted, 6 planted", corrected_total);
      failures++;
    end
    // the data bits are checked here, the check bits by the quiet second pass
    foreach (planted[i]) begin
      logic [21:0] code;
      code = table_code(planted[i]);
      if (code[15:0] != table_words[planted[i]]) begin
        $display("FAIL entry %h not repaired", planted[i]);
        failures++;
      end
    end
    repeat (3000) @(posedge clk);
    if (corrected_total != 6) begin
      $display("FAIL %0d corrections after a second pass, 6 planted", corrected_total);
      failures++;
    end

    // a double error in the frame's bank marks every line and the counts
    bad = {params[8][0], 1'b1, 8'd77};
    flip_table(bad, 22'h000003);
    read_entry(bad, 1'b1);
    double_total = 0;
    table_bad_expected = 1'b1;
    bad_lines = 0;
    frame = 1;
    run_frame(1'b0);
    table_bad_expected = 1'b0;
    if (bad_lines != int'(rows)) begin
      $display("FAIL %0d of %0d lines marked after a table double error", bad_lines, rows);
      failures++;
    end
    if (pu_err_double <= params[14][15:0] || double_total == 0) begin
      $display("FAIL double error not counted: frame count %0d, events %0d", pu_err_double, double_total);
      failures++;
    end
    $display("table case: %0d corrections, frame double count %0d", corrected_total, pu_err_double);
  endtask

  initial begin
    #1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    load_tables();
    if ($test$plusargs("tables")) begin
      tables_case();
      failures += mismatches;
      if (failures == 0) $display("PASS");
      else $display("FAIL %0d errors", failures);
      $finish;
    end
    for (int f = 0; f < int'(params[12]); f++)
      flip_table(table_flip[f][33:24], table_flip[f][21:0]);

    if (params[10] == 2) begin
      // reset in mid-frame, then a frame started in the first cycle after it
      be_rows_ready <= rows;
      @(posedge clk);
      be_start <= 1'b1;
      @(posedge clk);
      be_start <= 1'b0;
      wait (received == W + 50);
      @(posedge clk);
      rst <= 1'b1;
      repeat (10) @(posedge clk);
      queue_addr.delete();
      queue_time.delete();
      beat = 0;
      rst      <= 1'b0;
      be_start <= 1'b1;
      @(posedge clk);
      be_start <= 1'b0;
      @(negedge clk);
      if (!be_busy) begin
        $display("FAIL start in the first cycle after reset was not taken");
        failures++;
      end
      received = 0;
    end

    for (frame = 0; frame < 2; frame++) begin
      stalls = (frame == 0);
      run_frame(cut_case && frame == 0);
      if (cut_case && frame == 0) begin
        if (!last_was_eol || lines_done < 3 || lines_done > 5) begin
          $display("FAIL cut frame ended after %0d lines, last eol %b", lines_done, last_was_eol);
          failures++;
        end
        $display("cut frame: %0d lines", lines_done);
      end else begin
        if (received != int'(rows) * W) begin
          $display("FAIL frame %0d: %0d pixels, want %0d", frame, received, int'(rows) * W);
          failures++;
        end
        if (pu_err_single != params[13][15:0] || pu_err_double != params[14][15:0]) begin
          $display("FAIL frame %0d counts %0d/%0d want %0d/%0d", frame, pu_err_single,
                   pu_err_double, params[13], params[14]);
          failures++;
        end
      end
      if (frame == 1) begin
        // Pixel rate with no stall, from the first to the last pixel. One
        // pixel in four cycles gives 25 Mpixel/s, and the link needs 19.9.
        rate = real'(received - 1) / real'(last_cycle - first_cycle) * 100.0;
        $display("pixel rate %0.1f Mpixel/s", rate);
        if (rate < 24.0) begin
          $display("FAIL pixel rate below 24 Mpixel/s");
          failures++;
        end
      end
      repeat (20) @(posedge clk);
    end
    failures += mismatches;
    if (failures == 0) $display("PASS");
    else $display("FAIL %0d errors", failures);
    $finish;
  end
endmodule
