// Testbench of tap_correct against the tap correction and intensity rules.
module tb_tap_correct;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH   = 640;
  localparam int LATENCY = 10;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // +break=golden rounds the golden model the wrong way, to show the check fails
  string break_mode;
  initial if (!$value$plusargs("break=%s", break_mode)) break_mode = "";

  // GOLDEN MODEL
  function automatic int golden_tap(input int raw, input int offset, input int gain_delta,
                                    input int sat_level);
    int value;
    if (raw >= sat_level) return 4095;
    value = (raw - offset) * (2048 + gain_delta);
    if (break_mode == "golden") value = value + 2047;
    else                        value = value + 1024;
    value = value >>> 11;
    if (value < 0)    return 0;
    if (value > 4094) return 4094;
    return value;
  endfunction

  function automatic int golden_intensity(input int a, input int b, input int shift);
    int sum;
    sum = (a + b) >> shift;
    return (sum > 255) ? 255 : sum;
  endfunction

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic        px_valid = 0, px_sol = 0, px_eol = 0;
  logic [11:0] px_tap_a = 0, px_tap_b = 0;
  logic [9:0]  px_col = 0;
  logic [8:0]  px_row = 0;
  logic        line_end = 0, line_end_error = 0;
  logic [8:0]  line_end_row = 0;
  logic        hdr_valid = 0, hdr_error = 0;
  logic [2:0]  hdr_subframe = 0;
  logic [11:0] hdr_frame = 0;
  logic        rx_aligned = 1;
  logic        fe_abort = 0;
  logic [2:0]  fe_subframe = 0;
  logic        desc_tap_bank = 0;
  logic [11:0] desc_sat_level = 12'd4094;
  logic [23:0] desc_ishift = {8{3'd5}};
  logic        tbl_wr_en = 0;
  logic [12:0] tbl_wr_addr = 0;
  logic [11:0] tbl_wr_data = 0;
  logic        tbl_wr_refused;
  logic [15:0] tbl_refused_count;
  logic        tbl_rd_en = 0;
  logic [12:0] tbl_rd_addr = 0;
  logic        tbl_rd_valid, tbl_rd_error;
  logic [11:0] tbl_rd_data;
  logic        ecc_single, ecc_double;
  logic        tc_valid, tc_sol, tc_eol, tc_line_end, tc_line_end_error;
  logic        tc_hdr_valid, tc_hdr_error, tc_rx_aligned;
  logic [11:0] tc_a, tc_b, tc_hdr_frame;
  logic [7:0]  tc_int;
  logic [9:0]  tc_col;
  logic [8:0]  tc_row, tc_line_end_row;
  logic [2:0]  tc_hdr_subframe;

  tap_correct dut (.*);

  // TABLE SHADOW
  // offset or gain of each bank, tap and column, as the host last wrote it
  int table_offset [2][2][WIDTH];
  int table_gain   [2][2][WIDTH];

  initial
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 2; t++)
        for (int x = 0; x < WIDTH; x++) begin
          table_offset[b][t][x] = 0;
          table_gain[b][t][x]   = 0;
        end

  function automatic logic [17:0] ram_word(input int ram, input int address);
    case (ram)
      0: return dut.g_ram[0].u_ram.mem[address];
      1: return dut.g_ram[1].u_ram.mem[address];
      2: return dut.g_ram[2].u_ram.mem[address];
      3: return dut.g_ram[3].u_ram.mem[address];
      4: return dut.g_ram[4].u_ram.mem[address];
      5: return dut.g_ram[5].u_ram.mem[address];
      6: return dut.g_ram[6].u_ram.mem[address];
      default: return dut.g_ram[7].u_ram.mem[address];
    endcase
  endfunction

  task automatic flip_bits(input int ram, input int address, input logic [17:0] mask);
    case (ram)
      0: dut.g_ram[0].u_ram.mem[address] = dut.g_ram[0].u_ram.mem[address] ^ mask;
      1: dut.g_ram[1].u_ram.mem[address] = dut.g_ram[1].u_ram.mem[address] ^ mask;
      2: dut.g_ram[2].u_ram.mem[address] = dut.g_ram[2].u_ram.mem[address] ^ mask;
      3: dut.g_ram[3].u_ram.mem[address] = dut.g_ram[3].u_ram.mem[address] ^ mask;
      4: dut.g_ram[4].u_ram.mem[address] = dut.g_ram[4].u_ram.mem[address] ^ mask;
      5: dut.g_ram[5].u_ram.mem[address] = dut.g_ram[5].u_ram.mem[address] ^ mask;
      6: dut.g_ram[6].u_ram.mem[address] = dut.g_ram[6].u_ram.mem[address] ^ mask;
      default: dut.g_ram[7].u_ram.mem[address] = dut.g_ram[7].u_ram.mem[address] ^ mask;
    endcase
  endtask

  // Writes one table word. A write to the bank in use must be refused.
  task automatic host_write(input int bank, input int table_sel, input int tap, input int col,
                            input int value);
    bit refused_before;
    tbl_wr_en   <= 1'b1;
    tbl_wr_addr <= 13'((bank << 12) | (table_sel << 11) | (tap << 10) | col);
    tbl_wr_data <= 12'(value);
    @(posedge clk);
    tbl_wr_en <= 1'b0;
    refused_before = bank == desc_tap_bank;
    @(posedge clk);
    check(tbl_wr_refused == refused_before, "refused flag");
    if (!refused_before) begin
      if (table_sel == 0) table_offset[bank][tap][col] = value;
      else                table_gain[bank][tap][col]   = value;
    end
  endtask

  // Reads one table word through the read port and checks it against the
  // host's word. A word with a planted double error must come back flagged.
  int longest_read = 0;

  task automatic host_read(input int bank, input int table_sel, input int tap, input int col,
                           input bit double_expected);
    int waited, want;
    tbl_rd_en   <= 1'b1;
    tbl_rd_addr <= 13'((bank << 12) | (table_sel << 11) | (tap << 10) | col);
    @(posedge clk);
    tbl_rd_en <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (tbl_rd_valid !== 1'b1 && waited < 1000);
    want = (table_sel == 0) ? table_offset[bank][tap][col] : table_gain[bank][tap][col];
    if (waited > longest_read) longest_read = waited;
    check(tbl_rd_valid === 1'b1, "read answered");
    check(tbl_rd_error === double_expected, $sformatf("read error flag of bank %0d table %0d tap %0d column %0d",
                                                      bank, table_sel, tap, col));
    if (!double_expected)
      check(int'(tbl_rd_data) == want, $sformatf("read of bank %0d table %0d tap %0d column %0d: %0d want %0d",
                                                 bank, table_sel, tap, col, tbl_rd_data, want));
  endtask

  function automatic int signed12(input int value);
    return (value >= 2048) ? value - 4096 : value;
  endfunction

  // EXPECTED OUTPUT QUEUE
  // {kind 2, a 12, b 12, int 8, col 10, row 9, sol, eol, row 9, error, sub 3, frame 12, error, aligned}
  typedef logic [81:0] entry_t;
  entry_t expected [$];
  int     entry_cycle [$];
  int     cycle = 0;
  int     skip_column = -1;    // column whose table word holds a double error

  always @(posedge clk) cycle <= cycle + 1;

  // Drives one input cycle and queues what must come out LATENCY cycles later.
  task automatic drive_pixel(input int col, input int row, input int raw_a, input int raw_b);
    int a, b, bank;
    px_valid <= 1'b1;
    px_col   <= 10'(col);
    px_row   <= 9'(row);
    px_sol   <= col == 0;
    px_eol   <= col == WIDTH - 1;
    px_tap_a <= 12'(raw_a);
    px_tap_b <= 12'(raw_b);
    bank = desc_tap_bank;
    a = golden_tap(raw_a, table_offset[bank][0][col], signed12(table_gain[bank][0][col]), desc_sat_level);
    b = golden_tap(raw_b, table_offset[bank][1][col], signed12(table_gain[bank][1][col]), desc_sat_level);
    expected.push_back({2'd0, 12'(a), 12'(b),
                        8'(golden_intensity(a, b, desc_ishift[3 * fe_subframe +: 3])),
                        10'(col), 9'(row), col == 0, col == WIDTH - 1,
                        9'd0, 1'b0, 3'd0, 12'd0, 1'b0, rx_aligned});
    entry_cycle.push_back(cycle);
    @(posedge clk);
    px_valid <= 1'b0;
  endtask

  task automatic drive_line_end(input int row, input bit error);
    line_end       <= 1'b1;
    line_end_row   <= 9'(row);
    line_end_error <= error;
    expected.push_back({2'd1, 12'd0, 12'd0, 8'd0, 10'd0, 9'd0, 1'b0, 1'b0,
                        9'(row), error, 3'd0, 12'd0, 1'b0, rx_aligned});
    entry_cycle.push_back(cycle);
    @(posedge clk);
    line_end <= 1'b0;
  endtask

  task automatic drive_header(input int sub, input int frame, input bit error);
    hdr_valid    <= 1'b1;
    hdr_subframe <= 3'(sub);
    hdr_frame    <= 12'(frame);
    hdr_error    <= error;
    expected.push_back({2'd2, 12'd0, 12'd0, 8'd0, 10'd0, 9'd0, 1'b0, 1'b0,
                        9'd0, 1'b0, 3'(sub), 12'(frame), error, rx_aligned});
    entry_cycle.push_back(cycle);
    @(posedge clk);
    hdr_valid <= 1'b0;
  endtask

  // Raw values that reach every branch: saturation, negative difference,
  // clamping at 4094, and ordinary values.
  function automatic int raw_value(input int col);
    int pick;
    pick = $urandom_range(15);
    case (pick)
      0: return desc_sat_level;
      1: return (desc_sat_level > 0) ? desc_sat_level - 1 : 0;
      2: return 4095;
      3: return 0;
      4: return $urandom_range(40);
      5: return 4000 + $urandom_range(95);
      default: return $urandom_range(4094);
    endcase
  endfunction

  task automatic drive_row(input int row, input bit error);
    for (int x = 0; x < WIDTH; x++) begin
      // idle cycles between pixels, as the receiver leaves them
      if ($urandom_range(4) == 0) @(posedge clk);
      drive_pixel(x, row, raw_value(x), raw_value(x));
    end
    drive_line_end(row, error);
  endtask

  // OUTPUT CHECK
  int outputs = 0;
  int single_count = 0, double_count = 0;

  always @(posedge clk) begin
    if (!rst) begin
      // Icarus 13 gets $isunknown of a concatenation wrong, so the X test is a reduction.
      check((^{tc_valid, tc_line_end, tc_hdr_valid, ecc_single, ecc_double, tbl_wr_refused}) !== 1'bx,
            $sformatf("unknown control output %b", {tc_valid, tc_line_end, tc_hdr_valid, ecc_single,
                                                     ecc_double, tbl_wr_refused}));
      if (ecc_single === 1'b1) single_count++;
      if (ecc_double === 1'b1) double_count++;
    end
    if (tc_valid === 1'b1 || tc_line_end === 1'b1 || tc_hdr_valid === 1'b1) begin
      entry_t want, got;
      outputs++;
      check(expected.size() > 0, "output with nothing expected");
      if (expected.size() > 0) begin
        want = expected.pop_front();
        void'(entry_cycle.pop_front());
        if (tc_valid)
          got = {2'd0, tc_a, tc_b, tc_int, tc_col, tc_row, tc_sol, tc_eol,
                 9'd0, 1'b0, 3'd0, 12'd0, 1'b0, tc_rx_aligned};
        else if (tc_line_end)
          got = {2'd1, 12'd0, 12'd0, 8'd0, 10'd0, 9'd0, 1'b0, 1'b0,
                 tc_line_end_row, tc_line_end_error, 3'd0, 12'd0, 1'b0, tc_rx_aligned};
        else
          got = {2'd2, 12'd0, 12'd0, 8'd0, 10'd0, 9'd0, 1'b0, 1'b0,
                 9'd0, 1'b0, tc_hdr_subframe, tc_hdr_frame, tc_hdr_error, tc_rx_aligned};
        check(tc_valid + tc_line_end + tc_hdr_valid == 1, "one event per cycle");
        if (!(tc_valid && int'(tc_col) == skip_column))
          check(got == want, $sformatf("output %0d: got %h want %h", outputs, got, want));
      end
    end
  end

  // Entries still in the pipeline when fe_abort is asserted are dropped.
  task automatic abort_now();
    fe_abort <= 1'b1;
    @(posedge clk);
    fe_abort <= 1'b0;
    while (entry_cycle.size() > 0 && entry_cycle[entry_cycle.size() - 1] > cycle - 1 - LATENCY) begin
      void'(expected.pop_back());
      void'(entry_cycle.pop_back());
    end
  endtask

  // A reset drops everything in flight, including the output due in the
  // cycle in which it is asserted.
  task automatic reset_now();
    rst <= 1'b1;
    @(posedge clk);
    while (entry_cycle.size() > 0 && entry_cycle[entry_cycle.size() - 1] >= cycle - 1 - LATENCY) begin
      void'(expected.pop_back());
      void'(entry_cycle.pop_back());
    end
    repeat (2) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic drain();
    repeat (LATENCY + 4) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d outputs missing", expected.size()));
  endtask

  // SEQUENCE
  int refused_expected = 0;

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // fill bank 1 while bank 0 is in use, with the extreme entries at fixed columns
    for (int t = 0; t < 2; t++)
      for (int x = 0; x < WIDTH; x++) begin
        int offset, gain;
        offset = $urandom_range(600);
        gain   = $urandom_range(4095);
        if (x == 1) begin offset = 4095; gain = 2048; end   // gain 0
        if (x == 2) begin offset = 0;    gain = 2047; end   // gain 4095
        if (x == 3) begin offset = 2000; gain = 0;    end   // identity gain
        host_write(1, 0, t, x, offset);
        host_write(1, 1, t, x, gain);
      end

    // writes to the bank in use are refused and counted
    for (int i = 0; i < 5; i++) begin
      host_write(0, i % 2, i % 2, 7 + i, 123);
      refused_expected++;
    end
    check(tbl_refused_count == refused_expected, "refused count");

    // identity tables of bank 0 first
    desc_sat_level <= 12'd4094;
    @(posedge clk);
    drive_header(0, 17, 1'b0);
    drive_row(0, 1'b0);
    drain();

    // bank 1, several saturation levels and shifts
    desc_tap_bank <= 1'b1;
    desc_ishift   <= {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    for (int s = 0; s < 8; s++) begin
      fe_subframe    <= 3'(s);
      desc_sat_level <= (s == 3) ? 12'd0 : (s == 5) ? 12'd1000 : 12'd4094 - 12'(s);
      @(posedge clk);
      drive_header(s, 18, s == 6);
      drive_row(2 * s, 1'b0);
      drive_row(2 * s + 1, s == 4);
    end
    drain();

    // bank 1 is in use now: its writes are refused, bank 0 writes are taken
    // while the stream runs and change nothing that comes out
    fe_subframe    <= 3'd1;
    desc_sat_level <= 12'd4094;
    @(posedge clk);
    fork
      drive_row(20, 1'b0);
      begin
        for (int i = 0; i < 40; i++) begin
          host_write(i % 2, i % 3 == 0, i % 2, $urandom_range(WIDTH - 1), $urandom_range(4095));
          if (i % 2 == 1) refused_expected++;
        end
      end
    join
    drain();
    check(tbl_refused_count == refused_expected, "refused count while streaming");

    // single errors in both banks are corrected on the fly and repaired once
    flip_bits(4, 5, 18'h00010);      // offset tap A, bank 1, column 5
    flip_bits(7, 300, 18'h20000);    // gain tap B, bank 1, check bit
    flip_bits(1, 77, 18'h00400);     // offset tap B, bank 0
    drive_row(21, 1'b0);
    drain();
    repeat (50000) @(posedge clk);   // a scrub pass is 8192 words of five cycles
    check(single_count == 3, $sformatf("%0d single errors counted, 3 injected", single_count));
    check(double_count == 0, "no double error yet");
    begin
      logic [17:0] w4, w7, w1;
      w4 = ram_word(4, 5);
      w7 = ram_word(7, 300);
      w1 = ram_word(1, 77);
      check(w4[11:0] == 12'(table_offset[1][0][5]), "scrub repaired bank 1 offset");
      check(w7[11:0] == 12'(table_gain[1][1][300]), "scrub repaired bank 1 gain");
      check(w1[11:0] == 12'(table_offset[0][1][77]), "scrub repaired bank 0 offset");
    end

    // fe_abort drops what is in flight, events included
    for (int x = 0; x < 30; x++) drive_pixel(x, 22, raw_value(x), raw_value(x));
    drive_line_end(22, 1'b0);
    drive_pixel(0, 23, 100, 200);
    abort_now();
    drain();
    drive_header(2, 19, 1'b0);
    drive_row(0, 1'b0);
    drain();

    // a reset in mid-stream drops what is in flight, and the first cycle
    // after it takes a pixel, then table writes
    for (int x = 0; x < 20; x++) drive_pixel(x, 24, raw_value(x), raw_value(x));
    reset_now();
    drive_pixel(0, 25, 1234, 2345);
    refused_expected = 0;
    host_write(1, 0, 0, 600, 55);
    refused_expected++;
    host_write(0, 0, 0, 600, 55);
    drain();
    check(tbl_refused_count == refused_expected, "refused count after a reset");
    drive_row(26, 1'b0);
    drain();

    // a double error is flagged and never corrected
    flip_bits(4, 9, 18'h00003);
    skip_column = 9;
    drive_row(1, 1'b0);
    drain();
    check(double_count > 0, "double error flagged");

    // every word of the idle bank matches what the host wrote, so no scrub
    // write-back ever replaced a newer host word
    for (int t = 0; t < 2; t++)
      for (int x = 0; x < WIDTH; x++) begin
        logic [17:0] w_offset, w_gain;
        w_offset = ram_word(t, x);
        w_gain   = ram_word(2 + t, x);
        if (w_offset[11:0] != 12'(table_offset[0][t][x]) || w_gain[11:0] != 12'(table_gain[0][t][x]))
          check(1'b0, $sformatf("bank 0 tap %0d column %0d differs from the host's word", t, x));
      end
    check(1'b1, "bank 0 contents");

    // READ-BACK
    // every word of both banks, the double error flagged, a single error
    // corrected in the word returned
    flip_bits(2, 33, 18'h00800);
    flip_bits(5, 34, 18'h00001);
    for (int r = 0; r < 8; r++)
      for (int x = 0; x < WIDTH; x++)
        host_read(r / 4, (r / 2) % 2, r % 2, x, r == 4 && x == 9);
    $display("longest read while idle: %0d cycles", longest_read);
    check(longest_read <= 16, "reads while idle answered within 16 cycles");

    // reads while pixels stream and host writes reach the other bank, each
    // read right after a write of the same word
    skip_column = -1;
    flip_bits(4, 9, 18'h00003);
    longest_read = 0;
    fork
      drive_row(2, 1'b0);
      for (int i = 0; i < 60; i++) begin
        int t, x, value;
        t = $urandom_range(1);
        x = $urandom_range(WIDTH - 1);
        value = $urandom_range(4095);
        host_write(0, i % 2, t, x, value);
        host_read(0, i % 2, t, x, 1'b0);
        host_read(1, i % 2, t, x, 1'b0);
      end
    join
    drain();
    $display("longest read while streaming: %0d cycles", longest_read);
    check(longest_read <= 40, "reads while streaming answered within 40 cycles");

    $display("%0d outputs checked, %0d single and %0d double error pulses", outputs, single_count,
             double_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tap_correct testbench failed");
    $finish;
  end

  initial begin
    #50_000_000;
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "tap_correct testbench timed out");
  end
endmodule
