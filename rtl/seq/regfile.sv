// Triplicated host registers in clk_sys with a shadow copy handed to clk_core.
module regfile
  import regfile_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic [2:0]  rst_sys_copy,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [2:0]  rst_core_copy,

  input  logic        wr_en,
  input  logic [17:0] wr_addr,        // byte address
  input  logic [31:0] wr_data,
  input  logic        wr_open,        // a write command is being applied, no hand-over
  input  logic        rd_en,          // taken only while no read is open
  input  logic [17:0] rd_addr,        // byte address
  output logic [31:0] rd_data,
  output logic        rd_valid,

  // sys copies
  output logic        scrub_enable,
  output logic        sensor_enable,
  output logic        trigger_enable,
  output logic [31:0] trigger_period,
  output logic [9:0]  wig_wr_addr,
  output logic [15:0] wig_wr_data,
  output logic        wig_wr_en,

  // wiggling table read-back in clk_sys
  output logic        wig_rd_en,
  output logic [9:0]  wig_rd_addr,
  input  logic        wig_rd_valid,
  input  logic [15:0] wig_rd_data,
  input  logic        wig_rd_error,

  // core shadow, the set the front end captures at a frame start
  output logic [11:0] core_sat_level,
  output logic [23:0] core_ishift,
  output logic [16:0] core_tex_threshold,
  output logic [15:0] core_ur1,
  output logic [15:0] core_ur2,
  output logic [2:0]  core_n1,
  output logic [2:0]  core_n2,
  output logic [4:0]  core_w1,
  output logic [3:0]  core_ashift,
  output logic [3:0]  core_eshift,
  output logic        core_tap_bank,
  output logic        core_wig_bank,
  output logic        core_tbl_wr_en,
  output logic [12:0] core_tbl_wr_addr,
  output logic [11:0] core_tbl_wr_data,

  // correction table read-back in clk_core
  output logic        core_tbl_rd_en,
  output logic [12:0] core_tbl_rd_addr,
  input  logic        core_tbl_rd_valid,
  input  logic [11:0] core_tbl_rd_data,
  input  logic        core_tbl_rd_error,

  // error events, clk_core
  input  logic        core_tap_corrected,
  input  logic        core_tap_double,
  input  logic        core_lb_corrected,
  input  logic        core_lb_double,
  input  logic        core_mt_corrected,
  input  logic        core_mt_double,
  input  logic [15:0] core_delay_corrected_count,
  input  logic [15:0] core_delay_double_count,
  input  logic        core_tap_refused,

  // error events, clk_sys
  input  logic        rob_corrected,
  input  logic        rob_double,
  input  logic [2:0]  wig_corrected,
  input  logic [3:0]  wig_double,
  input  logic        wig_refused,
  input  logic [15:0] sdram_corrected_count,
  input  logic [15:0] sdram_double_count,
  input  logic        trailer_end,
  input  logic [15:0] trailer_line_errors,
  input  logic [15:0] trailer_single,
  input  logic [15:0] trailer_double
);
  // STATUS COUNTERS
  logic [31:0] status [STATUS_WORDS];
  logic        tbl_fifo_full;

  regfile_status u_status (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .clk_core(clk_core), .rst_core(rst_core),
    .tap_corrected(core_tap_corrected), .tap_double(core_tap_double),
    .lb_corrected(core_lb_corrected), .lb_double(core_lb_double),
    .mt_corrected(core_mt_corrected), .mt_double(core_mt_double),
    .delay_corrected_count(core_delay_corrected_count), .delay_double_count(core_delay_double_count),
    .tap_refused(core_tap_refused),
    .rob_corrected(rob_corrected), .rob_double(rob_double),
    .wig_corrected(wig_corrected), .wig_double(wig_double), .wig_refused(wig_refused),
    .tbl_lost(wr_en && wr_addr[17:15] == 3'b010 && tbl_fifo_full),
    .sdram_corrected_count(sdram_corrected_count), .sdram_double_count(sdram_double_count),
    .trailer_end(trailer_end), .trailer_line_errors(trailer_line_errors),
    .trailer_single(trailer_single), .trailer_double(trailer_double),
    .status(status)
  );

  // READ ADDRESS AND TIMERS
  // The address of an open table read, its time-outs and the count of cycles
  // since the last tap table write are single. An upset in them spoils one
  // table reply. The sys timer is cleared in every idle cycle, so it cannot
  // hold a read open.
  logic [12:0] read_addr;       // word address of the open table read
  logic [9:0]  read_timer;
  logic [5:0]  quiet;
  logic        writes_drained, read_timeout;
  logic [7:0]  answer_timer;    // clk_core, see the table read below
  logic        answer_timeout;

  assign writes_drained = quiet >= 6'd32;
  assign read_timeout   = read_timer == '1;
  assign answer_timeout = answer_timer == '1;

  // COPIES
  // Each copy steps from its own voter of all three. Every handshake toggle
  // crosses through the synchronizer in the receiving copy of the same index,
  // and the three synchronized toggles are voted after. A held bus is taken
  // from the copy of the same index.
  logic [SYS_W-1:0]    sys_copy [3];
  logic [CORE_W-1:0]   core_copy [3];
  logic [2:0]          ack_sync, tack_sync, req_sync, treq_sync;

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    /* verilator lint_off UNUSEDSIGNAL */
    sys_state_t  sys_view;
    core_state_t core_view;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sys_view  = sys_copy[c];
    assign core_view = core_copy[c];

    regfile_sys_copy #(.COPY(c)) u_sys (
      .clk(clk_sys), .rst(rst_sys_copy[c]),
      .state_in(sys_copy), .state(sys_copy[c]),
      .ack_far(core_view.ack), .tack_far(core_view.tack),
      .ack_near(ack_sync[c]), .tack_near(tack_sync[c]),
      .ack_in(ack_sync), .tack_in(tack_sync),
      .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .wr_open(wr_open),
      .rd_en(rd_en), .rd_addr(rd_addr[17:12]),
      .writes_drained(writes_drained), .read_timeout(read_timeout), .wig_rd_valid(wig_rd_valid)
    );

    regfile_core_copy #(.COPY(c)) u_core (
      .clk(clk_core), .rst(rst_core_copy[c]),
      .state_in(core_copy), .state(core_copy[c]),
      .req_far(sys_view.req), .treq_far(sys_view.treq),
      .req_near(req_sync[c]), .treq_near(treq_sync[c]),
      .req_in(req_sync), .treq_in(treq_sync),
      .bundle_far(sys_view.bundle), .tbl_rd_valid(core_tbl_rd_valid),
      .answer_timeout(answer_timeout)
    );
  end

  // CONSUMER VOTERS
  /* verilator lint_off UNUSEDSIGNAL */
  sys_state_t  sys_state;
  core_state_t core_state;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH(SYS_W))  u_sys_vote  (.a(sys_copy[0]), .b(sys_copy[1]), .c(sys_copy[2]), .y(sys_state));
  tmr_vote #(.WIDTH(CORE_W)) u_core_vote (.a(core_copy[0]), .b(core_copy[1]), .c(core_copy[2]), .y(core_state));

  assign scrub_enable   = sys_state.scrub_enable;
  assign sensor_enable  = sys_state.sensor_enable;
  assign trigger_enable = sys_state.trigger_enable;
  assign trigger_period = sys_state.trigger_period;
  assign rd_valid       = sys_state.rd_valid;
  assign wig_rd_en      = sys_state.wig_rd_en;
  assign wig_rd_addr    = read_addr[9:0];

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      read_addr  <= '0;
      read_timer <= '0;
      quiet      <= '0;
    end else begin
      if (sys_state.rd_state == R_IDLE && rd_en) read_addr <= rd_addr[14:2];
      if (sys_state.rd_state == R_IDLE) read_timer <= '0;
      else                              read_timer <= read_timer + 10'd1;
      if (wr_en && wr_addr[17:15] == 3'b010) quiet <= '0;
      else if (quiet != '1)                  quiet <= quiet + 6'd1;
    end

  assign {core_sat_level, core_ishift, core_tex_threshold, core_ur1, core_ur2, core_n1, core_n2,
          core_w1, core_ashift, core_eshift, core_tap_bank, core_wig_bank} = core_state.shadow;

  // TABLE READ
  // The request pulse, the address, the answer and its timer are single
  // registers that step from the voted handshake. An upset in them spoils one
  // table reply, and the toggles and pending flags in the copies keep the
  // handshake going.
  logic        treq_voted;
  logic [12:0] table_word;      // {double error, data}, held while acknowledged

  tmr_vote u_treq_vote (.a(treq_sync[0]), .b(treq_sync[1]), .c(treq_sync[2]), .y(treq_voted));

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      core_tbl_rd_en   <= 1'b0;
      core_tbl_rd_addr <= '0;
      table_word       <= '0;
      answer_timer     <= '0;
    end else begin
      core_tbl_rd_en <= treq_voted != core_state.treq_seen;
      if (treq_voted != core_state.treq_seen) answer_timer <= '0;
      else if (core_state.pending)            answer_timer <= answer_timer + 8'd1;
      if (treq_voted != core_state.treq_seen) core_tbl_rd_addr <= read_addr;
      if (core_state.pending && core_tbl_rd_valid) table_word <= {core_tbl_rd_error, core_tbl_rd_data};
      else if (core_state.pending && answer_timeout) table_word <= {1'b1, 12'd0};
    end

  // READ REPLY
  // One read multiplexer and reply register serve the three copies and read
  // only voted values. An upset here spoils one reply, and the next read
  // loads the register again.
  logic [31:0] status_word, local_word, reply;
  logic        tack_voted;

  always_comb begin
    status_word = '0;
    for (int i = 0; i < STATUS_WORDS; i++)
      if (rd_addr[7:0] == 8'(8'h40 + 4 * i)) status_word = status[i];
  end

  always_comb begin
    local_word = '0;
    if (rd_addr[17:8] == 10'd0) begin
      case (rd_addr[7:0])
        8'h00: local_word = 32'h544F_4601;
        8'h04: local_word = {29'd0, sys_state.trigger_enable, sys_state.sensor_enable, sys_state.scrub_enable};
        8'h08: local_word = {20'd0, sys_state.regs.sat_level};
        8'h0C: local_word = {8'd0, sys_state.regs.ishift};
        8'h10: local_word = {15'd0, sys_state.regs.tex_threshold};
        8'h14: local_word = {sys_state.regs.ur2, sys_state.regs.ur1};
        8'h18: local_word = {8'd0, sys_state.regs.eshift, sys_state.regs.ashift, 3'd0, sys_state.regs.w1,
                             1'b0, sys_state.regs.n2, 1'b0, sys_state.regs.n1};
        8'h1C: local_word = {30'd0, sys_state.regs.wig_bank, sys_state.regs.tap_bank};
        8'h20: local_word = sys_state.trigger_period;
        default: ;
      endcase
      if (rd_addr[7:6] == 2'b01) local_word = status_word;
    end
  end

  tmr_vote u_tack_vote (.a(tack_sync[0]), .b(tack_sync[1]), .c(tack_sync[2]), .y(tack_voted));

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) reply <= '0;
    else if (sys_state.rd_state != R_IDLE && read_timeout) reply <= '0;
    else
      case (sys_state.rd_state)
        R_IDLE:
          if (rd_en && rd_addr[17:15] != 3'b010 && rd_addr[17:12] != 6'b100000) reply <= local_word;
        R_TAP_WAIT:
          if (tack_voted == sys_state.treq) reply <= {table_word[12], 19'd0, table_word[11:0]};
        R_WIG_WAIT:
          if (wig_rd_valid) reply <= {wig_rd_error, 15'd0, wig_rd_data};
        default: ;
      endcase

  assign rd_data = reply;

  // TABLE WRITES
  // The writes and their crossing FIFO are datapath and not triplicated.
  assign wig_wr_en   = wr_en && wr_addr[17:12] == 6'b100000;
  assign wig_wr_addr = wr_addr[11:2];
  assign wig_wr_data = wr_data[15:0];

  logic        tbl_fifo_empty;
  logic [24:0] tbl_fifo_out;

  async_fifo #(.WIDTH(25), .DEPTH_LOG2(4)) u_tbl_fifo (
    .wr_clk(clk_sys), .wr_rst(rst_sys),
    .wr_en(wr_en && wr_addr[17:15] == 3'b010), .wr_data({wr_addr[14:2], wr_data[11:0]}), .wr_full(tbl_fifo_full),
    .rd_clk(clk_core), .rd_rst(rst_core),
    .rd_en(!tbl_fifo_empty), .rd_data(tbl_fifo_out), .rd_empty(tbl_fifo_empty)
  );

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      core_tbl_wr_en   <= 1'b0;
      core_tbl_wr_addr <= '0;
      core_tbl_wr_data <= '0;
    end else begin
      core_tbl_wr_en   <= !tbl_fifo_empty;
      core_tbl_wr_addr <= tbl_fifo_out[24:12];
      core_tbl_wr_data <= tbl_fifo_out[11:0];
    end
endmodule
