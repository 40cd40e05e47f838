// One copy of the core shadow and table read handshake, with its own voter.
(* keep_hierarchy *)
module regfile_core_copy
  import regfile_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int COPY = 0              // names the copy in the netlist
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [CORE_W-1:0]   state_in [3],
  output logic [CORE_W-1:0]   state,

  // requests from sys copy COPY, and the synchronized copies of all three
  input  logic                req_far,
  input  logic                treq_far,
  output logic                req_near,
  output logic                treq_near,
  input  logic [2:0]          req_in,
  input  logic [2:0]          treq_in,
  input  logic [SHADOW_W-1:0] bundle_far,       // sys copy COPY, held while the request is open

  input  logic                tbl_rd_valid,
  input  logic                answer_timeout    // a table read open for 255 cycles
);
  // SYNCHRONIZERS
  sync_bit u_req_sync  (.clk(clk), .rst(rst), .d(req_far),  .q(req_near));
  sync_bit u_treq_sync (.clk(clk), .rst(rst), .d(treq_far), .q(treq_near));

  // VOTERS
  core_state_t voted, next;
  logic [1:0]  reqs;

  tmr_vote #(.WIDTH(CORE_W)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(voted));
  tmr_vote #(.WIDTH(2)) u_req_vote (
    .a({req_in[0], treq_in[0]}), .b({req_in[1], treq_in[1]}), .c({req_in[2], treq_in[2]}), .y(reqs)
  );

  // NEXT STATE
  // The held bus comes from the sys copy of the same index only. All three
  // copies load in the same cycle, so a word spoiled in one sys copy reaches
  // one core copy, which the other two outvote in the next cycle.
  always_comb begin
    next = voted;

    // shadow load
    next.req_seen = reqs[1];
    if (reqs[1] != voted.req_seen) begin
      next.shadow = bundle_far;
      next.ack    = reqs[1];
    end

    // table read
    next.treq_seen = reqs[0];
    if (reqs[0] != voted.treq_seen) next.pending = 1'b1;

    // A read that tap_correct lost, say to an upset of its single request
    // flop, is closed after the time-out, so the handshake never stalls. The
    // table word register answers it as a double error.
    if (voted.pending && (tbl_rd_valid || answer_timeout)) begin
      next.tack    = voted.treq_seen;
      next.pending = 1'b0;
    end
  end

  // STATE
  function automatic core_state_t reset_value();
    core_state_t value;
    value        = '0;
    value.shadow = SHADOW_RESET;
    return value;
  endfunction

  (* keep *) logic [CORE_W-1:0] stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) stored <= reset_value();
    else     stored <= next;

  assign state = stored;
endmodule
