// SDRAM subsystem testbench written from the controller and interface notes.
`timescale 1ns/1ps
module tb_sdram_spec;
  parameter int POWERUP_CYCLES = 500;
  parameter int SCRUB_INTERVAL = 64;
  localparam int REFRESH_LIMIT = 748;       // cycles between two AUTO REFRESH, SDRAM note
  localparam int REFRESH_PART  = 781;       // 7.8125 us of the part

  // CLOCKS AND RESETS
  logic clk_sys = 1'b0, clk_sdr = 1'b0, clk_core = 1'b0;
  logic rst_sys = 1'b1, rst_core = 1'b1;
  always #5.0 clk_sys = ~clk_sys;
  // clk_sdr rises 6 ns after clk_sys, the lag that the PHY section aims for
  initial begin
    #11.0;
    forever begin
      clk_sdr = ~clk_sdr;
      #5.0;
    end
  end
  always #4.0 clk_core = ~clk_core;

  logic        scrub_enable = 1'b0;
  logic        fe_frame_start = 1'b0;
  logic        init_done;
  logic [15:0] err_single_count, err_double_count;

  logic        c0_cmd_valid = 0, c0_cmd_ready, c0_wdata_valid = 0, c0_wdata_ready, c0_done;
  logic [23:0] c0_cmd_addr = 0;
  logic [63:0] c0_wdata = 0;
  logic        c1_cmd_valid = 0, c1_cmd_ready, c1_rdata_valid, c1_rdata_error, c1_done;
  logic [23:0] c1_cmd_addr = 0;
  logic [63:0] c1_rdata;
  logic [1:0]  c1_rdata_single;
  logic        c2_cmd_valid = 0, c2_cmd_ready, c2_wdata_valid = 0, c2_wdata_ready, c2_done;
  logic [23:0] c2_cmd_addr = 0;
  logic [63:0] c2_wdata = 0;
  logic        c3_cmd_valid = 0, c3_cmd_ready, c3_rdata_valid, c3_rdata_error, c3_done;
  logic [23:0] c3_cmd_addr = 0;
  logic [63:0] c3_rdata;
  logic [1:0]  c3_rdata_single;

  logic        sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm;
  logic [1:0]  sda_ba;
  logic [12:0] sda_a;
  wire  [39:0] sda_dq;
  logic        sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_dqm;
  logic [1:0]  sdb_ba;
  logic [12:0] sdb_a;
  wire  [39:0] sdb_dq;

  sdram_subsystem #(
    .POWERUP_CYCLES(POWERUP_CYCLES),
    .REFRESH_INTERVAL(700),
    .SCRUB_INTERVAL(SCRUB_INTERVAL),
    .READ_LATENCY(7),
    .IO_CELLS(1'b1)
  ) dut (
    .clk_sys(clk_sys),
    .rst_sys(rst_sys),
    .rst_sys_copy({3{rst_sys}}),
    .clk_sdr(clk_sdr),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .scrub_enable(scrub_enable),
    .fe_frame_start(fe_frame_start),
    .init_done(init_done),
    .err_single_count(err_single_count),
    .err_double_count(err_double_count),
    .c0_cmd_valid(c0_cmd_valid),
    .c0_cmd_ready(c0_cmd_ready),
    .c0_cmd_addr(c0_cmd_addr),
    .c0_wdata_valid(c0_wdata_valid),
    .c0_wdata_ready(c0_wdata_ready),
    .c0_wdata(c0_wdata),
    .c0_done(c0_done),
    .c1_cmd_valid(c1_cmd_valid),
    .c1_cmd_ready(c1_cmd_ready),
    .c1_cmd_addr(c1_cmd_addr),
    .c1_rdata_valid(c1_rdata_valid),
    .c1_rdata(c1_rdata),
    .c1_rdata_error(c1_rdata_error),
    .c1_rdata_single(c1_rdata_single),
    .c1_done(c1_done),
    .c2_cmd_valid(c2_cmd_valid),
    .c2_cmd_ready(c2_cmd_ready),
    .c2_cmd_addr(c2_cmd_addr),
    .c2_wdata_valid(c2_wdata_valid),
    .c2_wdata_ready(c2_wdata_ready),
    .c2_wdata(c2_wdata),
    .c2_done(c2_done),
    .c3_cmd_valid(c3_cmd_valid),
    .c3_cmd_ready(c3_cmd_ready),
    .c3_cmd_addr(c3_cmd_addr),
    .c3_rdata_valid(c3_rdata_valid),
    .c3_rdata(c3_rdata),
    .c3_rdata_error(c3_rdata_error),
    .c3_rdata_single(c3_rdata_single),
    .c3_done(c3_done),
    .sda_clk(sda_clk),
    .sda_cs_n(sda_cs_n),
    .sda_ras_n(sda_ras_n),
    .sda_cas_n(sda_cas_n),
    .sda_we_n(sda_we_n),
    .sda_dqm(sda_dqm),
    .sda_ba(sda_ba),
    .sda_a(sda_a),
    .sda_dq(sda_dq),
    .sdb_clk(sdb_clk),
    .sdb_cs_n(sdb_cs_n),
    .sdb_ras_n(sdb_ras_n),
    .sdb_cas_n(sdb_cas_n),
    .sdb_we_n(sdb_we_n),
    .sdb_dqm(sdb_dqm),
    .sdb_ba(sdb_ba),
    .sdb_a(sdb_a),
    .sdb_dq(sdb_dq)
  );

  sdr_sdram #(.WIDTH(40), .T_POWERUP(POWERUP_CYCLES * 10.0)) part_a (
    .clk(sda_clk), .cke(1'b1), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n),
    .we_n(sda_we_n), .ba(sda_ba), .a(sda_a), .dqm(sda_dqm), .dq(sda_dq));
  sdr_sdram #(.WIDTH(40), .T_POWERUP(POWERUP_CYCLES * 10.0)) part_b (
    .clk(sdb_clk), .cke(1'b1), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n),
    .we_n(sdb_we_n), .ba(sdb_ba), .a(sdb_a), .dqm(sdb_dqm), .dq(sdb_dq));

  // RESULTS
  int errors = 0;
  string case_name;

  function automatic void fail(input string what);
    errors++;
    $display("FAIL %0t ns: %s", $time, what);
  endfunction

  always @(posedge clk_sys) if (errors > 20) begin
    $display("RESULT %s fail (%0d errors, stopped)", case_name, errors);
    $finish;
  end

  // REFERENCE MEMORY
  // The expected 64-bit word of every address, updated at a write's done.
  logic [63:0] expect_mem [int unsigned];
  int          busy_write [int unsigned];   // per burst address
  int          busy_read  [int unsigned];

  function automatic logic [63:0] expected(input int unsigned address);
    return expect_mem.exists(address) ? expect_mem[address] : 64'd0;
  endfunction

  function automatic bit burst_free(input int unsigned address, input bit for_write);
    if (busy_write.exists(address) && busy_write[address] != 0) return 1'b0;
    if (for_write && busy_read.exists(address) && busy_read[address] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // WRITE BURSTS
  typedef struct { int unsigned address; logic [63:0] words [8]; } burst_t;

  burst_t w_cmd [2][$];      // commands still to give, clients 0 and 2
  burst_t w_done [2][$];     // bursts waiting for done

  // COMMAND MONITOR
  // Commands are taken at the SDRAM clock edge, where the parts sample them.
  int          refresh_count = 0, mode_count = 0, frame_starts = 0;
  int          last_refresh_cycle = -1, worst_refresh_gap = 0;
  int          sys_cycle = 0;
  int          precharge_all_count = 0;
  int          first_command_cycle = -1;
  int          reset_release_cycle = 0;
  logic [12:0] last_mode_value;
  int          mode_pending [$];            // cycles of frame starts not yet followed by a mode write
  localparam int MODE_LIMIT = 64;           // grant within 45, then tRP, tRFC and the registers

  always @(posedge clk_sys) begin
    if (fe_frame_start) mode_pending.push_back(sys_cycle);
    if (mode_pending.size() != 0 && sys_cycle - mode_pending[0] == MODE_LIMIT)
      fail($sformatf("no LOAD MODE REGISTER within %0d cycles of a frame start", MODE_LIMIT));
  end

  always @(posedge clk_sys) sys_cycle <= sys_cycle + 1;

  // While only the scrub reads, every READ on the bus is a scrub read, and
  // its write-back must be the next column command, to the same word.
  bit          scrub_only = 1'b0;
  int          bank_row_seen [4];
  bit          scrub_open = 1'b0;
  int unsigned scrub_address;
  int          scrub_bursts = 0, scrub_contended = 0;
  bit          log_columns = 1'b0;
  int unsigned column_log [$];              // word addresses of column commands, in bus order
  int          read_cycles [$];              // cycles of READ commands while logging
  int          refresh_cycles [$];           // cycles of AUTO REFRESH while logging

  always @(posedge sda_clk) begin
    if ({sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_ba, sda_a} !==
        {sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_ba, sdb_a})
      fail("channels A and B got different commands");
    if (!rst_sys && !sda_cs_n && {sda_ras_n, sda_cas_n, sda_we_n} != 3'b111) begin
      if (first_command_cycle < 0) first_command_cycle = sys_cycle;
      case ({sda_ras_n, sda_cas_n, sda_we_n})
        3'b001: begin
          if (last_refresh_cycle >= 0 && init_done) begin
            int gap;
            gap = sys_cycle - last_refresh_cycle;
            if (gap > worst_refresh_gap) worst_refresh_gap = gap;
            if (gap > REFRESH_LIMIT)
              fail($sformatf("AUTO REFRESH gap of %0d cycles, limit %0d", gap, REFRESH_LIMIT));
          end
          last_refresh_cycle = sys_cycle;
          refresh_count++;
          if (log_columns) refresh_cycles.push_back(sys_cycle);
        end
        3'b000: begin
          mode_count++;
          mode_pending.delete();
          last_mode_value = sda_a;
          if (sda_a !== 13'h023 || sda_ba !== 2'b00)
            fail($sformatf("LOAD MODE REGISTER with %h, bank %0d", sda_a, sda_ba));
        end
        3'b010: if (sda_a[10]) precharge_all_count++;
        3'b011: bank_row_seen[sda_ba] = int'(sda_a);
        3'b101, 3'b100: begin
          int unsigned address;
          if (sda_a[10]) fail("column command with auto precharge");
          address = (unsigned'(bank_row_seen[sda_ba]) << 11) | (unsigned'(sda_ba) << 9) | unsigned'(sda_a[8:0]);
          if (log_columns) begin
            column_log.push_back(address);
            if (sda_we_n) read_cycles.push_back(sys_cycle);
          end
          if (scrub_only && sda_we_n) begin
            if (scrub_open) fail($sformatf("scrub READ of %06h while the write-back of %06h is open", address,
                                           scrub_address));
            scrub_open = 1'b1;
            scrub_address = address;
            scrub_bursts++;
            foreach (w_done[1][i]) if (w_done[1][i].address == address) begin
              scrub_contended++;
              break;
            end
          end else if (scrub_only && scrub_open) begin
            if (address != scrub_address)
              fail($sformatf("WRITE of %06h between the scrub READ and write-back of %06h", address, scrub_address));
            scrub_open = 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // PORT RULES
  // No port is ready while its logic is in reset or before initialization.
  // Checked at mid-cycle, after a reset given at the clock edge has settled.
  always @(negedge clk_core) begin
    if ((rst_core || rst_sys || !init_done) && (c0_cmd_ready || c0_wdata_ready || c1_cmd_ready ||
                                                c2_cmd_ready || c2_wdata_ready))
      fail($sformatf("client 0 to 2 ready in reset or before init_done (rst_core %b rst_sys %b init_done %b, ready %b)",
                     rst_core, rst_sys, init_done, {c0_cmd_ready, c0_wdata_ready, c1_cmd_ready, c2_cmd_ready, c2_wdata_ready}));
  end
  always @(negedge clk_sys) begin
    if ((rst_sys || !init_done) && c3_cmd_ready) fail("client 3 ready in reset or before init_done");
  end

  // WRITE CLIENTS
  int     gap_max = 4;       // random idle cycles between transfers
  int     data_gap = -1;     // fixed idle cycles between write words, random when negative
  int     write_dones [2] = '{0, 0};

  task automatic issue_write(input int which, input int unsigned address, input logic [63:0] words [8]);
    burst_t burst;
    burst.address = address;
    burst.words = words;
    busy_write[address] = (busy_write.exists(address) ? busy_write[address] : 0) + 1;
    w_cmd[which].push_back(burst);
    for (int k = 0; k < 8; k++) w_words[which].push_back(words[k]);
    w_done[which].push_back(burst);
  endtask

  function automatic void retire_write(input int which);
    burst_t burst;
    if (w_done[which].size() == 0) begin
      fail($sformatf("write client %0d: done with no burst open", which == 0 ? 0 : 2));
      return;
    end
    burst = w_done[which].pop_front();
    for (int k = 0; k < 8; k++) expect_mem[burst.address + k] = burst.words[k];
    busy_write[burst.address]--;
    write_dones[which]++;
  endfunction

  always @(posedge clk_core) begin
    if (c0_done) retire_write(0);
    if (c2_done) retire_write(1);
  end

  // Drivers are clocked blocks, so the ports see them like registers.
  bit hold_commands = 1'b0;      // commands wait, write data still flows
  logic [63:0] w_words [2][$];
  function automatic bit idle_now();
    return gap_max > 0 && $urandom_range(0, gap_max) != 0 && $urandom_range(0, 1) == 0;
  endfunction

  always @(posedge clk_core) begin
    if (c0_cmd_valid && c0_cmd_ready) void'(w_cmd[0].pop_front());
    if (c0_wdata_valid && c0_wdata_ready) void'(w_words[0].pop_front());
    if (c2_cmd_valid && c2_cmd_ready) void'(w_cmd[1].pop_front());
    if (c2_wdata_valid && c2_wdata_ready) void'(w_words[1].pop_front());
    c0_cmd_valid <= 1'b0;
    c0_wdata_valid <= 1'b0;
    c2_cmd_valid <= 1'b0;
    c2_wdata_valid <= 1'b0;
    if (!rst_core && !hold_commands && w_cmd[0].size() != 0 && !idle_now()) begin
      c0_cmd_valid <= 1'b1;
      c0_cmd_addr <= 24'(w_cmd[0][0].address);
    end
    if (!rst_core && w_words[0].size() != 0 && (data_gap == 0 || !idle_now())) begin
      c0_wdata_valid <= 1'b1;
      c0_wdata <= w_words[0][0];
    end
    if (!rst_core && !hold_commands && w_cmd[1].size() != 0 && !idle_now()) begin
      c2_cmd_valid <= 1'b1;
      c2_cmd_addr <= 24'(w_cmd[1][0].address);
    end
    if (!rst_core && w_words[1].size() != 0 && (data_gap == 0 || !idle_now())) begin
      c2_wdata_valid <= 1'b1;
      c2_wdata <= w_words[1][0];
    end
  end

  // READ CLIENTS
  // The expected words are taken when the read is queued, since no write of
  // the burst may be open then.
  typedef struct { int unsigned address; logic [63:0] words [8]; bit [7:0] double_error; bit [1:0] single [8]; } read_t;
  read_t  r_cmd [2][$];
  read_t  r_check [2][$];
  int     r_word [2] = '{0, 0};
  int     read_dones [2] = '{0, 0};
  int     read_words [2] = '{0, 0};
  bit     check_flags = 1'b1;      // flags are expected clear unless set in the burst
  int     seen_single [2] = '{0, 0};
  int     seen_double [2] = '{0, 0};

  task automatic issue_read(input int which, input int unsigned address);
    read_t burst;
    burst.address = address;
    for (int k = 0; k < 8; k++) begin
      burst.words[k] = expected(address + k);
      burst.single[k] = 2'b00;
    end
    burst.double_error = '0;
    busy_read[address] = (busy_read.exists(address) ? busy_read[address] : 0) + 1;
    r_cmd[which].push_back(burst);
    r_check[which].push_back(burst);
  endtask

  // Expected flags for a planted error are set on the last queued read.
  function automatic void expect_flags(input int which, input int k, input bit [1:0] single, input bit double_error);
    r_check[which][r_check[which].size() - 1].single[k] = single;
    r_check[which][r_check[which].size() - 1].double_error[k] = double_error;
  endfunction

  function automatic void take_word(input int which, input logic [63:0] data, input logic error,
                                    input logic [1:0] single, input logic done);
    int client = which == 0 ? 1 : 3;
    read_t burst;
    if (r_check[which].size() == 0) begin
      fail($sformatf("client %0d: read word with no burst open", client));
      return;
    end
    burst = r_check[which][0];
    read_words[which]++;
    if (single != 0) seen_single[which]++;
    if (error) seen_double[which]++;
    if (!burst.double_error[r_word[which]] && data !== burst.words[r_word[which]])
      fail($sformatf("client %0d: word %06h read %h, expected %h", client,
                     burst.address + r_word[which], data, burst.words[r_word[which]]));
    if (check_flags && (error !== burst.double_error[r_word[which]] || single !== burst.single[r_word[which]]))
      fail($sformatf("client %0d: word %06h flags error %b single %b, expected %b %b", client,
                     burst.address + r_word[which], error, single,
                     burst.double_error[r_word[which]], burst.single[r_word[which]]));
    if (done !== (r_word[which] == 7))
      fail($sformatf("client %0d: done %b with word %0d of a burst", client, done, r_word[which]));
    if (r_word[which] == 7) begin
      void'(r_check[which].pop_front());
      busy_read[burst.address]--;
      read_dones[which]++;
      r_word[which] = 0;
    end else r_word[which]++;
  endfunction

  always @(posedge clk_core) begin
    if (c1_rdata_valid) take_word(0, c1_rdata, c1_rdata_error, c1_rdata_single, c1_done);
    else if (c1_done) fail("client 1: done without a read word");
  end
  always @(posedge clk_sys) begin
    if (c3_rdata_valid) take_word(1, c3_rdata, c3_rdata_error, c3_rdata_single, c3_done);
    else if (c3_done) fail("client 3: done without a read word");
  end

  always @(posedge clk_core) begin
    if (c1_cmd_valid && c1_cmd_ready) void'(r_cmd[0].pop_front());
    c1_cmd_valid <= 1'b0;
    if (!rst_core && !hold_commands && r_cmd[0].size() != 0 && !idle_now()) begin
      c1_cmd_valid <= 1'b1;
      c1_cmd_addr <= 24'(r_cmd[0][0].address);
    end
  end

  always @(posedge clk_sys) begin
    if (c3_cmd_valid && c3_cmd_ready) void'(r_cmd[1].pop_front());
    c3_cmd_valid <= 1'b0;
    if (!rst_sys && !hold_commands && r_cmd[1].size() != 0 && !idle_now()) begin
      c3_cmd_valid <= 1'b1;
      c3_cmd_addr <= 24'(r_cmd[1][0].address);
    end
  end

  // HELPERS
  function automatic int unsigned address_of(input int row, input int bank, input int column);
    return (unsigned'(row) << 11) | (unsigned'(bank) << 9) | unsigned'(column);
  endfunction

  // Random burst addresses over a few rows of all four banks, so rows miss.
  function automatic int unsigned random_burst(input int base_row);
    return address_of(base_row + $urandom_range(0, 2), $urandom_range(0, 3), 8 * $urandom_range(0, 63));
  endfunction

  function automatic void random_words(output logic [63:0] words [8]);
    for (int k = 0; k < 8; k++) words[k] = {$urandom, $urandom};
  endfunction

  function automatic int pending();
    return w_cmd[0].size() + w_cmd[1].size() + w_words[0].size() + w_words[1].size() + w_done[0].size() +
           w_done[1].size() + r_cmd[0].size() + r_cmd[1].size() + r_check[0].size() + r_check[1].size();
  endfunction

  task automatic drain(input int limit_cycles);
    int waited = 0;
    while (pending() != 0 && waited < limit_cycles) begin
      @(posedge clk_sys);
      waited++;
    end
    if (pending() != 0)
      fail($sformatf("traffic did not finish in %0d cycles (%0d write, %0d read bursts open)", limit_cycles,
                     w_done[0].size() + w_done[1].size(), r_check[0].size() + r_check[1].size()));
  endtask

  task automatic release_resets();
    repeat (5) @(posedge clk_sys);
    rst_sys <= 1'b0;
    reset_release_cycle = sys_cycle;
    repeat (3) @(posedge clk_core);
    rst_core <= 1'b0;
  endtask

  task automatic wait_init(input int limit);
    int waited = 0;
    while (!init_done && waited < limit) begin
      @(posedge clk_sys);
      waited++;
    end
    if (!init_done) fail("init_done never rose");
    repeat (4) @(posedge clk_core);
  endtask

  // Read every burst of a list back through client 3 and compare.
  task automatic read_back(input int unsigned addresses [$]);
    foreach (addresses[i]) issue_read(1, addresses[i]);
    drain(200000);
  endtask

  task automatic pulse_frame_start();
    @(posedge clk_sys);
    fe_frame_start <= 1'b1;
    @(posedge clk_sys);
    fe_frame_start <= 1'b0;
    frame_starts++;
  endtask

  // Random traffic from all four clients. Writers take bursts that no reader
  // holds, readers take bursts that no writer holds.
  task automatic random_traffic(input int bursts, input int max_open);
    logic [63:0] words [8];
    int unsigned address;
    for (int n = 0; n < bursts; n++) begin
      int which = $urandom_range(0, 3);
      while (pending() > max_open) @(posedge clk_sys);
      case (which)
        0, 1: begin
          address = random_burst(which == 0 ? 0 : 512);
          if (burst_free(address, 1'b1)) begin
            random_words(words);
            issue_write(which, address, words);
          end
        end
        default: begin
          address = random_burst(which == 2 ? 0 : 512);
          if (burst_free(address, 1'b0)) issue_read(which - 2, address);
        end
      endcase
      @(posedge clk_sys);
    end
  endtask

  // Every burst that a case touched is read back at its end.
  function automatic void touched(ref int unsigned list [$]);
    int unsigned seen [int unsigned];
    list.delete();
    foreach (expect_mem[a]) begin
      int unsigned base = a & ~32'd7;
      if (!seen.exists(base)) begin
        seen[base] = 1;
        list.push_back(base);
      end
    end
  endfunction

  // Channel word of the parts for a 64-bit word address.
  function automatic logic [39:0] raw_word(input bit channel_b, input int unsigned address);
    return channel_b ? part_b.peek(address) : part_a.peek(address);
  endfunction

  // CASES
  task automatic case_init();
    int power_wait;
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    power_wait = first_command_cycle - reset_release_cycle;
    if (power_wait < POWERUP_CYCLES)
      fail($sformatf("first command %0d cycles after reset, power-up wait is %0d", power_wait, POWERUP_CYCLES));
    if (precharge_all_count < 1) fail("no PRECHARGE ALL in initialization");
    if (refresh_count < 8) fail($sformatf("%0d AUTO REFRESH in initialization, 8 needed", refresh_count));
    if (mode_count != 1) fail($sformatf("%0d LOAD MODE REGISTER in initialization, 1 needed", mode_count));
    $display("init: first command %0d cycles after reset, %0d refreshes, init_done at cycle %0d",
             power_wait, refresh_count, sys_cycle - reset_release_cycle);
    begin
      logic [63:0] words [8];
      random_words(words);
      issue_write(1, address_of(600, 1, 64), words);
      drain(5000);
      read_back('{address_of(600, 1, 64)});
    end
  endtask

  task automatic case_traffic();
    int unsigned list [$];
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    scrub_enable <= 1'b1;
    random_traffic(1500, 24);
    drain(100000);
    touched(list);
    read_back(list);
    $display("traffic: %0d and %0d write bursts, %0d and %0d read bursts, %0d bursts read back",
             write_dones[0], write_dones[1], read_dones[0], read_dones[1], list.size());
  endtask

  // The model's lost-write trace: the scrub walks addresses that client 2 keeps
  // writing, so its read and write-back straddle client writes.
  task automatic case_scrub_race();
    int unsigned list [$];
    logic [63:0] words [8];
    int scrub_reads_before;
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    scrub_enable <= 1'b1;
    scrub_only = 1'b1;
    gap_max = 1;
    for (int pass = 0; pass < 12; pass++)
      for (int burst = 0; burst < 48; burst++) begin
        while (pending() > 6) @(posedge clk_core);
        random_words(words);
        issue_write(1, 8 * burst, words);
      end
    drain(100000);
    scrub_enable <= 1'b0;
    repeat (100) @(posedge clk_sys);
    scrub_only = 1'b0;
    if (scrub_contended == 0) fail("no scrub burst met an open client write of its address");
    for (int burst = 0; burst < 48; burst++) list.push_back(8 * burst);
    read_back(list);
    $display("scrub_race: %0d client 2 bursts, %0d scrub bursts, %0d of them with a client write of the address open",
             write_dones[1], scrub_bursts, scrub_contended);
  endtask

  // Single and double errors planted in the parts, read by client 3, then
  // repaired or kept by the scrub.
  task automatic case_ecc();
    int unsigned base = address_of(0, 0, 0);
    logic [63:0] words [8];
    logic [15:0] single_start, double_start;
    logic [39:0] double_raw;
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    random_words(words);
    issue_write(1, base, words);
    random_words(words);
    issue_write(1, base + 8, words);
    drain(5000);
    repeat (20) @(posedge clk_sys);
    single_start = err_single_count;
    double_start = err_double_count;

    part_a.flip_bits(base + 0, 40'h1 << 3);                     // single in A, data bit
    part_b.flip_bits(base + 1, 40'h1 << 35);                    // single in B, check bit
    part_a.flip_bits(base + 2, 40'h1 << 31);                    // single in both
    part_b.flip_bits(base + 2, 40'h1 << 0);
    part_a.flip_bits(base + 3, (40'h1 << 5) | (40'h1 << 17));    // double in A
    part_b.flip_bits(base + 4, (40'h1 << 33) | (40'h1 << 20));   // double in B
    part_a.flip_bits(base + 5, 40'h1 << 12);                    // single in A, double in B
    part_b.flip_bits(base + 5, (40'h1 << 1) | (40'h1 << 2));
    issue_read(1, base);
    expect_flags(1, 0, 2'b01, 1'b0);
    expect_flags(1, 1, 2'b10, 1'b0);
    expect_flags(1, 2, 2'b11, 1'b0);
    expect_flags(1, 3, 2'b00, 1'b1);
    expect_flags(1, 4, 2'b00, 1'b1);
    expect_flags(1, 5, 2'b01, 1'b1);
    drain(5000);
    repeat (20) @(posedge clk_sys);
    if (16'(err_single_count - single_start) != 5)
      fail($sformatf("single-error count rose by %0d, expected 5", 16'(err_single_count - single_start)));
    if (16'(err_double_count - double_start) != 3)
      fail($sformatf("double-error count rose by %0d, expected 3", 16'(err_double_count - double_start)));

    // Scrub pass over the first bursts, then the singles are gone and the
    // doubles are still raw.
    double_raw = raw_word(1'b0, base + 3);
    scrub_enable <= 1'b1;
    repeat (4 * (SCRUB_INTERVAL + 40)) @(posedge clk_sys);
    scrub_enable <= 1'b0;
    repeat (100) @(posedge clk_sys);
    if (raw_word(1'b0, base + 3) !== double_raw) fail("scrub changed a word with a double error");
    issue_read(1, base);
    expect_flags(1, 3, 2'b00, 1'b1);
    expect_flags(1, 4, 2'b00, 1'b1);
    expect_flags(1, 5, 2'b00, 1'b1);
    drain(5000);
    issue_read(1, base + 8);
    drain(5000);
    $display("ecc: counts single %0d double %0d", 16'(err_single_count - single_start),
             16'(err_double_count - double_start));
  endtask

  // Scrub pacing with no other traffic, from the SDRAM note.
  task automatic case_scrub_pace();
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    read_cycles.delete();
    log_columns = 1'b1;
    scrub_enable <= 1'b1;
    repeat (12 * (SCRUB_INTERVAL + 2)) @(posedge clk_sys);
    scrub_enable <= 1'b0;
    log_columns = 1'b0;
    // With no other traffic the scrub READs are SCRUB_INTERVAL + 1 or + 2
    // apart; a refresh between two of them may only widen their gap.
    begin
      int exact = 0, widened = 0;
      int gaps [$];
      for (int i = 1; i < read_cycles.size(); i++) begin
        int gap;
        bit refreshed = 1'b0;
        gap = read_cycles[i] - read_cycles[i - 1];
        foreach (refresh_cycles[r])
          if (refresh_cycles[r] > read_cycles[i - 1] && refresh_cycles[r] < read_cycles[i]) refreshed = 1'b1;
        if (refreshed) begin
          widened++;
          if (gap < SCRUB_INTERVAL + 1) fail($sformatf("scrub READs %0d cycles apart across a refresh", gap));
        end else begin
          gaps.push_back(gap);
          if (gap == SCRUB_INTERVAL + 1 || gap == SCRUB_INTERVAL + 2) exact++;
        end
      end
      if (read_cycles.size() < 8 || exact != gaps.size())
        fail($sformatf("%0d of %0d scrub READ gaps without a refresh are %0d or %0d cycles, gaps %p", exact,
                       gaps.size(), SCRUB_INTERVAL + 1, SCRUB_INTERVAL + 2, gaps));
      $display("scrub_pace: %0d scrub READs, %0d gaps of %0d or %0d cycles, %0d widened by a refresh",
               read_cycles.size(), exact, SCRUB_INTERVAL + 1, SCRUB_INTERVAL + 2, widened);
    end
  endtask

  // Refresh under full load, with mode register rewrites at random frame
  // starts (the model's closed-row trace), and no data lost.
  task automatic case_refresh_load();
    int unsigned list [$];
    int start_mode, start_refresh;
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    start_mode = mode_count;
    start_refresh = refresh_count;
    gap_max = 0;
    fork
      random_traffic(3000, 40);
      repeat (120) begin
        repeat ($urandom_range(20, 60)) @(posedge clk_sys);
        pulse_frame_start();
      end
    join
    drain(100000);
    repeat (200) @(posedge clk_sys);
    touched(list);
    read_back(list);
    if (worst_refresh_gap > REFRESH_PART) fail("refresh gap beyond the part's 7.8125 us");
    $display("refresh_load: %0d refreshes, worst gap %0d cycles, %0d mode writes for %0d frame starts",
             refresh_count - start_refresh, worst_refresh_gap, mode_count - start_mode, frame_starts);
  endtask

  // Buffer handover: a reader sees a buffer exactly as its writer left it at
  // done, and a writer that waits for the reader's done does not reach it.
  task automatic case_handover();
    logic [63:0] words [8];
    int unsigned row_base;
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    gap_max = 2;
    for (int round = 0; round < 6; round++) begin
      row_base = address_of(512 + round % 2, round % 4, 0);
      // client 2 writes, client 3 reads after the write's done
      for (int n = 0; n < 16; n++) begin
        random_words(words);
        issue_write(1, row_base + 8 * n, words);
      end
      while (w_done[1].size() != 0) @(posedge clk_sys);
      for (int n = 0; n < 16; n++) issue_read(1, row_base + 8 * n);
      // client 0 writes, client 1 reads back at once after done
      for (int n = 0; n < 16; n++) begin
        random_words(words);
        issue_write(0, address_of(round, 3 - round % 4, 8 * n), words);
      end
      while (w_done[0].size() != 0) @(posedge clk_core);
      for (int n = 0; n < 16; n++) issue_read(0, address_of(round, 3 - round % 4, 8 * n));
      // the next writer waits for the reader's last done
      while (r_check[1].size() != 0) @(posedge clk_sys);
      for (int n = 0; n < 16; n++) begin
        random_words(words);
        issue_write(1, row_base + 8 * n, words);
      end
      drain(50000);
    end
    $display("handover: %0d write and %0d read bursts", write_dones[0] + write_dones[1],
             read_dones[0] + read_dones[1]);
  endtask

  // A reset of one domain in mid-traffic, then a command in the first cycle
  // that cmd_ready allows.
  task automatic case_reset_core();
    logic [63:0] words [8];
    int unsigned list [$];
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    fork
      random_traffic(400, 24);
    join_none
    repeat (1500) @(posedge clk_core);
    disable fork;
    rst_core <= 1'b1;
    repeat (6) @(posedge clk_core);
    // What the core clients had open is lost with their reset.
    w_cmd[0].delete(); w_words[0].delete(); w_done[0].delete();
    w_cmd[1].delete(); w_words[1].delete(); w_done[1].delete();
    r_cmd[0].delete(); r_check[0].delete(); r_word[0] = 0;
    busy_write.delete();
    expect_mem.delete();
    // Queued here, the burst is offered in the first cycle after the release.
    random_words(words);
    issue_write(1, address_of(700, 2, 256), words);
    @(posedge clk_core);
    rst_core <= 1'b0;
    drain(100000);
    repeat (200) @(posedge clk_sys);
    r_check[1].delete();
    read_back('{address_of(700, 2, 256)});
  endtask



  // Fixed priority: with all four heads eligible when maintenance ends, the
  // column commands come as reference write, difference write, band read,
  // phase read. The write data is given first so that only the commands
  // remain to cross.
  task automatic case_priority();
    logic [63:0] words [8];
    int unsigned order [4];
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    gap_max = 0;
    for (int round = 0; round < 6; round++) begin
      int unsigned a0 = address_of(10 + round, 0, 0), a2 = address_of(600 + round, 1, 64);
      int unsigned a1 = address_of(20 + round, 2, 128), a3 = address_of(700 + round, 3, 192);
      hold_commands = 1'b1;
      random_words(words);
      issue_write(0, a0, words);
      random_words(words);
      issue_write(1, a2, words);
      issue_read(0, a1);
      issue_read(1, a3);
      repeat (40) @(posedge clk_sys);
      column_log.delete();
      log_columns = 1'b1;
      pulse_frame_start();
      hold_commands = 1'b0;
      drain(5000);
      log_columns = 1'b0;
      if (column_log.size() != 4 || column_log[0] != a0 || column_log[1] != a2 || column_log[2] != a1 ||
          column_log[3] != a3)
        fail($sformatf("round %0d: column order %p, expected %h %h %h %h", round, column_log, a0, a2, a1, a3));
    end
  endtask

  // The controller reset loses everything in flight and the contents. The
  // ports stay closed until init_done, and a command queued during the reset
  // is offered in the first cycle that cmd_ready allows.
  task automatic case_reset_sys();
    logic [63:0] words [8];
    int ready_cycle, accept_cycle;
    release_resets();
    wait_init(POWERUP_CYCLES + 400);
    fork
      random_traffic(400, 24);
    join_none
    repeat (1200) @(posedge clk_sys);
    // The part goes without refresh from the reset to the end of the new
    // power-up wait, so the reset follows a refresh to keep the model's
    // interval check valid. In the image the contents are lost instead.
    begin
      int seen;
      seen = refresh_count;
      while (refresh_count == seen) @(posedge clk_sys);
    end
    disable fork;
    rst_sys <= 1'b1;
    repeat (4) @(posedge clk_sys);
    for (int w = 0; w < 2; w++) begin
      w_cmd[w].delete(); w_words[w].delete(); w_done[w].delete();
      r_cmd[w].delete(); r_check[w].delete(); r_word[w] = 0;
    end
    busy_write.delete();
    busy_read.delete();
    expect_mem.delete();
    random_words(words);
    issue_write(1, address_of(900, 1, 128), words);
    gap_max = 0;
    rst_sys <= 1'b0;
    reset_release_cycle = sys_cycle;
    wait_init(POWERUP_CYCLES + 400);
    drain(20000);
    read_back('{address_of(900, 1, 128)});
    $display("reset_sys: write after the reset read back");
  endtask

  // WATCHDOG
  initial begin
    #50ms;
    fail("simulation time limit");
    $display("RESULT %s fail (%0d errors)", case_name, errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "traffic";
    if ($value$plusargs("data_gap=%d", data_gap)) ;
    case (case_name)
      "init":         case_init();
      "traffic":      case_traffic();
      "scrub_race":   case_scrub_race();
      "ecc":          case_ecc();
      "refresh_load": case_refresh_load();
      "handover":     case_handover();
      "reset_core":   case_reset_core();
      "reset_sys":    case_reset_sys();
      "priority":     case_priority();
      "scrub_pace":   case_scrub_pace();
      default:        fail({"unknown case ", case_name});
    endcase
    repeat (20) @(posedge clk_sys);
    if (part_a.violations != 0 || part_b.violations != 0) fail("the SDRAM model reported violations");
    $display("RESULT %s %s (%0d errors)", case_name, errors == 0 ? "pass" : "fail", errors);
    $finish;
  end
endmodule
