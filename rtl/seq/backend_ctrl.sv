// Back-end frame control: starts the phase unit and the framer, cuts, and closes the trailer.
module backend_ctrl
  import frame_seq_pkg::*;
#(
  parameter int WATCHDOG_CYCLES = 4_500_000     // 45 ms at 100 MHz
) (
  input  logic        clk,
  input  logic        rst,                  // unused, the copies take rst_copy
  input  logic [2:0]  rst_copy,             // own reset of each copy

  input  logic        be_start,
  input  logic        be_cut,
  input  logic        link_up,
  output logic        be_done,
  output logic        be_watchdog,          // pulse, a frame overran its time

  input  logic [15:0] be_line_errors,
  input  logic [15:0] be_fe_single,
  input  logic [15:0] be_fe_double,
  input  logic [15:0] phase_single_count,
  input  logic [15:0] phase_double_count,

  output logic        pu_start,
  output logic        pu_cut,
  input  logic        pu_done,

  output logic        lk_frame_start,
  output logic        lk_frame_end,
  output logic        lk_cut,
  output logic [15:0] lk_line_errors,
  output logic [15:0] lk_err_single,
  output logic [15:0] lk_err_double,
  input  logic        lk_frame_done
);
  // COPIES
  logic [BC_BITS-1:0] copy [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    backend_ctrl_copy #(.WATCHDOG_CYCLES(WATCHDOG_CYCLES), .COPY(c)) u_copy (
      .clk(clk), .rst(rst_copy[c]),
      .be_start(be_start), .be_cut(be_cut),
      .be_line_errors(be_line_errors), .be_fe_single(be_fe_single), .be_fe_double(be_fe_double),
      .phase_single_count(phase_single_count), .phase_double_count(phase_double_count),
      .pu_done(pu_done), .lk_frame_done(lk_frame_done),
      .state_in(copy), .state(copy[c])
    );
  end

  // OUTPUT VOTER
  backend_state_t voted;

  tmr_vote #(.WIDTH(BC_BITS)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .y(voted));

  assign be_done        = voted.be_done;
  assign be_watchdog    = voted.be_watchdog;
  assign pu_start       = voted.pu_start;
  assign lk_frame_start = voted.lk_frame_start;
  assign lk_frame_end   = voted.lk_frame_end;
  assign lk_cut         = voted.lk_cut;
  assign lk_line_errors = voted.lk_line_errors;
  assign lk_err_single  = voted.lk_err_single;
  assign lk_err_double  = voted.lk_err_double;

  // The phase unit is cut when the frame is cut or the link is lost, so its
  // buffer is released without waiting for credits.
  assign pu_cut = voted.state == BC_RUN && (be_cut || !link_up || voted.overrun);
endmodule
