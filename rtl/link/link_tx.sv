// Output link transmitter: framer, crossing FIFOs, lanes and return lane.
module link_tx #(
  parameter int WIDTH          = 640,
  parameter int TRAIN_CYCLES   = 10240,
  parameter int WAIT_CYCLES    = 10240,
  parameter int TIMEOUT_CYCLES = 2048
) (
  input  logic        clk_sys,
  // rst_sys clears the crossing FIFO asynchronously and the framer on clk_sys
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_sys,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [2:0]  rst_sys_copy,     // the link state machine copies
  input  logic        clk_io,
  input  logic        eclk_io,
  input  logic        rst_io,
  input  logic [2:0]  rst_io_copy,

  // PIXEL STREAM
  input  logic        pu_valid,
  output logic        pu_ready,
  input  logic [15:0] pu_range,
  input  logic [7:0]  pu_conf,
  input  logic [8:0]  pu_row,
  input  logic        pu_sol,
  input  logic        pu_eol,
  input  logic [2:0]  pu_status,

  // SEQUENCER
  input  logic        lk_frame_start,
  input  logic [15:0] lk_frame_number,
  input  logic [9:0]  lk_rows,
  input  logic [15:0] lk_ur1,
  input  logic [15:0] lk_ur2,
  input  logic [7:0]  lk_sensor_frame,
  input  logic        lk_frame_end,
  input  logic [15:0] lk_line_errors,
  input  logic [15:0] lk_err_single,
  input  logic [15:0] lk_err_double,
  input  logic        lk_cut,
  output logic        lk_frame_done,
  output logic        link_up,
  output logic        link_ready,
  output logic        link_waiting,
  output logic        link_underrun,

  // PADS
  output logic [1:0]  lnk_data,
  output logic        lnk_clk,
  input  logic        lnk_ret
);
  // SYS SIDE
  logic        fifo_write, fifo_full, fifo_flush;
  logic [17:0] fifo_wr_data;
  logic [7:0]  credit_sys;

  link_framer #(.WIDTH(WIDTH)) u_framer (
    .clk(clk_sys), .rst(rst_sys),
    .pu_valid(pu_valid), .pu_ready(pu_ready), .pu_range(pu_range), .pu_conf(pu_conf),
    .pu_row(pu_row), .pu_sol(pu_sol), .pu_eol(pu_eol), .pu_status(pu_status),
    .lk_frame_start(lk_frame_start), .lk_frame_number(lk_frame_number), .lk_rows(lk_rows),
    .lk_ur1(lk_ur1), .lk_ur2(lk_ur2), .lk_sensor_frame(lk_sensor_frame),
    .lk_frame_end(lk_frame_end), .lk_line_errors(lk_line_errors),
    .lk_err_single(lk_err_single), .lk_err_double(lk_err_double), .lk_cut(lk_cut),
    .lk_frame_done(lk_frame_done), .link_waiting(link_waiting),
    .link_up(link_up), .link_ready(link_ready), .link_credit(credit_sys),
    .fifo_write(fifo_write), .fifo_data(fifo_wr_data), .fifo_full(fifo_full),
    .fifo_flush(fifo_flush)
  );

  // PACKET CROSSING
  logic [17:0] fifo_rd_data;
  logic        fifo_empty, fifo_pop;

  async_fifo #(.WIDTH(18), .DEPTH_LOG2(5)) u_packet_fifo (
    .wr_clk(clk_sys), .wr_rst(rst_sys || fifo_flush), .wr_en(fifo_write),
    .wr_data(fifo_wr_data), .wr_full(fifo_full),
    .rd_clk(clk_io), .rd_rst(rst_io), .rd_en(fifo_pop), .rd_data(fifo_rd_data),
    .rd_empty(fifo_empty)
  );

  // IO SIDE
  // A reset of clk_sys alone also resets the io side, so the link retrains
  // and both line counts restart together.
  logic       rst_from_sys, rst_link;

  reset_sync #(.STAGES(3)) u_sys_reset (.clk(clk_io), .rst_in(rst_sys), .rst_out(rst_from_sys));
  assign rst_link = rst_io || rst_from_sys;

  logic       train, wait_lock, up;
  logic       line_started, underrun;
  logic       triplet_valid, triplet_lock, triplet_ready, return_sync;
  logic [7:0] triplet_credit;
  logic [7:0] sent_lines;               // line packets since UP
  logic [7:0] credit_ahead;
  logic       credit_behind;

  link_serializer u_serializer (
    .clk(clk_io), .eclk(eclk_io), .rst(rst_link),
    .train(train), .up(up),
    .fifo_data(fifo_rd_data), .fifo_empty(fifo_empty), .fifo_pop(fifo_pop),
    .line_started(line_started), .underrun(underrun),
    .lnk_data(lnk_data), .lnk_clk(lnk_clk)
  );

  link_return_rx #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) u_return (
    .clk(clk_io), .eclk(eclk_io), .rst(rst_link), .pad(lnk_ret),
    .triplet_valid(triplet_valid), .triplet_lock(triplet_lock),
    .triplet_ready(triplet_ready), .triplet_credit(triplet_credit), .in_sync(return_sync)
  );

  assign credit_ahead  = triplet_credit - sent_lines;
  assign credit_behind = credit_ahead >= 8'd128;

  link_state #(.TRAIN_CYCLES(TRAIN_CYCLES), .WAIT_CYCLES(WAIT_CYCLES)) u_state (
    .clk(clk_io), .rst_io_copy(rst_io_copy), .rst_sys_copy(rst_sys_copy),
    .triplet_valid(triplet_valid), .triplet_lock(triplet_lock),
    .credit_behind(credit_behind), .return_sync(return_sync),
    .train(train), .wait_lock(wait_lock), .up(up)
  );

  always_ff @(posedge clk_io)
    if (rst_link || !up)   sent_lines <= '0;
    else if (line_started) sent_lines <= sent_lines + 8'd1;

  // STATUS CROSSING
  // The io side sends {up, ready, credit} whenever it changes. The sys side
  // restarts its line count on the word that shows up rising. After a reset
  // the last word sent is set to one that never occurs (ready without up), so
  // the current state is always sent again.
  logic       io_ready;
  logic [7:0] io_credit;
  logic [9:0] status_now, status_sent;
  logic       status_full, status_empty;
  logic [9:0] status_rd;
  logic       status_write;

  always_ff @(posedge clk_io)
    if (rst_link) begin
      io_ready  <= 1'b0;
      io_credit <= '0;
    end else if (triplet_valid) begin
      io_ready  <= triplet_ready;
      io_credit <= triplet_credit;
    end

  assign status_now   = {up, up && io_ready, up ? io_credit : 8'd0};
  assign status_write = status_now != status_sent && !status_full;

  always_ff @(posedge clk_io)
    if (rst_link)          status_sent <= 10'b01_0000_0000;
    else if (status_write) status_sent <= status_now;

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(2)) u_status_fifo (
    .wr_clk(clk_io), .wr_rst(rst_io), .wr_en(status_write), .wr_data(status_now),
    .wr_full(status_full),
    .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_en(!status_empty), .rd_data(status_rd),
    .rd_empty(status_empty)
  );

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      link_up    <= 1'b0;
      link_ready <= 1'b0;
      credit_sys <= '0;
    end else if (!status_empty) begin
      link_up    <= status_rd[9];
      link_ready <= status_rd[8];
      credit_sys <= status_rd[7:0];
    end

  // UNDERRUN FLAG
  logic underrun_seen;

  always_ff @(posedge clk_io)
    if (rst_link)      underrun_seen <= 1'b0;
    else if (underrun) underrun_seen <= 1'b1;

  sync_bit u_underrun_sync (.clk(clk_sys), .rst(rst_sys), .d(underrun_seen), .q(link_underrun));

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = wait_lock;
  /* verilator lint_on UNUSEDSIGNAL */
endmodule
