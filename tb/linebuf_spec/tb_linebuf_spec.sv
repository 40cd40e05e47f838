// Line buffer testbench written from the line buffer and unit notes.
`timescale 1ns/1ps
module tb_linebuf_spec;
  parameter int H = 48;
  localparam int W = 640;
  localparam int WORDS = W / 8;
  localparam int REF_BASE = 24'h010000;   // reference buffer r at r * 0x010000

  logic clk = 1'b0, rst = 1'b1;
  always #4.0 clk = ~clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic        tc_valid = 0, tc_sol = 0, tc_eol = 0;
  logic [7:0]  tc_int = 0;
  logic [8:0]  tc_row = 0;
  logic [9:0]  tc_col = 0;
  logic        fe_sf_start = 0, fe_abort = 0, fe_ref_buf = 0;
  logic [2:0]  fe_subframe = 0;
  logic        ref_sf_done;
  logic        cur_rd_en = 0, ref_rd_en = 0, mt_blockrow_done = 0;
  logic [8:0]  cur_rd_row = 0, ref_rd_row = 0;
  logic [6:0]  cur_rd_word = 0, ref_rd_word = 0;
  logic [63:0] cur_rd_data, ref_rd_data;
  logic [9:0]  cur_rows, ref_rows;
  logic        c0_cmd_valid, c0_cmd_ready = 0, c0_wdata_valid, c0_wdata_ready = 0, c0_done = 0;
  logic [23:0] c0_cmd_addr, c1_cmd_addr;
  logic [63:0] c0_wdata, c1_rdata = 0;
  logic        c1_cmd_valid, c1_cmd_ready = 0, c1_rdata_valid = 0, c1_rdata_error = 0, c1_done = 0;
  logic        ecc_single, ecc_double, lb_overrun;

  line_buffers #(.IMAGE_ROWS(H)) dut (
    .clk(clk), .rst(rst),
    .tc_valid(tc_valid), .tc_int(tc_int), .tc_row(tc_row), .tc_col(tc_col), .tc_sol(tc_sol), .tc_eol(tc_eol),
    .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort), .fe_ref_buf(fe_ref_buf),
    .ref_sf_done(ref_sf_done),
    .cur_rd_en(cur_rd_en), .cur_rd_row(cur_rd_row), .cur_rd_word(cur_rd_word), .cur_rd_data(cur_rd_data),
    .ref_rd_en(ref_rd_en), .ref_rd_row(ref_rd_row), .ref_rd_word(ref_rd_word), .ref_rd_data(ref_rd_data),
    .cur_rows(cur_rows), .ref_rows(ref_rows), .mt_blockrow_done(mt_blockrow_done),
    .c0_cmd_valid(c0_cmd_valid), .c0_cmd_ready(c0_cmd_ready), .c0_cmd_addr(c0_cmd_addr),
    .c0_wdata_valid(c0_wdata_valid), .c0_wdata_ready(c0_wdata_ready), .c0_wdata(c0_wdata), .c0_done(c0_done),
    .c1_cmd_valid(c1_cmd_valid), .c1_cmd_ready(c1_cmd_ready), .c1_cmd_addr(c1_cmd_addr),
    .c1_rdata_valid(c1_rdata_valid), .c1_rdata(c1_rdata), .c1_rdata_error(c1_rdata_error), .c1_done(c1_done),
    .ecc_single(ecc_single), .ecc_double(ecc_double), .lb_overrun(lb_overrun));

  int errors = 0;
  string case_name;
  function automatic void fail(input string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t ns: %s", $time, what);
  endfunction

  // IMAGE
  // The intensity of pixel (x, y) of subframe k in frame f, a fixed hash.
  int frame_id = 0;
  function automatic logic [7:0] pixel(input int frame, input int subframe, input int y, input int x);
    /* verilator no_inline_task */
    logic [31:0] h = 32'(frame * 977 + subframe * 7919 + y * 1031 + x * 17 + 12345);
    h ^= h >> 13;
    h *= 32'h5bd1e995;
    h ^= h >> 15;
    return h[7:0];
  endfunction

  function automatic logic [63:0] image_word(input int frame, input int subframe, input int y, input int w);
    /* verilator no_inline_task */
    logic [63:0] word;
    for (int m = 0; m < 8; m++) word[8*m +: 8] = pixel(frame, subframe, y, 8 * w + m);
    return word;
  endfunction

  // SDRAM CLIENTS
  // Client 0 takes a command and 8 words, stores them and gives done after a
  // latency. Client 1 answers each command with 8 words after a latency.
  logic [63:0] sdram [int unsigned];
  bit          poison [int unsigned];     // words that client 1 returns with rdata_error
  int          ready_percent = 60;
  int          latency_min = 20, latency_max = 80;
  int unsigned c0_cmds [$];
  logic [63:0] c0_words [$];
  int          c0_done_at [$];
  typedef struct { int at; int unsigned address; } read_t;
  read_t       c1_reads [$];
  int          c1_beat = 0;
  int          c0_bursts = 0, c1_bursts = 0;
  bit          sdram_stop = 1'b0;          // client 1 returns nothing while set

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  always @(posedge clk) begin
    if (c0_cmd_valid && c0_cmd_ready) begin
      if (c0_cmd_addr[2:0] != 0) fail($sformatf("client 0 address %06h not on a burst", c0_cmd_addr));
      c0_cmds.push_back(c0_cmd_addr);
    end
    if (c0_wdata_valid && c0_wdata_ready) c0_words.push_back(c0_wdata);
    if (c0_cmds.size() != 0 && c0_words.size() >= 8) begin
      int unsigned address;
      address = c0_cmds.pop_front();
      for (int k = 0; k < 8; k++) sdram[address + k] = c0_words.pop_front();
      c0_done_at.push_back(cycle + $urandom_range(latency_min, latency_max));
      c0_bursts++;
    end
    c0_done <= 1'b0;
    if (c0_done_at.size() != 0 && c0_done_at[0] <= cycle) begin
      void'(c0_done_at.pop_front());
      c0_done <= 1'b1;
    end
    c0_cmd_ready <= chance(ready_percent);
    c0_wdata_ready <= chance(ready_percent);

    if (c1_cmd_valid && c1_cmd_ready) begin
      read_t read;
      if (c1_cmd_addr[2:0] != 0) fail($sformatf("client 1 address %06h not on a burst", c1_cmd_addr));
      read.at = cycle + $urandom_range(latency_min, latency_max);
      read.address = c1_cmd_addr;
      c1_reads.push_back(read);
      c1_bursts++;
    end
    c1_cmd_ready <= chance(ready_percent) && c1_reads.size() < 8;
    c1_rdata_valid <= 1'b0;
    c1_done <= 1'b0;
    c1_rdata_error <= 1'b0;
    if (!sdram_stop && c1_reads.size() != 0 && c1_reads[0].at <= cycle) begin
      int unsigned address;
      address = c1_reads[0].address + c1_beat;
      c1_rdata_valid <= 1'b1;
      c1_rdata <= sdram.exists(address) ? sdram[address] : 64'd0;
      c1_rdata_error <= poison.exists(address);
      c1_done <= c1_beat == 7;
      if (c1_beat == 7) begin
        void'(c1_reads.pop_front());
        c1_beat = 0;
      end else c1_beat++;
    end
    if (rst) begin
      c0_cmds.delete(); c0_words.delete(); c0_done_at.delete(); c1_reads.delete(); c1_beat = 0;
    end
  end

  // SENSOR STREAM
  // Beats are given one per cycle from a queue, so the ports change like
  // registers. A beat is a pixel, an idle cycle or a control pulse.
  typedef enum { IDLE, PIXEL, SF_START, ABORT } beat_kind_t;
  typedef struct { beat_kind_t kind; int row; int col; logic [7:0] value; int subframe; } beat_t;
  beat_t beats [$];

  always @(posedge clk) begin
    tc_valid <= 1'b0;
    tc_sol <= 1'b0;
    tc_eol <= 1'b0;
    fe_sf_start <= 1'b0;
    fe_abort <= 1'b0;
    if (beats.size() != 0) begin
      beat_t beat;
      beat = beats.pop_front();
      case (beat.kind)
        PIXEL: begin
          tc_valid <= 1'b1;
          tc_int <= beat.value;
          tc_row <= 9'(beat.row);
          tc_col <= 10'(beat.col);
          tc_sol <= beat.col == 0;
          tc_eol <= beat.col == W - 1;
        end
        SF_START: begin
          fe_sf_start <= 1'b1;
          fe_subframe <= 3'(beat.subframe);
        end
        ABORT: fe_abort <= 1'b1;
        default: ;
      endcase
    end
  end

  // A row at 4 pixels in 5 cycles, 820 cycles in all.
  task automatic queue_row(input int frame, input int subframe, input int y);
    beat_t beat;
    for (int x = 0; x < W; x++) begin
      beat.kind = PIXEL;
      beat.row = y;
      beat.col = x;
      beat.value = pixel(frame, subframe, y, x);
      beats.push_back(beat);
      if (x % 4 == 3) begin
        beat.kind = IDLE;
        beats.push_back(beat);
      end
    end
    beat.kind = IDLE;
    repeat (20) beats.push_back(beat);
  endtask

  task automatic queue_control(input beat_kind_t kind, input int subframe = 0);
    beat_t beat;
    beat.kind = kind;
    beat.subframe = subframe;
    beats.push_back(beat);
  endtask

  task automatic queue_idle(input int cycles);
    beat_t beat;
    beat.kind = IDLE;
    repeat (cycles) beats.push_back(beat);
  endtask

  // MATCHER STAND-IN
  // Reads are given one per cycle from a queue and checked exactly 4 cycles
  // later. A release entry pulses mt_blockrow_done.
  typedef struct { bit release_row; bit reference; int row; int word; logic [63:0] data; bit check; } request_t;
  request_t requests [$];
  request_t in_flight [$];
  int       reads_checked = 0;
  int       single_pulses = 0, double_pulses = 0, overrun_pulses = 0;

  always @(posedge clk) begin
    if (ecc_single) single_pulses++;
    if (ecc_double) double_pulses++;
    if (lb_overrun) overrun_pulses++;
  end

  logic [3:0] cur_pipe = 0, ref_pipe = 0;
  request_t   cur_line [5], ref_line [5];   // [0] is set as the request is driven

  always @(posedge clk) begin
    // the read issued four edges ago is due now
    if (cur_pipe[3] && cur_line[4].check) begin
      reads_checked++;
      if (cur_rd_data !== cur_line[4].data)
        fail($sformatf("current row %0d word %0d read %h, expected %h", cur_line[4].row, cur_line[4].word,
                       cur_rd_data, cur_line[4].data));
    end
    if (ref_pipe[3] && ref_line[4].check) begin
      reads_checked++;
      if (ref_rd_data !== ref_line[4].data)
        fail($sformatf("band row %0d word %0d read %h, expected %h", ref_line[4].row, ref_line[4].word,
                       ref_rd_data, ref_line[4].data));
    end
    cur_pipe <= {cur_pipe[2:0], cur_rd_en};
    ref_pipe <= {ref_pipe[2:0], ref_rd_en};
    for (int i = 4; i > 0; i--) begin
      cur_line[i] = cur_line[i - 1];
      ref_line[i] = ref_line[i - 1];
    end

    cur_rd_en <= 1'b0;
    ref_rd_en <= 1'b0;
    mt_blockrow_done <= 1'b0;
    if (requests.size() != 0) begin
      request_t request;
      request = requests.pop_front();
      if (request.release_row) mt_blockrow_done <= 1'b1;
      else if (request.reference) begin
        ref_rd_en <= 1'b1;
        ref_rd_row <= 9'(request.row);
        ref_rd_word <= 7'(request.word);
        ref_line[0] = request;
      end else begin
        cur_rd_en <= 1'b1;
        cur_rd_row <= 9'(request.row);
        cur_rd_word <= 7'(request.word);
        cur_line[0] = request;
      end
    end
  end

  task automatic request_read(input bit reference, input int row, input int word, input logic [63:0] data,
                              input bit check = 1'b1);
    request_t request;
    request.release_row = 1'b0;
    request.reference = reference;
    request.row = row;
    request.word = word;
    request.data = data;
    request.check = check;
    requests.push_back(request);
  endtask

  task automatic request_release();
    request_t request;
    request.release_row = 1'b1;
    requests.push_back(request);
  endtask

  function automatic int min_int(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Words planted with an error are left out of the random reads.
  bit skip_word [string];
  function automatic string word_key(input bit reference, input int row, input int word);
    return $sformatf("%0d/%0d/%0d", reference, row, word);
  endfunction

  // Block row j waits for its rows, reads a spread of current and band
  // words, and releases. hold_row stops before releasing that block row.
  int hold_row = -1;
  int reads_per_row = 160;
  task automatic match_subframe(input int frame, input int subframe);
    for (int j = 0; j < H / 16; j++) begin
      int top = max_int(0, 16 * j - 9), bottom = min_int(H - 1, 16 * j + 24);
      while (!(cur_rows >= 10'(16 * j + 16) && ref_rows >= 10'(min_int(H, 16 * j + 25)))) @(posedge clk);
      for (int n = 0; n < reads_per_row; n++) begin
        int row = 16 * j + $urandom_range(0, 15), word = $urandom_range(0, WORDS - 1);
        if (!skip_word.exists(word_key(0, row, word)))
          request_read(1'b0, row, word, image_word(frame, subframe, row, word));
        row = $urandom_range(top, bottom);
        word = $urandom_range(0, WORDS - 1);
        if (!skip_word.exists(word_key(1, row, word)))
          request_read(1'b1, row, word, image_word(frame, 0, row, word));
      end
      // band edges of the block row, every word
      for (int word = 0; word < WORDS; word++) begin
        if (!skip_word.exists(word_key(1, top, word))) request_read(1'b1, top, word, image_word(frame, 0, top, word));
        if (!skip_word.exists(word_key(1, bottom, word)))
          request_read(1'b1, bottom, word, image_word(frame, 0, bottom, word));
      end
      while (requests.size() != 0) @(posedge clk);
      repeat (4) @(posedge clk);
      if (j == hold_row) return;
      request_release();
    end
  endtask

  // FRAMES
  // One subframe: its header, its rows, and the matcher for subframes 1 to 7.
  bit verbose = 1'b0;

  // The row counts belong to the old subframe until the header is taken.
  task automatic wait_started();
    @(posedge clk iff fe_sf_start);
    repeat (4) @(posedge clk);
  endtask
  task automatic run_subframe(input int frame, input int subframe, input int gap);
    if (verbose) $display("%0t ns: frame %0d subframe %0d, cur_rows %0d ref_rows %0d ref_sf_done %b", $time, frame,
                          subframe, cur_rows, ref_rows, ref_sf_done);
    queue_control(SF_START, subframe);
    queue_idle(40);
    for (int y = 0; y < H; y++) queue_row(frame, subframe, y);
    wait_started();
    if (subframe != 0) match_subframe(frame, subframe);
    while (beats.size() != 0) @(posedge clk);
    repeat (gap) @(posedge clk);
  endtask

  // The reference of a frame in SDRAM, word by word.
  function automatic void check_reference(input int frame, input int buffer);
    int bad = 0;
    for (int y = 0; y < H; y++)
      for (int w = 0; w < WORDS; w++) begin
        int unsigned address = buffer * REF_BASE + y * WORDS + w;
        logic [63:0] got = sdram.exists(address) ? sdram[address] : 64'hx;
        if (got !== image_word(frame, 0, y, w)) begin
          if (bad < 5) fail($sformatf("reference word %06h (row %0d word %0d) is %h, expected %h", address, y, w,
                                      got, image_word(frame, 0, y, w)));
          bad++;
        end
      end
    if (bad != 0) fail($sformatf("%0d reference words wrong in SDRAM", bad));
  endfunction

  task automatic wait_ref_done(input int limit);
    int waited = 0;
    while (!ref_sf_done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!ref_sf_done) fail("ref_sf_done did not rise after subframe 0");
  endtask

  task automatic run_frame(input int frame, input int buffer, input int subframes = 8);
    fe_ref_buf <= buffer[0];
    run_subframe(frame, 0, 200);
    wait_ref_done(20000);
    check_reference(frame, buffer);
    for (int k = 1; k < subframes; k++) run_subframe(frame, k, 3000);
  endtask

  task automatic start_up();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
  endtask

  function automatic void expect_quiet();
    if (single_pulses != 0 || double_pulses != 0)
      fail($sformatf("ecc pulses without errors: %0d single, %0d double", single_pulses, double_pulses));
    if (overrun_pulses != 0) fail($sformatf("%0d lb_overrun pulses", overrun_pulses));
  endfunction

  // CASES
  task automatic case_frames();
    start_up();
    run_frame(1, 0);
    run_frame(2, 1);
    expect_quiet();
    $display("frames: %0d reads checked, %0d write and %0d read bursts", reads_checked, c0_bursts, c1_bursts);
  endtask

  task automatic case_backpressure();
    ready_percent = 30;
    latency_min = 200;
    latency_max = 400;
    case_frames();
  endtask

  // Errors planted in both stores and one band word poisoned by client 1.
  task automatic flip_current(input int row, input int word, input logic [71:0] mask);
    int address = (row % 32) * 16 + word % 16;
    case (word / 16)
      0: dut.current.g_bank[0].ram.mem[address] ^= mask;
      1: dut.current.g_bank[1].ram.mem[address] ^= mask;
      2: dut.current.g_bank[2].ram.mem[address] ^= mask;
      3: dut.current.g_bank[3].ram.mem[address] ^= mask;
      default: dut.current.g_bank[4].ram.mem[address] ^= mask;
    endcase
  endtask

  task automatic flip_band(input int row, input int word, input logic [71:0] mask);
    int address = (row % 64) * 16 + word % 16;
    case (word / 16)
      0: dut.band.g_bank[0].ram.mem[address] ^= mask;
      1: dut.band.g_bank[1].ram.mem[address] ^= mask;
      2: dut.band.g_bank[2].ram.mem[address] ^= mask;
      3: dut.band.g_bank[3].ram.mem[address] ^= mask;
      default: dut.band.g_bank[4].ram.mem[address] ^= mask;
    endcase
  endtask

  task automatic case_ecc();
    int frame = 3;
    start_up();
    fe_ref_buf <= 1'b0;
    skip_word[word_key(0, 20, 5)] = 1;
    skip_word[word_key(0, 21, 37)] = 1;
    skip_word[word_key(1, 10, 70)] = 1;
    skip_word[word_key(1, 11, 18)] = 1;
    skip_word[word_key(1, 12, 44)] = 1;
    poison[REF_BASE * 0 + 12 * WORDS + 44] = 1;
    run_subframe(frame, 0, 200);
    wait_ref_done(20000);
    check_reference(frame, 0);
    // Subframe 1 with the errors set once the rows are in place and before
    // the reads of block row 1.
    queue_control(SF_START, 1);
    queue_idle(40);
    for (int y = 0; y < H; y++) queue_row(frame, 1, y);
    wait_started();
    hold_row = 0;
    match_subframe(frame, 1);
    while (cur_rows < 10'd32) @(posedge clk);
    repeat (900) @(posedge clk);
    flip_current(20, 5, 72'h1 << 13);
    flip_current(21, 37, (72'h1 << 2) | (72'h1 << 50));
    flip_band(10, 70, 72'h1 << 66);
    flip_band(11, 18, (72'h1 << 0) | (72'h1 << 64));
    single_pulses = 0;
    double_pulses = 0;
    request_read(1'b0, 20, 5, image_word(frame, 1, 20, 5));
    request_read(1'b0, 21, 37, 64'h0, 1'b0);
    request_read(1'b1, 10, 70, image_word(frame, 0, 10, 70));
    request_read(1'b1, 11, 18, 64'h0, 1'b0);
    request_read(1'b1, 12, 44, 64'h0, 1'b0);
    while (requests.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    if (single_pulses != 2) fail($sformatf("%0d ecc_single pulses for 2 corrected reads", single_pulses));
    if (double_pulses != 3) fail($sformatf("%0d ecc_double pulses for 3 uncorrectable reads", double_pulses));
    $display("ecc: %0d single and %0d double pulses", single_pulses, double_pulses);
    request_release();
    hold_row = -1;
    for (int j = 1; j < H / 16; j++) begin
      while (!(cur_rows >= 10'(16 * j + 16) && ref_rows >= 10'(min_int(H, 16 * j + 25)))) @(posedge clk);
      request_release();
    end
    while (beats.size() != 0) @(posedge clk);
  endtask

  // The matcher holds block row 0 of subframe 1, so row 32 overwrites a row
  // that is still needed.
  task automatic case_overrun();
    start_up();
    fe_ref_buf <= 1'b0;
    run_subframe(4, 0, 200);
    wait_ref_done(20000);
    hold_row = 0;
    run_subframe(4, 1, 100);
    if (overrun_pulses == 0) fail("no lb_overrun with block row 0 held past row 32");
    $display("overrun: %0d lb_overrun pulses", overrun_pulses);
  endtask

  // Abort in subframe 0 and in subframe 2, each followed by a whole frame.
  task automatic case_abort();
    start_up();
    fe_ref_buf <= 1'b0;
    queue_control(SF_START, 0);
    queue_idle(40);
    for (int y = 0; y < 21; y++) queue_row(5, 0, y);
    queue_control(ABORT);
    while (beats.size() != 0) @(posedge clk);
    repeat (500) @(posedge clk);
    if (ref_sf_done) fail("ref_sf_done high after an abort in subframe 0");
    run_frame(6, 1);

    fe_ref_buf <= 1'b0;
    run_subframe(7, 0, 200);
    wait_ref_done(20000);
    run_subframe(7, 1, 3000);
    queue_control(SF_START, 2);
    queue_idle(40);
    for (int y = 0; y < 20; y++) queue_row(7, 2, y);
    wait_started();
    hold_row = 0;
    match_subframe(7, 2);
    hold_row = -1;
    queue_control(ABORT);
    while (beats.size() != 0) @(posedge clk);
    repeat (500) @(posedge clk);
    requests.delete();
    run_frame(8, 0);
    expect_quiet();
  endtask

  // A reset mid-subframe, and a new frame whose header comes in the first
  // cycle after the release.
  task automatic case_reset();
    start_up();
    fe_ref_buf <= 1'b0;
    run_subframe(9, 0, 200);
    wait_ref_done(20000);
    queue_control(SF_START, 1);
    queue_idle(40);
    for (int y = 0; y < 20; y++) queue_row(9, 1, y);
    wait_started();
    hold_row = 0;
    match_subframe(9, 1);
    hold_row = -1;
    while (beats.size() > 3000) @(posedge clk);
    @(posedge clk);
    rst <= 1'b1;
    beats.delete();
    requests.delete();
    repeat (3) @(posedge clk);
    queue_control(SF_START, 0);
    rst <= 1'b0;
    queue_idle(40);
    fe_ref_buf <= 1'b1;
    for (int y = 0; y < H; y++) queue_row(10, 0, y);
    while (beats.size() != 0) @(posedge clk);
    wait_ref_done(20000);
    check_reference(10, 1);
    for (int k = 1; k < 3; k++) run_subframe(10, k, 3000);
  endtask

  initial begin
    #40ms;
    fail("simulation time limit");
    $display("RESULT %s fail (%0d errors)", case_name, errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "frames";
    verbose = $test$plusargs("verbose");
    case (case_name)
      "frames":       case_frames();
      "backpressure": case_backpressure();
      "ecc":          case_ecc();
      "overrun":      case_overrun();
      "abort":        case_abort();
      "reset":        case_reset();
      default:        fail({"unknown case ", case_name});
    endcase
    repeat (10) @(posedge clk);
    $display("RESULT %s %s (%0d errors)", case_name, errors == 0 ? "pass" : "fail", errors);
    $finish;
  end
endmodule
