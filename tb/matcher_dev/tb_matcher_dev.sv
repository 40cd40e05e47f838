// Development testbench of the block matcher against the reference model's results.
module tb_matcher_dev #(
  parameter int IMAGE_ROWS = 32
);

  localparam int BLOCK_ROWS = IMAGE_ROWS / 16;
  localparam int BLOCKS = 40 * BLOCK_ROWS;
  localparam int WORDS = IMAGE_ROWS * 80;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic        fe_sf_start = 1'b0;
  logic [2:0]  fe_subframe = 3'd0;
  logic        fe_abort = 1'b0;
  logic [16:0] desc_tex_threshold = 17'd0;
  logic        cur_rd_en, ref_rd_en;
  logic [8:0]  cur_rd_row, ref_rd_row;
  logic [6:0]  cur_rd_word, ref_rd_word;
  logic [63:0] cur_rd_data, ref_rd_data;
  logic [9:0]  cur_rows = '0, ref_rows = '0;
  logic        mt_blockrow_done;
  logic        mv_valid;
  logic [5:0]  mv_bi;
  logic [4:0]  mv_bj;
  logic [6:0]  mv_dx, mv_dy;
  logic        mv_textured;
  logic        ecc_single, ecc_double;

  block_matcher #(.IMAGE_ROWS(IMAGE_ROWS)) dut (.*);

  // STIMULUS FILES

  logic [63:0] cur_image [WORDS];
  logic [63:0] ref_image [WORDS];
  int expect_bi [BLOCKS];
  int expect_bj [BLOCKS];
  int expect_dx [BLOCKS];
  int expect_dy [BLOCKS];
  int expect_tex [BLOCKS];
  int expect_sad [BLOCKS];
  int expect_sadq [BLOCKS];
  int threshold;

  string dir;
  int pace, ref_pace, abort_after, restart_after, subframe;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic load_files();
    int fd, code;
    $readmemh({dir, "/cur.hex"}, cur_image);
    $readmemh({dir, "/ref.hex"}, ref_image);
    if ($isunknown(cur_image[WORDS-1]) || $isunknown(ref_image[WORDS-1])) begin
      $display("ERROR: image files in %s missing or short", dir);
      $fatal(1);
    end
    fd = $fopen({dir, "/expect.txt"}, "r");
    if (fd == 0) begin
      $display("ERROR: no expect.txt in %s", dir);
      $fatal(1);
    end
    for (int n = 0; n < BLOCKS; n++) begin
      code = $fscanf(fd, "%d %d %d %d %d %d %d", expect_bi[n], expect_bj[n], expect_dx[n], expect_dy[n],
                     expect_tex[n], expect_sad[n], expect_sadq[n]);
      if (code != 7) begin
        $display("ERROR: expect.txt line %0d unreadable", n + 1);
        $fatal(1);
      end
    end
    $fclose(fd);
    fd = $fopen({dir, "/threshold.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d", threshold) != 1) begin
      $display("ERROR: no threshold in %s", dir);
      $fatal(1);
    end
    $fclose(fd);
  endtask

  // LINE BUFFER MODEL

  // Reads return exactly four cycles after the request. Any other cycle
  // carries junk, so a capture on the wrong cycle shows as a mismatch.
  logic [63:0] cur_pipe [4];
  logic [63:0] ref_pipe [4];
  logic [3:0]  cur_pipe_valid = '0, ref_pipe_valid = '0;
  longint      rows_start = 0;
  int          released = 0;
  logic        pacing = 1'b0;

  always @(posedge clk) begin
    cur_pipe_valid <= {cur_pipe_valid[2:0], cur_rd_en};
    ref_pipe_valid <= {ref_pipe_valid[2:0], ref_rd_en};
    cur_pipe[0] <= cur_image[int'(cur_rd_row) * 80 + int'(cur_rd_word)];
    ref_pipe[0] <= ref_image[int'(ref_rd_row) * 80 + int'(ref_rd_word)];
    cur_pipe[1] <= cur_pipe[0];
    ref_pipe[1] <= ref_pipe[0];
    cur_pipe[2] <= cur_pipe[1];
    ref_pipe[2] <= ref_pipe[1];
    cur_pipe[3] <= cur_pipe[2];
    ref_pipe[3] <= ref_pipe[2];
  end

  assign cur_rd_data = cur_pipe_valid[3] ? cur_pipe[3] : {$urandom, $urandom};
  assign ref_rd_data = ref_pipe_valid[3] ? ref_pipe[3] : {$urandom, $urandom};

  // Outside a matched subframe every row is held, so that a matcher that
  // wrongly runs there is seen reading.
  function automatic int rows_at(input int rate);
    longint n;
    if (!pacing) return IMAGE_ROWS;
    if (rate == 0) return IMAGE_ROWS;
    n = (cycle - rows_start) / rate;
    return (n > IMAGE_ROWS) ? IMAGE_ROWS : int'(n);
  endfunction

  always @(posedge clk) begin
    cur_rows <= 10'(rows_at(pace));
    ref_rows <= 10'(rows_at(ref_pace));
  end

  // READ CHECKS

  always @(posedge clk) begin
    if (cur_rd_en) begin
      if (pacing && (int'(cur_rd_row) >= int'(cur_rows) || cur_rd_word > 7'd79))
        fail($sformatf("current read row %0d word %0d with %0d rows held", cur_rd_row, cur_rd_word, cur_rows));
      if (int'(cur_rd_row) < 16 * released)
        fail($sformatf("current read row %0d after release of block row %0d", cur_rd_row, released - 1));
    end
    if (ref_rd_en) begin
      if (pacing && (int'(ref_rd_row) >= int'(ref_rows) || ref_rd_word > 7'd79))
        fail($sformatf("reference read row %0d word %0d with %0d rows held", ref_rd_row, ref_rd_word, ref_rows));
      if (released > 0 && int'(ref_rd_row) < 16 * released - 9)
        fail($sformatf("reference read row %0d after release of block row %0d", ref_rd_row, released - 1));
    end
    // Four-state simulators see any unknown control output after reset
    if (!rst && $isunknown({cur_rd_en, ref_rd_en, mt_blockrow_done, mv_valid}))
      fail("unknown control output");
    if (!rst && ((cur_rd_en && $isunknown({cur_rd_row, cur_rd_word}))
                 || (ref_rd_en && $isunknown({ref_rd_row, ref_rd_word}))
                 || (mv_valid && $isunknown({mv_bi, mv_bj, mv_dx, mv_dy, mv_textured}))))
      fail("unknown address or result");
    if (!pacing && (cur_rd_en || ref_rd_en))
      fail("read outside a matched subframe");
    if (mt_blockrow_done)
      released <= released + 1;
    // The loader must not overwrite the waiting block before the array takes it
    if (dut.cur_token_valid[4] && ((dut.s1_valid && dut.s1_tag[22]) || (dut.s2_valid && dut.s2_tag[22])
        || (dut.ram_valid && dut.ram_tag[22])
        || (dut.s3_valid && dut.s3_tag[22]) || (dut.s4_valid && dut.s4_tag[22])
        || (dut.s5_valid && dut.s5_tag[22]) || (dut.s6_valid && dut.s6_tag[22])
        || (dut.s7_valid && dut.s7_tag[22]) || (dut.s8_valid && dut.s8_tag[22]) || dut.row_control[0][0]))
      fail("current block overwritten before the array loaded it");
    // Refinement must be idle when the search hands over the next block
    if (dut.refine.start && dut.refine.state != 3'd0)
      fail("refinement started while busy");
  end

  // Longest refinement, from its start to its result
  longint refine_began = 0;
  longint refine_longest = 0;

  always @(posedge clk) begin
    if (dut.refine.start)
      refine_began <= cycle;
    if (mv_valid && cycle - refine_began > refine_longest)
      refine_longest <= cycle - refine_began;
  end

  // RESULT CHECKS

  int     results = 0;
  logic   expecting = 1'b0;
  longint row_done_cycle [BLOCK_ROWS];
  longint matched_start = 0;

  // The best integer SAD of each search and the best SAD of the refinement
  // are compared too, so that an arithmetic fault that leaves d unchanged
  // is still seen.
  int searches = 0;

  // WINDOW ERRORS
  // +inject=search, refine or current flips one data bit (+bits=1) or two
  // (+bits=2) of a word right after the loader's +at-th write to bank 2 of
  // the search or refinement copy, or to the first half of the current
  // blocks. A single error must leave every result as the reference gives
  // it. A double error must mark every block whose result it changes, and
  // at most three blocks of one block row.
  string  inject;
  int     inject_bits, inject_at;
  int     inject_writes = 0;
  logic   inject_pending = 1'b0;
  logic   inject_done = 1'b0;
  int     inject_row;
  longint single_pulses = 0, double_pulses = 0;
  int     marked = 0, marked_row = -1;

  function automatic logic [71:0] inject_mask();
    return (inject_bits == 2) ? 72'h10_0000_0020 : 72'h20;
  endfunction

  always @(posedge clk) begin
    if (pacing && expecting && inject != "" && !inject_done && !inject_pending) begin
      if ((inject == "search" && dut.g_bank[2].search_write)
          || (inject == "refine" && dut.g_bank[2].refine_write)
          || (inject == "current" && dut.refine.g_cur_half[0].half_write)) begin
        inject_writes <= inject_writes + 1;
        if (inject_writes + 1 == inject_at) begin
          inject_pending <= 1'b1;
          inject_row <= (inject == "search") ? int'(dut.g_bank[2].search_write_row)
                      : (inject == "refine") ? int'(dut.g_bank[2].refine_write_row)
                      : int'(dut.refine.g_cur_half[0].half_write_row);
        end
      end
    end
    if (pacing && expecting && ecc_single) single_pulses <= single_pulses + 1;
    if (pacing && expecting && ecc_double) double_pulses <= double_pulses + 1;
  end

  always @(negedge clk)
    if (inject_pending && !inject_done) begin
      if (inject == "search")
        dut.g_bank[2].bank.search_copy.words[inject_row] ^= inject_mask();
      else if (inject == "refine")
        dut.g_bank[2].bank.refine_copy.words[inject_row] ^= inject_mask();
      else
        dut.refine.g_cur_half[0].half_store.words[inject_row] ^= inject_mask();
      inject_done = 1'b1;
      $display("injected %0d-bit error at cycle %0d into %s row %0d", inject_bits, cycle, inject, inject_row);
    end

  // With a double error, the results of marked blocks are not compared
  function automatic logic excused(input int n);
    return inject_bits == 2 && !mv_textured && expect_tex[n] != 0;
  endfunction

  always @(posedge clk) begin
    if (expecting && dut.d0_valid && !dut.flush) begin
      if (searches < BLOCKS && int'(dut.d0_sad) != expect_sad[searches] && !(inject_bits == 2 && dut.d0_spoiled))
        fail($sformatf("search %0d: best SAD %0d, expected %0d", searches, dut.d0_sad, expect_sad[searches]));
      searches <= searches + 1;
    end
    if (mv_valid && expecting && results < BLOCKS && int'(dut.refine.best_key[36:21]) != expect_sadq[results]
        && !excused(results))
      fail($sformatf("block %0d: refined SAD %0d, expected %0d", results, dut.refine.best_key[36:21], expect_sadq[results]));
  end

  always @(posedge clk) begin
    if (mv_valid) begin
      if (!expecting || results >= BLOCKS) begin
        fail($sformatf("unexpected result for block %0d,%0d", mv_bi, mv_bj));
      end else begin
        int n;
        n = results;
        if (excused(n)) begin
          marked++;
          if (marked_row >= 0 && marked_row != int'(mv_bj))
            fail($sformatf("block %0d,%0d marked, another block row %0d marked before", mv_bi, mv_bj, marked_row));
          marked_row = int'(mv_bj);
          $display("block %0d,%0d marked by a double error", mv_bi, mv_bj);
        end
        if (int'(mv_bi) != expect_bi[n] || int'(mv_bj) != expect_bj[n]
            || (!excused(n) && (int'($signed(mv_dx)) != expect_dx[n] || int'($signed(mv_dy)) != expect_dy[n]
                                || int'(mv_textured) != expect_tex[n])))
          fail($sformatf("block %0d,%0d: got d=(%0d,%0d) tex %0d, expected block %0d,%0d d=(%0d,%0d) tex %0d",
                         mv_bi, mv_bj, $signed(mv_dx), $signed(mv_dy), mv_textured,
                         expect_bi[n], expect_bj[n], expect_dx[n], expect_dy[n], expect_tex[n]));
        if (expect_bi[n] == 39)
          row_done_cycle[expect_bj[n]] = cycle - matched_start;
        results <= results + 1;
      end
    end
  end

  // SEQUENCE

  task automatic start_subframe(input int index);
    @(posedge clk);
    fe_sf_start <= 1'b1;
    fe_subframe <= 3'(index);
    desc_tex_threshold <= 17'(threshold);
    @(posedge clk);
    fe_sf_start <= 1'b0;
    released = 0;
    rows_start = cycle;
  endtask

  task automatic wait_results(input int count, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (results < count && cycle < deadline)
      @(posedge clk);
    if (results < count)
      fail($sformatf("time-out with %0d of %0d results", results, count));
  endtask

  initial begin
    longint limit, steady, worst, first_row;
    if (!$value$plusargs("dir=%s", dir)) begin
      $display("ERROR: +dir= not given");
      $fatal(1);
    end
    if (!$value$plusargs("pace=%d", pace)) pace = 0;
    if (!$value$plusargs("refpace=%d", ref_pace)) ref_pace = 0;
    if (!$value$plusargs("abort=%d", abort_after)) abort_after = 0;
    if (!$value$plusargs("restart=%d", restart_after)) restart_after = 0;
    if (!$value$plusargs("subframe=%d", subframe)) subframe = 1;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("bits=%d", inject_bits)) inject_bits = 0;
    if (!$value$plusargs("at=%d", inject_at)) inject_at = 1;
    load_files();

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Subframe 0 is not matched
    start_subframe(0);
    repeat (3000) @(posedge clk);

    limit = longint'(BLOCKS) * 400 + 20000 + longint'(IMAGE_ROWS) * (pace > ref_pace ? pace : ref_pace);

    if (abort_after > 0) begin
      pacing = 1'b1;
      expecting = 1'b1;
      start_subframe(subframe);
      matched_start = cycle;
      wait_results(abort_after, limit);
      @(posedge clk);
      fe_abort <= 1'b1;
      @(posedge clk);
      fe_abort <= 1'b0;
      pacing = 1'b0;
      expecting = 1'b0;
      repeat (2000) @(posedge clk);
      results = 0;
      searches = 0;
    end

    // A new subframe start in the middle of a subframe starts over
    if (restart_after > 0) begin
      pacing = 1'b1;
      expecting = 1'b1;
      start_subframe(subframe);
      wait_results(restart_after, limit);
      expecting = 1'b0;
      results = 0;
      searches = 0;
    end

    pacing = 1'b1;
    expecting = 1'b1;
    start_subframe(subframe);
    matched_start = cycle;
    wait_results(BLOCKS, limit);
    repeat (2000) @(posedge clk);
    if (released != BLOCK_ROWS)
      fail($sformatf("%0d block rows released, expected %0d", released, BLOCK_ROWS));

    first_row = row_done_cycle[0];
    worst = 0;
    for (int j = 1; j < BLOCK_ROWS; j++) begin
      steady = row_done_cycle[j] - row_done_cycle[j-1];
      if (steady > worst) worst = steady;
    end
    $display("cycles: first block row %0d, block row period at most %0d, subframe %0d, refinement at most %0d",
             first_row, worst, row_done_cycle[BLOCK_ROWS-1], refine_longest);
    $display("window errors: %0d single and %0d double pulses, %0d blocks marked", single_pulses, double_pulses,
             marked);
    if (inject == "" && (single_pulses != 0 || double_pulses != 0 || marked != 0))
      fail("error pulses or marked blocks without an injected error");
    if (inject != "" && !inject_done)
      fail("the error was never injected");
    if (inject != "" && inject_bits == 1 && (single_pulses == 0 || double_pulses != 0 || marked != 0))
      fail("a single error must be corrected and counted as single only");
    if (inject != "" && inject_bits == 2 && (double_pulses == 0 || single_pulses != 0 || marked == 0 || marked > 3))
      fail("a double error must be counted as double only and mark one to three blocks");
    if (errors != 0)
      $fatal(1, "FAIL %s: %0d errors", dir, errors);
    $display("PASS %s: %0d blocks", dir, results);
    $finish;
  end

endmodule
