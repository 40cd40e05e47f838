// One copy of the back-end frame state and buffer releases, with its own voter.
(* keep_hierarchy *)
module frame_seq_be_copy
  import frame_seq_pkg::*;
#(
  parameter int COPY = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               link_up,
  input  logic               be_done,

  input  logic [EV_W-1:0]    ev_data_in [3],   // the three event FIFO copies
  input  logic               ev_empty_in [3],
  input  logic [1:0][9:0]    rows_gray,        // this copy's front end, clk_core
  input  logic               start_toggle,

  input  logic [BE_BITS-1:0] state_in [3],
  output logic [BE_BITS-1:0] state
);
  // VOTERS
  be_state_t       v, n, own;
  logic            start_copy [3];
  logic [EV_W-1:0] ev_out;
  logic            ev_empty;
  logic            start_sys;
  logic [1:0]      ev_type;
  logic            ev_buf;

  for (genvar c = 0; c < 3; c++) begin : g_copies
    be_state_t other;
    assign other         = state_in[c];
    assign start_copy[c] = other.start_sync2;
  end

  tmr_vote #(.WIDTH(BE_BITS)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(v));
  tmr_vote #(.WIDTH(EV_W)) u_vote_event (.a(ev_data_in[0]), .b(ev_data_in[1]), .c(ev_data_in[2]), .y(ev_out));
  tmr_vote #(.WIDTH(1)) u_vote_empty (.a(ev_empty_in[0]), .b(ev_empty_in[1]), .c(ev_empty_in[2]), .y(ev_empty));

  // The frame-start toggle is voted after the three synchronizers.
  tmr_vote #(.WIDTH(1)) u_vote_start (.a(start_copy[0]), .b(start_copy[1]), .c(start_copy[2]), .y(start_sys));

  assign ev_type = ev_out[EV_W-1 -: 2];
  assign ev_buf  = ev_out[EV_P];

  // The count registers take each copy's event word decoded before the vote,
  // which keeps them one level closer to the FIFO memories.
  logic [1:0] done_copy [3], avail_copy [3];
  logic [1:0] done_hit, avail_hit;

  for (genvar c = 0; c < 3; c++) begin : g_decode
    logic [1:0] kind;
    logic       index;
    assign kind          = ev_data_in[c][EV_W-1 -: 2];
    assign index         = ev_data_in[c][EV_P];
    assign done_copy[c]  = (kind == EV_DONE) ? {index, !index} : 2'b00;
    assign avail_copy[c] = (kind != EV_DONE && kind != EV_CLAIM) ? {index, !index} : 2'b00;
  end

  tmr_vote #(.WIDTH(2)) u_vote_done (.a(done_copy[0]), .b(done_copy[1]), .c(done_copy[2]), .y(done_hit));
  tmr_vote #(.WIDTH(2)) u_vote_avail (.a(avail_copy[0]), .b(avail_copy[1]), .c(avail_copy[2]), .y(avail_hit));

  // NEXT STATE
  // The toggles and counts are built apart from n because member selects
  // with a variable index are not accepted as targets by every simulator.
  logic [1:0]       toggle, toggle_now;
  logic             pending_buf, buffer;
  logic [1:0][15:0] count_line, count_single, count_double;

  always_comb begin
    n            = v;
    toggle       = v.release_toggle;
    toggle_now   = v.release_toggle;
    pending_buf  = v.pending_ev[EV_P];
    buffer       = v.buffer;
    count_line   = v.count_line;
    count_single = v.count_single;
    count_double = v.count_double;
    n.start = 1'b0;

    if (!ev_empty) begin
      case (ev_type)
        EV_CLAIM: begin
          if (v.run && v.buffer == ev_buf) n.cut = 1'b1;
          else toggle[ev_buf] = !toggle_now[ev_buf];
          if (v.pending && pending_buf == ev_buf) n.pending = 1'b0;
        end
        EV_DONE: ;
        default: begin
          // a newer frame replaces one that never started
          if (v.pending) toggle[pending_buf] = !toggle_now[pending_buf];
          n.pending    = 1'b1;
          n.pending_ev = ev_out[EV_P:0];
        end
      endcase
    end

    for (int b = 0; b < 2; b++)
      if (!ev_empty && done_hit[b]) begin
        count_line[b]   = ev_out[EV_P-1 -: 16];
        count_single[b] = ev_out[EV_P-17 -: 16];
        count_double[b] = ev_out[EV_P-33 -: 16];
      end else if (!ev_empty && avail_hit[b]) begin
        count_line[b]   = '0;
        count_single[b] = '0;
        count_double[b] = '0;
      end

    if (!v.run) begin
      if (v.pending && ev_empty) begin
        n.pending = 1'b0;
        if (link_up) begin
          n.run   = 1'b1;
          n.start = 1'b1;
          n.cut   = 1'b0;
          {n.buffer, n.frame_no, n.sensor_frame, n.ur1, n.ur2, n.n1, n.n2, n.w1, n.ashift,
           n.eshift, n.wig_bank} = v.pending_ev;
        end else begin
          // a frame handed over while the link is down is dropped
          toggle[pending_buf] = !toggle_now[pending_buf];
        end
      end
    end else if (be_done) begin
      n.run = 1'b0;
      n.cut = 1'b0;
      toggle[buffer] = !toggle_now[buffer];
    end

    n.release_toggle = toggle;
    n.count_line     = count_line;
    n.count_single   = count_single;
    n.count_double   = count_double;

    // CROSSINGS FROM CORE, own synchronizers
    n.rows_sync1      = rows_gray;
    n.rows_sync2      = own.rows_sync1;
    n.start_sync1     = start_toggle;
    n.start_sync2     = own.start_sync1;
    n.start_prev      = start_sys;
    n.frame_start_sys = start_sys != v.start_prev;
  end

  // STATE
  (* keep *) be_state_t stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) stored <= '0;
    else     stored <= n;

  assign own   = stored;
  assign state = stored;
endmodule
