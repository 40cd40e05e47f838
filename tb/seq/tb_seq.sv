`timescale 1ns/1ps
// Frame sequencer, back-end control and register file in a scripted sensor, warp and link environment.
module tb_seq;
  localparam int ROWS      = 32;
  localparam int SF_PERIOD = 800;     // core cycles between subframe headers
  localparam int FE_WD     = 1600;    // two subframe periods
  localparam int BE_WD     = 6900;    // sys cycles, 45 ms scaled to this subframe period
  localparam int ROW_CORE  = 10;      // core cycles per difference row written
  localparam int ROW_SYS   = 80;      // sys cycles per row read and sent
  localparam int TRAILER   = 12;      // sys cycles from frame end to frame done
  localparam int DRAIN     = 6;       // sys cycles to drain a dropped or abandoned frame

  typedef struct packed {
    logic [11:0] sat_level;
    logic [23:0] ishift;
    logic [16:0] tex_threshold;
    logic [15:0] ur1;
    logic [15:0] ur2;
    logic [2:0]  n1;
    logic [2:0]  n2;
    logic [4:0]  w1;
    logic [3:0]  ashift;
    logic [3:0]  eshift;
    logic        tap_bank;
    logic        wig_bank;
  } reg_set_t;

  localparam reg_set_t RESET_SET = '{sat_level: 12'd4094, ishift: {8{3'd5}}, tex_threshold: 17'd2048,
                                     ur1: 16'd14990, ur2: 16'd19986, n1: 3'd4, n2: 3'd3, w1: 5'd10,
                                     ashift: 4'd4, eshift: 4'd2, tap_bank: 1'b0, wig_bank: 1'b0};

  // CLOCKS
  // Unrelated periods, each wandering by up to 0.3 %.
  logic clk_core = 1'b0, clk_sys = 1'b0, clk_sensor = 1'b0, clk_io = 1'b0;
  bit   sensor_run = 1'b1;
  real  core_drift = 0.0, sys_drift = 0.0, sensor_drift = 0.0, io_drift = 0.0;

  function automatic real wander(real drift);
    real next = drift + real'(int'($urandom_range(0, 2000)) - 1000) * 1.5e-6;
    if (next > 0.003) next = 0.003;
    if (next < -0.003) next = -0.003;
    return next;
  endfunction

  initial begin
    #1.3;
    forever begin
      core_drift = wander(core_drift);
      #(4.0 * (1.0 + core_drift)) clk_core = 1'b1;
      #(4.0 * (1.0 + core_drift)) clk_core = 1'b0;
    end
  end

  initial begin
    #2.9;
    forever begin
      sys_drift = wander(sys_drift);
      #(5.0 * (1.0 + sys_drift)) clk_sys = 1'b1;
      #(5.0 * (1.0 + sys_drift)) clk_sys = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      sensor_drift = wander(sensor_drift);
      #(6.665 * (1.0 + sensor_drift)) if (sensor_run) clk_sensor = 1'b1;
      #(6.665 * (1.0 + sensor_drift)) clk_sensor = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      io_drift = wander(io_drift);
      #(6.667 * (1.0 + io_drift)) clk_io = 1'b1;
      #(6.667 * (1.0 + io_drift)) clk_io = 1'b0;
    end
  end

  // DESIGN UNDER TEST
  logic        pll_a_lock = 1'b1, pll_b_lock = 1'b1;   // dropped at the first restart, so the resets see an edge
  bit          armed = 1'b0;
  logic        rst_sys, rst_core, rst_io, rst_sensor, sensor_lost_sys, sensor_lost_core;

  // A reset of core or sys alone is added to the controller's output, asserted
  // at any instant and released just after an edge, as reset_sync does.
  logic        core_reset_alone = 1'b0, sys_reset_alone = 1'b0;
  wire         rst_core_dut = rst_core || core_reset_alone;
  wire         rst_sys_dut  = rst_sys || sys_reset_alone;

  logic        reg_wr_en = 1'b0, reg_wr_open = 1'b0;
  logic [17:0] reg_wr_addr = '0;
  logic [31:0] reg_wr_data = '0;
  logic        scrub_enable, sensor_enable, trigger_enable;
  logic [31:0] trigger_period;
  logic [9:0]  wig_wr_addr;
  logic [15:0] wig_wr_data;
  logic        wig_wr_en;
  reg_set_t    shadow;
  logic        tbl_wr_en;
  logic [12:0] tbl_wr_addr;
  logic [11:0] tbl_wr_data;

  logic        hdr_valid = 1'b0, hdr_error = 1'b0;
  logic [2:0]  hdr_subframe = '0;
  logic [11:0] hdr_frame = '0;
  logic        rx_aligned = 1'b0;
  logic [8:0]  warp_rows_done = '0;
  logic        warp_sf_done = 1'b0, warp_overrun = 1'b0;
  logic        fe_line_error = 1'b0;
  logic [2:0]  fe_single_add = '0, fe_double_add = '0;

  logic        fe_sf_start, fe_abort, fe_ref_buf, fe_diff_buf, fe_diff_buf_owned, fe_watchdog;
  logic [2:0]  fe_subframe, desc_ishift;
  logic [11:0] desc_sat_level;
  logic [23:0] desc_ishift_all;
  logic [16:0] desc_tex_threshold;
  logic        desc_tap_bank;
  logic [15:0] fe_frames_done, fe_frames_aborted;

  logic        link_up = 1'b0;
  logic        be_start, be_buf, be_cut, be_done, be_watchdog, fe_frame_start_sys;
  logic [15:0] be_frame_no, be_ur1, be_ur2, be_line_errors, be_fe_single, be_fe_double;
  logic [7:0]  be_sensor_frame;
  logic [2:0]  be_n1, be_n2;
  logic [4:0]  be_w1;
  logic [3:0]  be_ashift, be_eshift;
  logic        be_wig_bank;
  logic [9:0]  be_rows_ready;

  logic [15:0] phase_single_count = 16'd7, phase_double_count = 16'd2;
  logic        pu_start, pu_cut, pu_done = 1'b0;
  logic        lk_frame_start, lk_frame_end, lk_cut, lk_frame_done = 1'b0;
  logic [15:0] lk_line_errors, lk_err_single, lk_err_double;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] rst_sys_copy, rst_core_copy, rst_io_copy, rst_sensor_copy, sensor_lost_sys_copy, sensor_lost_core_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_ctrl u_resets (
    .clk_sys(clk_sys), .clk_core(clk_core), .clk_io(clk_io), .clk_sensor(clk_sensor),
    .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
    .rst_sys(rst_sys), .rst_core(rst_core), .rst_io(rst_io), .rst_sensor(rst_sensor),
    .sensor_lost_sys(sensor_lost_sys), .sensor_lost_core(sensor_lost_core),
    .rst_sys_copy(rst_sys_copy), .rst_core_copy(rst_core_copy), .rst_io_copy(rst_io_copy),
    .rst_sensor_copy(rst_sensor_copy), .sensor_lost_sys_copy(sensor_lost_sys_copy),
    .sensor_lost_core_copy(sensor_lost_core_copy)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic        fe_diff_buf_writable;    // the environment's warp follows its own rule
  logic [31:0] reg_rd_data;             // read port not used by these cases
  logic        reg_rd_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // table read ports, left unanswered here
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rf_wig_rd_en, rf_tbl_rd_en;
  logic [9:0]  rf_wig_rd_addr;
  logic [12:0] rf_tbl_rd_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  regfile u_regs (
    .clk_sys(clk_sys), .rst_sys(rst_sys_dut), .clk_core(clk_core), .rst_core(rst_core_dut),
    .rst_sys_copy({3{rst_sys_dut}}), .rst_core_copy({3{rst_core_dut}}),
    .wig_rd_en(rf_wig_rd_en), .wig_rd_addr(rf_wig_rd_addr), .wig_rd_valid(1'b0), .wig_rd_data(16'd0), .wig_rd_error(1'b0),
    .core_tbl_rd_en(rf_tbl_rd_en), .core_tbl_rd_addr(rf_tbl_rd_addr), .core_tbl_rd_valid(1'b0), .core_tbl_rd_data(12'd0),
    .core_tbl_rd_error(1'b0), .core_tap_corrected(1'b0), .core_tap_double(1'b0), .core_lb_corrected(1'b0),
    .core_lb_double(1'b0), .core_mt_corrected(1'b0), .core_mt_double(1'b0),
    .core_delay_corrected_count(16'd0), .core_delay_double_count(16'd0),
    .core_tap_refused(1'b0), .rob_corrected(1'b0), .rob_double(1'b0), .wig_corrected(3'd0),
    .wig_double(4'd0), .wig_refused(1'b0), .sdram_corrected_count(16'd0), .sdram_double_count(16'd0),
    .trailer_end(1'b0), .trailer_line_errors(16'd0), .trailer_single(16'd0), .trailer_double(16'd0),
    .wr_en(reg_wr_en), .wr_addr(reg_wr_addr), .wr_data(reg_wr_data), .wr_open(reg_wr_open),
    .rd_en(1'b0), .rd_addr('0), .rd_data(reg_rd_data), .rd_valid(reg_rd_valid),
    .scrub_enable(scrub_enable), .sensor_enable(sensor_enable), .trigger_enable(trigger_enable),
    .trigger_period(trigger_period),
    .wig_wr_addr(wig_wr_addr), .wig_wr_data(wig_wr_data), .wig_wr_en(wig_wr_en),
    .core_sat_level(shadow.sat_level), .core_ishift(shadow.ishift), .core_tex_threshold(shadow.tex_threshold),
    .core_ur1(shadow.ur1), .core_ur2(shadow.ur2), .core_n1(shadow.n1), .core_n2(shadow.n2),
    .core_w1(shadow.w1), .core_ashift(shadow.ashift), .core_eshift(shadow.eshift),
    .core_tap_bank(shadow.tap_bank), .core_wig_bank(shadow.wig_bank),
    .core_tbl_wr_en(tbl_wr_en), .core_tbl_wr_addr(tbl_wr_addr), .core_tbl_wr_data(tbl_wr_data)
  );

  frame_seq #(.IMAGE_ROWS(ROWS), .WATCHDOG_CYCLES(FE_WD)) u_seq (
    .clk_core(clk_core), .rst_core(rst_core_dut), .rst_core_copy({3{rst_core_dut}}),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame), .hdr_error(hdr_error),
    .rx_aligned(rx_aligned), .sensor_lost_core(sensor_lost_core),
    .warp_rows_done(warp_rows_done), .warp_sf_done(warp_sf_done), .warp_overrun(warp_overrun),
    .fe_line_error(fe_line_error), .fe_single_add(fe_single_add), .fe_double_add(fe_double_add),
    .core_sat_level(shadow.sat_level), .core_ishift(shadow.ishift), .core_tex_threshold(shadow.tex_threshold),
    .core_ur1(shadow.ur1), .core_ur2(shadow.ur2), .core_n1(shadow.n1), .core_n2(shadow.n2),
    .core_w1(shadow.w1), .core_ashift(shadow.ashift), .core_eshift(shadow.eshift),
    .core_tap_bank(shadow.tap_bank), .core_wig_bank(shadow.wig_bank),
    .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort), .fe_ref_buf(fe_ref_buf),
    .fe_diff_buf(fe_diff_buf), .fe_diff_buf_owned(fe_diff_buf_owned), .fe_diff_buf_writable(fe_diff_buf_writable),
    .desc_sat_level(desc_sat_level), .desc_ishift(desc_ishift), .desc_ishift_all(desc_ishift_all),
    .desc_tex_threshold(desc_tex_threshold), .desc_tap_bank(desc_tap_bank),
    .fe_frames_done(fe_frames_done), .fe_frames_aborted(fe_frames_aborted), .fe_watchdog(fe_watchdog),
    .clk_sys(clk_sys), .rst_sys(rst_sys_dut), .rst_sys_copy({3{rst_sys_dut}}), .link_up(link_up), .be_done(be_done),
    .be_start(be_start), .be_buf(be_buf), .be_frame_no(be_frame_no), .be_sensor_frame(be_sensor_frame),
    .be_ur1(be_ur1), .be_ur2(be_ur2), .be_n1(be_n1), .be_n2(be_n2), .be_w1(be_w1),
    .be_ashift(be_ashift), .be_eshift(be_eshift), .be_wig_bank(be_wig_bank),
    .be_rows_ready(be_rows_ready), .be_line_errors(be_line_errors), .be_fe_single(be_fe_single),
    .be_fe_double(be_fe_double), .be_cut(be_cut), .fe_frame_start_sys(fe_frame_start_sys)
  );

  backend_ctrl #(.WATCHDOG_CYCLES(BE_WD)) u_backend (
    .clk(clk_sys), .rst(rst_sys_dut), .rst_copy({3{rst_sys_dut}}),
    .be_start(be_start), .be_cut(be_cut), .link_up(link_up), .be_done(be_done), .be_watchdog(be_watchdog),
    .be_line_errors(be_line_errors), .be_fe_single(be_fe_single), .be_fe_double(be_fe_double),
    .phase_single_count(phase_single_count), .phase_double_count(phase_double_count),
    .pu_start(pu_start), .pu_cut(pu_cut), .pu_done(pu_done),
    .lk_frame_start(lk_frame_start), .lk_frame_end(lk_frame_end), .lk_cut(lk_cut),
    .lk_line_errors(lk_line_errors), .lk_err_single(lk_err_single), .lk_err_double(lk_err_double),
    .lk_frame_done(lk_frame_done)
  );

  // RESULTS
  string case_name = "";
  bit    break_mode = 1'b0;
  string monitor_break = "";     // corrupts the environment so that one monitor must fire
  int    errors = 0;

  // Messages from the monitors stop after 20; the closing checks of a case
  // always print.
  bit    closing = 1'b0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20 || closing) $display("%s: %s at %0t", case_name, text, $time);
  endtask

  task automatic expect_that(bit condition, string text);
    if (!condition) fail(text);
  endtask

  // REGISTER MODEL
  // Every set the registers pass through, in write order. The core shadow
  // may only show one of these sets, never go back, and never mix two.
  reg_set_t    reg_sets [$];
  int          shadow_index = 0;
  logic        model_scrub = 1'b1, model_sensor = 1'b1, model_trigger = 1'b1;
  logic [31:0] model_period = 32'd3_333_333;

  function automatic reg_set_t apply_write(reg_set_t set, logic [17:0] addr, logic [31:0] data);
    reg_set_t next = set;
    if (addr[17:16] != 2'b00 || addr[15:8] != 8'h00) return next;
    case (addr[7:0])
      8'h08: next.sat_level = data[11:0];
      8'h0C: next.ishift = data[23:0];
      8'h10: next.tex_threshold = data[16:0];
      8'h14: begin
        next.ur1 = data[15:0];
        next.ur2 = data[31:16];
      end
      8'h18: begin
        next.n1 = data[2:0];
        next.n2 = data[6:4];
        next.w1 = data[12:8];
        next.ashift = data[19:16];
        next.eshift = data[23:20];
      end
      8'h1C: begin
        next.tap_bank = data[0];
        next.wig_bank = data[1];
      end
      default: ;
    endcase
    return next;
  endfunction

  // A write that follows another at once keeps wr_en high, so bursts of
  // back-to-back writes reach the register file.
  realtime write_end_time = -1.0;

  task automatic reg_write(logic [17:0] addr, logic [31:0] data, bit logged = 1'b1);
    if ($realtime != write_end_time) begin
      @(posedge clk_sys);
      #1;
    end
    reg_wr_en = 1'b1;
    reg_wr_addr = addr;
    reg_wr_data = data;
    @(posedge clk_sys);
    #1;
    reg_wr_en = 1'b0;
    write_end_time = $realtime;
    if (!logged) return;
    reg_sets.push_back(apply_write(reg_sets[reg_sets.size() - 1], addr, data));
    if (addr[17:8] == 10'h000 && addr[7:0] == 8'h04) {model_trigger, model_sensor, model_scrub} = data[2:0];
    if (addr[17:8] == 10'h000 && addr[7:0] == 8'h20) model_period = data;
    if (addr[17:16] == 2'b01) table_expected.push_back({addr[14:2], data[11:0]});
    if (addr[17:16] == 2'b10) wig_expected.push_back({addr[11:2], data[15:0]});
  endtask

  // ENVIRONMENT STATE
  typedef struct {
    int       attempt;
    int       buf_index;
    int       ref_buf;
    int       frame_no;
    int       sensor_frame;
    reg_set_t desc;
    realtime  start_time;
    realtime  handed_time;
    bit       handed;
    bit       link_was_down;
    bit       aborted;
    realtime  abort_time;
    bit       started;
    bit       owned_at_start;
  } frame_t;

  frame_t    frames [$];           // every front-end frame start, in order
  int        current = -1;         // index into frames of the running front-end frame
  int        completed = 0;
  int        subframe_seen = 0;
  int        core_count = 0, sys_count = 0;
  realtime   abort_times [$];
  int        abort_cycles [$], header_cycles [$], be_watchdog_cycles [$];
  realtime   fe_watchdog_times [$];
  realtime   header_times [$];
  int        sensor_counter = 32'h3F8;
  int        fe_done_seen = 0, fe_aborted_seen = 0;
  int        starts_to_sys = 0;

  int        tag [2][8][ROWS];
  int        rows7 [2];
  int        rows7_attempt [2];
  bit        hold_final = 1'b0;
  bit        hold_headers = 1'b0;
  realtime   sf7_done_time [$];
  int        gated_cycles = 0;

  // Back-end log
  typedef struct {
    int      frame_no;
    int      buf_index;
    int      attempt;
    realtime time_start;
    int      cycle_start;
  } start_t;

  typedef struct {
    int frame_no;
    bit cut;
    int rows;
    int line_errors;
    int single;
    int double_errors;
  } trailer_t;

  start_t    be_starts [$];
  trailer_t  trailers [$];
  int        dropped [$];
  int        abandoned [$];
  int        headers_sent [$];
  realtime   lk_cut_times [$];
  realtime   be_cut_times [$];
  realtime   be_watchdog_times [$];
  realtime   be_done_times [$];
  realtime   pu_cut_times [$];
  int        be_frame = -1;        // index into frames of the back-end frame in flight
  bit        pu_active = 1'b0;
  int        pu_buf = 0, pu_attempt = -1, pu_row = 0, pu_rows_read = 0;
  realtime   first_read_time [int];
  bit        credit_hold = 1'b0;
  int        row_slowdown = 1;     // credits arrive this many times slower than the link pace
  bit        core_reset_in_frame = 1'b0;
  int        shadow_grace = 0;
  bit        zero_shadow_seen = 1'b0;
  int        owned_reported = -1, overwrite_reported = -1;

  // SDRAM clients refuse transfers from a sys reset until the controller has
  // initialized, here 8 us, which is longer than a subframe period.
  bit        sdram_ready = 1'b1;
  localparam realtime SDRAM_INIT = 8us;

  initial forever begin
    @(posedge sys_reset_alone);
    sdram_ready = 1'b0;
    @(negedge sys_reset_alone);
    #(SDRAM_INIT);
    sdram_ready = 1'b1;
  end

  // SENSOR AND ALIGNMENT
  // rx_aligned falls 10 core cycles after the sensor domain is reset or the
  // lanes lose alignment, and returns 100 cycles after both are good again.
  bit align_kill = 1'b0;

  initial begin
    static int good = 0, bad = 0;
    forever begin
      @(posedge clk_core);
      #1;
      if (rst_sensor || align_kill) begin
        good = 0;
        bad++;
        if (bad >= 10) rx_aligned = 1'b0;
      end else begin
        bad = 0;
        good++;
        if (good >= 100) rx_aligned = 1'b1;
      end
    end
  end

  task automatic core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic sys_cycles(int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  // A header line from the sensor. The warp sees the new subframe with the
  // header, so its row count restarts at zero in the same cycle.
  task automatic send_header(int subframe, bit error = 1'b0, bit forced = 1'b0);
    @(posedge clk_core);
    #1;
    if (!forced && (!rx_aligned || hold_headers)) return;
    if (subframe == 0) sensor_counter = (sensor_counter + 1) % 4096;
    hdr_valid = 1'b1;
    hdr_subframe = 3'(subframe);
    hdr_frame = 12'(sensor_counter);
    hdr_error = error;
    warp_rows_done = '0;
    header_times.push_back($realtime);
    header_cycles.push_back(core_count);
    @(posedge clk_core);
    #1;
    hdr_valid = 1'b0;
    hdr_error = 1'b0;
  endtask

  task automatic send_subframes(int first, int last);
    for (int s = first; s <= last; s++) begin
      send_header(s);
      core_cycles(SF_PERIOD - 2);
    end
  endtask

  task automatic send_frame();
    send_subframes(0, 7);
  endtask

  // FRONT-END MONITOR AND WARP
  // Samples the design at each core edge, before the edge updates it, and
  // drives the warp outputs 1 ns later.
  reg_set_t hdr_shadow;
  reg_set_t bad_shadow = '0;
  bit       hdr_seen = 1'b0;
  bit       owned_prev = 1'b0;
  logic     diff_buf_prev = 1'b0;
  realtime  owned_rise_times [$];
  int       owned_rise_buffers [$];
  logic [24:0] table_seen [$], table_expected [$];
  logic [25:0] wig_seen [$], wig_expected [$];

  initial begin
    static bit warp_active = 1'b0, warp_done_sent = 1'b0;
    static int warp_sf = 0, warp_row = 0, warp_wait = 0, warp_buf = 0, warp_attempt = -1;
    bit       done_next, overrun_next;
    static int last_subframe = 0;
    reg_set_t chosen;
    forever begin
      @(posedge clk_core);
      core_count++;
      done_next = 1'b0;
      overrun_next = 1'b0;
      if (rst_core_dut || !armed) begin
        warp_active = 1'b0;
        current = -1;
        fe_done_seen = 0;
        fe_aborted_seen = 0;
        completed = 0;
        shadow_grace = 12;
        if (armed) core_reset_in_frame = 1'b1;
        #1;
        warp_sf_done = 1'b0;
        warp_overrun = 1'b0;
        continue;
      end

      // Register shadow: one whole set at a time, in order. Just after a
      // reset of either side the handshake needs a few cycles to deliver.
      if (rst_sys_dut) shadow_grace = 12;
      if (shadow_grace > 0) begin
        shadow_grace--;
        if (shadow == '0) zero_shadow_seen = 1'b1;
      end else begin
        automatic int found = -1;
        for (int i = shadow_index; i < reg_sets.size(); i++)
          if (reg_sets[i] == shadow) begin
            found = i;
            break;
          end
        if (found < 0) begin
          if (shadow != bad_shadow)
            fail($sformatf("core register shadow %h is not a register set at or after set %0d", shadow, shadow_index));
          bad_shadow = shadow;
        end else shadow_index = found;
      end

      // Frame counters
      if (fe_frames_done != 16'(fe_done_seen)) begin
        expect_that(fe_frames_done == 16'(fe_done_seen + 1), "fe_frames_done jumped");
        expect_that(sf7_done_time.size() != 0 && $realtime - sf7_done_time[sf7_done_time.size() - 1] < 40.0,
                    "frame completed without the final difference write");
        expect_that(current >= 0, "frame completed with no frame running");
        fe_done_seen++;
        completed++;
        current = -1;
        warp_active = 1'b0;
      end

      if (fe_abort) begin
        abort_times.push_back($realtime);
        abort_cycles.push_back(core_count);
        fe_aborted_seen++;
        if (current < 0) fail("fe_abort with no frame running");
        else begin
          frames[current].aborted = 1'b1;
          frames[current].abort_time = $realtime;
        end
        current = -1;
        warp_active = 1'b0;
      end
      expect_that(fe_frames_aborted == 16'(fe_aborted_seen), "fe_frames_aborted differs from the aborts seen");

      if (fe_watchdog) fe_watchdog_times.push_back($realtime);

      if (hdr_valid && hdr_subframe == 3'd0) begin
        hdr_shadow = shadow;
        hdr_seen = 1'b1;
      end

      // Subframe starts
      if (fe_sf_start) begin
        if (fe_subframe == 3'd0) begin
          frame_t f;
          if (current >= 0) fail("frame start while a frame runs");
          f.attempt = frames.size();
          f.buf_index = int'(fe_diff_buf);
          f.ref_buf = int'(fe_ref_buf);
          f.frame_no = completed;
          f.sensor_frame = sensor_counter % 256;
          f.start_time = $realtime;
          f.handed = 1'b0;
          f.link_was_down = 1'b0;
          f.aborted = 1'b0;
          f.started = 1'b0;
          f.owned_at_start = fe_diff_buf_owned;
          // The descriptor is the set before or after the start edge, never a mixture.
          chosen = hdr_shadow;
          if (desc_sat_level != chosen.sat_level || desc_ishift_all != chosen.ishift ||
              desc_tex_threshold != chosen.tex_threshold || desc_tap_bank != chosen.tap_bank)
            chosen = shadow;
          if (!hdr_seen || desc_sat_level != chosen.sat_level || desc_ishift_all != chosen.ishift ||
              desc_tex_threshold != chosen.tex_threshold || desc_tap_bank != chosen.tap_bank)
            fail("front-end descriptor is not the register set of the frame start");
          f.desc = chosen;
          if (monitor_break == "desc" && f.attempt == 1) f.desc.ur1 = ~f.desc.ur1;
          frames.push_back(f);
          current = frames.size() - 1;
          last_subframe = 0;
        end else begin
          if (current < 0) fail($sformatf("subframe %0d started with no frame running", fe_subframe));
          else if (int'(fe_subframe) != last_subframe + 1)
            fail($sformatf("subframe %0d started after %0d", fe_subframe, last_subframe));
          last_subframe = int'(fe_subframe);
          if (fe_subframe == 3'd7 && current >= 0) begin
            frames[current].handed = !(monitor_break == "handover" && current == 1);
            frames[current].handed_time = $realtime;
            frames[current].link_was_down = !link_up;
          end
        end
        subframe_seen++;
        hdr_seen = 1'b0;
        if (current >= 0 && int'(fe_diff_buf) != frames[current].buf_index)
          fail("fe_diff_buf changed inside a frame");

        // The warp restarts at every accepted header; unfinished rows mean
        // the header came too early.
        if (warp_active && warp_row < ROWS) overrun_next = 1'b1;
        warp_active = current >= 0;
        warp_sf = int'(fe_subframe);
        warp_buf = int'(fe_diff_buf);
        warp_attempt = current >= 0 ? frames[current].attempt : -1;
        warp_row = 0;
        warp_wait = 16;
        warp_done_sent = 1'b0;
        if (warp_sf == 7) begin
          rows7[warp_buf] = 0;
          rows7_attempt[warp_buf] = warp_attempt;
        end
      end

      // Descriptor held for the whole frame
      if (current >= 0 && !fe_sf_start) begin
        expect_that(desc_sat_level == frames[current].desc.sat_level && desc_ishift_all == frames[current].desc.ishift &&
                    desc_tex_threshold == frames[current].desc.tex_threshold &&
                    desc_tap_bank == frames[current].desc.tap_bank, "front-end descriptor changed inside a frame");
        expect_that(desc_ishift == frames[current].desc.ishift[3 * fe_subframe +: 3],
                    "desc_ishift is not the subframe's field");
      end

      if (fe_diff_buf_owned && !owned_prev && fe_diff_buf == diff_buf_prev) begin
        owned_rise_times.push_back($realtime);
        owned_rise_buffers.push_back(int'(fe_diff_buf));
      end
      diff_buf_prev = fe_diff_buf;
      owned_prev = fe_diff_buf_owned;
      if (tbl_wr_en) table_seen.push_back({tbl_wr_addr, tbl_wr_data});

      // Buffer ownership: never claimed inside a frame while the back end still reads it
      if (current >= 0 && frames[current].handed == 1'b0 && fe_diff_buf_owned && pu_active &&
          pu_buf == int'(fe_diff_buf) && owned_reported != current) begin
        fail($sformatf("fe_diff_buf_owned high in frame attempt %0d while the back end reads buffer %0d",
                       current, fe_diff_buf));
        owned_reported = current;
      end

      // Warp rows
      if (warp_active && warp_row < ROWS) begin
        if (warp_wait > 0) warp_wait--;
        else if (!sdram_ready) warp_wait = 0;
        else if (warp_sf != 7 && !fe_diff_buf_owned && monitor_break != "ungated") gated_cycles++;
        else if (!(hold_final && warp_sf == 7 && warp_row >= ROWS / 2)) begin
          if (pu_active && pu_buf == warp_buf && pu_attempt != warp_attempt && overwrite_reported != warp_attempt) begin
            fail($sformatf("front end wrote buffer %0d row %0d subframe %0d while the back end reads it",
                           warp_buf, warp_row, warp_sf));
            overwrite_reported = warp_attempt;
          end
          tag[warp_buf][warp_sf][warp_row] = warp_attempt;
          if (monitor_break == "tags" && warp_attempt == 1 && warp_sf == 3 && warp_row == 5)
            tag[warp_buf][warp_sf][warp_row] = 0;
          warp_row++;
          if (warp_sf == 7) rows7[warp_buf] = warp_row - (monitor_break == "rows" ? 1 : 0);
          warp_wait = ROW_CORE - 1;
        end
      end else if (warp_active && !warp_done_sent) begin
        done_next = 1'b1;
        warp_done_sent = 1'b1;
        if (warp_sf == 7) sf7_done_time.push_back($realtime);
      end

      #1;
      if (warp_active) warp_rows_done = 9'(warp_row);
      warp_sf_done = done_next;
      warp_overrun = overrun_next;
    end
  end

  // BACK-END MONITOR, PHASE UNIT AND LINK
  bit link_open = 1'b0, link_cut_seen = 1'b0;
  int link_frame = 0;

  initial begin
    static int done_countdown = -1, cut_countdown = -1, row_timer = 0;
    static int last_ready = 0;
    static bit pu_done_next, frame_done_next, be_cut_prev = 1'b0;
    start_t  entry;
    forever begin
      @(posedge clk_sys);
      sys_count++;
      pu_done_next = 1'b0;
      frame_done_next = 1'b0;
      if (rst_sys_dut || !armed) begin
        pu_active = 1'b0;
        link_open = 1'b0;
        done_countdown = -1;
        cut_countdown = -1;
        be_frame = -1;
        be_cut_prev = 1'b0;
        #1;
        pu_done = 1'b0;
        lk_frame_done = 1'b0;
        continue;
      end

      // Sys register copies follow the writes
      expect_that(scrub_enable == model_scrub && sensor_enable == model_sensor &&
                  trigger_enable == model_trigger, "control register bits differ from the writes");
      expect_that(trigger_period == model_period, "trigger period differs from the writes");

      if (fe_frame_start_sys) starts_to_sys++;
      if (wig_wr_en) wig_seen.push_back({wig_wr_addr, wig_wr_data});
      if (be_watchdog) begin
        be_watchdog_times.push_back($realtime);
        be_watchdog_cycles.push_back(sys_count);
      end
      if (be_cut && !be_cut_prev) be_cut_times.push_back($realtime);
      be_cut_prev = be_cut;
      if (be_done) begin
        be_done_times.push_back($realtime);
        if (pu_active) fail("be_done while the phase unit still reads");
        be_frame = -1;
      end

      // Frame start: it must be a frame the front end handed over
      if (be_start) begin
        automatic int match = -1;
        for (int i = frames.size() - 1; i >= 0; i--)
          if (frames[i].handed && !frames[i].started && frames[i].frame_no == int'(be_frame_no) &&
              frames[i].buf_index == int'(be_buf)) begin
            match = i;
            break;
          end
        if (be_frame >= 0) fail("be_start while a back-end frame is open");
        if (match < 0) fail($sformatf("back end started frame %0d in buffer %0d, never handed over",
                                      be_frame_no, be_buf));
        else begin
          automatic frame_t f = frames[match];
          for (int i = match + 1; i < frames.size(); i++)
            if (frames[i].started) fail("back end started an older frame after a newer one");
          if (f.link_was_down) fail($sformatf("frame %0d handed over while the link was down was started later",
                                              f.frame_no));
          if (f.aborted && $realtime - f.abort_time > 300.0)
            fail($sformatf("frame %0d started after its front-end abort", f.frame_no));
          expect_that(int'(be_sensor_frame) == f.sensor_frame, "be_sensor_frame is not the header's frame counter");
          expect_that(be_ur1 == f.desc.ur1 && be_ur2 == f.desc.ur2 && be_n1 == f.desc.n1 && be_n2 == f.desc.n2 &&
                      be_w1 == f.desc.w1 && be_ashift == f.desc.ashift && be_eshift == f.desc.eshift &&
                      be_wig_bank == f.desc.wig_bank, "back-end descriptor differs from the frame start's set");
          frames[match].started = 1'b1;
          be_frame = match;
          entry.frame_no = int'(be_frame_no);
          entry.buf_index = int'(be_buf);
          entry.attempt = f.attempt;
          entry.time_start = $realtime;
          entry.cycle_start = sys_count;
          be_starts.push_back(entry);
        end
      end

      // Descriptor held for the whole back-end frame
      if (be_frame >= 0 && !be_start) begin
        automatic frame_t f = frames[be_frame];
        expect_that(be_ur1 == f.desc.ur1 && be_ur2 == f.desc.ur2 && be_n1 == f.desc.n1 && be_n2 == f.desc.n2 &&
                    be_w1 == f.desc.w1 && be_ashift == f.desc.ashift && be_eshift == f.desc.eshift &&
                    be_wig_bank == f.desc.wig_bank && int'(be_frame_no) == f.frame_no &&
                    int'(be_buf) == f.buf_index, "back-end descriptor changed inside its frame");
      end

      // Phase unit: starts a row once it is ready and the receiver has a
      // credit, and always finishes a row it has started. A cut stops it at
      // the end of the current row, or within a few cycles between rows.
      if (pu_start) begin
        if (pu_active) fail("pu_start while the phase unit reads");
        // the phase unit's error counts restart with each frame
        phase_single_count = '0;
        phase_double_count = '0;
        pu_active = 1'b1;
        pu_buf = int'(be_buf);
        pu_attempt = be_frame >= 0 ? frames[be_frame].attempt : -1;
        pu_row = 0;
        pu_rows_read = 0;
        row_timer = 0;
        last_ready = 0;
        cut_countdown = -1;
        core_reset_in_frame = 1'b0;
      end else if (pu_active) begin
        if (pu_cut && cut_countdown < 0) begin
          cut_countdown = 4;
          pu_cut_times.push_back($realtime);
        end
        if (int'(be_rows_ready) < last_ready && !core_reset_in_frame) fail("be_rows_ready fell inside a frame");
        if (rows7_attempt[pu_buf] == pu_attempt && int'(be_rows_ready) > rows7[pu_buf])
          fail($sformatf("be_rows_ready %0d ahead of the %0d rows written", be_rows_ready, rows7[pu_buf]));
        last_ready = int'(be_rows_ready);

        if (row_timer > 0) begin
          row_timer--;
          if (row_timer == 0) begin
            check_row_tags(pu_buf, pu_row, pu_attempt);
            pu_row++;
            pu_rows_read++;
          end
        end else if (cut_countdown == 0 || (cut_countdown < 0 && pu_row == ROWS)) begin
          pu_done_next = 1'b1;
          pu_active = 1'b0;
        end else if (cut_countdown > 0) begin
          cut_countdown--;
        end else if (pu_row < int'(be_rows_ready) && !credit_hold) begin
          check_row_tags(pu_buf, pu_row, pu_attempt);
          if (!first_read_time.exists(pu_attempt)) first_read_time[pu_attempt] = $realtime;
          row_timer = ROW_SYS * row_slowdown;
        end
      end

      // Link framer
      if (lk_frame_start) begin
        if (link_open) fail("lk_frame_start while a link frame is open");
        if (link_up) begin
          link_open = 1'b1;
          link_cut_seen = 1'b0;
          link_frame = int'(be_frame_no);
          headers_sent.push_back(link_frame);
        end else begin
          dropped.push_back(int'(be_frame_no));
          done_countdown = DRAIN;
        end
      end
      if (link_open && !link_up) begin
        abandoned.push_back(link_frame);
        link_open = 1'b0;
        done_countdown = DRAIN;
      end
      if (lk_cut) begin
        lk_cut_times.push_back($realtime);
        if (link_open) link_cut_seen = 1'b1;
      end
      if (lk_frame_end && link_open) begin
        trailer_t t;
        t.frame_no = link_frame;
        t.cut = link_cut_seen;
        t.rows = pu_rows_read;
        t.line_errors = int'(lk_line_errors);
        t.single = int'(lk_err_single);
        t.double_errors = int'(lk_err_double);
        trailers.push_back(t);
        link_open = 1'b0;
        done_countdown = TRAILER;
      end
      if (done_countdown == 0) begin
        frame_done_next = 1'b1;
        done_countdown = -1;
      end else if (done_countdown > 0) begin
        done_countdown--;
      end

      #1;
      pu_done = pu_done_next;
      lk_frame_done = frame_done_next;
    end
  end

  task automatic check_row_tags(int buffer, int row, int attempt);
    for (int s = 0; s < 8; s++)
      if (tag[buffer][s][row] != attempt)
        fail($sformatf("back end read buffer %0d row %0d subframe %0d of frame attempt %0d, expected %0d",
                       buffer, row, s, tag[buffer][s][row], attempt));
  endtask

  // RESTART
  // Every case starts from power-up: PLL locks, the sensor clock is seen,
  // the lanes align and the link comes up.
  task automatic restart();
    pll_a_lock = 1'b0;
    pll_b_lock = 1'b0;
    link_up = 1'b0;
    credit_hold = 1'b0;
    row_slowdown = 1;
    hold_final = 1'b0;
    hold_headers = 1'b0;
    align_kill = 1'b0;
    sensor_run = 1'b1;
    #300;
    armed = 1'b1;
    owned_reported = -1;
    overwrite_reported = -1;
    frames.delete();
    abort_times.delete();
    abort_cycles.delete();
    header_cycles.delete();
    be_watchdog_cycles.delete();
    fe_watchdog_times.delete();
    header_times.delete();
    sf7_done_time.delete();
    be_starts.delete();
    trailers.delete();
    dropped.delete();
    abandoned.delete();
    headers_sent.delete();
    lk_cut_times.delete();
    be_cut_times.delete();
    be_watchdog_times.delete();
    be_done_times.delete();
    pu_cut_times.delete();
    first_read_time.delete();
    owned_rise_times.delete();
    owned_rise_buffers.delete();
    table_seen.delete();
    table_expected.delete();
    wig_seen.delete();
    wig_expected.delete();
    completed = 0;
    subframe_seen = 0;
    starts_to_sys = 0;
    gated_cycles = 0;
    reg_sets.delete();
    reg_sets.push_back(RESET_SET);
    shadow_index = 0;
    model_scrub = 1'b1;
    model_sensor = 1'b1;
    model_trigger = 1'b1;
    model_period = 32'd3_333_333;
    for (int b = 0; b < 2; b++) begin
      rows7[b] = 0;
      rows7_attempt[b] = -1;
      for (int s = 0; s < 8; s++)
        for (int r = 0; r < ROWS; r++) tag[b][s][r] = -1;
    end
    pll_a_lock = 1'b1;
    pll_b_lock = 1'b1;
    begin
      realtime deadline = $realtime + 40us;
      while ((rst_core || rst_sys || sensor_lost_core || !rx_aligned) && $realtime < deadline) @(posedge clk_core);
    end
    if (rst_core || rst_sys || rst_io || sensor_lost_sys || sensor_lost_core || !rx_aligned)
      fail("design did not leave reset");
    sys_cycles(2);
    #1;
    link_up = 1'b1;
    core_cycles(50);
  endtask

  task automatic reset_core_alone(int cycles);
    #(real'($urandom_range(100, 700)) / 100.0);
    core_reset_alone = 1'b1;
    repeat (cycles) @(posedge clk_core);
    #1 core_reset_alone = 1'b0;
  endtask

  // The registers return to their reset values with sys.
  task automatic reset_sys_alone(int cycles);
    #(real'($urandom_range(100, 900)) / 100.0);
    sys_reset_alone = 1'b1;
    reg_sets.push_back(RESET_SET);
    model_scrub = 1'b1;
    model_sensor = 1'b1;
    model_trigger = 1'b1;
    model_period = 32'd3_333_333;
    repeat (cycles) @(posedge clk_sys);
    #1 sys_reset_alone = 1'b0;
  endtask

  // Waits for a condition with a time-out that counts as a failure.
  task automatic wait_trailers(int count, realtime limit);
    realtime deadline = $realtime + limit;
    while (trailers.size() < count && $realtime < deadline) @(posedge clk_sys);
    closing = 1'b1;
    if (trailers.size() < count) fail($sformatf("%0d trailers after %0t, expected %0d", trailers.size(), limit, count));
  endtask

  function automatic int count_below(realtime values [$], realtime from, realtime to);
    int n = 0;
    foreach (values[i]) if (values[i] >= from && values[i] <= to) n++;
    return n;
  endfunction

  // Shared end-of-case checks of a run without faults.
  task automatic expect_trailer(int index, int frame_no, bit cut, string what);
    if (index >= trailers.size()) begin
      fail($sformatf("no trailer for %s", what));
      return;
    end
    expect_that(trailers[index].frame_no == frame_no,
                $sformatf("trailer %0d has frame %0d, expected %0d (%s)", index, trailers[index].frame_no, frame_no, what));
    expect_that(trailers[index].cut == cut,
                $sformatf("trailer of frame %0d cut bit %0d, expected %0d (%s)", frame_no, trailers[index].cut, cut, what));
    if (!cut) expect_that(trailers[index].rows == ROWS, $sformatf("frame %0d closed after %0d rows", frame_no, trailers[index].rows));
  endtask

  // CASES
  `include "seq_upsets.svh"
  `include "seq_cases.svh"

  task automatic finish_run();
    int cut_trailers = 0;
    foreach (trailers[i]) if (trailers[i].cut) cut_trailers++;
    $display("%s: %0d frame starts, %0d completed, %0d aborted, %0d back-end starts, %0d trailers (%0d cut), %0d abandoned, %0d dropped, front end waited %0d cycles for a release",
             case_name, frames.size(), completed, abort_times.size(), be_starts.size(), trailers.size(), cut_trailers,
             abandoned.size(), dropped.size(), gated_cycles);
    if (errors == 0) $display("PASS %s", case_name);
    else $display("FAIL %s (%0d errors)", case_name, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "case %s failed", case_name);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    break_mode = $test$plusargs("break");
    if (!$value$plusargs("monitor_break=%s", monitor_break)) monitor_break = "";
    reg_sets.push_back(RESET_SET);
    run_case(case_name);
    finish_run();
  end

  initial begin
    #20ms;
    fail("time-out");
    finish_run();
  end
endmodule
