// Two SDR SDRAM channels in lockstep as one 64-bit memory with four clients and a scrub.
module sdram_subsystem #(
  parameter int POWERUP_CYCLES   = 20000,
  parameter int REFRESH_INTERVAL = 700,
  parameter int SCRUB_INTERVAL   = 8192,
  parameter int READ_LATENCY     = 7,
  parameter bit IO_CELLS         = 1'b1
) (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic [2:0]  rst_sys_copy,   // one per control copy
  input  logic        clk_sdr,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        scrub_enable,
  input  logic        fe_frame_start,
  output logic        init_done,
  output logic [15:0] err_single_count,
  output logic [15:0] err_double_count,

  // CLIENT 0, reference write, clk_core
  input  logic        c0_cmd_valid,
  output logic        c0_cmd_ready,
  input  logic [23:0] c0_cmd_addr,
  input  logic        c0_wdata_valid,
  output logic        c0_wdata_ready,
  input  logic [63:0] c0_wdata,
  output logic        c0_done,

  // CLIENT 1, reference band read, clk_core
  input  logic        c1_cmd_valid,
  output logic        c1_cmd_ready,
  input  logic [23:0] c1_cmd_addr,
  output logic        c1_rdata_valid,
  output logic [63:0] c1_rdata,
  output logic        c1_rdata_error,
  output logic [1:0]  c1_rdata_single,
  output logic        c1_done,

  // CLIENT 2, difference write, clk_core
  input  logic        c2_cmd_valid,
  output logic        c2_cmd_ready,
  input  logic [23:0] c2_cmd_addr,
  input  logic        c2_wdata_valid,
  output logic        c2_wdata_ready,
  input  logic [63:0] c2_wdata,
  output logic        c2_done,

  // CLIENT 3, difference read, clk_sys
  input  logic        c3_cmd_valid,
  output logic        c3_cmd_ready,
  input  logic [23:0] c3_cmd_addr,
  output logic        c3_rdata_valid,
  output logic [63:0] c3_rdata,
  output logic        c3_rdata_error,
  output logic [1:0]  c3_rdata_single,
  output logic        c3_done,

  // CHANNEL A
  output logic        sda_clk,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic        sda_dqm,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  inout  wire  [39:0] sda_dq,

  // CHANNEL B
  output logic        sdb_clk,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic        sdb_dqm,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  inout  wire  [39:0] sdb_dq
);
  // CLIENT PORTS
  logic        head_valid [4];
  logic [3:0]  head_reset;
  logic [23:3] head_addr [4];
  logic [3:0]  grant;
  logic [79:0] word0, word2;
  logic        word0_pop, word2_pop;
  logic [3:0]  resp_push;
  logic        resp_last, resp_error;
  logic [1:0]  resp_single;
  logic [63:0] resp_data;

  sdram_port #(.WRITE(1'b1)) u_port0 (
    .clk(clk_core), .rst(rst_core),
    .cmd_valid(c0_cmd_valid), .cmd_ready(c0_cmd_ready), .cmd_addr(c0_cmd_addr),
    .wdata_valid(c0_wdata_valid), .wdata_ready(c0_wdata_ready), .wdata(c0_wdata),
    .rdata_valid(), .rdata(), .rdata_error(), .rdata_single(), .done(c0_done),
    .sys_clk(clk_sys), .sys_rst(rst_sys), .sys_ready(init_done),
    .head_valid(head_valid[0]), .head_addr(head_addr[0]), .head_reset(head_reset[0]), .head_pop(grant[0]),
    .word(word0), .word_pop(word0_pop),
    .resp_push(resp_push[0]), .resp_last(resp_last), .resp_error(resp_error), .resp_single(resp_single), .resp_data(resp_data)
  );

  sdram_port #(.WRITE(1'b0), .READ_DEPTH_LOG2(5)) u_port1 (
    .clk(clk_core), .rst(rst_core),
    .cmd_valid(c1_cmd_valid), .cmd_ready(c1_cmd_ready), .cmd_addr(c1_cmd_addr),
    .wdata_valid(1'b0), .wdata_ready(), .wdata('0),
    .rdata_valid(c1_rdata_valid), .rdata(c1_rdata), .rdata_error(c1_rdata_error), .rdata_single(c1_rdata_single), .done(c1_done),
    .sys_clk(clk_sys), .sys_rst(rst_sys), .sys_ready(init_done),
    .head_valid(head_valid[1]), .head_addr(head_addr[1]), .head_reset(head_reset[1]), .head_pop(grant[1]),
    .word(), .word_pop(1'b0),
    .resp_push(resp_push[1]), .resp_last(resp_last), .resp_error(resp_error), .resp_single(resp_single), .resp_data(resp_data)
  );

  sdram_port #(.WRITE(1'b1)) u_port2 (
    .clk(clk_core), .rst(rst_core),
    .cmd_valid(c2_cmd_valid), .cmd_ready(c2_cmd_ready), .cmd_addr(c2_cmd_addr),
    .wdata_valid(c2_wdata_valid), .wdata_ready(c2_wdata_ready), .wdata(c2_wdata),
    .rdata_valid(), .rdata(), .rdata_error(), .rdata_single(), .done(c2_done),
    .sys_clk(clk_sys), .sys_rst(rst_sys), .sys_ready(init_done),
    .head_valid(head_valid[2]), .head_addr(head_addr[2]), .head_reset(head_reset[2]), .head_pop(grant[2]),
    .word(word2), .word_pop(word2_pop),
    .resp_push(resp_push[2]), .resp_last(resp_last), .resp_error(resp_error), .resp_single(resp_single), .resp_data(resp_data)
  );

  // The phase unit's port is deeper, because it reads at link pace.
  sdram_port #(.WRITE(1'b0), .READ_DEPTH_LOG2(6)) u_port3 (
    .clk(clk_sys), .rst(rst_sys),
    .cmd_valid(c3_cmd_valid), .cmd_ready(c3_cmd_ready), .cmd_addr(c3_cmd_addr),
    .wdata_valid(1'b0), .wdata_ready(), .wdata('0),
    .rdata_valid(c3_rdata_valid), .rdata(c3_rdata), .rdata_error(c3_rdata_error), .rdata_single(c3_rdata_single), .done(c3_done),
    .sys_clk(clk_sys), .sys_rst(rst_sys), .sys_ready(init_done),
    .head_valid(head_valid[3]), .head_addr(head_addr[3]), .head_reset(head_reset[3]), .head_pop(grant[3]),
    .word(), .word_pop(1'b0),
    .resp_push(resp_push[3]), .resp_last(resp_last), .resp_error(resp_error), .resp_single(resp_single), .resp_data(resp_data)
  );

  // CONTROL
  // The grant is registered and the FIFO head is popped one cycle later, to
  // keep the arbiter out of the FIFO read pointer paths. Nothing else pops
  // that FIFO in between, so only a reset of the port can change its head.
  localparam int BUNDLE_BITS = sdram_control_pkg::BUNDLE_BITS;

  logic [BUNDLE_BITS-1:0] bundle_copies [3];

  sdram_control #(
    .POWERUP_CYCLES(POWERUP_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .SCRUB_INTERVAL(SCRUB_INTERVAL), .READ_LATENCY(READ_LATENCY)
  ) u_control (
    .clk(clk_sys), .rst(rst_sys), .rst_copy(rst_sys_copy),
    .scrub_enable(scrub_enable), .fe_frame_start(fe_frame_start), .init_done(init_done),
    .head_valid({head_valid[3], head_valid[2], head_valid[1], head_valid[0]}), .head_addr(head_addr),
    .head_reset(head_reset),
    .head_pop(grant[3:0]),
    .bundle_copies(bundle_copies)
  );

  // TRANSPORT STAGES
  // Every copy's command, address, DQ enable and write start pass one stage
  // of their own towards each pin group and are voted there. Both channels
  // therefore see each command in the same cycle, wherever the copies sit.
  localparam int A_BITS = sdram_control_pkg::STAGE_A_BITS;
  localparam int B_BITS = sdram_control_pkg::STAGE_B_BITS;

  logic [A_BITS-1:0] towards_a [3];
  logic [B_BITS-1:0] towards_b [3];
  logic [3:0]        a_cmd, b_cmd;
  logic [1:0]        a_ba, b_ba;
  logic [12:0]       a_addr, b_addr;
  logic              a_dq_enable, b_dq_enable, a_wr_start, b_wr_start, a_rd_start;
  logic [2:0]        a_client, b_client;

  for (genvar c = 0; c < 3; c++) begin : g_bundle
    assign towards_a[c] = bundle_copies[c];
    assign towards_b[c] = {bundle_copies[c][BUNDLE_BITS-1:4], bundle_copies[c][2:0]};
  end

  sdram_stage #(.WIDTH(A_BITS)) u_stage_a (
    .clk(clk_sys), .copies(towards_a),
    .voted({a_cmd, a_ba, a_addr, a_dq_enable, a_wr_start, a_rd_start, a_client})
  );

  sdram_stage #(.WIDTH(B_BITS)) u_stage_b (
    .clk(clk_sys), .copies(towards_b),
    .voted({b_cmd, b_ba, b_addr, b_dq_enable, b_wr_start, b_client})
  );

  // DATA PATH
  logic [39:0] wr_code_a, wr_code_b, rd_code_a, rd_code_b;

  sdram_data #(.READ_LATENCY(READ_LATENCY)) u_data (
    .clk(clk_sys), .rst(rst_sys),
    .wr_start_a(a_wr_start), .rd_start_a(a_rd_start), .start_client_a(a_client),
    .wr_start_b(b_wr_start), .start_client_b(b_client),
    .word0(word0), .word2(word2), .word0_pop(word0_pop), .word2_pop(word2_pop),
    .resp_push(resp_push), .resp_last(resp_last), .resp_error(resp_error), .resp_single(resp_single), .resp_data(resp_data),
    .wr_code_a(wr_code_a), .wr_code_b(wr_code_b),
    .rd_code_a(rd_code_a), .rd_code_b(rd_code_b),
    .err_single_count(err_single_count), .err_double_count(err_double_count)
  );

  // PHYS
  sdram_phy #(.IO_CELLS(IO_CELLS)) u_phy_a (
    .clk_sys(clk_sys), .clk_sdr(clk_sdr), .rst(rst_sys),
    .cmd(a_cmd), .ba(a_ba), .addr(a_addr), .dq_enable_in(a_dq_enable),
    .wr_code(wr_code_a), .rd_code(rd_code_a),
    .sd_clk(sda_clk), .sd_cs_n(sda_cs_n), .sd_ras_n(sda_ras_n), .sd_cas_n(sda_cas_n),
    .sd_we_n(sda_we_n), .sd_dqm(sda_dqm), .sd_ba(sda_ba), .sd_a(sda_a), .sd_dq(sda_dq)
  );

  sdram_phy #(.IO_CELLS(IO_CELLS)) u_phy_b (
    .clk_sys(clk_sys), .clk_sdr(clk_sdr), .rst(rst_sys),
    .cmd(b_cmd), .ba(b_ba), .addr(b_addr), .dq_enable_in(b_dq_enable),
    .wr_code(wr_code_b), .rd_code(rd_code_b),
    .sd_clk(sdb_clk), .sd_cs_n(sdb_cs_n), .sd_ras_n(sdb_ras_n), .sd_cas_n(sdb_cas_n),
    .sd_we_n(sdb_we_n), .sd_dqm(sdb_dqm), .sd_ba(sdb_ba), .sd_a(sdb_a), .sd_dq(sdb_dq)
  );
endmodule
