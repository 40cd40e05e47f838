// Bit-level testbench of sensor_rx against a drifting, skewed sensor.
module tb_sensor_rx;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int ROWS       = 32;
  localparam int WIDTH      = 640;
  localparam int LINE_WORDS = 164;
  localparam int MAX_SLOTS  = 120000;
  localparam int FRAMES     = 2;
  localparam real UI_PS     = 3333.333;
  localparam int  CORE_PS   = 8000;

  // FAULT SELECTION
  // +break=pixel and +break=flag corrupt the testbench's own expectation, to
  // show that the checks catch a wrong stream. +upset=single flips one bit of
  // one copy of the protected state at a time in mid-traffic, and
  // +upset=double flips the same bit in two copies, which must be caught.
  // +upset=search flips a bit of the single search engine of one lane during
  // its first training, which must fail that training and train again.
  string break_mode, upset_mode;
  bit    upset_single, upset_traffic, upset_search;
  initial if (!$value$plusargs("break=%s", break_mode)) break_mode = "";
  initial begin
    if (!$value$plusargs("upset=%s", upset_mode)) upset_mode = "";
    upset_single  = upset_mode == "single";
    upset_traffic = upset_mode == "single" || upset_mode == "double";
    upset_search  = upset_mode == "search";
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t ps: %s", $realtime, what);
      // a run with a broken expectation or a double upset stops at its first failure
      if (break_mode != "" || upset_mode == "double") begin
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "sensor_rx testbench failed");
      end
    end
  endtask

  // PIXEL AND LINE CONTENT
  function automatic logic [11:0] pixel_value(input int frame, input int sub, input int row,
                                              input int col, input int tap);
    logic [31:0] v;
    v = (((frame * 8 + sub) * 512 + row) * 1280 + col * 2 + tap) * 32'd2654435761;
    v = v ^ (v >> 15);
    v = v * 32'd2246822519;
    return (v[31:20] == 12'hFFF) ? 12'hFFE : v[31:20];
  endfunction

  function automatic logic [11:0] crc12(input logic [11:0] crc, input logic [11:0] word);
    logic [11:0] c;
    c = crc;
    for (int i = 11; i >= 0; i--)
      if (c[11] ^ word[i]) c = {c[10:0], 1'b0} ^ 12'h80F;
      else                 c = {c[10:0], 1'b0};
    return c;
  endfunction

  // STREAM BUILDER
  // Word slots are built before time zero. Marks name the slots at which the
  // testbench acts.
  logic [95:0] stream [MAX_SLOTS];
  int          slots = 0;
  bit          expect_error [FRAMES][8][ROWS];
  bit          expect_complete [FRAMES][8];

  int mark_core_reset;    // rst_core pulse
  int mark_clock_stop;    // sensor clock stops
  int mark_clock_resume;  // first slot after the clock returns
  int mark_retrain_gap;   // idle after frame 0 subframe 7
  int mark_frame1;        // frame 1 subframe 0 header
  int mark_sensor_reset;  // rst_sensor pulse with the clock running
  int mark_upsets;        // first upset, in frame 0 subframe 6

  function automatic void add_idle(input int n);
    for (int i = 0; i < n; i++) begin
      stream[slots] = {8{12'h6B5}};
      slots++;
    end
  endfunction

  // fault 0 none, 1 CRC error on lane 3, 2 SYNC0 corrupted on lane 5
  function automatic void add_line(input int frame, input int sub, input int row, input bit header,
                                   input int fault);
    logic [11:0] crc [8];
    logic [11:0] word [8];
    for (int l = 0; l < 8; l++) crc[l] = 12'hFFF;
    for (int w = 0; w < LINE_WORDS; w++) begin
      for (int l = 0; l < 8; l++) begin
        if (w == 0)      word[l] = 12'hFFF;
        else if (w == 1) word[l] = 12'h000;
        else if (w == 2) word[l] = header ? 12'h800 : (12'hA00 | 12'(row));
        else if (w < LINE_WORDS - 1) begin
          if (header)
            word[l] = (w == 3) ? 12'(sub) : (w == 4) ? 12'(100 + frame) : 12'h000;
          else
            word[l] = pixel_value(frame, sub, row, 4 * (w - 3) + (l % 4), l / 4);
          crc[l] = crc12(crc[l], word[l]);
        end else
          word[l] = crc[l];
      end
      if (fault == 1 && w == 40) word[3] = word[3] ^ 12'h010;
      if (fault == 2 && w == 0)  word[5] = 12'hF7F;
      stream[slots] = {word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
      slots++;
    end
  endfunction

  function automatic void add_subframe(input int frame, input int sub, input int gap_before,
                                       input int fault_row, input int fault, input int burst);
    add_idle(gap_before);
    add_line(frame, sub, 0, 1'b1, 0);
    add_idle(2);
    for (int r = 0; r < ROWS; r++) begin
      int f;
      f = (r >= fault_row && r < fault_row + burst) ? fault : 0;
      add_line(frame, sub, r, 1'b0, f);
      expect_error[frame][sub][r] = f != 0;
      // lines back to back, as at the fastest readout, every fourth one apart
      if (r % 4 == 3) add_idle(1);
    end
  endfunction

  initial begin
    for (int f = 0; f < FRAMES; f++)
      for (int s = 0; s < 8; s++) begin
        expect_complete[f][s] = 1'b0;
        for (int r = 0; r < ROWS; r++) expect_error[f][s][r] = 1'b0;
      end

    // training after power-up, with room for a second search after a search upset
    add_idle($test$plusargs("upset=search") ? 5500 : 3000);

    // frame 0: a CRC error, a bad sync word, a core reset, an error burst
    add_subframe(0, 0, 0, -1, 0, 0);
    add_subframe(0, 1, 40, 3, 1, 1);
    add_subframe(0, 2, 40, 4, 2, 1);
    add_subframe(0, 3, 40, -1, 0, 0);
    mark_core_reset = slots - 12 * LINE_WORDS - 50;
    add_subframe(0, 4, 40, -1, 0, 0);
    add_subframe(0, 5, 40, 8, 1, 5);
    mark_upsets = slots + 40 + 3 * LINE_WORDS + 20;
    add_subframe(0, 6, 40, -1, 0, 0);
    add_subframe(0, 7, 40, -1, 0, 0);
    mark_retrain_gap = slots;

    // frame 1 after training in the gap, then a lost sensor clock
    add_subframe(1, 0, 3500, -1, 0, 0);
    mark_frame1 = mark_retrain_gap + 3500;
    add_subframe(1, 1, 40, -1, 0, 0);
    mark_clock_stop = slots - 20 * LINE_WORDS + 30;
    mark_clock_resume = slots;
    add_subframe(1, 2, 3500, -1, 0, 0);
    add_subframe(1, 3, 40, -1, 0, 0);
    mark_sensor_reset = slots - 20 * LINE_WORDS + 70;
    add_subframe(1, 4, 3500, -1, 0, 0);
    add_idle(200);

    for (int s = 0; s < 8; s++) expect_complete[0][s] = s != 3;
    expect_complete[1][0] = 1'b1;
    expect_complete[1][2] = 1'b1;
    expect_complete[1][3] = 1'b0;
    expect_complete[1][4] = 1'b1;
    if (break_mode == "flag") expect_error[0][0][5] = 1'b1;
    if (break_mode != "" && upset_mode != "") $fatal(1, "+break and +upset are separate runs");
    $display("stream: %0d word slots", slots);
  end

  // SENSOR CLOCK AND LANES
  // The forwarded clock runs 150 ppm fast with a slow wander of 100 ppm, so it
  // drifts against the core clock. Each lane has its own skew, and every data
  // edge has up to 120 ps of random jitter.
  logic       sen_clk = 1'b0;
  logic [7:0] lane_bits = '0;
  logic [7:0] sen_data = '0;
  bit         clock_running = 1'b1;
  int         slot_index = 0;

  function automatic realtime skew_ps(input int lane);
    case (lane)
      0: return 0.0;
      1: return 310.0;
      2: return 905.0;
      3: return 1720.0;
      4: return 2480.0;
      5: return 4150.0;
      6: return 7020.0;
      default: return 44800.0;   // more than one word late
    endcase
  endfunction

  // Each edge is queued with its due time, which Verilator and Icarus treat
  // alike, unlike a pending intra-assignment delay.
  for (genvar l = 0; l < 8; l++) begin : g_skew
    realtime due [$];
    logic    level [$];
    int      pending = 0;

    always @(lane_bits[l]) begin
      due.push_back($realtime + skew_ps(l) + 200.0 + real'($urandom_range(240)) - 120.0);
      level.push_back(lane_bits[l]);
      pending++;
    end

    initial forever begin
      wait (pending != 0);
      if (due[0] > $realtime) #(due[0] - $realtime);
      sen_data[l] = level.pop_front();
      void'(due.pop_front());
      pending--;
    end
  end

  initial begin
    realtime half;
    int      bit_index;
    #20000;
    while (slot_index < slots) begin
      for (bit_index = 11; bit_index >= 0; bit_index--) begin
        for (int l = 0; l < 8; l++) lane_bits[l] = stream[slot_index][12 * l + bit_index];
        half = UI_PS * (1.0 - 1.0e-6 * (150.0 + 100.0 * $sin(6.2831853 * $realtime / 1.0e9)));
        #(half);
        sen_clk = ~sen_clk;
      end
      slot_index++;

      if (slot_index == mark_clock_stop) begin
        // clock and lanes stop, the clock monitor resets the sensor domain
        clock_running = 1'b0;
        lane_bits = '0;
        #20_000_000;
        slot_index = mark_clock_resume;
        clock_running = 1'b1;
      end
    end
    #2_000_000;
    finish_test();
  end

  // CORE CLOCK AND RESETS
  // Each domain has three copy resets from three synchronizers, as the reset
  // controller gives them, and a voted reset for the datapath.
  logic clk_core = 1'b0;
  logic rst_core_in = 1'b0;
  logic rst_sensor_in = 1'b0;
  logic clk_sensor;
  logic [2:0] rst_core_copy, rst_sensor_copy;
  logic rst_core, rst_sensor;

  for (genvar c = 0; c < 3; c++) begin : g_reset
    reset_sync u_core_sync (.clk(clk_core), .rst_in(rst_core_in), .rst_out(rst_core_copy[c]));
    reset_sync u_sensor_sync (.clk(clk_sensor), .rst_in(rst_sensor_in), .rst_out(rst_sensor_copy[c]));
  end

  assign rst_core   = (rst_core_copy[0] & rst_core_copy[1]) | (rst_core_copy[1] & rst_core_copy[2])
                      | (rst_core_copy[0] & rst_core_copy[2]);
  assign rst_sensor = (rst_sensor_copy[0] & rst_sensor_copy[1]) | (rst_sensor_copy[1] & rst_sensor_copy[2])
                      | (rst_sensor_copy[0] & rst_sensor_copy[2]);

  // power-on reset, asserted with an edge so that asynchronous resets act
  initial begin
    #1;
    rst_core_in   = 1'b1;
    rst_sensor_in = 1'b1;
  end

  always #(CORE_PS / 2) clk_core = ~clk_core;

  initial begin
    repeat (10) @(posedge clk_core);
    rst_core_in <= 1'b0;
  end

  // Released on clk_sensor once it has run for a while, as the clock monitor does.
  initial begin
    #5_000_000;
    repeat (4) @(posedge clk_sensor);
    rst_sensor_in <= 1'b0;
  end

  initial begin
    wait (slot_index == mark_clock_stop && !clock_running);
    #2_000_000;
    rst_sensor_in = 1'b1;
    wait (clock_running);
    #500_000;
    repeat (4) @(posedge clk_sensor);
    rst_sensor_in <= 1'b0;
  end

  initial begin
    wait (slot_index == mark_sensor_reset && mark_sensor_reset > 0);
    #1_700;
    rst_sensor_in = 1'b1;
    #300_000;
    @(posedge clk_sensor);
    rst_sensor_in <= 1'b0;
  end

  initial begin
    wait (slot_index == mark_core_reset);
    // asserted away from the checker's clock edge, as an asynchronous reset may be
    @(negedge clk_core);
    rst_core_in = 1'b1;
    @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    rst_core_in <= 1'b0;
  end

  // DEVICE UNDER TEST
  logic        px_valid, px_sol, px_eol;
  logic [11:0] px_tap_a, px_tap_b;
  logic [9:0]  px_col;
  logic [8:0]  px_row;
  logic        line_end, line_end_error;
  logic [8:0]  line_end_row;
  logic        hdr_valid, hdr_error;
  logic [2:0]  hdr_subframe;
  logic [11:0] hdr_frame;
  logic        rx_aligned;
  logic [2:0]  rx_aligned_copy;

  sensor_rx #(.IMAGE_ROWS(ROWS)) dut (
    .sen_clk(sen_clk), .sen_data(sen_data), .clk_sensor(clk_sensor), .rst_sensor(rst_sensor),
    .rst_sensor_copy(rst_sensor_copy), .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy(rst_core_copy),
    .px_valid(px_valid), .px_tap_a(px_tap_a), .px_tap_b(px_tap_b), .px_col(px_col),
    .px_row(px_row), .px_sol(px_sol), .px_eol(px_eol),
    .line_end(line_end), .line_end_row(line_end_row), .line_end_error(line_end_error),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame),
    .hdr_error(hdr_error), .rx_aligned(rx_aligned), .rx_aligned_copy(rx_aligned_copy)
  );

`ifdef LOCKSTEP
  // LOCKSTEP REFERENCE
  // lockstep.sh builds the receiver of another commit under renamed modules.
  // Both take the same pins and resets, and every port, the recovered clock
  // and the delay controls must agree at every edge. Upsets land in the
  // receiver under test only, so there rx_aligned_copy may show one copy
  // apart for a few cycles, which is counted but not a mismatch.
  logic        ref_clk_sensor;
  logic [2:0]  hdr_subframe_ref;
  logic [11:0] hdr_frame_ref;
  logic [62:0] ports, ref_ports;
  logic [23:0] ref_delay, delay_controls;
  longint      lockstep_edges = 0, lockstep_misses = 0, lockstep_copy_apart = 0;

  ref_sensor_rx #(.IMAGE_ROWS(ROWS)) u_reference (
    .sen_clk(sen_clk), .sen_data(sen_data), .clk_sensor(ref_clk_sensor), .rst_sensor(rst_sensor),
    .rst_sensor_copy(rst_sensor_copy), .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy(rst_core_copy),
    .px_valid(ref_ports[0]), .px_tap_a(ref_ports[12:1]), .px_tap_b(ref_ports[24:13]), .px_col(ref_ports[34:25]),
    .px_row(ref_ports[43:35]), .px_sol(ref_ports[44]), .px_eol(ref_ports[45]),
    .line_end(ref_ports[46]), .line_end_row(ref_ports[55:47]), .line_end_error(ref_ports[56]),
    .hdr_valid(ref_ports[57]), .hdr_subframe(hdr_subframe_ref), .hdr_frame(hdr_frame_ref),
    .hdr_error(ref_ports[58]), .rx_aligned(ref_ports[59]), .rx_aligned_copy(ref_ports[62:60])
  );

  assign ports = {rx_aligned_copy, rx_aligned, hdr_error, hdr_valid, line_end_error, line_end_row, line_end,
                  px_eol, px_sol, px_row, px_col, px_tap_b, px_tap_a, px_valid};
  assign delay_controls = {dut.delay_loadn, dut.delay_move, dut.delay_down};
  assign ref_delay      = {u_reference.delay_loadn, u_reference.delay_move, u_reference.delay_down};

  always @(posedge clk_core) begin
    lockstep_edges++;
    if (upset_mode != "" && ports[59:0] === ref_ports[59:0] && ports[62:60] !== ref_ports[62:60]
        && {hdr_subframe, hdr_frame} === {hdr_subframe_ref, hdr_frame_ref}) begin
      lockstep_copy_apart++;
    end else if (ports !== ref_ports || {hdr_subframe, hdr_frame} !== {hdr_subframe_ref, hdr_frame_ref}) begin
      lockstep_misses++;
      if (lockstep_misses <= 5)
        $display("FAIL %0t ps: lockstep ports %h %h against %h %h", $realtime, ports, {hdr_subframe, hdr_frame},
                 ref_ports, {hdr_subframe_ref, hdr_frame_ref});
    end
  end

  always @(clk_sensor or ref_clk_sensor) begin
    lockstep_edges++;
    #1;
    if (clk_sensor !== ref_clk_sensor) begin
      lockstep_misses++;
      if (lockstep_misses <= 5) $display("FAIL %0t ps: lockstep clk_sensor %b against %b", $realtime, clk_sensor,
                                         ref_clk_sensor);
    end
    if (delay_controls !== ref_delay) begin
      lockstep_misses++;
      if (lockstep_misses <= 5)
        $display("FAIL %0t ps: lockstep delay controls %h against %h", $realtime, delay_controls, ref_delay);
    end
  end
`endif

  // STREAM CHECKER
  bit in_subframe = 1'b0;
  int cur_frame, cur_sub, next_row, next_col;
  int last_header = -1;           // frame * 8 + subframe of the last header
  int pixels = 0, lines = 0, headers = 0, error_lines = 0;
  int rows_done [FRAMES][8];
  bit rst_core_q = 1'b1, rst_sensor_q = 1'b1;
  bit seen_reset_end = 1'b0;
  int since_reset = 0;
  realtime aligned_fall = -1.0, aligned_rise = -1.0;
  realtime last_line_end_f0s7 = -1.0;
  realtime frame1_header = -1.0;

  initial
    for (int f = 0; f < FRAMES; f++)
      for (int s = 0; s < 8; s++) rows_done[f][s] = 0;

  always @(posedge clk_core) begin
    // resets
    if ((rst_core || rst_sensor) && $realtime > 100_000) begin
      check(!px_valid && !line_end && !hdr_valid, "event delivered during a reset");
      in_subframe = 1'b0;
    end
    if ((rst_core_q && !rst_core) || (rst_sensor_q && !rst_sensor && !rst_core))
      seen_reset_end = 1'b1;
    else if (seen_reset_end) begin
      // the first cycle after a reset ends
      check(px_valid === 1'b0 && line_end === 1'b0 && hdr_valid === 1'b0,
            "output in the first cycle after a reset");
      seen_reset_end = 1'b0;
    end
    rst_core_q   = rst_core;
    rst_sensor_q = rst_sensor;

    if (!rst_core && !rst_sensor && $realtime > 300_000) begin
      // Icarus 13 gets $isunknown of a concatenation wrong, so the X test is a reduction.
      check((^{px_valid, line_end, hdr_valid, rx_aligned}) !== 1'bx, "unknown control output");
      check(!(px_valid && line_end) && !(px_valid && hdr_valid) && !(line_end && hdr_valid),
            "two events in one cycle");
    end

    if (rst_core || rst_sensor) since_reset = 0;
    else if (since_reset < 1000) since_reset++;
    if (rx_aligned === 1'b0 && aligned_fall < 0.0 && headers > 0 && since_reset > 10)
      aligned_fall = $realtime;
    if (rx_aligned === 1'b1 && aligned_fall > 0.0 && aligned_rise < 0.0) aligned_rise = $realtime;

    if (hdr_valid === 1'b1) begin
      int index;
      headers++;
      index = (hdr_frame - 100) * 8 + hdr_subframe;
      check(hdr_frame >= 100 && hdr_frame < 100 + FRAMES, "header frame counter");
      check(index > last_header, $sformatf("header order %0d after %0d", index, last_header));
      check(hdr_error === 1'b0, "header error flag");
      check(!in_subframe || next_col == 0, "header inside a line");
      last_header = index;
      cur_frame = hdr_frame - 100;
      cur_sub = hdr_subframe;
      next_row = 0;
      next_col = 0;
      in_subframe = 1'b1;
      if (cur_frame == 1 && cur_sub == 0) frame1_header = $realtime;
      $display("%0t ps: header frame %0d subframe %0d", $realtime, cur_frame, cur_sub);
      $fflush();
    end

    if (px_valid === 1'b1) begin
      logic [11:0] want_a, want_b;
      pixels++;
      check(in_subframe, "pixel outside a subframe");
      if (in_subframe) begin
        want_a = pixel_value(cur_frame, cur_sub, next_row, next_col, 0);
        want_b = pixel_value(cur_frame, cur_sub, next_row, next_col, 1);
        if (break_mode == "pixel" && cur_frame == 0 && cur_sub == 2 && next_row == 9 && next_col == 77)
          want_a = want_a ^ 12'h001;
        check(px_col == next_col && px_row == next_row,
              $sformatf("pixel position %0d,%0d wanted %0d,%0d", px_row, px_col, next_row, next_col));
        check(px_sol == (next_col == 0) && px_eol == (next_col == WIDTH - 1), "first or last flag");
        // a line with an error may carry any pixel values
        if (!expect_error[cur_frame][cur_sub][next_row])
          check(px_tap_a == want_a && px_tap_b == want_b,
                $sformatf("pixel value row %0d col %0d", next_row, next_col));
        next_col++;
      end
    end

    if (line_end === 1'b1) begin
      lines++;
      check(in_subframe && next_col == WIDTH, $sformatf("line end after %0d pixels", next_col));
      if (in_subframe) begin
        check(line_end_row == next_row, "line end row");
        check(line_end_error == expect_error[cur_frame][cur_sub][next_row],
              $sformatf("line error flag frame %0d subframe %0d row %0d", cur_frame, cur_sub, next_row));
        if (line_end_error) error_lines++;
        if (cur_frame == 0 && cur_sub == 7) last_line_end_f0s7 = $realtime;
        rows_done[cur_frame][cur_sub]++;
        next_row++;
        next_col = 0;
        if (next_row == ROWS) in_subframe = 1'b0;
      end
    end
  end

  // EYE CENTRE
  // After every training the sampling edge must sit at least 1 ns from the
  // data edges of every lane, given each lane's skew and its delay setting.
  function automatic int lane_tap(input int lane);
    case (lane)
      0: return dut.u_datapath.g_lane[0].u_lane.tap;
      1: return dut.u_datapath.g_lane[1].u_lane.tap;
      2: return dut.u_datapath.g_lane[2].u_lane.tap;
      3: return dut.u_datapath.g_lane[3].u_lane.tap;
      4: return dut.u_datapath.g_lane[4].u_lane.tap;
      5: return dut.u_datapath.g_lane[5].u_lane.tap;
      6: return dut.u_datapath.g_lane[6].u_lane.tap;
      default: return dut.u_datapath.g_lane[7].u_lane.tap;
    endcase
  endfunction

  int trainings = 0;

  always @(posedge rx_aligned) begin
    trainings++;
    for (int l = 0; l < 8; l++) begin
      real phase, margin;
      phase = skew_ps(l) + 200.0 + 25.0 * lane_tap(l);
      phase = phase - UI_PS * $floor(phase / UI_PS);
      margin = (phase < UI_PS - phase) ? phase : UI_PS - phase;
      check(margin >= 1000.0, $sformatf("training %0d: lane %0d samples %0.0f ps from a data edge",
                                        trainings, l, margin));
    end
  end

  // the pixel FIFO never overflows; a write into a FIFO held in reset is dropped on purpose
  always @(posedge clk_sensor)
    if (dut.u_datapath.fifo_write && dut.u_datapath.fifo_full && !dut.u_datapath.u_fifo.wr_rst_all)
      check(1'b0, "pixel FIFO written while full");

  // UPSETS
  // One bit of one copy is flipped between clock edges, and every copy must
  // agree again within four cycles of the clock of the flipped state. A copy
  // reset also clears that copy's rx_aligned synchronizer in clk_core, which
  // refills within eight more core cycles. While the upsets run, no domain
  // reset and no fall of rx_aligned is allowed, and the delay codes must not
  // move. The pixel and line checks above run throughout.
  localparam int UPSETS = 18;

  logic [7:0]   lane_agree;
  logic         train_agree, aligned_agree;
  logic [255:0] delay_codes;
  bit           in_upsets = 1'b0;
  int           upsets_done = 0;

  for (genvar l = 0; l < 8; l++) begin : g_agree
    assign lane_agree[l] =
      dut.u_datapath.g_lane[l].u_lane.g_tmr[0].u_copy.state == dut.u_datapath.g_lane[l].u_lane.g_tmr[1].u_copy.state
      && dut.u_datapath.g_lane[l].u_lane.g_tmr[0].u_copy.state == dut.u_datapath.g_lane[l].u_lane.g_tmr[2].u_copy.state;
    assign delay_codes[32*l +: 32] = dut.g_pin[l].u_delay.code;
  end

  assign train_agree = dut.u_datapath.u_deframe.g_tmr[0].u_copy.state == dut.u_datapath.u_deframe.g_tmr[1].u_copy.state
                       && dut.u_datapath.u_deframe.g_tmr[0].u_copy.state == dut.u_datapath.u_deframe.g_tmr[2].u_copy.state;
  assign aligned_agree = rx_aligned_copy == 3'b000 || rx_aligned_copy == 3'b111;

  // name, and whether the flipped state is in clk_core
  function automatic string upset_name(input int k);
    case (k)
      0:  return "lane 2 copy 1 word offset low bit";
      1:  return "lane 2 copy 1 word offset high bit";
      2:  return "lane 5 copy 0 delay code";
      3:  return "lane 6 copy 2 search state";
      4:  return "lane 1 copy 0 delay step";
      5:  return "lane 0 copy 2 locked";
      6:  return "lane 4 copy 1 eye target";
      7:  return "deskew copy 1 lane 7 skew";
      8:  return "training copy 0 state";
      9:  return "training copy 2 word slot";
      10: return "training copy 1 aligned";
      11: return "training copy 0 retrain";
      12: return "sensor reset synchronizer copy 1 first flop";
      13: return "sensor reset synchronizer copy 2 last flop";
      14: return "core reset synchronizer copy 0 first flop";
      15: return "rx_aligned synchronizer copy 1";
      16: return "pixel FIFO hold synchronizer copy 0 last flop";
      default: return "unpack reset synchronizer copy 2 first flop";
    endcase
  endfunction

  task automatic flip(input int k, input bit both);
    case (k)
      0: begin
        dut.u_datapath.g_lane[2].u_lane.g_tmr[1].u_copy.state[4] = !dut.u_datapath.g_lane[2].u_lane.g_tmr[1].u_copy.state[4];
        if (both)
          dut.u_datapath.g_lane[2].u_lane.g_tmr[2].u_copy.state[4] = !dut.u_datapath.g_lane[2].u_lane.g_tmr[2].u_copy.state[4];
      end
      1:  dut.u_datapath.g_lane[2].u_lane.g_tmr[1].u_copy.state[5]  = !dut.u_datapath.g_lane[2].u_lane.g_tmr[1].u_copy.state[5];
      2:  dut.u_datapath.g_lane[5].u_lane.g_tmr[0].u_copy.state[10] = !dut.u_datapath.g_lane[5].u_lane.g_tmr[0].u_copy.state[10];
      3:  dut.u_datapath.g_lane[6].u_lane.g_tmr[2].u_copy.state[23] = !dut.u_datapath.g_lane[6].u_lane.g_tmr[2].u_copy.state[23];
      4:  dut.u_datapath.g_lane[1].u_lane.g_tmr[0].u_copy.state[1]  = !dut.u_datapath.g_lane[1].u_lane.g_tmr[0].u_copy.state[1];
      5:  dut.u_datapath.g_lane[0].u_lane.g_tmr[2].u_copy.state[3]  = !dut.u_datapath.g_lane[0].u_lane.g_tmr[2].u_copy.state[3];
      6:  dut.u_datapath.g_lane[4].u_lane.g_tmr[1].u_copy.state[18] = !dut.u_datapath.g_lane[4].u_lane.g_tmr[1].u_copy.state[18];
      7:  dut.u_datapath.u_deframe.g_tmr[1].u_copy.state[14] = !dut.u_datapath.u_deframe.g_tmr[1].u_copy.state[14];
      8:  dut.u_datapath.u_deframe.g_tmr[0].u_copy.state[22] = !dut.u_datapath.u_deframe.g_tmr[0].u_copy.state[22];
      9:  dut.u_datapath.u_deframe.g_tmr[2].u_copy.state[23] = !dut.u_datapath.u_deframe.g_tmr[2].u_copy.state[23];
      10: dut.u_datapath.u_deframe.g_tmr[1].u_copy.state[16] = !dut.u_datapath.u_deframe.g_tmr[1].u_copy.state[16];
      11: dut.u_datapath.u_deframe.g_tmr[0].u_copy.state[20] = !dut.u_datapath.u_deframe.g_tmr[0].u_copy.state[20];
      12: g_reset[1].u_sensor_sync.stage[0] = !g_reset[1].u_sensor_sync.stage[0];
      13: g_reset[2].u_sensor_sync.stage[2] = !g_reset[2].u_sensor_sync.stage[2];
      14: g_reset[0].u_core_sync.stage[0] = !g_reset[0].u_core_sync.stage[0];
      15: dut.u_datapath.g_tmr[1].u_aligned.stage[0] = !dut.u_datapath.g_tmr[1].u_aligned.stage[0];
      16: dut.u_datapath.g_tmr[0].u_core_reset.stage[2] = !dut.u_datapath.g_tmr[0].u_core_reset.stage[2];
      default: dut.u_datapath.g_tmr[2].u_sensor_reset.stage[0] = !dut.u_datapath.g_tmr[2].u_sensor_reset.stage[0];
    endcase
  endtask

  // Four more upsets land in the lane search control and the training control
  // after power-up, before the lanes lock. The eye-centre and training-count
  // checks cover their outcome.
  localparam int TRAINING_UPSETS = 4;
  int training_upsets_done = 0;

  initial begin
    wait (upset_single);
    for (int k = 0; k < TRAINING_UPSETS; k++) begin
      wait (slot_index >= 1200 + 150 * k);
      @(negedge clk_sensor);
      case (k)
        0: dut.u_datapath.g_lane[3].u_lane.g_tmr[2].u_copy.state[9]  = !dut.u_datapath.g_lane[3].u_lane.g_tmr[2].u_copy.state[9];
        1: dut.u_datapath.g_lane[6].u_lane.g_tmr[0].u_copy.state[2]  = !dut.u_datapath.g_lane[6].u_lane.g_tmr[0].u_copy.state[2];
        2: dut.u_datapath.g_lane[1].u_lane.g_tmr[1].u_copy.state[24] = !dut.u_datapath.g_lane[1].u_lane.g_tmr[1].u_copy.state[24];
        default: dut.u_datapath.u_deframe.g_tmr[1].u_copy.state[21] = !dut.u_datapath.u_deframe.g_tmr[1].u_copy.state[21];
      endcase
      repeat (4) @(posedge clk_sensor);
      #1;
      check(lane_agree == 8'hFF && train_agree, $sformatf("copies agree 4 cycles after training upset %0d", k));
      training_upsets_done++;
    end
  end

  initial begin
    logic [255:0] codes_before;
    wait (upset_traffic && mark_upsets > 0);
    wait (slot_index == mark_upsets);
    in_upsets = 1'b1;
    codes_before = delay_codes;
    check(rx_aligned === 1'b1 && lane_agree == 8'hFF && train_agree && aligned_agree,
          "copies agree and lanes aligned before the upsets");
    for (int k = 0; k < (upset_mode == "double" ? 1 : UPSETS); k++) begin
      bit core_side;
      core_side = k == 14 || k == 15 || k == 17;
      wait (slot_index >= mark_upsets + 120 * k);
      if (core_side) @(negedge clk_core);
      else           @(negedge clk_sensor);
      flip(k, upset_mode == "double");
      if (core_side) repeat (4) @(posedge clk_core);
      else           repeat (4) @(posedge clk_sensor);
      #1;
      check(lane_agree == 8'hFF && train_agree, $sformatf("copies agree 4 cycles after upset of %s", upset_name(k)));
      if (k == 15)
        check(aligned_agree, $sformatf("rx_aligned copies agree 4 cycles after upset of %s", upset_name(k)));
      repeat (8) @(posedge clk_core);
      #1;
      check(aligned_agree, $sformatf("rx_aligned copies agree after upset of %s", upset_name(k)));
      upsets_done++;
    end
    check(delay_codes == codes_before, "delay codes unchanged by the upsets");
    in_upsets = 1'b0;
    $display("%0d upsets injected", upsets_done);
  end

  // SEARCH UPSET
  // The bad-step count of the lane 2 search engine is raised past its limit
  // while the eye is picked, so the copies reject this training result. The
  // lane must search again, and the eye-centre check covers its new setting.
  bit search_upset_done = 1'b0;
  bit search_restarted = 1'b0;

  initial begin
    wait (upset_search);
    wait (dut.u_datapath.g_lane[2].u_lane.step == sensor_lane_pkg::S_PICK);
    @(negedge clk_sensor);
    dut.u_datapath.g_lane[2].u_lane.u_search.bad_taps[6] = !dut.u_datapath.g_lane[2].u_lane.u_search.bad_taps[6];
    search_upset_done = 1'b1;
    $display("%0t ps: search upset in lane 2", $realtime);
    wait (dut.u_datapath.g_lane[2].u_lane.step != sensor_lane_pkg::S_PICK);
    search_restarted = dut.u_datapath.g_lane[2].u_lane.step == sensor_lane_pkg::S_LOAD;
    check(search_restarted, "lane 2 searches again after the search upset");
    check(rx_aligned !== 1'b1, "rx_aligned stays low while lane 2 searches again");
    wait (dut.u_datapath.g_lane[2].u_lane.locked_copy == 3'b111);
    $display("%0t ps: lane 2 locked after the search upset", $realtime);
  end

  always @(posedge clk_core)
    if (in_upsets) begin
      check(!rst_core && !rst_sensor, "domain reset during the upsets");
      check(rx_aligned === 1'b1, "rx_aligned fell during the upsets");
    end

  task automatic finish_test();
    for (int f = 0; f < FRAMES; f++)
      for (int s = 0; s < 8; s++)
        if (expect_complete[f][s])
          check(rows_done[f][s] == ROWS,
                $sformatf("frame %0d subframe %0d delivered %0d rows", f, s, rows_done[f][s]));
    check(aligned_fall > last_line_end_f0s7 && last_line_end_f0s7 > 0.0,
          "training only after the last line of subframe 7");
    check(aligned_rise > aligned_fall && aligned_rise < frame1_header && frame1_header > 0.0,
          "training finished before the next subframe 0");
    check(error_lines == 7, $sformatf("%0d lines flagged, 7 injected", error_lines));
    // power-up, the error burst, the lost clock and the sensor reset train;
    // the core reset drops rx_aligned for a moment without training
    check(trainings == 5, $sformatf("rx_aligned rose %0d times, 5 expected", trainings));
    if (upset_mode == "single") begin
      check(upsets_done == UPSETS, $sformatf("%0d of %0d upsets injected", upsets_done, UPSETS));
      check(training_upsets_done == TRAINING_UPSETS,
            $sformatf("%0d of %0d training upsets injected", training_upsets_done, TRAINING_UPSETS));
    end
    if (upset_mode == "search")
      check(search_upset_done && search_restarted, "search upset injected and training repeated");
    $display("pixels %0d, lines %0d, headers %0d, flagged lines %0d", pixels, lines, headers, error_lines);
    $display("delay steps %0d %0d %0d %0d %0d %0d %0d %0d, word skews %0d %0d %0d %0d %0d %0d %0d %0d",
             dut.u_datapath.g_lane[0].u_lane.tap, dut.u_datapath.g_lane[1].u_lane.tap,
             dut.u_datapath.g_lane[2].u_lane.tap, dut.u_datapath.g_lane[3].u_lane.tap,
             dut.u_datapath.g_lane[4].u_lane.tap, dut.u_datapath.g_lane[5].u_lane.tap,
             dut.u_datapath.g_lane[6].u_lane.tap, dut.u_datapath.g_lane[7].u_lane.tap,
             dut.u_datapath.u_deframe.skew[0], dut.u_datapath.u_deframe.skew[1],
             dut.u_datapath.u_deframe.skew[2], dut.u_datapath.u_deframe.skew[3],
             dut.u_datapath.u_deframe.skew[4], dut.u_datapath.u_deframe.skew[5],
             dut.u_datapath.u_deframe.skew[6], dut.u_datapath.u_deframe.skew[7]);
    $display("rx_aligned fell at %0t, rose at %0t, frame 1 header at %0t", aligned_fall, aligned_rise,
             frame1_header);
`ifdef LOCKSTEP
    $display("lockstep: %0d edges, %0d mismatches", lockstep_edges, lockstep_misses);
    if (upset_mode != "") $display("lockstep: rx_aligned_copy apart at %0d core edges", lockstep_copy_apart);
    check(lockstep_misses == 0 && lockstep_edges > 0, "lockstep with the reference");
`endif
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sensor_rx testbench failed");
    $finish;
  endtask

  // A stuck receiver must not hang the run.
  initial begin
    #12_000_000_000;
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "sensor_rx testbench timed out");
  end
endmodule
