// Front-end and back-end frame sequencing, buffer ownership and the frame descriptor.
module frame_seq
  import frame_seq_pkg::*;
#(
  parameter int IMAGE_ROWS = 480,
  parameter int WATCHDOG_CYCLES = 1_100_000    // 8.8 ms at 125 MHz, two subframe periods
) (
  // FRONT END, clk_core
  input  logic        clk_core,
  input  logic        rst_core,             // unused, the copies take rst_core_copy
  input  logic [2:0]  rst_core_copy,        // own core reset of each copy
  input  logic        hdr_valid,
  input  logic [2:0]  hdr_subframe,
  input  logic [11:0] hdr_frame,
  input  logic        hdr_error,
  input  logic        rx_aligned,
  input  logic        sensor_lost_core,
  input  logic [8:0]  warp_rows_done,
  input  logic        warp_sf_done,
  input  logic        warp_overrun,
  input  logic        fe_line_error,        // pulse per image line with a line error
  input  logic [2:0]  fe_single_add,        // corrected errors this cycle
  input  logic [2:0]  fe_double_add,        // double errors this cycle

  input  logic [11:0] core_sat_level,
  input  logic [23:0] core_ishift,
  input  logic [16:0] core_tex_threshold,
  input  logic [15:0] core_ur1,
  input  logic [15:0] core_ur2,
  input  logic [2:0]  core_n1,
  input  logic [2:0]  core_n2,
  input  logic [4:0]  core_w1,
  input  logic [3:0]  core_ashift,
  input  logic [3:0]  core_eshift,
  input  logic        core_tap_bank,
  input  logic        core_wig_bank,

  output logic        fe_sf_start,
  output logic [2:0]  fe_subframe,
  output logic        fe_abort,
  output logic        fe_ref_buf,
  output logic        fe_diff_buf,
  output logic        fe_diff_buf_owned,    // the back end has released fe_diff_buf
  output logic        fe_diff_buf_writable, // the difference writer may write fe_diff_buf
  output logic [11:0] desc_sat_level,
  output logic [2:0]  desc_ishift,
  output logic [23:0] desc_ishift_all,
  output logic [16:0] desc_tex_threshold,
  output logic        desc_tap_bank,
  output logic [15:0] fe_frames_done,
  output logic [15:0] fe_frames_aborted,
  output logic        fe_watchdog,            // pulse, a subframe overran its time

  // BACK END, clk_sys
  input  logic        clk_sys,
  input  logic        rst_sys,              // unused, the copies take rst_sys_copy
  input  logic [2:0]  rst_sys_copy,         // own sys reset of each copy
  input  logic        link_up,
  input  logic        be_done,
  output logic        be_start,
  output logic        be_buf,
  output logic [15:0] be_frame_no,
  output logic [7:0]  be_sensor_frame,
  output logic [15:0] be_ur1,
  output logic [15:0] be_ur2,
  output logic [2:0]  be_n1,
  output logic [2:0]  be_n2,
  output logic [4:0]  be_w1,
  output logic [3:0]  be_ashift,
  output logic [3:0]  be_eshift,
  output logic        be_wig_bank,
  output logic [9:0]  be_rows_ready,
  output logic [15:0] be_line_errors,       // front-end counts of the frame in be_buf
  output logic [15:0] be_fe_single,
  output logic [15:0] be_fe_double,
  output logic        be_cut,
  output logic        fe_frame_start_sys
);
  // COPIES
  // Every copy votes the registered state of all three. The FIFO and the
  // synchronizers of copy c carry the signals of copy c only, and their
  // outputs are voted after them.
  logic [FE_BITS-1:0]  fe_copy [3];
  logic [BE_BITS-1:0]  be_copy [3];
  logic [PTR_BITS-1:0] wr_copy [3], rd_copy [3];
  logic [EV_W-1:0]     ev_copy [3];
  logic                ev_empty_copy [3];
  logic                ev_wr_copy [3];
  logic [1:0]          sweep_copy [3];
  logic [EV_W-1:0]     sweep_word_copy [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    fe_state_t       front;
    be_state_t       back;
    logic [EV_W-1:0] event_data;

    assign front         = fe_copy[c];
    assign back          = be_copy[c];
    assign ev_wr_copy[c] = front.ev_wr;

    frame_seq_fe_copy #(.IMAGE_ROWS(IMAGE_ROWS), .WATCHDOG_CYCLES(WATCHDOG_CYCLES), .COPY(c)) u_front (
      .clk(clk_core), .rst(rst_core_copy[c]),
      .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe), .hdr_frame(hdr_frame), .hdr_error(hdr_error),
      .rx_aligned(rx_aligned), .sensor_lost_core(sensor_lost_core),
      .warp_rows_done(warp_rows_done), .warp_sf_done(warp_sf_done), .warp_overrun(warp_overrun),
      .fe_line_error(fe_line_error), .fe_single_add(fe_single_add), .fe_double_add(fe_double_add),
      .core_sat_level(core_sat_level), .core_ishift(core_ishift), .core_tex_threshold(core_tex_threshold),
      .core_ur1(core_ur1), .core_ur2(core_ur2), .core_n1(core_n1), .core_n2(core_n2), .core_w1(core_w1),
      .core_ashift(core_ashift), .core_eshift(core_eshift), .core_tap_bank(core_tap_bank),
      .core_wig_bank(core_wig_bank),
      .release_toggle(back.release_toggle), .state_in(fe_copy), .state(fe_copy[c]), .event_data(event_data)
    );

    frame_events_copy #(.COPY(c)) u_events (
      .wr_clk(clk_core), .wr_rst(rst_core_copy[c]), .wr_en_in(ev_wr_copy), .wr_en_own(front.ev_wr),
      .wr_data(event_data),
      .wr_state_in(wr_copy), .wr_state(wr_copy[c]),
      .sweep_in(sweep_copy), .sweep_state(sweep_copy[c]),
      .sweep_word_in(sweep_word_copy), .sweep_word(sweep_word_copy[c]),
      .rd_clk(clk_sys), .rd_rst(rst_sys_copy[c]), .rd_state_in(rd_copy), .rd_state(rd_copy[c]),
      .rd_data(ev_copy[c]), .rd_empty(ev_empty_copy[c])
    );

    frame_seq_be_copy #(.COPY(c)) u_back (
      .clk(clk_sys), .rst(rst_sys_copy[c]), .link_up(link_up), .be_done(be_done),
      .ev_data_in(ev_copy), .ev_empty_in(ev_empty_copy),
      .rows_gray(front.rows_gray), .start_toggle(front.start_toggle),
      .state_in(be_copy), .state(be_copy[c])
    );
  end

  // OUTPUT VOTERS
  fe_state_t fe;
  be_state_t be;

  tmr_vote #(.WIDTH(FE_BITS)) u_vote_front (.a(fe_copy[0]), .b(fe_copy[1]), .c(fe_copy[2]), .y(fe));
  tmr_vote #(.WIDTH(BE_BITS)) u_vote_back (.a(be_copy[0]), .b(be_copy[1]), .c(be_copy[2]), .y(be));

  assign fe_sf_start          = fe.sf_start;
  assign fe_subframe          = fe.subframe;
  assign fe_abort             = fe.flush;
  assign fe_ref_buf           = fe.ref_buf;
  assign fe_diff_buf          = fe.diff_buf;
  assign fe_diff_buf_owned    = fe.diff_buf_owned;
  assign fe_diff_buf_writable = fe.diff_buf_writable;
  assign desc_sat_level       = fe.sat_level;
  assign desc_ishift          = fe.ishift_now;
  assign desc_ishift_all      = fe.ishift;
  assign desc_tex_threshold   = fe.tex_threshold;
  assign desc_tap_bank        = fe.tap_bank;
  assign fe_frames_done       = fe.frames_done;
  assign fe_frames_aborted    = fe.frames_aborted;
  assign fe_watchdog          = fe.watchdog;

  assign be_start           = be.start;
  assign be_cut             = be.cut;
  assign be_buf             = be.buffer;
  assign be_frame_no        = be.frame_no;
  assign be_sensor_frame    = be.sensor_frame;
  assign be_ur1             = be.ur1;
  assign be_ur2             = be.ur2;
  assign be_n1              = be.n1;
  assign be_n2              = be.n2;
  assign be_w1              = be.w1;
  assign be_ashift          = be.ashift;
  assign be_eshift          = be.eshift;
  assign be_wig_bank        = be.wig_bank;
  assign fe_frame_start_sys = be.frame_start_sys;

  // The counts and rows ready of the frame in be_buf are selected after the
  // vote. They feed the back-end control and the phase unit only. A register
  // here would delay rows ready behind the event FIFO, which they must not
  // trail.
  assign be_line_errors = be_buf ? be.count_line[1] : be.count_line[0];
  assign be_fe_single   = be_buf ? be.count_single[1] : be.count_single[0];
  assign be_fe_double   = be_buf ? be.count_double[1] : be.count_double[0];

  logic [1:0][9:0] rows_gray_sys;
  logic [9:0]      rows_sys [2];

  assign rows_gray_sys = be.rows_sync2;

  always_comb
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 10; i++)
        rows_sys[b][i] = ^(rows_gray_sys[b] >> i);

  assign be_rows_ready = rows_sys[be_buf];
endmodule
