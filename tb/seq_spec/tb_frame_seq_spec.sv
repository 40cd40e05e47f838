// Buffer handover cases of the frame sequencer, taken from the SDRAM model's traces.
`timescale 1ns/1ps
module tb_frame_seq_spec;
  localparam int H = 32;

  logic clk_core = 1'b0, clk_sys = 1'b0;
  logic rst_core = 1'b1, rst_sys = 1'b1;
  always #4.0 clk_core = ~clk_core;
  always #5.0 clk_sys = ~clk_sys;

  // FRONT-END INPUTS
  logic        hdr_valid = 0, hdr_error = 0, rx_aligned = 1, sensor_lost_core = 0;
  logic [2:0]  hdr_subframe = 0;
  logic [11:0] hdr_frame = 0;
  logic [8:0]  warp_rows_done = 0;
  logic        warp_sf_done = 0, warp_overrun = 0, fe_line_error = 0;
  logic [2:0]  fe_single_add = 0, fe_double_add = 0;

  logic        fe_sf_start, fe_abort, fe_ref_buf, fe_diff_buf, fe_diff_buf_owned, fe_diff_buf_writable;
  logic [2:0]  fe_subframe, desc_ishift;
  logic [11:0] desc_sat_level;
  logic [23:0] desc_ishift_all;
  logic [16:0] desc_tex_threshold;
  logic        desc_tap_bank, fe_watchdog;
  logic [15:0] fe_frames_done, fe_frames_aborted;

  // BACK-END PORTS
  logic        link_up = 1'b1, be_done = 1'b0;
  logic        be_start, be_buf, be_cut, fe_frame_start_sys, be_wig_bank;
  logic [15:0] be_frame_no, be_ur1, be_ur2, be_line_errors, be_fe_single, be_fe_double;
  logic [7:0]  be_sensor_frame;
  logic [2:0]  be_n1, be_n2;
  logic [4:0]  be_w1;
  logic [3:0]  be_ashift, be_eshift;
  logic [9:0]  be_rows_ready;

  frame_seq #(.IMAGE_ROWS(H)) dut (
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy({3{rst_core}}), .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe),
    .hdr_frame(hdr_frame), .hdr_error(hdr_error), .rx_aligned(rx_aligned), .sensor_lost_core(sensor_lost_core),
    .warp_rows_done(warp_rows_done), .warp_sf_done(warp_sf_done), .warp_overrun(warp_overrun),
    .fe_line_error(fe_line_error), .fe_single_add(fe_single_add), .fe_double_add(fe_double_add),
    .core_sat_level(12'd4094), .core_ishift(24'o55555555), .core_tex_threshold(17'd2048),
    .core_ur1(16'd14990), .core_ur2(16'd19986), .core_n1(3'd4), .core_n2(3'd3), .core_w1(5'd10),
    .core_ashift(4'd4), .core_eshift(4'd2), .core_tap_bank(1'b0), .core_wig_bank(1'b0),
    .fe_sf_start(fe_sf_start), .fe_subframe(fe_subframe), .fe_abort(fe_abort), .fe_ref_buf(fe_ref_buf),
    .fe_diff_buf(fe_diff_buf), .fe_diff_buf_owned(fe_diff_buf_owned), .fe_diff_buf_writable(fe_diff_buf_writable),
    .desc_sat_level(desc_sat_level), .desc_ishift(desc_ishift), .desc_ishift_all(desc_ishift_all),
    .desc_tex_threshold(desc_tex_threshold), .desc_tap_bank(desc_tap_bank), .fe_frames_done(fe_frames_done),
    .fe_frames_aborted(fe_frames_aborted), .fe_watchdog(fe_watchdog),
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}), .link_up(link_up), .be_done(be_done), .be_start(be_start),
    .be_buf(be_buf), .be_frame_no(be_frame_no), .be_sensor_frame(be_sensor_frame), .be_ur1(be_ur1),
    .be_ur2(be_ur2), .be_n1(be_n1), .be_n2(be_n2), .be_w1(be_w1), .be_ashift(be_ashift), .be_eshift(be_eshift),
    .be_wig_bank(be_wig_bank), .be_rows_ready(be_rows_ready), .be_line_errors(be_line_errors),
    .be_fe_single(be_fe_single), .be_fe_double(be_fe_double), .be_cut(be_cut),
    .fe_frame_start_sys(fe_frame_start_sys));

  int errors = 0;
  string case_name;
  function automatic void fail(input string what);
    errors++;
    $display("FAIL %0t ns: %s", $time, what);
  endfunction

  // BACK-END EVENTS
  int          starts = 0, cuts = 0;
  logic        start_buf [$];
  logic [15:0] start_number [$];
  always @(posedge clk_sys) begin
    if (be_start) begin
      starts++;
      start_buf.push_back(be_buf);
      start_number.push_back(be_frame_no);
    end
    if (be_cut) cuts++;
  end

  // A difference write to a buffer that the back end holds is the fault the
  // model found, so every write cycle of the stand-in writer is checked.
  bit writing = 1'b0;
  always @(negedge clk_core)
    if (writing && !fe_diff_buf_writable) fail($sformatf("difference write to buffer %0d before its release", fe_diff_buf));

  task automatic header(input int subframe, input bit error = 1'b0);
    @(posedge clk_core);
    hdr_valid <= 1'b1;
    hdr_subframe <= 3'(subframe);
    hdr_error <= error;
    hdr_frame <= hdr_frame + 12'd1;
    @(posedge clk_core);
    hdr_valid <= 1'b0;
    hdr_error <= 1'b0;
  endtask

  // The writer waits for the buffer, as the difference writer's client 2
  // traffic must, then reports its rows.
  task automatic subframe_rows(input int subframe, input int limit);
    int waited = 0;
    warp_sf_done <= 1'b0;
    warp_rows_done <= '0;
    repeat (20) @(posedge clk_core);
    while (!fe_diff_buf_writable && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!fe_diff_buf_writable) fail($sformatf("subframe %0d: buffer %0d not writable after %0d cycles", subframe,
                                              fe_diff_buf, limit));
    writing = 1'b1;
    for (int row = 1; row <= H; row++) begin
      repeat (8) @(posedge clk_core);
      warp_rows_done <= 9'(row);
    end
    @(posedge clk_core);
    writing = 1'b0;
  endtask

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  task automatic pulse_be_done();
    @(posedge clk_sys);
    be_done <= 1'b1;
    @(posedge clk_sys);
    be_done <= 1'b0;
  endtask

  // One whole frame. With done_first set, the back end closes the frame as
  // soon as the last row is ready, before the front end reports subframe 7
  // complete (the model's liveness trace). Otherwise it closes after.
  task automatic frame(input bit done_first, input int limit);
    for (int subframe = 0; subframe < 8; subframe++) begin
      header(subframe);
      subframe_rows(subframe, limit);
      if (subframe == 7 && done_first) begin
        int waited = 0;
        while (be_rows_ready != 10'(H) && waited < 2000) begin
          @(posedge clk_sys);
          waited++;
        end
        if (be_rows_ready != 10'(H)) fail($sformatf("be_rows_ready %0d after the last row", be_rows_ready));
        pulse_be_done();
        wait_sys(50);
      end
      warp_sf_done <= 1'b1;
      repeat (30) @(posedge clk_core);
    end
    if (!done_first) begin
      wait_sys(30);
      pulse_be_done();
    end
    wait_sys(30);
  endtask

  task automatic start_up();
    repeat (5) @(posedge clk_sys);
    rst_sys <= 1'b0;
    rst_core <= 1'b0;
    repeat (40) @(posedge clk_core);
  endtask

  // Frames alternate between both orders of the model's trace, and every
  // frame must be taken, started by the back end and counted.
  task automatic case_close_order();
    start_up();
    for (int n = 0; n < 6; n++) frame(n % 3 != 2, 3000);
    wait_sys(100);
    if (fe_frames_done != 16'd6) fail($sformatf("%0d front-end frames done, expected 6", fe_frames_done));
    if (starts != 6) fail($sformatf("%0d back-end starts, expected 6", starts));
    for (int n = 0; n < start_buf.size(); n++) begin
      if (n > 0 && start_buf[n] == start_buf[n - 1]) fail($sformatf("frames %0d and %0d on one buffer", n - 1, n));
      if (start_number[n] != 16'(n)) fail($sformatf("back-end frame %0d numbered %0d", n, start_number[n]));
    end
    if (fe_frames_aborted != 0) fail($sformatf("%0d frames aborted", fe_frames_aborted));
  endtask

  // The model's abort trace: the front end aborts during subframe 7 after
  // the back end has started. The back end is cut, and the front end keeps
  // the buffer but writes it only after the back end's release.
  task automatic case_abort_subframe7();
    logic buffer;
    int starts_before;
    start_up();
    frame(1'b0, 3000);
    for (int subframe = 0; subframe < 7; subframe++) begin
      header(subframe);
      subframe_rows(subframe, 3000);
      warp_sf_done <= 1'b1;
      repeat (30) @(posedge clk_core);
    end
    header(7);
    warp_sf_done <= 1'b0;
    repeat (60) @(posedge clk_core);
    for (int row = 1; row <= H / 2; row++) begin
      repeat (8) @(posedge clk_core);
      warp_rows_done <= 9'(row);
    end
    wait_sys(100);
    if (starts != 2) fail($sformatf("%0d back-end starts before the abort, expected 2", starts));
    buffer = fe_diff_buf;
    starts_before = starts;

    // Lost lane alignment aborts the frame.
    @(posedge clk_core);
    rx_aligned <= 1'b0;
    repeat (20) @(posedge clk_core);
    rx_aligned <= 1'b1;
    wait_sys(100);
    if (cuts == 0) fail("abort in subframe 7 did not cut the back end");

    // The back end holds its share for a while, and the next frame must wait.
    header(0);
    warp_sf_done <= 1'b0;
    warp_rows_done <= '0;
    repeat (20) @(posedge clk_core);
    if (fe_diff_buf !== buffer) fail("the aborted frame's buffer was not kept");
    repeat (1500) @(posedge clk_core);
    if (fe_diff_buf_writable && fe_diff_buf == buffer) fail("buffer writable before the back end released it");
    pulse_be_done();
    subframe_rows(0, 3000);
    warp_sf_done <= 1'b1;
    repeat (30) @(posedge clk_core);
    for (int subframe = 1; subframe < 8; subframe++) begin
      header(subframe);
      subframe_rows(subframe, 3000);
      warp_sf_done <= 1'b1;
      repeat (30) @(posedge clk_core);
    end
    wait_sys(30);
    pulse_be_done();
    wait_sys(100);
    if (fe_frames_done != 16'd2) fail($sformatf("%0d front-end frames done, expected 2", fe_frames_done));
    if (starts != starts_before + 1) fail($sformatf("%0d back-end starts after the abort, expected 1",
                                                    starts - starts_before));
    else if (start_number[start_number.size() - 1] != 16'd1)
      fail($sformatf("frame after the abort numbered %0d, expected 1", start_number[start_number.size() - 1]));
  endtask

  initial begin
    #20ms;
    fail("simulation time limit");
    $display("RESULT %s fail (%0d errors)", case_name, errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "close_order";
    case (case_name)
      "close_order":     case_close_order();
      "abort_subframe7": case_abort_subframe7();
      default:           fail({"unknown case ", case_name});
    endcase
    $display("RESULT %s %s (%0d errors)", case_name, errors == 0 ? "pass" : "fail", errors);
    $finish;
  end
endmodule
