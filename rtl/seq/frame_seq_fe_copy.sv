// One copy of the front-end frame state, claims and descriptor, with its own voter.
(* keep_hierarchy *)
module frame_seq_fe_copy
  import frame_seq_pkg::*;
#(
  parameter int IMAGE_ROWS = 480,
  parameter int WATCHDOG_CYCLES = 1_100_000,
  parameter int COPY = 0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               hdr_valid,
  input  logic [2:0]         hdr_subframe,
  input  logic [11:0]        hdr_frame,
  input  logic               hdr_error,
  input  logic               rx_aligned,
  input  logic               sensor_lost_core,
  input  logic [8:0]         warp_rows_done,
  input  logic               warp_sf_done,
  input  logic               warp_overrun,
  input  logic               fe_line_error,
  input  logic [2:0]         fe_single_add,
  input  logic [2:0]         fe_double_add,

  input  logic [11:0]        core_sat_level,
  input  logic [23:0]        core_ishift,
  input  logic [16:0]        core_tex_threshold,
  input  logic [15:0]        core_ur1,
  input  logic [15:0]        core_ur2,
  input  logic [2:0]         core_n1,
  input  logic [2:0]         core_n2,
  input  logic [4:0]         core_w1,
  input  logic [3:0]         core_ashift,
  input  logic [3:0]         core_eshift,
  input  logic               core_tap_bank,
  input  logic               core_wig_bank,

  input  logic [1:0]         release_toggle,   // this copy's back end, clk_sys
  input  logic [FE_BITS-1:0] state_in [3],
  output logic [FE_BITS-1:0] state,
  output logic [EV_W-1:0]    event_data        // payload of this copy's event register
);
  // VOTER
  fe_state_t   v, n, own;
  logic [1:0]  release_core;
  logic [1:0]  release_seen;

  tmr_vote #(.WIDTH(FE_BITS)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(v));

  // The release toggles are voted after the three synchronizers.
  logic [1:0] release_copy [3];

  for (genvar c = 0; c < 3; c++) begin : g_copies
    fe_state_t other;
    assign other           = state_in[c];
    assign release_copy[c] = other.release_sync2;
  end

  tmr_vote #(.WIDTH(2)) u_vote_release (.a(release_copy[0]), .b(release_copy[1]), .c(release_copy[2]), .y(release_core));

  // DECISIONS
  // Exactly one of start, fail, advance and finish can hold in a cycle. A
  // header is never in order in subframe 7, so advance and finish need only
  // the conditions of fail that do not depend on the header.
  logic start, fail, advance, finish, next_ok, last, lost;

  assign next_ok = hdr_valid && !hdr_error && !v.final_sub && hdr_subframe == v.subframe + 3'd1;
  assign lost    = warp_overrun || sensor_lost_core || !rx_aligned || v.late;
  assign start   = !v.run && hdr_valid && !hdr_error && hdr_subframe == 3'd0 && rx_aligned && !sensor_lost_core;
  assign fail    = v.run && ((hdr_valid && !next_ok) || lost);
  assign advance = v.run && next_ok && !lost;
  assign last    = hdr_subframe == 3'd7;
  assign finish  = v.final_sub && warp_sf_done && !hdr_valid && !lost;

  // After a core reset the synchronizers first show the back end's current
  // toggle values, which are not releases, so edges are ignored until the
  // synchronizers have filled.
  assign release_seen = (v.settle == 2'd0) ? release_core ^ v.release_prev : 2'b00;

  // NEXT STATE
  // Owned and rows are built apart from n because member selects with a
  // variable index are not accepted as targets by every simulator.
  logic [1:0]      owned, owned_now, released;
  logic [1:0][9:0] rows_done;
  logic            buffer;
  logic [23:0]     ishift;

  always_comb begin
    n         = v;
    owned_now = v.owned;
    buffer    = v.diff_buf;
    ishift    = v.ishift;
    released  = v.owned | release_seen;
    owned     = released;
    rows_done = v.rows_done;

    n.sf_start = start || advance;
    n.flush    = fail;

    // The watchdog restarts at every subframe start and aborts a frame whose
    // next header or final write does not come within two subframe periods.
    if (!v.run || v.sf_start) begin
      n.age  = '0;
      n.late = 1'b0;
    end else if (!v.late) begin
      n.age  = v.age + 21'd1;
      n.late = v.age == 21'(WATCHDOG_CYCLES - 1);
    end

    // The counts stop when subframe 7 is complete, because the done event
    // takes them from the state one cycle later. A frame that fails in that
    // cycle sends no counts.
    if (start) begin
      n.line_errors  = '0;
      n.single_count = '0;
      n.double_count = '0;
    end else if (v.run && !(v.final_sub && warp_sf_done)) begin
      n.line_errors  = v.line_errors + 16'(fe_line_error);
      n.single_count = v.single_count + 16'(fe_single_add);
      n.double_count = v.double_count + 16'(fe_double_add);
    end

    if (v.final_sub && v.avail_sent)
      rows_done[buffer] = {1'b0, warp_rows_done};

    // Frame start, with the descriptor taken from the shadow. A buffer that
    // is not known to be released is claimed. The back end grants it at once,
    // or cuts or drops the frame that holds it. After a reset of either end
    // the claim is what resynchronizes ownership.
    n.ev_wr   = (start && !owned_now[buffer]) || (fail && v.avail_sent) || (advance && last) || finish;
    n.ev_type = finish ? EV_DONE : (advance && last) ? EV_AVAIL : EV_CLAIM;
    n.ev_buf  = buffer;

    if (start) begin
      n.run           = 1'b1;
      n.subframe      = 3'd0;
      n.final_sub     = 1'b0;
      n.sensor_frame  = hdr_frame[7:0];
      n.sat_level     = core_sat_level;
      n.tex_threshold = core_tex_threshold;
      n.tap_bank      = core_tap_bank;
      n.ishift        = core_ishift;
      {n.ur1, n.ur2, n.n1, n.n2, n.w1, n.ashift, n.eshift, n.wig_bank} =
        {core_ur1, core_ur2, core_n1, core_n2, core_w1, core_ashift, core_eshift, core_wig_bank};
    end

    if (fail) begin
      n.run            = 1'b0;
      n.final_sub      = 1'b0;
      n.frames_aborted = v.frames_aborted + 16'd1;
      n.avail_sent     = 1'b0;
    end

    // Hand-over at subframe 7
    if (advance) begin
      n.subframe  = hdr_subframe;
      n.final_sub = last;
    end
    if (advance && last) begin
      n.avail_sent      = 1'b1;
      owned[buffer]     = 1'b0;
      rows_done[buffer] = '0;
    end

    if (finish) begin
      n.run             = 1'b0;
      n.final_sub       = 1'b0;
      n.avail_sent      = 1'b0;
      rows_done[buffer] = 10'(IMAGE_ROWS);
      n.frame_no        = v.frame_no + 16'd1;
      n.frames_done     = v.frames_done + 16'd1;
      n.ref_buf         = !v.ref_buf;
      n.diff_buf        = !v.diff_buf;
    end

    n.owned     = owned;
    n.rows_done = rows_done;

    // ROWS READY, Gray-coded per buffer for the back end
    n.rows_gray = {v.rows_done[1] ^ (v.rows_done[1] >> 1), v.rows_done[0] ^ (v.rows_done[0] >> 1)};

    // RELEASE TOGGLES, own synchronizer
    n.release_sync1 = release_toggle;
    n.release_sync2 = own.release_sync1;
    n.release_prev  = release_core;
    if (v.settle != 2'd0) n.settle = v.settle - 2'd1;

    // FRAME START TO SYS
    if (v.sf_start && v.subframe == 3'd0) n.start_toggle = !v.start_toggle;

    // OUTPUT REGISTERS
    // Each is selected from values ready before the decisions, so the
    // decisions only steer the last multiplexer. In subframe 7 the back end
    // reads the rows already written while the front end writes the rest, so
    // the buffer stays writable after the hand-over.
    if (finish) begin
      n.diff_buf_owned    = released[!buffer];
      n.diff_buf_writable = released[!buffer];
    end else if (fail) begin
      n.diff_buf_owned    = released[buffer];
      n.diff_buf_writable = released[buffer];
    end else if (advance && last) begin
      n.diff_buf_owned    = 1'b0;
      n.diff_buf_writable = 1'b1;
    end else begin
      n.diff_buf_owned    = released[buffer];
      n.diff_buf_writable = released[buffer] || v.avail_sent;
    end
    if (start)        n.ishift_now = core_ishift[2:0];
    else if (advance) n.ishift_now = ishift[3*hdr_subframe +: 3];
    n.watchdog = n.run && n.late;
  end

  // EVENT PAYLOAD
  // The event register holds the type and buffer only. The payload fields
  // do not change in the cycle after the event is decided. The payload is
  // taken from this copy's own state, not the vote, to keep the voter out of
  // the FIFO write path. An upset there spoils this copy's word only, which
  // the read ports outvote and the sweep rewrites.
  always_comb
    case (own.ev_type)
      EV_AVAIL: event_data = {EV_AVAIL, own.ev_buf, own.frame_no, own.sensor_frame, own.ur1, own.ur2, own.n1,
                              own.n2, own.w1, own.ashift, own.eshift, own.wig_bank};
      EV_DONE:  event_data = {EV_DONE, own.ev_buf, own.line_errors, own.single_count, own.double_count,
                              {(EV_P-48){1'b0}}};
      default:  event_data = {EV_CLAIM, own.ev_buf, {EV_P{1'b0}}};
    endcase

  // STATE
  (* keep *) fe_state_t stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stored               <= '0;
      stored.sat_level     <= 12'd4094;
      stored.tex_threshold <= 17'd2048;
      stored.ishift        <= {8{3'd5}};
      stored.ishift_now    <= 3'd5;
      stored.settle        <= 2'd3;
    end else begin
      stored <= n;
    end

  assign own   = stored;
  assign state = stored;
endmodule
