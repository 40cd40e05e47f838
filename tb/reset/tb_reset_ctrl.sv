// Testbench of the triplicated reset control and sensor clock monitor.
module tb_reset_ctrl;
  timeunit 1ps;
  timeprecision 1ps;

  // +break=double flips the same reset flop in two copies, which the checks
  // must catch.
  string break_mode;
  initial if (!$value$plusargs("break=%s", break_mode)) break_mode = "";

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t ps: %s", $realtime, what);
      if (break_mode != "") begin
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "reset_ctrl testbench failed");
      end
    end
  endtask

  // CLOCKS
  logic clk_sys = 1'b0, clk_core = 1'b0, clk_io = 1'b0, clk_sensor = 1'b0;
  bit   sensor_running = 1'b1;

  always #5000 clk_sys = ~clk_sys;
  always #4000 clk_core = ~clk_core;
  always #6667 clk_io = ~clk_io;

  // The sensor clock runs 150 ppm slow of 75 MHz and can stop.
  initial forever begin
    #6668;
    if (sensor_running) clk_sensor = ~clk_sensor;
  end

  // DEVICE UNDER TEST
  logic       pll_a_lock = 1'b0, pll_b_lock = 1'b0;
  logic [2:0] rst_sys_copy, rst_core_copy, rst_io_copy, rst_sensor_copy;
  logic       rst_sys, rst_core, rst_io, rst_sensor;
  logic [2:0] sensor_lost_sys_copy, sensor_lost_core_copy;
  logic       sensor_lost_sys, sensor_lost_core;

  reset_ctrl dut (
    .clk_sys(clk_sys), .clk_core(clk_core), .clk_io(clk_io), .clk_sensor(clk_sensor),
    .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
    .rst_sys_copy(rst_sys_copy), .rst_core_copy(rst_core_copy), .rst_io_copy(rst_io_copy),
    .rst_sensor_copy(rst_sensor_copy),
    .rst_sys(rst_sys), .rst_core(rst_core), .rst_io(rst_io), .rst_sensor(rst_sensor),
    .sensor_lost_sys_copy(sensor_lost_sys_copy), .sensor_lost_core_copy(sensor_lost_core_copy),
    .sensor_lost_sys(sensor_lost_sys), .sensor_lost_core(sensor_lost_core)
  );

  // COPY AGREEMENT
  logic [2:0] sys_stage [3], core_stage [3], io_stage [3], por_stage [3], sensor_stage [3];
  logic [1:0] toggle_stage [3], lost_stage [3];
  logic [3:0] divider [3];
  logic [14:0] monitor [3];

  for (genvar c = 0; c < 3; c++) begin : g_probe
    assign sys_stage[c]    = dut.g_tmr[c].u_copy.u_rst_sys.stage;
    assign core_stage[c]   = dut.g_tmr[c].u_copy.u_rst_core.stage;
    assign io_stage[c]     = dut.g_tmr[c].u_copy.u_rst_io.stage;
    assign por_stage[c]    = dut.g_tmr[c].u_copy.u_por_sensor.stage;
    assign sensor_stage[c] = dut.g_tmr[c].u_copy.u_rst_sensor.stage;
    assign toggle_stage[c] = dut.g_tmr[c].u_copy.u_toggle_sync.stage;
    assign lost_stage[c]   = dut.g_tmr[c].u_copy.u_lost_core.stage;
    assign divider[c]      = dut.g_tmr[c].u_copy.divider;
    assign monitor[c]      = dut.g_tmr[c].u_copy.monitor;
  end

  function automatic bit agree();
    bit ok;
    ok = 1'b1;
    for (int c = 1; c < 3; c++)
      ok = ok && sys_stage[c] == sys_stage[0] && core_stage[c] == core_stage[0]
           && io_stage[c] == io_stage[0] && por_stage[c] == por_stage[0]
           && sensor_stage[c] == sensor_stage[0] && toggle_stage[c] == toggle_stage[0]
           && lost_stage[c] == lost_stage[0] && divider[c] == divider[0] && monitor[c] == monitor[0];
    return ok;
  endfunction

  // RESET OBSERVERS
  // Count the rising edges of every voted reset and of every copy reset.
  int rises_voted [4];
  int rises_copy [4][3];
  logic [3:0] voted;
  logic [2:0] copies [4];

  assign voted = {rst_sensor, rst_io, rst_core, rst_sys};
  assign copies[0] = rst_sys_copy;
  assign copies[1] = rst_core_copy;
  assign copies[2] = rst_io_copy;
  assign copies[3] = rst_sensor_copy;

  initial
    for (int d = 0; d < 4; d++) begin
      rises_voted[d] = 0;
      for (int c = 0; c < 3; c++) rises_copy[d][c] = 0;
    end

  for (genvar d = 0; d < 4; d++) begin : g_rise
    always @(posedge voted[d]) rises_voted[d]++;
    for (genvar c = 0; c < 3; c++) begin : g_copy
      always @(posedge copies[d][c]) rises_copy[d][c]++;
    end
  end

  int rises_before [4][3];

  function automatic bit copy_rises_only(input int domain, input int copy);
    for (int d = 0; d < 4; d++)
      for (int c = 0; c < 3; c++)
        if (rises_copy[d][c] != rises_before[d][c] && !(d == domain && c == copy)) return 1'b0;
    return 1'b1;
  endfunction

  // UPSETS
  // Each upset flips one flop of one copy between clock edges. The bound is in
  // cycles of the flipped flop's clock: one for self-voting state, four for a
  // synchronizer, and eight where the flop feeds a synchronizer chain (a reset
  // copy that clears its copy's synchronizers, the divider).
  localparam int UPSETS = 22;

  function automatic string upset_name(input int k);
    case (k)
      0:  return "sys reset copy 0 stage 0";
      1:  return "sys reset copy 1 stage 2";
      2:  return "core reset copy 2 stage 0";
      3:  return "core reset copy 0 stage 1";
      4:  return "io reset copy 1 stage 0";
      5:  return "io reset copy 2 stage 2";
      6:  return "sensor reset copy 0 stage 0";
      7:  return "sensor reset copy 2 stage 2";
      8:  return "sensor power-on copy 1 stage 0";
      9:  return "sensor power-on copy 2 stage 2";
      10: return "divider copy 0 toggle";
      11: return "divider copy 1 count bit 2";
      12: return "monitor copy 2 lost";
      13: return "monitor copy 0 good edges bit 6";
      14: return "monitor copy 1 edge timer bit 5";
      15: return "monitor copy 2 previous toggle";
      16: return "toggle synchronizer copy 0 stage 0";
      17: return "toggle synchronizer copy 1 stage 1";
      18: return "loss synchronizer copy 2 stage 0";
      19: return "loss synchronizer copy 0 stage 1";
      20: return "monitor copy 1 edge timer bit 0";
      default: return "monitor copy 0 good edges bit 0";
    endcase
  endfunction

  // reset whose copy may pulse: 0 sys, 1 core, 2 io, 3 sensor, -1 none
  function automatic int upset_domain(input int k);
    case (k)
      0, 1:    return 0;
      2, 3:    return 1;
      4, 5:    return 2;
      6, 7:    return 3;
      default: return -1;
    endcase
  endfunction

  function automatic int upset_copy(input int k);
    case (k)
      0, 3, 6, 10, 13, 16, 19, 21: return 0;
      1, 4, 8, 11, 14, 17, 20:     return 1;
      default:                     return 2;
    endcase
  endfunction

  // A reset copy also clears the synchronizers of its copy, which then refill.
  function automatic int upset_bound(input int k);
    case (k)
      0, 1, 2, 3, 4, 5, 8, 9, 10, 11: return 8;
      12, 13, 14, 15, 20, 21:         return 1;
      default:                        return 4;
    endcase
  endfunction

  // clock of the flipped flop: 0 sys, 1 core, 2 io, 3 sensor
  function automatic int upset_clock(input int k);
    case (k)
      2, 3, 18, 19:  return 1;
      4, 5:          return 2;
      6, 7, 8, 9, 10, 11: return 3;
      default:       return 0;
    endcase
  endfunction

  task automatic flip(input int k, input bit both);
    case (k)
      0: begin
        dut.g_tmr[0].u_copy.u_rst_sys.stage[0] = !dut.g_tmr[0].u_copy.u_rst_sys.stage[0];
        if (both) dut.g_tmr[1].u_copy.u_rst_sys.stage[0] = !dut.g_tmr[1].u_copy.u_rst_sys.stage[0];
      end
      1:  dut.g_tmr[1].u_copy.u_rst_sys.stage[2]    = !dut.g_tmr[1].u_copy.u_rst_sys.stage[2];
      2:  dut.g_tmr[2].u_copy.u_rst_core.stage[0]   = !dut.g_tmr[2].u_copy.u_rst_core.stage[0];
      3:  dut.g_tmr[0].u_copy.u_rst_core.stage[1]   = !dut.g_tmr[0].u_copy.u_rst_core.stage[1];
      4:  dut.g_tmr[1].u_copy.u_rst_io.stage[0]     = !dut.g_tmr[1].u_copy.u_rst_io.stage[0];
      5:  dut.g_tmr[2].u_copy.u_rst_io.stage[2]     = !dut.g_tmr[2].u_copy.u_rst_io.stage[2];
      6:  dut.g_tmr[0].u_copy.u_rst_sensor.stage[0] = !dut.g_tmr[0].u_copy.u_rst_sensor.stage[0];
      7:  dut.g_tmr[2].u_copy.u_rst_sensor.stage[2] = !dut.g_tmr[2].u_copy.u_rst_sensor.stage[2];
      8:  dut.g_tmr[1].u_copy.u_por_sensor.stage[0] = !dut.g_tmr[1].u_copy.u_por_sensor.stage[0];
      9:  dut.g_tmr[2].u_copy.u_por_sensor.stage[2] = !dut.g_tmr[2].u_copy.u_por_sensor.stage[2];
      10: dut.g_tmr[0].u_copy.divider[3] = !dut.g_tmr[0].u_copy.divider[3];
      11: dut.g_tmr[1].u_copy.divider[2] = !dut.g_tmr[1].u_copy.divider[2];
      12: dut.g_tmr[2].u_copy.monitor[14] = !dut.g_tmr[2].u_copy.monitor[14];
      13: dut.g_tmr[0].u_copy.monitor[13] = !dut.g_tmr[0].u_copy.monitor[13];
      14: dut.g_tmr[1].u_copy.monitor[6] = !dut.g_tmr[1].u_copy.monitor[6];
      15: dut.g_tmr[2].u_copy.monitor[0] = !dut.g_tmr[2].u_copy.monitor[0];
      16: dut.g_tmr[0].u_copy.u_toggle_sync.stage[0] = !dut.g_tmr[0].u_copy.u_toggle_sync.stage[0];
      17: dut.g_tmr[1].u_copy.u_toggle_sync.stage[1] = !dut.g_tmr[1].u_copy.u_toggle_sync.stage[1];
      18: dut.g_tmr[2].u_copy.u_lost_core.stage[0] = !dut.g_tmr[2].u_copy.u_lost_core.stage[0];
      19: dut.g_tmr[0].u_copy.u_lost_core.stage[1] = !dut.g_tmr[0].u_copy.u_lost_core.stage[1];
      20: dut.g_tmr[1].u_copy.monitor[1] = !dut.g_tmr[1].u_copy.monitor[1];
      default: dut.g_tmr[0].u_copy.monitor[7] = !dut.g_tmr[0].u_copy.monitor[7];
    endcase
  endtask

  task automatic wait_clock(input int clock, input int cycles);
    repeat (cycles)
      case (clock)
        1:       @(posedge clk_core);
        2:       @(posedge clk_io);
        3:       @(posedge clk_sensor);
        default: @(posedge clk_sys);
      endcase
  endtask

  task automatic wait_negedge(input int clock);
    case (clock)
      1:       @(negedge clk_core);
      2:       @(negedge clk_io);
      3:       @(negedge clk_sensor);
      default: @(negedge clk_sys);
    endcase
  endtask

  // Voted resets and the voted loss flags must stay low while upsets run.
  bit in_upsets = 1'b0;

  always @(posedge clk_sys or posedge clk_core)
    if (in_upsets)
      check(voted == 4'd0 && !sensor_lost_sys && !sensor_lost_core,
            $sformatf("voted reset %b or loss flag during the upsets", voted));

  // SEQUENCE
  realtime t0;

  task automatic snapshot();
    for (int d = 0; d < 4; d++)
      for (int c = 0; c < 3; c++) rises_before[d][c] = rises_copy[d][c];
  endtask

  initial begin
    // power-up: every copy in reset until the locks
    #50_000;
    check(rst_sys_copy == 3'b111 && rst_core_copy == 3'b111 && rst_io_copy == 3'b111
          && rst_sensor_copy == 3'b111 && voted == 4'hF, "every reset asserted before the PLLs lock");
    pll_a_lock = 1'b1;
    #200_000;
    check(rst_sys_copy == 3'b000 && rst_core_copy == 3'b000 && rst_io_copy == 3'b111,
          "PLL A lock releases sys and core, io waits for PLL B");
    check(rst_sensor_copy == 3'b111, "sensor held until 64 good edges");
    pll_b_lock = 1'b1;
    #200_000;
    check(rst_io_copy == 3'b000 && !rst_io, "PLL B lock releases io");

    // 64 toggle edges at 8 sensor cycles each take about 6.8 us
    wait (!rst_sensor);
    t0 = $realtime;
    check(t0 > 6_500_000 && t0 < 9_000_000, $sformatf("sensor released at %0t ps", t0));
    check(rst_sensor_copy == 3'b000 && !sensor_lost_sys, "every sensor copy released with the loss flag");
    #1_000_000;
    check(!sensor_lost_core && sensor_lost_core_copy == 3'b000 && agree(), "copies agree after power-up");

    // UPSETS IN MID-TRAFFIC
    in_upsets = 1'b1;
    for (int k = 0; k < (break_mode == "double" ? 1 : UPSETS); k++) begin
      int clock, domain, copy;
      clock  = upset_clock(k);
      domain = upset_domain(k);
      copy   = upset_copy(k);
      snapshot();
      wait_negedge(clock);
      flip(k, break_mode == "double");
      wait_clock(clock, upset_bound(k));
      #1;
      check(agree(), $sformatf("copies agree %0d cycles after upset of %s", upset_bound(k), upset_name(k)));
      wait_clock(0, 20);
      check(agree(), $sformatf("copies agree 20 sys cycles after upset of %s", upset_name(k)));
      check(copy_rises_only(domain, copy), $sformatf("upset of %s reset another copy or domain", upset_name(k)));
      if (domain >= 0)
        check(rises_copy[domain][copy] - rises_before[domain][copy] <= 1,
              $sformatf("upset of %s pulsed its copy reset more than once", upset_name(k)));
      wait_clock(0, 50);
    end
    in_upsets = 1'b0;

    // SENSOR CLOCK LOSS
    // Lost after 48 sys cycles without an edge, released after 64 good edges.
    sensor_running = 1'b0;
    t0 = $realtime;
    wait (rst_sensor);
    check($realtime - t0 < 2_000_000, $sformatf("loss seen after %0t ps", $realtime - t0));
    #10;
    check(rst_sensor_copy == 3'b111 && sensor_lost_sys_copy == 3'b111, "loss resets every sensor copy");
    check(!rst_sys && !rst_core && !rst_io, "loss resets the sensor domain only");
    #2_000;
    wait_clock(1, 4);
    check(sensor_lost_core && sensor_lost_core_copy == 3'b111, "loss reaches clk_core in every copy");
    #5_000_000;
    sensor_running = 1'b1;
    t0 = $realtime;
    wait (!rst_sensor);
    check($realtime - t0 > 6_500_000 && $realtime - t0 < 9_000_000,
          $sformatf("sensor released %0t ps after the clock returned", $realtime - t0));
    #1_000_000;
    check(agree() && rst_sensor_copy == 3'b000, "copies agree after the clock returned");

    // PLL B ALONE, THEN PLL A
    pll_b_lock = 1'b0;
    #100_000;
    check(rst_io_copy == 3'b111 && !rst_sys && !rst_core && !rst_sensor, "PLL B loss resets io only");
    pll_b_lock = 1'b1;
    #200_000;
    check(!rst_io, "io released after PLL B");
    pll_a_lock = 1'b0;
    #100_000;
    check(rst_sys && rst_core && rst_sensor && !rst_io, "PLL A loss resets sys, core and sensor");
    pll_a_lock = 1'b1;
    #10_000_000;
    check(!rst_sys && !rst_core && !rst_sensor && agree(), "every domain released after PLL A");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset_ctrl testbench failed");
    $finish;
  end

  initial begin
    #200_000_000;
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "reset_ctrl testbench timed out");
  end
endmodule
