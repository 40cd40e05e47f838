// SpaceWire codec and RMAP target testbench written from the unit and interface notes.
`timescale 1ns/1ps
module tb_spw_spec;
  parameter int TIMEOUT_CYCLES = 20_000;
  localparam logic [7:0] TARGET = 8'hFE;
  localparam logic [7:0] KEY    = 8'h00;

  // CLOCKS
  // clk_io is the edge clock divided by two, rising on the same edges.
  logic clk_sys = 1'b0, clk_io = 1'b0, eclk_io = 1'b0;
  logic rst_sys = 1'b1, rst_io = 1'b1;
  always #5.0 clk_sys = ~clk_sys;
  initial forever begin
    #3.333 eclk_io = 1'b1;
    clk_io = ~clk_io;
    #3.334 eclk_io = 1'b0;
  end

  logic        spw_din, spw_sin, spw_dout, spw_sout;
  logic        reg_wr_en, reg_rd_en, reg_rd_valid = 1'b0, spw_run;
  logic [17:0] reg_wr_addr, reg_rd_addr;
  logic [31:0] reg_wr_data, reg_rd_data = '0;

  spw_rmap #(.LOGICAL_ADDRESS(TARGET), .KEY(KEY), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)) dut (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}), .clk_io(clk_io), .eclk_io(eclk_io),
    .rst_io(rst_io), .rst_io_copy({3{rst_io}}),
    .spw_din(spw_din), .spw_sin(spw_sin), .spw_dout(spw_dout), .spw_sout(spw_sout),
    .reg_wr_en(reg_wr_en), .reg_wr_addr(reg_wr_addr), .reg_wr_data(reg_wr_data),
    .reg_rd_en(reg_rd_en), .reg_rd_addr(reg_rd_addr), .reg_rd_data(reg_rd_data),
    .reg_rd_valid(reg_rd_valid), .spw_run(spw_run));

  spw_host #(.RUN_BIT_NS(9.97), .START_BIT_NS(100.3), .JITTER_NS(0.3)) host (
    .dout(spw_din), .sout(spw_sin), .din(spw_dout), .sin(spw_sout));

  // RESULTS
  int errors = 0;
  string case_name;
  function automatic void fail(input string what);
    errors++;
    $display("FAIL %0t ns: %s", $time, what);
  endfunction

  // REGISTER FILE STAND-IN
  // Reads answer 1 to 40 cycles after rd_en. An address never written reads
  // a pattern made from the address, so a wrong address is seen.
  logic [31:0] regs [int unsigned];
  typedef struct { int unsigned address; logic [31:0] data; } access_t;
  access_t writes [$];
  access_t reads [$];
  bit      read_open = 1'b0;
  int      read_delay;
  int      max_read_delay = 40;

  function automatic logic [31:0] reg_value(input int unsigned address);
    return regs.exists(address) ? regs[address] : (32'hC0DE0000 ^ address);
  endfunction

  always @(posedge clk_sys) begin
    reg_rd_valid <= 1'b0;
    if (reg_wr_en) begin
      access_t access;
      access.address = reg_wr_addr;
      access.data = reg_wr_data;
      writes.push_back(access);
      regs[reg_wr_addr] = reg_wr_data;
    end
    if (reg_rd_en) begin
      access_t access;
      if (read_open) fail("reg_rd_en while a read is open");
      access.address = reg_rd_addr;
      access.data = reg_value(reg_rd_addr);
      reads.push_back(access);
      read_open = 1'b1;
      read_delay = $urandom_range(0, max_read_delay - 1);
    end else if (read_open) begin
      if (read_delay == 0) begin
        reg_rd_valid <= 1'b1;
        reg_rd_data <= reads[reads.size() - 1].data;
        read_open = 1'b0;
      end else read_delay--;
    end
  end

  // RMAP PACKETS
  typedef byte unsigned bytes_t [$];
  bytes_t no_bytes;                  // stays empty

  // CRC-8 of the RMAP standard: x^8 + x^2 + x + 1, least significant bit first, from zero.
  function automatic byte unsigned crc8(input bytes_t data);
    byte unsigned crc = 0;
    foreach (data[i]) begin
      crc ^= data[i];
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 8'hE0) : (crc >> 1);
    end
    return crc;
  endfunction

  typedef struct {
    logic [7:0]  target;
    logic [3:0]  code;          // write, verify, reply, increment
    logic [7:0]  key;
    bytes_t      reply_path;    // reply address bytes as given, a multiple of 4
    logic [7:0]  initiator;
    logic [15:0] transaction;
    logic [7:0]  extended;
    logic [31:0] address;
    int unsigned length;
    bytes_t      data;
  } command_t;

  function automatic command_t base_command(input bit write, input bit reply, input logic [31:0] address,
                                            input int unsigned length);
    command_t command;
    command.target = TARGET;
    command.code = {write, 1'b0, reply, 1'b1};
    command.key = KEY;
    command.reply_path = {};
    command.initiator = 8'h67;
    command.transaction = 16'($urandom);
    command.extended = 8'h00;
    command.address = address;
    command.length = length;
    command.data = {};
    return command;
  endfunction

  function automatic bytes_t header_of(input command_t command);
    bytes_t header;
    header.push_back(command.target);
    header.push_back(8'h01);
    header.push_back({2'b01, command.code, 2'(command.reply_path.size() / 4)});
    header.push_back(command.key);
    foreach (command.reply_path[i]) header.push_back(command.reply_path[i]);
    header.push_back(command.initiator);
    header.push_back(command.transaction[15:8]);
    header.push_back(command.transaction[7:0]);
    header.push_back(command.extended);
    for (int k = 3; k >= 0; k--) header.push_back(command.address[8*k +: 8]);
    for (int k = 2; k >= 0; k--) header.push_back(8'(command.length >> (8 * k)));
    return header;
  endfunction

  // A command as bytes: header, header CRC, then data and data CRC for writes.
  function automatic bytes_t packet_of(input command_t command, input bit bad_header_crc = 0,
                                       input bit bad_data_crc = 0);
    bytes_t packet;
    packet = header_of(command);
    packet.push_back(crc8(packet) ^ (bad_header_crc ? 8'h01 : 8'h00));
    if (command.code[3]) begin
      foreach (command.data[i]) packet.push_back(command.data[i]);
      packet.push_back(crc8(command.data) ^ (bad_data_crc ? 8'h80 : 8'h00));
    end
    return packet;
  endfunction

  function automatic bytes_t words_to_bytes(input logic [31:0] words [$]);
    bytes_t data;
    foreach (words[i]) for (int k = 3; k >= 0; k--) data.push_back(words[i][8*k +: 8]);
    return data;
  endfunction

  // The reply that the command should get, per the RMAP standard.
  function automatic bytes_t expected_reply(input command_t command, input byte unsigned status,
                                            input bytes_t read_data);
    bytes_t reply, header;
    int first = 0;
    while (first < command.reply_path.size() && command.reply_path[first] == 0) first++;
    for (int i = first; i < command.reply_path.size(); i++) reply.push_back(command.reply_path[i]);
    header.push_back(command.initiator);
    header.push_back(8'h01);
    header.push_back({2'b00, command.code, 2'(command.reply_path.size() / 4)});
    header.push_back(status);
    header.push_back(command.target);
    header.push_back(command.transaction[15:8]);
    header.push_back(command.transaction[7:0]);
    if (!command.code[3]) begin
      int unsigned length = status == 0 ? read_data.size() : 0;
      header.push_back(8'h00);
      for (int k = 2; k >= 0; k--) header.push_back(8'(length >> (8 * k)));
    end
    header.push_back(crc8(header));
    foreach (header[i]) reply.push_back(header[i]);
    if (!command.code[3]) begin
      if (status == 0) foreach (read_data[i]) reply.push_back(read_data[i]);
      reply.push_back(status == 0 ? crc8(read_data) : crc8(no_bytes));
    end
    return reply;
  endfunction

  function automatic string hex(input bytes_t data);
    string text = "";
    foreach (data[i]) text = {text, $sformatf("%02h", data[i])};
    return text;
  endfunction

  // HOST ACCESS
  task automatic wait_run(input realtime limit);
    realtime start = $realtime;
    while (!(host.link_up() && spw_run) && $realtime - start < limit) #100;
    if (!(host.link_up() && spw_run)) fail($sformatf("link not in Run after %0.0f us", limit / 1000.0));
  endtask

  task automatic send(input bytes_t packet, input bit eop = 1'b1);
    host.send_packet(packet, eop);
  endtask

  // Wait for one reply, or check that none comes within the time given.
  task automatic take_reply(output bytes_t reply, output bit got, input realtime limit);
    realtime start = $realtime;
    got = 1'b0;
    reply = {};
    while (host.packets.size() == 0 && $realtime - start < limit) #50;
    if (host.packets.size() != 0) begin
      reply = host.packets.pop_front();
      if (host.packet_eep.pop_front()) fail("reply ended with EEP");
      got = 1'b1;
    end
  endtask

  task automatic expect_reply(input command_t command, input byte unsigned status, input bytes_t read_data,
                              input string what);
    bytes_t reply, wanted;
    bit got;
    take_reply(reply, got, 200_000);
    wanted = expected_reply(command, status, read_data);
    if (!got) fail({what, ": no reply"});
    else if (reply != wanted) fail($sformatf("%s: reply %s, expected %s", what, hex(reply), hex(wanted)));
  endtask

  task automatic expect_no_reply(input string what);
    bytes_t reply;
    bit got;
    take_reply(reply, got, 40_000);
    if (got) fail($sformatf("%s: unexpected reply %s", what, hex(reply)));
  endtask

  function automatic void expect_writes(input int unsigned address, input logic [31:0] words [$],
                                        input bit increment, input string what);
    if (writes.size() != words.size()) begin
      fail($sformatf("%s: %0d register writes, expected %0d", what, writes.size(), words.size()));
    end else
      foreach (words[i]) begin
        int unsigned at = increment ? address + 4 * i : address;
        if (writes[i].address != at || writes[i].data !== words[i])
          fail($sformatf("%s: write %0d to %05h = %08h, expected %05h = %08h", what, i, writes[i].address,
                         writes[i].data, at, words[i]));
      end
    writes.delete();
  endfunction

  function automatic void random_data(output logic [31:0] words [$], input int count);
    words = {};
    repeat (count) words.push_back($urandom);
  endfunction

  // Writes with every flavour, then reads back singly and incrementing.
  task automatic run_write(input logic [31:0] address, input int count, input bit verify, input bit reply,
                           input bit increment, input string what);
    command_t command;
    logic [31:0] words [$];
    random_data(words, count);
    command = base_command(1'b1, reply, address, 4 * count);
    command.code = {1'b1, verify, reply, increment};
    command.data = words_to_bytes(words);
    writes.delete();
    send(packet_of(command));
    if (reply) expect_reply(command, 8'd0, no_bytes, what);
    else expect_no_reply(what);
    repeat (100) @(posedge clk_sys);
    expect_writes(address, words, increment, what);
  endtask

  task automatic run_read(input logic [31:0] address, input int count, input bit increment, input string what);
    command_t command;
    logic [31:0] words [$];
    for (int i = 0; i < count; i++) words.push_back(reg_value(increment ? address + 4 * i : address));
    command = base_command(1'b0, 1'b1, address, 4 * count);
    command.code = {1'b0, 1'b0, 1'b1, increment};
    reads.delete();
    send(packet_of(command));
    expect_reply(command, 8'd0, words_to_bytes(words), what);
    if (reads.size() != count) fail($sformatf("%s: %0d register reads, expected %0d", what, reads.size(), count));
  endtask

  // One error case: the command, its reply status, and no register write.
  task automatic run_error(input command_t command, input byte unsigned status, input string what,
                           input bit bad_header_crc = 0, input bit bad_data_crc = 0);
    writes.delete();
    send(packet_of(command, bad_header_crc, bad_data_crc));
    if (command.code[1]) expect_reply(command, status, no_bytes, what);
    else expect_no_reply(what);
    repeat (200) @(posedge clk_sys);
    if (writes.size() != 0) fail($sformatf("%s: %0d register writes", what, writes.size()));
    writes.delete();
  endtask

  // CASES
  task automatic start_link();
    repeat (10) @(posedge clk_sys);
    rst_io <= 1'b0;
    rst_sys <= 1'b0;
    wait_run(200_000);
  endtask

  task automatic case_start();
    int restarts;
    start_link();
    restarts = host.restarts;
    run_read(32'h0, 1, 1'b1, "identification read");
    #(500_000);
    if (host.restarts != restarts || !spw_run) fail("link restarted without a fault");
    if (host.protocol_errors != 0) fail("host saw protocol errors");
  endtask

  task automatic case_access();
    command_t command;
    bytes_t reply;
    start_link();
    run_write(32'h00004, 1, 1'b1, 1'b1, 1'b1, "verified write with reply");
    run_write(32'h00008, 1, 1'b0, 1'b1, 1'b1, "write with reply");
    run_write(32'h0000C, 1, 1'b0, 1'b0, 1'b1, "write without reply");
    run_write(32'h00010, 1, 1'b1, 1'b0, 1'b0, "verified write without reply, repeated address");
    run_write(32'h10000, 64, 1'b0, 1'b1, 1'b1, "64-word incrementing write");
    run_write(32'h20000, 16, 1'b1, 1'b1, 1'b0, "16-word write, repeated address");
    run_read(32'h00004, 1, 1'b1, "single read");
    run_read(32'h00000, 11, 1'b1, "incrementing read of 11 words");
    run_read(32'h10000, 256, 1'b1, "read of 1,024 bytes");
    run_read(32'h00020, 4, 1'b0, "repeated-address read");

    // Reply address with leading zeros, which the reply leaves out
    command = base_command(1'b1, 1'b1, 32'h00014, 4);
    command.reply_path = '{8'h00, 8'h00, 8'h03, 8'h05};
    command.data = words_to_bytes('{32'h12345678});
    writes.delete();
    send(packet_of(command));
    expect_reply(command, 8'd0, no_bytes, "reply address 00 00 03 05");
    repeat (100) @(posedge clk_sys);
    expect_writes(32'h00014, '{32'h12345678}, 1'b1, "reply address write");
  endtask

  task automatic case_errors();
    command_t command;
    start_link();

    // Discarded without a reply
    command = base_command(1'b1, 1'b1, 32'h00004, 4);
    command.data = words_to_bytes('{32'hAAAA5555});
    writes.delete();
    send(packet_of(command, 1'b1, 1'b0));
    expect_no_reply("bad header CRC");
    if (writes.size() != 0) fail("bad header CRC wrote a register");
    writes.delete();

    begin
      bytes_t packet = header_of(command);
      packet = packet[0:7];
      send(packet);
      expect_no_reply("command ending inside its header");
    end
    begin
      bytes_t packet = header_of(command);
      packet[1] = 8'h02;
      packet.push_back(crc8(packet));
      packet = {packet, command.data, crc8(command.data)};
      send(packet);
      expect_no_reply("protocol identifier 2");
    end
    begin
      bytes_t packet = header_of(command);
      packet[2][7:6] = 2'b00;
      packet.push_back(crc8(packet));
      packet = {packet, command.data, crc8(command.data)};
      send(packet);
      expect_no_reply("reply packet type");
    end
    repeat (100) @(posedge clk_sys);
    if (writes.size() != 0) fail("a discarded command wrote a register");
    writes.delete();

    // Status codes, in the order that the target checks them
    command = base_command(1'b1, 1'b1, 32'h00004, 4);
    command.data = words_to_bytes('{32'h01020304});
    command.target = 8'h20;
    command.key = 8'h55;
    run_error(command, 8'd12, "status 12, wrong logical address before the key");

    command = base_command(1'b0, 1'b1, 32'h00004, 4);
    command.code = 4'b0110;
    run_error(command, 8'd2, "status 2, unused command code 0110");
    command.code = 4'b0100;
    run_error(command, 8'd2, "status 2, unused command code 0100 without reply");

    command = base_command(1'b1, 1'b1, 32'h00004, 4);
    command.data = words_to_bytes('{32'h01020304});
    command.key = 8'h01;
    run_error(command, 8'd3, "status 3, wrong key");

    command = base_command(1'b0, 1'b1, 32'h00004, 4);
    command.code = 4'b0111;
    command.data = words_to_bytes('{32'h0, 32'h0});
    command.length = 8;
    writes.delete();
    begin
      bytes_t packet = packet_of(command);
      packet = {packet, command.data, crc8(command.data)};
      send(packet);
      expect_reply(command, 8'd10, no_bytes, "status 10, read-modify-write");
    end

    command = base_command(1'b1, 1'b1, 32'h00004, 4);
    command.data = words_to_bytes('{32'h01020304});
    command.extended = 8'h01;
    run_error(command, 8'd10, "status 10, extended address 1");
    command.extended = 8'h00;
    command.address = 32'h00040000;
    run_error(command, 8'd10, "status 10, address 0x40000");
    command.address = 32'h00000006;
    run_error(command, 8'd10, "status 10, address not word aligned");
    command = base_command(1'b0, 1'b1, 32'h00004, 0);
    run_error(command, 8'd10, "status 10, read length 0");
    command = base_command(1'b0, 1'b1, 32'h00004, 6);
    run_error(command, 8'd10, "status 10, read length 6");
    command = base_command(1'b0, 1'b1, 32'h00000, 1028);
    run_error(command, 8'd10, "status 10, read of 1,028 bytes");

    begin
      logic [31:0] words [$];
      random_data(words, 65);
      command = base_command(1'b1, 1'b1, 32'h10000, 260);
      command.data = words_to_bytes(words);
      run_error(command, 8'd9, "status 9, write of 65 words");
    end

    command = base_command(1'b1, 1'b1, 32'h00008, 4);
    command.data = words_to_bytes('{32'hDEADBEEF});
    run_error(command, 8'd4, "status 4, bad data CRC", 1'b0, 1'b1);
    command.code = 4'b1111;
    run_error(command, 8'd4, "status 4, bad data CRC, verified", 1'b0, 1'b1);

    command = base_command(1'b1, 1'b1, 32'h00008, 8);
    command.data = words_to_bytes('{32'hDEADBEEF, 32'h01234567});
    writes.delete();
    begin
      bytes_t packet = packet_of(command);
      packet = packet[0:packet.size() - 4];
      send(packet);
      expect_reply(command, 8'd5, no_bytes, "status 5, EOP before the data CRC");
      repeat (200) @(posedge clk_sys);
      if (writes.size() != 0) fail("status 5 case wrote a register");
    end
    writes.delete();
    begin
      bytes_t packet = packet_of(command);
      packet.push_back(8'h42);
      send(packet);
      expect_reply(command, 8'd6, no_bytes, "status 6, data after the data CRC");
      repeat (200) @(posedge clk_sys);
      if (writes.size() != 0) fail("status 6 case wrote a register");
    end
    writes.delete();
    begin
      bytes_t packet = packet_of(command);
      packet = packet[0:packet.size() - 3];
      foreach (packet[i]) host.tx_queue.push_back(int'(packet[i]));
      host.tx_queue.push_back(257);
      expect_reply(command, 8'd7, no_bytes, "status 7, EEP inside the data");
      repeat (200) @(posedge clk_sys);
      if (writes.size() != 0) fail("status 7 case wrote a register");
    end
    writes.delete();

    // Register access still works
    run_write(32'h00004, 1, 1'b1, 1'b1, 1'b1, "write after the error cases");
  endtask

  // An open command is dropped after the time-out, and access continues.
  task automatic case_timeout();
    command_t command;
    start_link();
    command = base_command(1'b1, 1'b1, 32'h00004, 8);
    command.data = words_to_bytes('{32'h11111111, 32'h22222222});
    writes.delete();
    begin
      bytes_t packet = packet_of(command);
      send(packet[0:20], 1'b0);
    end
    #(TIMEOUT_CYCLES * 10.0 + 20_000);
    if (host.packets.size() != 0) fail("reply to a timed-out command");
    // This EOP ends the stale packet; the target then sees a packet of no bytes.
    send(no_bytes);
    expect_no_reply("timed-out command");
    if (writes.size() != 0) fail("timed-out command wrote a register");
    run_write(32'h00008, 2, 1'b0, 1'b1, 1'b1, "write after the time-out");
    run_read(32'h00008, 2, 1'b1, "read after the time-out");
  endtask

  // Parity error and disconnect both reset the link, which restarts by itself.
  task automatic case_link_errors();
    int restarts;
    start_link();
    restarts = host.restarts;
    host.flip_parity = 1'b1;
    #(20_000);
    wait_run(300_000);
    if (host.restarts == restarts) fail("parity error did not restart the link");
    run_write(32'h00004, 1, 1'b0, 1'b1, 1'b1, "write after the parity error");

    restarts = host.restarts;
    host.hold = 1'b1;
    host.freeze = 1'b1;
    #(3_000);
    if (spw_run) fail("target still in Run 3 us after the host went silent");
    host.hold = 1'b0;
    host.freeze = 1'b0;
    wait_run(300_000);
    run_write(32'h00008, 1, 1'b0, 1'b1, 1'b1, "write after the disconnect");

    // A write cut by link loss writes nothing.
    begin
      command_t command;
      bytes_t packet;
      command = base_command(1'b1, 1'b1, 32'h0000C, 16);
      command.data = words_to_bytes('{32'h1, 32'h2, 32'h3, 32'h4});
      packet = packet_of(command);
      writes.delete();
      send(packet[0:packet.size() - 6], 1'b0);
      #(4_000);
      host.hold = 1'b1;
      #(2_000);
      host.hold = 1'b0;
      wait_run(300_000);
      repeat (200) @(posedge clk_sys);
      if (writes.size() != 0) fail("a write cut by link loss wrote a register");
      // Only a status 7 reply may follow, once the link is back.
      while (host.packets.size() != 0) begin
        bytes_t reply = host.packets.pop_front();
        void'(host.packet_eep.pop_front());
        if (reply.size() < 4 || reply[3] != 8'd7) fail($sformatf("reply to a cut write: %s", hex(reply)));
      end
    end
    run_read(32'h0000C, 1, 1'b1, "read after the cut write");
  endtask

  // A reply stops at the credit that the host gives and completes later.
  task automatic case_credit();
    command_t command;
    bytes_t reply;
    bit got;
    logic [31:0] words [$];
    start_link();
    host.credit_limit = 0;
    #(5_000);
    for (int i = 0; i < 64; i++) words.push_back(reg_value(32'h10000 + 4 * i));
    command = base_command(1'b0, 1'b1, 32'h10000, 256);
    send(packet_of(command));
    #(60_000);
    if (host.packets.size() != 0) fail("reply of 270 bytes completed without new credit");
    host.credit_limit = 56;
    expect_reply(command, 8'd0, words_to_bytes(words), "read reply after more credit");
  endtask

  initial begin
    #20ms;
    fail("simulation time limit");
    $display("RESULT %s fail (%0d errors)", case_name, errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "start";
    case (case_name)
      "start":       case_start();
      "access":      case_access();
      "errors":      case_errors();
      "timeout":     case_timeout();
      "link_errors": case_link_errors();
      "credit":      case_credit();
      default:       fail({"unknown case ", case_name});
    endcase
    if (host.protocol_errors != 0) fail($sformatf("host saw %0d protocol errors (%s)", host.protocol_errors, host.last_error));
    $display("RESULT %s %s (%0d errors)", case_name, errors == 0 ? "pass" : "fail", errors);
    $finish;
  end
endmodule
