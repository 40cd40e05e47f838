// Testbench of the triplicated register file, its table read-back and its counters.
`timescale 1ns / 1ps
module tb_regfile;
  import regfile_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // +break=vote lets an upset of copy 0 reach the outputs, to show the upset check fails
  string break_mode;
  initial if (!$value$plusargs("break=%s", break_mode)) break_mode = "";

  // CLOCKS AND RESETS
  logic clk_sys = 1'b0, clk_core = 1'b0;
  logic rst_sys = 1'b1, rst_core = 1'b1;

  always #5.0  clk_sys  = ~clk_sys;
  always #4.01 clk_core = ~clk_core;

  // DUT
  logic        wr_en = 1'b0, wr_open = 1'b0, rd_en = 1'b0;
  logic [17:0] wr_addr = '0, rd_addr = '0;
  logic [31:0] wr_data = '0;
  logic [31:0] rd_data;
  logic        rd_valid;
  logic        scrub_enable, sensor_enable, trigger_enable;
  logic [31:0] trigger_period;
  logic [9:0]  wig_wr_addr;
  logic [15:0] wig_wr_data;
  logic        wig_wr_en;
  logic        wig_rd_en;
  logic [9:0]  wig_rd_addr;
  logic        wig_rd_valid = 1'b0, wig_rd_error = 1'b0;
  logic [15:0] wig_rd_data = '0;
  logic [SHADOW_W-1:0] core_shadow;
  logic        core_tbl_wr_en;
  logic [12:0] core_tbl_wr_addr;
  logic [11:0] core_tbl_wr_data;
  logic        core_tbl_rd_en;
  logic [12:0] core_tbl_rd_addr;
  logic        core_tbl_rd_valid = 1'b0, core_tbl_rd_error = 1'b0;
  logic [11:0] core_tbl_rd_data = '0;
  logic        tap_corrected = 0, tap_double = 0, lb_corrected = 0, lb_double = 0, tap_refused = 0;
  logic        mt_corrected = 0, mt_double = 0;
  logic [15:0] delay_corrected = 0, delay_double = 0;
  logic        rob_corrected = 0, rob_double = 0, wig_refused = 0;
  logic [2:0]  wig_corrected = 0;
  logic [3:0]  wig_double = 0;
  logic [15:0] sdram_corrected = 0, sdram_double = 0;
  logic        trailer_end = 0;
  logic [15:0] trailer_line_errors = 0, trailer_single = 0, trailer_double = 0;

  regfile dut (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}),
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy({3{rst_core}}),
    .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .wr_open(wr_open),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data), .rd_valid(rd_valid),
    .scrub_enable(scrub_enable), .sensor_enable(sensor_enable), .trigger_enable(trigger_enable),
    .trigger_period(trigger_period),
    .wig_wr_addr(wig_wr_addr), .wig_wr_data(wig_wr_data), .wig_wr_en(wig_wr_en),
    .wig_rd_en(wig_rd_en), .wig_rd_addr(wig_rd_addr), .wig_rd_valid(wig_rd_valid),
    .wig_rd_data(wig_rd_data), .wig_rd_error(wig_rd_error),
    .core_sat_level(core_shadow[105:94]), .core_ishift(core_shadow[93:70]),
    .core_tex_threshold(core_shadow[69:53]), .core_ur1(core_shadow[52:37]), .core_ur2(core_shadow[36:21]),
    .core_n1(core_shadow[20:18]), .core_n2(core_shadow[17:15]), .core_w1(core_shadow[14:10]),
    .core_ashift(core_shadow[9:6]), .core_eshift(core_shadow[5:2]), .core_tap_bank(core_shadow[1]),
    .core_wig_bank(core_shadow[0]),
    .core_tbl_wr_en(core_tbl_wr_en), .core_tbl_wr_addr(core_tbl_wr_addr), .core_tbl_wr_data(core_tbl_wr_data),
    .core_tbl_rd_en(core_tbl_rd_en), .core_tbl_rd_addr(core_tbl_rd_addr), .core_tbl_rd_valid(core_tbl_rd_valid),
    .core_tbl_rd_data(core_tbl_rd_data), .core_tbl_rd_error(core_tbl_rd_error),
    .core_tap_corrected(tap_corrected), .core_tap_double(tap_double),
    .core_lb_corrected(lb_corrected), .core_lb_double(lb_double),
    .core_mt_corrected(mt_corrected), .core_mt_double(mt_double),
    .core_delay_corrected_count(delay_corrected), .core_delay_double_count(delay_double),
    .core_tap_refused(tap_refused),
    .rob_corrected(rob_corrected), .rob_double(rob_double), .wig_corrected(wig_corrected),
    .wig_double(wig_double), .wig_refused(wig_refused),
    .sdram_corrected_count(sdram_corrected), .sdram_double_count(sdram_double),
    .trailer_end(trailer_end), .trailer_line_errors(trailer_line_errors),
    .trailer_single(trailer_single), .trailer_double(trailer_double)
  );

  // TABLE MODELS
  // The correction tables answer after 8 to 40 core cycles, as tap_correct
  // does between scrub passes and host writes. The wiggling tables answer
  // after 3 to 10 sys cycles. A silent table gives no answer at all.
  logic [11:0] tap_table [8192];
  logic [15:0] wig_table [1024];
  bit          tap_silent = 0;
  int          tap_reads = 0, wig_reads = 0;

  initial begin
    for (int i = 0; i < 8192; i++) tap_table[i] = 12'(i * 7);
    for (int i = 0; i < 1024; i++) wig_table[i] = 16'(i * 13 + 5);
  end

  always @(posedge clk_core) begin
    if (core_tbl_wr_en) tap_table[core_tbl_wr_addr] <= core_tbl_wr_data;
  end

  initial forever begin
    @(posedge clk_core);
    if (core_tbl_rd_en === 1'b1 && !tap_silent) begin
      logic [12:0] address;
      address = core_tbl_rd_addr;
      tap_reads++;
      repeat ($urandom_range(8, 40)) @(posedge clk_core);
      core_tbl_rd_valid <= 1'b1;
      core_tbl_rd_data  <= tap_table[address];
      core_tbl_rd_error <= address[3:0] == 4'hF;
      @(posedge clk_core);
      core_tbl_rd_valid <= 1'b0;
    end
  end

  always @(posedge clk_sys)
    if (wig_wr_en) wig_table[wig_wr_addr] <= wig_wr_data;

  initial forever begin
    @(posedge clk_sys);
    if (wig_rd_en === 1'b1) begin
      logic [9:0] address;
      address = wig_rd_addr;
      wig_reads++;
      repeat ($urandom_range(3, 10)) @(posedge clk_sys);
      wig_rd_valid <= 1'b1;
      wig_rd_data  <= wig_table[address];
      wig_rd_error <= address == 10'h3FF;
      @(posedge clk_sys);
      wig_rd_valid <= 1'b0;
    end
  end

  // HOST ACCESS
  int longest_read = 0;

  task automatic write_word(input logic [17:0] address, input logic [31:0] value);
    @(posedge clk_sys);
    wr_en   <= 1'b1;
    wr_addr <= address;
    wr_data <= value;
    @(posedge clk_sys);
    wr_en <= 1'b0;
  endtask

  task automatic read_word(input logic [17:0] address, output logic [31:0] value);
    int waited;
    @(posedge clk_sys);
    rd_en   <= 1'b1;
    rd_addr <= address;
    @(posedge clk_sys);
    rd_en   <= 1'b0;
    waited = 1;
    while (rd_valid !== 1'b1) begin
      @(posedge clk_sys);
      waited++;
      if (waited > 5000) break;
    end
    value = rd_data;
    if (address[17:15] == 3'b010 || address[17:12] == 6'b100000)
      if (!tap_silent && waited > longest_read) longest_read = waited;
    check(waited <= 5000, $sformatf("read of %h answered", address));
    check(rd_data == value, "rd_data held");
  endtask

  // REGISTER MAP
  logic [17:0] map_address [9];
  logic [31:0] map_mask [9];
  logic [31:0] map_reset [9];

  initial begin
    map_address[0] = 18'h00; map_mask[0] = 32'h0000_0000; map_reset[0] = 32'h544F_4601;
    map_address[1] = 18'h04; map_mask[1] = 32'h0000_0007; map_reset[1] = 32'h0000_0007;
    map_address[2] = 18'h08; map_mask[2] = 32'h0000_0FFF; map_reset[2] = 32'd4094;
    map_address[3] = 18'h0C; map_mask[3] = 32'h00FF_FFFF; map_reset[3] = {8'd0, {8{3'd5}}};
    map_address[4] = 18'h10; map_mask[4] = 32'h0001_FFFF; map_reset[4] = 32'd2048;
    map_address[5] = 18'h14; map_mask[5] = 32'hFFFF_FFFF; map_reset[5] = {16'd19986, 16'd14990};
    map_address[6] = 18'h18; map_mask[6] = 32'h00FF_1F77; map_reset[6] = {8'd0, 4'd2, 4'd4, 3'd0, 5'd10, 1'b0, 3'd3, 1'b0, 3'd4};
    map_address[7] = 18'h1C; map_mask[7] = 32'h0000_0003; map_reset[7] = 32'd0;
    map_address[8] = 18'h20; map_mask[8] = 32'hFFFF_FFFF; map_reset[8] = 32'd3_333_333;
  end

  // Shadow value that a host register set gives, in the packed order of the bundle.
  logic [31:0] host_value [9];

  function automatic logic [SHADOW_W-1:0] expected_shadow();
    return {host_value[2][11:0], host_value[3][23:0], host_value[4][16:0], host_value[5][15:0],
            host_value[5][31:16], host_value[6][2:0], host_value[6][6:4], host_value[6][12:8],
            host_value[6][19:16], host_value[6][23:20], host_value[7][0], host_value[7][1]};
  endfunction

  // OUTPUT WATCH
  // While no write is open, every output of the unit must keep its value.
  bit          watching = 0;
  logic [SHADOW_W-1:0] held_shadow;
  logic [34:0] held_sys;
  int          watch_errors = 0;

  always @(posedge clk_core)
    if (watching && core_shadow !== held_shadow) watch_errors++;

  always @(posedge clk_sys)
    if (watching && ({scrub_enable, sensor_enable, trigger_enable, trigger_period} !== held_sys ||
                     rd_valid !== 1'b0 || wig_rd_en !== 1'b0))
      watch_errors++;

  always @(posedge clk_core)
    if (watching && core_tbl_rd_en !== 1'b0) watch_errors++;

  // UPSETS
  int upsets = 0, slow_repairs = 0;

  function automatic bit copies_agree();
    return dut.g_tmr[0].u_sys.stored == dut.g_tmr[1].u_sys.stored &&
           dut.g_tmr[1].u_sys.stored == dut.g_tmr[2].u_sys.stored &&
           dut.g_tmr[0].u_core.stored == dut.g_tmr[1].u_core.stored &&
           dut.g_tmr[1].u_core.stored == dut.g_tmr[2].u_core.stored &&
           dut.g_tmr[0].u_sys.u_ack_sync.stage == dut.g_tmr[1].u_sys.u_ack_sync.stage &&
           dut.g_tmr[1].u_sys.u_ack_sync.stage == dut.g_tmr[2].u_sys.u_ack_sync.stage &&
           dut.g_tmr[0].u_core.u_req_sync.stage == dut.g_tmr[1].u_core.u_req_sync.stage &&
           dut.g_tmr[1].u_core.u_req_sync.stage == dut.g_tmr[2].u_core.u_req_sync.stage;
  endfunction

  // Flips one bit of one copy just after a clock edge, as an upset would.
  // With +break=vote the next copy is flipped too, so two of three are wrong.
  task automatic upset(input int copy, input bit core, input int bit_index);
    if (core) @(posedge clk_core);
    else      @(posedge clk_sys);
    #0.5;
    for (int c = 0; c < 3; c++)
      if (c == copy || (break_mode == "vote" && c == (copy + 1) % 3)) begin
        if (core)
          case (c)
            0: dut.g_tmr[0].u_core.stored[bit_index] = ~dut.g_tmr[0].u_core.stored[bit_index];
            1: dut.g_tmr[1].u_core.stored[bit_index] = ~dut.g_tmr[1].u_core.stored[bit_index];
            default: dut.g_tmr[2].u_core.stored[bit_index] = ~dut.g_tmr[2].u_core.stored[bit_index];
          endcase
        else
          case (c)
            0: dut.g_tmr[0].u_sys.stored[bit_index] = ~dut.g_tmr[0].u_sys.stored[bit_index];
            1: dut.g_tmr[1].u_sys.stored[bit_index] = ~dut.g_tmr[1].u_sys.stored[bit_index];
            default: dut.g_tmr[2].u_sys.stored[bit_index] = ~dut.g_tmr[2].u_sys.stored[bit_index];
          endcase
      end
    upsets++;
  endtask

  task automatic upset_sync(input int copy, input bit core, input int stage);
    if (core) begin
      @(posedge clk_core);
      #0.5;
      case (copy)
        0: dut.g_tmr[0].u_core.u_req_sync.stage[stage] = ~dut.g_tmr[0].u_core.u_req_sync.stage[stage];
        1: dut.g_tmr[1].u_core.u_req_sync.stage[stage] = ~dut.g_tmr[1].u_core.u_req_sync.stage[stage];
        default: dut.g_tmr[2].u_core.u_req_sync.stage[stage] = ~dut.g_tmr[2].u_core.u_req_sync.stage[stage];
      endcase
    end else begin
      @(posedge clk_sys);
      #0.5;
      case (copy)
        0: dut.g_tmr[0].u_sys.u_tack_sync.stage[stage] = ~dut.g_tmr[0].u_sys.u_tack_sync.stage[stage];
        1: dut.g_tmr[1].u_sys.u_tack_sync.stage[stage] = ~dut.g_tmr[1].u_sys.u_tack_sync.stage[stage];
        default: dut.g_tmr[2].u_sys.u_tack_sync.stage[stage] = ~dut.g_tmr[2].u_sys.u_tack_sync.stage[stage];
      endcase
    end
    upsets++;
  endtask

  // The copies must agree again within four cycles of the slower clock.
  task automatic expect_repair();
    int cycles;
    cycles = 0;
    while (!copies_agree() && cycles < 10) begin
      @(posedge clk_sys);
      #0.5;
      cycles++;
    end
    if (cycles > 4) slow_repairs++;
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    for (int i = 0; i < 9; i++) host_value[i] = 32'd0;
    repeat (4) @(posedge clk_sys);
    rst_sys <= 1'b0;
    rst_core <= 1'b0;
    repeat (20) @(posedge clk_sys);

    // reset values
    for (int i = 0; i < 9; i++) begin
      read_word(map_address[i], value);
      check(value == map_reset[i], $sformatf("reset value of %h: %h", map_address[i], value));
      host_value[i] = map_reset[i];
    end
    read_word(18'h24, value);
    check(value == 0, "undefined address reads zero");
    check(core_shadow == expected_shadow(), "core shadow after reset");

    // every register bit, then the shadow in core
    for (int round = 0; round < 4; round++) begin
      for (int i = 1; i < 9; i++) begin
        logic [31:0] pattern;
        pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'd0 : $urandom;
        write_word(map_address[i], pattern);
        host_value[i] = pattern & map_mask[i];
      end
      for (int i = 0; i < 9; i++) begin
        read_word(map_address[i], value);
        check(value == ((i == 0) ? map_reset[0] : host_value[i]),
              $sformatf("round %0d register %h: %h want %h", round, map_address[i], value, host_value[i]));
      end
      repeat (20) @(posedge clk_core);
      check(core_shadow == expected_shadow(), $sformatf("round %0d core shadow", round));
      check({trigger_enable, sensor_enable, scrub_enable} == host_value[1][2:0], "control outputs");
      check(trigger_period == host_value[8], "trigger period output");
    end

    // correction table read-back, both banks, and a read right after a write
    for (int i = 0; i < 200; i++) begin
      logic [12:0] index;
      logic [11:0] data;
      index = 13'($urandom);
      if (i % 2 == 0) begin
        data = 12'($urandom);
        write_word({3'b010, index, 2'b00}, {20'($urandom), data});
        read_word({3'b010, index, 2'b00}, value);
        check(value == {index[3:0] == 4'hF, 19'd0, data},
              $sformatf("table word %h read after its write: %h want %h", index, value, data));
      end else begin
        read_word({3'b010, index, 2'b00}, value);
        check(value == {index[3:0] == 4'hF, 19'd0, tap_table[index]},
              $sformatf("table word %h: %h want %h", index, value, tap_table[index]));
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      read_word({3'b010, 1'(bank), 12'h345, 2'b00}, value);
      check(value[11:0] == tap_table[{1'(bank), 12'h345}], $sformatf("bank %0d table word", bank));
    end

    // wiggling table read-back, both banks
    for (int i = 0; i < 200; i++) begin
      logic [9:0] index;
      index = (i < 2) ? {1'(i), 9'h1FF} : 10'($urandom);
      if (i % 3 == 0) write_word({6'b100000, index, 2'b00}, $urandom);
      read_word({6'b100000, index, 2'b00}, value);
      check(value == {index == 10'h3FF, 15'd0, wig_table[index]},
            $sformatf("wiggling word %h: %h want %h", index, value, wig_table[index]));
    end
    $display("longest table read: %0d sys cycles", longest_read);
    check(longest_read <= 100, "table reads within 100 sys cycles");

    // a table that never answers gives zero after the time-out
    tap_silent = 1;
    read_word({3'b010, 13'h0100, 2'b00}, value);
    check(value == 32'h8000_0000, $sformatf("silent table reads as a double error: %h", value));
    tap_silent = 0;
    repeat (60) @(posedge clk_core);
    read_word({3'b010, 13'h0101, 2'b00}, value);
    check(value == {20'd0, tap_table[13'h0101]}, "table read after a time-out");

    // counters of every memory class
    fork
      begin
        for (int i = 0; i < 37; i++) begin
          @(posedge clk_core);
          tap_corrected <= i < 5;
          tap_double    <= i < 7;
          lb_corrected  <= i < 11;
          lb_double     <= i < 13;
          tap_refused   <= i < 17;
          mt_corrected  <= i < 19;
          mt_double     <= i < 23;
          delay_corrected <= delay_corrected + 16'(i % 3);
          delay_double    <= delay_double + 16'(i == 20);
        end
        @(posedge clk_core);
        {tap_corrected, tap_double, lb_corrected, lb_double, tap_refused, mt_corrected, mt_double} <= '0;
      end
      begin
        for (int i = 0; i < 37; i++) begin
          @(posedge clk_sys);
          rob_corrected   <= i < 3;
          rob_double      <= i < 4;
          wig_corrected   <= (i < 5) ? 3'd4 : 3'd0;
          wig_double      <= (i < 2) ? 4'd8 : 4'd0;
          wig_refused     <= i < 6;
          sdram_corrected <= sdram_corrected + 16'(i % 2);
          sdram_double    <= sdram_double + 16'(i < 9);
        end
        @(posedge clk_sys);
        {rob_corrected, rob_double, wig_refused} <= '0;
        wig_corrected <= '0;
        wig_double    <= '0;
        trailer_line_errors <= 16'd21;
        trailer_single      <= 16'd22;
        trailer_double      <= 16'd23;
        trailer_end         <= 1'b1;
        @(posedge clk_sys);
        trailer_end         <= 1'b0;
        trailer_line_errors <= 16'd0;
      end
    join
    repeat (40) @(posedge clk_sys);
    begin
      logic [31:0] want [12];
      want[0]  = {16'd7, 16'd5};
      want[1]  = {16'd13, 16'd11};
      want[2]  = {16'd1, 16'd36};
      want[3]  = {16'd4, 16'd3};
      want[4]  = {16'd16, 16'd20};
      want[5]  = {16'd9, 16'd18};
      want[6]  = {16'd6, 16'd17};
      want[7]  = 32'd0;
      want[8]  = 32'd21;
      want[9]  = 32'd22;
      want[10] = 32'd23;
      want[11] = {16'd23, 16'd19};
      for (int i = 0; i < 12; i++) begin
        read_word(18'(18'h40 + 4 * i), value);
        check(value == want[i], $sformatf("status %h: %h want %h", 18'h40 + 4 * i, value, want[i]));
      end
    end

    // counters saturate
    for (int i = 0; i < 70000; i++) begin
      @(posedge clk_sys);
      rob_corrected <= 1'b1;
    end
    @(posedge clk_sys);
    rob_corrected <= 1'b0;
    read_word(18'h4C, value);
    check(value[15:0] == 16'hFFFF, "reorder-buffer count saturates");

    // upsets in quiet periods never reach an output, and are repaired
    repeat (100) @(posedge clk_sys);
    for (int i = 0; i < 400; i++) begin
      int  copy, bit_index;
      bit  core;
      copy = $urandom_range(2);
      core = $urandom_range(1);
      bit_index = core ? $urandom_range(CORE_W - 1) : $urandom_range(SYS_W - 1);
      @(posedge clk_sys);
      held_shadow = core_shadow;
      held_sys    = {scrub_enable, sensor_enable, trigger_enable, trigger_period};
      watching    = 1;
      if (i % 10 == 9) upset_sync(copy, core, $urandom_range(1));
      else             upset(copy, core, bit_index);
      expect_repair();
      repeat (12) @(posedge clk_core);
      watching = 0;
    end
    check(watch_errors == 0, $sformatf("%0d output changes after %0d upsets", watch_errors, upsets));
    check(slow_repairs == 0, $sformatf("%0d upsets took more than four cycles to repair", slow_repairs));

    // upsets during traffic: every read must still return the right word
    begin
      bit traffic_done;
      int traffic_errors;
      traffic_done   = 0;
      traffic_errors = failed;
      fork
        begin
          for (int i = 0; i < 300; i++) begin
            logic [12:0] index;
            logic [9:0]  entry;
            int          r;
            r = $urandom_range(2, 7);
            write_word(map_address[r], $urandom);
            host_value[r] = 0;
            read_word(map_address[r], value);
            host_value[r] = value;
            index = 13'($urandom);
            read_word({3'b010, index, 2'b00}, value);
            check(value == {index[3:0] == 4'hF, 19'd0, tap_table[index]},
                  $sformatf("table word %h under upsets: %h", index, value));
            entry = 10'($urandom);
            read_word({6'b100000, entry, 2'b00}, value);
            check(value == {entry == 10'h3FF, 15'd0, wig_table[entry]},
                  $sformatf("wiggling word %h under upsets: %h", entry, value));
          end
          traffic_done = 1;
        end
        while (!traffic_done) begin
          bit core;
          core = $urandom_range(1);
          repeat ($urandom_range(3, 30)) @(posedge clk_sys);
          upset($urandom_range(2), core, core ? $urandom_range(CORE_W - 1) : $urandom_range(SYS_W - 1));
        end
      join
      repeat (30) @(posedge clk_core);
      check(core_shadow == expected_shadow(), "core shadow after upsets during traffic");
      check(failed == traffic_errors, "no read spoiled by an upset during traffic");
    end

    // registers and the table path still work after the upsets
    write_word(18'h08, 32'd1234);
    read_word(18'h08, value);
    check(value == 32'd1234, "register after the upsets");
    read_word({3'b010, 13'h0777, 2'b00}, value);
    check(value == {20'd0, tap_table[13'h0777]}, "table read after the upsets");

    // SINGLE READ PATH
    // An upset of the reply register or of the table word register while a
    // reply is on its way spoils that reply only, and the copies are untouched.
    fork
      read_word(18'h08, value);
      begin
        @(posedge rd_valid);
        #0.5;
        dut.reply[5] = ~dut.reply[5];
      end
    join
    check(value == (32'd1234 ^ 32'h20), $sformatf("reply register upset spoils its reply: %h", value));
    check(copies_agree(), "copies untouched by a reply register upset");
    read_word(18'h08, value);
    check(value == 32'd1234, $sformatf("reply after a reply register upset: %h", value));

    fork
      read_word({3'b010, 13'h0555, 2'b00}, value);
      begin
        wait (core_tbl_rd_valid === 1'b1);
        @(posedge clk_core);
        #0.5;
        dut.table_word[3] = ~dut.table_word[3];
      end
    join
    check(value == {20'd0, tap_table[13'h0555] ^ 12'h008},
          $sformatf("table word upset spoils its reply: %h want %h", value, {20'd0, tap_table[13'h0555] ^ 12'h008}));
    check(copies_agree(), "copies untouched by a table word upset");
    read_word({3'b010, 13'h0555, 2'b00}, value);
    check(value == {20'd0, tap_table[13'h0555]}, $sformatf("table reply after a table word upset: %h", value));

    // a reset of core alone: the shadow is sent again
    @(posedge clk_core);
    rst_core <= 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core <= 1'b0;
    repeat (30) @(posedge clk_core);
    host_value[2] = 32'd1234;
    check(core_shadow == expected_shadow(), "core shadow after a core reset");
    read_word({3'b010, 13'h0778, 2'b00}, value);
    check(value == {20'd0, tap_table[13'h0778]}, "table read after a core reset");

    $display("%0d upsets, %0d table reads, %0d wiggling reads", upsets, tap_reads, wig_reads);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "regfile testbench failed");
    $finish;
  end

  initial begin
    #20_000_000;
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "regfile testbench timed out");
  end
endmodule
