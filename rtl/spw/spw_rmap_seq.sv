// Triplicated RMAP command sequencer: header and data checks, buffered writes, reads and replies.
module spw_rmap_seq
  import spw_rmap_pkg::*;
#(
  parameter logic [7:0] LOGICAL_ADDRESS  = 8'hFE,
  parameter logic [7:0] KEY              = 8'h00,
  parameter int         BUFFER_WORDS     = 64,       // longest write, 256 bytes
  parameter int         READ_BYTES       = 1024,     // longest read
  parameter int         TIMEOUT_CYCLES   = 200_000,  // 2 ms from the first byte of a packet
  parameter int         READ_WAIT_CYCLES = 128       // longest wait for one register word
) (
  input  logic        clk,                 // clk_sys
  input  logic [2:0]  rst_copy,
  input  logic        link_run,

  // PACKETS IN, {end, byte}, an end is an EEP when byte bit 0 is set
  input  logic        in_valid,
  input  logic [8:0]  in_data,
  output logic        in_pop,

  // REPLIES OUT
  output logic        out_valid,
  output logic [8:0]  out_data,
  input  logic        out_taken,

  // REGISTER FILE
  output logic        reg_wr_en,
  output logic [17:0] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic        reg_rd_en,
  output logic [17:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_valid
);
  localparam int TIMER = $clog2(TIMEOUT_CYCLES + 1);

  // COPIES
  sequencer_t       stored [3];
  logic [TIMER-1:0] timer [3];
  logic [31:0]      buffer_word [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    spw_rmap_seq_copy #(
      .LOGICAL_ADDRESS(LOGICAL_ADDRESS), .KEY(KEY), .BUFFER_WORDS(BUFFER_WORDS), .READ_BYTES(READ_BYTES),
      .TIMEOUT_CYCLES(TIMEOUT_CYCLES), .READ_WAIT_CYCLES(READ_WAIT_CYCLES), .TIMER(TIMER), .COPY(c)
    ) u_copy (
      .clk(clk), .rst(rst_copy[c]), .link_run(link_run),
      .stored_in(stored), .timer_in(timer), .buffer_in(buffer_word),
      .in_valid(in_valid), .in_data(in_data), .out_taken(out_taken),
      .reg_rd_data(reg_rd_data), .reg_rd_valid(reg_rd_valid),
      .stored(stored[c]), .timer(timer[c]), .buffer_word(buffer_word[c])
    );
  end

  // CONSUMER VOTER
  sequencer_t now;
  state_t     state;

  tmr_vote #(.WIDTH($bits(sequencer_t))) u_vote (.a(stored[0]), .b(stored[1]), .c(stored[2]), .y(now));

  assign state       = now.state;
  assign in_pop      = in_valid && (!now.held_valid || (state == IDLE || state == HEADER ||
                       state == DATA || state == TAIL || state == SKIP));
  assign out_valid   = now.out_valid;
  assign out_data    = now.out_data;
  assign reg_wr_en   = now.reg_wr_en;
  assign reg_wr_addr = now.reg_wr_addr;
  assign reg_wr_data = now.reg_wr_data;
  assign reg_rd_en   = now.reg_rd_en;
  assign reg_rd_addr = now.reg_rd_addr;
endmodule
