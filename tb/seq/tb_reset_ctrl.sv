`timescale 1ns/1ps
// Domain resets and the sensor clock monitor against the reset plan.
module tb_reset_ctrl;
  localparam real SENSOR_PERIOD = 13.33;
  localparam int  LOST_CYCLES   = 48;     // sys cycles without a toggle edge
  localparam int  RETURN_EDGES  = 64;     // good toggle edges before the release
  localparam int  DIVIDE        = 16;     // sensor clocks per toggle period

  // CLOCKS
  logic clk_core = 1'b0, clk_sys = 1'b0, clk_io = 1'b0, clk_sensor = 1'b0;
  bit   sensor_run = 1'b1;
  real  sensor_drift = 0.0;
  int   sensor_edges = 0;

  initial begin
    #1.1;
    forever begin
      #4.0 clk_core = 1'b1;
      #4.0 clk_core = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      #5.0 clk_sys = 1'b1;
      #5.0 clk_sys = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #6.667 clk_io = 1'b1;
      #6.667 clk_io = 1'b0;
    end
  end

  initial begin
    #0.4;
    forever begin
      sensor_drift = sensor_drift + real'(int'($urandom_range(0, 2000)) - 1000) * 1.5e-6;
      if (sensor_drift > 0.003) sensor_drift = 0.003;
      if (sensor_drift < -0.003) sensor_drift = -0.003;
      #(SENSOR_PERIOD * (1.0 + sensor_drift) / 2.0);
      if (sensor_run) begin
        clk_sensor = 1'b1;
        sensor_edges++;
      end
      #(SENSOR_PERIOD * (1.0 + sensor_drift) / 2.0) clk_sensor = 1'b0;
    end
  end

  // DESIGN UNDER TEST
  logic pll_a_lock = 1'b1, pll_b_lock = 1'b1;   // dropped at the start, so the resets see an edge
  logic rst_sys, rst_core, rst_io, rst_sensor, sensor_lost_sys, sensor_lost_core;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] rst_sys_copy, rst_core_copy, rst_io_copy, rst_sensor_copy, sensor_lost_sys_copy, sensor_lost_core_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_ctrl dut (
    .clk_sys(clk_sys), .clk_core(clk_core), .clk_io(clk_io), .clk_sensor(clk_sensor),
    .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
    .rst_sys(rst_sys), .rst_core(rst_core), .rst_io(rst_io), .rst_sensor(rst_sensor),
    .sensor_lost_sys(sensor_lost_sys), .sensor_lost_core(sensor_lost_core),
    .rst_sys_copy(rst_sys_copy), .rst_core_copy(rst_core_copy), .rst_io_copy(rst_io_copy),
    .rst_sensor_copy(rst_sensor_copy), .sensor_lost_sys_copy(sensor_lost_sys_copy),
    .sensor_lost_core_copy(sensor_lost_core_copy)
  );

  // RESULTS
  string check_names [6] = '{"domain release", "lock loss", "loss time", "held in reset", "return", "no false loss"};
  int    check_errors [6];
  int    passed = 0, failed = 0;
  string break_mode = "";

  localparam logic [2:0] C_RELEASE = 3'd0, C_LOCK = 3'd1, C_LOST = 3'd2, C_HELD = 3'd3, C_RETURN = 3'd4,
                         C_FALSE = 3'd5;

  task automatic fail(logic [2:0] check, string text);
    check_errors[check]++;
    if (check_errors[check] <= 5) $display("%s: %s at %0t", check_names[check], text, $time);
  endtask

  // Counts rising edges of a clock until a reset output falls, up to a limit.
  task automatic edges_to_release(ref logic clk, ref logic rst, input int limit, output int edges);
    edges = 0;
    while (rst && edges < limit) begin
      @(posedge clk);
      edges++;
      #0.1;
    end
  endtask

  // A reset output is checked to be high continuously while the clock is stopped.
  bit  watch_held = 1'b0;
  initial forever begin
    #37;
    if (watch_held && rst_sensor == (break_mode == "held")) fail(C_HELD, "rst_sensor low while the sensor clock is stopped");
    if (watch_held && !sensor_lost_core) fail(C_HELD, "sensor_lost_core low while the sensor clock is stopped");
  end

  // No loss may be declared while the clock runs.
  bit  watch_running = 1'b0;
  always @(posedge clk_sys)
    if (watch_running && sensor_lost_sys) fail(C_FALSE, "loss declared with the sensor clock running");

  int edges;
  realtime stop_time, lost_time;
  int start_edges;

  task automatic check_return(string where);
    int return_edges;
    int sensor_edges_after;
    start_edges = sensor_edges;
    sensor_run = 1'b1;
    wait (!sensor_lost_sys);
    return_edges = sensor_edges - start_edges;
    if (sensor_lost_sys) fail(C_RETURN, {"sensor clock not accepted again ", where});
    else if (return_edges < (RETURN_EDGES - 1) * DIVIDE / 2 ||
             return_edges > (RETURN_EDGES + (break_mode == "return" ? -8 : 2)) * DIVIDE / 2 + 2)
      fail(C_RETURN, $sformatf("loss cleared after %0d sensor clocks %s, expected %0d toggle edges (%0d clocks)",
                               return_edges, where, RETURN_EDGES, RETURN_EDGES * DIVIDE / 2));
    if (!rst_sensor) fail(C_RETURN, {"rst_sensor released before the loss cleared ", where});
    edges_to_release(clk_sensor, rst_sensor, 10, sensor_edges_after);
    if (sensor_edges_after != 3)
      fail(C_RETURN, $sformatf("rst_sensor released %0d sensor edges after the loss cleared %s, expected 3",
                               sensor_edges_after, where));
    edges_to_release(clk_core, sensor_lost_core, 10, edges);
    if (edges > 3) fail(C_RETURN, {"sensor_lost_core slow to clear ", where});
  endtask

  initial begin
    if (!$value$plusargs("break=%s", break_mode)) break_mode = "";
    #20;
    pll_a_lock = 1'b0;
    pll_b_lock = 1'b0;
    #0.5;
    if (!rst_sys || !rst_core || !rst_io || !rst_sensor || !sensor_lost_sys)
      fail(C_LOCK, "a reset not asserted at once without lock");

    // POWER-UP
    #200.3;
    pll_a_lock = 1'b1;
    fork
      begin
        edges_to_release(clk_sys, rst_sys, 10, edges);
        if (edges != (break_mode == "release" ? 4 : 3))
          fail(C_RELEASE, $sformatf("rst_sys released after %0d edges, expected 3", edges));
      end
      begin
        edges_to_release(clk_core, rst_core, 10, edges);
        if (edges != 3) fail(C_RELEASE, $sformatf("rst_core released after %0d edges, expected 3", edges));
      end
    join
    if (!rst_io) fail(C_RELEASE, "rst_io released before PLL B locked");
    #300.7;
    pll_b_lock = 1'b1;
    edges_to_release(clk_io, rst_io, 10, edges);
    if (edges != 3) fail(C_RELEASE, $sformatf("rst_io released after %0d edges, expected 3", edges));
    sensor_run = 1'b0;
    #1us;
    check_return("at power-up");

    // LOSS AND RETURN, at random phases of the toggle
    for (int run = 0; run < 12; run++) begin
      watch_running = 1'b1;
      #(real'($urandom_range(2000, 20000)) + real'($urandom_range(0, 999)) / 100.0);
      watch_running = 1'b0;
      stop_time = $realtime;
      sensor_run = 1'b0;
      while (!sensor_lost_sys && $realtime < stop_time + 2us) #0.5;
      lost_time = $realtime;
      #0.5;
      if (!sensor_lost_sys) fail(C_LOST, "loss never declared");
      else if (lost_time - stop_time < 360.0 ||
               lost_time - stop_time > (break_mode == "lost" ? 400.0 : 10.0 * (LOST_CYCLES + 5)))
        fail(C_LOST, $sformatf("loss declared %0t after the clock stopped", lost_time - stop_time));
      if (!rst_sensor) fail(C_HELD, "rst_sensor not asserted with the loss");
      repeat (3) @(posedge clk_core);
      #0.1;
      if (!sensor_lost_core) fail(C_LOST, "sensor_lost_core not set within 3 core cycles");
      watch_held = 1'b1;
      #(real'($urandom_range(2000, 20000)));
      watch_held = 1'b0;
      check_return($sformatf("after stop %0d", run));
    end

    // SHORT PAUSES are not a loss
    repeat (20) begin
      watch_running = 1'b1;
      #(real'($urandom_range(500, 3000)));
      sensor_run = 1'b0;
      #(break_mode == "false" ? 700 : 200);
      sensor_run = 1'b1;
    end
    #2us;
    watch_running = 1'b0;

    // LOCK LOSS of PLL A alone leaves the io domain running
    #13.1;
    pll_a_lock = 1'b0;
    #0.5;
    if (!rst_sys || !rst_core || !rst_sensor || !sensor_lost_sys) fail(C_LOCK, "PLL A lock loss did not reset its domains");
    if (rst_io != (break_mode == "lock")) fail(C_LOCK, "PLL A lock loss reset the io domain");
    #500;
    pll_a_lock = 1'b1;
    edges_to_release(clk_sys, rst_sys, 10, edges);
    if (edges != 3) fail(C_RELEASE, $sformatf("rst_sys released after %0d edges after relock", edges));
    if (!rst_sensor) fail(C_RETURN, "rst_sensor released with rst_sys");
    #20us;
    if (rst_sensor || sensor_lost_sys) fail(C_RETURN, "sensor domain not released after relock");

    for (int c = 0; c < 6; c++)
      if (check_errors[c] == 0) begin
        passed++;
        $display("PASS %s", check_names[c]);
      end else begin
        failed++;
        $display("FAIL %s (%0d errors)", check_names[c], check_errors[c]);
      end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset_ctrl checks failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end
endmodule
