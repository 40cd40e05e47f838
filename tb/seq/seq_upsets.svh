// Upset injection into the sequencer copies, included inside tb_seq.

  // REFERENCE INSTANCES
  // A second sequencer and back-end control see the same inputs and are
  // never upset. Every output of the design must match them on every cycle.
  logic        r_fe_sf_start, r_fe_abort, r_fe_ref_buf, r_fe_diff_buf, r_fe_diff_buf_owned, r_fe_diff_buf_writable;
  logic        r_fe_watchdog, r_desc_tap_bank;
  logic [2:0]  r_fe_subframe, r_desc_ishift;
  logic [11:0] r_desc_sat_level;
  logic [23:0] r_desc_ishift_all;
  logic [16:0] r_desc_tex_threshold;
  logic [15:0] r_fe_frames_done, r_fe_frames_aborted;
  logic        r_be_start, r_be_buf, r_be_cut, r_be_done, r_be_watchdog, r_fe_frame_start_sys, r_be_wig_bank;
  logic [15:0] r_be_frame_no, r_be_ur1, r_be_ur2, r_be_line_errors, r_be_fe_single, r_be_fe_double;
  logic [7:0]  r_be_sensor_frame;
  logic [2:0]  r_be_n1, r_be_n2;
  logic [4:0]  r_be_w1;
  logic [3:0]  r_be_ashift, r_be_eshift;
  logic [9:0]  r_be_rows_ready;
  logic        r_pu_start, r_pu_cut, r_lk_frame_start, r_lk_frame_end, r_lk_cut;
  logic [15:0] r_lk_line_errors, r_lk_err_single, r_lk_err_double;

  frame_seq #(.IMAGE_ROWS(ROWS), .WATCHDOG_CYCLES(FE_WD)) u_seq_ref (
    .clk_core(clk_core), .rst_core(rst_core_dut), .rst_core_copy({3{rst_core_dut}}),
    .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame), .hdr_error(hdr_error),
    .rx_aligned(rx_aligned), .sensor_lost_core(sensor_lost_core),
    .warp_rows_done(warp_rows_done), .warp_sf_done(warp_sf_done), .warp_overrun(warp_overrun),
    .fe_line_error(fe_line_error), .fe_single_add(fe_single_add), .fe_double_add(fe_double_add),
    .core_sat_level(shadow.sat_level), .core_ishift(shadow.ishift), .core_tex_threshold(shadow.tex_threshold),
    .core_ur1(shadow.ur1), .core_ur2(shadow.ur2), .core_n1(shadow.n1), .core_n2(shadow.n2),
    .core_w1(shadow.w1), .core_ashift(shadow.ashift), .core_eshift(shadow.eshift),
    .core_tap_bank(shadow.tap_bank), .core_wig_bank(shadow.wig_bank),
    .fe_sf_start(r_fe_sf_start), .fe_subframe(r_fe_subframe), .fe_abort(r_fe_abort), .fe_ref_buf(r_fe_ref_buf),
    .fe_diff_buf(r_fe_diff_buf), .fe_diff_buf_owned(r_fe_diff_buf_owned), .fe_diff_buf_writable(r_fe_diff_buf_writable),
    .desc_sat_level(r_desc_sat_level), .desc_ishift(r_desc_ishift), .desc_ishift_all(r_desc_ishift_all),
    .desc_tex_threshold(r_desc_tex_threshold), .desc_tap_bank(r_desc_tap_bank),
    .fe_frames_done(r_fe_frames_done), .fe_frames_aborted(r_fe_frames_aborted), .fe_watchdog(r_fe_watchdog),
    .clk_sys(clk_sys), .rst_sys(rst_sys_dut), .rst_sys_copy({3{rst_sys_dut}}), .link_up(link_up), .be_done(r_be_done),
    .be_start(r_be_start), .be_buf(r_be_buf), .be_frame_no(r_be_frame_no), .be_sensor_frame(r_be_sensor_frame),
    .be_ur1(r_be_ur1), .be_ur2(r_be_ur2), .be_n1(r_be_n1), .be_n2(r_be_n2), .be_w1(r_be_w1),
    .be_ashift(r_be_ashift), .be_eshift(r_be_eshift), .be_wig_bank(r_be_wig_bank),
    .be_rows_ready(r_be_rows_ready), .be_line_errors(r_be_line_errors), .be_fe_single(r_be_fe_single),
    .be_fe_double(r_be_fe_double), .be_cut(r_be_cut), .fe_frame_start_sys(r_fe_frame_start_sys)
  );

  backend_ctrl #(.WATCHDOG_CYCLES(BE_WD)) u_backend_ref (
    .clk(clk_sys), .rst(rst_sys_dut), .rst_copy({3{rst_sys_dut}}),
    .be_start(r_be_start), .be_cut(r_be_cut), .link_up(link_up), .be_done(r_be_done), .be_watchdog(r_be_watchdog),
    .be_line_errors(r_be_line_errors), .be_fe_single(r_be_fe_single), .be_fe_double(r_be_fe_double),
    .phase_single_count(phase_single_count), .phase_double_count(phase_double_count),
    .pu_start(r_pu_start), .pu_cut(r_pu_cut), .pu_done(pu_done),
    .lk_frame_start(r_lk_frame_start), .lk_frame_end(r_lk_frame_end), .lk_cut(r_lk_cut),
    .lk_line_errors(r_lk_line_errors), .lk_err_single(r_lk_err_single), .lk_err_double(r_lk_err_double),
    .lk_frame_done(lk_frame_done)
  );

  // OUTPUT COMPARISON
  // Outputs change only after a clock edge, so each domain is compared at
  // its falling edge.
  int output_mismatches = 0;

  function automatic bit core_outputs_match();
    return {fe_sf_start, fe_subframe, fe_abort, fe_ref_buf, fe_diff_buf, fe_diff_buf_owned, fe_diff_buf_writable,
            desc_sat_level, desc_ishift, desc_ishift_all, desc_tex_threshold, desc_tap_bank,
            fe_frames_done, fe_frames_aborted, fe_watchdog} ===
           {r_fe_sf_start, r_fe_subframe, r_fe_abort, r_fe_ref_buf, r_fe_diff_buf, r_fe_diff_buf_owned,
            r_fe_diff_buf_writable, r_desc_sat_level, r_desc_ishift, r_desc_ishift_all, r_desc_tex_threshold,
            r_desc_tap_bank, r_fe_frames_done, r_fe_frames_aborted, r_fe_watchdog};
  endfunction

  function automatic bit sys_outputs_match();
    return {be_start, be_buf, be_frame_no, be_sensor_frame, be_ur1, be_ur2, be_n1, be_n2, be_w1, be_ashift,
            be_eshift, be_wig_bank, be_rows_ready, be_line_errors, be_fe_single, be_fe_double, be_cut,
            fe_frame_start_sys, be_done, be_watchdog, pu_start, pu_cut, lk_frame_start, lk_frame_end, lk_cut,
            lk_line_errors, lk_err_single, lk_err_double} ===
           {r_be_start, r_be_buf, r_be_frame_no, r_be_sensor_frame, r_be_ur1, r_be_ur2, r_be_n1, r_be_n2, r_be_w1,
            r_be_ashift, r_be_eshift, r_be_wig_bank, r_be_rows_ready, r_be_line_errors, r_be_fe_single,
            r_be_fe_double, r_be_cut, r_fe_frame_start_sys, r_be_done, r_be_watchdog, r_pu_start, r_pu_cut,
            r_lk_frame_start, r_lk_frame_end, r_lk_cut, r_lk_line_errors, r_lk_err_single, r_lk_err_double};
  endfunction

  always @(negedge clk_core)
    if (armed && !core_outputs_match()) begin
      output_mismatches++;
      fail("core outputs differ from the reference sequencer");
    end

  always @(negedge clk_sys)
    if (armed && !sys_outputs_match()) begin
      output_mismatches++;
      fail("sys outputs differ from the reference sequencer");
    end

  // COPY AGREEMENT
  function automatic bit event_words_agree();
    for (int w = 0; w < 4; w++)
      if (u_seq.g_tmr[0].u_events.mem[w] != u_seq.g_tmr[1].u_events.mem[w] ||
          u_seq.g_tmr[1].u_events.mem[w] != u_seq.g_tmr[2].u_events.mem[w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit core_copies_agree();
    return u_seq.fe_copy[0] == u_seq.fe_copy[1] && u_seq.fe_copy[1] == u_seq.fe_copy[2] &&
           u_seq.wr_copy[0] == u_seq.wr_copy[1] && u_seq.wr_copy[1] == u_seq.wr_copy[2] &&
           u_seq.sweep_copy[0] == u_seq.sweep_copy[1] && u_seq.sweep_copy[1] == u_seq.sweep_copy[2] &&
           event_words_agree();
  endfunction

  function automatic bit sys_copies_agree();
    return u_seq.be_copy[0] == u_seq.be_copy[1] && u_seq.be_copy[1] == u_seq.be_copy[2] &&
           u_seq.rd_copy[0] == u_seq.rd_copy[1] && u_seq.rd_copy[1] == u_seq.rd_copy[2] &&
           u_backend.copy[0] == u_backend.copy[1] && u_backend.copy[1] == u_backend.copy[2];
  endfunction

  // UPSETS
  // Each upset inverts one bit of one copy just after a clock edge of its
  // domain. The copies must agree again within four cycles of that clock.
  typedef enum {
    FE_RUN, FE_SUBFRAME, FE_OWNED, FE_DIFF_BUF, FE_FRAME_NO, FE_AGE, FE_LATE, FE_EV_TYPE, FE_RELEASE_SYNC,
    FE_START_TOGGLE, FE_ISHIFT, WR_BIN, SWEEP_INDEX, WR_FULL, RD_BIN, RD_EMPTY, BE_RUN, BE_PENDING, BE_BUFFER,
    BE_RELEASE, BE_COUNT, BE_ROWS_SYNC, BE_START_SYNC, BC_STATE, BC_AGE, BC_CUT_SENT, EVENT_WORDS
  } upset_t;

  int upsets_done = 0;

  task automatic flip(upset_t target, int copy);
    case (copy)
      0: flip_copy0(target);
      1: flip_copy1(target);
      default: flip_copy2(target);
    endcase
  endtask

`define SEQ_FLIP_COPY(NAME, C) \
  task automatic NAME(upset_t target); \
    case (target) \
      FE_RUN:          u_seq.g_tmr[C].u_front.stored.run          ^= 1'b1; \
      FE_SUBFRAME:     u_seq.g_tmr[C].u_front.stored.subframe[1]  ^= 1'b1; \
      FE_OWNED:        u_seq.g_tmr[C].u_front.stored.owned[0]     ^= 1'b1; \
      FE_DIFF_BUF:     u_seq.g_tmr[C].u_front.stored.diff_buf     ^= 1'b1; \
      FE_FRAME_NO:     u_seq.g_tmr[C].u_front.stored.frame_no[0]  ^= 1'b1; \
      FE_AGE:          u_seq.g_tmr[C].u_front.stored.age[10]      ^= 1'b1; \
      FE_LATE:         u_seq.g_tmr[C].u_front.stored.late         ^= 1'b1; \
      FE_EV_TYPE:      u_seq.g_tmr[C].u_front.stored.ev_type[0]   ^= 1'b1; \
      FE_RELEASE_SYNC: u_seq.g_tmr[C].u_front.stored.release_sync1[1] ^= 1'b1; \
      FE_START_TOGGLE: u_seq.g_tmr[C].u_front.stored.start_toggle ^= 1'b1; \
      FE_ISHIFT:       u_seq.g_tmr[C].u_front.stored.ishift_now[2] ^= 1'b1; \
      WR_BIN:          u_seq.g_tmr[C].u_events.wr_stored.bin[0]   ^= 1'b1; \
      SWEEP_INDEX:     u_seq.g_tmr[C].u_events.sweep_stored[1]    ^= 1'b1; \
      WR_FULL:         u_seq.g_tmr[C].u_events.wr_stored.flag     ^= 1'b1; \
      RD_BIN:          u_seq.g_tmr[C].u_events.rd_stored.bin[1]   ^= 1'b1; \
      RD_EMPTY:        u_seq.g_tmr[C].u_events.rd_stored.flag     ^= 1'b1; \
      BE_RUN:          u_seq.g_tmr[C].u_back.stored.run           ^= 1'b1; \
      BE_PENDING:      u_seq.g_tmr[C].u_back.stored.pending       ^= 1'b1; \
      BE_BUFFER:       u_seq.g_tmr[C].u_back.stored.buffer        ^= 1'b1; \
      BE_RELEASE:      u_seq.g_tmr[C].u_back.stored.release_toggle[1] ^= 1'b1; \
      BE_COUNT:        u_seq.g_tmr[C].u_back.stored.count_line[1][3] ^= 1'b1; \
      BE_ROWS_SYNC:    u_seq.g_tmr[C].u_back.stored.rows_sync2[0][4] ^= 1'b1; \
      BE_START_SYNC:   u_seq.g_tmr[C].u_back.stored.start_sync1   ^= 1'b1; \
      BC_STATE:        u_backend.g_tmr[C].u_copy.stored.state[1]  ^= 1'b1; \
      BC_AGE:          u_backend.g_tmr[C].u_copy.stored.age[2]    ^= 1'b1; \
      BC_CUT_SENT:     u_backend.g_tmr[C].u_copy.stored.cut_sent  ^= 1'b1; \
      default: \
        u_seq.g_tmr[C].u_events.mem[word_target][bit_target] ^= 1'b1; \
    endcase \
  endtask

  // EVENT_WORDS inverts this bit of this word
  logic [1:0] word_target = '0;
  logic [6:0] bit_target  = 7'(frame_seq_pkg::EV_P);

  `SEQ_FLIP_COPY(flip_copy0, 0)
  `SEQ_FLIP_COPY(flip_copy1, 1)
  `SEQ_FLIP_COPY(flip_copy2, 2)
`undef SEQ_FLIP_COPY

  function automatic bit in_core(upset_t target);
    return target <= WR_FULL;
  endfunction

  // With +monitor_break=stuck the upset is repeated after every edge, so the
  // agreement check must fire. With +break the same bit is inverted in a
  // second copy, so the outputs must differ.
  task automatic upset(upset_t target, int copy);
    bit core_domain = in_core(target);
    bit stuck = monitor_break == "stuck";
    if (core_domain) @(posedge clk_core);
    else @(posedge clk_sys);
    #1;
    flip(target, copy);
    if (break_mode) flip(target, (copy + 1) % 3);
    upsets_done++;
    fork
      begin
        repeat (4) begin
          @(posedge clk_core);
          #1 if (stuck && core_domain) flip(target, copy);
        end
        #1 if (!core_copies_agree())
          fail($sformatf("core copies disagree 4 cycles after an upset of %s in copy %0d", target.name(), copy));
      end
      begin
        repeat (4) begin
          @(posedge clk_sys);
          #1 if (stuck && !core_domain) flip(target, copy);
        end
        #1 if (!sys_copies_agree())
          fail($sformatf("sys copies disagree 4 cycles after an upset of %s in copy %0d", target.name(), copy));
      end
    join
  endtask
