// Domain resets from the PLL locks, and the sensor clock monitor, in three copies.
module reset_ctrl (
  input  logic       clk_sys,
  input  logic       clk_core,
  input  logic       clk_io,
  input  logic       clk_sensor,
  input  logic       pll_a_lock,
  input  logic       pll_b_lock,

  output logic [2:0] rst_sys_copy,
  output logic [2:0] rst_core_copy,
  output logic [2:0] rst_io_copy,
  output logic [2:0] rst_sensor_copy,
  output logic       rst_sys,
  output logic       rst_core,
  output logic       rst_io,
  output logic       rst_sensor,
  output logic [2:0] sensor_lost_sys_copy,
  output logic [2:0] sensor_lost_core_copy,
  output logic       sensor_lost_sys,
  output logic       sensor_lost_core
);
  logic por_a, por_b;

  assign por_a = !pll_a_lock;
  assign por_b = !pll_b_lock;

  // COPIES
  logic [3:0]  divider [3];
  logic [14:0] monitor [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    reset_ctrl_copy #(.COPY(c)) u_copy (
      .clk_sys(clk_sys), .clk_core(clk_core), .clk_io(clk_io), .clk_sensor(clk_sensor),
      .por_a(por_a), .por_b(por_b),
      .divider_in(divider), .monitor_in(monitor), .divider(divider[c]), .monitor(monitor[c]),
      .rst_sys(rst_sys_copy[c]), .rst_core(rst_core_copy[c]), .rst_io(rst_io_copy[c]),
      .rst_sensor(rst_sensor_copy[c]), .lost_core(sensor_lost_core_copy[c])
    );

    assign sensor_lost_sys_copy[c] = monitor[c][14];
  end

  // DATAPATH RESETS
  // Each voted reset is the majority of three flops on the domain's own clock.
  // It cannot glitch: with one copy upset the other two agree and hold the
  // output, and when all three move the same way the majority moves once.
  tmr_vote u_sys_vote    (.a(rst_sys_copy[0]),    .b(rst_sys_copy[1]),    .c(rst_sys_copy[2]),    .y(rst_sys));
  tmr_vote u_core_vote   (.a(rst_core_copy[0]),   .b(rst_core_copy[1]),   .c(rst_core_copy[2]),   .y(rst_core));
  tmr_vote u_io_vote     (.a(rst_io_copy[0]),     .b(rst_io_copy[1]),     .c(rst_io_copy[2]),     .y(rst_io));
  tmr_vote u_sensor_vote (.a(rst_sensor_copy[0]), .b(rst_sensor_copy[1]), .c(rst_sensor_copy[2]), .y(rst_sensor));

  // SENSOR CLOCK LOSS
  tmr_vote u_lost_sys_vote (
    .a(sensor_lost_sys_copy[0]), .b(sensor_lost_sys_copy[1]), .c(sensor_lost_sys_copy[2]), .y(sensor_lost_sys)
  );
  tmr_vote u_lost_core_vote (
    .a(sensor_lost_core_copy[0]), .b(sensor_lost_core_copy[1]), .c(sensor_lost_core_copy[2]), .y(sensor_lost_core)
  );
endmodule
