// Testbench of the SDRAM subsystem against two timing-checked SDRAM models.
`timescale 1ns/1ps
module tb_sdram #(
  parameter int  POWERUP_CYCLES = 500,
  parameter real T_POWERUP      = 5000.0,
  parameter real SDR_LAG        = 7.5,
  parameter int  SCRUB_INTERVAL = 48,
  parameter int  SCRUB_GRANT_CYCLES = 1,
  parameter bit  SHADOW = 1'b0            // reference subsystem for the upset cases
);
  // CLOCKS AND RESETS
  logic clk_sys = 1'b0, clk_sdr = 1'b0, clk_core = 1'b0;
  logic rst_sys = 1'b1, rst_core = 1'b1;

  always #5 clk_sys = ~clk_sys;
  always #4 clk_core = ~clk_core;
  initial begin
    #(SDR_LAG - 5.0 + 10.0);
    forever begin
      clk_sdr = ~clk_sdr;
      #5;
    end
  end

  string test_name;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  // DUT
  logic        scrub_enable = 1'b0, fe_frame_start = 1'b0, init_done;
  logic [15:0] err_single_count, err_double_count;

  logic        c0_cmd_valid = 0, c0_cmd_ready, c0_wdata_valid = 0, c0_wdata_ready, c0_done;
  logic [23:0] c0_cmd_addr = 0;
  logic [63:0] c0_wdata = 0;
  logic        c1_cmd_valid = 0, c1_cmd_ready, c1_rdata_valid, c1_rdata_error, c1_done;
  logic [1:0]  c1_rdata_single, c3_rdata_single;
  logic [23:0] c1_cmd_addr = 0;
  logic [63:0] c1_rdata;
  logic        c2_cmd_valid = 0, c2_cmd_ready, c2_wdata_valid = 0, c2_wdata_ready, c2_done;
  logic [23:0] c2_cmd_addr = 0;
  logic [63:0] c2_wdata = 0;
  logic        c3_cmd_valid = 0, c3_cmd_ready, c3_rdata_valid, c3_rdata_error, c3_done;
  logic [23:0] c3_cmd_addr = 0;
  logic [63:0] c3_rdata;

  logic        sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm;
  logic [1:0]  sda_ba;
  logic [12:0] sda_a;
  wire  [39:0] sda_dq;
  logic        sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_dqm;
  logic [1:0]  sdb_ba;
  logic [12:0] sdb_a;
  wire  [39:0] sdb_dq;

  sdram_subsystem #(
    .POWERUP_CYCLES(POWERUP_CYCLES), .SCRUB_INTERVAL(SCRUB_INTERVAL), .IO_CELLS(1'b0)
  ) dut (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}), .clk_sdr(clk_sdr), .clk_core(clk_core),
    .rst_core(rst_core),
    .scrub_enable(scrub_enable), .fe_frame_start(fe_frame_start), .init_done(init_done),
    .err_single_count(err_single_count), .err_double_count(err_double_count),
    .c0_cmd_valid(c0_cmd_valid), .c0_cmd_ready(c0_cmd_ready), .c0_cmd_addr(c0_cmd_addr),
    .c0_wdata_valid(c0_wdata_valid), .c0_wdata_ready(c0_wdata_ready), .c0_wdata(c0_wdata), .c0_done(c0_done),
    .c1_cmd_valid(c1_cmd_valid), .c1_cmd_ready(c1_cmd_ready), .c1_cmd_addr(c1_cmd_addr),
    .c1_rdata_valid(c1_rdata_valid), .c1_rdata(c1_rdata), .c1_rdata_error(c1_rdata_error), .c1_rdata_single(c1_rdata_single), .c1_done(c1_done),
    .c2_cmd_valid(c2_cmd_valid), .c2_cmd_ready(c2_cmd_ready), .c2_cmd_addr(c2_cmd_addr),
    .c2_wdata_valid(c2_wdata_valid), .c2_wdata_ready(c2_wdata_ready), .c2_wdata(c2_wdata), .c2_done(c2_done),
    .c3_cmd_valid(c3_cmd_valid), .c3_cmd_ready(c3_cmd_ready), .c3_cmd_addr(c3_cmd_addr),
    .c3_rdata_valid(c3_rdata_valid), .c3_rdata(c3_rdata), .c3_rdata_error(c3_rdata_error), .c3_rdata_single(c3_rdata_single), .c3_done(c3_done),
    .sda_clk(sda_clk), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n), .sda_cas_n(sda_cas_n),
    .sda_we_n(sda_we_n), .sda_dqm(sda_dqm), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dq(sda_dq),
    .sdb_clk(sdb_clk), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n), .sdb_cas_n(sdb_cas_n),
    .sdb_we_n(sdb_we_n), .sdb_dqm(sdb_dqm), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dq(sdb_dq)
  );

  sdr_sdram #(.WIDTH(40), .T_POWERUP(T_POWERUP)) u_mem_a (
    .clk(sda_clk), .cke(1'b1), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n), .we_n(sda_we_n),
    .ba(sda_ba), .a(sda_a), .dqm(sda_dqm), .dq(sda_dq)
  );

  sdr_sdram #(.WIDTH(40), .T_POWERUP(T_POWERUP)) u_mem_b (
    .clk(sdb_clk), .cke(1'b1), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n), .we_n(sdb_we_n),
    .ba(sdb_ba), .a(sdb_a), .dqm(sdb_dqm), .dq(sdb_dq)
  );

  // CODEC FOR BACKDOOR ACCESS
  logic [31:0] enc_in_a, enc_in_b, dec_out_a, dec_out_b;
  logic [39:0] enc_out_a, enc_out_b, dec_in_a, dec_in_b;
  logic        dec_single_a, dec_single_b, dec_double_a, dec_double_b;

  secded_enc #(.DATA(32)) u_enc_a (.data(enc_in_a), .code(enc_out_a));
  secded_enc #(.DATA(32)) u_enc_b (.data(enc_in_b), .code(enc_out_b));
  secded_dec #(.DATA(32)) u_dec_a (.code(dec_in_a), .data(dec_out_a), .err_single(dec_single_a), .err_double(dec_double_a));
  secded_dec #(.DATA(32)) u_dec_b (.code(dec_in_b), .data(dec_out_b), .err_single(dec_single_b), .err_double(dec_double_b));

  // Pokes for the shadow's memories, applied inside its own scope
  int unsigned shadow_addr [$];
  logic [79:0] shadow_word [$];
  event        shadow_poke;

  task automatic poke_word(input int unsigned addr, input logic [63:0] value);
    enc_in_a = value[31:0];
    enc_in_b = value[63:32];
    #0.01;
    u_mem_a.poke(addr, enc_out_a);
    u_mem_b.poke(addr, enc_out_b);
    if (SHADOW) begin
      shadow_addr.push_back(addr);
      shadow_word.push_back({enc_out_b, enc_out_a});
      -> shadow_poke;
    end
  endtask

  // Returns 0 clean, 1 corrected, 2 double, and the decoded word.
  task automatic peek_word(input int unsigned addr, output logic [63:0] value, output int state);
    dec_in_a = u_mem_a.peek(addr);
    dec_in_b = u_mem_b.peek(addr);
    #0.01;
    value = {dec_out_b, dec_out_a};
    state = (dec_double_a || dec_double_b) ? 2 : (dec_single_a || dec_single_b) ? 1 : 0;
  endtask

  // EXPECTED MEMORY
  logic [63:0] expect_mem [int unsigned];
  bit          expect_double [int unsigned];

  function automatic logic [63:0] pattern(input int unsigned addr, input int tag);
    return {8'(tag), 24'(addr), 8'(tag) ^ 8'h5a, 24'(addr) ^ 24'ha5a5a5};
  endfunction

  function automatic logic [63:0] expected(input int unsigned addr);
    return expect_mem.exists(addr) ? expect_mem[addr] : 64'd0;
  endfunction

  // CLIENT QUEUES
  int unsigned cmd_q [4][$];
  logic [63:0] word_q [4][$];
  int unsigned read_q [4][$];
  int          issued [4];
  int          done_count [4];
  int          words_seen [4];
  int          gap_percent = 0;

  function automatic bit gap();
    return gap_percent != 0 && ($urandom % 100) < gap_percent;
  endfunction

  // Queue a burst and record its data as the expected content.
  task automatic write_burst(input int client, input int unsigned addr, input int tag);
    cmd_q[client].push_back(addr);
    for (int i = 0; i < 8; i++) begin
      word_q[client].push_back(pattern(addr + i, tag));
      expect_mem[addr + i] = pattern(addr + i, tag);
      expect_double.delete(addr + i);
    end
  endtask

  task automatic read_burst(input int client, input int unsigned addr);
    cmd_q[client].push_back(addr);
  endtask

  // WRITE CLIENTS
  `define WRITE_CLIENT(N, CLK) \
    always @(posedge CLK) begin \
      if (c``N``_cmd_valid && c``N``_cmd_ready) begin \
        void'(cmd_q[N].pop_front()); \
        issued[N]++; \
      end \
      if (c``N``_wdata_valid && c``N``_wdata_ready) void'(word_q[N].pop_front()); \
      if (c``N``_done) done_count[N]++; \
      c``N``_cmd_valid <= 1'b0; \
      c``N``_wdata_valid <= 1'b0; \
      if (cmd_q[N].size() != 0 && !gap()) begin \
        c``N``_cmd_valid <= 1'b1; \
        c``N``_cmd_addr <= 24'(cmd_q[N][0]); \
      end \
      if (word_q[N].size() != 0 && !gap()) begin \
        c``N``_wdata_valid <= 1'b1; \
        c``N``_wdata <= word_q[N][0]; \
      end \
    end

  // READ CLIENTS
  // The expected words are taken when the data arrives, so a test must not
  // write an address while a read of it is in flight.
  `define READ_CLIENT(N, CLK) \
    always @(posedge CLK) begin \
      if (c``N``_cmd_valid && c``N``_cmd_ready) begin \
        for (int i = 0; i < 8; i++) read_q[N].push_back(cmd_q[N][0] + i); \
        void'(cmd_q[N].pop_front()); \
        issued[N]++; \
      end \
      if (c``N``_rdata_valid) begin \
        int unsigned addr; \
        checks++; \
        if (read_q[N].size() == 0) fail($sformatf("client %0d: read word with no command", N)); \
        else begin \
          addr = read_q[N].pop_front(); \
          if (expect_double.exists(addr)) begin \
            if (!c``N``_rdata_error) fail($sformatf("client %0d: word %06h: double error not flagged", N, addr)); \
          end else if (c``N``_rdata_error) fail($sformatf("client %0d: word %06h: error flag", N, addr)); \
          else if (c``N``_rdata !== expected(addr)) \
            fail($sformatf("client %0d: word %06h: got %016h, expected %016h", N, addr, c``N``_rdata, expected(addr))); \
          if (c``N``_done !== (addr % 8 == 7)) fail($sformatf("client %0d: done not with the eighth word", N)); \
        end \
        words_seen[N]++; \
      end else if (c``N``_done) fail($sformatf("client %0d: done without a word", N)); \
      if (c``N``_done) done_count[N]++; \
      c``N``_cmd_valid <= 1'b0; \
      if (cmd_q[N].size() != 0 && !gap()) begin \
        c``N``_cmd_valid <= 1'b1; \
        c``N``_cmd_addr <= 24'(cmd_q[N][0]); \
      end \
    end

  `WRITE_CLIENT(0, clk_core)
  `READ_CLIENT(1, clk_core)
  `WRITE_CLIENT(2, clk_core)
  `READ_CLIENT(3, clk_sys)

  // Wait until every queued burst is done.
  task automatic drain(input int limit_us = 200);
    realtime start;
    start = $realtime;
    forever begin
      bit busy;
      busy = 1'b0;
      for (int n = 0; n < 4; n++)
        if (cmd_q[n].size() != 0 || done_count[n] != issued[n] || read_q[n].size() != 0) busy = 1'b1;
      if (!busy) break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail("clients did not drain");
        for (int n = 0; n < 4; n++)
          $display("  client %0d: %0d queued, %0d issued, %0d done, %0d words expected",
                   n, cmd_q[n].size(), issued[n], done_count[n], read_q[n].size());
        break;
      end
      @(posedge clk_sys);
    end
  endtask

  // MONITORS
  int      refreshes = 0, mode_loads = 0;
  realtime last_refresh = -1.0;
  realtime longest_refresh_gap = 0.0;

  always @(posedge sda_clk) begin
    if (!sda_cs_n && {sda_ras_n, sda_cas_n, sda_we_n} == 3'b001) begin
      if (last_refresh >= 0.0 && init_done) begin
        if ($realtime - last_refresh > longest_refresh_gap) longest_refresh_gap = $realtime - last_refresh;
        if ($realtime - last_refresh > 7812.5) fail($sformatf("refresh gap %0.1f ns", $realtime - last_refresh));
      end
      last_refresh = $realtime;
      refreshes++;
    end
    if (!sda_cs_n && {sda_ras_n, sda_cas_n, sda_we_n} == 3'b000) begin
      mode_loads++;
      if (test_name == "refresh") $display("mode register load at %0.1f ns", $realtime);
      if (sda_a !== 13'h023) fail($sformatf("mode register written with %h", sda_a));
    end
  end

  // Corrected channel words that the read clients are told of
  int client_singles = 0;

  always @(posedge clk_sys) if (c3_rdata_valid) client_singles += $countones(c3_rdata_single);
  always @(posedge clk_core) if (c1_rdata_valid) client_singles += $countones(c1_rdata_single);

  // Scrub pacing: times of READ commands while only the scrub runs.
  bit      scrub_window = 1'b0;
  realtime scrub_reads [$];

  always @(posedge sda_clk)
    if (scrub_window && !sda_cs_n && {sda_ras_n, sda_cas_n, sda_we_n} == 3'b101)
      scrub_reads.push_back($realtime);

  // Both channels get the same command in the same cycle.
  always @(posedge sda_clk)
    if ({sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_ba, sda_a}
        !== {sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_ba, sdb_a})
      fail("channels out of lockstep");

  // Both channels' command pins and DQ enables change in the same cycle,
  // every cycle. Sampled at mid-cycle, after the I/O registers have settled.
  logic [19:0] last_pins_a = '0, last_pins_b = '0;
  logic [39:0] last_enable_a = '0, last_enable_b = '0;

  always @(negedge clk_sys) begin
    logic [19:0] pins_a, pins_b;
    pins_a = {sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm, sda_ba, sda_a};
    pins_b = {sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_dqm, sdb_ba, sdb_a};
    if ((pins_a !== last_pins_a) !== (pins_b !== last_pins_b))
      fail("command pins of channels A and B change in different cycles");
    if ((dut.u_phy_a.dq_enable !== last_enable_a) !== (dut.u_phy_b.dq_enable !== last_enable_b))
      fail("DQ enables of channels A and B change in different cycles");
    last_pins_a = pins_a;
    last_pins_b = pins_b;
    last_enable_a = dut.u_phy_a.dq_enable;
    last_enable_b = dut.u_phy_b.dq_enable;
  end

  // A response push never meets a full FIFO, the reservation guarantees it.
  // An rst_sys raised at mid-cycle holds every FIFO in reset while the push
  // register, which has no reset, still shows the push of the last edge. The
  // FIFO ignores that push, so the check waits for the reset to end.
  always @(posedge clk_sys) if (!rst_sys) begin
    if (dut.u_port0.resp_take && dut.u_port0.resp_full) fail("client 0 done FIFO full");
    if (dut.u_port1.resp_take && dut.u_port1.resp_full) fail("client 1 read FIFO full");
    if (dut.u_port2.resp_take && dut.u_port2.resp_full) fail("client 2 done FIFO full");
    if (dut.u_port3.resp_take && dut.u_port3.resp_full) fail("client 3 read FIFO full");
  end

  // P is empty whenever a grant is pending, which the row match of the
  // scheduler relies on.
  always @(posedge clk_sys)
    if (dut.u_control.g_tmr[0].u_scheduler.sel_valid && dut.u_control.g_tmr[0].u_scheduler.p_valid)
      fail("grant while P holds a transaction");

  // The stored row match of P's bank agrees with the open-row table.
  always @(negedge clk_sys) begin
    logic [1:0] bank;
    bank = dut.u_control.g_tmr[0].u_scheduler.p_bank;
    if (dut.u_control.g_tmr[0].u_scheduler.p_valid && dut.u_control.g_tmr[0].u_scheduler.row_open[bank]
        && dut.u_control.g_tmr[0].u_scheduler.row_match[bank]
           !== (dut.u_control.g_tmr[0].u_scheduler.open_row[bank] == dut.u_control.g_tmr[0].u_scheduler.p_row))
      fail("row match of P differs from the open-row table");
  end

  // No transfer is accepted in reset or before initialization. The check runs
  // at mid-cycle, when a reset asserted at the clock edge has settled.
  always @(negedge clk_core)
    if ((rst_sys || rst_core || !init_done) && (c0_cmd_ready || c0_wdata_ready || c1_cmd_ready || c2_cmd_ready || c2_wdata_ready))
      fail("core client ready in reset or init");
  always @(negedge clk_sys)
    if ((rst_sys || !init_done) && c3_cmd_ready) fail("client 3 ready in reset or init");

  // BURSTS ON THE BUS
  // Every command that a client hands over is listed with its write tag and
  // the client's reset count. A READ or WRITE on the bus must be the oldest
  // listed burst of its client, past only bursts that a later reset of the
  // client dropped, and a WRITE must store that burst's own 8 words.
  typedef struct packed {
    logic [23:0] addr;
    logic [7:0]  tag;
    logic [15:0] generation;
  } listed_t;

  typedef struct packed {
    logic [1:0]  client;
    logic [23:0] addr;
    logic [7:0]  tag;
    logic [3:0]  edges;
    logic        cut;
  } written_t;

  bit          bus_watch = 1'b0;
  listed_t     listed [4][$];
  written_t    written [$];
  int          generation [4];
  int          frame_tag [4];
  int          bus_bursts = 0, bus_cut = 0;
  logic [12:0] bus_row [4];

  task automatic list_burst(input int client, input logic [23:0] addr);
    listed[client].push_back('{addr: addr, tag: 8'(frame_tag[client]), generation: 16'(generation[client])});
  endtask

  always @(posedge clk_core)
    if (bus_watch) begin
      if (c0_cmd_valid && c0_cmd_ready) list_burst(0, c0_cmd_addr);
      if (c1_cmd_valid && c1_cmd_ready) list_burst(1, c1_cmd_addr);
      if (c2_cmd_valid && c2_cmd_ready) list_burst(2, c2_cmd_addr);
    end

  always @(posedge clk_sys)
    if (bus_watch && c3_cmd_valid && c3_cmd_ready) list_burst(3, c3_cmd_addr);

  // Index of the listed burst at addr, or -1 when a burst of the client's
  // present generation would be passed over
  function automatic int listed_index(input int client, input int unsigned addr);
    foreach (listed[client][i]) begin
      if (listed[client][i].addr == 24'(addr)) return i;
      if (listed[client][i].generation == 16'(generation[client])) return -1;
    end
    return -1;
  endfunction

  function automatic string listed_heads(input bit write);
    string text;
    text = "";
    for (int n = write ? 0 : 1; n < 4; n += 2)
      text = {text, $sformatf(" client %0d next %s", n,
                              listed[n].size() == 0 ? "none" : $sformatf("%06h", listed[n][0].addr))};
    return text;
  endfunction

  function automatic string command_name(input bit write);
    if (write) return "WRITE";
    return "READ";
  endfunction

  task automatic take_burst(input bit write, input int unsigned addr);
    int client, index;
    client = -1;
    index = -1;
    for (int n = write ? 0 : 1; n < 4 && client < 0; n += 2) begin
      index = listed_index(n, addr);
      if (index >= 0) client = n;
    end
    bus_bursts++;
    checks++;
    if (client < 0) begin
      fail($sformatf("%s at %06h is not the next burst of its client:%s", command_name(write), addr,
                     listed_heads(write)));
      return;
    end
    if (write) written.push_back('{client: 2'(client), addr: 24'(addr), tag: listed[client][index].tag, edges: 4'd0,
                                   cut: rst_sys});
    repeat (index + 1) void'(listed[client].pop_front());
  endtask

  // Words are checked in the model one edge after the last of them.
  task automatic check_written(input written_t burst);
    logic [63:0] value;
    int state;
    if (burst.cut) begin
      bus_cut++;
      return;
    end
    for (int i = 0; i < 8; i++) begin
      peek_word(burst.addr + i, value, state);
      if (state != 0 || value !== pattern(burst.addr + i, burst.tag)) begin
        fail($sformatf("client %0d: WRITE at %06h stored %016h as word %0d, its own word is %016h",
                       burst.client, burst.addr, value, i, pattern(burst.addr + i, burst.tag)));
        break;
      end
    end
  endtask

  always @(posedge sda_clk) begin
    logic [3:0]  command;
    logic [1:0]  bank;
    logic [12:0] pins;
    command = {sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n};
    bank = sda_ba;
    pins = sda_a;
    foreach (written[i]) begin
      written[i].edges++;
      if (rst_sys) written[i].cut = 1'b1;
    end
    while (written.size() != 0 && written[0].edges == 4'd8) check_written(written.pop_front());
    if (command == 4'b0011) bus_row[bank] = pins;
    if (bus_watch && command[3:2] == 2'b01 && command[1] == 1'b0)
      take_burst(!command[0], {bus_row[bank], bank, pins[8:0]});
  end

  // SHADOW
  // A second subsystem with the same inputs and its own memories. The upset
  // cases compare every pin and client output of the two in every cycle.
  bit shadow_check = 1'b0;

  if (SHADOW) begin : g_shadow
    logic        ref_c0_cmd_ready, ref_c0_wdata_ready, ref_c0_done;
    logic        ref_c1_cmd_ready, ref_c1_rdata_valid, ref_c1_rdata_error, ref_c1_done;
    logic [63:0] ref_c1_rdata, ref_c3_rdata;
    logic [1:0]  ref_c1_rdata_single, ref_c3_rdata_single;
    logic        ref_c2_cmd_ready, ref_c2_wdata_ready, ref_c2_done;
    logic        ref_c3_cmd_ready, ref_c3_rdata_valid, ref_c3_rdata_error, ref_c3_done;
    logic        ref_init_done;
    logic [15:0] ref_err_single_count, ref_err_double_count;
    logic        ref_sda_clk, ref_sda_cs_n, ref_sda_ras_n, ref_sda_cas_n, ref_sda_we_n, ref_sda_dqm;
    logic [1:0]  ref_sda_ba;
    logic [12:0] ref_sda_a;
    wire  [39:0] ref_sda_dq;
    logic        ref_sdb_clk, ref_sdb_cs_n, ref_sdb_ras_n, ref_sdb_cas_n, ref_sdb_we_n, ref_sdb_dqm;
    logic [1:0]  ref_sdb_ba;
    logic [12:0] ref_sdb_a;
    wire  [39:0] ref_sdb_dq;

    sdram_subsystem #(
      .POWERUP_CYCLES(POWERUP_CYCLES), .SCRUB_INTERVAL(SCRUB_INTERVAL), .IO_CELLS(1'b0)
    ) u_ref (
      .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}), .clk_sdr(clk_sdr), .clk_core(clk_core),
      .rst_core(rst_core),
      .scrub_enable(scrub_enable), .fe_frame_start(fe_frame_start), .init_done(ref_init_done),
      .err_single_count(ref_err_single_count), .err_double_count(ref_err_double_count),
      .c0_cmd_valid(c0_cmd_valid), .c0_cmd_ready(ref_c0_cmd_ready), .c0_cmd_addr(c0_cmd_addr),
      .c0_wdata_valid(c0_wdata_valid), .c0_wdata_ready(ref_c0_wdata_ready), .c0_wdata(c0_wdata),
      .c0_done(ref_c0_done),
      .c1_cmd_valid(c1_cmd_valid), .c1_cmd_ready(ref_c1_cmd_ready), .c1_cmd_addr(c1_cmd_addr),
      .c1_rdata_valid(ref_c1_rdata_valid), .c1_rdata(ref_c1_rdata), .c1_rdata_error(ref_c1_rdata_error),
      .c1_rdata_single(ref_c1_rdata_single), .c1_done(ref_c1_done),
      .c2_cmd_valid(c2_cmd_valid), .c2_cmd_ready(ref_c2_cmd_ready), .c2_cmd_addr(c2_cmd_addr),
      .c2_wdata_valid(c2_wdata_valid), .c2_wdata_ready(ref_c2_wdata_ready), .c2_wdata(c2_wdata),
      .c2_done(ref_c2_done),
      .c3_cmd_valid(c3_cmd_valid), .c3_cmd_ready(ref_c3_cmd_ready), .c3_cmd_addr(c3_cmd_addr),
      .c3_rdata_valid(ref_c3_rdata_valid), .c3_rdata(ref_c3_rdata), .c3_rdata_error(ref_c3_rdata_error),
      .c3_rdata_single(ref_c3_rdata_single), .c3_done(ref_c3_done),
      .sda_clk(ref_sda_clk), .sda_cs_n(ref_sda_cs_n), .sda_ras_n(ref_sda_ras_n), .sda_cas_n(ref_sda_cas_n),
      .sda_we_n(ref_sda_we_n), .sda_dqm(ref_sda_dqm), .sda_ba(ref_sda_ba), .sda_a(ref_sda_a), .sda_dq(ref_sda_dq),
      .sdb_clk(ref_sdb_clk), .sdb_cs_n(ref_sdb_cs_n), .sdb_ras_n(ref_sdb_ras_n), .sdb_cas_n(ref_sdb_cas_n),
      .sdb_we_n(ref_sdb_we_n), .sdb_dqm(ref_sdb_dqm), .sdb_ba(ref_sdb_ba), .sdb_a(ref_sdb_a), .sdb_dq(ref_sdb_dq)
    );

    sdr_sdram #(.WIDTH(40), .T_POWERUP(T_POWERUP)) u_ref_mem_a (
      .clk(ref_sda_clk), .cke(1'b1), .cs_n(ref_sda_cs_n), .ras_n(ref_sda_ras_n), .cas_n(ref_sda_cas_n), .we_n(ref_sda_we_n),
      .ba(ref_sda_ba), .a(ref_sda_a), .dqm(ref_sda_dqm), .dq(ref_sda_dq)
    );

    sdr_sdram #(.WIDTH(40), .T_POWERUP(T_POWERUP)) u_ref_mem_b (
      .clk(ref_sdb_clk), .cke(1'b1), .cs_n(ref_sdb_cs_n), .ras_n(ref_sdb_ras_n), .cas_n(ref_sdb_cas_n), .we_n(ref_sdb_we_n),
      .ba(ref_sdb_ba), .a(ref_sdb_a), .dqm(ref_sdb_dqm), .dq(ref_sdb_dq)
    );

    always @(shadow_poke)
      while (shadow_addr.size() != 0) begin
        logic [79:0] word;
        int unsigned addr;
        addr = shadow_addr.pop_front();
        word = shadow_word.pop_front();
        u_ref_mem_a.poke(addr, word[39:0]);
        u_ref_mem_b.poke(addr, word[79:40]);
      end

    logic [255:0] pins, ref_pins, clients, ref_clients;

    assign ref_pins = {ref_sda_cs_n, ref_sda_ras_n, ref_sda_cas_n, ref_sda_we_n, ref_sda_dqm, ref_sda_ba, ref_sda_a, ref_sda_dq,
                   ref_sdb_cs_n, ref_sdb_ras_n, ref_sdb_cas_n, ref_sdb_we_n, ref_sdb_dqm, ref_sdb_ba, ref_sdb_a, ref_sdb_dq} | 256'd0;
    assign pins = {sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n,
                       sda_dqm, sda_ba, sda_a, sda_dq,
                       sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n,
                       sdb_dqm, sdb_ba, sdb_a, sdb_dq} | 256'd0;
    assign ref_clients = {ref_c0_cmd_ready, ref_c0_wdata_ready, ref_c0_done, ref_c1_cmd_ready, ref_c1_rdata_valid, ref_c1_rdata,
                      ref_c1_rdata_error, ref_c1_rdata_single, ref_c1_done, ref_c2_cmd_ready, ref_c2_wdata_ready, ref_c2_done,
                      ref_c3_cmd_ready, ref_c3_rdata_valid, ref_c3_rdata, ref_c3_rdata_error, ref_c3_rdata_single, ref_c3_done,
                      ref_init_done, ref_err_single_count, ref_err_double_count} | 256'd0;
    assign clients = {c0_cmd_ready, c0_wdata_ready, c0_done,
                          c1_cmd_ready, c1_rdata_valid, c1_rdata,
                          c1_rdata_error, c1_rdata_single, c1_done,
                          c2_cmd_ready, c2_wdata_ready, c2_done,
                          c3_cmd_ready, c3_rdata_valid, c3_rdata,
                          c3_rdata_error, c3_rdata_single, c3_done,
                          init_done, err_single_count, err_double_count} | 256'd0;

    // Pins at mid-cycle of clk_sys, after the edge has settled
    always @(negedge clk_sys)
      if (shadow_check && pins !== ref_pins) fail($sformatf("pins differ from the shadow: %h", pins ^ ref_pins));

    always @(negedge clk_sys or negedge clk_core)
      if (shadow_check && clients !== ref_clients)
        fail($sformatf("client outputs differ from the shadow: %h", clients ^ ref_clients));
  end

  // UPSETS
  // One bit of one copy is inverted at mid-cycle, so the next edge steps
  // every copy from a vote that includes it.
  localparam int SEQUENCER_BITS = sdram_control_pkg::SEQUENCER_BITS;
  localparam int ARBITER_BITS   = sdram_control_pkg::ARBITER_BITS;
  localparam int SCRUB_BITS     = sdram_control_pkg::scrub_bits(SCRUB_INTERVAL);
  localparam int SCHEDULER_BITS = sdram_control_pkg::SCHEDULER_BITS;
  localparam int STAGE_A_BITS   = sdram_control_pkg::STAGE_A_BITS;
  localparam int STAGE_B_BITS   = sdram_control_pkg::STAGE_B_BITS;

  `define FLIP_STAGE(SIDE, C) dut.SIDE.g_tmr[C].u_copy.stage_q[index] = !dut.SIDE.g_tmr[C].u_copy.stage_q[index]

  // A stage bit below STAGE_A_BITS is channel A's, the rest channel B's.
  task automatic flip_stage(input int copy, input int bit_index);
    int index;
    if (bit_index < STAGE_A_BITS) begin
      index = bit_index;
      case (copy) 0: `FLIP_STAGE(u_stage_a, 0); 1: `FLIP_STAGE(u_stage_a, 1); default: `FLIP_STAGE(u_stage_a, 2); endcase
    end else begin
      index = bit_index - STAGE_A_BITS;
      case (copy) 0: `FLIP_STAGE(u_stage_b, 0); 1: `FLIP_STAGE(u_stage_b, 1); default: `FLIP_STAGE(u_stage_b, 2); endcase
    end
  endtask

  `define FLIP(UNIT, C) dut.u_control.g_tmr[C].UNIT.state_q[index] = !dut.u_control.g_tmr[C].UNIT.state_q[index]

  task automatic flip(input string unit, input int copy, input int index);
    case (unit)
      "sequencer": case (copy) 0: `FLIP(u_sequencer, 0); 1: `FLIP(u_sequencer, 1); default: `FLIP(u_sequencer, 2); endcase
      "arbiter":   case (copy) 0: `FLIP(u_arbiter, 0);   1: `FLIP(u_arbiter, 1);   default: `FLIP(u_arbiter, 2);   endcase
      "scrub":     case (copy) 0: `FLIP(u_scrub, 0);     1: `FLIP(u_scrub, 1);     default: `FLIP(u_scrub, 2);     endcase
      "stage":     flip_stage(copy, index);
      default:     case (copy) 0: `FLIP(u_scheduler, 0); 1: `FLIP(u_scheduler, 1); default: `FLIP(u_scheduler, 2); endcase
    endcase
  endtask

  `define SAME(UNIT) (dut.u_control.g_tmr[0].UNIT.state_q == dut.u_control.g_tmr[1].UNIT.state_q \
                      && dut.u_control.g_tmr[1].UNIT.state_q == dut.u_control.g_tmr[2].UNIT.state_q)

  `define SAME_STAGE(SIDE) (dut.SIDE.g_tmr[0].u_copy.stage_q == dut.SIDE.g_tmr[1].u_copy.stage_q \
                           && dut.SIDE.g_tmr[1].u_copy.stage_q == dut.SIDE.g_tmr[2].u_copy.stage_q)

  function automatic bit copies_agree();
    return `SAME(u_sequencer) && `SAME(u_arbiter) && `SAME(u_scrub) && `SAME(u_scheduler)
           && `SAME_STAGE(u_stage_a) && `SAME_STAGE(u_stage_b);
  endfunction

  function automatic int unit_bits(input string unit);
    case (unit)
      "sequencer": return SEQUENCER_BITS;
      "arbiter":   return ARBITER_BITS;
      "scrub":     return SCRUB_BITS;
      "stage":     return STAGE_A_BITS + STAGE_B_BITS;
      default:     return SCHEDULER_BITS;
    endcase
  endfunction

  // Flips one bit at a time until stop is set, and waits after each for the
  // copies to agree. A flip lands only where the copies already agree.
  bit inject_stop = 1'b0;
  int flips = 0, slowest_repair = 0;

  task automatic inject(input string unit);
    while (!inject_stop) begin
      int copy, index, cycles;
      repeat (4 + $urandom % 24) @(negedge clk_sys);
      if (!copies_agree()) begin
        fail("copies disagree before an upset");
        break;
      end
      copy  = $urandom % 3;
      index = $urandom % unit_bits(unit);
      flip(unit, copy, index);
      flips++;
      cycles = 0;
      while (!copies_agree() && cycles <= 4) begin
        @(negedge clk_sys);
        cycles++;
      end
      if (cycles > slowest_repair) slowest_repair = cycles;
      if (!copies_agree()) fail($sformatf("%s copy %0d bit %0d: copies disagree 4 cycles after the upset",
                                          unit, copy, index));
    end
  endtask

  // SEQUENCES
  task automatic reset_all();
    rst_sys = 1'b1;
    rst_core = 1'b1;
    repeat (10) @(posedge clk_sys);
    @(posedge clk_sys) rst_sys <= 1'b0;
    @(posedge clk_core) rst_core <= 1'b0;
  endtask

  // The last initialization command reaches the pins a few cycles after
  // init_done, so the cases start a little later.
  task automatic wait_init();
    wait (init_done);
    repeat (8) @(posedge clk_sys);
  endtask

  task automatic check_backdoor(input int unsigned addr, input int want_state);
    logic [63:0] value;
    int state;
    peek_word(addr, value, state);
    checks++;
    if (state != want_state) fail($sformatf("word %06h: stored state %0d, expected %0d", addr, state, want_state));
    else if (state != 2 && value !== expected(addr))
      fail($sformatf("word %06h: stored %016h, expected %016h", addr, value, expected(addr)));
  endtask

  task automatic preload(input int unsigned base, input int bursts, input int tag);
    for (int unsigned a = base; a < base + 8 * bursts; a++) begin
      expect_mem[a] = pattern(a, tag);
      poke_word(a, expect_mem[a]);
    end
  endtask

  // Addresses spread over banks and rows
  function automatic int unsigned spread(input int unsigned region, input int index);
    return region + 32'(index) * 32'h208;
  endfunction

  // TESTS
  task automatic test_write_alone(input int client);
    for (int i = 0; i < 24; i++) write_burst(client, spread(32'h010000 * (client + 1), i) & ~32'h7, i);
    drain();
    for (int i = 0; i < 24; i++)
      for (int k = 0; k < 8; k++) check_backdoor((spread(32'h010000 * (client + 1), i) & ~32'h7) + k, 0);
  endtask

  task automatic test_read_alone(input int client);
    for (int i = 0; i < 24; i++) preload(spread(32'h020000 * client, i) & ~32'h7, 1, i + 3);
    for (int i = 0; i < 24; i++) read_burst(client, spread(32'h020000 * client, i) & ~32'h7);
    drain();
    if (words_seen[client] != 24 * 8) fail($sformatf("client %0d: %0d words", client, words_seen[client]));
  endtask

  task automatic test_all_clients();
    gap_percent = 30;
    scrub_enable = 1'b1;
    preload(32'h100000, 40, 7);
    preload(32'h200000, 40, 9);
    for (int i = 0; i < 40; i++) begin
      write_burst(0, 32'h000000 + 8 * i, 11);
      write_burst(2, 32'h300000 + 8 * i * 3, 12);
      read_burst(1, 32'h100000 + 8 * i);
      read_burst(3, 32'h200000 + 8 * i);
    end
    drain();
    for (int i = 0; i < 40; i++) begin
      read_burst(1, 32'h000000 + 8 * i);
      read_burst(3, 32'h300000 + 8 * i * 3);
    end
    drain();
    scrub_enable = 1'b0;
  endtask

  // Same client in order, and a read after done sees the write.
  task automatic test_ordering();
    gap_percent = 20;
    for (int r = 0; r < 4; r++) begin
      for (int t = 0; t < 3; t++) write_burst(2, 32'h400000 + 8 * r, 16 * r + t);
      write_burst(0, 32'h401000 + 8 * r, 100 + r);
    end
    drain();
    for (int r = 0; r < 4; r++) begin
      read_burst(3, 32'h400000 + 8 * r);
      read_burst(1, 32'h401000 + 8 * r);
      read_burst(1, 32'h400000 + 8 * r);
    end
    drain();
    for (int r = 0; r < 4; r++) begin
      write_burst(2, 32'h400000 + 8 * r, 200 + r);
      drain();
      read_burst(3, 32'h400000 + 8 * r);
      drain();
    end
  endtask

  task automatic test_ecc();
    logic [15:0] single_before, double_before;
    preload(32'h500000, 4, 21);
    // single in A, single in B, single in both, double in A, double in B
    u_mem_a.flip_bits(32'h500001, 40'h1 << 5);
    u_mem_b.flip_bits(32'h500002, 40'h1 << 37);
    u_mem_a.flip_bits(32'h500003, 40'h1 << 12);
    u_mem_b.flip_bits(32'h500003, 40'h1 << 30);
    u_mem_a.flip_bits(32'h500009, 40'h3 << 20);
    expect_double[32'h500009] = 1'b1;
    u_mem_b.flip_bits(32'h500012, 40'h81);
    expect_double[32'h500012] = 1'b1;
    single_before = err_single_count;
    double_before = err_double_count;
    client_singles = 0;
    read_burst(3, 32'h500000);
    read_burst(3, 32'h500008);
    read_burst(1, 32'h500010);
    read_burst(1, 32'h500018);
    drain();
    repeat (4) @(posedge clk_sys);
    checks++;
    if (16'(err_single_count - single_before) != 16'd4)
      fail($sformatf("single count moved by %0d, expected 4", 16'(err_single_count - single_before)));
    if (16'(err_double_count - double_before) != 16'd2)
      fail($sformatf("double count moved by %0d, expected 2", 16'(err_double_count - double_before)));
    if (client_singles != 4)
      fail($sformatf("clients were told of %0d corrected channel words, expected 4", client_singles));
  endtask

  task automatic test_refresh();
    int loads_before;
    loads_before = mode_loads;
    gap_percent = 50;
    for (int i = 0; i < 30; i++) begin
      write_burst(2, 32'h600000 + 8 * i, i);
      read_burst(3, 32'h610000 + 8 * i);
    end
    repeat (3) begin
      $display("frame start at %0.1f ns", $realtime);
      @(posedge clk_sys) fe_frame_start <= 1'b1;
      @(posedge clk_sys) fe_frame_start <= 1'b0;
      repeat (2000) @(posedge clk_sys);
    end
    drain();
    repeat (8000) @(posedge clk_sys);
    checks++;
    if (mode_loads - loads_before != 3) fail($sformatf("%0d mode loads for 3 frame starts", mode_loads - loads_before));
    if (refreshes < 12) fail($sformatf("only %0d refreshes", refreshes));
    $display("refreshes %0d, longest gap %0.1f ns, mode loads %0d", refreshes, longest_refresh_gap, mode_loads);
  endtask

  // Scrub over words that client 2 keeps rewriting, with a single and a
  // double error placed ahead of it.
  task automatic test_scrub();
    logic [63:0] value;
    int state;
    preload(32'h000000, 16, 31);
    u_mem_a.flip_bits(32'h000041, 40'h1 << 9);
    u_mem_b.flip_bits(32'h000052, 40'h1 << 33);
    u_mem_a.flip_bits(32'h000063, 40'h5);
    expect_double[32'h000063] = 1'b1;
    gap_percent = 10;
    scrub_enable = 1'b1;
    for (int round = 0; round < 24; round++)
      for (int i = 0; i < 4; i++) write_burst(2, 8 * i, 40 + round);
    drain();
    repeat (16 * SCRUB_INTERVAL + 2000) @(posedge clk_sys);
    scrub_enable = 1'b0;
    for (int a = 0; a < 128; a++)
      check_backdoor(a, expect_double.exists(a) ? 2 : 0);
    peek_word(32'h000041, value, state);
    if (state != 0) fail("scrub left a single error");

    // With no client traffic the grant follows the request by a fixed number
    // of cycles, so the closest pair of scrub reads is exactly SCRUB_INTERVAL
    // plus that latency apart; refreshes only ever widen a gap.
    scrub_reads.delete();
    scrub_window = 1'b1;
    scrub_enable = 1'b1;
    repeat (40 * SCRUB_INTERVAL) @(posedge clk_sys);
    scrub_enable = 1'b0;
    scrub_window = 1'b0;
    begin
      realtime closest = 1.0e9;
      for (int i = 1; i < scrub_reads.size(); i++)
        if (scrub_reads[i] - scrub_reads[i-1] < closest) closest = scrub_reads[i] - scrub_reads[i-1];
      $display("scrub: %0d reads, closest pair %0.1f ns apart", scrub_reads.size(), closest);
      if (scrub_reads.size() < 30) fail($sformatf("only %0d scrub reads in 40 intervals", scrub_reads.size()));
      if (closest != 10.0 * (SCRUB_INTERVAL + SCRUB_GRANT_CYCLES))
        fail($sformatf("scrub reads %0.1f ns apart, the interval gives %0.1f ns", closest,
                       10.0 * (SCRUB_INTERVAL + SCRUB_GRANT_CYCLES)));
    end
  endtask

  // Mode register rewrites while every client is busy.
  task automatic test_frame_starts();
    gap_percent = 0;
    preload(32'h700000, 32, 5);
    for (int i = 0; i < 32; i++) begin
      write_burst(0, 32'h710000 + 8 * i, 50);
      write_burst(2, 32'h720000 + 8 * i * 5, 51);
      read_burst(1, 32'h700000 + 8 * i);
      read_burst(3, 32'h700000 + 8 * (31 - i));
    end
    fork
      drain();
      repeat (40) begin
        @(posedge clk_sys) fe_frame_start <= 1'b1;
        @(posedge clk_sys) fe_frame_start <= 1'b0;
        repeat (20 + $urandom % 40) @(posedge clk_sys);
      end
    join
    for (int i = 0; i < 32; i++) begin
      read_burst(1, 32'h710000 + 8 * i);
      read_burst(3, 32'h720000 + 8 * i * 5);
    end
    drain();
  endtask

  // Controller reset in mid-traffic, then a command in the first cycle of ready.
  task automatic test_reset_sys();
    gap_percent = 0;
    for (int i = 0; i < 16; i++) begin
      write_burst(2, 32'h800000 + 8 * i, 60);
      read_burst(3, 32'h810000 + 8 * i);
    end
    repeat (60) @(posedge clk_sys);
    @(posedge clk_sys) rst_sys <= 1'b1;
    repeat (20) @(posedge clk_sys);
    for (int n = 0; n < 4; n++) begin
      cmd_q[n].delete();
      word_q[n].delete();
      read_q[n].delete();
      issued[n] = 0;
      done_count[n] = 0;
    end
    @(posedge clk_sys) rst_sys <= 1'b0;
    // Whatever the cut-off writes left is unknown, so those words are not checked.
    for (int i = 0; i < 16; i++) write_burst(2, 32'h800000 + 8 * i, 61);
    write_burst(0, 32'h820000, 62);
    wait (c0_cmd_ready);
    checks++;
    drain();
    for (int i = 0; i < 16; i++) read_burst(3, 32'h800000 + 8 * i);
    read_burst(1, 32'h820000);
    drain();
  endtask

  // Client clock reset alone in mid-traffic, client 3 runs on.
  task automatic test_reset_core();
    gap_percent = 0;
    preload(32'h900000, 16, 70);
    for (int i = 0; i < 16; i++) begin
      write_burst(2, 32'h910000 + 8 * i, 71);
      read_burst(3, 32'h900000 + 8 * i);
    end
    repeat (40) @(posedge clk_core);
    @(posedge clk_core) rst_core <= 1'b1;
    repeat (10) @(posedge clk_core);
    cmd_q[2].delete();
    word_q[2].delete();
    issued[2] = 0;
    done_count[2] = 0;
    // Commands wait from the first cycle after the release. Bursts selected
    // before the reset still complete first, so the new data wins.
    for (int i = 0; i < 16; i++) write_burst(2, 32'h910000 + 8 * i, 72);
    read_burst(1, 32'h900000);
    @(posedge clk_core) rst_core <= 1'b0;
    drain();
    for (int i = 0; i < 16; i++) read_burst(1, 32'h910000 + 8 * i);
    drain();
  endtask

  // Four clients streaming without gaps, in four regions of different rows
  task automatic test_bandwidth();
    realtime start, stop;
    int bursts;
    gap_percent = 0;
    bursts = 64;
    preload(32'hA00000, bursts, 80);
    preload(32'hB00000, bursts, 81);
    start = $realtime;
    for (int i = 0; i < bursts; i++) begin
      write_burst(0, 32'hC00000 + 8 * i, 82);
      write_burst(2, 32'hD00000 + 8 * i, 83);
      read_burst(1, 32'hA00000 + 8 * i);
      read_burst(3, 32'hB00000 + 8 * i);
    end
    drain();
    stop = $realtime;
    checks++;
    $display("bandwidth %0.1f MB/s over %0d bursts", 4.0 * bursts * 64.0 / (stop - start) * 1000.0, 4 * bursts);
    if (4.0 * bursts * 64.0 / (stop - start) * 1000.0 < 370.0) fail("below the 370 MB/s of the traffic estimate");
  endtask

  // Traffic from every client with refreshes, mode register rewrites and the
  // scrub, while single upsets land in one unit's copies. The shadow sees
  // the same traffic without upsets.
  task automatic test_upsets(input string unit);
    if (!SHADOW) begin
      fail("upset cases need the shadow build");
      return;
    end
    shadow_check = 1'b1;
    gap_percent = 20;
    scrub_enable = 1'b1;
    preload(32'hE00000, 48, 90);
    preload(32'hE80000, 48, 91);
    fork
      begin
        for (int i = 0; i < 48; i++) begin
          write_burst(0, 32'hF00000 + 8 * i, 92);
          write_burst(2, 32'hF80000 + 8 * i * 3, 93);
          read_burst(1, 32'hE00000 + 8 * i);
          read_burst(3, 32'hE80000 + 8 * (47 - i));
        end
        drain();
        for (int i = 0; i < 48; i++) begin
          read_burst(1, 32'hF80000 + 8 * i * 3);
          read_burst(3, 32'hF00000 + 8 * i);
        end
        drain();
        repeat (2 * SCRUB_INTERVAL) @(posedge clk_sys);
        inject_stop = 1'b1;
      end
      repeat (12) begin
        repeat (150 + $urandom % 200) @(posedge clk_sys);
        @(posedge clk_sys) fe_frame_start <= 1'b1;
        @(posedge clk_sys) fe_frame_start <= 1'b0;
        if (inject_stop) break;
      end
      inject(unit);
    join
    scrub_enable = 1'b0;
    repeat (8) @(posedge clk_sys);
    checks++;
    if (flips < 100) fail($sformatf("only %0d upsets", flips));
    $display("upsets %0d in the %s copies, copies agree again after at most %0d cycles, %0d mode loads, %0d refreshes",
             flips, unit, slowest_repair, mode_loads, refreshes);
  endtask

  // UPSETS IN THE PORTS
  // Bits of one copy of the staging counts and pointers, the read tags, the
  // bursts in flight or the reserved count are inverted at mid-cycle under
  // traffic from every client. The copies must agree again within four
  // cycles, the traffic must drain, and a second round on fresh addresses
  // must read back what it wrote.
  localparam int TAG_STAGES = 7;

  `define PORT_COPY(PATH, C) PATH.g_tmr[C]
  `define PORT_FLIP(PATH, UNIT) \
    case (copy) \
      0: `PORT_COPY(PATH, 0).UNIT.state_q[index] = !`PORT_COPY(PATH, 0).UNIT.state_q[index]; \
      1: `PORT_COPY(PATH, 1).UNIT.state_q[index] = !`PORT_COPY(PATH, 1).UNIT.state_q[index]; \
      default: `PORT_COPY(PATH, 2).UNIT.state_q[index] = !`PORT_COPY(PATH, 2).UNIT.state_q[index]; \
    endcase
  `define PORT_SAME(PATH, UNIT) (`PORT_COPY(PATH, 0).UNIT.state_q == `PORT_COPY(PATH, 1).UNIT.state_q \
                                 && `PORT_COPY(PATH, 1).UNIT.state_q == `PORT_COPY(PATH, 2).UNIT.state_q)

  function automatic bit port_copies_agree();
    return `PORT_SAME(dut.u_port0.g_write, u_staging) && `PORT_SAME(dut.u_port2.g_write, u_staging)
           && `PORT_SAME(dut.u_data, u_tags) && `PORT_SAME(dut.u_data, u_lane_a) && `PORT_SAME(dut.u_data, u_lane_b)
           && (dut.u_data.g_tmr[0].u_push.stage_q == dut.u_data.g_tmr[1].u_push.stage_q
               && dut.u_data.g_tmr[1].u_push.stage_q == dut.u_data.g_tmr[2].u_push.stage_q)
           && `PORT_SAME(dut.u_port0, u_flight) && `PORT_SAME(dut.u_port1, u_flight)
           && `PORT_SAME(dut.u_port2, u_flight) && `PORT_SAME(dut.u_port3, u_flight)
           && `PORT_SAME(dut.u_port0, u_reserve) && `PORT_SAME(dut.u_port1, u_reserve)
           && `PORT_SAME(dut.u_port2, u_reserve) && `PORT_SAME(dut.u_port3, u_reserve);
  endfunction

  task automatic flip_port(input string item, output string what);
    int index, port, copy;
    copy = $urandom % 3;
    case (item)
      "staging": begin
        port = ($urandom % 2) * 2;
        index = $urandom % 28;
        if (port == 0) `PORT_FLIP(dut.u_port0.g_write, u_staging)
        else `PORT_FLIP(dut.u_port2.g_write, u_staging)
        what = $sformatf("port %0d staging copy %0d bit %0d", port, copy, index);
      end
      "tags": begin
        index = $urandom % (7 + 7 * TAG_STAGES);
        `PORT_FLIP(dut.u_data, u_tags)
        what = $sformatf("read tags copy %0d bit %0d", copy, index);
      end
      "lanes": begin
        int choice;
        choice = $urandom % 3;
        index = $urandom % (choice == 2 ? 4 : 7);
        case (choice)
          0: `PORT_FLIP(dut.u_data, u_lane_a)
          1: `PORT_FLIP(dut.u_data, u_lane_b)
          default:
            case (copy)
              0: dut.u_data.g_tmr[0].u_push.stage_q[index] = !dut.u_data.g_tmr[0].u_push.stage_q[index];
              1: dut.u_data.g_tmr[1].u_push.stage_q[index] = !dut.u_data.g_tmr[1].u_push.stage_q[index];
              default: dut.u_data.g_tmr[2].u_push.stage_q[index] = !dut.u_data.g_tmr[2].u_push.stage_q[index];
            endcase
        endcase
        what = $sformatf("%s copy %0d bit %0d", choice == 0 ? "lane A" : choice == 1 ? "lane B" : "response push",
                         copy, index);
      end
      "flight": begin
        port = $urandom % 4;
        index = $urandom % 9;
        case (port)
          0: `PORT_FLIP(dut.u_port0, u_flight)
          1: `PORT_FLIP(dut.u_port1, u_flight)
          2: `PORT_FLIP(dut.u_port2, u_flight)
          default: `PORT_FLIP(dut.u_port3, u_flight)
        endcase
        what = $sformatf("port %0d bursts in flight copy %0d bit %0d", port, copy, index);
      end
      default: begin
        port = $urandom % 4;
        index = $urandom % 6;
        case (port)
          0: `PORT_FLIP(dut.u_port0, u_reserve)
          1: `PORT_FLIP(dut.u_port1, u_reserve)
          2: `PORT_FLIP(dut.u_port2, u_reserve)
          default: `PORT_FLIP(dut.u_port3, u_reserve)
        endcase
        what = $sformatf("port %0d reserved count copy %0d bit %0d", port, copy, index);
      end
    endcase
  endtask

  task automatic test_port_upset(input string item);
    int errors_before, flips_done, slowest;
    gap_percent = 20;
    flips_done = 0;
    slowest = 0;
    preload(32'h1A0000, 32, 94);
    preload(32'h1B0000, 32, 95);
    inject_stop = 1'b0;
    fork
      begin
        for (int i = 0; i < 32; i++) begin
          write_burst(0, 32'h1C0000 + 8 * i, 96);
          write_burst(2, 32'h1D0000 + 8 * i, 97);
          read_burst(1, 32'h1A0000 + 8 * i);
          read_burst(3, 32'h1B0000 + 8 * i);
        end
        drain(400);
        inject_stop = 1'b1;
      end
      while (!inject_stop) begin
        string what;
        int cycles;
        repeat (10 + $urandom % 30) @(negedge clk_sys);
        if (inject_stop) break;
        flip_port(item, what);
        flips_done++;
        cycles = 0;
        // clk_core is the slower clock, so four of its cycles take five of clk_sys
        while (!port_copies_agree() && cycles <= 5) begin
          @(negedge clk_sys);
          cycles++;
        end
        if (cycles > slowest) slowest = cycles;
        if (!port_copies_agree()) fail($sformatf("%s: copies disagree 5 cycles after the upset", what));
      end
    join
    errors_before = errors;

    // Second round on fresh addresses, and the first round's writes read back
    for (int i = 0; i < 16; i++) begin
      write_burst(0, 32'h1E0000 + 8 * i, 98);
      write_burst(2, 32'h1F0000 + 8 * i, 99);
    end
    drain(400);
    for (int i = 0; i < 16; i++) begin
      read_burst(1, 32'h1E0000 + 8 * i);
      read_burst(3, 32'h1F0000 + 8 * i);
    end
    for (int i = 0; i < 32; i++) read_burst(3, 32'h1C0000 + 8 * i);
    drain(400);
    checks++;
    if (flips_done < 20) fail($sformatf("only %0d upsets", flips_done));
    $display("upsets %0d in the %s copies, copies agree again after at most %0d cycles, %0d errors with them, %0d after",
             flips_done, item, slowest, errors_before, errors - errors_before);
  endtask

  // GRANT MEETS A RESET
  // The stored grant is one cycle long, so a reset raised in that cycle
  // meets the head pop. Grants are counted from each port's last reset,
  // because a reset brings the command FIFO's read side back to its first
  // entry.
  int grants_seen [4];
  int grant_resets = 0;

  always @(negedge clk_sys)
    for (int n = 0; n < 4; n++) if (dut.u_control.grant[n]) grants_seen[n]++;

  task automatic check_port_counts();
    checks++;
    if (dut.u_port0.g_write.stage_count != 0 || dut.u_port0.g_write.unclaimed != 0)
      fail($sformatf("port 0: %0d words staged, %0d unclaimed, when idle", dut.u_port0.g_write.stage_count,
                     dut.u_port0.g_write.unclaimed));
    if (dut.u_port2.g_write.stage_count != 0 || dut.u_port2.g_write.unclaimed != 0)
      fail($sformatf("port 2: %0d words staged, %0d unclaimed, when idle", dut.u_port2.g_write.stage_count,
                     dut.u_port2.g_write.unclaimed));
    if (!port_copies_agree()) fail("port copies disagree when idle");
    if ((dut.u_port0.g_tmr[0].u_flight.state_q >> 1) != 0 || (dut.u_port1.g_tmr[0].u_flight.state_q >> 1) != 0
        || (dut.u_port2.g_tmr[0].u_flight.state_q >> 1) != 0 || (dut.u_port3.g_tmr[0].u_flight.state_q >> 1) != 0)
      fail("bursts in flight or replies to drop counted when idle");
    if ((dut.u_port0.g_tmr[0].u_reserve.state_q >> 1) != 0 || (dut.u_port1.g_tmr[0].u_reserve.state_q >> 1) != 0
        || (dut.u_port2.g_tmr[0].u_reserve.state_q >> 1) != 0 || (dut.u_port3.g_tmr[0].u_reserve.state_q >> 1) != 0)
      fail("reservations counted when idle");
  endtask

  // Clients 0 and 2 write and clients 1 and 3 read, each in its own region.
  task automatic queue_frame(input int unsigned base, input int bursts, input int tag);
    preload(base + 32'h020000, bursts, tag + 1);
    preload(base + 32'h030000, bursts, tag + 2);
    for (int n = 0; n < 4; n++) frame_tag[n] = tag;
    for (int i = 0; i < bursts; i++) begin
      write_burst(0, base + 8 * i, tag);
      write_burst(2, spread(base + 32'h010000, i) & ~32'h7, tag);
      read_burst(1, base + 32'h020000 + 8 * i);
      read_burst(3, base + 32'h030000 + 8 * (bursts - 1 - i));
    end
  endtask

  // A client reset (rst_core for ports 0 to 2) or a controller reset
  // (rst_sys, the client reset of port 3 and the port reset of all four) is
  // raised in the cycle after the arbiter has stored a grant for the port.
  // Every burst on the bus is then checked, and the next frame must be exact.
  task automatic test_grant_reset(input int port, input bit controller);
    int unsigned base;
    bit found;
    realtime stored;
    gap_percent = 20;
    base = 32'h400000 + 32'h080000 * port;
    bus_watch = 1'b1;
    queue_frame(base, 48, 40 + port);

    // Wait for a grant past the first few, away from the FIFO's first entry
    found = 1'b0;
    while (!found) begin
      @(posedge clk_sys);
      #0.3;
      if (dut.u_control.grant[port] && grants_seen[port] >= 4 && grants_seen[port] % 16 != 0) found = 1'b1;
      else if (cmd_q[port].size() == 0 && listed[port].size() == 0) break;
    end
    checks++;
    if (!found) begin
      fail($sformatf("port %0d: no stored grant to place the reset against", port));
      return;
    end
    // rst_sys is asserted at once when a PLL loses lock, rst_core for a
    // flush at the next clk_core edge.
    stored = $realtime - 0.3;
    if (controller) rst_sys = 1'b1;
    else @(posedge clk_core) rst_core <= 1'b1;
    #0.1;
    if ($realtime >= stored + 10.0) fail("reset raised after the cycle of the stored grant");
    else grant_resets++;
    $display("%s at %0.1f ns, %0.1f ns after grant %0d of port %0d", controller ? "rst_sys " : "rst_core",
             $realtime - 0.1, $realtime - 0.1 - stored, grants_seen[port], port);

    // The reset clients lose their queues, and the next frame waits.
    repeat (8) @(posedge clk_sys);
    for (int n = 0; n < 4; n++)
      if (controller || n != 3) begin
        cmd_q[n].delete();
        word_q[n].delete();
        read_q[n].delete();
        issued[n] = 0;
        done_count[n] = 0;
        generation[n]++;
      end
    queue_frame(base + 32'h040000, 32, 60 + port);
    if (controller) begin
      repeat (12) @(posedge clk_sys);
      @(posedge clk_sys) rst_sys <= 1'b0;
    end else @(posedge clk_core) rst_core <= 1'b0;
    for (int n = 0; n < 4; n++) if (controller || n != 3) grants_seen[n] = 0;
    drain();

    // Next frame read back
    for (int i = 0; i < 32; i++) begin
      read_burst(1, base + 32'h040000 + 8 * i);
      read_burst(3, spread(base + 32'h050000, i) & ~32'h7);
    end
    drain();
    repeat (100) @(posedge clk_sys);
    check_port_counts();
    for (int n = 0; n < 4; n++)
      foreach (listed[n][i])
        if (listed[n][i].generation == 16'(generation[n]))
          fail($sformatf("client %0d: burst at %06h never reached the bus", n, listed[n][i].addr));
    checks++;
    if (grant_resets != 1) fail("the reset did not meet a stored grant");
    $display("bursts %0d checked on the bus, %0d cut by the reset", bus_bursts, bus_cut);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "write_alone";
    reset_all();
    wait_init();
    case (test_name)
      "init":         begin repeat (100) @(posedge clk_sys); checks++; end
      "write_alone":  begin test_write_alone(0); test_write_alone(2); end
      "read_alone":   begin test_read_alone(1); test_read_alone(3); end
      "all_clients":  test_all_clients();
      "ordering":     test_ordering();
      "ecc":          test_ecc();
      "refresh":      test_refresh();
      "scrub":        test_scrub();
      "frame_starts": test_frame_starts();
      "reset_sys":    test_reset_sys();
      "reset_core":   test_reset_core();
      "bandwidth":    test_bandwidth();
      "upset_sequencer": test_upsets("sequencer");
      "upset_arbiter":   test_upsets("arbiter");
      "upset_scrub":     test_upsets("scrub");
      "upset_scheduler": test_upsets("scheduler");
      "upset_stage":     test_upsets("stage");
      "port_staging":    test_port_upset("staging");
      "port_tags":       test_port_upset("tags");
      "port_flight":     test_port_upset("flight");
      "port_reserve":    test_port_upset("reserve");
      "port_lanes":      test_port_upset("lanes");
      "grant_client0":   test_grant_reset(0, 1'b0);
      "grant_client1":   test_grant_reset(1, 1'b0);
      "grant_client2":   test_grant_reset(2, 1'b0);
      "grant_client3":   test_grant_reset(3, 1'b1);
      "grant_port0":     test_grant_reset(0, 1'b1);
      "grant_port1":     test_grant_reset(1, 1'b1);
      "grant_port2":     test_grant_reset(2, 1'b1);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(posedge clk_sys);
    if (u_mem_a.violations != 0 || u_mem_b.violations != 0) fail("SDRAM model violations");
    if (checks == 0) fail("nothing was checked");
    $display("%s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors != 0) $fatal(1, "%s failed", test_name);
    $display("PASS %s", test_name);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end
endmodule
