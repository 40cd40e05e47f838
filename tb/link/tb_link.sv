// Testbench of link_tx against the link receiver model and golden packets.
`timescale 1ns / 1ps
module tb_link;
  localparam int MAX_WORDS = 4096;

  // CLOCKS AND RESETS
  logic clk_sys = 1'b0;
  logic eclk_io = 1'b0;
  logic clk_io;
  logic rst_sys = 1'b1;
  logic rst_io = 1'b1;

  always #5.0 clk_sys = ~clk_sys;
  always #3.333 eclk_io = ~eclk_io;

  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk_io), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_io));

  // CASE
  string       dir, name;
  int          frames, rows, width, cut_after;
  logic [119:0] stimulus [MAX_WORDS];
  int          fd;

  initial begin
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "no +case");
    if (!$value$plusargs("name=%s", name)) $fatal(1, "no +name");
    fd = $fopen({dir, "/params.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d %d %d %d", frames, rows, width, cut_after) != 4)
      $fatal(1, "cannot read params.txt");
    $fclose(fd);
    $readmemh({dir, "/frames.hex"}, stimulus, 0, frames * (1 + rows * width) - 1);
  end

  // DUT
  logic        pu_valid = 1'b0, pu_ready, pu_sol = 1'b0, pu_eol = 1'b0;
  logic [15:0] pu_range = '0;
  logic [7:0]  pu_conf = '0;
  logic [8:0]  pu_row = '0;
  logic [2:0]  pu_status = '0;
  logic        lk_frame_start = 1'b0, lk_frame_end = 1'b0, lk_cut = 1'b0;
  logic [15:0] lk_frame_number = '0, lk_ur1 = '0, lk_ur2 = '0;
  logic [9:0]  lk_rows = '0;
  logic [7:0]  lk_sensor_frame = '0;
  logic [15:0] lk_line_errors = '0, lk_err_single = '0, lk_err_double = '0;
  logic        lk_frame_done, link_up, link_ready, link_waiting, link_underrun;
  logic [1:0]  lnk_data;
  logic        lnk_clk;
  wire         lnk_ret;

  link_tx #(.WIDTH(64), .TRAIN_CYCLES(300), .WAIT_CYCLES(600), .TIMEOUT_CYCLES(2048)) dut (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}),
    .clk_io(clk_io), .eclk_io(eclk_io), .rst_io(rst_io), .rst_io_copy({3{rst_io}}),
    .pu_valid(pu_valid), .pu_ready(pu_ready), .pu_range(pu_range), .pu_conf(pu_conf),
    .pu_row(pu_row), .pu_sol(pu_sol), .pu_eol(pu_eol), .pu_status(pu_status),
    .lk_frame_start(lk_frame_start), .lk_frame_number(lk_frame_number), .lk_rows(lk_rows),
    .lk_ur1(lk_ur1), .lk_ur2(lk_ur2), .lk_sensor_frame(lk_sensor_frame),
    .lk_frame_end(lk_frame_end), .lk_line_errors(lk_line_errors),
    .lk_err_single(lk_err_single), .lk_err_double(lk_err_double), .lk_cut(lk_cut),
    .lk_frame_done(lk_frame_done), .link_up(link_up), .link_ready(link_ready),
    .link_waiting(link_waiting), .link_underrun(link_underrun),
    .lnk_data(lnk_data), .lnk_clk(lnk_clk), .lnk_ret(lnk_ret)
  );

  // Clock and data leave on the same edge, so the receiver samples half a bit later.
  // Faults are counted rather than fatal, because the packet torn when the
  // return lane dies is one.
  link_rx #(.STOP_ON_ERROR(1'b0), .SAMPLE_DELAY(1.667), .CREDIT_LINES(8), .FREE_PERIOD(2000.0)) u_rx (
    .lnk_clk(lnk_clk), .lnk_data(lnk_data), .lnk_ret(lnk_ret)
  );

  // EXPECTED PACKETS
  typedef byte unsigned packet_t [$];
  packet_t expected [$];
  int      expected_frame [$];
  int      failures = 0;

  task automatic read_expected;
    int    frame;
    string text;
    packet_t packet;
    fd = $fopen({dir, "/expected.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot read expected.txt");
    while ($fscanf(fd, "%d %s", frame, text) == 2) begin
      packet = {};
      for (int i = 0; i + 1 < text.len(); i += 2)
        packet.push_back(byte'(text.substr(i, i + 1).atohex()));
      expected.push_back(packet);
      expected_frame.push_back(frame);
    end
    $fclose(fd);
    if (expected.size() == 0) $fatal(1, "no expected packets");
  endtask

  // PACKET CHECK
  // In the loss case the rest of frame 0 may be missing, and frame 1 must
  // then follow from its header.
  int  next_expected = 0;
  int  skipped = 0;
  int  received = 0;

  function automatic bit same(input packet_t a, input packet_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string show(input packet_t p);
    string s;
    s = "";
    for (int i = 0; i < p.size() && i < 24; i++) s = {s, $sformatf("%02h", p[i])};
    return s;
  endfunction

  initial begin : check_packets
    packet_t packet;
    int      resume;
    #1;
    forever begin
      wait (u_rx.pending() != 0);
      u_rx.pop_packet(packet);
      received++;
      if (next_expected < expected.size() && same(packet, expected[next_expected])) begin
        next_expected++;
      end else begin
        resume = -1;
        if (name == "loss" || name == "return" || name == "ioreset" || name == "sysreset")
          for (int i = next_expected; i < expected.size(); i++)
            if (expected_frame[i] == 1 && same(packet, expected[i])) begin
              resume = i;
              break;
            end
        if (resume >= 0 && expected_frame[next_expected] == 0) begin
          skipped += resume - next_expected;
          next_expected = resume + 1;
        end else begin
          $display("FAIL packet %0d: got %s (%0d bytes), want %s (%0d bytes)", received - 1,
                   show(packet), packet.size(),
                   next_expected < expected.size() ? show(expected[next_expected]) : "nothing",
                   next_expected < expected.size() ? expected[next_expected].size() : 0);
          failures++;
          if (next_expected < expected.size()) next_expected++;
        end
      end
    end
  end

  // PIXEL SOURCE
  logic [31:0] lfsr = 32'hACE1;
  logic        cut_now = 1'b0;

  always @(posedge clk_sys) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

  // The source is a clocked process, so pu_ready is seen as it was before the edge.
  int source_base = 0;
  bit source_abort = 1'b0;              // the sequencer was reset with the framer
  int source_index = 0;
  bit source_run = 1'b0;

  always @(posedge clk_sys) begin : source
    logic [27:0] word;
    int          index;
    index = source_index;
    if (pu_valid && pu_ready) index++;
    source_index <= index;
    if (source_abort) begin
      pu_valid <= 1'b0;
    end else if (pu_valid && !pu_ready) begin
      // held until taken
    end else if (source_run && !source_abort && index < rows * width && !(cut_now && index % width == 0) &&
                 !(lfsr[4] && lfsr[9])) begin
      word = stimulus[source_base + index][27:0];
      pu_valid  <= 1'b1;
      pu_range  <= word[27:12];
      pu_conf   <= word[11:4];
      pu_status <= word[2:0];
      pu_row    <= 9'(index / width);
      pu_sol    <= index % width == 0;
      pu_eol    <= index % width == width - 1;
    end else begin
      pu_valid <= 1'b0;
    end
  end

  int done_count = 0;
  always @(posedge clk_sys) if (lk_frame_done) done_count <= done_count + 1;

  int done_before = 0;

  task automatic run_frame(input int number);
    int base;
    base = number * (1 + rows * width);
    // Sequencer pulses change at the falling edge, away from the sampling edge.
    @(negedge clk_sys);
    lk_frame_start  = 1'b1;
    lk_frame_number = stimulus[base][103:88];
    lk_ur1          = stimulus[base][87:72];
    lk_ur2          = stimulus[base][71:56];
    lk_sensor_frame = stimulus[base][55:48];
    lk_rows         = 10'(rows);
    @(negedge clk_sys);
    lk_frame_start = 1'b0;
    source_base  = base + 1;
    source_index = 0;
    source_run   = 1'b1;
    wait (source_index == rows * width || (cut_now && source_index % width == 0) || source_abort);
    @(posedge clk_sys);
    source_run = 1'b0;
    @(posedge clk_sys);
    repeat (20) @(negedge clk_sys);
    done_before    = done_count;
    lk_frame_end   = 1'b1;
    lk_line_errors = stimulus[base][47:32];
    lk_err_single  = stimulus[base][31:16];
    lk_err_double  = stimulus[base][15:0];
    @(negedge clk_sys);
    lk_frame_end = 1'b0;
    fork
      begin : wait_done
        if (source_abort) #1us;
        else wait (done_count != done_before);
      end
      begin : give_up
        #2ms;
        $display("FAIL frame %0d: no lk_frame_done", number);
        failures++;
      end
    join_any
    disable fork;
    cut_now = 1'b0;
    source_abort = 1'b0;
  endtask

  // SCENARIOS
  bit seen_waiting = 1'b0;
  int torn_errors = 0;
  bit seen_down = 1'b0;
  int upsets = 0;
  localparam int STATE_TOP = $clog2(600 + 1) + 1;     // timer bits of WAIT_CYCLES, then the state

  // Called just after a flip at a falling clk_io edge: the copies must differ
  // now and agree again within four clk_io cycles.
  function automatic bit copies_agree();
    return dut.u_state.stored[0] == dut.u_state.stored[1] && dut.u_state.stored[1] == dut.u_state.stored[2] &&
           dut.u_state.g_tmr[0].u_copy.u_sys_reset.stage == dut.u_state.g_tmr[1].u_copy.u_sys_reset.stage &&
           dut.u_state.g_tmr[1].u_copy.u_sys_reset.stage == dut.u_state.g_tmr[2].u_copy.u_sys_reset.stage;
  endfunction

  task automatic check_copies(input string what);
    bit agrees;
    #0.1;
    if (copies_agree()) begin
      $display("FAIL link state upset, %s, not planted", what);
      failures++;
    end
    agrees = 1'b0;
    for (int cycle = 0; cycle < 4 && !agrees; cycle++) begin
      @(posedge clk_io);
      #0.1;
      agrees = copies_agree();
    end
    if (!agrees) begin
      $display("FAIL link state upset, %s, not repaired in four cycles: %h %h %h", what,
               dut.u_state.stored[0], dut.u_state.stored[1], dut.u_state.stored[2]);
      failures++;
    end
  endtask

  always @(negedge link_up) if (name == "normal" && upsets != 0) begin
    $display("FAIL link went down after an upset");
    failures++;
  end

  always @(posedge clk_sys) if (link_waiting) seen_waiting <= 1'b1;

  initial begin
    #0.5;
    read_expected();
    case (name)
      "normal": u_rx.configure(8, 2000.0, -1.0, 0.0, -1.0, 0.0);
      "credit": u_rx.configure(1, 6000.0, -1.0, 0.0, -1.0, 0.0);
      "cut":    u_rx.configure(2, 2000.0, 1.0, 200000.0, -1.0, 0.0);
      "loss":   u_rx.configure(8, 2000.0, -1.0, 0.0, -1.0, 0.0);
      "return": u_rx.configure(8, 2000.0, -1.0, 0.0, -1.0, 0.0);
      "ioreset": u_rx.configure(8, 2000.0, -1.0, 0.0, -1.0, 0.0);
      "sysreset": u_rx.configure(8, 2000.0, -1.0, 0.0, -1.0, 0.0);
      default:  $fatal(1, "unknown case %s", name);
    endcase

    repeat (10) @(negedge clk_sys);
    rst_io  = 1'b0;
    rst_sys = 1'b0;

    for (int f = 0; f < frames; f++) begin
      fork
        begin : up_wait
          wait (link_up && link_ready);
        end
        begin : up_give_up
          #1ms;
        end
      join_any
      disable fork;
      if (!link_up) begin
        $display("FAIL no link up before frame %0d", f);
        failures++;
        break;
      end
      fork
        run_frame(f);
        begin : disturb
          if (f == 0 && name == "cut") begin
            wait (u_rx.line_packets == cut_after && link_waiting);
            repeat (50) @(negedge clk_sys);
            cut_now = 1'b1;
            lk_cut  = 1'b1;
            @(negedge clk_sys);
            lk_cut  = 1'b0;
          end
          if (f == 0 && name == "normal") begin
            // a single upset in one copy of the link state is outvoted
            wait (u_rx.line_packets == 1);
            @(negedge clk_io);
            // the top bit is a state bit, so the upset alone would leave UP
            dut.u_state.g_tmr[1].u_copy.saved[STATE_TOP] = !dut.u_state.g_tmr[1].u_copy.saved[STATE_TOP];
            upsets++;
            check_copies("state of copy 1");
            // a timer bit of copy 2
            @(negedge clk_io);
            dut.u_state.g_tmr[2].u_copy.saved[3] = !dut.u_state.g_tmr[2].u_copy.saved[3];
            upsets++;
            check_copies("timer of copy 2");
            // the sys reset synchronizer of copy 0 resets that copy for one cycle
            @(negedge clk_io);
            dut.u_state.g_tmr[0].u_copy.u_sys_reset.stage[0] = 1'b1;
            upsets++;
            check_copies("reset synchronizer of copy 0");
          end
          if (f == 0 && name == "sysreset") begin
            // clk_sys is reset alone in mid-traffic, the sequencer with it
            wait (u_rx.line_packets == 1);
            @(negedge clk_sys);
            rst_sys = 1'b1;
            source_abort = 1'b1;
            repeat (5) @(negedge clk_sys);
            rst_sys = 1'b0;
            seen_down = 1'b1;
            #2us;
            torn_errors = u_rx.errors;
            if (torn_errors > 2) begin
              $display("FAIL %0d receiver faults at the reset", torn_errors);
              failures++;
            end
          end
          if (f == 0 && name == "ioreset") begin
            // clk_io is reset alone in mid-traffic
            wait (u_rx.line_packets == 1);
            @(negedge clk_io);
            rst_io = 1'b1;
            repeat (20) @(negedge clk_io);
            rst_io = 1'b0;
            wait (!link_up);
            seen_down = 1'b1;
            #2us;
            torn_errors = u_rx.errors;
            if (torn_errors > 2) begin
              $display("FAIL %0d receiver faults at the reset", torn_errors);
              failures++;
            end
          end
          if (f == 0 && name == "return") begin
            // the return lane dies while the receiver stays locked
            wait (u_rx.line_packets == 1);
            force lnk_ret = 1'b0;
            wait (!link_up);
            seen_down = 1'b1;
            // at most the torn packet on each lane
            #2us;
            torn_errors = u_rx.errors;
            if (torn_errors > 2) begin
              $display("FAIL %0d receiver faults at the loss", torn_errors);
              failures++;
            end
            #10us;
            release lnk_ret;
          end
          if (f == 0 && name == "loss") begin
            wait (u_rx.line_packets == 1);
            u_rx.configure(8, 2000.0, -1.0, 0.0, $realtime, 20000.0);
            wait (!link_up);
            seen_down = 1'b1;
          end
        end
      join
      if (name == "cut" && f == 0) u_rx.configure(2, 2000.0, -1.0, 0.0, -1.0, 0.0);
    end

    #20us;

    // CLOSING CHECKS
    if (next_expected != expected.size()) begin
      $display("FAIL %0d of %0d expected packets received", next_expected, expected.size());
      failures++;
    end
    if (u_rx.errors != ((name == "return" || name == "ioreset" || name == "sysreset") ? torn_errors : 0)) begin
      $display("FAIL receiver model reported %0d errors", u_rx.errors);
      failures++;
    end
    if (link_underrun) begin
      $display("FAIL K30.7 fill was sent");
      failures++;
    end
    if ((name == "credit" || name == "cut") && !seen_waiting) begin
      $display("FAIL link_waiting never rose");
      failures++;
    end
    if ((name == "loss" || name == "return" || name == "ioreset" || name == "sysreset") && (!seen_down || skipped == 0 || u_rx.lock_count < 2)) begin
      $display("FAIL loss: down %b, skipped %0d, locks %0d", seen_down, skipped, u_rx.lock_count);
      failures++;
    end
    $display("%s: %0d packets, %0d skipped, %0d locks", name, received, skipped, u_rx.lock_count);
    if (failures == 0) $display("PASS");
    else $display("FAIL %0d errors", failures);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL time-out");
    $finish;
  end
endmodule
