// One copy of the SDRAM initialization and refresh sequencer with its own voter.
(* keep_hierarchy *)
module sdram_sequencer_copy #(
  parameter int POWERUP_CYCLES   = 20000,
  parameter int REFRESH_INTERVAL = 700,
  parameter int INIT_REFRESHES   = 8,
  parameter int TRP              = 2,
  parameter int TRFC             = 7,
  parameter int TMRD             = 2,
  parameter logic [12:0] MODE    = 13'h023,
  parameter int COPY             = 0,
  localparam int BITS            = sdram_control_pkg::SEQUENCER_BITS
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BITS-1:0] copies [3],
  output logic [BITS-1:0] stored,
  output logic            stored_init_done,

  input  logic            fe_frame_start,
  input  logic            maint_grant,

  // VOTED STATE
  output logic            maint_req,
  output logic            init_done,
  output logic            owns_bus,
  output logic [3:0]      cmd,            // {cs_n, ras_n, cas_n, we_n}
  output logic [12:0]     addr
);
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  localparam logic [2:0] S_POWERUP   = 3'd0;
  localparam logic [2:0] S_PRECHARGE = 3'd1;
  localparam logic [2:0] S_REFRESH   = 3'd2;
  localparam logic [2:0] S_MODE      = 3'd3;
  localparam logic [2:0] S_READY     = 3'd4;
  localparam logic [2:0] S_WAIT      = 3'd5;

  // VOTER
  logic [2:0]  state, after_wait;
  logic [14:0] wait_count;
  logic [9:0]  refresh_count;
  logic [3:0]  refreshes_left;
  logic        mode_pending;
  logic        initializing;

  tmr_vote #(.WIDTH(BITS)) u_vote (
    .a(copies[0]), .b(copies[1]), .c(copies[2]),
    .y({state, after_wait, wait_count, refresh_count, refreshes_left, mode_pending, initializing,
        init_done, maint_req, owns_bus, cmd, addr})
  );

  // NEXT STATE
  logic [2:0]  state_next, after_wait_next;
  logic [14:0] wait_count_next;
  logic [9:0]  refresh_count_next;
  logic [3:0]  refreshes_left_next;
  logic        mode_pending_next, initializing_next, init_done_next, maint_req_next, owns_bus_next;
  logic [3:0]  cmd_next;
  logic [12:0] addr_next;

  always_comb begin
    state_next          = state;
    after_wait_next     = after_wait;
    wait_count_next     = wait_count;
    refresh_count_next  = refresh_count;
    refreshes_left_next = refreshes_left;
    mode_pending_next   = mode_pending;
    initializing_next   = initializing;
    init_done_next      = init_done;
    maint_req_next      = maint_req;
    owns_bus_next       = owns_bus;
    cmd_next            = CMD_NOP;
    addr_next           = addr;

    if (fe_frame_start) mode_pending_next = 1'b1;
    if (state != S_POWERUP && refresh_count != '1) refresh_count_next = refresh_count + 10'd1;

    case (state)
      S_POWERUP, S_WAIT: begin
        if (wait_count == 0) state_next = after_wait;
        else wait_count_next = wait_count - 15'd1;
      end

      // PRECHARGE ALL
      S_PRECHARGE: begin
        cmd_next        = CMD_PRECHARGE;
        addr_next       = 13'h0400;
        state_next      = S_WAIT;
        after_wait_next = S_REFRESH;
        wait_count_next = 15'(TRP - 2);
      end

      S_REFRESH: begin
        cmd_next           = CMD_REFRESH;
        refresh_count_next = '0;
        state_next         = S_WAIT;
        wait_count_next    = 15'(TRFC - 2);
        if (initializing && refreshes_left > 1) begin
          refreshes_left_next = refreshes_left - 4'd1;
          after_wait_next     = S_REFRESH;
        end else if (mode_pending) begin
          after_wait_next = S_MODE;
        end else begin
          after_wait_next = S_READY;
        end
      end

      S_MODE: begin
        cmd_next          = CMD_MODE;
        addr_next         = MODE;
        mode_pending_next = fe_frame_start;
        state_next        = S_WAIT;
        after_wait_next   = S_READY;
        wait_count_next   = 15'(TMRD - 2);
      end

      // The bus goes back to the scheduler one cycle after the last wait.
      S_READY: begin
        if (owns_bus) begin
          owns_bus_next     = 1'b0;
          maint_req_next    = 1'b0;
          init_done_next    = 1'b1;
          initializing_next = 1'b0;
        end else if (maint_req && maint_grant) begin
          owns_bus_next = 1'b1;
          state_next    = S_PRECHARGE;
        end else if (refresh_count >= 10'(REFRESH_INTERVAL) || mode_pending) begin
          maint_req_next = 1'b1;
        end
      end

      default: state_next = S_POWERUP;
    endcase
  end

  // STORED COPY
  localparam logic [BITS-1:0] RESET = {S_POWERUP, S_PRECHARGE, 15'(POWERUP_CYCLES - 1), 10'd0,
                                       4'(INIT_REFRESHES), 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, CMD_NOP, 13'd0};

  (* keep *) logic [BITS-1:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= RESET;
    else state_q <= {state_next, after_wait_next, wait_count_next, refresh_count_next, refreshes_left_next,
                     mode_pending_next, initializing_next, init_done_next, maint_req_next, owns_bus_next,
                     cmd_next, addr_next};

  assign stored           = state_q;
  assign stored_init_done = state_q[19];
endmodule
