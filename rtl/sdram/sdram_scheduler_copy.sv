// One copy of the SDRAM scheduler with its own voter.
(* keep_hierarchy *)
module sdram_scheduler_copy #(
  parameter int CL           = 2,
  parameter int TRCD         = 2,
  parameter int TRP          = 2,
  parameter int TRAS         = 5,
  parameter int TRC          = 6,
  parameter int TRRD         = 2,
  parameter int TWR          = 2,
  parameter int BURST        = 8,
  parameter int READ_LATENCY = 7,
  parameter int COPY         = 0,
  localparam int BITS        = sdram_control_pkg::SCHEDULER_BITS,
  localparam int OUT_BITS    = sdram_control_pkg::SCHEDULER_OUT_BITS,
  localparam int BUNDLE_BITS = sdram_control_pkg::BUNDLE_BITS
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BITS-1:0] copies [3],
  output logic [BITS-1:0] stored,

  // SELECT, voted grant and the addresses at the heads
  output logic            sel_enable,
  input  logic [4:0]      grant,          // clients 0 to 3, scrub
  input  logic [23:3]     head_addr [4],
  input  logic [3:0]      head_reset,     // the port of that head is reset
  input  logic [23:3]     scrub_addr,

  // MAINTENANCE, voted sequencer state
  input  logic            maint_req,
  output logic            maint_grant,
  input  logic            seq_owns_bus,
  input  logic [3:0]      seq_cmd,
  input  logic [12:0]     seq_addr,

  // REGISTERS OF THIS COPY, to its transport stages
  output logic [BUNDLE_BITS-1:0] bundle
);
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;

  // Timers hold the cycles left minus one, so zero means allowed now.
  localparam int RD_TO_PRE = BURST;
  localparam int WR_TO_PRE = BURST - 1 + TWR;
  localparam int RD_TO_WR  = CL + BURST + 1;
  localparam int SCRUB     = 4;

  // The scrub's eighth word is in the write-back buffer this many cycles
  // after the start register of this copy, counted through the stage towards
  // channel A and the data path's tag line.
  localparam int SCRUB_RETURN = READ_LATENCY + BURST + 1;

  // VOTED STATE
  // Prepare stage
  logic        p_valid, p_write, p_scrub;
  logic [2:0]  p_client;
  logic [1:0]  p_bank;
  logic [12:0] p_row;
  logic [5:0]  p_col;

  // Column stage
  logic        c_valid, c_write, c_scrub, c_wait;
  logic [2:0]  c_client;
  logic [1:0]  c_bank;
  logic [5:0]  c_col;

  // Open-row table and timers. Each timer has a flag that is set when it is
  // zero, and each bank a flag that its open row is the row in P. Both are
  // stored with the values they follow, to keep compares out of the decisions.
  logic [3:0]       row_open, row_match;
  logic [3:0][12:0] open_row;
  logic [3:0][3:0]  to_column, to_precharge, to_activate;
  logic [3:0]       to_any_activate;
  logic [3:0]       to_next_read;
  logic [3:0]       to_next_write;
  logic [4:0]       to_scrub_write;
  logic [3:0]       column_ok, precharge_ok, activate_ok;
  logic             any_activate_ok, read_ok, write_ok, scrub_write_ok;
  logic [4:0][3:0]  head_match;       // clients 0 to 3 and the scrub, per bank

  // First command register, and the beats of a WRITE still to drive
  logic [3:0]  first_cmd;
  logic [1:0]  first_ba;
  logic [12:0] first_addr;
  logic [2:0]  write_left;

  tmr_vote #(.WIDTH(BITS - OUT_BITS)) u_vote (
    .a(copies[0][BITS-1:OUT_BITS]), .b(copies[1][BITS-1:OUT_BITS]), .c(copies[2][BITS-1:OUT_BITS]),
    .y({p_valid, p_write, p_scrub, p_client, p_bank, p_row, p_col,
        c_valid, c_write, c_scrub, c_wait, c_client, c_bank, c_col,
        row_open, row_match, open_row, to_column, to_precharge, to_activate,
        to_any_activate, to_next_read, to_next_write, to_scrub_write,
        column_ok, precharge_ok, activate_ok, any_activate_ok, read_ok, write_ok, scrub_write_ok,
        head_match, first_cmd, first_ba, first_addr, write_left})
  );

  function automatic logic [3:0] count_down(input logic [3:0] value);
    return (value == 0) ? 4'd0 : value - 4'd1;
  endfunction

  function automatic logic [3:0] hold_at_least(input logic [3:0] value, input int cycles);
    logic [3:0] left;
    left = count_down(value);
    return (left > 4'(cycles - 1)) ? left : 4'(cycles - 1);
  endfunction

  // Zero flags of the two functions above
  function automatic logic ends(input logic [3:0] value);
    return value <= 4'd1;
  endfunction

  function automatic logic held_ends(input logic [3:0] value, input int cycles);
    return cycles <= 1 && value <= 4'd1;
  endfunction

  // SELECT
  logic        sel_valid, sel_write;
  logic [2:0]  sel_client;
  logic [23:3] sel_addr;

  always_comb begin
    sel_valid  = grant != '0;
    sel_client = 3'(SCRUB);
    sel_addr   = scrub_addr;
    for (int i = 0; i < 4; i++)
      if (grant[i]) begin
        sel_client = 3'(i);
        sel_addr   = head_addr[i];
      end
    sel_write = grant[0] || grant[2];
  end

  // A port reset in the cycle of the pop withdraws its grant, because the
  // head is already stale. Only P's valid bit takes the withdrawal, to keep
  // it off the long select paths. The other P fields and the row match flags
  // are loaded as usual and are unused while P is empty.
  logic withdrawn;

  assign withdrawn = |(grant[3:0] & head_reset);

  // DECISIONS
  logic hit, precharge_idle, column_go, column_write, precharge_go, activate_go, move;
  logic p_blocked, precharge_ready, activate_ready;

  assign precharge_idle = &precharge_ok;

  assign maint_grant = maint_req && !seq_owns_bus && !c_valid && precharge_idle;
  assign p_blocked   = maint_req || seq_owns_bus;
  assign hit         = row_open[p_bank] && row_match[p_bank];

  always_comb begin
    column_write = c_write || (c_scrub && c_wait);
    column_go = 1'b0;
    if (c_valid && !seq_owns_bus) begin
      if (c_wait)
        column_go = scrub_write_ok && write_ok;
      else
        column_go = column_ok[c_bank] && (c_write ? write_ok : read_ok);
    end
  end

  assign move         = p_valid && !p_blocked && hit && !c_valid;
  assign precharge_ready = p_valid && !p_blocked && row_open[p_bank] && !hit
                           && !(c_valid && c_bank == p_bank) && precharge_ok[p_bank];
  assign activate_ready  = p_valid && !p_blocked && !row_open[p_bank]
                           && activate_ok[p_bank] && any_activate_ok;
  assign precharge_go    = precharge_ready && !column_go;
  assign activate_go     = activate_ready && !column_go;
  assign sel_enable   = !p_valid && !p_blocked;

  // PIPELINE
  logic        p_valid_next, p_write_next, p_scrub_next;
  logic [2:0]  p_client_next;
  logic [1:0]  p_bank_next;
  logic [12:0] p_row_next;
  logic [5:0]  p_col_next;
  logic        c_valid_next, c_write_next, c_scrub_next, c_wait_next;
  logic [2:0]  c_client_next;
  logic [1:0]  c_bank_next;
  logic [5:0]  c_col_next;

  always_comb begin
    {p_valid_next, p_write_next, p_scrub_next, p_client_next, p_bank_next, p_row_next, p_col_next} =
      {p_valid, p_write, p_scrub, p_client, p_bank, p_row, p_col};
    {c_valid_next, c_write_next, c_scrub_next, c_wait_next, c_client_next, c_bank_next, c_col_next} =
      {c_valid, c_write, c_scrub, c_wait, c_client, c_bank, c_col};

    if (column_go && (!c_scrub || c_wait)) c_valid_next = 1'b0;
    if (column_go && c_scrub) c_wait_next = !c_wait;

    if (move) begin
      p_valid_next  = 1'b0;
      c_valid_next  = 1'b1;
      c_wait_next   = 1'b0;
      c_client_next = p_client;
      c_write_next  = p_write;
      c_scrub_next  = p_scrub;
      c_bank_next   = p_bank;
      c_col_next    = p_col;
    end

    if (sel_valid) begin
      p_valid_next  = !withdrawn;
      p_client_next = sel_client;
      p_write_next  = sel_write;
      p_scrub_next  = sel_client == 3'(SCRUB);
      p_bank_next   = sel_addr[10:9];
      p_row_next    = sel_addr[23:11];
      p_col_next    = sel_addr[8:3];
    end
  end

  // TABLE AND TIMERS
  logic [3:0]       row_open_next, row_match_next;
  logic [3:0][12:0] open_row_next;
  logic [3:0][3:0]  to_column_next, to_precharge_next, to_activate_next;
  logic [3:0]       to_any_activate_next, to_next_read_next, to_next_write_next;
  logic [4:0]       to_scrub_write_next;
  logic [3:0]       column_ok_next, precharge_ok_next, activate_ok_next;
  logic             any_activate_ok_next, read_ok_next, write_ok_next, scrub_write_ok_next;

  always_comb begin
    row_open_next = row_open;
    open_row_next = open_row;
    for (int b = 0; b < 4; b++) begin
      to_column_next[b]    = count_down(to_column[b]);
      to_precharge_next[b] = count_down(to_precharge[b]);
      to_activate_next[b]  = count_down(to_activate[b]);
      column_ok_next[b]    = ends(to_column[b]);
      precharge_ok_next[b] = ends(to_precharge[b]);
      activate_ok_next[b]  = ends(to_activate[b]);
    end
    to_any_activate_next = count_down(to_any_activate);
    to_next_read_next    = count_down(to_next_read);
    to_next_write_next   = count_down(to_next_write);
    to_scrub_write_next  = (to_scrub_write == 0) ? 5'd0 : to_scrub_write - 5'd1;
    any_activate_ok_next = ends(to_any_activate);
    read_ok_next         = ends(to_next_read);
    write_ok_next        = ends(to_next_write);
    scrub_write_ok_next  = to_scrub_write <= 5'd1;

    if (column_go) begin
      to_precharge_next[c_bank] = hold_at_least(to_precharge[c_bank], column_write ? WR_TO_PRE : RD_TO_PRE);
      precharge_ok_next[c_bank] = held_ends(to_precharge[c_bank], column_write ? WR_TO_PRE : RD_TO_PRE);
      to_next_read_next  = 4'(BURST - 1);
      to_next_write_next = column_write ? 4'(BURST - 1) : 4'(RD_TO_WR - 1);
      read_ok_next       = BURST <= 1;
      write_ok_next      = column_write ? BURST <= 1 : RD_TO_WR <= 1;
      if (c_scrub && !c_wait) begin
        to_scrub_write_next = 5'(SCRUB_RETURN);
        scrub_write_ok_next = SCRUB_RETURN == 0;
      end
    end

    if (precharge_go) begin
      row_open_next[p_bank]    = 1'b0;
      to_activate_next[p_bank] = hold_at_least(to_activate[p_bank], TRP);
      activate_ok_next[p_bank] = held_ends(to_activate[p_bank], TRP);
    end

    if (activate_go) begin
      row_open_next[p_bank]     = 1'b1;
      open_row_next[p_bank]     = p_row;
      to_column_next[p_bank]    = 4'(TRCD - 1);
      to_precharge_next[p_bank] = hold_at_least(to_precharge[p_bank], TRAS);
      to_activate_next[p_bank]  = 4'(TRC - 1);
      to_any_activate_next      = 4'(TRRD - 1);
      column_ok_next[p_bank]    = TRCD <= 1;
      precharge_ok_next[p_bank] = held_ends(to_precharge[p_bank], TRAS);
      activate_ok_next[p_bank]  = TRC <= 1;
      any_activate_ok_next      = TRRD <= 1;
    end

    // The sequencer's PRECHARGE ALL closes every row.
    if (seq_owns_bus) row_open_next = '0;
  end

  // ROW MATCH
  // Every head and the scrub address are compared with the table one cycle
  // ahead, and the grant selects among the stored results. This holds
  // because P is empty in the cycle before a grant, so no ACT changes the
  // table, and a head is popped only after its grant. The testbench asserts
  // both the empty P and the match flags against the table.
  logic [4:0][3:0] head_match_next;
  logic [3:0]      sel_match;

  function automatic logic [3:0] row_hits(input logic [3:0][12:0] rows, input logic [12:0] row);
    logic [3:0] found;
    for (int b = 0; b < 4; b++) found[b] = rows[b] == row;
    return found;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) head_match_next[i] = row_hits(open_row, head_addr[i][23:11]);
    head_match_next[4] = row_hits(open_row, scrub_addr[23:11]);
    sel_match = head_match[4];
    for (int i = 0; i < 4; i++)
      if (grant[i]) sel_match = head_match[i];
  end

  always_comb begin
    row_match_next = row_match;
    if (sel_valid) row_match_next = sel_match;
    else if (activate_go) row_match_next[p_bank] = 1'b1;
  end

  // COMMAND REGISTERS
  // Two in the copy. The transport stages towards each pin group and the I/O
  // register follow, and the start register runs one cycle ahead of the
  // second command register because the write data register sits between
  // the staged start and the DQ output register.
  logic [3:0]  first_cmd_next;
  logic [1:0]  first_ba_next;
  logic [12:0] first_addr_next;

  // The maintenance, column, PRE and ACT cases exclude each other. The column
  // case is tested ahead of the PRE and ACT conditions, so that the command
  // does not wait for them to be gated with column_go. Bank and address
  // follow P whenever no column or maintenance command goes out, because a
  // NOP ignores them, and only A10 waits for the PRE condition.
  always_comb begin
    first_cmd_next  = CMD_NOP;
    first_ba_next   = p_bank;
    first_addr_next = p_row;
    if (seq_owns_bus) begin
      first_cmd_next  = seq_cmd;
      first_ba_next   = '0;
      first_addr_next = seq_addr;
    end else if (column_go) begin
      first_cmd_next  = column_write ? CMD_WRITE : CMD_READ;
      first_ba_next   = c_bank;
      first_addr_next = {4'b0000, c_col, 3'b000};
    end else if (precharge_ready) begin
      first_cmd_next      = CMD_PRECHARGE;
      first_addr_next[10] = 1'b0;
    end else if (activate_ready) begin
      first_cmd_next  = CMD_ACTIVE;
    end
  end

  // DQ ENABLE
  // High for the eight beats of a WRITE, in step with the second command
  // register.
  logic       first_write, dq_enable_next;
  logic [2:0] write_left_next;

  assign first_write     = first_cmd == CMD_WRITE;
  assign write_left_next = first_write ? 3'(BURST - 1) : (write_left == 0) ? 3'd0 : write_left - 3'd1;
  assign dq_enable_next  = first_write || write_left != 0;

  // STORED COPY
  logic [BITS-1:0] next;

  assign next = {p_valid_next, p_write_next, p_scrub_next, p_client_next, p_bank_next, p_row_next, p_col_next,
                 c_valid_next, c_write_next, c_scrub_next, c_wait_next, c_client_next, c_bank_next, c_col_next,
                 row_open_next, row_match_next, open_row_next, to_column_next, to_precharge_next, to_activate_next,
                 to_any_activate_next, to_next_read_next, to_next_write_next, to_scrub_write_next,
                 column_ok_next, precharge_ok_next, activate_ok_next,
                 any_activate_ok_next, read_ok_next, write_ok_next, scrub_write_ok_next,
                 head_match_next, first_cmd_next, first_ba_next, first_addr_next, write_left_next,
                 first_cmd, first_ba, first_addr,
                 dq_enable_next, column_go && column_write, column_go && !column_write, c_client};

  // Every timer is zero after reset, so every zero flag is set.
  localparam logic [BITS-1:0] RESET = {{(BITS - OUT_BITS - 58){1'b0}}, 16'hFFFF, 20'd0, CMD_NOP, 15'd0, 3'd0,
                                       CMD_NOP, 15'd0, 6'd0};

  (* keep *) logic [BITS-1:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= RESET;
    else state_q <= next;

  assign stored = state_q;
  assign bundle = state_q[OUT_BITS-1:0];
endmodule
