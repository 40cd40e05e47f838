// One copy of the back-end frame control and its watchdog, with its own voter.
(* keep_hierarchy *)
module backend_ctrl_copy
  import frame_seq_pkg::*;
#(
  parameter int WATCHDOG_CYCLES = 4_500_000,
  parameter int COPY = 0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               be_start,
  input  logic               be_cut,
  input  logic [15:0]        be_line_errors,
  input  logic [15:0]        be_fe_single,
  input  logic [15:0]        be_fe_double,
  input  logic [15:0]        phase_single_count,
  input  logic [15:0]        phase_double_count,
  input  logic               pu_done,
  input  logic               lk_frame_done,

  input  logic [BC_BITS-1:0] state_in [3],
  output logic [BC_BITS-1:0] state
);
  // VOTER
  backend_state_t v, n;
  logic [16:0]    single_sum, double_sum;

  tmr_vote #(.WIDTH(BC_BITS)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(v));

  // The phase unit counts per frame, including the SDRAM words of its own
  // reads, so the trailer carries the frame's errors only, never the scrub's.
  assign single_sum = 17'(be_fe_single) + 17'(phase_single_count);
  assign double_sum = 17'(be_fe_double) + 17'(phase_double_count);

  // NEXT STATE
  always_comb begin
    n = v;
    n.be_done        = 1'b0;
    n.pu_start       = 1'b0;
    n.lk_frame_start = 1'b0;
    n.lk_frame_end   = 1'b0;
    n.lk_cut         = 1'b0;
    n.be_watchdog    = 1'b0;

    // The watchdog cuts a frame that waits too long for rows or credits,
    // so a stalled front end never holds the back end.
    if (v.state == BC_IDLE) begin
      n.age     = '0;
      n.overrun = 1'b0;
    end else if (v.age == 23'(WATCHDOG_CYCLES)) begin
      if (!v.overrun) n.be_watchdog = 1'b1;
      n.overrun = 1'b1;
    end else begin
      n.age = v.age + 23'd1;
    end

    case (v.state)
      BC_IDLE:
        if (be_start) begin
          n.state          = BC_RUN;
          n.pu_start       = 1'b1;
          n.lk_frame_start = 1'b1;
          n.cut_sent       = 1'b0;
          n.link_finished  = 1'b0;
        end

      BC_RUN: begin
        if ((be_cut || v.overrun) && !v.cut_sent) begin
          n.lk_cut   = 1'b1;
          n.cut_sent = 1'b1;
        end
        if (lk_frame_done) n.link_finished = 1'b1;
        if (pu_done && !v.pu_start) begin
          n.state          = BC_CLOSE;
          n.lk_frame_end   = 1'b1;
          n.lk_line_errors = be_line_errors;
          n.lk_err_single  = single_sum[16] ? 16'hFFFF : single_sum[15:0];
          n.lk_err_double  = double_sum[16] ? 16'hFFFF : double_sum[15:0];
        end
      end

      BC_CLOSE:
        if (lk_frame_done || v.link_finished) begin
          n.state   = BC_IDLE;
          n.be_done = 1'b1;
        end

      default: n.state = BC_IDLE;
    endcase
  end

  // STATE
  (* keep *) backend_state_t stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) stored <= '0;
    else     stored <= n;

  assign state = stored;
endmodule
