// Top level of the docking camera image.
module tof_top #(
  parameter int IMAGE_ROWS = 480,
  parameter int FE_WATCHDOG_CYCLES = 1_100_000,
  parameter int BE_WATCHDOG_CYCLES = 4_500_000
) (
  input  logic        osc_25m,

  input  logic        sen_clk,
  input  logic [7:0]  sen_data,
  output logic        sen_reset_n,
  output logic        sen_trigger,

  output logic [1:0]  lnk_data,
  output logic        lnk_clk,
  input  logic        lnk_ret,

  input  logic        spw_din,
  input  logic        spw_sin,
  output logic        spw_dout,
  output logic        spw_sout,

  output logic        sda_clk,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic        sda_dqm,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  inout  wire  [39:0] sda_dq,

  output logic        sdb_clk,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic        sdb_dqm,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  inout  wire  [39:0] sdb_dq
);
  // CLOCKS AND RESETS
  logic clk_core, clk_sys, clk_sdr, clk_io, eclk_io, clk_sensor;
  logic pll_a_lock, pll_b_lock;
  logic rst_core, rst_sys, rst_io, rst_sensor;
  logic [2:0] rst_core_copy, rst_sys_copy, rst_io_copy, rst_sensor_copy;   // one per copy of protected state
  logic sensor_lost_sys, sensor_lost_core;
  logic [2:0] sensor_lost_sys_copy, sensor_lost_core_copy;

  clock_gen u_clocks (
    .osc_25m(osc_25m), .clk_core(clk_core), .clk_sys(clk_sys), .clk_sdr(clk_sdr),
    .eclk_io(eclk_io), .clk_io(clk_io), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock)
  );

  reset_ctrl u_resets (
    .clk_sys(clk_sys), .clk_core(clk_core), .clk_io(clk_io), .clk_sensor(clk_sensor),
    .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
    .rst_sys_copy(rst_sys_copy), .rst_core_copy(rst_core_copy), .rst_io_copy(rst_io_copy),
    .rst_sensor_copy(rst_sensor_copy),
    .rst_sys(rst_sys), .rst_core(rst_core), .rst_io(rst_io), .rst_sensor(rst_sensor),
    .sensor_lost_sys_copy(sensor_lost_sys_copy), .sensor_lost_core_copy(sensor_lost_core_copy),
    .sensor_lost_sys(sensor_lost_sys), .sensor_lost_core(sensor_lost_core)
  );

  // REGISTERS
  logic        reg_wr_en, reg_wr_open;
  logic [17:0] reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic        scrub_enable, sensor_enable, trigger_enable;
  logic [31:0] trigger_period;
  logic        wig_wr_en, wig_wr_refused;
  logic [9:0]  wig_wr_addr;
  logic [15:0] wig_wr_data;
  logic [11:0] core_sat_level;
  logic [23:0] core_ishift;
  logic [16:0] core_tex_threshold;
  logic [15:0] core_ur1, core_ur2;
  logic [2:0]  core_n1, core_n2;
  logic [4:0]  core_w1;
  logic [3:0]  core_ashift, core_eshift;
  logic        core_tap_bank, core_wig_bank;
  logic        tbl_wr_en, tbl_wr_refused;
  logic [12:0] tbl_wr_addr;
  logic [11:0] tbl_wr_data;
  logic [15:0] tbl_refused_count;

  logic        reg_rd_en, reg_rd_valid;
  logic [17:0] reg_rd_addr;
  logic [31:0] reg_rd_data;
  logic        wig_rd_en, wig_rd_valid, wig_rd_error;
  logic [9:0]  wig_rd_addr;
  logic [15:0] wig_rd_data;
  logic        tbl_rd_en, tbl_rd_valid, tbl_rd_error;
  logic [12:0] tbl_rd_addr;
  logic [11:0] tbl_rd_data;
  logic        tc_ecc_single, tc_ecc_double;
  logic        lb_ecc_single, lb_ecc_double, lb_overrun;
  logic        mt_ecc_single, mt_ecc_double;
  logic [15:0] warp_ecc_corrected, warp_ecc_double;
  logic [15:0] sdram_single_count, sdram_double_count;
  logic        lk_frame_start, lk_frame_end, lk_cut, lk_frame_done;
  logic [15:0] lk_line_errors, lk_err_single, lk_err_double;
  logic        pu_rob_corrected, pu_rob_double;
  logic [2:0]  pu_wig_corrected;
  logic [3:0]  pu_wig_double;


  regfile u_regs (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy(rst_sys_copy),
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy(rst_core_copy),
    .wr_en(reg_wr_en), .wr_addr(reg_wr_addr), .wr_data(reg_wr_data), .wr_open(reg_wr_open),
    .rd_en(reg_rd_en), .rd_addr(reg_rd_addr), .rd_data(reg_rd_data), .rd_valid(reg_rd_valid),
    .scrub_enable(scrub_enable), .sensor_enable(sensor_enable), .trigger_enable(trigger_enable),
    .trigger_period(trigger_period),
    .wig_wr_addr(wig_wr_addr), .wig_wr_data(wig_wr_data), .wig_wr_en(wig_wr_en),
    .core_sat_level(core_sat_level), .core_ishift(core_ishift), .core_tex_threshold(core_tex_threshold),
    .core_ur1(core_ur1), .core_ur2(core_ur2), .core_n1(core_n1), .core_n2(core_n2), .core_w1(core_w1),
    .core_ashift(core_ashift), .core_eshift(core_eshift), .core_tap_bank(core_tap_bank),
    .core_wig_bank(core_wig_bank),
    .core_tbl_wr_en(tbl_wr_en), .core_tbl_wr_addr(tbl_wr_addr), .core_tbl_wr_data(tbl_wr_data),
    .wig_rd_en(wig_rd_en), .wig_rd_addr(wig_rd_addr), .wig_rd_valid(wig_rd_valid),
    .wig_rd_data(wig_rd_data), .wig_rd_error(wig_rd_error),
    .core_tbl_rd_en(tbl_rd_en), .core_tbl_rd_addr(tbl_rd_addr), .core_tbl_rd_valid(tbl_rd_valid),
    .core_tbl_rd_data(tbl_rd_data), .core_tbl_rd_error(tbl_rd_error),
    .core_tap_corrected(tc_ecc_single), .core_tap_double(tc_ecc_double),
    .core_lb_corrected(lb_ecc_single), .core_lb_double(lb_ecc_double),
    .core_mt_corrected(mt_ecc_single), .core_mt_double(mt_ecc_double),
    .core_delay_corrected_count(warp_ecc_corrected), .core_delay_double_count(warp_ecc_double),
    .core_tap_refused(tbl_wr_refused),
    .rob_corrected(pu_rob_corrected), .rob_double(pu_rob_double),
    .wig_corrected(pu_wig_corrected), .wig_double(pu_wig_double), .wig_refused(wig_wr_refused),
    .sdram_corrected_count(sdram_single_count), .sdram_double_count(sdram_double_count),
    .trailer_end(lk_frame_end), .trailer_line_errors(lk_line_errors),
    .trailer_single(lk_err_single), .trailer_double(lk_err_double)
  );

  // SENSOR CONTROL
  // The count restarts at or past the end of the period, so a period written
  // below the running count starts the next pulse at once.
  logic [31:0] trigger_count;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      sen_reset_n   <= 1'b0;
      sen_trigger   <= 1'b0;
      trigger_count <= '0;
    end else begin
      sen_reset_n <= sensor_enable;
      if (!trigger_enable || trigger_count >= trigger_period - 32'd1) trigger_count <= '0;
      else trigger_count <= trigger_count + 32'd1;
      sen_trigger <= trigger_enable && trigger_count < 32'd100;
    end

  // SENSOR RECEIVER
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

  sensor_rx #(.IMAGE_ROWS(IMAGE_ROWS)) u_sensor (
    .sen_clk(sen_clk), .sen_data(sen_data), .clk_sensor(clk_sensor), .rst_sensor(rst_sensor),
    .rst_sensor_copy(rst_sensor_copy), .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy(rst_core_copy),
    .px_valid(px_valid), .px_tap_a(px_tap_a), .px_tap_b(px_tap_b), .px_col(px_col), .px_row(px_row),
    .px_sol(px_sol), .px_eol(px_eol),
    .line_end(line_end), .line_end_row(line_end_row), .line_end_error(line_end_error),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame), .hdr_error(hdr_error),
    .rx_aligned(rx_aligned), .rx_aligned_copy(rx_aligned_copy)
  );

  // FRONT-END CONTROL
  logic        fe_sf_start, fe_abort, fe_ref_buf, fe_diff_buf, fe_diff_buf_owned, fe_diff_buf_writable;
  logic [2:0]  fe_subframe;
  logic [11:0] desc_sat_level;
  logic [2:0]  desc_ishift;
  logic [23:0] desc_ishift_all;
  logic [16:0] desc_tex_threshold;
  logic        desc_tap_bank;
  logic [15:0] fe_frames_done, fe_frames_aborted;
  logic        fe_watchdog, be_watchdog;
  logic [8:0]  warp_rows_done;
  logic        warp_sf_done, warp_overrun;
  logic        fe_line_error;
  logic [2:0]  fe_single_add, fe_double_add;

  // TAP CORRECTION
  logic        tc_valid, tc_sol, tc_eol;
  logic [11:0] tc_a, tc_b;
  logic [7:0]  tc_int;
  logic [9:0]  tc_col;
  logic [8:0]  tc_row;
  logic        tc_line_end, tc_line_end_error;
  logic [8:0]  tc_line_end_row;
  logic        tc_hdr_valid, tc_hdr_error, tc_rx_aligned;
  logic [2:0]  tc_hdr_subframe;
  logic [11:0] tc_hdr_frame;

  tap_correct u_tapcorr (
    .clk(clk_core), .rst(rst_core),
    .px_valid(px_valid), .px_tap_a(px_tap_a), .px_tap_b(px_tap_b), .px_col(px_col), .px_row(px_row),
    .px_sol(px_sol), .px_eol(px_eol),
    .line_end(line_end), .line_end_row(line_end_row), .line_end_error(line_end_error),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame), .hdr_error(hdr_error),
    .rx_aligned(rx_aligned),
    .fe_abort(fe_abort), .fe_subframe(fe_subframe), .desc_tap_bank(desc_tap_bank),
    .desc_sat_level(desc_sat_level), .desc_ishift(desc_ishift_all),
    .tbl_wr_en(tbl_wr_en), .tbl_wr_addr(tbl_wr_addr), .tbl_wr_data(tbl_wr_data),
    .tbl_wr_refused(tbl_wr_refused), .tbl_refused_count(tbl_refused_count),
    .tbl_rd_en(tbl_rd_en), .tbl_rd_addr(tbl_rd_addr), .tbl_rd_valid(tbl_rd_valid),
    .tbl_rd_data(tbl_rd_data), .tbl_rd_error(tbl_rd_error),
    .ecc_single(tc_ecc_single), .ecc_double(tc_ecc_double),
    .tc_valid(tc_valid), .tc_a(tc_a), .tc_b(tc_b), .tc_int(tc_int), .tc_col(tc_col), .tc_row(tc_row),
    .tc_sol(tc_sol), .tc_eol(tc_eol),
    .tc_line_end(tc_line_end), .tc_line_end_row(tc_line_end_row), .tc_line_end_error(tc_line_end_error),
    .tc_hdr_valid(tc_hdr_valid), .tc_hdr_subframe(tc_hdr_subframe), .tc_hdr_frame(tc_hdr_frame),
    .tc_hdr_error(tc_hdr_error), .tc_rx_aligned(tc_rx_aligned)
  );

  // FRONT-END FLUSH
  // Burst counts and FIFO pointers between a core SDRAM client and its port
  // are not cleared by a flush, because bursts that the port has accepted
  // still need their words. An upset there stalls the client or shifts every
  // later burst, so both sides restart together: the client side of the three
  // core ports at every front-end frame start and abort, the line buffers at
  // an abort, and the difference writer inside the warp with the ports.
  logic front_abort, front_flush, rst_front, rst_ports;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      front_abort <= 1'b0;
      front_flush <= 1'b0;
    end else begin
      front_abort <= fe_abort;
      front_flush <= fe_abort || (fe_sf_start && fe_subframe == 3'd0);
    end

  assign rst_front = rst_core || front_abort;
  assign rst_ports = rst_core || front_flush;

  // SDRAM CLIENT SIGNALS
  logic        c0_cmd_valid, c0_cmd_ready, c0_wdata_valid, c0_wdata_ready, c0_done;
  logic [23:0] c0_cmd_addr;
  logic [63:0] c0_wdata;
  logic        c1_cmd_valid, c1_cmd_ready, c1_rdata_valid, c1_rdata_error, c1_done;
  logic [1:0]  c1_rdata_single, c3_rdata_single;
  logic [23:0] c1_cmd_addr;
  logic [63:0] c1_rdata;
  logic        c2_cmd_valid, c2_cmd_ready, c2_wdata_valid, c2_wdata_ready, c2_done;
  logic [23:0] c2_cmd_addr;
  logic [63:0] c2_wdata;
  logic        c3_cmd_valid, c3_cmd_ready, c3_rdata_valid, c3_rdata_error, c3_done;
  logic [23:0] c3_cmd_addr;
  logic [63:0] c3_rdata;

  // LINE BUFFERS AND MATCHER
  logic        cur_rd_en, ref_rd_en, mt_blockrow_done, ref_sf_done;
  logic [8:0]  cur_rd_row, ref_rd_row;
  logic [6:0]  cur_rd_word, ref_rd_word;
  logic [63:0] cur_rd_data, ref_rd_data;
  logic [9:0]  cur_rows, ref_rows;
  logic        mv_valid, mv_textured;
  logic [5:0]  mv_bi;
  logic [4:0]  mv_bj;
  logic [6:0]  mv_dx, mv_dy;

  line_buffers #(.IMAGE_ROWS(IMAGE_ROWS)) u_linebuf (
    .clk(clk_core), .rst(rst_front),
    .tc_valid(tc_valid), .tc_int(tc_int), .tc_row(tc_row), .tc_col(tc_col), .tc_sol(tc_sol), .tc_eol(tc_eol),
    .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort), .fe_ref_buf(fe_ref_buf),
    .ref_sf_done(ref_sf_done),
    .cur_rd_en(cur_rd_en), .cur_rd_row(cur_rd_row), .cur_rd_word(cur_rd_word), .cur_rd_data(cur_rd_data),
    .ref_rd_en(ref_rd_en), .ref_rd_row(ref_rd_row), .ref_rd_word(ref_rd_word), .ref_rd_data(ref_rd_data),
    .cur_rows(cur_rows), .ref_rows(ref_rows), .mt_blockrow_done(mt_blockrow_done),
    .c0_cmd_valid(c0_cmd_valid), .c0_cmd_ready(c0_cmd_ready), .c0_cmd_addr(c0_cmd_addr),
    .c0_wdata_valid(c0_wdata_valid), .c0_wdata_ready(c0_wdata_ready), .c0_wdata(c0_wdata), .c0_done(c0_done),
    .c1_cmd_valid(c1_cmd_valid), .c1_cmd_ready(c1_cmd_ready), .c1_cmd_addr(c1_cmd_addr),
    .c1_rdata_valid(c1_rdata_valid), .c1_rdata(c1_rdata), .c1_rdata_error(c1_rdata_error), .c1_done(c1_done),
    .ecc_single(lb_ecc_single), .ecc_double(lb_ecc_double), .lb_overrun(lb_overrun)
  );

  block_matcher #(.IMAGE_ROWS(IMAGE_ROWS)) u_matcher (
    .clk(clk_core), .rst(rst_core),
    .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort),
    .desc_tex_threshold(desc_tex_threshold),
    .cur_rd_en(cur_rd_en), .cur_rd_row(cur_rd_row), .cur_rd_word(cur_rd_word), .cur_rd_data(cur_rd_data),
    .ref_rd_en(ref_rd_en), .ref_rd_row(ref_rd_row), .ref_rd_word(ref_rd_word), .ref_rd_data(ref_rd_data),
    .cur_rows(cur_rows), .ref_rows(ref_rows), .mt_blockrow_done(mt_blockrow_done),
    .mv_valid(mv_valid), .mv_bi(mv_bi), .mv_bj(mv_bj), .mv_dx(mv_dx), .mv_dy(mv_dy), .mv_textured(mv_textured),
    .ecc_single(mt_ecc_single), .ecc_double(mt_ecc_double)
  );

  // VECTOR MEDIAN AND WARP
  logic [5:0]  fv_bi, fv_rows;
  logic [4:0]  fv_bj;
  logic [6:0]  fv_vx, fv_vy;
  logic        fv_novec;

  // The difference writer waits until the back end has released its buffer.
  // The sequencer's flag is registered first, like every front-end control.
  logic warp_cmd_valid, warp_cmd_ready;
  logic diff_buf_writable_q;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) diff_buf_writable_q <= 1'b0;
    else          diff_buf_writable_q <= fe_diff_buf_writable;

  assign c2_cmd_valid   = warp_cmd_valid && diff_buf_writable_q;
  assign warp_cmd_ready = c2_cmd_ready && diff_buf_writable_q;

  vector_median #(.IMAGE_ROWS(IMAGE_ROWS)) u_median (
    .clk(clk_core), .rst(rst_core),
    .mv_valid(mv_valid), .mv_bi(mv_bi), .mv_bj(mv_bj), .mv_dx(mv_dx), .mv_dy(mv_dy), .mv_textured(mv_textured),
    .tc_line_end(tc_line_end), .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort),
    .fv_bi(fv_bi), .fv_bj(fv_bj), .fv_vx(fv_vx), .fv_vy(fv_vy), .fv_novec(fv_novec), .fv_rows(fv_rows)
  );

  delay_warp #(.IMAGE_ROWS(IMAGE_ROWS)) u_warp (
    .clk(clk_core), .rst(rst_core),
    .tc_valid(tc_valid), .tc_a(tc_a), .tc_b(tc_b), .tc_col(tc_col),
    .tc_line_end(tc_line_end), .tc_line_end_error(tc_line_end_error),
    .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort), .fe_diff_buf(fe_diff_buf),
    .fv_bi(fv_bi), .fv_bj(fv_bj), .fv_vx(fv_vx), .fv_vy(fv_vy), .fv_novec(fv_novec), .fv_rows(fv_rows),
    .c2_cmd_valid(warp_cmd_valid), .c2_cmd_ready(warp_cmd_ready), .c2_cmd_addr(c2_cmd_addr),
    .c2_wdata_valid(c2_wdata_valid), .c2_wdata_ready(c2_wdata_ready), .c2_wdata(c2_wdata), .c2_done(c2_done),
    .warp_rows_done(warp_rows_done), .warp_sf_done(warp_sf_done), .warp_overrun(warp_overrun),
    .ecc_corrected(warp_ecc_corrected), .ecc_double(warp_ecc_double)
  );

  // front-end error counts: the warp gives counters, the others pulses
  logic [15:0] warp_single_prev, warp_double_prev;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      warp_single_prev <= '0;
      warp_double_prev <= '0;
    end else begin
      warp_single_prev <= warp_ecc_corrected;
      warp_double_prev <= warp_ecc_double;
    end

  assign fe_line_error = tc_line_end && tc_line_end_error;
  assign fe_single_add = 3'(tc_ecc_single) + 3'(lb_ecc_single) + 3'(mt_ecc_single)
                       + 3'(warp_ecc_corrected != warp_single_prev);
  assign fe_double_add = 3'(tc_ecc_double) + 3'(lb_ecc_double) + 3'(mt_ecc_double)
                       + 3'(warp_ecc_double != warp_double_prev);

  // FRAME SEQUENCER
  logic        be_start, be_buf, be_cut, be_done, link_up;
  logic [15:0] be_frame_no;
  logic [7:0]  be_sensor_frame;
  logic [15:0] be_ur1, be_ur2;
  logic [2:0]  be_n1, be_n2;
  logic [4:0]  be_w1;
  logic [3:0]  be_ashift, be_eshift;
  logic        be_wig_bank;
  logic [9:0]  be_rows_ready;
  logic [15:0] be_line_errors, be_fe_single, be_fe_double;
  logic        fe_frame_start_sys;

  frame_seq #(.IMAGE_ROWS(IMAGE_ROWS), .WATCHDOG_CYCLES(FE_WATCHDOG_CYCLES)) u_seq (
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy(rst_core_copy),
    .hdr_valid(tc_hdr_valid), .hdr_subframe(tc_hdr_subframe), .hdr_frame(tc_hdr_frame), .hdr_error(tc_hdr_error),
    .rx_aligned(tc_rx_aligned), .sensor_lost_core(sensor_lost_core),
    .warp_rows_done(warp_rows_done), .warp_sf_done(warp_sf_done), .warp_overrun(warp_overrun || lb_overrun),
    .fe_line_error(fe_line_error), .fe_single_add(fe_single_add), .fe_double_add(fe_double_add),
    .core_sat_level(core_sat_level), .core_ishift(core_ishift), .core_tex_threshold(core_tex_threshold),
    .core_ur1(core_ur1), .core_ur2(core_ur2), .core_n1(core_n1), .core_n2(core_n2), .core_w1(core_w1),
    .core_ashift(core_ashift), .core_eshift(core_eshift), .core_tap_bank(core_tap_bank),
    .core_wig_bank(core_wig_bank),
    .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort), .fe_ref_buf(fe_ref_buf),
    .fe_diff_buf(fe_diff_buf), .fe_diff_buf_owned(fe_diff_buf_owned), .fe_diff_buf_writable(fe_diff_buf_writable),
    .desc_sat_level(desc_sat_level), .desc_ishift(desc_ishift), .desc_ishift_all(desc_ishift_all), .desc_tex_threshold(desc_tex_threshold),
    .desc_tap_bank(desc_tap_bank), .fe_frames_done(fe_frames_done), .fe_frames_aborted(fe_frames_aborted),
    .fe_watchdog(fe_watchdog),
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy(rst_sys_copy), .link_up(link_up), .be_done(be_done),
    .be_start(be_start), .be_buf(be_buf), .be_frame_no(be_frame_no), .be_sensor_frame(be_sensor_frame),
    .be_ur1(be_ur1), .be_ur2(be_ur2), .be_n1(be_n1), .be_n2(be_n2), .be_w1(be_w1),
    .be_ashift(be_ashift), .be_eshift(be_eshift), .be_wig_bank(be_wig_bank),
    .be_rows_ready(be_rows_ready), .be_line_errors(be_line_errors), .be_fe_single(be_fe_single),
    .be_fe_double(be_fe_double), .be_cut(be_cut), .fe_frame_start_sys(fe_frame_start_sys)
  );

  // SDRAM
  logic        sdram_init_done;

  sdram_subsystem u_sdram (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy(rst_sys_copy), .clk_sdr(clk_sdr), .clk_core(clk_core),
    .rst_core(rst_ports),
    .scrub_enable(scrub_enable), .fe_frame_start(fe_frame_start_sys), .init_done(sdram_init_done),
    .err_single_count(sdram_single_count), .err_double_count(sdram_double_count),
    .c0_cmd_valid(c0_cmd_valid), .c0_cmd_ready(c0_cmd_ready), .c0_cmd_addr(c0_cmd_addr),
    .c0_wdata_valid(c0_wdata_valid), .c0_wdata_ready(c0_wdata_ready), .c0_wdata(c0_wdata), .c0_done(c0_done),
    .c1_cmd_valid(c1_cmd_valid), .c1_cmd_ready(c1_cmd_ready), .c1_cmd_addr(c1_cmd_addr),
    .c1_rdata_valid(c1_rdata_valid), .c1_rdata(c1_rdata), .c1_rdata_error(c1_rdata_error),
    .c1_rdata_single(c1_rdata_single), .c1_done(c1_done),
    .c2_cmd_valid(c2_cmd_valid), .c2_cmd_ready(c2_cmd_ready), .c2_cmd_addr(c2_cmd_addr),
    .c2_wdata_valid(c2_wdata_valid), .c2_wdata_ready(c2_wdata_ready), .c2_wdata(c2_wdata), .c2_done(c2_done),
    .c3_cmd_valid(c3_cmd_valid), .c3_cmd_ready(c3_cmd_ready), .c3_cmd_addr(c3_cmd_addr),
    .c3_rdata_valid(c3_rdata_valid), .c3_rdata(c3_rdata), .c3_rdata_error(c3_rdata_error),
    .c3_rdata_single(c3_rdata_single), .c3_done(c3_done),
    .sda_clk(sda_clk), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n), .sda_cas_n(sda_cas_n),
    .sda_we_n(sda_we_n), .sda_dqm(sda_dqm), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dq(sda_dq),
    .sdb_clk(sdb_clk), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n), .sdb_cas_n(sdb_cas_n),
    .sdb_we_n(sdb_we_n), .sdb_dqm(sdb_dqm), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dq(sdb_dq)
  );

  // BACK END
  logic        pu_start, pu_cut, pu_done, pu_busy;
  logic        pu_valid, pu_ready, pu_sol, pu_eol;
  logic [15:0] pu_range;
  logic [7:0]  pu_conf;
  logic [8:0]  pu_row;
  logic [2:0]  pu_status;
  logic [15:0] pu_err_single, pu_err_double;
  logic        link_ready, link_waiting, link_underrun;

  backend_ctrl #(.WATCHDOG_CYCLES(BE_WATCHDOG_CYCLES)) u_backend (
    .clk(clk_sys), .rst(rst_sys), .rst_copy(rst_sys_copy),
    .be_start(be_start), .be_cut(be_cut), .link_up(link_up), .be_done(be_done), .be_watchdog(be_watchdog),
    .be_line_errors(be_line_errors), .be_fe_single(be_fe_single), .be_fe_double(be_fe_double),
    .phase_single_count(pu_err_single), .phase_double_count(pu_err_double),
    .pu_start(pu_start), .pu_cut(pu_cut), .pu_done(pu_done),
    .lk_frame_start(lk_frame_start), .lk_frame_end(lk_frame_end), .lk_cut(lk_cut),
    .lk_line_errors(lk_line_errors), .lk_err_single(lk_err_single), .lk_err_double(lk_err_double),
    .lk_frame_done(lk_frame_done)
  );

  phase_unit u_phase (
    .clk(clk_sys), .rst(rst_sys),
    .be_start(pu_start), .be_buf(be_buf), .be_cut(pu_cut), .be_done(pu_done), .be_busy(pu_busy),
    .be_rows(10'(IMAGE_ROWS)), .be_rows_ready(be_rows_ready),
    .desc_ur1(be_ur1), .desc_ur2(be_ur2), .desc_n1(be_n1), .desc_n2(be_n2), .desc_w1(be_w1),
    .desc_ashift(be_ashift), .desc_eshift(be_eshift), .desc_wig_bank(be_wig_bank),
    .c3_cmd_valid(c3_cmd_valid), .c3_cmd_ready(c3_cmd_ready), .c3_cmd_addr(c3_cmd_addr),
    .c3_rdata_valid(c3_rdata_valid), .c3_rdata(c3_rdata), .c3_rdata_error(c3_rdata_error),
    .c3_rdata_single(c3_rdata_single), .c3_done(c3_done),
    .scrub_enable(scrub_enable),
    .wig_wr_en(wig_wr_en), .wig_wr_addr(wig_wr_addr), .wig_wr_data(wig_wr_data), .wig_wr_refused(wig_wr_refused),
    .wig_rd_en(wig_rd_en), .wig_rd_addr_host(wig_rd_addr), .wig_rd_valid(wig_rd_valid),
    .wig_rd_data(wig_rd_data), .wig_rd_error(wig_rd_error),
    .pu_valid(pu_valid), .pu_ready(pu_ready), .pu_range(pu_range), .pu_conf(pu_conf), .pu_row(pu_row),
    .pu_sol(pu_sol), .pu_eol(pu_eol), .pu_status(pu_status),
    .pu_err_single(pu_err_single), .pu_err_double(pu_err_double),
    .rob_corrected(pu_rob_corrected), .rob_double_error(pu_rob_double),
    .wig_corrected(pu_wig_corrected), .wig_double_error(pu_wig_double)
  );

  link_tx u_link (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy(rst_sys_copy),
    .clk_io(clk_io), .eclk_io(eclk_io), .rst_io(rst_io), .rst_io_copy(rst_io_copy),
    .pu_valid(pu_valid), .pu_ready(pu_ready), .pu_range(pu_range), .pu_conf(pu_conf), .pu_row(pu_row),
    .pu_sol(pu_sol), .pu_eol(pu_eol), .pu_status(pu_status),
    .lk_frame_start(lk_frame_start), .lk_frame_number(be_frame_no), .lk_rows(10'(IMAGE_ROWS)),
    .lk_ur1(be_ur1), .lk_ur2(be_ur2), .lk_sensor_frame(be_sensor_frame),
    .lk_frame_end(lk_frame_end), .lk_line_errors(lk_line_errors), .lk_err_single(lk_err_single),
    .lk_err_double(lk_err_double), .lk_cut(lk_cut), .lk_frame_done(lk_frame_done),
    .link_up(link_up), .link_ready(link_ready), .link_waiting(link_waiting), .link_underrun(link_underrun),
    .lnk_data(lnk_data), .lnk_clk(lnk_clk), .lnk_ret(lnk_ret)
  );

  // SPACEWIRE AND RMAP
  logic spw_run;

  spw_rmap u_spw (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy(rst_sys_copy),
    .clk_io(clk_io), .eclk_io(eclk_io), .rst_io(rst_io), .rst_io_copy(rst_io_copy),
    .spw_din(spw_din), .spw_sin(spw_sin), .spw_dout(spw_dout), .spw_sout(spw_sout),
    .reg_wr_en(reg_wr_en), .reg_wr_addr(reg_wr_addr), .reg_wr_data(reg_wr_data), .reg_wr_open(reg_wr_open),
    .reg_rd_en(reg_rd_en), .reg_rd_addr(reg_rd_addr), .reg_rd_data(reg_rd_data), .reg_rd_valid(reg_rd_valid),
    .spw_run(spw_run)
  );
endmodule
