// Upset injector of the top-level testbench, armed by +upsets=<plan>.
`timescale 1ns/1ps
module upset;
  `include "upset_targets.svh"

  localparam int WATCH_EXTRA = 8;        // cycles watched past a bit's bound, to report how late it agrees
  int bound_override = -1;               // set by a plan's bound_cycles line, for the self-test

  // FLOP TABLE
  // One row per listed bit: index, kind (0 tmr, 1 reset, 2 monitor, 3 io,
  // 4 sample), copy, clock, its three copies, unit, register, bit and the
  // agreement bound of its kind in cycles of its clock
  int    flop_row [FLOP_COUNT][11];
  string flop_label [FLOP_COUNT];
  int    flop_table [string];
  int    group_bits [GROUP_COUNT][$];    // copy 0 of each unit

  task automatic load_flops();
    int fd, count;
    fd = $fopen(FLOP_TABLE, "r");
    if (fd == 0) $fatal(1, "upset: cannot read %s", FLOP_TABLE);
    count = 0;
    while (count < FLOP_COUNT) begin
      int row [11];
      string name, kind;
      if ($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %s %s", row[0], row[1], row[2], row[3], row[4], row[5],
                  row[6], row[7], row[8], row[9], row[10], name, kind) != 13 || row[0] != count)
        $fatal(1, "upset: %s row %0d cannot be read", FLOP_TABLE, count);
      flop_row[count] = row;
      flop_label[count] = $sformatf("%s (%s)", name, kind);
      flop_table[name] = count;
      if (row[1] == 0 && row[2] == 0) group_bits[row[7]].push_back(count);
      count++;
    end
    if ($fscanf(fd, "%d", count) == 1) $fatal(1, "upset: %s has more than %0d rows", FLOP_TABLE, FLOP_COUNT);
    $fclose(fd);
  endtask

  function automatic string flop_name(input int index);
    return index >= 0 && index < FLOP_COUNT ? flop_label[index] : "?";
  endfunction

  // fields: 0 kind, 1 copy, 2 clock, 3 to 5 the bit in copies 0 to 2
  function automatic int flop_info(input int index, input int field);
    return flop_row[index][field + 1];
  endfunction

  function automatic int flop_group(input int index);
    return flop_row[index][7];
  endfunction

  function automatic int flop_bound(input int index);
    return bound_override >= 0 ? bound_override : flop_row[index][10];
  endfunction

  task automatic group_members(input int group, output int bits [$]);
    bits = group_bits[group];
  endtask

  function automatic logic flop_read(input int index);
    logic [SIGNAL_WIDTH-1:0] value;
    value = signal_read(flop_row[index][8]);
    return value[flop_row[index][9]];
  endfunction

  task automatic flop_flip(input int index);
    logic [SIGNAL_WIDTH-1:0] value;
    if (index < 0 || index >= FLOP_COUNT) $fatal(1, "upset: no flop %0d", index);
    value = signal_read(flop_row[index][8]);
    value[flop_row[index][9]] = !value[flop_row[index][9]];
    signal_write(flop_row[index][8], value);
  endtask

  bit    armed;
  string plan_path;
  int    errors = 0;
  int    flop_masked = 0, flop_unmasked = 0, flop_singles = 0;
  int    memory_done = 0, memory_failed = 0;
  int    faults_wanted = 0, faults_planted = 0;
  real   start_us = 2000.0;
  real   spacing_us = 5.0;
  real   settle_us = 0.0;                // 0 takes the memory's own

  // FRAME TRACKING
  // The front end counts a corrected error into a frame only while the frame
  // runs, from its subframe-0 start to the warp's end of subframe 7.
  bit fe_run = 1'b0;
  int fe_frame = 0;
  int be_frame = -1;

  // Corrected errors of a memory kind that the model does not predict. Once
  // a kind has had an upset, every count of it is taken as planted, to the
  // end of the run, because the word may be read long after the flip.
  bit watching [3];                      // 0 tap table, 1 line buffer, 2 reorder buffer
  int single_count [3];
  int double_count [3];
  int outside_count [3];

  task automatic count_single(input int kind, input int frame, input bit in_frame);
    single_count[kind]++;
    if (in_frame) add_to_trailer(frame, 1);
    else outside_count[kind]++;
  endtask

  always @(negedge tb_top.u_dut.clk_core) begin
    if (tb_top.u_dut.fe_sf_start && tb_top.u_dut.fe_subframe == 3'd0) fe_run = 1'b1;
    if (watching[0] && tb_top.u_dut.tc_ecc_single) count_single(0, fe_frame, fe_run);
    if (watching[0] && tb_top.u_dut.tc_ecc_double) double_count[0]++;
    if (watching[1] && tb_top.u_dut.lb_ecc_single) count_single(1, fe_frame, fe_run);
    if (watching[1] && tb_top.u_dut.lb_ecc_double) double_count[1]++;
    if (fe_run && tb_top.u_dut.fe_subframe == 3'd7 && tb_top.u_dut.warp_sf_done) begin
      fe_run = 1'b0;
      fe_frame++;
    end
    if (tb_top.u_dut.fe_abort) fe_run = 1'b0;
  end

  // Frame events, so a run that stalls shows which end stopped
  always @(negedge tb_top.u_dut.clk_core) begin
    if (tb_top.u_dut.fe_sf_start && tb_top.u_dut.fe_subframe == 3'd0)
      $display("upset: %0.3f us: front-end frame start", $realtime * 1.0e-3);
    if (tb_top.u_dut.fe_abort)
      $display("upset: %0.3f us: front-end abort%s%s", $realtime * 1.0e-3,
               tb_top.u_dut.warp_overrun ? ", warp overrun" : "", tb_top.u_dut.lb_overrun ? ", line-buffer overrun" : "");
    if (tb_top.u_dut.fe_watchdog) $display("upset: %0.3f us: front-end watchdog", $realtime * 1.0e-3);
  end

  always @(negedge tb_top.u_dut.clk_sys) begin
    if (tb_top.u_dut.be_start)
      $display("upset: %0.3f us: back-end start of frame %0d", $realtime * 1.0e-3, tb_top.u_dut.be_frame_no);
    if (tb_top.u_dut.pu_done) $display("upset: %0.3f us: phase unit done", $realtime * 1.0e-3);
    if (tb_top.u_dut.be_start) be_frame = int'(tb_top.u_dut.be_frame_no);
    if (watching[2] && tb_top.u_dut.u_phase.dec_valid_q) begin
      if (tb_top.u_dut.u_phase.dec_single_q) count_single(2, be_frame, 1'b1);
      if (tb_top.u_dut.u_phase.dec_double_q) double_count[2]++;
    end
  end

  // EXPECTED TRAILERS
  // The model has no fault line for the tap tables, line buffers and reorder
  // buffer, so a corrected upset there is added to the expected trailer of the
  // frame that counts it, and the trailer's CRC-32 is formed again.
  function automatic logic [31:0] crc32(input byte unsigned bytes [$], input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(bytes[i]);
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = (crc >> 1) ^ (32'hEDB88320 & {32{crc[0]}});
    end
    return ~crc;
  endfunction

  task automatic add_to_trailer(input int frame, input int singles);
    foreach (tb_top.expected[i]) begin
      byte unsigned packet [$];
      packet = tb_top.expected[i];
      if (packet.size() == 20 && packet[0] == 8'h03 && int'({packet[2], packet[1]}) == frame) begin
        logic [15:0] count;
        logic [31:0] crc;
        count = {packet[9], packet[8]} + 16'(singles);
        packet[8] = count[7:0];
        packet[9] = count[15:8];
        crc = crc32(packet, 16);
        for (int n = 0; n < 4; n++) packet[16 + n] = crc[8 * n +: 8];
        tb_top.expected[i] = packet;
        $display("upset: %0.3f us: trailer of frame %0d now expects %0d corrected errors", $realtime * 1.0e-3,
                 frame, count);
        return;
      end
    end
    errors++;
    $display("upset: ERROR: no expected trailer of frame %0d to count %0d corrected errors in", frame, singles);
  endtask

  // FLOPS
  // A flop is flipped 1 ns after a rising edge of its clock, so the upset
  // lasts most of a cycle. The falling edge would be the SDRAM's own clock
  // edge, where the partner model reports a hold violation. Each copy stores its state in its own
  // encoding, so the copies agree when the bitwise relation between them is
  // the one they had before the flip. The vote is taken in the encoding of
  // copy 0 through those relations, and it must not change with the flip.
  task automatic inject_flop(input int first, input int second);
    int   clock, group, cycles, bound, watch;
    int   bits [$];
    logic relation_1 [$], relation_2 [$], vote [$];
    bit   agreed, vote_changed;
    clock = flop_info(first, 2);
    group = flop_group(first);
    bound = flop_bound(first);
    watch = bound + WATCH_EXTRA;
    clock_edge(clock);
    #1;
    if (group >= 0) begin
      group_members(group, bits);
      foreach (bits[i]) begin
        logic a, b, c;
        a = flop_read(bits[i]);
        b = flop_read(flop_info(bits[i], 4));
        c = flop_read(flop_info(bits[i], 5));
        relation_1.push_back(a ^ b);
        relation_2.push_back(a ^ c);
        vote.push_back(a);
      end
    end
    flop_flip(first);
    if (second >= 0) flop_flip(second);
    if (group < 0) begin
      flop_singles++;
      $display("upset: %0.3f us: flipped %s, a single register, judged by the packets alone",
               $realtime * 1.0e-3, flop_name(first));
      return;
    end
    vote_changed = 1'b0;
    foreach (bits[i]) begin
      logic a, b, c;
      a = flop_read(bits[i]);
      b = flop_read(flop_info(bits[i], 4)) ^ relation_1[i];
      c = flop_read(flop_info(bits[i], 5)) ^ relation_2[i];
      if (((a & b) | (b & c) | (a & c)) != vote[i]) vote_changed = 1'b1;
    end
    agreed = 1'b0;
    for (cycles = 1; cycles <= watch && !agreed; cycles++) begin
      clock_edge(clock);
      #1;
      agreed = 1'b1;
      foreach (bits[i])
        if ((flop_read(bits[i]) ^ flop_read(flop_info(bits[i], 4))) != relation_1[i] ||
            (flop_read(bits[i]) ^ flop_read(flop_info(bits[i], 5))) != relation_2[i])
          agreed = 1'b0;
      if (agreed) break;
    end
    if (agreed && cycles <= bound && !vote_changed) begin
      flop_masked++;
      $display("upset: %0.3f us: flipped %s%s, copies agree after %0d cycles, bound %0d",
               $realtime * 1.0e-3, flop_name(first), second >= 0 ? {" and ", flop_name(second)} : "", cycles, bound);
    end else begin
      flop_unmasked++;
      errors++;
      $display("upset: ERROR: %0.3f us: flipped %s%s, UNMASKED: %s%s", $realtime * 1.0e-3, flop_name(first),
               second >= 0 ? {" and ", flop_name(second)} : "",
               vote_changed ? "the vote changed, " : "",
               agreed ? $sformatf("copies agree after %0d cycles, bound %0d", cycles, bound)
                      : $sformatf("copies disagree after %0d cycles, bound %0d", watch, bound));
    end
  endtask

  // MEMORIES
  task automatic flip_word(input int instance_index, input int address, input logic [79:0] mask,
                           input string why);
    logic [79:0] old_word;
    old_word = memory_peek(instance_index, address);
    memory_flip(instance_index, address, mask);
    $display("upset: %0.3f us: %s: word %0d of %s, %h -> %h", $realtime * 1.0e-3, why, address,
             memory_name(instance_index), old_word, memory_peek(instance_index, address));
  endtask

  function automatic logic [79:0] bit_mask(input int bits [$]);
    logic [79:0] mask;
    mask = '0;
    foreach (bits[i]) mask[bits[i]] = 1'b1;
    return mask;
  endfunction

  // Nothing reads the wiggling-table bank that is not in use, so an upset
  // there must be repaired in place. The word is looked at after the settle
  // time, and one that still holds the upset is reported.
  task automatic inject_latent(input int instance_index, input int address, input int bits [$]);
    logic [79:0] clean;
    real settle;
    clean = memory_peek(instance_index, address);
    clock_fall(memory_clock(instance_index));
    flip_word(instance_index, address, bit_mask(bits), "upset in the bank not in use");
    settle = settle_us > 0.0 ? settle_us : 600.0;
    // A repair of this bank counts in the status register only, never in a
    // frame's trailer.
    begin
      real finish_time;
      finish_time = $realtime + settle * 1.0e3;
      while ($realtime < finish_time) clock_fall(memory_clock(instance_index));
    end
    memory_done++;
    if (memory_peek(instance_index, address) != clean) begin
      errors++;
      memory_failed++;
      $display("upset: ERROR: %s word %0d: the upset is still in the word after %0.0f us, neither repaired nor flagged",
               memory_name(instance_index), address, settle);
    end else begin
      $display("upset: %s word %0d: repaired", memory_name(instance_index), address);
    end
  endtask

  // A memory of the datapath is flipped after the next write of the word, so
  // the upset sits in data that is read later. The tap tables are written
  // only by the host, so they are flipped at once. The scrub corrects a tap
  // table word within one pass of 0.5 ms, the matcher can read a band word
  // for most of a subframe, and the reorder buffer is read within a row.
  task automatic inject_memory(input string instance_name, input int address, input int bits [$],
                               input bit after_write);
    int  instance_index, kind, clock, singles_before, doubles_before, outside_before, counted, doubled;
    real finish_time, settle;
    logic [79:0] clean;
    instance_index = memory_find(instance_name);
    if (instance_index < 0) $fatal(1, "upset: no memory %s in the list", instance_name);
    kind = memory_kind(instance_index);
    clock = memory_clock(instance_index);
    if (kind == 4 && (address >> 7) == int'(tb_top.u_dut.u_phase.wig_bank))
      $fatal(1, "upset: the bank of %s in use is predicted by the model, so it takes a fault line", instance_name);
    if (kind == 3 || kind == 5)
      $fatal(1, "upset: %s is predicted by the model, so it takes a fault line in the scene", instance_name);
    if (kind == 4) begin
      inject_latent(instance_index, address, bits);
      return;
    end
    if (after_write) begin
      do clock_fall(clock); while (!memory_written(instance_index, address));
      clock_fall(clock);
    end else begin
      clock_fall(clock);
    end
    singles_before = single_count[kind];
    doubles_before = double_count[kind];
    outside_before = outside_count[kind];
    watching[kind] = 1'b1;
    clean = memory_peek(instance_index, address);
    flip_word(instance_index, address, bit_mask(bits), bits.size() == 1 ? "single upset" : "double upset");
    settle = settle_us > 0.0 ? settle_us : (kind == 0 ? 600.0 : kind == 1 ? 1500.0 : 300.0);
    finish_time = $realtime + settle * 1.0e3;
    while ($realtime < finish_time) clock_fall(clock);
    if (kind == 0 && bits.size() == 1 && memory_peek(instance_index, address) != clean) begin
      errors++;
      memory_failed++;
      $display("upset: ERROR: %s word %0d: the scrub did not repair the word in %0.0f us", instance_name, address, settle);
    end
    counted = single_count[kind] - singles_before;
    doubled = double_count[kind] - doubles_before;
    memory_done++;
    if (bits.size() == 1) begin
      $display("upset: %s word %0d: %0d corrected (%0d outside a frame), %0d double", instance_name, address,
               counted, outside_count[kind] - outside_before, doubled);
      if (counted == 0 || doubled != 0 || (kind != 1 && counted != 1)) begin
        errors++;
        memory_failed++;
        $display("upset: ERROR: %s word %0d: a single upset must be corrected and counted %s, not %0d times in %0.0f us",
                 instance_name, address, kind == 1 ? "at least once" : "once", counted, settle);
      end
    end else begin
      $display("upset: %s word %0d: %0d double errors counted", instance_name, address, doubled);
      if (doubled == 0) begin
        errors++;
        memory_failed++;
        $display("upset: ERROR: %s word %0d: a double upset was not flagged in %0.0f us", instance_name, address, settle);
      end
    end
  endtask

  // FAULTS THAT THE MODEL PREDICTS
  // The scene's fault lines name a delay-buffer word, a wiggling-table entry
  // or an SDRAM difference word, and the model's packets carry their effect.
  // tb_fault_bits picks other bits of the codeword than the model's, which
  // the outcome does not depend on: any one bit is corrected, any two flagged.
  string fault_text [$];
  int    fault_bits [int][$];

  task automatic read_faults();
    foreach (tb_top.scene_keys[i]) begin
      if (tb_top.scene_keys[i] == "fault") fault_text.push_back(tb_top.scene_values[i]);
      if (tb_top.scene_keys[i] == "tb_fault_bits") begin
        string words [$];
        int number;
        split(tb_top.scene_values[i], words);
        if (words.size() < 2 || words.size() > 3)
          $fatal(1, "upset: tb_fault_bits = %s needs a fault number and one or two bits", tb_top.scene_values[i]);
        number = words[0].atoi();
        for (int k = 1; k < words.size(); k++) fault_bits[number].push_back(words[k].atoi());
      end
    end
  endtask

  function automatic int flag_count(input string kind);
    return kind == "double" ? 2 : 1;
  endfunction

  task automatic fault_bits_of(input int number, input int bits_wanted, output int bits [$]);
    if (fault_bits.exists(number)) bits = fault_bits[number];
    else if (bits_wanted == 2) bits = '{0, 1};
    else bits = '{0};
    if (bits.size() != bits_wanted)
      $fatal(1, "upset: fault %0d flips %0d bits, tb_fault_bits gives %0d", number, bits_wanted, bits.size());
  endtask

  task automatic delay_fault(input int number, input int frame, input int subframe, input int tap,
                             input int row, input int column, input int bits_wanted);
    int bank, address, instance_index, bits [$];
    fault_bits_of(number, bits_wanted, bits);
    forever begin
      @(negedge tb_top.u_dut.clk_core);
      if (fe_frame == frame && tb_top.u_dut.fe_subframe == 3'(subframe) && tb_top.u_dut.u_warp.wr_active &&
          tb_top.u_dut.tc_valid && !tb_top.u_dut.fe_abort && int'(tb_top.u_dut.u_warp.wr_rows) == row &&
          int'(tb_top.u_dut.tc_col) == column)
        break;
    end
    bank = int'(tb_top.u_dut.u_warp.wr_slot[0]);
    address = int'(tb_top.u_dut.u_warp.wr_base) + column;
    instance_index = memory_find($sformatf("u_warp.g_bank[%0d].u_tap_%s.g_blk[%0d]", bank, tap == 1 ? "b" : "a",
                                           address >> 10));
    // The word is written some register stages after its pixel. The flip
    // waits for that write, or the write would wipe it out.
    for (int cycles = 0; ; cycles++) begin
      if (cycles == 8) $fatal(1, "upset: fault %0d: no write of delay word %0d within 8 cycles", number, address);
      @(negedge tb_top.u_dut.clk_core);
      if (tb_top.u_dut.u_warp.w_en && int'(tb_top.u_dut.u_warp.w_addr) == address &&
          int'(tb_top.u_dut.u_warp.w_bank) == bank)
        break;
    end
    @(negedge tb_top.u_dut.clk_core);
    flip_word(instance_index, address & 1023, bit_mask(bits), $sformatf("fault %0d, %s", number, fault_text[number]));
    faults_planted++;
  endtask

  task automatic wiggle_fault(input int number, input int frame, input int frequency, input int entry,
                              input int bits_wanted);
    int table_index, bank, instance_index, bits [$];
    fault_bits_of(number, bits_wanted, bits);
    do @(negedge tb_top.u_dut.clk_sys); while (!(tb_top.u_dut.be_start && int'(tb_top.u_dut.be_frame_no) == frame));
    bank = int'(tb_top.u_dut.u_phase.wig_bank);
    table_index = 2 * frequency + entry % 2;
    instance_index = memory_find($sformatf("u_phase.g_wig[%0d].u_table", table_index));
    flip_word(instance_index, bank * 128 + entry / 2, bit_mask(bits), $sformatf("fault %0d, %s", number, fault_text[number]));
    faults_planted++;
  endtask

  // Only the mask is replaced, the SDRAM model applies the upset as tb_top armed it.
  task automatic sdram_fault(input int number, input int frame, input int subframe, input int row,
                             input int column, input string kind);
    int unsigned address;
    int pixel;
    logic [39:0] mask;
    if (!fault_bits.exists(number)) return;
    if (fault_bits[number].size() != flag_count(kind))
      $fatal(1, "upset: fault %0d is %s, tb_fault_bits gives %0d bits", number, kind, fault_bits[number].size());
    address = 32'h100000 + 32'h100000 * unsigned'(frame % 2) + unsigned'(row * 1280 + subframe * 160 + column / 4);
    pixel = column % 4;
    mask = 40'(bit_mask(fault_bits[number]));
    if (pixel < 2) tb_top.u_sdram_a.arm_upset(address, mask, frame / 2 + 1);
    else tb_top.u_sdram_b.arm_upset(address, mask, frame / 2 + 1);
    $display("upset: fault %0d armed with mask %h instead", number, mask);
  endtask

  task automatic run_faults();
    foreach (fault_text[number]) begin
      string words [$];
      automatic int index = number;
      split(fault_text[number], words);
      // Only integers are handed to the forked tasks: Verilator gave a forked
      // string the value of a later iteration.
      if (words.size() == 7 && words[0] == "delay" && (words[4] == "a" || words[4] == "b")) begin
        faults_wanted++;
        fork
          automatic int frame = words[2].atoi(), subframe = words[3].atoi(), row = words[5].atoi();
          automatic int column = words[6].atoi(), tap = words[4] == "b" ? 1 : 0;
          automatic int bits_wanted = words[1] == "double" ? 2 : 1;
          delay_fault(index, frame, subframe, tap, row, column, bits_wanted);
        join_none
      end else if (words.size() == 5 && words[0] == "wiggle" && (words[3] == "f1" || words[3] == "f2")) begin
        faults_wanted++;
        fork
          automatic int frame = words[2].atoi(), entry = words[4].atoi(), frequency = words[3] == "f2" ? 1 : 0;
          automatic int bits_wanted = words[1] == "double" ? 2 : 1;
          wiggle_fault(index, frame, frequency, entry, bits_wanted);
        join_none
      end else if (words.size() == 6 && words[0] == "sdram") begin
        sdram_fault(index, words[2].atoi(), words[3].atoi(), words[4].atoi(), words[5].atoi(), words[1]);
      end else begin
        $fatal(1, "upset: fault '%s' names no memory that the model takes", fault_text[number]);
      end
    end
  endtask

  // PLAN
  function automatic string trim(input string text);
    int first, last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic bit scene_has(input string key);
    foreach (tb_top.scene_keys[i]) if (tb_top.scene_keys[i] == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void split(input string text, output string words [$]);
    int first;
    words.delete();
    first = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " " || text[i] == "\t") begin
        if (first >= 0) words.push_back(text.substr(first, i - 1));
        first = -1;
      end else if (first < 0) begin
        first = i;
      end
    end
  endfunction

  // A flop is named by its index in the generated list or by its path.
  function automatic int flop_lookup(input string text);
    if (text[0] >= "0" && text[0] <= "9") return text.atoi();
    if (!flop_table.exists(text)) $fatal(1, "upset: no listed flop %s", text);
    return flop_table[text];
  endfunction

  task automatic run_plan(input string path);
    int fd, line_number;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "upset: cannot read %s", path);
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      string words [$];
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      split(line, words);
      if (words[0] == "start_us" && words.size() == 2) begin
        start_us = words[1].atoreal();
      end else if (words[0] == "spacing_us" && words.size() == 2) begin
        spacing_us = words[1].atoreal();
      end else if (words[0] == "settle_us" && words.size() == 2) begin
        settle_us = words[1].atoreal();
      end else if (words[0] == "bound_cycles" && words.size() == 2) begin
        bound_override = words[1] == "table" ? -1 : words[1].atoi();
      end else if (words[0] == "flop" && (words.size() == 2 || words.size() == 3)) begin
        int first, second;
        first = flop_lookup(words[1]);
        second = words.size() == 3 ? flop_lookup(words[2]) : -1;
        if (first < 0 || first >= FLOP_COUNT || second >= FLOP_COUNT)
          $fatal(1, "upset: %s line %0d: no such flop", path, line_number);
        if ($realtime < start_us * 1.0e3) #(start_us * 1.0e3 - $realtime);
        inject_flop(first, second);
        #(spacing_us * 1.0e3);
      end else if (words[0] == "memory" && (words.size() == 5 || words.size() == 6) &&
                   (words[1] == "now" || words[1] == "written")) begin
        int bits [$];
        for (int i = 4; i < words.size(); i++) bits.push_back(words[i].atoi());
        if ($realtime < start_us * 1.0e3) #(start_us * 1.0e3 - $realtime);
        if (bits.size() == 2 && !scene_has("tb_spoil_us"))
          $fatal(1, "upset: %s line %0d: a double upset that the model cannot predict needs tb_spoil_us",
                 path, line_number);
        inject_memory(words[2], words[3].atoi(), bits, words[1] == "written");
        #(spacing_us * 1.0e3);
      end else if (words[0] == "stop" && words.size() == 1) begin
        $display("upset: the plan ends the run at %0.1f us", $realtime * 1.0e-3);
        $finish;
      end else begin
        $fatal(1, "upset: %s line %0d: cannot parse '%s'", path, line_number, line);
      end
    end
    $fclose(fd);
    $display("upset: plan done at %0.1f us: flops %0d masked, %0d unmasked, %0d single registers; memories %0d, %0d failed",
             $realtime * 1.0e-3, flop_masked, flop_unmasked, flop_singles, memory_done, memory_failed);
  endtask

  // The summary is printed from a final block, so it is there when the
  // checker ends the run. The checker's own PASS says nothing of the upsets.
  final begin
    if (faults_planted != faults_wanted) begin
      errors++;
      $display("upset: ERROR: %0d of %0d delay-buffer and wiggling-table faults planted", faults_planted,
               faults_wanted);
    end
    $display("upset: summary: %0d errors, flops %0d masked, %0d unmasked, %0d single registers, memories %0d, %0d failed, faults %0d planted",
             errors, flop_masked, flop_unmasked, flop_singles, memory_done, memory_failed, faults_planted);
    if (errors != 0) $display("upset: FAIL");
  end

  // FRAME TIMES
  // The campaign tells from these which frames each single-register flip reaches.
  final begin
    foreach (tb_top.model_sensor[i]) begin
      int span;
      span = tb_top.u_sensor.span_of(tb_top.model_sensor[i]);
      if (span >= 0 && span < tb_top.u_sensor.span_end_times.size())
        $display("upset: frame %0d (sensor %02h): sensor lines %0.1f to %0.1f us", i, tb_top.model_sensor[i],
                 tb_top.u_sensor.span_start_times[span] * 1.0e-3, tb_top.u_sensor.span_end_times[span] * 1.0e-3);
      else if (span >= 0)
        $display("upset: frame %0d (sensor %02h): sensor lines %0.1f us on", i, tb_top.model_sensor[i],
                 tb_top.u_sensor.span_start_times[span] * 1.0e-3);
    end
    foreach (tb_top.u_link.frame_header_times[k])
      $display("upset: received frame %0d: header %0.1f us, trailer %0.1f us", k,
               tb_top.u_link.frame_header_times[k] * 1.0e-3, tb_top.u_link.frame_trailer_times[k] * 1.0e-3);
  end

  initial begin
    armed = $value$plusargs("upsets=%s", plan_path);
    #1;
    load_flops();
    read_faults();
    run_faults();
    if (armed) run_plan(plan_path);
  end
endmodule
