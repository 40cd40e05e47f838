// Cases of tb_seq, included inside the module.

`define WAIT_FOR(condition, limit, what) \
  begin \
    realtime until_time = $realtime + (limit); \
    while (!(condition) && $realtime < until_time) @(posedge clk_sys); \
    if (!(condition)) fail({"timed out waiting for ", what}); \
  end

  function automatic string frame_list(start_t starts [$]);
    string text = "";
    foreach (starts[i]) text = {text, $sformatf(" %0d", starts[i].frame_no)};
    return text;
  endfunction

  // A release of one buffer: fe_diff_buf_owned rising while fe_diff_buf names it.
  function automatic bit released_between(int buffer, realtime from, realtime to);
    foreach (owned_rise_times[i])
      if (owned_rise_buffers[i] == buffer && owned_rise_times[i] >= from && owned_rise_times[i] <= to) return 1'b1;
    return 1'b0;
  endfunction

  // NORMAL FRAMES
  // Header order 0 to 7, hand-over at subframe 7, rows read while they are
  // written, frame numbers counting, buffers alternating, trailer counts.
  task automatic case_normal();
    restart();
    fork
      repeat (4) send_frame();
      begin
        while (frames.size() < 2) @(posedge clk_core);
        core_cycles(3 * SF_PERIOD);
        repeat (3) begin
          @(posedge clk_core);
          #1 fe_line_error = 1'b1;
          @(posedge clk_core);
          #1 fe_line_error = 1'b0;
          core_cycles(5);
        end
        @(posedge clk_core);
        #1;
        fe_single_add = 3'd2;
        fe_double_add = 3'd1;
        @(posedge clk_core);
        #1;
        fe_single_add = 3'd0;
        fe_double_add = 3'd0;
      end
      begin
        while (be_starts.size() < 3) @(posedge clk_sys);
        sys_cycles(ROW_SYS * 10);
        #1;
        phase_single_count = phase_single_count + 16'd4;
        phase_double_count = phase_double_count + 16'd1;
      end
    join
    wait_trailers(4, 60us);

    expect_that(frames.size() == 4 && completed == 4 && fe_frames_done == 16'd4, "four frames did not complete");
    expect_that(subframe_seen == 32, $sformatf("%0d subframe starts, expected 32", subframe_seen));
    expect_that(abort_times.size() == 0 && fe_watchdog_times.size() == 0 && be_watchdog_times.size() == 0,
                "abort or watchdog in normal frames");
    expect_that(lk_cut_times.size() == 0 && be_cut_times.size() == 0 && dropped.size() == 0 && abandoned.size() == 0,
                "cut, dropped or abandoned frame in normal frames");
    expect_that(starts_to_sys == 4, $sformatf("%0d frame starts reached sys, expected 4", starts_to_sys));
    expect_that(be_starts.size() == 4, $sformatf("back end started frames%s", frame_list(be_starts)));
    for (int i = 0; i < frames.size() && i < 4; i++) begin
      expect_that(frames[i].buf_index == i % 2 && frames[i].ref_buf == i % 2,
                  $sformatf("frame %0d used buffers %0d/%0d", i, frames[i].buf_index, frames[i].ref_buf));
      expect_that(frames[i].desc == RESET_SET, $sformatf("frame %0d descriptor is not the reset set", i));
      if (i < be_starts.size()) begin
        expect_that(be_starts[i].frame_no == i + int'(break_mode),
                    $sformatf("back-end frame %0d has number %0d", i, be_starts[i].frame_no));
        expect_that(be_starts[i].time_start - frames[i].handed_time < 400.0,
                    $sformatf("frame %0d started %0t after its hand-over", i, be_starts[i].time_start - frames[i].handed_time));
      end
      expect_that(first_read_time.exists(i) && i < sf7_done_time.size() && first_read_time[i] < sf7_done_time[i],
                  $sformatf("frame %0d: no row read before subframe 7 was complete", i));
    end
    expect_trailer(0, 0, 1'b0, "frame 0");
    expect_trailer(1, 1, 1'b0, "frame 1");
    expect_trailer(2, 2, 1'b0, "frame 2");
    expect_trailer(3, 3, 1'b0, "frame 3");
    if (trailers.size() == 4) begin
      expect_that(trailers[0].line_errors == 0 && trailers[0].single == 0 && trailers[0].double_errors == 0,
                  "frame 0 trailer counts not zero");
      expect_that(trailers[1].line_errors == 3 && trailers[1].single == 2 && trailers[1].double_errors == 1,
                  $sformatf("frame 1 trailer counts %0d %0d %0d, expected 3 2 1", trailers[1].line_errors,
                            trailers[1].single, trailers[1].double_errors));
      expect_that(trailers[2].line_errors == 0 && trailers[2].single == 4 && trailers[2].double_errors == 1,
                  $sformatf("frame 2 trailer counts %0d %0d %0d, expected 0 4 1", trailers[2].line_errors,
                            trailers[2].single, trailers[2].double_errors));
    end
  endtask

  // HEADER OUT OF ORDER
  // Skipped and repeated subframes abort; the aborted frames keep their
  // buffers and take no frame number.
  task automatic case_header_order();
    restart();
    send_frame();
    send_subframes(0, 2);
    send_header(4);
    core_cycles(SF_PERIOD);
    send_subframes(0, 1);
    send_header(1);
    core_cycles(SF_PERIOD);
    send_frame();
    wait_trailers(2, 60us);

    expect_that(frames.size() == 4, $sformatf("%0d frame starts, expected 4", frames.size()));
    expect_that(abort_times.size() == 2, $sformatf("%0d aborts, expected 2", abort_times.size()));
    expect_that(fe_frames_aborted == 16'd2 && completed == 2, "abort and completion counts");
    if (abort_times.size() == 2 && header_times.size() >= 15) begin
      expect_that(abort_times[0] > header_times[11] && abort_times[0] - header_times[11] < 40.0,
                  "no abort at the skipped subframe");
      expect_that(abort_times[1] > header_times[14] && abort_times[1] - header_times[14] < 40.0,
                  "no abort at the repeated subframe");
    end
    if (frames.size() == 4) begin
      expect_that(frames[1].aborted && frames[2].aborted && !frames[1].handed && !frames[2].handed,
                  "out-of-order frames not aborted before hand-over");
      expect_that(frames[1].buf_index == 1 && frames[2].buf_index == 1 && frames[3].buf_index == 1 &&
                  frames[3].ref_buf == frames[1].ref_buf, "aborted frames did not keep their buffers");
    end
    expect_that(be_starts.size() == 2, $sformatf("back end started frames%s", frame_list(be_starts)));
    if (be_starts.size() == 2)
      expect_that(be_starts[1].frame_no == 1 + int'(break_mode), "frame after the aborts did not take number 1");
    expect_trailer(0, 0, 1'b0, "frame 0");
    expect_trailer(1, 1, 1'b0, "frame after the aborts");
  endtask

  // HEADER WITH A LINE ERROR
  task automatic case_header_error();
    restart();
    send_frame();
    send_subframes(0, 2);
    send_header(3, 1'b1);
    core_cycles(SF_PERIOD);
    send_header(0, 1'b1);
    core_cycles(SF_PERIOD);
    send_frame();
    wait_trailers(2, 60us);

    expect_that(frames.size() == 3, $sformatf("%0d frame starts, expected 3 (none at the bad subframe-0 header)",
                                              frames.size()));
    expect_that(abort_times.size() == 1 && completed == 2, "abort and completion counts");
    if (abort_times.size() >= 1 && header_times.size() >= 14)
      expect_that(abort_times[0] > header_times[11] && abort_times[0] - header_times[11] < 40.0,
                  "no abort at the header with an error");
    if (frames.size() == 3) begin
      expect_that(frames[1].aborted && !frames[1].handed, "frame with the bad header not aborted");
      expect_that(frames[2].start_time > header_times[13], "a frame started at the bad subframe-0 header");
      expect_that(frames[2].buf_index == (break_mode ? 0 : 1) && frames[1].buf_index == 1,
                  "aborted frame did not keep its buffer");
    end
    if (be_starts.size() == 2) expect_that(be_starts[1].frame_no == 1, "frame after the abort did not take number 1");
    else fail($sformatf("back end started frames%s", frame_list(be_starts)));
    expect_trailer(1, 1, 1'b0, "frame after the abort");
  endtask

  // LATE BACK-END FRAME
  // Credits come at a third of the link pace, so frame 0 still holds buffer 0
  // when frame 2 starts. It is cut at the end of its current row, closed with
  // a cut trailer and released before frame 2 writes the buffer.
  task automatic case_late_frame();
    restart();
    row_slowdown = 3;
    fork
      repeat (4) send_frame();
      begin
        `WAIT_FOR(lk_cut_times.size() != 0, 200us, "the cut of frame 0")
        sys_cycles(400);
        row_slowdown = 1;
      end
    join
    wait_trailers(4, 60us);

    expect_that(frames.size() == 4 && completed == 4 && abort_times.size() == 0, "four frames did not complete");
    expect_that(lk_cut_times.size() == (break_mode ? 0 : 1),
                $sformatf("%0d cuts, expected %0d", lk_cut_times.size(), break_mode ? 0 : 1));
    if (frames.size() >= 3 && lk_cut_times.size() != 0) begin
      expect_that(lk_cut_times[0] > frames[2].start_time && lk_cut_times[0] - frames[2].start_time < 1000.0,
                  "frame 0 not cut at the start of frame 2");
      expect_that(!frames[2].owned_at_start, "buffer 0 reported owned at frame 2 start while frame 0 held it");
      expect_that(released_between(frames[2].buf_index, frames[2].start_time, frames[2].start_time + 3us),
                  "buffer 0 not released within 3 us of the cut");
      expect_that(gated_cycles > 0, "front end never had to wait for the release");
    end
    expect_trailer(0, 0, 1'b1, "the late frame 0");
    expect_trailer(1, 1, 1'b0, "frame 1");
    expect_trailer(2, 2, 1'b0, "frame 2");
    expect_trailer(3, 3, 1'b0, "frame 3");
    expect_that(be_starts.size() == 4, $sformatf("back end started frames%s", frame_list(be_starts)));
  endtask

  // ABORT DURING SUBFRAME 7
  // The sensor clock stops while the back end reads frame 1. The back end is
  // cut and releases the buffer before the front end writes it again.
  task automatic case_abort_sf7();
    realtime stop_time = 0;
    restart();
    send_frame();
    fork
      send_frame();
      begin
        `WAIT_FOR(be_starts.size() == 2 && pu_active && pu_rows_read >= 2, 100us, "frame 1 in the back end")
        stop_time = $realtime;
        sensor_run = 1'b0;
        #12us;
        sensor_run = 1'b1;
      end
    join
    `WAIT_FOR(!sensor_lost_core && rx_aligned, 40us, "the sensor to return")
    core_cycles(100);
    send_frame();
    wait_trailers(3, 60us);

    expect_that(frames.size() == 3 && completed == 2, "frame counts");
    expect_that(abort_times.size() == 1, $sformatf("%0d aborts, expected 1", abort_times.size()));
    if (abort_times.size() == 1)
      expect_that(abort_times[0] > stop_time && abort_times[0] - stop_time < 1000.0, "abort not within 1 us of the loss");
    expect_that(lk_cut_times.size() == 1 && be_cut_times.size() == 1, "back-end frame not cut once");
    if (lk_cut_times.size() != 0 && abort_times.size() != 0)
      expect_that(lk_cut_times[0] > abort_times[0] && lk_cut_times[0] - abort_times[0] < 1000.0,
                  "cut not within 1 us of the abort");
    if (be_done_times.size() >= 2 && abort_times.size() != 0)
      expect_that(be_done_times[1] > abort_times[0] && be_done_times[1] - abort_times[0] < 3000.0,
                  "cut frame not closed within 3 us");
    expect_trailer(0, 0, 1'b0, "frame 0");
    expect_trailer(1, 1, 1'b1, "frame 1 cut in subframe 7");
    expect_trailer(2, 1, 1'b0, "the frame after the loss");
    if (frames.size() == 3) begin
      expect_that(frames[2].buf_index == (break_mode ? 0 : frames[1].buf_index) && frames[2].ref_buf == frames[1].ref_buf,
                  "aborted frame did not keep its buffers");
      expect_that(frames[2].owned_at_start, "buffer not released before the next frame");
    end
  endtask

  // LINK DOWN AT THE HAND-OVER
  // Frame 1 is handed over while the link is down. It is dropped, its buffer
  // released at once, and the next frame starts with a header.
  task automatic case_link_down_handover();
    restart();
    fork
      repeat (4) send_frame();
      begin
        `WAIT_FOR(trailers.size() >= 1, 100us, "frame 0 to close")
        #1 link_up = 1'b0;
        `WAIT_FOR(frames.size() >= 3, 100us, "frame 2")
        core_cycles(3 * SF_PERIOD);
        #1 link_up = 1'b1;
      end
    join
    wait_trailers(3, 60us);

    expect_that(frames.size() == 4 && completed == 4, "four frames did not complete");
    if (frames.size() == 4) begin
      expect_that(frames[1].link_was_down, "scenario: link was up at frame 1 hand-over");
      expect_that(released_between(frames[1].buf_index, frames[1].handed_time, frames[1].handed_time + 1us),
                  "buffer of the dropped frame not released within 1 us of the hand-over");
      expect_that(frames[3].owned_at_start, "buffer of the dropped frame still held at frame 3 start");
      expect_that(frames[1].started == break_mode, "frame 1 was started");
    end
    expect_that(lk_cut_times.size() == 0, "a frame was cut");
    expect_that(be_starts.size() == 3, $sformatf("back end started frames%s, expected 0 2 3", frame_list(be_starts)));
    expect_that(headers_sent.size() >= 2 && headers_sent[1] == 2, "first header after the link returned is not frame 2");
    expect_trailer(0, 0, 1'b0, "frame 0");
    expect_trailer(1, 2, 1'b0, "frame 2");
    expect_trailer(2, 3, 1'b0, "frame 3");
  endtask

  // LINK LOST DURING A FRAME
  task automatic case_link_loss();
    realtime down_time = 0;
    restart();
    fork
      repeat (3) send_frame();
      begin
        `WAIT_FOR(be_starts.size() >= 1 && pu_rows_read >= 5, 100us, "frame 0 in the back end")
        #1 link_up = 1'b0;
        down_time = $realtime;
        #3us;
        link_up = 1'b1;
      end
    join
    wait_trailers(2, 60us);

    expect_that(abandoned.size() == 1 && abandoned[0] == 0, "frame 0 not abandoned");
    expect_that(pu_cut_times.size() >= 1 && pu_cut_times[0] - down_time < 30.0, "phase unit not cut at the link loss");
    expect_that(be_done_times.size() >= 1 && be_done_times[0] > down_time && be_done_times[0] - down_time < 1000.0,
                "back-end frame not closed within 1 us of the loss");
    expect_that(be_starts.size() == 3, $sformatf("back end started frames%s, expected 0 1 2", frame_list(be_starts)));
    expect_that(headers_sent.size() == 3 && headers_sent[1] == 1, "frame 1 did not start with a header");
    expect_that(lk_cut_times.size() == 0, "a frame was cut");
    if (frames.size() == 3) expect_that(frames[2].owned_at_start, "buffer 0 still held at frame 2 start");
    expect_trailer(0, break_mode ? 0 : 1, 1'b0, "frame 1");
    expect_trailer(1, 2, 1'b0, "frame 2");
  endtask

  // FRONT-END WATCHDOG, MISSING HEADER
  // A gap just below two subframe periods is accepted; a missing header
  // aborts the frame two subframe periods after the last one.
  task automatic case_fe_watchdog_header();
    int limit;
    restart();
    send_subframes(0, 2);
    core_cycles(FE_WD - SF_PERIOD - 100);
    send_subframes(3, 7);
    send_subframes(0, 3);
    core_cycles(FE_WD + 200);
    send_frame();
    wait_trailers(2, 60us);

    expect_that(frames.size() == 3 && completed == 2, "frame counts");
    expect_that(fe_watchdog_times.size() == 1 && abort_times.size() == 1, "watchdog did not fire once");
    if (abort_cycles.size() == 1 && header_cycles.size() >= 12) begin
      limit = header_cycles[11] + FE_WD + (break_mode ? 100 : 0);
      expect_that(abort_cycles[0] >= limit && abort_cycles[0] <= limit + 10,
                  $sformatf("watchdog abort %0d core cycles after the last header, expected %0d",
                            abort_cycles[0] - header_cycles[11], FE_WD));
    end
    if (frames.size() == 3) expect_that(frames[2].buf_index == frames[1].buf_index, "aborted frame did not keep its buffer");
    expect_trailer(0, 0, 1'b0, "frame with the long gap");
    expect_trailer(1, 1, 1'b0, "frame after the watchdog");
  endtask

  // FRONT-END WATCHDOG, MISSING FINAL WRITE
  task automatic case_fe_watchdog_final();
    int limit;
    restart();
    hold_final = 1'b1;
    send_frame();
    core_cycles(FE_WD + 200 - SF_PERIOD);
    hold_final = 1'b0;
    `WAIT_FOR(be_done_times.size() >= 1, 20us, "the cut frame to close")
    send_frame();
    wait_trailers(2, 60us);

    expect_that(fe_watchdog_times.size() == 1 && abort_times.size() == 1, "watchdog did not fire once");
    if (abort_cycles.size() == 1 && header_cycles.size() >= 8) begin
      limit = header_cycles[7] + FE_WD;
      expect_that(abort_cycles[0] >= limit && abort_cycles[0] <= limit + 10,
                  $sformatf("watchdog abort %0d core cycles after the subframe-7 header, expected %0d",
                            abort_cycles[0] - header_cycles[7], FE_WD));
    end
    expect_that(lk_cut_times.size() == 1, "back-end frame not cut");
    expect_trailer(0, 0, !break_mode, "frame without its final write");
    expect_trailer(1, 0, 1'b0, "next frame, same number");
    if (frames.size() == 2) begin
      expect_that(frames[1].buf_index == frames[0].buf_index, "aborted frame did not keep its buffer");
      expect_that(frames[1].owned_at_start, "buffer not released before the next frame");
    end
  endtask

  // BACK-END WATCHDOG
  task automatic case_be_watchdog();
    int limit;
    restart();
    credit_hold = 1'b1;
    send_frame();
    `WAIT_FOR(be_watchdog_times.size() != 0, 10.0 * BE_WD + 60us, "the back-end watchdog")
    sys_cycles(200);
    credit_hold = 1'b0;
    send_frame();
    send_frame();
    wait_trailers(3, 60us);

    expect_that(be_watchdog_times.size() == 1, $sformatf("%0d back-end watchdog pulses", be_watchdog_times.size()));
    if (be_watchdog_cycles.size() >= 1 && be_starts.size() >= 1) begin
      limit = be_starts[0].cycle_start + BE_WD - (break_mode ? 100 : 0);
      expect_that(be_watchdog_cycles[0] >= limit && be_watchdog_cycles[0] <= limit + 10,
                  $sformatf("back-end watchdog %0d sys cycles after the frame start, expected %0d",
                            be_watchdog_cycles[0] - be_starts[0].cycle_start, BE_WD));
      expect_that(lk_cut_times.size() == 1 && lk_cut_times[0] - be_watchdog_times[0] < 50.0,
                  "watchdog did not cut the frame");
    end
    expect_that(abort_times.size() == 0, "front end aborted");
    expect_trailer(0, 0, 1'b1, "frame cut by the watchdog");
    expect_trailer(1, 1, 1'b0, "frame 1");
    expect_trailer(2, 2, 1'b0, "frame 2");
    if (frames.size() == 3) expect_that(frames[2].owned_at_start, "buffer 0 still held at frame 2 start");
  endtask

  // REGISTER WRITE IN MID-FRAME
  // Writes during frame 0 reach frame 1 only; writes while frame 0 is in the
  // back end do not change its descriptor and reach frame 2.
  task automatic case_reg_midframe();
    reg_set_t after_first, after_second;
    bit back_end_busy = 1'b0;
    restart();
    fork
      repeat (3) send_frame();
      begin
        while (frames.size() < 1) @(posedge clk_core);
        core_cycles(2 * SF_PERIOD);
        reg_write(18'h00008, 32'd3000);
        reg_write(18'h0000C, 32'h00FAC688);
        reg_write(18'h00010, 32'd77777);
        reg_write(18'h00014, {16'd2000, 16'd1000});
        reg_write(18'h00018, 32'h00738517);
        reg_write(18'h0001C, 32'h3);
        after_first = reg_sets[reg_sets.size() - 1];
        while (frames.size() < 2) @(posedge clk_core);
        core_cycles(SF_PERIOD);
        back_end_busy = be_frame == 0;
        reg_write(18'h00014, {16'd4444, 16'd3333});
        reg_write(18'h00018, 32'h00215362);
        reg_write(18'h0001C, 32'h0);
        after_second = reg_sets[reg_sets.size() - 1];
      end
    join
    wait_trailers(3, 60us);

    expect_that(back_end_busy, "scenario: frame 0 was not in the back end during the second writes");
    expect_that(frames.size() == 3 && completed == 3, "three frames did not complete");
    if (frames.size() == 3) begin
      expect_that(frames[0].desc == RESET_SET, "frame 0 took a register written after its start");
      expect_that(frames[1].desc == (break_mode ? RESET_SET : after_first),
                  $sformatf("frame 1 descriptor %h, expected %h", frames[1].desc, break_mode ? RESET_SET : after_first));
      expect_that(frames[2].desc == after_second, $sformatf("frame 2 descriptor %h, expected %h",
                                                            frames[2].desc, after_second));
    end
    expect_that(be_starts.size() == 3, "back end did not start three frames");
    expect_that(shadow == reg_sets[reg_sets.size() - 1], "core shadow did not reach the last write");
  endtask

  // SHADOW HANDSHAKE UNDER A STREAM OF WRITES
  // The core shadow moves through whole register sets in write order, and
  // frame starts in the middle of writes take a whole set.
  task automatic case_reg_stream();
    logic [7:0] addresses [8] = '{8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h04, 8'h20};
    int moves = 0, last_index = 0;
    restart();
    fork
      repeat (2) send_frame();
      repeat (500) begin
        int gap = $urandom_range(0, 4) == 0 ? 0 : int'($urandom_range(1, 40));
        sys_cycles(gap);
        reg_write({10'h000, addresses[$urandom_range(0, 7)]}, $urandom);
        if (shadow_index != last_index) begin
          moves++;
          last_index = shadow_index;
        end
      end
    join
    for (int offset = 0; offset < 60; offset++) begin
      fork
        begin
          core_cycles(20);
          send_header(0);
          core_cycles(30);
          send_header(2);
          core_cycles(30);
        end
        begin
          sys_cycles(offset);
          reg_write({10'h000, addresses[$urandom_range(0, 5)]}, $urandom);
          reg_write({10'h000, addresses[$urandom_range(0, 5)]}, $urandom);
        end
      join
    end
    // A write that the model does not see must show up as a set it does not know.
    if (break_mode) reg_write(18'h00014, ~{reg_sets[reg_sets.size() - 1].ur2, reg_sets[reg_sets.size() - 1].ur1}, 1'b0);
    sys_cycles(60);
    closing = 1'b1;
    expect_that(shadow == reg_sets[reg_sets.size() - 1], "core shadow did not reach the last write");
    expect_that(moves > 50, $sformatf("core shadow moved only %0d times during the stream", moves));
    expect_that(frames.size() == 62 && completed == 2, $sformatf("%0d frame starts, expected 62", frames.size()));
    $display("%s: %0d register writes, shadow moved %0d times during the stream", case_name, reg_sets.size() - 1, moves);
  endtask

  // REGISTER DECODE
  // Undefined addresses change nothing; table windows go to their ports.
  task automatic case_reg_decode();
    restart();
    reg_write(18'h00008, 32'd100);
    reg_write(18'h00024, 32'hFFFFFFFF);
    reg_write(18'h00000, 32'hFFFFFFFF);
    reg_write(18'h00108, 32'd555);
    reg_write(18'h08014, 32'h12345678);
    reg_write(18'h3001C, 32'h3);
    reg_write(18'h0000A, 32'd999);
    reg_write({2'b01, 1'b0, 13'h1ABC, 2'b00}, 32'hFFFF_F123);
    reg_write({2'b01, 1'b0, 13'h0005, 2'b00}, 32'h0000_0ABC);
    reg_write({2'b10, 4'h0, 10'h2F1, 2'b00}, 32'hFFFF_8001);
    sys_cycles(80);
    closing = 1'b1;
    expect_that(shadow == reg_sets[reg_sets.size() - 1], "core shadow differs from the defined registers");
    expect_that(shadow.sat_level == (break_mode ? 12'd101 : 12'd100), "sat_level not 100");
    expect_that(table_seen.size() == table_expected.size(),
                $sformatf("%0d table writes reached core, expected %0d", table_seen.size(), table_expected.size()));
    foreach (table_seen[i])
      if (i < table_expected.size())
        expect_that(table_seen[i] == table_expected[i], $sformatf("table write %0d is %h, expected %h",
                                                                  i, table_seen[i], table_expected[i]));
    expect_that(wig_seen.size() == wig_expected.size(),
                $sformatf("%0d wiggling writes seen, expected %0d", wig_seen.size(), wig_expected.size()));
    foreach (wig_seen[i])
      if (i < wig_expected.size())
        expect_that(wig_seen[i] == wig_expected[i], $sformatf("wiggling write %0d is %h, expected %h",
                                                              i, wig_seen[i], wig_expected[i]));
  endtask

  // SENSOR CLOCK LOST
  // The clock monitor declares the loss, the frame is aborted, a header that
  // arrives after the loss is refused, and the next frame reuses the buffer.
  task automatic case_sensor_lost();
    realtime stop_time = 0, lost_time = 0;
    int frames_before = 0;
    restart();
    send_frame();
    fork
      send_frame();
      begin
        while (frames.size() < 2) @(posedge clk_core);
        core_cycles(3 * SF_PERIOD + 100);
        stop_time = $realtime;
        sensor_run = 1'b0;
        while (!sensor_lost_core && $realtime < stop_time + 2us) @(posedge clk_core);
        lost_time = $realtime;
        frames_before = frames.size();
        send_header(0, 1'b0, 1'b1);
        core_cycles(10);
        expect_that(frames.size() == frames_before, "a header after the loss started a frame");
        #10us;
        sensor_run = 1'b1;
      end
    join
    `WAIT_FOR(!sensor_lost_core && rx_aligned, 40us, "the sensor to return")
    core_cycles(100);
    send_frame();
    wait_trailers(2, 60us);

    expect_that(lost_time - stop_time >= 300.0 && lost_time - stop_time <= 560.0,
                $sformatf("loss declared %0t after the clock stopped", lost_time - stop_time));
    expect_that(abort_times.size() == 1, $sformatf("%0d aborts, expected 1", abort_times.size()));
    if (abort_times.size() == 1)
      expect_that(abort_times[0] > stop_time && abort_times[0] <= lost_time + 40.0, "abort not at the loss");
    expect_that(frames.size() == 3 && completed == 2, "frame counts");
    if (frames.size() == 3) begin
      expect_that(frames[1].aborted && !frames[1].handed, "frame 1 not aborted before hand-over");
      expect_that(frames[2].buf_index == frames[1].buf_index && frames[2].ref_buf == frames[1].ref_buf,
                  "aborted frame did not keep its buffers");
    end
    expect_trailer(0, 0, 1'b0, "frame 0");
    expect_trailer(1, break_mode ? 2 : 1, 1'b0, "frame after the loss");
  endtask

  // LANE ALIGNMENT LOST
  task automatic case_align_lost();
    realtime kill_time = 0;
    restart();
    fork
      send_frame();
      begin
        core_cycles(4 * SF_PERIOD + 200);
        kill_time = $realtime;
        align_kill = 1'b1;
        core_cycles(300);
        align_kill = 1'b0;
      end
    join
    core_cycles(200);
    send_frame();
    wait_trailers(1, 60us);

    expect_that(abort_times.size() == (break_mode ? 0 : 1),
                $sformatf("%0d aborts, expected %0d", abort_times.size(), break_mode ? 0 : 1));
    if (abort_times.size() == 1) expect_that(abort_times[0] - kill_time < 200.0, "abort not within 200 ns");
    expect_that(frames.size() == 2 && completed == 1, "frame counts");
    expect_trailer(0, 0, 1'b0, "frame after the alignment loss");
  endtask

  // WARP OVERRUN
  // A header that arrives before the warp has finished the previous
  // subframe raises warp_overrun and aborts the frame.
  task automatic case_overrun();
    restart();
    send_subframes(0, 1);
    send_header(2);
    core_cycles(200);
    send_header(3);
    core_cycles(SF_PERIOD);
    send_frame();
    wait_trailers(1, 60us);

    expect_that(abort_times.size() == 1, $sformatf("%0d aborts, expected 1", abort_times.size()));
    if (abort_times.size() == 1 && header_times.size() >= 4)
      expect_that(abort_times[0] > header_times[3] && abort_times[0] - header_times[3] < (break_mode ? 10.0 : 40.0),
                  "abort not at the early header");
    expect_trailer(0, 0, 1'b0, "frame after the overrun");
  endtask

  // ABORT IN SUBFRAME 7 OF A FRAME NOT YET STARTED
  // The back end is still busy with frame 0 when frame 1 is handed over and
  // then aborted. Frame 1 must never start, and its buffer must be free for
  // the next frame. Credits return late enough to keep frame 0 busy at the
  // hand-over and early enough to finish it before its watchdog.
  task automatic case_abort_sf7_pending();
    realtime stop_time = 0;
    restart();
    credit_hold = 1'b1;
    send_frame();
    fork
      send_frame();
      begin
        while (frames.size() < 2) @(posedge clk_core);
        core_cycles(5 * SF_PERIOD);
        credit_hold = 1'b0;
        while (!frames[1].handed) @(posedge clk_core);
        core_cycles(100);
        expect_that(pu_active && pu_attempt == 0, "scenario: back end not busy with frame 0 at the hand-over");
        stop_time = $realtime;
        sensor_run = 1'b0;
        #12us;
        sensor_run = 1'b1;
      end
    join
    `WAIT_FOR(!sensor_lost_core && rx_aligned, 40us, "the sensor to return")
    core_cycles(100);
    send_frame();
    send_frame();
    wait_trailers(3, 60us);

    expect_that(abort_times.size() == 1 && abort_times[0] > stop_time, "frame 1 not aborted at the loss");
    expect_that(frames.size() == 4 && completed == 3, "frame counts");
    if (frames.size() == 4) begin
      expect_that(frames[1].handed && frames[1].aborted && !frames[1].started, "aborted frame 1 was started");
      expect_that(frames[2].buf_index == frames[1].buf_index, "aborted frame did not keep its buffer");
      expect_that(frames[2].owned_at_start, "buffer of the aborted frame not released before the next frame");
    end
    expect_that(be_starts.size() == 3, $sformatf("back end started frames%s, expected 0 1 2", frame_list(be_starts)));
    expect_trailer(0, 0, 1'b0, "frame 0");
    expect_trailer(1, 1, 1'b0, "the frame after the loss");
    expect_trailer(2, break_mode ? 1 : 2, 1'b0, "the next frame");
  endtask

  // CORE RESET ALONE
  // The front end forgets its claims while the back end still reads frame 0.
  // That frame must be cut by the next front-end frame start or by its
  // watchdog, whichever is first, and never overwritten while read. The
  // registers keep their written values.
  task automatic case_core_reset();
    realtime reset_time = 0, first_start = 0, deadline;
    int cut_trailer = -1, clean_after = 0, done_before = 0;
    reg_set_t written;
    restart();
    reg_write(18'h00014, {16'd20001, 16'd10001});
    written = reg_sets[reg_sets.size() - 1];
    fork
      repeat (5) send_frame();
      begin
        `WAIT_FOR(be_starts.size() >= 1 && pu_rows_read >= 8, 100us, "frame 0 in the back end")
        reset_time = $realtime;
        done_before = completed;
        reset_core_alone(20);
      end
    join
    wait_trailers(3, 80us);

    foreach (frames[i])
      if (frames[i].start_time > reset_time) begin
        if (first_start == 0) first_start = frames[i].start_time;
        expect_that(frames[i].desc == (break_mode ? RESET_SET : written),
                    $sformatf("frame started after the core reset took %h, expected the written set %h",
                              frames[i].desc, written));
      end
    foreach (trailers[i]) begin
      if (trailers[i].cut && cut_trailer < 0) cut_trailer = i;
      if (!trailers[i].cut && i > 0) clean_after++;
    end
    expect_that(done_before == 1, "scenario: frame 0 was not complete at the reset");
    expect_that(cut_trailer == 0, "the back-end frame in flight at the core reset did not close with a cut trailer");
    deadline = first_start + 3us;
    if (be_starts.size() != 0 && be_starts[0].time_start + 10.0 * BE_WD + 1us < deadline)
      deadline = be_starts[0].time_start + 10.0 * BE_WD + 1us;
    expect_that(be_done_times.size() != 0 && be_done_times[0] <= deadline,
                $sformatf("frame 0 closed at %0t, later than the next frame start (%0t) or its watchdog",
                          be_done_times.size() != 0 ? be_done_times[0] : 0, first_start));
    expect_that(clean_after >= 2, $sformatf("%0d clean frames sent after the core reset, expected 2", clean_after));
  endtask

  // SYS RESET ALONE
  // The back end, the registers and the link restart while the back end reads
  // frame 0. The front end aborts the frame in flight, the registers return
  // to their reset values, and frames flow again through both buffers.
  task automatic case_sys_reset();
    realtime reset_time = 0;
    int done_before = 0, clean_after = 0;
    bit used [2] = '{1'b0, 1'b0};
    restart();
    reg_write(18'h00014, {16'd20001, 16'd10001});
    fork
      repeat (7) send_frame();
      begin
        `WAIT_FOR(be_starts.size() >= 1 && pu_rows_read >= 8, 100us, "frame 0 in the back end")
        reset_time = $realtime;
        done_before = completed;
        reset_sys_alone(30);
      end
    join
    wait_trailers(4, 80us);

    expect_that(done_before == 1, "scenario: frame 0 was not complete at the reset");
    expect_that(abort_times.size() >= 1 && abort_times[0] > reset_time, "frame in flight not aborted after the sys reset");
    expect_that(shadow == (break_mode ? reg_sets[reg_sets.size() - 2] : RESET_SET),
                "core shadow did not return to the reset values");
    foreach (trailers[i])
      if (!trailers[i].cut && i > 0) clean_after++;
    foreach (frames[i])
      if (frames[i].start_time > reset_time + SDRAM_INIT && !frames[i].aborted && frames[i].started)
        used[frames[i].buf_index] = 1'b1;
    expect_that(completed - done_before >= 4,
                $sformatf("%0d frames completed after the sys reset, expected at least 4", completed - done_before));
    expect_that(clean_after >= 3, $sformatf("%0d clean frames sent after the sys reset, expected 3", clean_after));
    expect_that(used[0] && used[1], $sformatf("frames after the sys reset used buffers %0d%0d only", used[0], used[1]));
    if (zero_shadow_seen)
      $display("%s: note: the core shadow was all zeros for a few cycles after the sys reset", case_name);
  endtask

  // SINGLE UPSETS
  // One bit of one copy is inverted at a time, in every part of the
  // sequencer, while frames run. The outputs must match the reference
  // instance on every cycle, and the copies must agree again within four
  // cycles.
  task automatic upset_at_event(upset_t target, int copy);
    do begin
      @(posedge clk_core);
      #1;
    end while (!u_seq.g_tmr[0].u_front.stored.ev_wr);
    flip(target, copy);
    upsets_done++;
    core_cycles(4);
    #1 if (!core_copies_agree())
      fail($sformatf("core copies disagree 4 cycles after an upset of %s at an event", target.name()));
  endtask

  // EVENT WORD SWEEP
  // A word inverted in one copy must agree again within four clk_core
  // cycles, plus one for every event in that time. The count of
  // cycles is taken from the flip, which comes 1 ns after an edge.
  int sweep_worst = 0;

  // With +monitor_break=unswept the word is inverted again whenever the
  // sweep has repaired it, so the check must fire.
  task automatic check_sweep(string what, int copy);
    int cycles = 0, events = 0;
    forever begin
      events += int'(u_seq.g_tmr[0].u_events.wr_en);
      @(posedge clk_core);
      #1 cycles++;
      if (monitor_break == "unswept" && event_words_agree()) flip(EVENT_WORDS, copy);
      if (event_words_agree()) break;
      if (cycles >= 4 + events) begin
        fail($sformatf("event words disagree %0d cycles after an upset of %s (%0d events)",
                       cycles, what, events));
        return;
      end
    end
    if (cycles - events > sweep_worst) sweep_worst = cycles - events;
  endtask

  task automatic upset_word(int word, int copy, int position);
    @(posedge clk_core);
    #1;
    word_target = 2'(word);
    bit_target  = 7'(position);
    flip(EVENT_WORDS, copy);
    if (break_mode) flip(EVENT_WORDS, (copy + 1) % 3);
    upsets_done++;
    check_sweep($sformatf("word %0d bit %0d in copy %0d", word, position, copy), copy);
  endtask

  // The buffer bit of the word just written, before the back end reads it
  task automatic upset_after_write(int copy);
    do begin
      @(posedge clk_core);
      #1;
    end while (!u_seq.g_tmr[0].u_events.wr_do);
    @(posedge clk_core);
    #1;
    word_target = 2'(u_seq.g_tmr[0].u_events.wr_stored.bin[1:0] - 2'd1);
    bit_target  = 7'(frame_seq_pkg::EV_P);
    flip(EVENT_WORDS, copy);
    if (break_mode) flip(EVENT_WORDS, (copy + 1) % 3);
    upsets_done++;
    check_sweep($sformatf("the word just written in copy %0d", copy), copy);
  endtask

  task automatic case_upset();
    restart();
    fork
      repeat (3) send_frame();
      begin
        while (frames.size() < 1) @(posedge clk_core);
        core_cycles(SF_PERIOD + 100);
        upset(FE_RUN, 0);
        core_cycles(37);
        upset(FE_SUBFRAME, 1);
        core_cycles(41);
        upset(FE_OWNED, 2);
        core_cycles(43);
        upset(FE_DIFF_BUF, 0);
        core_cycles(47);
        upset(FE_FRAME_NO, 1);
        core_cycles(53);
        upset(FE_AGE, 2);
        core_cycles(59);
        upset(FE_LATE, 0);
        core_cycles(61);
        upset(FE_ISHIFT, 1);
        core_cycles(67);
        upset(FE_START_TOGGLE, 2);
        core_cycles(71);
        upset(FE_RELEASE_SYNC, 0);
        core_cycles(73);
        upset(WR_BIN, 1);
        core_cycles(79);
        upset(WR_FULL, 2);
        core_cycles(29);
        upset(SWEEP_INDEX, 0);

        // every word, at each phase of the sweep
        for (int w = 0; w < 4; w++) begin
          core_cycles(13 + w);
          upset_word(w, w % 3, 7 * w + 3);
        end

        // At the hand-over and at the done event of frame 0
        upset_at_event(FE_EV_TYPE, 1);
        upset_at_event(FE_EV_TYPE, 2);
        upset_at_event(WR_BIN, 0);
        upset_after_write(1);
        upset_after_write(2);
      end
      begin
        while (be_starts.size() < 1) @(posedge clk_sys);
        sys_cycles(ROW_SYS * 3);
        upset(BE_RUN, 1);
        sys_cycles(31);
        upset(BE_BUFFER, 0);
        sys_cycles(37);
        upset(BE_RELEASE, 1);
        sys_cycles(41);
        upset(BE_COUNT, 2);
        sys_cycles(43);
        upset(BE_ROWS_SYNC, 0);
        sys_cycles(47);
        upset(BE_START_SYNC, 1);
        sys_cycles(53);
        upset(RD_BIN, 2);
        sys_cycles(59);
        upset(RD_EMPTY, 0);
        sys_cycles(61);
        upset(BC_STATE, 1);
        sys_cycles(67);
        upset(BC_AGE, 2);
        sys_cycles(71);
        upset(BC_CUT_SENT, 0);
        while (be_starts.size() < 2) @(posedge clk_sys);
        sys_cycles(ROW_SYS * 5);
        upset(BE_PENDING, 2);
        upset(BE_RUN, 0);
      end
    join
    wait_trailers(3, 60us);

    expect_that(upsets_done == 35, $sformatf("%0d upsets made, expected 35", upsets_done));
    $display("%s: event words agreed again at most %0d cycles after an upset, not counting event writes",
             case_name, sweep_worst);
    expect_that(frames.size() == 3 && completed == 3 && fe_frames_done == 16'd3, "three frames did not complete");
    expect_that(abort_times.size() == 0 && fe_watchdog_times.size() == 0 && be_watchdog_times.size() == 0,
                "abort or watchdog after single upsets");
    expect_that(lk_cut_times.size() == 0 && be_cut_times.size() == 0 && dropped.size() == 0 && abandoned.size() == 0,
                "cut, dropped or abandoned frame after single upsets");
    expect_that(output_mismatches == 0, $sformatf("%0d cycles with outputs unlike the reference", output_mismatches));
    expect_trailer(0, 0, 1'b0, "frame 0");
    expect_trailer(1, 1, 1'b0, "frame 1");
    expect_trailer(2, 2, 1'b0, "frame 2");
  endtask

  task automatic run_case(string name);
    case (name)
      "normal":             case_normal();
      "header_order":       case_header_order();
      "header_error":       case_header_error();
      "late_frame":         case_late_frame();
      "abort_sf7":          case_abort_sf7();
      "link_down_handover": case_link_down_handover();
      "link_loss":          case_link_loss();
      "fe_watchdog_header": case_fe_watchdog_header();
      "fe_watchdog_final":  case_fe_watchdog_final();
      "be_watchdog":        case_be_watchdog();
      "reg_midframe":       case_reg_midframe();
      "reg_stream":         case_reg_stream();
      "reg_decode":         case_reg_decode();
      "sensor_lost":        case_sensor_lost();
      "align_lost":         case_align_lost();
      "overrun":            case_overrun();
      "abort_sf7_pending":  case_abort_sf7_pending();
      "core_reset":         case_core_reset();
      "sys_reset":          case_sys_reset();
      "upset":              case_upset();
      default:              fail({"unknown case ", name});
    endcase
  endtask
