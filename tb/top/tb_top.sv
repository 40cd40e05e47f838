// Top-level testbench: the image between its sensor, SDRAM, link and SpaceWire partners.
`timescale 1ns/1ps

// The stand-in design and the synthesized netlist have no internal signals to reach.
`ifdef TB_STUB
`define TB_NO_INTERNALS
`elsif TB_NETLIST
`define TB_NO_INTERNALS
`endif

module tb_top #(
  parameter int IMAGE_ROWS = 64
);
  // PINS
  logic        osc_25m;
  wire         sen_clk;
  wire  [7:0]  sen_data;
  wire         sen_reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         sen_trigger;                // the replayed stream runs free of the trigger
  /* verilator lint_on UNUSEDSIGNAL */
  wire  [1:0]  lnk_data;
  wire         lnk_clk;
  wire         lnk_ret;
  wire         spw_din, spw_sin, spw_dout, spw_sout;

  wire         sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm;
  wire  [1:0]  sda_ba;
  wire  [12:0] sda_a;
  wire  [39:0] sda_dq;
  wire         sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_dqm;
  wire  [1:0]  sdb_ba;
  wire  [12:0] sdb_a;
  wire  [39:0] sdb_dq;

  wire         sensor_done;

  // OSCILLATOR, 25 MHz
  initial begin
    osc_25m = 1'b0;
    forever #20.0 osc_25m = ~osc_25m;
  end

  // DESIGN
`ifndef TB_NO_INTERNALS
  monitor u_monitor ();
`endif
`ifdef TB_UPSET
  upset u_upset ();
`endif

