// Three copies of the SDRAM control of both channels, and the voters of its single consumers.
module sdram_control #(
  parameter int POWERUP_CYCLES   = 20000,
  parameter int REFRESH_INTERVAL = 700,
  parameter int SCRUB_INTERVAL   = 8192,
  parameter int READ_LATENCY     = 7
) (
  input  logic        clk,            // clk_sys
  input  logic        rst,            // voted rst_sys, scrub address
  input  logic [2:0]  rst_copy,

  input  logic        scrub_enable,
  input  logic        fe_frame_start,
  output logic        init_done,

  // CLIENT HEADS
  input  logic [3:0]  head_valid,
  input  logic [23:3] head_addr [4],
  input  logic [3:0]  head_reset,
  output logic [3:0]  head_pop,

  // REGISTERS OF EACH COPY, to the transport stages
  output logic [sdram_control_pkg::BUNDLE_BITS-1:0] bundle_copies [3]
);
  localparam int SEQUENCER_BITS = sdram_control_pkg::SEQUENCER_BITS;
  localparam int SCRUB_BITS     = sdram_control_pkg::scrub_bits(SCRUB_INTERVAL);
  localparam int SCHEDULER_BITS = sdram_control_pkg::SCHEDULER_BITS;

  logic [SEQUENCER_BITS-1:0] sequencer_copies [3];
  logic [SCRUB_BITS-1:0]     scrub_copies [3];
  logic [4:0]                arbiter_copies [3];
  logic [SCHEDULER_BITS-1:0] scheduler_copies [3];

  logic        init_done_copies [3];

  // The scrub address walks the memory like a client's own address counter
  // and stays single. An upset in it only moves the scrub.
  logic [23:3] scrub_addr;

  // COPIES
  // Each copy steps from the vote of all three, so that combinational
  // signals between the units of one copy are already voted.
  for (genvar c = 0; c < 3; c++) begin : g_tmr
    logic        maint_req, maint_grant, owns_bus, ready, sel_enable, scrub_request;
    logic [3:0]  seq_cmd;
    logic [12:0] seq_addr;
    logic [4:0]  grant;

    sdram_sequencer_copy #(
      .POWERUP_CYCLES(POWERUP_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL), .COPY(c)
    ) u_sequencer (
      .clk(clk), .rst(rst_copy[c]), .copies(sequencer_copies), .stored(sequencer_copies[c]),
      .stored_init_done(init_done_copies[c]),
      .fe_frame_start(fe_frame_start), .maint_grant(maint_grant),
      .maint_req(maint_req), .init_done(ready), .owns_bus(owns_bus), .cmd(seq_cmd), .addr(seq_addr)
    );

    sdram_scrub_copy #(.INTERVAL(SCRUB_INTERVAL), .COPY(c)) u_scrub (
      .clk(clk), .rst(rst_copy[c]), .copies(scrub_copies), .stored(scrub_copies[c]),
      .enable(scrub_enable && ready), .grant(grant[4]), .request(scrub_request)
    );

    sdram_arbiter_copy #(.COPY(c)) u_arbiter (
      .clk(clk), .rst(rst_copy[c]), .copies(arbiter_copies), .stored(arbiter_copies[c]),
      .enable(sel_enable), .request({scrub_request, head_valid}), .grant(grant)
    );

    sdram_scheduler_copy #(.READ_LATENCY(READ_LATENCY), .COPY(c)) u_scheduler (
      .clk(clk), .rst(rst_copy[c]), .copies(scheduler_copies), .stored(scheduler_copies[c]),
      .sel_enable(sel_enable), .grant(grant), .head_addr(head_addr), .head_reset(head_reset),
      .scrub_addr(scrub_addr),
      .maint_req(maint_req), .maint_grant(maint_grant), .seq_owns_bus(owns_bus),
      .seq_cmd(seq_cmd), .seq_addr(seq_addr),
      .bundle(bundle_copies[c])
    );
  end

  // VOTERS FOR THE SINGLE CONSUMERS
  logic [4:0] grant;

  tmr_vote #(.WIDTH(5)) u_grant_vote (
    .a(arbiter_copies[0]), .b(arbiter_copies[1]), .c(arbiter_copies[2]), .y(grant)
  );

  tmr_vote #(.WIDTH(1)) u_ready_vote (
    .a(init_done_copies[0]), .b(init_done_copies[1]), .c(init_done_copies[2]), .y(init_done)
  );

  // Each port withdraws its own pop while it is reset.
  assign head_pop = grant[3:0];

  // SCRUB ADDRESS
  always_ff @(posedge clk or posedge rst)
    if (rst) scrub_addr <= '0;
    else if (grant[4]) scrub_addr <= scrub_addr + 1'b1;
endmodule
