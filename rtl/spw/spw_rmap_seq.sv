// RMAP command sequencer: triplicated control with a single reply path and write buffer.
module spw_rmap_seq
  import spw_rmap_pkg::*;
#(
  parameter logic [7:0] LOGICAL_ADDRESS  = 8'hFE,
  parameter logic [7:0] KEY              = 8'h00,
  parameter int         BUFFER_WORDS     = 64,       // longest write, 256 bytes
  parameter int         READ_BYTES       = 1024,     // longest read
  parameter int         TIMEOUT_CYCLES   = 200_000,  // 2 ms from the first byte of a packet
  parameter int         READ_WAIT_CYCLES = 1100      // longest wait for one register word
) (
  input  logic        clk,                 // clk_sys
  input  logic        rst,                 // voted, for the single logic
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
  output logic        reg_wr_open,         // the words of one write command are being applied
  output logic        reg_rd_en,
  output logic [17:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_valid
);
  localparam int TICK_CYCLES   = 256;
  localparam int TIMEOUT_TICKS = (TIMEOUT_CYCLES + TICK_CYCLES - 1) / TICK_CYCLES;
  localparam int TIMER         = $clog2(TIMEOUT_TICKS + 1);

  // TIMER TICK
  // The packet timers count ticks of one free-running prescaler. An upset
  // there moves the time-out by less than one tick.
  logic [7:0] prescale;
  logic       tick;

  always_ff @(posedge clk)
    if (rst) prescale <= '0;
    else     prescale <= prescale + 8'd1;

  assign tick = prescale == 8'(TICK_CYCLES - 1);

  // COPIES
  sequencer_t       stored [3];
  logic [TIMER-1:0] timer [3];
  logic             reply_found, buffer_double, read_late;
  logic [3:0]       reply_start;
  logic [31:0]      buffer_data;

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    spw_rmap_seq_copy #(
      .LOGICAL_ADDRESS(LOGICAL_ADDRESS), .KEY(KEY), .BUFFER_WORDS(BUFFER_WORDS), .READ_BYTES(READ_BYTES),
      .TIMEOUT_TICKS(TIMEOUT_TICKS), .TIMER(TIMER), .COPY(c)
    ) u_copy (
      .clk(clk), .rst(rst_copy[c]), .link_run(link_run), .tick(tick),
      .stored_in(stored), .timer_in(timer),
      .reply_found(reply_found), .reply_start(reply_start),
      .buffer_data(buffer_data), .buffer_double(buffer_double),
      .in_valid(in_valid), .in_data(in_data), .out_taken(out_taken),
      .reg_rd_valid(reg_rd_valid), .read_late(read_late),
      .stored(stored[c]), .timer(timer[c])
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
  assign reg_wr_en   = now.reg_wr_en;
  assign reg_wr_addr = now.reg_wr_addr;
  assign reg_wr_data = now.reg_wr_data;
  assign reg_rd_en   = now.reg_rd_en;

  // APPLY waits on no input, so reg_wr_open falls after the last word, at a
  // double error in the buffer or at the packet time-out, with or without the link.
  assign reg_wr_open = state == APPLY;

  // SINGLE LOGIC
  // An upset here spoils at most one reply or is corrected, so it is not
  // triplicated.

  // READ ADDRESS
  // Loaded while a word is to be requested and held while it is outstanding.
  always_ff @(posedge clk)
    if (state == READ_FETCH && now.index != 5'd31)
      reg_rd_addr <= now.address + (now.instruction[2] ? {5'd0, now.count, 2'b00} : 18'd0);

  // READ WAIT
  // Counts while a word is outstanding. An upset ends one reply early or
  // late, and the packet time-out bounds it.
  logic [10:0] read_wait;

  always_ff @(posedge clk)
    if (state != READ_FETCH || now.index != 5'd31) read_wait <= '0;
    else                                           read_wait <= read_wait + 11'd1;

  assign read_late = read_wait == 11'(READ_WAIT_CYCLES - 1);

  spw_rmap_reply u_reply (
    .clk(clk), .rst(rst), .now(now), .out_taken(out_taken),
    .reg_rd_data(reg_rd_data), .reg_rd_valid(reg_rd_valid),
    .out_data(out_data), .reply_found(reply_found), .reply_start(reply_start)
  );

  spw_rmap_buffer #(.BUFFER_WORDS(BUFFER_WORDS)) u_buffer (
    .clk(clk), .now(now), .data(buffer_data), .double_error(buffer_double)
  );
endmodule
