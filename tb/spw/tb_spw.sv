// SpaceWire RMAP target against the bit-level host model, one case per run.
`timescale 1ns/1ps
module tb_spw;
  import spw_rmap_pkg::*;

  localparam logic [7:0] TARGET = 8'hFE, KEY = 8'h20, INITIATOR = 8'h40;
  localparam int TIMEOUT_CYCLES = 200_000;

  // CLOCKS AND RESETS
  logic clk_sys = 1'b0, eclk_io = 1'b0, clk_core = 1'b0, clk_io;
  logic rst_sys = 1'b1, rst_io = 1'b1, rst_core = 1'b1;

  always #5.0 clk_sys = ~clk_sys;
  always #3.333 eclk_io = ~eclk_io;
  always #4.0 clk_core = ~clk_core;

  CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) u_div (.CLKI(eclk_io), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_io));

  initial begin
    #200;
    @(posedge clk_io) rst_io <= 1'b0;
    @(posedge clk_core) rst_core <= 1'b0;
    @(posedge clk_sys) rst_sys <= 1'b0;
  end

  // DESIGN AND HOST
  logic host_d, host_s, dut_d, dut_s, spw_run;
  logic        reg_wr_en, reg_wr_open, reg_rd_en, reg_rd_valid;
  logic [17:0] reg_wr_addr, reg_rd_addr;
  logic [31:0] reg_wr_data, reg_rd_data;

  spw_host #(.RUN_BIT_NS(9.97), .START_BIT_NS(100.3), .JITTER_NS(0.3)) u_host (
    .dout(host_d), .sout(host_s), .din(dut_d), .sin(dut_s)
  );

  spw_rmap #(.LOGICAL_ADDRESS(TARGET), .KEY(KEY), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)) dut (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}),
    .clk_io(clk_io), .eclk_io(eclk_io), .rst_io(rst_io), .rst_io_copy({3{rst_io}}),
    .spw_din(host_d), .spw_sin(host_s), .spw_dout(dut_d), .spw_sout(dut_s),
    .reg_wr_en(reg_wr_en), .reg_wr_addr(reg_wr_addr), .reg_wr_data(reg_wr_data), .reg_wr_open(reg_wr_open),
    .reg_rd_en(reg_rd_en), .reg_rd_addr(reg_rd_addr), .reg_rd_data(target_rd_data),
    .reg_rd_valid(target_rd_valid), .spw_run(spw_run)
  );

  // FAULT-FREE TWIN
  // A second target sees the same pins, resets and register answers but
  // takes no upsets. Its outputs must equal the target's in every cycle,
  // except in the case that flips the single logic on purpose.
  logic        twin_d, twin_s, twin_run, twin_wr_en, twin_wr_open, twin_rd_en;
  logic [17:0] twin_wr_addr, twin_rd_addr;
  logic [31:0] twin_wr_data;
  bit          twin_check = 1'b1;
  int          twin_cycles = 0, twin_mismatches = 0;

  spw_rmap #(.LOGICAL_ADDRESS(TARGET), .KEY(KEY), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)) twin (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}),
    .clk_io(clk_io), .eclk_io(eclk_io), .rst_io(rst_io), .rst_io_copy({3{rst_io}}),
    .spw_din(host_d), .spw_sin(host_s), .spw_dout(twin_d), .spw_sout(twin_s),
    .reg_wr_en(twin_wr_en), .reg_wr_addr(twin_wr_addr), .reg_wr_data(twin_wr_data), .reg_wr_open(twin_wr_open),
    .reg_rd_en(twin_rd_en), .reg_rd_addr(twin_rd_addr), .reg_rd_data(target_rd_data),
    .reg_rd_valid(target_rd_valid), .spw_run(twin_run)
  );

  always @(negedge clk_sys)
    if (twin_check && !rst_sys) begin
      twin_cycles++;
      if ({dut_d, dut_s, spw_run, reg_wr_en, reg_wr_open, reg_wr_addr, reg_wr_data, reg_rd_en, reg_rd_addr} !==
          {twin_d, twin_s, twin_run, twin_wr_en, twin_wr_open, twin_wr_addr, twin_wr_data, twin_rd_en, twin_rd_addr}) begin
        if (twin_mismatches < 5) $display("FAIL outputs differ from the fault-free twin at %0.1f us", $realtime / 1000.0);
        twin_mismatches++;
        failures++;
      end
    end

  // READ DELAY
  // read_delay holds every register file answer back by that many cycles, as
  // a table window read through a crossing would.
  int          read_delay = 0;
  logic [32:0] read_line [$];
  logic [32:0] read_late = '0;
  logic [31:0] target_rd_data;
  logic        target_rd_valid;

  always @(posedge clk_sys) begin
    read_line.push_back({reg_rd_valid, reg_rd_data});
    while (read_line.size() > read_delay) read_late <= read_line.pop_front();
  end

  assign {target_rd_valid, target_rd_data} = read_delay == 0 ? {reg_rd_valid, reg_rd_data} : read_late;

  logic        scrub_enable, sensor_enable, trigger_enable, wig_wr_en, tbl_wr_en;
  logic [31:0] trigger_period;
  logic [9:0]  wig_wr_addr;
  logic [15:0] wig_wr_data, core_ur1, core_ur2;
  logic [12:0] tbl_wr_addr;
  logic [11:0] tbl_wr_data, core_sat_level;
  logic [23:0] core_ishift;
  logic [16:0] core_tex_threshold;
  logic [2:0]  core_n1, core_n2;
  logic [4:0]  core_w1;
  logic [3:0]  core_ashift, core_eshift;
  logic        core_tap_bank, core_wig_bank;

  // table read ports, left unanswered here
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rf_wig_rd_en, rf_tbl_rd_en;
  logic [9:0]  rf_wig_rd_addr;
  logic [12:0] rf_tbl_rd_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  regfile u_regs (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .clk_core(clk_core), .rst_core(rst_core),
    .rst_sys_copy({3{rst_sys}}), .rst_core_copy({3{rst_core}}),
    .wig_rd_en(rf_wig_rd_en), .wig_rd_addr(rf_wig_rd_addr), .wig_rd_valid(1'b0), .wig_rd_data(16'd0), .wig_rd_error(1'b0),
    .core_tbl_rd_en(rf_tbl_rd_en), .core_tbl_rd_addr(rf_tbl_rd_addr), .core_tbl_rd_valid(1'b0), .core_tbl_rd_data(12'd0),
    .core_tbl_rd_error(1'b0), .core_tap_corrected(1'b0), .core_tap_double(1'b0), .core_lb_corrected(1'b0),
    .core_lb_double(1'b0), .core_mt_corrected(1'b0), .core_mt_double(1'b0),
    .core_delay_corrected_count(16'd0), .core_delay_double_count(16'd0),
    .core_tap_refused(1'b0), .rob_corrected(1'b0), .rob_double(1'b0), .wig_corrected(3'd0),
    .wig_double(4'd0), .wig_refused(1'b0), .sdram_corrected_count(16'd0), .sdram_double_count(16'd0),
    .trailer_end(1'b0), .trailer_line_errors(16'd0), .trailer_single(16'd0), .trailer_double(16'd0),
    .wr_en(reg_wr_en), .wr_addr(reg_wr_addr), .wr_data(reg_wr_data), .wr_open(reg_wr_open),
    .rd_en(reg_rd_en), .rd_addr(reg_rd_addr), .rd_data(reg_rd_data), .rd_valid(reg_rd_valid),
    .scrub_enable(scrub_enable), .sensor_enable(sensor_enable), .trigger_enable(trigger_enable),
    .trigger_period(trigger_period),
    .wig_wr_addr(wig_wr_addr), .wig_wr_data(wig_wr_data), .wig_wr_en(wig_wr_en),
    .core_sat_level(core_sat_level), .core_ishift(core_ishift), .core_tex_threshold(core_tex_threshold),
    .core_ur1(core_ur1), .core_ur2(core_ur2), .core_n1(core_n1), .core_n2(core_n2), .core_w1(core_w1),
    .core_ashift(core_ashift), .core_eshift(core_eshift), .core_tap_bank(core_tap_bank),
    .core_wig_bank(core_wig_bank),
    .core_tbl_wr_en(tbl_wr_en), .core_tbl_wr_addr(tbl_wr_addr), .core_tbl_wr_data(tbl_wr_data)
  );

  // MONITORS
  int          failures = 0;
  logic [49:0] writes [$];                 // {address, data} at the register file
  logic [25:0] wig_writes [$];
  logic [24:0] tbl_writes [$];
  int          rx_errors [$];              // error codes of the receiver, 1 parity, 2 escape, 4 disconnect
  int          link_resets = 0;
  logic [2:0]  fsm_before = 3'd0;

  always @(posedge clk_sys) begin
    if (reg_wr_en) writes.push_back({reg_wr_addr, reg_wr_data});
    if (wig_wr_en) wig_writes.push_back({wig_wr_addr, wig_wr_data});
    if (fsm_before != 3'd0 && dut.u_codec.u_fsm.state == 3'd0) link_resets++;
    fsm_before <= dut.u_codec.u_fsm.state;
  end

  always @(posedge clk_core)
    if (tbl_wr_en) tbl_writes.push_back({tbl_wr_addr, tbl_wr_data});

  always @(posedge clk_io)
    if (dut.u_codec.u_rx.char_valid && dut.u_codec.u_rx.char_code[9:8] == 2'd3)
      rx_errors.push_back(int'(dut.u_codec.u_rx.char_code[2:0]));

  // +trace prints the link states as they change
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(dut.u_codec.u_fsm.state or u_host.state)
    if (trace) $display("%0.3f us target %0d host %s", $realtime / 1000.0, dut.u_codec.u_fsm.state, u_host.state.name());

  always @(dut.u_seq.state)
    if (trace) $display("%0.3f us sequencer %s status %0d", $realtime / 1000.0, dut.u_seq.state.name(), dut.u_seq.now.status);

  always @(posedge clk_io)
    if (trace && dut.u_codec.u_rx.char_valid)
      $display("%0.3f us target received %03x", $realtime / 1000.0, dut.u_codec.u_rx.char_code);

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0.1f us", what, $realtime / 1000.0);
    end
  endtask

  // RMAP PACKETS
  typedef byte unsigned bytes_t [$];
  bytes_t none;                            // stays empty

  function automatic byte unsigned crc8(input bytes_t data);
    byte unsigned crc;
    crc = 8'h00;
    foreach (data[i]) begin
      crc = crc ^ data[i];
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 8'hE0 : crc >> 1;
    end
    return crc;
  endfunction

  int transaction = 1;

  // Builds a command. corrupt: 1 header CRC, 2 data CRC.
  function automatic bytes_t command(input byte unsigned instruction, input logic [31:0] address,
                                     input bytes_t data, input int read_length = 0,
                                     input int corrupt = 0, input byte unsigned key = KEY,
                                     input byte unsigned target = TARGET,
                                     input bytes_t reply_address = {});
    bytes_t header, packet, payload;
    int length;
    length = instruction[5] ? data.size() : read_length;
    header = {target, 8'h01, instruction, key};
    foreach (reply_address[i]) header.push_back(reply_address[i]);
    header = {header, INITIATOR, 8'(transaction >> 8), 8'(transaction), 8'h00,
              address[31:24], address[23:16], address[15:8], address[7:0],
              8'(length >> 16), 8'(length >> 8), 8'(length)};
    packet = {header, crc8(header) ^ (corrupt == 1 ? 8'h01 : 8'h00)};
    if (instruction[5]) begin
      payload = data;
      packet = {packet, payload, crc8(payload) ^ (corrupt == 2 ? 8'h10 : 8'h00)};
    end
    return packet;
  endfunction

  function automatic bytes_t word_bytes(input logic [31:0] word);
    return {word[31:24], word[23:16], word[15:8], word[7:0]};
  endfunction

  task automatic wait_link(input realtime limit);
    realtime start;
    start = $realtime;
    while (!(u_host.link_up() && spw_run) && $realtime - start < limit) #100;
    check(u_host.link_up() && spw_run, "link up");
  endtask

  // Waits for one reply packet and checks its header fields and CRCs.
  task automatic get_reply(input byte unsigned instruction, input int status,
                           output bytes_t data, input bytes_t reply_path = {});
    realtime start;
    bytes_t packet, header;
    int header_length;
    start = $realtime;
    data = {};
    while (u_host.packets.size() == 0 && $realtime - start < 200_000) #100;
    if (u_host.packets.size() == 0) begin
      check(1'b0, $sformatf("reply to instruction %02x arrives", instruction));
      return;
    end
    packet = u_host.packets.pop_front();
    check(!u_host.packet_eep.pop_front(), "reply ends with EOP");
    foreach (reply_path[i]) begin
      check(packet.size() > 0 && packet[0] == reply_path[i], "reply address byte");
      if (packet.size() > 0) void'(packet.pop_front());
    end
    header_length = instruction[5] ? 8 : 12;
    if (packet.size() < header_length) begin
      check(1'b0, $sformatf("reply length %0d", packet.size()));
      return;
    end
    header = packet[0:header_length - 2];
    check(packet[0] == INITIATOR && packet[1] == 8'h01 && packet[2] == (instruction & 8'h3F) &&
          packet[4] == TARGET && packet[5] == 8'(transaction >> 8) && packet[6] == 8'(transaction),
          "reply header fields");
    check(int'(packet[3]) == status, $sformatf("reply status %0d, expected %0d", packet[3], status));
    check(packet[header_length - 1] == crc8(header), "reply header CRC");
    if (!instruction[5]) begin
      int length;
      length = {packet[8], packet[9], packet[10]};
      data = packet[header_length:$];
      if (data.size() == 0) begin
        check(1'b0, "read reply data CRC present");
        return;
      end
      check(data.pop_back() == crc8(data), "reply data CRC");
      check(data.size() == length, $sformatf("read reply length %0d against %0d", data.size(), length));
    end else begin
      check(packet.size() == header_length, "write reply length");
    end
  endtask

  task automatic no_reply(input realtime wait_time);
    #(wait_time);
    check(u_host.packets.size() == 0, "no reply");
    u_host.packets = {};
    u_host.packet_eep = {};
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] value,
                            input byte unsigned instruction = 8'h78, input int status = 0);
    bytes_t data;
    transaction++;
    u_host.send_packet(command(instruction, address, word_bytes(value)));
    if (instruction[3]) get_reply(instruction, status, data);
    else #20us;
  endtask

  task automatic read_words(input logic [31:0] address, input int words, output logic [31:0] values [$],
                            input byte unsigned instruction = 8'h4C, input int status = 0);
    bytes_t data;
    transaction++;
    u_host.send_packet(command(instruction, address, none, 4 * words));
    get_reply(instruction, status, data);
    values = {};
    for (int i = 0; i + 3 < data.size(); i += 4) values.push_back({data[i], data[i + 1], data[i + 2], data[i + 3]});
  endtask

  function automatic logic [31:0] read_one_expected(input logic [7:0] address, input logic [31:0] written);
    case (address)
      8'h04:   return written & 32'h7;
      8'h08:   return written & 32'hFFF;
      8'h0C:   return written & 32'hFF_FFFF;
      8'h10:   return written & 32'h1_FFFF;
      8'h14:   return written;
      8'h18:   return written & 32'h00FF_1F77;
      8'h1C:   return written & 32'h3;
      8'h20:   return written;
      default: return 32'h0;
    endcase
  endfunction

  // CASES
  string name;
  logic [31:0] values [$];

  task automatic case_start();
    realtime start;
    // Before Run the target sends at 10 Mb/s.
    start = $realtime;
    while (dut.u_codec.u_fsm.state != 3'd3 && $realtime - start < 100_000) #10;
    #1000;
    check(u_host.edge_interval > 99.0 && u_host.edge_interval < 101.0,
          $sformatf("start rate bit %0.1f ns", u_host.edge_interval));
    wait_link(200_000);
    #5000;
    check(u_host.edge_interval > 9.9 && u_host.edge_interval < 10.1,
          $sformatf("run rate bit %0.1f ns", u_host.edge_interval));
    read_words(32'h0, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'h544F_4601, "identification");
    #50us;
    check(u_host.restarts == 0 && link_resets == 0, "link stays up");
  endtask

  task automatic case_registers();
    logic [31:0] written [9];
    byte unsigned flavours [5] = '{8'h78, 8'h68, 8'h70, 8'h60, 8'h7C};
    bytes_t data;
    wait_link(200_000);
    written[0] = 32'h544F_4601;
    for (int r = 1; r < 9; r++) begin
      written[r] = $urandom;
      if (r == 1) written[r][1] = 1'b1;
      writes = {};
      write_word(32'(4 * r), written[r], flavours[r % 5]);
      check(writes.size() == 1 && writes[0] == {18'(4 * r), written[r]},
            $sformatf("register %02x written once", 4 * r));
      read_words(32'(4 * r), 1, values, 8'h48);
      check(values.size() == 1 && values[0] == read_one_expected(8'(4 * r), written[r]),
            $sformatf("register %02x reads back", 4 * r));
    end
    // identification is read only, undefined addresses read zero
    write_word(32'h0, 32'h1234_5678);
    read_words(32'h0, 10, values);
    check(values.size() == 10, "incrementing read of every register");
    if (values.size() == 10) begin
      check(values[0] == 32'h544F_4601, "identification after a write");
      for (int r = 1; r < 9; r++)
        check(values[r] == read_one_expected(8'(4 * r), written[r]), $sformatf("register %02x in a run", 4 * r));
      check(values[9] == 32'h0, "undefined address reads zero");
    end
    check(trigger_period == written[8] && {trigger_enable, sensor_enable, scrub_enable} == written[1][2:0],
          "register file outputs");
    #2us;
    check(core_sat_level == written[2][11:0] && core_ur2 == written[5][31:16], "shadow in the core domain");
    // The reply address goes out without its leading zeros.
    transaction++;
    u_host.send_packet(command(8'h49, 32'h0, none, 4, 0, KEY, TARGET, '{8'h00, 8'h00, 8'h11, 8'h22}));
    get_reply(8'h49, 0, data, '{8'h11, 8'h22});
    check(data.size() == 4 && data[0] == 8'h54, "read with a reply address");
  endtask

  task automatic case_tables();
    bytes_t data, reply;
    logic [31:0] words [$];
    wait_link(200_000);
    // One whole write buffer into the correction tables.
    for (int i = 0; i < 64; i++) words.push_back($urandom);
    data = {};
    foreach (words[i]) data = {data, word_bytes(words[i])};
    transaction++;
    writes = {};
    u_host.send_packet(command(8'h7C, 32'h1_0100, data));
    get_reply(8'h7C, 0, reply);
    check(writes.size() == 64, $sformatf("%0d table writes of 64", writes.size()));
    #2us;
    check(tbl_writes.size() == 64, $sformatf("%0d correction table words of 64", tbl_writes.size()));
    foreach (tbl_writes[i])
      check(tbl_writes[i] == {13'(12'h040 + i), words[i][11:0]}, $sformatf("correction table word %0d", i));
    // Wiggling table, unverified with a reply.
    words = {};
    for (int i = 0; i < 16; i++) words.push_back($urandom);
    data = {};
    foreach (words[i]) data = {data, word_bytes(words[i])};
    transaction++;
    u_host.send_packet(command(8'h6C, 32'h2_0200, data));
    get_reply(8'h6C, 0, reply);
    check(wig_writes.size() == 16, $sformatf("%0d wiggling table words of 16", wig_writes.size()));
    foreach (wig_writes[i])
      check(wig_writes[i] == {10'(10'h080 + i), words[i][15:0]}, $sformatf("wiggling table word %0d", i));
    // Longer than the buffer: refused whole.
    data = {};
    for (int i = 0; i < 65; i++) data = {data, word_bytes(32'(i))};
    transaction++;
    writes = {};
    u_host.send_packet(command(8'h7C, 32'h1_0000, data));
    get_reply(8'h7C, 9, reply);
    check(writes.size() == 0, "no write from an oversized command");
  endtask

  task automatic case_header_crc();
    wait_link(200_000);
    writes = {};
    transaction++;
    u_host.send_packet(command(8'h78, 32'h8, word_bytes(32'h0000_0123), 0, 1));
    no_reply(50us);
    check(writes.size() == 0, "no write after a bad header CRC");
    read_words(32'h8, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'd4094, "register unchanged");
  endtask

  task automatic case_data_crc();
    bytes_t reply;
    wait_link(200_000);
    writes = {};
    transaction++;
    u_host.send_packet(command(8'h78, 32'h8, word_bytes(32'h0000_0123), 0, 2));
    get_reply(8'h78, 4, reply);
    transaction++;
    u_host.send_packet(command(8'h6C, 32'h1_0000, {word_bytes(32'h1), word_bytes(32'h2)}, 0, 2));
    get_reply(8'h6C, 4, reply);
    check(writes.size() == 0, "no write after a bad data CRC");
    read_words(32'h8, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'd4094, "register unchanged");
  endtask

  task automatic case_cut();
    bytes_t packet;
    realtime start;
    wait_link(200_000);
    writes = {};
    transaction++;
    packet = command(8'h78, 32'h20, word_bytes(32'h0000_0055));
    void'(packet.pop_back());              // data CRC and the last data byte never arrive
    void'(packet.pop_back());
    u_host.send_packet(packet, 1'b0);
    start = $realtime;
    while (u_host.tx_queue.size() != 0 && $realtime - start < 50_000) #100;
    #200;
    // The lines stop where they are, as with a broken cable.
    u_host.freeze = 1'b1;
    u_host.hold = 1'b1;
    #30us;
    check(dut.u_seq.state == 4'd0, "sequencer idle after the cut");
    check(rx_errors.size() > 0 && rx_errors[0] == 4, "disconnect seen by the target");
    u_host.freeze = 1'b0;
    u_host.hold = 1'b0;
    wait_link(200_000);
    check(writes.size() == 0, "no write from a cut command");
    read_words(32'h20, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'd3_333_333, "register unchanged after the cut");
  endtask

  task automatic case_restart();
    wait_link(200_000);
    u_host.hold = 1'b1;
    #10us;
    check(!spw_run && rx_errors.size() == 1 && rx_errors[0] == 4, "disconnect detected");
    u_host.hold = 1'b0;
    wait_link(200_000);
    check(u_host.restarts >= 1, $sformatf("host restarts %0d", u_host.restarts));
    read_words(32'h0, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'h544F_4601, "register access after the restart");
  endtask

  task automatic case_timeout();
    bytes_t packet;
    realtime start;
    wait_link(200_000);
    writes = {};
    transaction++;
    packet = command(8'h78, 32'h10, word_bytes(32'h0000_0777));
    packet = packet[0:17];                 // header and two data bytes
    u_host.send_packet(packet, 1'b0);
    #20us;
    check(dut.u_seq.state != 4'd0, "sequencer holds the open command");
    start = $realtime;
    while (dut.u_seq.state != 4'd0 && $realtime - start < 3_000_000) #1000;
    check(dut.u_seq.state == 4'd0, "sequencer idle after the time-out");
    check($realtime - start > 1_900_000 && $realtime - start < 2_100_000,
          $sformatf("time-out after %0.0f us", ($realtime - start) / 1000.0 + 20.0));
    check(writes.size() == 0, "no write from a timed-out command");
    check(spw_run && link_resets == 0, "link stays up through the time-out");
    // The host closes its open packet, which the target drops as a header.
    u_host.tx_queue.push_back(256);
    #5us;
    write_word(32'h10, 32'h0000_0777, 8'h78);
    read_words(32'h10, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'h777, "register access after the time-out");
  endtask

  task automatic case_parity();
    wait_link(200_000);
    u_host.flip_parity = 1'b1;
    #5us;
    check(rx_errors.size() > 0 && rx_errors[0] == 1, "parity error detected");
    check(link_resets >= 1, "link reset by the parity error");
    wait_link(200_000);
    read_words(32'h0, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'h544F_4601, "register access after the parity error");
  endtask

  task automatic case_status();
    bytes_t reply;
    wait_link(200_000);
    writes = {};
    transaction++;
    u_host.send_packet(command(8'h78, 32'h8, word_bytes(32'h1), 0, 0, 8'h21));
    get_reply(8'h78, 3, reply);
    transaction++;
    u_host.send_packet(command(8'h78, 32'h8, word_bytes(32'h1), 0, 0, KEY, 8'hFD));
    begin : wrong_target
      // The reply carries the target address of the command.
      realtime start;
      bytes_t packet;
      start = $realtime;
      while (u_host.packets.size() == 0 && $realtime - start < 100_000) #100;
      check(u_host.packets.size() == 1, "reply to a wrong target address");
      if (u_host.packets.size() == 1) begin
        packet = u_host.packets.pop_front();
        void'(u_host.packet_eep.pop_front());
        check(packet.size() == 8 && packet[3] == 8'd12 && packet[4] == 8'hFD, "status 12");
      end
    end
    transaction++;
    u_host.send_packet(command(8'h78, 32'h9, word_bytes(32'h1)));
    get_reply(8'h78, 10, reply);
    transaction++;
    u_host.send_packet(command(8'h44, 32'h8, none, 4));
    begin : unused_code
      realtime start;
      start = $realtime;
      while (u_host.packets.size() == 0 && $realtime - start < 50_000) #100;
      check(u_host.packets.size() == 0, "no reply to a command without its reply bit");
    end
    transaction++;
    u_host.send_packet(command(8'h5C, 32'h8, none, 4));
    get_reply(8'h5C, 10, reply);
    transaction++;
    reply = command(8'h78, 32'h8, word_bytes(32'h1));
    void'(reply.pop_back());
    u_host.send_packet(reply);
    get_reply(8'h78, 5, reply);
    transaction++;
    reply = command(8'h78, 32'h8, word_bytes(32'h1));
    reply.push_back(8'h00);
    u_host.send_packet(reply);
    get_reply(8'h78, 6, reply);
    transaction++;
    reply = command(8'h78, 32'h8, word_bytes(32'h1));
    u_host.send_packet(reply, 1'b0);
    u_host.tx_queue.push_back(257);
    get_reply(8'h78, 7, reply);
    check(writes.size() == 0, "no write from a refused command");
    read_words(32'h8, 1, values, 8'h48);
    check(values.size() == 1 && values[0] == 32'd4094, "register unchanged");
  endtask

  task automatic case_credit();
    bytes_t data;
    // One FCT brings the link up, and no further credit is given.
    u_host.credit_limit = 8;
    wait_link(200_000);
    #5us;
    u_host.credit_limit = 0;
    transaction++;
    u_host.send_packet(command(8'h4C, 32'h0, none, 40));
    #50us;
    check(u_host.packets.size() == 0 && u_host.packet.size() == 8,
          $sformatf("%0d reply characters on 8 credits", u_host.packet.size()));
    u_host.credit_limit = 56;
    get_reply(8'h4C, 0, data);
    check(data.size() == 40 && data[0] == 8'h54 && data[39] == 8'h00, "reply completes with new credit");
  endtask

  // A reply byte waits for credit when the link drops. Each step starts the
  // link with a known credit and gives no more, sends commands until the
  // reply waits in the named state, holds the host's lines still for 2 us
  // 20 us later, and restores credit with the restart. Nothing of the cut
  // reply may follow the restart, and the next command's reply is whole.
  task automatic reply_cut(input string where, input int credit, input state_t wanted, input bytes_t packet,
                           input bit fill = 1'b0);
    bytes_t data;
    realtime start;
    u_host.credit_limit = credit;
    if (spw_run) begin
      // a restart, so that the credit starts from the limit above
      u_host.hold = 1'b1;
      #2us;
      u_host.hold = 1'b0;
    end
    wait_link(200_000);
    start = $realtime;
    while (u_host.outstanding != credit && $realtime - start < 20_000) #100;
    check(u_host.outstanding == credit, $sformatf("%s: host gave %0d credits", where, credit));
    u_host.credit_limit = 0;
    if (fill) begin
      // Two writes and a refused read with their replies take 9, 9 and 14
      // of the 32 credits.
      write_word(32'h10, 32'h0000_0777, 8'h78);
      write_word(32'h14, 32'h1234_5678, 8'h78);
      transaction++;
      u_host.send_packet(command(8'h4C, 32'h9, none, 4));
      get_reply(8'h4C, 10, data);
      #2us;
      check(dut.u_codec.tx_credit == 0, $sformatf("%s: target credit %0d", where, dut.u_codec.tx_credit));
    end
    transaction++;
    u_host.send_packet(packet);
    start = $realtime;
    while (!(dut.u_seq.state == wanted && dut.u_seq.out_valid && dut.u_codec.tx_credit == 0) &&
           $realtime - start < 50_000) #100;
    check(dut.u_seq.state == wanted && dut.u_seq.out_valid && dut.u_codec.tx_credit == 0,
          $sformatf("%s: reply byte waits for credit in %s", where, wanted.name()));
    #20us;
    u_host.freeze = 1'b1;
    u_host.hold = 1'b1;
    #2us;
    check(!spw_run, $sformatf("%s: link down", where));
    u_host.credit_limit = 56;
    u_host.freeze = 1'b0;
    u_host.hold = 1'b0;
    wait_link(200_000);
    // What arrived of the cut reply before the cut is closed by the host's
    // own reset with an EEP.
    foreach (u_host.packet_eep[i]) check(u_host.packet_eep[i], $sformatf("%s: cut reply ended by EEP", where));
    u_host.packets = {};
    u_host.packet_eep = {};
    #50us;
    check(u_host.packets.size() == 0 && u_host.packet.size() == 0,
          $sformatf("%s: %0d packets and %0d N-chars in the 50 us after the restart", where,
                    u_host.packets.size(), u_host.packet.size()));
    check(dut.u_seq.state == IDLE && !dut.u_seq.out_valid, $sformatf("%s: sequencer idle, nothing offered", where));
    u_host.packets = {};
    u_host.packet_eep = {};
    u_host.packet = {};
    transaction++;
    u_host.send_packet(command(8'h4D, 32'h14, none, 4, 0, KEY, TARGET, '{8'h00, 8'h00, 8'h21, 8'h22}));
    get_reply(8'h4D, 0, data, '{8'h21, 8'h22});
    check(data.size() == 4 && {data[0], data[1], data[2], data[3]} == 32'h1234_5678,
          $sformatf("%s: next reply whole", where));
    check(u_host.packets.size() == 0 && u_host.packet.size() == 0, $sformatf("%s: nothing after that reply", where));
  endtask

  task automatic case_reply_cut();
    // the reported sequence: the first reply-address byte waits at credit 0
    reply_cut("reply address", 32, REPLY_ADDRESS,
              command(8'h4D, 32'h10, none, 4, 0, KEY, TARGET, '{8'h00, 8'h00, 8'h21, 8'h22}), 1'b1);
    // the ninth byte of the reply header
    reply_cut("reply header", 8, REPLY_HEADER, command(8'h4C, 32'h10, none, 4));
    // the first byte of the second data word
    reply_cut("read data", 16, READ_DATA, command(8'h4C, 32'h10, none, 8));
    // the data CRC
    reply_cut("data CRC", 16, REPLY_CRC, command(8'h4C, 32'h10, none, 4));
    // the EOP of a write reply
    reply_cut("reply end", 8, REPLY_END, command(8'h78, 32'h14, word_bytes(32'h1234_5678)));
    check(u_host.restarts == 9, $sformatf("host restarts %0d", u_host.restarts));
  endtask

  // UPSETS
  // One bit of one copy is flipped by hierarchical reference between clock
  // edges. The copies must agree again within four cycles of their clock.
  int upsets = 0;

  task automatic flip_sequencer(input int copy, input sequencer_t mask);
    @(negedge clk_sys);
    invert_sequencer(copy, mask);
  endtask

  task automatic invert_sequencer(input int copy, input sequencer_t mask);
    case (copy)
      0:       dut.u_seq.g_tmr[0].u_copy.saved = dut.u_seq.g_tmr[0].u_copy.saved ^ mask;
      1:       dut.u_seq.g_tmr[1].u_copy.saved = dut.u_seq.g_tmr[1].u_copy.saved ^ mask;
      default: dut.u_seq.g_tmr[2].u_copy.saved = dut.u_seq.g_tmr[2].u_copy.saved ^ mask;
    endcase
    upsets++;
  endtask

  task automatic flip_sequencer_timer(input int copy, input int position);
    @(negedge clk_sys);
    case (copy)
      0:       dut.u_seq.g_tmr[0].u_copy.saved_timer[position] = !dut.u_seq.g_tmr[0].u_copy.saved_timer[position];
      1:       dut.u_seq.g_tmr[1].u_copy.saved_timer[position] = !dut.u_seq.g_tmr[1].u_copy.saved_timer[position];
      default: dut.u_seq.g_tmr[2].u_copy.saved_timer[position] = !dut.u_seq.g_tmr[2].u_copy.saved_timer[position];
    endcase
    upsets++;
  endtask

  // The write buffer is single and corrected when it is read, so it is not
  // part of the agreement check. position counts the 40 code word bits.
  task automatic flip_buffer(input int word, input int position);
    @(negedge clk_sys);
    dut.u_seq.u_buffer.buffer[word][position] = !dut.u_seq.u_buffer.buffer[word][position];
    upsets++;
  endtask

  function automatic bit sequencer_agrees();
    return dut.u_seq.stored[0] == dut.u_seq.stored[1] && dut.u_seq.stored[1] == dut.u_seq.stored[2] &&
           dut.u_seq.timer[0] == dut.u_seq.timer[1] && dut.u_seq.timer[1] == dut.u_seq.timer[2];
  endfunction

  function automatic bit link_fsm_agrees();
    return dut.u_codec.u_fsm.stored[0] == dut.u_codec.u_fsm.stored[1] &&
           dut.u_codec.u_fsm.stored[1] == dut.u_codec.u_fsm.stored[2] &&
           dut.u_codec.u_fsm.g_tmr[0].u_copy.rx_enable == dut.u_codec.u_fsm.g_tmr[1].u_copy.rx_enable &&
           dut.u_codec.u_fsm.g_tmr[1].u_copy.rx_enable == dut.u_codec.u_fsm.g_tmr[2].u_copy.rx_enable;
  endfunction

  function automatic bit enable_sync_agrees();
    return dut.u_codec.u_fsm.g_tmr[0].u_copy.u_enable_sync.stage == dut.u_codec.u_fsm.g_tmr[1].u_copy.u_enable_sync.stage &&
           dut.u_codec.u_fsm.g_tmr[1].u_copy.u_enable_sync.stage == dut.u_codec.u_fsm.g_tmr[2].u_copy.u_enable_sync.stage;
  endfunction

  // Called just after a flip: the copies must differ now and agree again
  // within four cycles.
  task automatic check_repair(input string what, input int unit = 0);
    bit differs, agrees;
    #0.1;
    differs = unit == 0 ? !sequencer_agrees() : unit == 1 ? !link_fsm_agrees() : !enable_sync_agrees();
    check(differs, {what, ": upset planted"});
    agrees = 1'b0;
    for (int cycle = 0; cycle < 4 && !agrees; cycle++) begin
      // the voted receiver enable must hold through a synchronizer upset
      if (unit == 2) check(dut.u_codec.rx_enable_io, {what, ": voted receiver enable holds"});
      if (unit == 2) @(posedge clk_io);
      else           @(posedge clk_sys);
      #1;
      agrees = unit == 0 ? sequencer_agrees() : unit == 1 ? link_fsm_agrees() : enable_sync_agrees();
    end
    check(agrees, {what, ": copies agree within four cycles"});
  endtask

  task automatic wait_state(input state_t wanted, input realtime limit = 100_000);
    realtime start;
    start = $realtime;
    while (dut.u_seq.state != wanted && $realtime - start < limit) @(posedge clk_sys);
    check(dut.u_seq.state == wanted, $sformatf("sequencer reaches %s", wanted.name()));
  endtask

  // Sequencer fields, each with the state in which its upset is planted.
  typedef struct {
    string      name;
    state_t     during;
    sequencer_t mask;
  } upset_t;

  function automatic upset_t upset(input string name, input state_t during, input sequencer_t mask);
    upset_t u;
    u.name   = name;
    u.during = during;
    u.mask   = mask;
    return u;
  endfunction

  task automatic write_upsets(output upset_t list [$]);
    sequencer_t m;
    list = {};
    m = '0; m.state = state_t'(4'b0001);  list.push_back(upset("state in HEADER", HEADER, m));
    m = '0; m.index = 5'd4;                list.push_back(upset("index in HEADER", HEADER, m));
    m = '0; m.state = state_t'(4'b0111);  list.push_back(upset("state in DATA", DATA, m));
    m = '0; m.target_ok = 1'b1;            list.push_back(upset("target check", DATA, m));
    m = '0; m.instruction = 8'h20;         list.push_back(upset("instruction", DATA, m));
    m = '0; m.key_ok = 1'b1;               list.push_back(upset("key check", DATA, m));
    m = '0; m.address = 18'h00010;         list.push_back(upset("address", DATA, m));
    m = '0; m.length = 13'h0004;           list.push_back(upset("length", DATA, m));
    m = '0; m.address_high = 1'b1;         list.push_back(upset("high address", DATA, m));
    m = '0; m.buffer_write = 1'b1;         list.push_back(upset("buffer write", DATA, m));
    m = '0; m.crc = 8'h40;                 list.push_back(upset("data CRC", DATA, m));
    m = '0; m.count = 11'h002;             list.push_back(upset("count in DATA", DATA, m));
    m = '0; m.word = 32'h0001_0000;        list.push_back(upset("word", DATA, m));
    m = '0; m.held_valid = 1'b1;           list.push_back(upset("held byte valid", DATA, m));
    m = '0; m.held = 9'h100;               list.push_back(upset("held byte end", DATA, m));
    m = '0; m.status = 4'h4;               list.push_back(upset("status in TAIL", TAIL, m));
    m = '0; m.state = state_t'(4'b0110);  list.push_back(upset("state in TAIL", TAIL, m));
    m = '0; m.reg_wr_en = 1'b1;            list.push_back(upset("write strobe in TAIL", TAIL, m));
    m = '0; m.fetch = 2'd2;                list.push_back(upset("fetch in VERIFY", VERIFY, m));
    m = '0; m.count = 11'h001;             list.push_back(upset("count in APPLY", APPLY, m));
    m = '0; m.reg_wr_en = 1'b1;            list.push_back(upset("write strobe in APPLY", APPLY, m));
    m = '0; m.reg_wr_addr = 18'h00040;     list.push_back(upset("write address", APPLY, m));
    m = '0; m.reg_wr_data = 32'h0000_0800;list.push_back(upset("write data", APPLY, m));
    m = '0; m.state = state_t'(4'b0010);  list.push_back(upset("state in APPLY", APPLY, m));
    m = '0; m.out_valid = 1'b1;            list.push_back(upset("output valid", REPLY_HEADER, m));
    m = '0; m.state = state_t'(4'b1000);  list.push_back(upset("state in REPLY_HEADER", REPLY_HEADER, m));
  endtask

  task automatic read_upsets(output upset_t list [$]);
    sequencer_t m;
    list = {};
    m = '0; m.reg_rd_en = 1'b1;            list.push_back(upset("read strobe", READ_FETCH, m));
    m = '0; m.instruction = 8'h04;         list.push_back(upset("increment", READ_FETCH, m));
    m = '0; m.status = 4'h2;               list.push_back(upset("status in READ_FETCH", READ_FETCH, m));
    m = '0; m.index = 5'd1;                list.push_back(upset("index in READ_FETCH", READ_FETCH, m));
    m = '0; m.state = state_t'(4'b0001);  list.push_back(upset("state in READ_FETCH", READ_FETCH, m));
    m = '0; m.word = 32'h8000_0000;        list.push_back(upset("word in READ_DATA", READ_DATA, m));
    m = '0; m.count = 11'h004;             list.push_back(upset("count in READ_DATA", READ_DATA, m));
    m = '0; m.crc = 8'h01;                 list.push_back(upset("reply CRC", READ_DATA, m));
    m = '0; m.out_armed = 1'b1;            list.push_back(upset("read output armed", READ_DATA, m));
    m = '0; m.length = 13'h0100;           list.push_back(upset("read length", READ_DATA, m));
    m = '0; m.state = state_t'(4'b0100);  list.push_back(upset("state in REPLY_CRC", REPLY_CRC, m));
  endtask

  // Every write and read upset in turn, each in copy 0, 1 or 2 by turns.
  // Writes of eight registers and a read of nine must match the fault-free
  // outcome exactly.
  task automatic case_upset_rmap();
    upset_t      list [$];
    logic [31:0] written [9];
    bytes_t      data, reply;
    int          copy;
    wait_link(200_000);
    written[0] = 32'h544F_4601;
    for (int r = 1; r < 9; r++) written[r] = $urandom;
    write_upsets(list);
    foreach (list[u]) begin
      copy = u % 3;
      for (int r = 1; r < 9; r++) written[r] = $urandom;
      data = {};
      for (int r = 1; r < 9; r++) data = {data, word_bytes(written[r])};
      writes = {};
      transaction++;
      u_host.send_packet(command(8'h7C, 32'h4, data));
      wait_state(list[u].during);
      if (list[u].during == APPLY) @(posedge clk_sys);  // the second word
      flip_sequencer(copy, list[u].mask);
      check_repair($sformatf("%s, copy %0d", list[u].name, copy));
      get_reply(8'h7C, 0, reply);
      check(writes.size() == 8, $sformatf("%s: %0d writes of 8", list[u].name, writes.size()));
      foreach (writes[i])
        check(writes[i] == {18'(4 * (i + 1)), written[i + 1]}, $sformatf("%s: write %0d", list[u].name, i));
    end
    // One bit of a buffer word, between the data CRC and APPLY.
    for (int word = 0; word < 8; word += 3) begin
      for (int r = 1; r < 9; r++) written[r] = $urandom;
      data = {};
      for (int r = 1; r < 9; r++) data = {data, word_bytes(written[r])};
      writes = {};
      transaction++;
      u_host.send_packet(command(8'h7C, 32'h4, data));
      wait_state(TAIL);
      flip_buffer(word, 5 * word + 1);
      get_reply(8'h7C, 0, reply);
      check(writes.size() == 8 && writes[word] == {18'(4 * (word + 1)), written[word + 1]},
            $sformatf("buffer word %0d corrected", word));
    end
    read_upsets(list);
    foreach (list[u]) begin
      copy = (u + 1) % 3;
      transaction++;
      u_host.send_packet(command(8'h4C, 32'h0, none, 36));
      wait_state(list[u].during);
      if (list[u].during == READ_DATA) repeat (3) @(posedge clk_sys);
      flip_sequencer(copy, list[u].mask);
      check_repair($sformatf("%s, copy %0d", list[u].name, copy));
      get_reply(8'h4C, 0, data);
      check(data.size() == 36, $sformatf("%s: %0d bytes read of 36", list[u].name, data.size()));
      for (int r = 0; r < 9 && 4 * r + 3 < data.size(); r++)
        check({data[4 * r], data[4 * r + 1], data[4 * r + 2], data[4 * r + 3]} ==
              (r == 0 ? written[0] : read_one_expected(8'(4 * r), written[r])),
              $sformatf("%s: register %02x", list[u].name, 4 * r));
    end
    // The packet timer of each copy, in the middle of a write.
    data = {};
    for (int r = 1; r < 9; r++) data = {data, word_bytes(written[r])};
    for (int position = 0; position < 10; position += 3) begin
      copy = position / 3 % 3;
      writes = {};
      transaction++;
      u_host.send_packet(command(8'h7C, 32'h4, data));
      wait_state(DATA);
      flip_sequencer_timer(copy, position);
      check_repair($sformatf("packet timer bit %0d, copy %0d", position, copy));
      get_reply(8'h7C, 0, reply);
      check(writes.size() == 8, $sformatf("timer bit %0d: %0d writes of 8", position, writes.size()));
      foreach (writes[i])
        check(writes[i] == {18'(4 * (i + 1)), written[i + 1]}, $sformatf("timer bit %0d: write %0d", position, i));
    end
    check(upsets == 26 + 3 + 11 + 4, $sformatf("%0d upsets planted", upsets));
  endtask

  // A write with a bad data CRC is held open (no EOP yet) while the write
  // strobe, state, status, held address and buffered data of one copy are
  // flipped in turn. Nothing may be written, and the reply is status 4.
  task automatic case_upset_held();
    bytes_t packet, reply;
    sequencer_t m;
    wait_link(200_000);
    writes = {};
    transaction++;
    packet = command(8'h7C, 32'h8, {word_bytes(32'h0000_0123), word_bytes(32'h0000_0456)}, 0, 2);
    u_host.send_packet(packet, 1'b0);
    wait_state(TAIL);
    repeat (20) @(posedge clk_sys);
    check(dut.u_seq.now.status == 8'd4, "bad data CRC held");
    for (int copy = 0; copy < 3; copy++) begin
      m = '0; m.reg_wr_en = 1'b1;            flip_sequencer(copy, m); check_repair($sformatf("held write strobe, copy %0d", copy));
      m = '0; m.state = state_t'(4'b0110);   flip_sequencer(copy, m); check_repair($sformatf("held state to APPLY, copy %0d", copy));
      m = '0; m.status = 4'h4;               flip_sequencer(copy, m); check_repair($sformatf("held status to OK, copy %0d", copy));
      m = '0; m.address = 18'h00004;         flip_sequencer(copy, m); check_repair($sformatf("held address, copy %0d", copy));
      m = '0; m.reg_wr_addr = 18'h00008;     flip_sequencer(copy, m); check_repair($sformatf("held write address, copy %0d", copy));
      m = '0; m.reg_wr_data = 32'h0000_0001; flip_sequencer(copy, m); check_repair($sformatf("held write data, copy %0d", copy));
      flip_buffer(copy, 5 * copy);
      repeat (5) @(posedge clk_sys);
      check(writes.size() == 0, $sformatf("no write while the bad command is held, copy %0d", copy));
      check(dut.u_seq.state == TAIL, "the command is still held");
    end
    u_host.tx_queue.push_back(256);
    get_reply(8'h7C, 4, reply);
    check(writes.size() == 0, "no write from the held bad command");
    read_words(32'h8, 2, values, 8'h4C);
    check(values.size() == 2 && values[0] == 32'd4094 && values[1] == {8'd0, {8{3'd5}}}, "registers unchanged");
  endtask

  // Upsets in the single logic. Two bits of one buffered word refuse the
  // whole write with status 1. A flipped reply byte or reply CRC spoils only
  // that reply, which the host sees as a CRC error, a flipped read word gives
  // one wrong value, and the next command is served as usual.
  task automatic case_upset_single();
    logic [31:0] written [9];
    bytes_t      data, reply, packet;
    realtime     start;
    twin_check = 1'b0;
    wait_link(200_000);
    for (int r = 1; r < 9; r++) begin
      written[r] = $urandom;
      write_word(32'(4 * r), written[r], 8'h7C);
    end

    // DOUBLE ERROR IN THE BUFFER
    data = {};
    for (int r = 1; r < 9; r++) data = {data, word_bytes(~written[r])};
    writes = {};
    transaction++;
    u_host.send_packet(command(8'h7C, 32'h4, data));
    wait_state(TAIL);
    flip_buffer(5, 3);
    flip_buffer(5, 36);
    get_reply(8'h7C, 1, reply);
    check(writes.size() == 0, $sformatf("double error: %0d writes of 0", writes.size()));
    read_words(32'h4, 8, values, 8'h4C);
    check(values.size() == 8, "read after the double error");
    foreach (values[r])
      check(values[r] == read_one_expected(8'(4 * (r + 1)), written[r + 1]),
            $sformatf("register %02x unchanged by the refused write", 4 * (r + 1)));

    // REPLY BYTE
    // The status byte is flipped while it waits to be taken.
    data = {};
    for (int r = 1; r < 9; r++) data = {data, word_bytes(written[r])};
    writes = {};
    transaction++;
    u_host.send_packet(command(8'h7C, 32'h4, data));
    start = $realtime;
    while (!(dut.u_seq.state == REPLY_HEADER && dut.u_seq.now.index == 5'd3 && dut.u_seq.now.out_valid) &&
           $realtime - start < 100_000) @(posedge clk_sys);
    @(negedge clk_sys);
    dut.u_seq.u_reply.out_data[0] = !dut.u_seq.u_reply.out_data[0];
    upsets++;
    start = $realtime;
    while (u_host.packets.size() == 0 && $realtime - start < 100_000) #100;
    check(u_host.packets.size() == 1, "reply with a flipped status byte");
    if (u_host.packets.size() == 1) begin
      packet = u_host.packets.pop_front();
      void'(u_host.packet_eep.pop_front());
      check(packet.size() == 8 && packet[3] == 8'd1, "status byte flipped on the link");
      if (packet.size() == 8) check(packet[7] != crc8(packet[0:6]), "host sees a header CRC error");
    end
    check(writes.size() == 8, $sformatf("flipped reply byte: %0d writes of 8", writes.size()));

    // REPLY CRC
    transaction++;
    u_host.send_packet(command(8'h4C, 32'h4, none, 32));
    wait_state(READ_DATA);
    repeat (3) @(posedge clk_sys);
    @(negedge clk_sys);
    dut.u_seq.u_reply.reply_crc[2] = !dut.u_seq.u_reply.reply_crc[2];
    upsets++;
    start = $realtime;
    while (u_host.packets.size() == 0 && $realtime - start < 100_000) #100;
    check(u_host.packets.size() == 1, "reply with a flipped CRC");
    if (u_host.packets.size() == 1) begin
      packet = u_host.packets.pop_front();
      void'(u_host.packet_eep.pop_front());
      check(packet.size() == 45 && packet[11] == crc8(packet[0:10]), "read reply header intact");
      if (packet.size() == 45) begin
        check(packet[44] != crc8(packet[12:43]), "host sees a data CRC error");
        for (int r = 0; r < 8; r++)
          check({packet[12 + 4 * r], packet[13 + 4 * r], packet[14 + 4 * r], packet[15 + 4 * r]} ==
                read_one_expected(8'(4 * (r + 1)), written[r + 1]), $sformatf("read word %0d", r));
      end
    end

    // READ WORD
    // A flipped read word is sent with a matching CRC, so the host reads one
    // wrong value.
    transaction++;
    u_host.send_packet(command(8'h4C, 32'h4, none, 32));
    wait_state(READ_DATA);
    @(negedge clk_sys);
    dut.u_seq.u_reply.read_word[31] = !dut.u_seq.u_reply.read_word[31];
    upsets++;
    get_reply(8'h4C, 0, data);
    check(data.size() == 32, "read with a flipped read word");
    for (int r = 0; r < 8 && 4 * r + 3 < data.size(); r++)
      check({data[4 * r], data[4 * r + 1], data[4 * r + 2], data[4 * r + 3]} ==
            (read_one_expected(8'(4 * (r + 1)), written[r + 1]) ^ (r == 0 ? 32'h8000_0000 : 32'h0)),
            $sformatf("read word %0d with the first flipped", r));

    read_words(32'h4, 8, values, 8'h4C);
    check(values.size() == 8, "read after the reply upsets");
    foreach (values[r])
      check(values[r] == read_one_expected(8'(4 * (r + 1)), written[r + 1]),
            $sformatf("register %02x after the reply upsets", 4 * (r + 1)));
    check(upsets == 5, $sformatf("%0d upsets planted", upsets));
  endtask

  // Upsets in each copy of the link state machine in Run, and in each
  // receiver enable synchronizer in clk_io. The link must stay up.
  task automatic case_upset_link();
    wait_link(200_000);
    #5us;
    for (int copy = 0; copy < 3; copy++) begin
      @(negedge clk_sys);
      case (copy)
        0: dut.u_codec.u_fsm.g_tmr[0].u_copy.state[0] = !dut.u_codec.u_fsm.g_tmr[0].u_copy.state[0];
        1: dut.u_codec.u_fsm.g_tmr[1].u_copy.state[2] = !dut.u_codec.u_fsm.g_tmr[1].u_copy.state[2];
        2: dut.u_codec.u_fsm.g_tmr[2].u_copy.state[1] = !dut.u_codec.u_fsm.g_tmr[2].u_copy.state[1];
      endcase
      check_repair($sformatf("link state, copy %0d", copy), 1);
      @(negedge clk_sys);
      case (copy)
        0: dut.u_codec.u_fsm.g_tmr[0].u_copy.timer[3] = !dut.u_codec.u_fsm.g_tmr[0].u_copy.timer[3];
        1: dut.u_codec.u_fsm.g_tmr[1].u_copy.timer[10] = !dut.u_codec.u_fsm.g_tmr[1].u_copy.timer[10];
        2: dut.u_codec.u_fsm.g_tmr[2].u_copy.timer[0] = !dut.u_codec.u_fsm.g_tmr[2].u_copy.timer[0];
      endcase
      check_repair($sformatf("link timer, copy %0d", copy), 1);
      @(negedge clk_sys);
      case (copy)
        0: dut.u_codec.u_fsm.g_tmr[0].u_copy.null_seen = !dut.u_codec.u_fsm.g_tmr[0].u_copy.null_seen;
        1: dut.u_codec.u_fsm.g_tmr[1].u_copy.null_seen = !dut.u_codec.u_fsm.g_tmr[1].u_copy.null_seen;
        2: dut.u_codec.u_fsm.g_tmr[2].u_copy.null_seen = !dut.u_codec.u_fsm.g_tmr[2].u_copy.null_seen;
      endcase
      check_repair($sformatf("NULL seen, copy %0d", copy), 1);
      @(negedge clk_sys);
      case (copy)
        0: dut.u_codec.u_fsm.g_tmr[0].u_copy.rx_enable = !dut.u_codec.u_fsm.g_tmr[0].u_copy.rx_enable;
        1: dut.u_codec.u_fsm.g_tmr[1].u_copy.rx_enable = !dut.u_codec.u_fsm.g_tmr[1].u_copy.rx_enable;
        2: dut.u_codec.u_fsm.g_tmr[2].u_copy.rx_enable = !dut.u_codec.u_fsm.g_tmr[2].u_copy.rx_enable;
      endcase
      check_repair($sformatf("receiver enable, copy %0d", copy), 1);
      for (int stage = 0; stage < 2; stage++) begin
        @(negedge clk_io);
        case (copy)
          0: dut.u_codec.u_fsm.g_tmr[0].u_copy.u_enable_sync.stage[stage] = !dut.u_codec.u_fsm.g_tmr[0].u_copy.u_enable_sync.stage[stage];
          1: dut.u_codec.u_fsm.g_tmr[1].u_copy.u_enable_sync.stage[stage] = !dut.u_codec.u_fsm.g_tmr[1].u_copy.u_enable_sync.stage[stage];
          2: dut.u_codec.u_fsm.g_tmr[2].u_copy.u_enable_sync.stage[stage] = !dut.u_codec.u_fsm.g_tmr[2].u_copy.u_enable_sync.stage[stage];
        endcase
        check_repair($sformatf("receiver enable synchronizer stage %0d, copy %0d", stage, copy), 2);
      end
      // register access goes on between the upsets
      read_words(32'h0, 1, values, 8'h48);
      check(values.size() == 1 && values[0] == 32'h544F_4601, $sformatf("read after link upsets in copy %0d", copy));
    end
    #20us;
    check(spw_run && link_resets == 0 && u_host.restarts == 0, "link stays up through the upsets");
  endtask

  // HELD COMMAND WORDS
  // Every word of one copy is inverted whole, in turn, while a write and a
  // read are in flight. The vote must not move, the copies must agree again
  // one cycle later, and the twin check sees no output change.
  task automatic flip_word(input int copy, input string what, input sequencer_t mask);
    sequencer_t vote_before;
    @(negedge clk_sys);
    vote_before = dut.u_seq.now;
    invert_sequencer(copy, mask);
    #0.1;
    check(!sequencer_agrees(), $sformatf("%s, copy %0d: upset planted", what, copy));
    check(dut.u_seq.now == vote_before, $sformatf("%s, copy %0d: vote held", what, copy));
    @(posedge clk_sys);
    #1;
    check(sequencer_agrees(), $sformatf("%s, copy %0d: copies agree one cycle later", what, copy));
  endtask

  task automatic held_words(input int copy, input bit read);
    sequencer_t m;
    m = '0; m.instruction = '1;  flip_word(copy, "instruction", m);
    m = '0; m.address = '1;      flip_word(copy, "address", m);
    m = '0; m.length = '1;       flip_word(copy, "length", m);
    m = '0; m.crc = '1;          flip_word(copy, "CRC", m);
    m = '0; m.count = '1;        flip_word(copy, "count", m);
    m = '0; m.word = '1;         flip_word(copy, "word", m);
    if (!read) begin
      m = '0; m.reg_wr_addr = '1; flip_word(copy, "write address", m);
      m = '0; m.reg_wr_data = '1; flip_word(copy, "write data", m);
    end
  endtask

  task automatic case_upset_words();
    logic [31:0] written [9];
    bytes_t      data, reply;
    wait_link(200_000);
    written[0] = 32'h544F_4601;
    for (int copy = 0; copy < 3; copy++) begin
      for (int r = 1; r < 9; r++) written[r] = $urandom;
      data = {};
      for (int r = 1; r < 9; r++) data = {data, word_bytes(written[r])};
      writes = {};
      transaction++;
      u_host.send_packet(command(8'h7C, 32'h4, data));
      wait_state(DATA);
      repeat (6) @(posedge clk_sys);
      held_words(copy, 1'b0);
      wait_state(APPLY);
      repeat (5) @(posedge clk_sys);
      held_words(copy, 1'b0);
      get_reply(8'h7C, 0, reply);
      check(writes.size() == 8, $sformatf("copy %0d: %0d writes of 8", copy, writes.size()));
      foreach (writes[i])
        check(writes[i] == {18'(4 * (i + 1)), written[i + 1]}, $sformatf("copy %0d: write %0d", copy, i));

      transaction++;
      u_host.send_packet(command(8'h4C, 32'h0, none, 36));
      wait_state(READ_DATA);
      held_words(copy, 1'b1);
      get_reply(8'h4C, 0, data);
      check(data.size() == 36, $sformatf("copy %0d: %0d bytes read of 36", copy, data.size()));
      for (int r = 0; r < 9 && 4 * r + 3 < data.size(); r++)
        check({data[4 * r], data[4 * r + 1], data[4 * r + 2], data[4 * r + 3]} ==
              (r == 0 ? written[0] : read_one_expected(8'(4 * r), written[r])),
              $sformatf("copy %0d: register %02x", copy, 4 * r));
    end
    check(upsets == 3 * (8 + 8 + 6), $sformatf("%0d words flipped", upsets));
  endtask

  // Register words that arrive 1,000 cycles after their request are read
  // correctly. At 1,200 cycles the reply ends with an EEP after the header, the
  // late word is dropped, and the next read is correct.
  task automatic case_slow_read();
    logic [31:0] written [9];
    bytes_t      packet;
    realtime     start;
    wait_link(200_000);
    written[0] = 32'h544F_4601;
    for (int r = 1; r < 9; r++) begin
      written[r] = $urandom;
      write_word(32'(4 * r), written[r], 8'h7C);
    end
    read_delay = 1000;
    read_words(32'h0, 9, values, 8'h4C);
    check(values.size() == 9, $sformatf("%0d slow words of 9", values.size()));
    foreach (values[r])
      check(values[r] == (r == 0 ? written[0] : read_one_expected(8'(4 * r), written[r])),
            $sformatf("slow read of register %02x", 4 * r));
    read_delay = 1200;
    transaction++;
    u_host.send_packet(command(8'h4C, 32'h0, none, 36));
    start = $realtime;
    while (u_host.packets.size() == 0 && $realtime - start < 100_000) #100;
    check(u_host.packets.size() == 1, "reply to a read whose word is late");
    if (u_host.packets.size() == 1) begin
      packet = u_host.packets.pop_front();
      check(u_host.packet_eep.pop_front(), "late word ends the reply with an EEP");
      check(packet.size() == 12 && packet[3] == 8'd0, $sformatf("header only, %0d bytes", packet.size()));
    end
    check(dut.u_seq.state == IDLE, "sequencer idle after the late word");
    #5us;
    read_delay = 0;
    read_words(32'h4, 8, values, 8'h4C);
    check(values.size() == 8, "read after the late word");
    foreach (values[r])
      check(values[r] == read_one_expected(8'(4 * (r + 1)), written[r + 1]),
            $sformatf("register %02x after the late word", 4 * (r + 1)));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "start";
    check(crc8('{8'h01}) == 8'h91 && crc8('{8'h02}) == 8'hE3 && crc8('{8'h03}) == 8'h72, "CRC-8 table");
    case (name)
      "start":      case_start();
      "registers":  case_registers();
      "tables":     case_tables();
      "header_crc": case_header_crc();
      "data_crc":   case_data_crc();
      "cut":        case_cut();
      "restart":    case_restart();
      "timeout":    case_timeout();
      "parity":     case_parity();
      "status":     case_status();
      "credit":     case_credit();
      "upset_rmap": case_upset_rmap();
      "upset_held": case_upset_held();
      "upset_single": case_upset_single();
      "upset_link": case_upset_link();
      "upset_words": case_upset_words();
      "slow_read":  case_slow_read();
      "reply_cut":  case_reply_cut();
      default:      check(1'b0, {"known case ", name});
    endcase
    if (name != "cut" && name != "restart" && name != "parity" && name != "reply_cut")
      check(u_host.restarts == 0 && link_resets == 0, "no link restart");
    check(u_host.protocol_errors == 0, $sformatf("host saw %0d protocol errors", u_host.protocol_errors));
    check(!twin_check || twin_cycles > 1000, $sformatf("twin compared in %0d cycles", twin_cycles));
    if (failures == 0) $display("PASS");
    else               $display("FAIL %s: %0d checks", name, failures);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time limit");
    $finish;
  end
endmodule