`ifdef TB_NETLIST
  tof_top u_dut (
`else
  tof_top #(
    .IMAGE_ROWS(IMAGE_ROWS)
  ) u_dut (
`endif
    .osc_25m(osc_25m),
    .sen_clk(sen_clk),
    .sen_data(sen_data),
    .sen_reset_n(sen_reset_n),
    .sen_trigger(sen_trigger),
    .lnk_data(lnk_data),
    .lnk_clk(lnk_clk),
    .lnk_ret(lnk_ret),
    .spw_din(spw_din),
    .spw_sin(spw_sin),
    .spw_dout(spw_dout),
    .spw_sout(spw_sout),
    .sda_clk(sda_clk), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n),
    .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n), .sda_dqm(sda_dqm), .sda_ba(sda_ba),
    .sda_a(sda_a), .sda_dq(sda_dq),
    .sdb_clk(sdb_clk), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n),
    .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n), .sdb_dqm(sdb_dqm), .sdb_ba(sdb_ba),
    .sdb_a(sdb_a), .sdb_dq(sdb_dq)
  );

  // PARTNERS
  sensor_drv u_sensor (
    .enable(sen_reset_n),
    .done(sensor_done),
    .sen_clk(sen_clk),
    .sen_data(sen_data)
  );

  // CKE has no pin, the board holds it high.
  sdr_sdram #(.WIDTH(40)) u_sdram_a (
    .clk(sda_clk), .cke(1'b1), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n),
    .we_n(sda_we_n), .ba(sda_ba), .a(sda_a), .dqm(sda_dqm), .dq(sda_dq)
  );

  sdr_sdram #(.WIDTH(40)) u_sdram_b (
    .clk(sdb_clk), .cke(1'b1), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n),
    .we_n(sdb_we_n), .ba(sdb_ba), .a(sdb_a), .dqm(sdb_dqm), .dq(sdb_dq)
  );

  link_rx u_link (
    .lnk_clk(lnk_clk),
    .lnk_data(lnk_data),
    .lnk_ret(lnk_ret)
  );

  // The host runs 0.3% faster than the image's own clock, with jitter, as in
  // the SpaceWire unit testbench. It stays silent unless the case uses it.
  spw_host #(.RUN_BIT_NS(9.97), .START_BIT_NS(100.3), .JITTER_NS(0.3)) u_spw (
    .dout(spw_din),
    .sout(spw_sin),
    .din(spw_dout),
    .sin(spw_sout)
  );

  // SCENE FILE
  string scene_keys [$];
  string scene_values [$];

  function automatic string trim(input string text);
    int first, last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  task automatic read_scene(input string path);
    int fd, position;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_top: cannot read %s", path);
    while ($fgets(line, fd) > 0) begin
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      position = -1;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "=") begin
          position = i;
          break;
        end
      if (position <= 0) $fatal(1, "tb_top: %s: cannot parse '%s'", path, line);
      scene_keys.push_back(trim(line.substr(0, position - 1)));
      scene_values.push_back(trim(line.substr(position + 1, line.len() - 1)));
    end
    $fclose(fd);
  endtask

  function automatic bit has_key(input string key);
    foreach (scene_keys[i]) if (scene_keys[i] == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string value_of(input string key);
    foreach (scene_keys[i]) if (scene_keys[i] == key) return scene_values[i];
    return "";
  endfunction

  function automatic real number(input string key, input real fallback);
    real value;
    if (!has_key(key)) return fallback;
    if ($sscanf(value_of(key), "%f", value) != 1) $fatal(1, "tb_top: %s is not a number", key);
    return value;
  endfunction

  typedef string words_t [$];

  function automatic words_t values_of(input string key);
    words_t found;
    foreach (scene_keys[i]) if (scene_keys[i] == key) found.push_back(scene_values[i]);
    return found;
  endfunction

  function automatic words_t split(input string text);
    words_t words;
    string word;
    word = "";
    for (int i = 0; i < text.len(); i++)
      if (text[i] == " " || text[i] == "\t") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else word = {word, string'(text[i])};
    if (word.len() != 0) words.push_back(word);
    return words;
  endfunction

  // Decimal, or hexadecimal after 0x
  function automatic bit to_number(input string word, output longint value);
    int count;
    if (word.len() > 2 && word[0] == "0" && (word[1] == "x" || word[1] == "X"))
      count = $sscanf(word.substr(2, word.len() - 1), "%h", value);
    else count = $sscanf(word, "%d", value);
    return count == 1;
  endfunction

  task automatic pair(input string key, output real first, output real second);
    first = -1.0;
    second = 0.0;
    if (has_key(key) && $sscanf(value_of(key), "%f %f", first, second) != 2)
      $fatal(1, "tb_top: %s needs two numbers", key);
  endtask

  // EXPECTED PACKETS
  typedef byte unsigned packet_t [$];
  packet_t expected [$];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return int'(character) - int'("0");
    if (character >= "a" && character <= "f") return int'(character) - int'("a") + 10;
    return -1;
  endfunction

  task automatic read_packets(input string path);
    int fd, line_number;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_top: cannot read %s", path);
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      packet_t packet;
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      if (line.len() % 2 != 0) $fatal(1, "tb_top: %s line %0d: odd number of hex digits", path, line_number);
      for (int i = 0; i < line.len(); i += 2) begin
        int high, low;
        high = hex_digit(line[i]);
        low = hex_digit(line[i + 1]);
        if (high < 0 || low < 0) $fatal(1, "tb_top: %s line %0d: not lowercase hex", path, line_number);
        packet.push_back(8'(high * 16 + low));
      end
      expected.push_back(packet);
    end
    $fclose(fd);
    if (expected.size() == 0) $fatal(1, "tb_top: %s holds no packets", path);
  endtask

  // FAULTS
  // An SDRAM fault flips two data bits of one pixel's channel word right after
  // the warp writes it. Frame f is taken to use difference buffer f mod 2, and
  // its write to the word is the (f / 2 + 1)-th one.
  task automatic arm_faults();
    foreach (scene_keys[i]) begin
      string memory, kind;
      int frame, subframe, row, column, count;
      if (scene_keys[i] != "fault") continue;
      count = $sscanf(scene_values[i], "%s %s %d %d %d %d", memory, kind, frame, subframe, row, column);
`ifdef TB_UPSET
      if (memory != "sdram") continue;   // planted by u_upset
`endif
      if (memory != "sdram")
        $fatal(1, "tb_top: fault '%s' needs a backdoor into the design that this testbench does not have",
               scene_values[i]);
      if (count != 6) $fatal(1, "tb_top: cannot parse fault '%s'", scene_values[i]);
      begin
        int unsigned address;
        int pixel;
        logic [39:0] mask;
        address = 32'h100000 + 32'h100000 * unsigned'(frame % 2) + unsigned'(row * 1280 + subframe * 160 + column / 4);
        pixel = column % 4;
        mask = (kind == "double" ? 40'h3 : 40'h1) << (16 * (pixel % 2));
        if (pixel < 2) u_sdram_a.arm_upset(address, mask, frame / 2 + 1);
        else u_sdram_b.arm_upset(address, mask, frame / 2 + 1);
        $display("tb_top: %s fault armed at word %06h, channel %s, mask %h", kind, address, pixel < 2 ? "A" : "B", mask);
      end
    end
  endtask

  // WIGGLING TABLES
  // The model's table is written before the first frame through the host
  // register port, forced from here while the RMAP target does not exist.
  // A table of zeros needs no writes, because block RAM starts cleared.
  task automatic load_tables(input string path);
    int fd, bank, frequency, entry, value, count;
    string line;
    int words [$];
    int values [$];
    bit nonzero;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_top: cannot read %s", path);
    bank = -1;
    nonzero = 1'b0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() != 0 && line[0] == "#") begin
        if ($sscanf(line, "# wiggling table bank %d", value) == 1) bank = value;
        continue;
      end
      count = $sscanf(line, "%d %d %d", frequency, entry, value);
      if (count <= 0) continue;
      if (count != 3 || frequency < 1 || frequency > 2 || entry < 0 || entry > 255)
        $fatal(1, "tb_top: %s: cannot parse '%s'", path, trim(line));
      words.push_back((bank << 9) | ((frequency - 1) << 8) | entry);
      values.push_back(value);
      if (value != 0) nonzero = 1'b1;
    end
    $fclose(fd);
    if (bank < 0 || bank > 1) $fatal(1, "tb_top: %s names no table bank", path);
    if (!nonzero) return;
`ifdef TB_NO_INTERNALS
    $fatal(1, "tb_top: this design takes no wiggling table from the testbench");
`else
    @(negedge u_dut.rst_sys);
    repeat (4) @(posedge u_dut.clk_sys);
    foreach (words[i]) begin
      @(negedge u_dut.clk_sys);
      force u_dut.reg_wr_en = 1'b1;
      force u_dut.reg_wr_addr = 18'h20000 + 18'(words[i] * 4);
      force u_dut.reg_wr_data = 32'(values[i]);
    end
    @(negedge u_dut.clk_sys);
    release u_dut.reg_wr_en;
    release u_dut.reg_wr_addr;
    release u_dut.reg_wr_data;
    $display("tb_top: %0d wiggling table words written to bank %0d", words.size(), bank);
`endif
  endtask

  // RMAP SCRIPT
  // Each tb_rmap line is one command or link event, run in file order once its
  // time has come and the one before it has finished.
  typedef byte unsigned bytes_t [$];
  localparam logic [7:0] RMAP_TARGET = 8'hFE, RMAP_KEY = 8'h00, RMAP_INITIATOR = 8'h40;

  int rmap_transaction = 0;
  int rmap_commands = 0;
  int rmap_failures = 0;
  int spw_restarts_seen = 0;

  task automatic rmap_check(input bit condition, input string line, input string what);
    if (condition) return;
    rmap_failures++;
    $display("tb_top: RMAP FAIL at %0.1f us, '%s': %s", $realtime * 1.0e-3, line, what);
  endtask

  function automatic byte unsigned crc8(input bytes_t data);
    byte unsigned crc;
    crc = 8'h00;
    foreach (data[i]) begin
      crc = crc ^ data[i];
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 8'hE0 : crc >> 1;
    end
    return crc;
  endfunction

  // corrupt: 1 header CRC, 2 data CRC
  function automatic bytes_t rmap_command(input byte unsigned instruction, input logic [31:0] address,
                                          input bytes_t data, input int read_length, input int corrupt,
                                          input byte unsigned key, input byte unsigned target);
    bytes_t header, packet;
    int length;
    length = instruction[5] ? data.size() : read_length;
    header = {target, 8'h01, instruction, key, RMAP_INITIATOR, 8'(rmap_transaction >> 8), 8'(rmap_transaction),
              8'h00, address[31:24], address[23:16], address[15:8], address[7:0],
              8'(length >> 16), 8'(length >> 8), 8'(length)};
    packet = {header, crc8(header) ^ (corrupt == 1 ? 8'h01 : 8'h00)};
    if (instruction[5]) packet = {packet, data, crc8(data) ^ (corrupt == 2 ? 8'h10 : 8'h00)};
    return packet;
  endfunction

  task automatic spw_wait_link(input string line, input realtime limit);
    realtime start;
    start = $realtime;
`ifdef TB_NO_INTERNALS
    while (!u_spw.link_up() && $realtime - start < limit) #100;
    rmap_check(u_spw.link_up(), line, "SpaceWire link up");
`else
    while (!(u_spw.link_up() && u_dut.spw_run) && $realtime - start < limit) #100;
    rmap_check(u_spw.link_up() && u_dut.spw_run, line, "SpaceWire link up");
`endif
  endtask

  task automatic spw_expect_silence(input string line, input realtime wait_time);
    #(wait_time);
    rmap_check(u_spw.packets.size() == 0, line, $sformatf("no reply, %0d packets arrived", u_spw.packets.size()));
    u_spw.packets = {};
    u_spw.packet_eep = {};
  endtask

  task automatic spw_expect_reply(input string line, input byte unsigned instruction, input int status,
                                  input byte unsigned target, input longint words [$], input bit check_words);
    realtime start;
    bytes_t packet, header, data;
    int header_length;
    start = $realtime;
    while (u_spw.packets.size() == 0 && $realtime - start < 300.0e3) #100;
    if (u_spw.packets.size() == 0) begin
      rmap_check(1'b0, line, "a reply arrives");
      return;
    end
    packet = u_spw.packets.pop_front();
    rmap_check(!u_spw.packet_eep.pop_front(), line, "reply ends with EOP");
    header_length = instruction[5] ? 8 : 12;
    if (packet.size() < header_length) begin
      rmap_check(1'b0, line, $sformatf("reply of %0d bytes", packet.size()));
      return;
    end
    header = packet[0:header_length - 2];
    rmap_check(packet[0] == RMAP_INITIATOR && packet[1] == 8'h01 && packet[2] == (instruction & 8'h3F) &&
               packet[4] == target && packet[5] == 8'(rmap_transaction >> 8) &&
               packet[6] == 8'(rmap_transaction), line, "reply header fields");
    rmap_check(int'(packet[3]) == status, line, $sformatf("reply status %0d, expected %0d", packet[3], status));
    rmap_check(packet[header_length - 1] == crc8(header), line, "reply header CRC");
    if (instruction[5]) begin
      rmap_check(packet.size() == header_length, line, "write reply length");
      return;
    end
    data = packet[header_length:$];
    if (data.size() == 0) begin
      rmap_check(1'b0, line, "read reply data CRC present");
      return;
    end
    rmap_check(data.pop_back() == crc8(data), line, "reply data CRC");
    rmap_check(data.size() == int'({packet[8], packet[9], packet[10]}), line, "read reply length field");
    if (!check_words) return;
    rmap_check(data.size() == 4 * words.size(), line,
               $sformatf("read reply of %0d bytes, expected %0d", data.size(), 4 * words.size()));
    for (int i = 0; i < words.size() && 4 * i + 3 < data.size(); i++) begin
      logic [31:0] got;
      got = {data[4 * i], data[4 * i + 1], data[4 * i + 2], data[4 * i + 3]};
      rmap_check(got == 32'(words[i]), line, $sformatf("word %0d reads %08h, expected %08h", i, got, 32'(words[i])));
    end
  endtask

  // A link event: disconnect and silence for a time, one parity or escape error.
  task automatic spw_link_event(input words_t words, input string line);
    real length_us;
    int restarts;
    restarts = u_spw.restarts;
    spw_wait_link(line, 500.0e3);
    length_us = words.size() > 3 ? words[3].atoreal() : 20.0;
    case (words[2])
      "disconnect": begin
        u_spw.hold = 1'b1;
        #(length_us * 1.0e3);
        u_spw.hold = 1'b0;
      end
      "silence": begin
        u_spw.freeze = 1'b1;
        u_spw.hold = 1'b1;
        #(length_us * 1.0e3);
        u_spw.freeze = 1'b0;
        u_spw.hold = 1'b0;
      end
      "parity": u_spw.flip_parity = 1'b1;
      "escape": u_spw.send_escape_error = 1'b1;
      default: $fatal(1, "tb_top: tb_rmap '%s': unknown link event", line);
    endcase
    #(20.0e3);
    spw_wait_link(line, 500.0e3);
    rmap_check(u_spw.restarts > restarts, line, "the host saw the link restart");
    spw_restarts_seen += u_spw.restarts - restarts;
  endtask

  // <at_us> write|write_noreply <address> <word>...  | read <address> <count>
  //   | command <instruction> <address> <word or count>...  | link <event> [<us>]
  // then optionally: fault header_crc|data_crc|short|truncate|eep|cut <us>|resume <us>|timeout,
  // key <k>, target <t>, and expect silent | expect [status <n>] [<word>...]
  task automatic rmap_step(input string line);
    words_t words;
    byte unsigned instruction, key, target;
    longint value, data_words [$], expect_words [$];
    logic [31:0] address;
    int position, read_count, status, corrupt;
    string fault;
    real fault_us;
    bit silent, check_words;
    bytes_t data, packet, rest;

    words = split(line);
    if (words.size() < 2) $fatal(1, "tb_top: tb_rmap '%s': no command", line);
    if (words[1] == "link") begin
      spw_link_event(words, line);
      return;
    end
    position = 2;
    case (words[1])
      "write":         instruction = 8'h7C;
      "write_noreply": instruction = 8'h74;
      "read":          instruction = 8'h4C;
      "command": begin
        if (!to_number(words[2], value)) $fatal(1, "tb_top: tb_rmap '%s': bad instruction", line);
        instruction = 8'(value);
        position = 3;
      end
      default: $fatal(1, "tb_top: tb_rmap '%s': unknown command %s", line, words[1]);
    endcase
    if (position >= words.size() || !to_number(words[position], value))
      $fatal(1, "tb_top: tb_rmap '%s': bad address", line);
    address = 32'(value);
    position++;
    read_count = 0;
    while (position < words.size() && to_number(words[position], value)) begin
      data_words.push_back(value);
      position++;
    end
    if (!instruction[5]) begin
      if (data_words.size() != 1) $fatal(1, "tb_top: tb_rmap '%s': a read takes one word count", line);
      read_count = int'(data_words[0]);
      data_words = {};
    end
    fault = "";
    fault_us = 0.0;
    key = RMAP_KEY;
    target = RMAP_TARGET;
    silent = !instruction[3];
    status = 0;
    check_words = 1'b0;
    while (position < words.size()) begin
      string word;
      word = words[position++];
      if (word == "fault" && position < words.size()) begin
        fault = words[position++];
        if ((fault == "cut" || fault == "resume") && position < words.size())
          fault_us = words[position++].atoreal();
        if (fault == "header_crc" || fault == "short" || fault == "cut" || fault == "resume" || fault == "timeout")
          silent = 1'b1;
        if (fault == "data_crc") status = 4;
        if (fault == "truncate") status = 5;
        if (fault == "eep") status = 7;
      end else if (word == "key" && position < words.size() && to_number(words[position], value)) begin
        key = 8'(value);
        position++;
      end else if (word == "target" && position < words.size() && to_number(words[position], value)) begin
        target = 8'(value);
        position++;
      end else if (word == "expect") begin
        silent = 1'b0;
        if (position < words.size() && words[position] == "silent") begin
          silent = 1'b1;
          position++;
        end
        if (position + 1 < words.size() && words[position] == "status") begin
          void'(to_number(words[position + 1], value));
          status = int'(value);
          position += 2;
        end
        while (position < words.size() && to_number(words[position], value)) begin
          expect_words.push_back(value);
          check_words = 1'b1;
          position++;
        end
      end else $fatal(1, "tb_top: tb_rmap '%s': cannot parse '%s'", line, word);
    end

    foreach (data_words[i]) data = {data, 8'(data_words[i] >> 24), 8'(data_words[i] >> 16),
                                    8'(data_words[i] >> 8), 8'(data_words[i])};
    corrupt = fault == "header_crc" ? 1 : fault == "data_crc" ? 2 : 0;
    spw_wait_link(line, 500.0e3);
    u_spw.packets = {};
    u_spw.packet_eep = {};
    rmap_transaction++;
    rmap_commands++;
    packet = rmap_command(instruction, address, data, 4 * read_count, corrupt, key, target);

    case (fault)
      "", "header_crc", "data_crc": u_spw.send_packet(packet);
      "truncate": begin
        void'(packet.pop_back());          // EOP where the data CRC belongs
        u_spw.send_packet(packet);
      end
      "short": u_spw.send_packet(packet[0:7]);   // EOP inside the header
      "eep": begin
        u_spw.send_packet(packet, 1'b0);
        u_spw.tx_queue.push_back(257);
      end
      // The lines stop where they are, as with a broken cable, before the
      // last data byte and the data CRC.
      "cut", "resume": begin
        realtime start;
        rest.push_front(packet.pop_back());
        rest.push_front(packet.pop_back());
        u_spw.send_packet(packet, 1'b0);
        start = $realtime;
        while (u_spw.tx_queue.size() != 0 && $realtime - start < 100.0e3) #100;
        #200;
        u_spw.freeze = 1'b1;
        u_spw.hold = 1'b1;
        #(fault_us * 1.0e3);
        u_spw.freeze = 1'b0;
        u_spw.hold = 1'b0;
        #(20.0e3);
        spw_wait_link(line, 500.0e3);
        // After the restart the rest of the command arrives as a packet of its own.
        if (fault == "resume") u_spw.send_packet(rest);
      end
      // The command never ends. The target drops it after its time-out, and the
      // EOP that follows closes a packet whose header CRC fails.
      "timeout": begin
        packet = packet[0:17];
        u_spw.send_packet(packet, 1'b0);
        #(2100.0e3);
        u_spw.tx_queue.push_back(256);
      end
      default: $fatal(1, "tb_top: tb_rmap '%s': unknown fault %s", line, fault);
    endcase

    if (silent) spw_expect_silence(line, 60.0e3);
    else spw_expect_reply(line, instruction, status, target, expect_words, check_words);
  endtask

  task automatic run_rmap_script();
    words_t lines;
    lines = values_of("tb_rmap");
    foreach (lines[i]) begin
      real at_us;
      if ($sscanf(lines[i], "%f", at_us) != 1) $fatal(1, "tb_top: tb_rmap '%s' has no time", lines[i]);
      if (at_us * 1.0e3 > $realtime) #(at_us * 1.0e3 - $realtime);
      rmap_step(lines[i]);
    end
    if (lines.size() != 0)
      $display("tb_top: %0d RMAP commands, %0d failed checks, %0d host restarts after link events", rmap_commands,
               rmap_failures, spw_restarts_seen);
  endtask

  // DOMAIN RESETS
  // The reset controller's outputs for one domain, the voted reset and the three
  // copy resets, are forced, which asserts that domain's reset alone. This is the only place that names those signals.
  realtime core_sys_reset_times [$];

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic force_reset(input string domain, input bit on);
`ifdef TB_NO_INTERNALS
    $fatal(1, "tb_top: this design has no domain resets to force");
`else
    case (domain)
      "sensor": if (on) begin force u_dut.rst_sensor = 1'b1; force u_dut.rst_sensor_copy = 3'b111; end
                else begin release u_dut.rst_sensor; release u_dut.rst_sensor_copy; end
      "core":   if (on) begin force u_dut.rst_core = 1'b1; force u_dut.rst_core_copy = 3'b111; end
                else begin release u_dut.rst_core; release u_dut.rst_core_copy; end
      "sys":    if (on) begin force u_dut.rst_sys = 1'b1; force u_dut.rst_sys_copy = 3'b111; end
                else begin release u_dut.rst_sys; release u_dut.rst_sys_copy; end
      "io":     if (on) begin force u_dut.rst_io = 1'b1; force u_dut.rst_io_copy = 3'b111; end
                else begin release u_dut.rst_io; release u_dut.rst_io_copy; end
      default:  $fatal(1, "tb_top: no reset domain %s", domain);
    endcase
`endif
  endtask

  // Assertion and release follow a falling edge of the domain's clock, so no
  // edge races them and the next rising edge after the release is the first
  // cycle out of reset, as after the synchronizer.
  task automatic release_edge(input string domain);
`ifndef TB_NO_INTERNALS
    case (domain)
      "sensor": @(negedge u_dut.clk_sensor);
      "core":   @(negedge u_dut.clk_core);
      "sys":    @(negedge u_dut.clk_sys);
      "io":     @(negedge u_dut.clk_io);
      default:  ;
    endcase
`endif
  endtask

  task automatic rise_edge(input string domain);
`ifndef TB_NO_INTERNALS
    case (domain)
      "sensor": @(posedge u_dut.clk_sensor);
      "core":   @(posedge u_dut.clk_core);
      "sys":    @(posedge u_dut.clk_sys);
      "io":     @(posedge u_dut.clk_io);
      default:  ;
    endcase
`endif
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // <domain> <at_us> <length_us> [line|sdram|none [rise]]: with line the
  // release waits for the first word of the next sensor line to be on the
  // lanes, with sdram for a band read or difference write request of the front
  // end. With rise the reset is asserted at a rising edge of the domain's clock.
  // The checks ignore an edge in the time step of a reset's rise.
  task automatic reset_domain(input string line);
    words_t words;
    real at_us, length_us;
    words = split(line);
    if (words.size() < 3 || $sscanf(words[1], "%f", at_us) != 1 || $sscanf(words[2], "%f", length_us) != 1)
      $fatal(1, "tb_top: tb_reset_us '%s' needs a domain, a time and a length", line);
    if (at_us * 1.0e3 > $realtime) #(at_us * 1.0e3 - $realtime);
    if (words[0] == "core" || words[0] == "sys") core_sys_reset_times.push_back($realtime);
    if (words.size() > 4 && words[4] == "rise") rise_edge(words[0]);
    else release_edge(words[0]);
    $display("tb_top: %s reset asserted alone at %0.3f us for %0.1f us", words[0], $realtime * 1.0e-3, length_us);
    force_reset(words[0], 1'b1);
    #(length_us * 1.0e3);
    if (words.size() > 3 && words[3] == "line") u_sensor.wait_line_start();
`ifndef TB_NO_INTERNALS
    // A request is awaited for at most 100 us, after which the reset ends anyway.
    if (words.size() > 3 && words[3] == "sdram") begin
      for (int cycle = 0; cycle < 12500 && !(u_dut.c1_cmd_valid || u_dut.c2_cmd_valid); cycle++)
        @(posedge u_dut.clk_core);
      if (u_dut.c1_cmd_valid || u_dut.c2_cmd_valid) $display("tb_top: an SDRAM request waits at the release");
      else $display("tb_top: no SDRAM request came within 100 us");
    end
`endif
    release_edge(words[0]);
    force_reset(words[0], 1'b0);
    $display("tb_top: %s reset released at %0.3f us", words[0], $realtime * 1.0e-3);
  endtask

  // CHECKER
  function automatic string lock_text();
    if (u_link.locked) return ", link locked";
    return ", link not locked";
  endfunction

  int      errors = 0;
  int      checked = 0;
  realtime trailer_times [$];

  function automatic string describe(input byte unsigned packet [$], input int offset);
    if (packet.size() == 0) return "empty packet";
    case (packet[0])
      8'h01: return "header";
      8'h03: return "trailer";
      8'h02: begin
        int row;
        row = int'({packet[2], packet[1]});
        if (offset >= 3 && offset < packet.size() - 5)
          return $sformatf("line %0d, pixel %0d", row, (offset - 3) / 3);
        return $sformatf("line %0d", row);
      end
      default: return $sformatf("type %02h", packet[0]);
    endcase
  endfunction

  task automatic compare(input int index, input byte unsigned want [$], input byte unsigned got [$]);
    int length;
    length = want.size() < got.size() ? want.size() : got.size();
    for (int offset = 0; offset < length; offset++)
      if (want[offset] != got[offset])
        $fatal(1, "tb_top: packet %0d (%s), byte %0d: expected %02h, got %02h",
               index, describe(want, offset), offset, want[offset], got[offset]);
    if (want.size() != got.size())
      $fatal(1, "tb_top: packet %0d (%s): expected %0d bytes, got %0d",
             index, describe(want, 0), want.size(), got.size());
  endtask

  // FRAME-TOLERANT COMPARISON
  // With tb_spoil_us windows the packets are taken a frame at a time and
  // matched to the model's frames by the sensor frame counter of the header.
  localparam int LINE_BYTES = 3 * 640 + 8;

  realtime spoil_from [$];
  realtime spoil_to [$];
  bit      spoil_link [$];                  // the window spoils a frame's output only
  bit      tolerant = 1'b0;
  bit      timed_out = 1'b0;
  int      model_first [$];                 // header index in expected, per model frame
  int      model_length [$];
  int      model_sensor [$];
  int      model_number [$];
  int      frames_exact = 0, frames_spoiled = 0, frames_missing = 0, frames_received = 0;

  // A frame that arrived is spoiled by a link window only from its header on.
  function automatic bit spoiled(input realtime from, input realtime to, input realtime header_at);
    foreach (spoil_from[i]) begin
      realtime start;
      start = spoil_link[i] ? header_at : from;
      if (start < spoil_to[i] && to > spoil_from[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic index_model_frames();
    foreach (expected[i]) begin
      if (expected[i][0] == 8'h01) begin
        model_first.push_back(i);
        model_length.push_back(0);
        model_sensor.push_back(int'(expected[i][11]));
        model_number.push_back(int'({expected[i][2], expected[i][1]}));
      end
      if (model_length.size() == 0) $fatal(1, "tb_top: packets.txt does not begin with a header");
      model_length[model_length.size() - 1]++;
    end
  endtask

  // Sensor time of a model frame, from its subframe-0 header to its final line
  task automatic sensor_span(input int frame, output realtime from, output realtime to);
    int span;
    span = u_sensor.span_of(model_sensor[frame]);
    from = 0.0;
    to = $realtime;
    if (span < 0) return;
    from = u_sensor.span_start_times[span];
    if (span < u_sensor.span_end_times.size()) to = u_sensor.span_end_times[span];
  endtask

  task automatic tolerant_error(input string what);
    errors++;
    $display("tb_top: FAIL %s", what);
  endtask

  // What a spoiled frame must still be: a header, lines 0 to n-1 in order,
  // and a trailer that counts them and is not valid unless the frame is whole.
  task automatic check_form(input int frame, input packet_t packets [$]);
    int lines, frame_number;
    bit all_valid;
    string where;
    where = $sformatf("frame %0d (sensor %02h)", frame, packets[0][11]);
    frame_number = int'({packets[0][2], packets[0][1]});
    if (packets[0].size() != 20) tolerant_error($sformatf("%s: header of %0d bytes", where, packets[0].size()));
    lines = 0;
    all_valid = 1'b1;
    for (int i = 1; i + 1 < packets.size(); i++) begin
      if (packets[i][0] != 8'h02 || packets[i].size() != LINE_BYTES) begin
        tolerant_error($sformatf("%s: packet %0d is type %02h of %0d bytes, not a line", where, i,
                                 packets[i][0], packets[i].size()));
        continue;
      end
      if (int'({packets[i][2], packets[i][1]}) != lines)
        tolerant_error($sformatf("%s: line %0d arrives as line packet %0d, a line lost or repeated", where,
                                 int'({packets[i][2], packets[i][1]}), lines));
      all_valid &= packets[i][LINE_BYTES - 5][0];
      lines++;
    end
    begin
      packet_t trailer;
      trailer = packets[packets.size() - 1];
      if (trailer[0] != 8'h03 || trailer.size() != 20) begin
        tolerant_error($sformatf("%s: no trailer", where));
        return;
      end
      if (int'({trailer[2], trailer[1]}) != frame_number)
        tolerant_error($sformatf("%s: trailer of frame number %0d after header %0d", where,
                                 int'({trailer[2], trailer[1]}), frame_number));
      if (int'({trailer[5], trailer[4]}) != lines)
        tolerant_error($sformatf("%s: trailer counts %0d lines, %0d arrived", where,
                                 int'({trailer[5], trailer[4]}), lines));
      if (lines > IMAGE_ROWS) tolerant_error($sformatf("%s: %0d lines", where, lines));
      if (lines < IMAGE_ROWS && !trailer[3][1])
        tolerant_error($sformatf("%s: %0d of %0d lines and the trailer is not marked cut", where, lines, IMAGE_ROWS));
      if (trailer[3][0] && (lines != IMAGE_ROWS || !all_valid))
        tolerant_error($sformatf("%s: trailer says valid with %0d lines, not all valid", where, lines));
      $display("tb_top: %s spoiled: %0d lines, trailer status %02h", where, lines, trailer[3]);
    end
  endtask

  // Exact match, except that the frame number may run behind the model's
  // after frames were lost, and the header and trailer CRCs follow it.
  task automatic check_exact(input int frame, input packet_t packets [$]);
    int first, frame_number;
    string where;
    first = model_first[frame];
    frame_number = int'({packets[0][2], packets[0][1]});
    where = $sformatf("frame %0d (sensor %02h)", frame, model_sensor[frame]);
    if (packets.size() != model_length[frame]) begin
      tolerant_error($sformatf("%s: %0d packets, expected %0d", where, packets.size(), model_length[frame]));
      return;
    end
    foreach (packets[i]) begin
      packet_t want;
      bit framing;
      want = expected[first + i];
      framing = want[0] != 8'h02 && frame_number != model_number[frame];
      if (want.size() != packets[i].size()) begin
        tolerant_error($sformatf("%s: packet %0d (%s): expected %0d bytes, got %0d", where, first + i,
                                 describe(want, 0), want.size(), packets[i].size()));
        return;
      end
      foreach (want[offset]) begin
        if (framing && (offset == 1 || offset == 2 || offset >= want.size() - 4)) continue;
        if (want[offset] != packets[i][offset]) begin
          tolerant_error($sformatf("%s: packet %0d (%s), byte %0d: expected %02h, got %02h", where, first + i,
                                   describe(want, offset), offset, want[offset], packets[i][offset]));
          return;
        end
      end
    end
    checked += packets.size();
  endtask

  realtime frame_done_after [$];           // trailer after the final sensor line, per exact frame
  int      frame_done_index [$];

  task automatic check_tolerant(input real deadline_ms);
    int next_frame, last_number;
    bit last_spoiled;
    realtime last_header;
    next_frame = 0;
    last_number = -1;
    last_spoiled = 1'b0;
    last_header = 0.0;
    forever begin
      packet_t packets [$];
      int frame, frame_number, skipped;
      realtime header_at, trailer_at, from, to;
      wait (u_link.frames > frames_received || timed_out || next_frame >= model_first.size());
      if (u_link.frames <= frames_received) break;

      do begin
        packet_t got;
        u_link.pop_packet(got);
        packets.push_back(got);
      end while (packets[packets.size() - 1][0] != 8'h03);
      header_at = u_link.frame_header_times[frames_received];
      trailer_at = u_link.frame_trailer_times[frames_received];
      frames_received++;

      frame = -1;
      for (int i = next_frame; i < model_first.size(); i++)
        if (model_sensor[i] == int'(packets[0][11])) begin
          frame = i;
          break;
        end
      if (frame < 0) begin
        tolerant_error($sformatf("a frame with sensor counter %02h arrives at %0.1f us, which the model does not have next",
                                 packets[0][11], $realtime * 1.0e-3));
        continue;
      end

      // Frames passed over are missing, which a window must excuse.
      skipped = 0;
      for (int i = next_frame; i < frame; i++) begin
        sensor_span(i, from, to);
        skipped++;
        frames_missing++;
        if (!spoiled(from, header_at, from))
          tolerant_error($sformatf("frame %0d (sensor %02h) is missing, and no window covers %0.1f to %0.1f us",
                                   i, model_sensor[i], from * 1.0e-3, header_at * 1.0e-3));
        else $display("tb_top: frame %0d (sensor %02h) missing, inside a window", i, model_sensor[i]);
      end
      next_frame = frame + 1;

      // Numbers rise by one, and by at most one more for each missing frame.
      // A frame aborted after its back end started keeps the number that the
      // next frame then takes again. A core or sys reset since the last
      // frame's header restarts the count.
      frame_number = int'({packets[0][2], packets[0][1]});
      begin
        bit reset_between;
        reset_between = 1'b0;
        foreach (core_sys_reset_times[i])
          if (core_sys_reset_times[i] >= last_header && core_sys_reset_times[i] < header_at) reset_between = 1'b1;
        if (!reset_between && last_number >= 0 &&
            (frame_number - last_number < (last_spoiled ? 0 : 1) || frame_number - last_number > 1 + skipped))
          tolerant_error($sformatf("frame %0d (sensor %02h) has number %0d after %0d, with %0d frames missing",
                                   frame, model_sensor[frame], frame_number, last_number, skipped));
        if (!reset_between && last_number < 0 && frame_number > model_number[frame])
          tolerant_error($sformatf("frame %0d has number %0d, ahead of the model's %0d", frame, frame_number,
                                   model_number[frame]));
      end
      last_number = frame_number;
      last_header = header_at;
      last_spoiled = 1'b0;

      sensor_span(frame, from, to);
      if (spoiled(from < header_at ? from : header_at, trailer_at, header_at)) begin
        frames_spoiled++;
        last_spoiled = 1'b1;
        check_form(frame, packets);
      end else begin
        frames_exact++;
        check_exact(frame, packets);
        frame_done_index.push_back(frame);
        frame_done_after.push_back(trailer_at - to);
        if (deadline_ms > 0.0 && trailer_at - to > deadline_ms * 1.0e6)
          tolerant_error($sformatf("frame %0d misses the %0.1f ms deadline", frame, deadline_ms));
      end
    end

    for (int i = next_frame; i < model_first.size(); i++) begin
      realtime from, to;
      sensor_span(i, from, to);
      if (to < from) $display("tb_top: frame %0d (sensor %02h) ended before it began", i, model_sensor[i]);
      frames_missing++;
      if (!spoiled(from, $realtime, from))
        tolerant_error($sformatf("frame %0d (sensor %02h) never arrives, and no window covers %0.1f us on",
                                 i, model_sensor[i], from * 1.0e-3));
      else $display("tb_top: frame %0d (sensor %02h) missing, inside a window", i, model_sensor[i]);
    end
  endtask


  // TABLE WRITES REFUSED
  int tap_refused = 0, wiggle_refused = 0;

`ifndef TB_NO_INTERNALS
  always @(posedge u_dut.clk_core) if (u_dut.tbl_wr_refused) tap_refused++;
  always @(posedge u_dut.clk_sys) if (u_dut.wig_wr_refused) wiggle_refused++;
`endif

  // TRIGGER PERIOD
  // tb_trigger = <writes at once> <writes at the period> <pulses>. Every pulse
  // lasts 100 sys cycles and follows the one before by the period in force. A
  // new period at or below the running count starts a pulse within four
  // cycles of reaching the counter, any other ends the period counted from
  // the last pulse. The count is taken as 1 in the cycle that the pulse rises.
  localparam longint TRIGGER_WIDTH = 100, TRIGGER_SLACK = 3;

  longint      trigger_cycle = 0, trigger_rise = -1, trigger_early = -1, trigger_due = -1;
  logic [31:0] trigger_period_seen = 32'd0;
  bit          trigger_on = 1'b0, trigger_armed = 1'b0, trigger_level = 1'b0, trigger_disabled = 1'b0;
  int          trigger_at_once = 0, trigger_at_period = 0, trigger_pulses = 0;

  task automatic trigger_cycle_check(input bit level, input logic [31:0] period, input bit enable);
    trigger_cycle++;
    if (!enable && !trigger_disabled) begin
      trigger_disabled = 1'b1;
      tolerant_error("trigger: trigger enable cleared, which the trigger check does not follow");
    end

    // pulse edges
    if (level && !trigger_level) begin
      if (trigger_due >= 0 && (trigger_cycle < trigger_early || trigger_cycle > trigger_due))
        tolerant_error($sformatf("trigger: pulse at %0.3f us, %0d cycles after the last, due after %0d to %0d",
                                 $realtime * 1.0e-3, trigger_cycle - trigger_rise, trigger_early - trigger_rise,
                                 trigger_due - trigger_rise));
      trigger_pulses++;
      trigger_rise = trigger_cycle;
      trigger_early = trigger_cycle + longint'(period);
      trigger_due = trigger_early;
    end else if (trigger_due >= 0 && trigger_cycle > trigger_due) begin
      tolerant_error($sformatf("trigger: no pulse by %0.3f us, %0d cycles after the last, with period %0d",
                               $realtime * 1.0e-3, trigger_cycle - trigger_rise, period));
      trigger_due = -1;
    end
    if (!level && trigger_level && trigger_cycle - trigger_rise != TRIGGER_WIDTH)
      tolerant_error($sformatf("trigger: pulse of %0d cycles at %0.3f us", trigger_cycle - trigger_rise,
                               $realtime * 1.0e-3));
    trigger_level = level;

    // new period
    if (period != trigger_period_seen) begin
      longint count;
      trigger_period_seen = period;
      count = trigger_cycle - trigger_rise + 1;
      if (trigger_rise < 0)
        tolerant_error($sformatf("trigger: period %0d written before the first pulse", period));
      else if (longint'(period) < 2 * TRIGGER_WIDTH || (count + TRIGGER_SLACK >= longint'(period) &&
                                             count <= longint'(period) + TRIGGER_SLACK))
        tolerant_error($sformatf("trigger: period %0d written at count %0d, too close to judge", period, count));
      else if (count >= longint'(period)) begin
        trigger_at_once++;
        trigger_early = trigger_cycle + 1;
        trigger_due = trigger_cycle + 1 + TRIGGER_SLACK;
        $display("tb_top: trigger period %0d written at count %0d (%0.3f us), pulse due at once", period, count,
                 $realtime * 1.0e-3);
      end else begin
        trigger_at_period++;
        trigger_early = trigger_rise + longint'(period);
        trigger_due = trigger_early;
        $display("tb_top: trigger period %0d written at count %0d (%0.3f us), pulse due at the period", period,
                 count, $realtime * 1.0e-3);
      end
    end
  endtask

`ifndef TB_NO_INTERNALS
  always @(posedge u_dut.clk_sys)
    if (trigger_on) begin
      if (u_dut.rst_sys) begin
        trigger_armed = 1'b1;
        trigger_rise = -1;
        trigger_due = -1;
        trigger_level = 1'b0;
        trigger_disabled = 1'b0;
        trigger_period_seen = u_dut.trigger_period;
      end else if (trigger_armed) trigger_cycle_check(sen_trigger, u_dut.trigger_period, u_dut.trigger_enable);
    end
`endif

  task automatic trigger_report();
    int want_at_once, want_at_period, want_pulses;
    if (!trigger_on) return;
    if ($sscanf(value_of("tb_trigger"), "%d %d %d", want_at_once, want_at_period, want_pulses) != 3)
      $fatal(1, "tb_top: tb_trigger needs three counts");
`ifdef TB_NO_INTERNALS
    $fatal(1, "tb_top: this design gives the trigger check no register to follow");
`endif
    if (!trigger_armed) tolerant_error("trigger: the sys reset was never seen, so no pulse was checked");
    $display("tb_top: trigger: %0d periods written at once, %0d at the period, %0d pulses", trigger_at_once,
             trigger_at_period, trigger_pulses);
    if (trigger_at_once != want_at_once || trigger_at_period != want_at_period || trigger_pulses < want_pulses)
      tolerant_error($sformatf("trigger: expected %0d periods written at once, %0d at the period, %0d pulses or more",
                               want_at_once, want_at_period, want_pulses));
  endtask

  // REGISTER HAND-OVER
  // tb_handover = <front-end frame>: that frame must start while the words of
  // one multi-word register write are applied, after one word and before
  // another, and take the descriptor that the scene gives it. Words less than
  // 200 ns apart belong to one write.
  int      handover_frame = -1, handover_starts = 0, handover_back_starts = 0;
  realtime handover_time = -1.0;
  realtime word_times [$];

  function automatic longint frame_register(input string name, input int frame, input longint reset_value);
    words_t lines;
    longint value;
    value = has_key(name) ? longint'(number(name, 0.0)) : reset_value;
    lines = values_of("frame_register");
    foreach (lines[i]) begin
      words_t words;
      longint line_frame, line_value;
      words = split(lines[i]);
      if (words.size() == 3 && words[1] == name && to_number(words[0], line_frame) &&
          to_number(words[2], line_value) && line_frame <= longint'(frame))
        value = line_value;
    end
    return value;
  endfunction

  task automatic handover_compare(input string name, input longint taken, input longint given);
    if (taken == given) return;
    if (name == "ishift")
      tolerant_error($sformatf("frame %0d took ishift %06h, the scene gives it %06h", handover_frame, taken, given));
    else tolerant_error($sformatf("frame %0d took %s %0d, the scene gives it %0d", handover_frame, name, taken, given));
  endtask

`ifndef TB_NO_INTERNALS
  always @(posedge u_dut.clk_sys)
    if (handover_frame >= 0 && u_dut.reg_wr_en && u_dut.reg_wr_addr[17:8] == 10'd0) begin
      word_times.push_back($realtime);
      $display("tb_top: register %02h written at %0.3f us", u_dut.reg_wr_addr[7:0], $realtime * 1.0e-3);
    end

  always @(posedge u_dut.clk_core)
    if (handover_frame >= 0 && u_dut.fe_sf_start && u_dut.fe_subframe == 3'd0) begin
      if (handover_starts == handover_frame) begin
        longint ishift;
        handover_time = $realtime;
        ishift = frame_register("ishift", handover_frame, 5);
        $display("tb_top: frame %0d starts at %0.3f us with sat_level %0d, ishift %06h, tex_threshold %0d",
                 handover_frame, $realtime * 1.0e-3, u_dut.desc_sat_level, u_dut.desc_ishift_all,
                 u_dut.desc_tex_threshold);
        handover_compare("sat_level", longint'(u_dut.desc_sat_level), frame_register("sat_level", handover_frame, 4094));
        handover_compare("ishift", longint'(u_dut.desc_ishift_all), longint'({8{3'(ishift)}}));
        handover_compare("tex_threshold", longint'(u_dut.desc_tex_threshold),
                         frame_register("tex_threshold", handover_frame, 2048));
      end
      handover_starts++;
    end

  always @(posedge u_dut.clk_sys)
    if (handover_frame >= 0 && u_dut.pu_start) begin
      if (handover_back_starts == handover_frame) begin
        $display("tb_top: frame %0d back end starts with ur1 %0d, ur2 %0d, n1 %0d, n2 %0d, w1 %0d, ashift %0d, eshift %0d",
                 handover_frame, u_dut.be_ur1, u_dut.be_ur2, u_dut.be_n1, u_dut.be_n2, u_dut.be_w1,
                 u_dut.be_ashift, u_dut.be_eshift);
        handover_compare("ur1", longint'(u_dut.be_ur1), frame_register("ur1", handover_frame, 14990));
        handover_compare("ur2", longint'(u_dut.be_ur2), frame_register("ur2", handover_frame, 19986));
        handover_compare("n1", longint'(u_dut.be_n1), frame_register("n1", handover_frame, 4));
        handover_compare("n2", longint'(u_dut.be_n2), frame_register("n2", handover_frame, 3));
        handover_compare("w1", longint'(u_dut.be_w1), frame_register("w1", handover_frame, 10));
        handover_compare("ashift", longint'(u_dut.be_ashift), frame_register("ashift", handover_frame, 4));
        handover_compare("eshift", longint'(u_dut.be_eshift), frame_register("eshift", handover_frame, 2));
      end
      handover_back_starts++;
    end
`endif

  // The write around the frame start: the words closer than 200 ns to their
  // neighbours on each side of it
  task automatic handover_report();
    int words_before, words_after, last;
    if (handover_frame < 0) return;
`ifdef TB_NO_INTERNALS
    $fatal(1, "tb_top: this design gives the hand-over check no frame start to follow");
`endif
    if (handover_starts <= handover_frame) begin
      tolerant_error($sformatf("frame %0d never started", handover_frame));
      return;
    end
    if (handover_back_starts <= handover_frame)
      tolerant_error($sformatf("the back end of frame %0d never started", handover_frame));
    last = -1;
    foreach (word_times[i]) if (word_times[i] < handover_time) last = i;
    words_before = 0;
    words_after = 0;
    if (last >= 0 && handover_time - word_times[last] <= 200.0) begin
      words_before = 1;
      while (last - words_before >= 0 && word_times[last - words_before + 1] - word_times[last - words_before] <= 200.0)
        words_before++;
      while (last + words_after + 1 < word_times.size() &&
             word_times[last + words_after + 1] - word_times[last + words_after] <= 200.0)
        words_after++;
    end
    if (words_after == 0)
      tolerant_error($sformatf("frame %0d starts at %0.3f us, not between two words of one register write",
                               handover_frame, handover_time * 1.0e-3));
    else
      $display("tb_top: frame %0d starts %0.0f ns after word %0d of a %0d-word register write and %0.0f ns before word %0d",
               handover_frame, handover_time - word_times[last], words_before, words_before + words_after,
               word_times[last + 1] - handover_time, words_before + 1);
  endtask

  bit rmap_done = 1'b0;

  initial begin
    string scene_path, lanes_path, packets_path, tables_path;
    real   deadline_ms, timeout_us, hold_at, hold_for, drop_at, drop_for;
    real   ready_at, ready_for;
    words_t stops, resets, windows, silences;

    if (!$value$plusargs("scene=%s", scene_path)) $fatal(1, "tb_top: no +scene=<scene.cfg>");
    if (!$value$plusargs("lanes=%s", lanes_path)) $fatal(1, "tb_top: no +lanes=<lanes.txt>");
    if (!$value$plusargs("packets=%s", packets_path)) $fatal(1, "tb_top: no +packets=<packets.txt>");
    if (!$value$plusargs("tables=%s", tables_path)) $fatal(1, "tb_top: no +tables=<tables.txt>");
    read_scene(scene_path);
    if (!has_key("rows")) $fatal(1, "tb_top: %s has no rows", scene_path);
    if (int'(number("rows", 0.0)) != IMAGE_ROWS)
      $fatal(1, "tb_top: %s has rows = %s, the design was built with IMAGE_ROWS = %0d",
             scene_path, value_of("rows"), IMAGE_ROWS);
    read_packets(packets_path);
    index_model_frames();
    trigger_on = has_key("tb_trigger");
    if (has_key("tb_handover")) handover_frame = int'(number("tb_handover", 0.0));
    u_sensor.load(lanes_path);

    // Partner settings
    u_sensor.configure(number("tb_sensor_ppm", 0.0), number("tb_sensor_drift_ppm", 0.0),
                       number("tb_sensor_drift_period_us", 1000.0) * 1.0e3);
    if (has_key("tb_lane_skew_ps")) begin
      real skew [8];
      if ($sscanf(value_of("tb_lane_skew_ps"), "%f %f %f %f %f %f %f %f", skew[0], skew[1], skew[2],
                  skew[3], skew[4], skew[5], skew[6], skew[7]) != 8)
        $fatal(1, "tb_top: tb_lane_skew_ps needs eight numbers");
      for (int lane = 0; lane < 8; lane++) u_sensor.set_skew(3'(lane), skew[lane] * 1.0e-3);
    end
    pair("tb_credit_hold_us", hold_at, hold_for);
    pair("tb_lock_drop_us", drop_at, drop_for);
    pair("tb_not_ready_us", ready_at, ready_for);
    u_link.configure(int'(number("tb_credit_lines", 8.0)), number("tb_credit_free_us", 32.0) * 1.0e3,
                     hold_at < 0.0 ? -1.0 : hold_at * 1.0e3, hold_for * 1.0e3,
                     drop_at < 0.0 ? -1.0 : drop_at * 1.0e3, drop_for * 1.0e3);
    u_link.configure_ready(ready_at < 0.0 ? -1.0 : ready_at * 1.0e3, ready_for * 1.0e3);
    u_link.configure_return(number("tb_return_ppm", 0.0));
    silences = values_of("tb_return_silent_us");
    foreach (silences[i]) begin
      real from, length;
      if ($sscanf(silences[i], "%f %f", from, length) != 2) $fatal(1, "tb_top: tb_return_silent_us needs two numbers");
      u_link.silence_return(from * 1.0e3, length * 1.0e3);
    end
    u_spw.hold = !has_key("tb_rmap") && number("tb_spw", 0.0) == 0.0;
    arm_faults();

    // Disturbance windows. Inside one the link receiver reports its errors
    // without stopping, as a real receiver drops its lock and goes on, and the
    // SDRAM models let a restarting controller miss its refreshes.
    windows = values_of("tb_spoil_us");
    foreach (windows[i]) begin
      real from, to;
      words_t words;
      words = split(windows[i]);
      if (words.size() < 2 || words.size() > 3 || $sscanf(words[0], "%f", from) != 1 ||
          $sscanf(words[1], "%f", to) != 1 || to < from || (words.size() == 3 && words[2] != "link"))
        $fatal(1, "tb_top: tb_spoil_us '%s' needs two rising times and optionally 'link'", windows[i]);
      spoil_from.push_back(from * 1.0e3);
      spoil_to.push_back(to * 1.0e3);
      spoil_link.push_back(words.size() == 3);
      u_link.tolerate(from * 1.0e3, (to - from) * 1.0e3);
      u_sdram_a.allow_restart(from * 1.0e3, (to - from) * 1.0e3);
      u_sdram_b.allow_restart(from * 1.0e3, (to - from) * 1.0e3);
    end
    tolerant = windows.size() != 0;

    deadline_ms = number("tb_deadline_ms", 20.0);
    timeout_us = number("tb_timeout_us", u_sensor.total_slots * 0.04 + 25000.0 + 1000.0);
    if ($value$plusargs("timeout_us=%f", timeout_us)) $display("tb_top: time-out set to %0.1f us", timeout_us);
    $display("tb_top: %0d rows, %0d expected packets in %0d frames, %0d sensor word slots, time-out %0.1f us%s",
             IMAGE_ROWS, expected.size(), model_first.size(), u_sensor.total_slots, timeout_us,
             tolerant ? $sformatf(", %0d disturbance windows", windows.size()) : "");

    stops = values_of("tb_sensor_clock_stop_us");
    resets = values_of("tb_reset_us");
    fork
      load_tables(tables_path);
      begin
        run_rmap_script();
        rmap_done = 1'b1;
      end
      begin
        #(timeout_us * 1.0e3);
        if (tolerant) timed_out = 1'b1;
        else
          $fatal(1, "tb_top: time-out at %0.1f us, %0d of %0d packets checked, %0d in a frame not yet closed%s, sensor stream %s",
                 $realtime * 1.0e-3, checked, expected.size(), u_link.partial(), lock_text(),
                 sensor_done ? "sent" : "still running");
      end
      forever begin
        #(1.0e6);
        $display("tb_top: %0.1f ms, %0d packets checked, link lanes %s and %s%s, sensor slot %0d, %0d SDRAM words stored",
                 $realtime * 1.0e-6, checked, u_link.lane_state[0].name(), u_link.lane_state[1].name(),
                 lock_text(), u_sensor.slot, u_sdram_a.stored_words());
        $fflush();
      end
    join_none
    // Clock stops and domain resets each run in file order, one after another.
    fork
      foreach (stops[i]) begin
        real stop_at, stop_for;
        if ($sscanf(stops[i], "%f %f", stop_at, stop_for) != 2)
          $fatal(1, "tb_top: tb_sensor_clock_stop_us needs two numbers");
        if (stop_at * 1.0e3 > $realtime) #(stop_at * 1.0e3 - $realtime);
        $display("tb_top: sensor clock stopped at %0.1f us for %0.3f us", $realtime * 1.0e-3, stop_for);
        u_sensor.pause_clock(stop_for * 1.0e3);
      end
      foreach (resets[i]) reset_domain(resets[i]);
    join_none

    if (tolerant) begin
      check_tolerant(deadline_ms);
      if (!timed_out) begin
        #(200.0e3);
        if (u_link.frames > frames_received || u_link.partial() != 0)
          tolerant_error($sformatf("%0d extra frames after the last expected one", u_link.frames - frames_received));
      end
      $display("tb_top: %0d frames exact, %0d spoiled, %0d missing, of %0d expected", frames_exact,
               frames_spoiled, frames_missing, model_first.size());
      foreach (frame_done_index[i])
        $display("tb_top: frame %0d: trailer %0.3f ms after its final sensor line", frame_done_index[i],
                 frame_done_after[i] * 1.0e-6);
    end else begin
      // Every packet in order
      foreach (expected[index]) begin
        byte unsigned got [$];
        wait (u_link.handed_over > checked);
        u_link.pop_packet(got);
        compare(index, expected[index], got);
        checked++;
        if (got[0] == 8'h03) trailer_times.push_back($realtime);
      end

      // Extra packets, and frames left open, during a quiet tail
      #(200.0e3);
      if (u_link.pending() != 0 || u_link.partial() != 0)
        $fatal(1, "tb_top: %0d extra packets after the last expected one", u_link.pending() + u_link.partial());

      // Deadline from each frame's final sensor line to its trailer
      foreach (trailer_times[i]) begin
        // The stand-in design sends its packets before the sensor lines end.
        if (i >= u_sensor.final_line_times.size()) begin
`ifdef TB_STUB
          $display("tb_top: frame %0d: no final sensor line to measure from", i);
`else
          errors++;
          $display("tb_top: frame %0d: trailer before its final sensor line, the deadline cannot be checked", i);
`endif
          continue;
        end
        $display("tb_top: frame %0d: trailer %0.3f ms after its final sensor line",
                 i, (trailer_times[i] - u_sensor.final_line_times[i]) * 1.0e-6);
        if (deadline_ms > 0.0 && trailer_times[i] - u_sensor.final_line_times[i] > deadline_ms * 1.0e6) begin
          errors++;
          $display("tb_top: frame %0d misses the %0.1f ms deadline", i, deadline_ms);
        end
      end
    end

    // Commands still running, refused table writes
    if (!rmap_done && !timed_out) wait (rmap_done || timed_out);
    if (!rmap_done) tolerant_error("the RMAP script did not finish before the time-out");
    errors += rmap_failures;
    if (has_key("tb_refused")) begin
      int want_tap, want_wiggle;
      if ($sscanf(value_of("tb_refused"), "%d %d", want_tap, want_wiggle) != 2)
        $fatal(1, "tb_top: tb_refused needs two counts");
      $display("tb_top: %0d tap and %0d wiggling table writes refused", tap_refused, wiggle_refused);
      if (tap_refused != want_tap || wiggle_refused != want_wiggle)
        tolerant_error($sformatf("refused table writes %0d and %0d, expected %0d and %0d", tap_refused,
                                 wiggle_refused, want_tap, want_wiggle));
    end

    $display("tb_top: %0d packets, %0d frames, %0d line packets, %0d locks, %0d refreshes on channel A",
             checked, u_link.frames, u_link.line_packets, u_link.lock_count, u_sdram_a.refreshes);
`ifndef TB_NO_INTERNALS
    $display("tb_top: first cycle out of reset: %0d FIFO writes, %0d FIFO reads, %0d SDRAM commands offered",
             reset_port_count::first_writes, reset_port_count::first_reads, reset_port_count::first_requests);
`endif
    trigger_report();
    handover_report();
    if (errors != 0) $fatal(1, "tb_top: FAIL, %0d errors", errors);
    $display("tb_top: PASS at %0.1f us", $realtime * 1.0e-3);
    $finish;
  end
endmodule
