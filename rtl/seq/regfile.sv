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

  // The status word is picked from the shared read address, so its
  // multiplexer is not triplicated.
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    for (int i = 0; i < STATUS_WORDS; i++)
      if (rd_addr[17:8] == 10'd0 && rd_addr[7:0] == 8'(8'h40 + 4 * i)) status_word = status[i];
  end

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
      .ack_in(ack_sync), .tack_in(tack_sync), .core_data_far(core_view.tbl_rd_data),
      .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .rd_en(rd_en), .rd_addr(rd_addr),
      .wig_rd_valid(wig_rd_valid), .wig_rd_data(wig_rd_data), .wig_rd_error(wig_rd_error),
      .status_word(status_word)
    );

    regfile_core_copy #(.COPY(c)) u_core (
      .clk(clk_core), .rst(rst_core_copy[c]),
      .state_in(core_copy), .state(core_copy[c]),
      .req_far(sys_view.req), .treq_far(sys_view.treq),
      .req_near(req_sync[c]), .treq_near(treq_sync[c]),
      .req_in(req_sync), .treq_in(treq_sync),
      .bundle_far(sys_view.bundle), .addr_far(sys_view.rd_addr[14:2]),
      .tbl_rd_valid(core_tbl_rd_valid), .tbl_rd_data(core_tbl_rd_data), .tbl_rd_error(core_tbl_rd_error)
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
  assign rd_data        = sys_state.rd_data;
  assign wig_rd_en      = sys_state.wig_rd_en;
  assign wig_rd_addr    = sys_state.rd_addr[11:2];

  assign {core_sat_level, core_ishift, core_tex_threshold, core_ur1, core_ur2, core_n1, core_n2,
          core_w1, core_ashift, core_eshift, core_tap_bank, core_wig_bank} = core_state.shadow;
  assign core_tbl_rd_en   = core_state.tbl_rd_en;
  assign core_tbl_rd_addr = core_state.tbl_rd_addr;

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
