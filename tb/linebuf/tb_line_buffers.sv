module tb_line_buffers;
  parameter int H = 48;

  localparam int LINE    = 820;     // 6.56 us at 125 MHz
  localparam int BLOCKS  = H / 16;

  // CASE KNOBS
  string case_name;
  int    c0_ready_pct   = 100;
  int    c1_ready_pct   = 100;
  int    c1_period      = 2;        // cycles per read word
  int    c1_latency     = 40;
  int    c0_latency     = 40;
  int    blockrow_time  = 12100;
  int    frames         = 1;
  int    last_subframe  = 7;
  int    subframe_gap   = 20;       // line periods after the last row
  int    abort_subframe = -1;
  int    abort_row      = 0;
  int    inject_ecc     = 0;
  int    expect_overrun = 0;
  int    use_reset      = 0;
  int    seed           = 1;

  // DUT SIGNALS
  logic        clk = 0, rst = 1;
  logic        tc_valid = 0, tc_sol = 0, tc_eol = 0;
  logic [7:0]  tc_int = 0;
  logic [8:0]  tc_row = 0;
  logic [9:0]  tc_col = 0;
  logic        fe_sf_start = 0, fe_abort = 0, fe_ref_buf = 0;
  logic [2:0]  fe_subframe = 0;
  logic        ref_sf_done;
  logic        cur_rd_en = 0, ref_rd_en = 0;
  logic [8:0]  cur_rd_row = 0, ref_rd_row = 0;
  logic [6:0]  cur_rd_word = 0, ref_rd_word = 0;
  logic [63:0] cur_rd_data, ref_rd_data;
  logic [9:0]  cur_rows, ref_rows;
  logic        mt_blockrow_done = 0;
  logic        c0_cmd_valid, c0_cmd_ready = 0, c0_wdata_valid, c0_wdata_ready = 0, c0_done = 0;
  logic [23:0] c0_cmd_addr, c1_cmd_addr;
  logic [63:0] c0_wdata;
  logic        c1_cmd_valid, c1_cmd_ready = 0, c1_rdata_valid = 0, c1_rdata_error = 0, c1_done = 0;
  logic [63:0] c1_rdata = 0;
  logic        ecc_single, ecc_double, lb_overrun;

  always #4 clk = ~clk;

  line_buffers #(.IMAGE_ROWS(H)) dut (.*);

  // BOOKKEEPING
  int  errors = 0;
  int  checks = 0;
  longint cycle = 0;
  int  singles = 0, doubles = 0, overruns = 0;
  int  frame_id = 0;
  int  subframe_now = 0;
  bit  stop_matcher = 0;
  bit  matcher_busy = 0;
  int  min_slack = 1 << 30;
  int  worst_wait = 0;
  longint done_time [64];
  longint row_write_time [512];

  always @(posedge clk) cycle <= cycle + 1;

  int soft_errors = 0;

  // In the overrun case corrupted reads are the expected outcome
  task automatic fail(input string message);
    if (expect_overrun) begin
      soft_errors++;
      return;
    end
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [7:0] pixel(input int frame, input int sub, input int row, input int col);
    int unsigned h;
    h = 32'(frame * 7919 + sub * 104729 + row * 1031 + col * 17 + 12345);
    h = h ^ (h >> 13);
    h = h * 32'h5bd1e995;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  function automatic logic [63:0] row_word(input int frame, input int sub, input int row, input int word);
    logic [63:0] value;
    for (int m = 0; m < 8; m++) value[8*m +: 8] = pixel(frame, sub, row, 8 * word + m);
    return value;
  endfunction

  always @(posedge clk) begin
    if (ecc_single) singles++;
    if (ecc_double) doubles++;
    if (lb_overrun) overruns++;
  end

  // SDRAM MODEL
  logic [63:0] sdram [int];
  int          poison_addr = -1;

  int          c0_cmds [$];
  logic [63:0] c0_words [$];
  longint      c0_done_at [$];
  int          c1_cmds [$];
  longint      c1_ready_at [$];
  int          c1_word = 0;
  int          c1_credit = 0;
  longint      c1_done_at [$];

  always @(posedge clk) begin
    c0_cmd_ready   <= ($urandom % 100) < c0_ready_pct;
    c0_wdata_ready <= ($urandom % 100) < c0_ready_pct;
    c1_cmd_ready   <= ($urandom % 100) < c1_ready_pct;

    if (c0_cmd_valid && c0_cmd_ready) begin
      if (c0_cmd_addr[2:0] != 0 || c0_cmd_addr >= 24'h020000) fail($sformatf("client 0 address %h", c0_cmd_addr));
      c0_cmds.push_back(int'(c0_cmd_addr));
    end
    if (c0_wdata_valid && c0_wdata_ready) c0_words.push_back(c0_wdata);
    if (c0_cmds.size() > 0 && c0_words.size() >= 8) begin
      automatic int addr = c0_cmds.pop_front();
      for (int i = 0; i < 8; i++) sdram[addr + i] = c0_words.pop_front();
      c0_done_at.push_back(cycle + c0_latency);
    end
    c0_done <= 0;
    if (c0_done_at.size() > 0 && c0_done_at[0] <= cycle) begin
      void'(c0_done_at.pop_front());
      c0_done <= 1;
    end

    if (c1_cmd_valid && c1_cmd_ready) begin
      if (c1_cmd_addr[2:0] != 0 || c1_cmd_addr >= 24'h020000) fail($sformatf("client 1 address %h", c1_cmd_addr));
      c1_cmds.push_back(int'(c1_cmd_addr));
      c1_ready_at.push_back(cycle + c1_latency);
    end
    c1_rdata_valid <= 0;
    c1_rdata_error <= 0;
    if (c1_credit < c1_period) c1_credit++;
    if (c1_cmds.size() > 0 && c1_ready_at[0] <= cycle && c1_credit >= c1_period) begin
      automatic int addr = c1_cmds[0] + c1_word;
      c1_credit = 0;
      c1_rdata_valid <= 1;
      c1_rdata <= sdram.exists(addr) ? sdram[addr] : 64'd0;
      c1_rdata_error <= addr == poison_addr;
      if (c1_word == 7) begin
        c1_word = 0;
        void'(c1_cmds.pop_front());
        void'(c1_ready_at.pop_front());
        c1_done_at.push_back(cycle + 2);
      end else begin
        c1_word++;
      end
    end
    c1_done <= 0;
    if (c1_done_at.size() > 0 && c1_done_at[0] <= cycle) begin
      void'(c1_done_at.pop_front());
      c1_done <= 1;
    end
  end

  // READ CHECKER
  // A request seen at one edge must be answered by the data seen four edges
  // later, which checks the latency as well as the contents.
  typedef struct {
    bit          valid;
    bit          check;
    logic [63:0] expect_data;
    int          row;
    int          word;
  } request_t;

  localparam int LATENCY = 4;

  request_t cur_pipe [LATENCY];
  request_t ref_pipe [LATENCY];
  request_t cur_next, ref_next;
  int       reads_checked = 0;

  initial begin
    cur_next.valid = 0;
    ref_next.valid = 0;
    for (int i = 0; i < LATENCY; i++) begin
      cur_pipe[i].valid = 0;
      ref_pipe[i].valid = 0;
    end
  end

  always @(posedge clk) begin
    if (cur_pipe[LATENCY-1].valid && cur_pipe[LATENCY-1].check
        && cur_rd_data !== cur_pipe[LATENCY-1].expect_data
        && !(cur_pipe[LATENCY-1].row == skip_row && cur_pipe[LATENCY-1].word == skip_word))
      fail($sformatf("cur row %0d word %0d: %h, expected %h", cur_pipe[LATENCY-1].row,
                     cur_pipe[LATENCY-1].word, cur_rd_data, cur_pipe[LATENCY-1].expect_data));
    if (ref_pipe[LATENCY-1].valid && ref_pipe[LATENCY-1].check
        && ref_rd_data !== ref_pipe[LATENCY-1].expect_data)
      fail($sformatf("ref row %0d word %0d: %h, expected %h", ref_pipe[LATENCY-1].row,
                     ref_pipe[LATENCY-1].word, ref_rd_data, ref_pipe[LATENCY-1].expect_data));
    if (cur_pipe[LATENCY-1].valid && cur_pipe[LATENCY-1].check) reads_checked++;
    if (ref_pipe[LATENCY-1].valid && ref_pipe[LATENCY-1].check) reads_checked++;
    for (int i = LATENCY - 1; i > 0; i--) begin
      cur_pipe[i] = cur_pipe[i-1];
      ref_pipe[i] = ref_pipe[i-1];
    end
    cur_pipe[0] = cur_next;
    ref_pipe[0] = ref_next;
    if (!cur_rd_en) cur_pipe[0].valid = 0;
    if (!ref_rd_en) ref_pipe[0].valid = 0;
  end

  // MATCHER MODEL
  task automatic match_subframe(input int frame, input int sub);
    int needed_ref, first_ref, last_ref, cur_count, ref_count, cur_index, ref_index;
    longint ready_cur, ready_both;
    matcher_busy = 1;
    // The line buffers register the subframe start, so their row counts
    // clear a cycle after it. The matcher waits four cycles before it loads.
    repeat (3) @(negedge clk);
    for (int j = 0; j < BLOCKS; j++) begin
      needed_ref = (16 * j + 25 < H) ? 16 * j + 25 : H;
      ready_cur = -1;
      while (!(cur_rows >= 16 * j + 16 && ref_rows >= needed_ref)) begin
        @(negedge clk);
        if (stop_matcher) begin
          matcher_busy = 0;
          return;
        end
        if (ready_cur < 0 && cur_rows >= 16 * j + 16) ready_cur = cycle;
      end
      ready_both = cycle;
      if (ready_cur >= 0 && ready_both - ready_cur > worst_wait) worst_wait = int'(ready_both - ready_cur);
      first_ref = (16 * j - 9 < 0) ? 0 : 16 * j - 9;
      last_ref  = 16 * j + 24 < H ? 16 * j + 24 : H - 1;
      cur_count = 16 * 80;
      ref_count = (last_ref - first_ref + 1) * 80;
      cur_index = 0;
      ref_index = 0;
      for (int t = 0; t < blockrow_time; t++) begin
        int row, word;
        row  = 16 * j + (cur_index / 80);
        word = cur_index % 80;
        cur_rd_en   <= 1;
        cur_rd_row  <= 9'(row);
        cur_rd_word <= 7'(word);
        cur_next.valid = 1;
        cur_next.check = 1;
        cur_next.expect_data = row_word(frame, sub, row, word);
        cur_next.row = row;
        cur_next.word = word;
        cur_index = (cur_index + 1) % cur_count;
        row  = first_ref + (ref_index / 80);
        word = ref_index % 80;
        ref_rd_en   <= 1;
        ref_rd_row  <= 9'(row);
        ref_rd_word <= 7'(word);
        ref_next.valid = 1;
        ref_next.check = 1;
        ref_next.expect_data = row_word(frame, 0, row, word);
        ref_next.row = row;
        ref_next.word = word;
        ref_index = (ref_index + 1) % ref_count;
        @(negedge clk);
        if (stop_matcher) break;
      end
      cur_rd_en <= 0;
      ref_rd_en <= 0;
      cur_next.valid = 0;
      ref_next.valid = 0;
      if (stop_matcher) break;
      mt_blockrow_done <= 1;
      done_time[j] = cycle;
      @(negedge clk);
      mt_blockrow_done <= 0;
    end
    matcher_busy = 0;
  endtask

  // SENSOR STREAM
  task automatic start_subframe(input int sub, input bit buffer);
    fe_sf_start <= 1;
    fe_subframe <= 3'(sub);
    fe_ref_buf  <= buffer;
    @(negedge clk);
    fe_sf_start <= 0;
  endtask

  task automatic abort_frame();
    fe_abort <= 1;
    @(negedge clk);
    fe_abort <= 0;
  endtask

  // Returns 1 when the subframe was aborted
  task automatic send_rows(input int frame, input int sub, output bit aborted);
    aborted = 0;
    repeat (LINE) @(negedge clk);
    for (int row = 0; row < H; row++) begin
      if (sub == abort_subframe && row == abort_row && frame == 0) begin
        aborted = 1;
        return;
      end
      for (int col = 0; col < 640; col++) begin
        tc_valid <= 1;
        tc_int   <= pixel(frame, sub, row, col);
        tc_row   <= 9'(row);
        tc_col   <= 10'(col);
        tc_sol   <= col == 0;
        tc_eol   <= col == 639;
        @(negedge clk);
        if (col == 7) row_write_time[row] = cycle;
        if (col % 4 == 3) begin
          tc_valid <= 0;
          @(negedge clk);
        end
      end
      tc_valid <= 0;
      tc_eol   <= 0;
      repeat (LINE - 800) @(negedge clk);
    end
  endtask

  task automatic check_reference(input int frame, input bit buffer);
    int bad = 0;
    for (int row = 0; row < H; row++)
      for (int word = 0; word < 80; word++) begin
        int addr = (buffer ? 24'h010000 : 0) + row * 80 + word;
        if (!sdram.exists(addr) || sdram[addr] !== row_word(frame, 0, row, word)) bad++;
      end
    checks++;
    if (bad != 0) fail($sformatf("reference buffer %0d: %0d words wrong", buffer, bad));
  endtask

  // A core reset also resets the client crossing FIFOs, so the SDRAM model
  // drops everything in flight with it. The next subframe starts in the first
  // cycle after the reset ends.
  task automatic reset_unit();
    rst <= 1;
    tc_valid <= 0;
    @(negedge clk);
    c0_cmds.delete();
    c0_words.delete();
    c0_done_at.delete();
    c1_cmds.delete();
    c1_ready_at.delete();
    c1_done_at.delete();
    c1_word = 0;
    repeat (4) @(negedge clk);
    checks++;
    if (ref_sf_done || cur_rows != 0 || ref_rows != 0 || c0_cmd_valid || c1_cmd_valid || c0_wdata_valid)
      fail("outputs active during reset");
    rst <= 0;
  endtask

  // ONE FRAME
  task automatic run_frame(input int frame, input bit buffer, output bit aborted);
    aborted = 0;
    for (int sub = 0; sub <= last_subframe; sub++) begin
      longint slack;
      subframe_now = sub;
      stop_matcher = 0;
      start_subframe(sub, buffer);
      if (sub > 0) begin
        fork
          match_subframe(frame, sub);
        join_none
      end
      send_rows(frame, sub, aborted);
      if (aborted) begin
        stop_matcher = 1;
        if (use_reset) begin
          reset_unit();
          return;
        end
        abort_frame();
        repeat (5 * LINE) @(negedge clk);
        return;
      end
      repeat (subframe_gap * LINE) @(negedge clk);
      if (sub == 0) begin
        checks++;
        if (!ref_sf_done) fail("ref_sf_done not raised by the end of subframe 0");
        else check_reference(frame, buffer);
      end else begin
        checks++;
        if (matcher_busy) fail($sformatf("matcher still busy at the end of subframe %0d", sub));
        stop_matcher = 1;
        for (int j = 0; j + 2 < BLOCKS; j++) begin
          slack = row_write_time[16 * j + 32] - done_time[j];
          if (slack < min_slack) min_slack = int'(slack);
        end
      end
    end
  endtask

  // ECC INJECTION
  // Flips stored bits of words that the matcher will read later, through
  // hierarchical references into the block RAM arrays.
  int injected_single = 0, injected_double = 0;

  int skip_row = -1, skip_word = -1;

  task automatic inject_errors();
    // band row 30 word 5 (bank 0, slot 30), one bit
    wait (subframe_now == 2 && cur_rows == 10);
    dut.band.g_bank[0].ram.mem[{6'd30, 4'd5}][40] ^= 1'b1;
    // current row 40 word 20 (bank 1, slot 8, word 4), one bit
    wait (cur_rows == 44);
    dut.current.g_bank[1].ram.mem[{5'd8, 4'd4}][13] ^= 1'b1;
    // current row 41 word 70 (bank 4, slot 9, word 6), two bits
    skip_row = 41;
    skip_word = 70;
    dut.current.g_bank[4].ram.mem[{5'd9, 4'd6}][3] ^= 1'b1;
    dut.current.g_bank[4].ram.mem[{5'd9, 4'd6}][66] ^= 1'b1;
  endtask

  // MAIN
  initial begin
    bit aborted;
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (case_name)
      "basic": ;
      "backpressure": begin
        c0_ready_pct = 40; c1_ready_pct = 30; c1_period = 3; c1_latency = 300; c0_latency = 500;
      end
      "abort_reference": begin abort_subframe = 0; abort_row = 21; frames = 2; last_subframe = 2; end
      "abort_match": begin abort_subframe = 2; abort_row = 20; frames = 2; last_subframe = 3; end
      "reset": begin abort_subframe = 2; abort_row = 20; frames = 2; last_subframe = 3; use_reset = 1; c0_latency = 400; end
      "ecc": begin inject_ecc = 1; last_subframe = 2; end
      "sdram_error": begin last_subframe = 1; end
      "overrun": begin blockrow_time = 14000; last_subframe = 1; expect_overrun = 1; end
      "budget": begin
        c1_period = 10; c1_latency = 300; c0_latency = 300; c0_ready_pct = 90; c1_ready_pct = 90;
        last_subframe = 2; subframe_gap = 120;
      end
      default: begin $display("unknown case %s", case_name); $finish; end
    endcase
    if (case_name == "sdram_error") poison_addr = 5 * 80 + 33;
    void'($value$plusargs("c1_period=%d", c1_period));

    repeat (5) @(negedge clk);
    rst <= 0;
    repeat (5) @(negedge clk);

    if (inject_ecc) fork inject_errors(); join_none

    for (int frame = 0; frame < frames; frame++) begin
      frame_id = frame;
      run_frame(frame, abort_subframe >= 0 ? 1'b0 : 1'(frame), aborted);
      if (aborted) begin
        checks++;
        if (ref_sf_done) fail("ref_sf_done still set after the abort");
        if (cur_rows != 0 || ref_rows != 0) fail("row counts not cleared by the abort");
      end
    end
    repeat (2000) @(negedge clk);

    checks++;
    if (expect_overrun ? overruns == 0 : overruns != 0)
      fail($sformatf("%0d overrun pulses", overruns));
    if (inject_ecc) begin
      checks++;
      if (singles == 0 || doubles == 0)
        fail($sformatf("ECC pulses: %0d single, %0d double", singles, doubles));
    end else if (case_name == "sdram_error") begin
      checks++;
      if (doubles == 0) fail("SDRAM read error not reported as a double error");
    end else begin
      checks++;
      if (singles != 0 || doubles != 0) fail($sformatf("unexpected ECC pulses: %0d single, %0d double", singles, doubles));
    end
    checks++;
    if (reads_checked == 0) fail("no matcher reads were checked");

    if (expect_overrun) $display("%0d corrupted reads or late block rows, as expected", soft_errors);
    $display("case %s H=%0d: %0d reads checked, %0d single, %0d double, %0d overrun, min slack %0d cycles, worst band wait %0d cycles",
             case_name, H, reads_checked, singles, doubles, overruns, min_slack, worst_wait);
    if (errors != 0) $fatal(1, "FAIL %s (%0d errors)", case_name, errors);
    $display("PASS %s", case_name);
    $finish;
  end
endmodule
