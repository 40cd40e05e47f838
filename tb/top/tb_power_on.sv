// Power-on run of the image in Icarus with X's kept, checking the pins and every copy register.
`timescale 1ns/1ps
module tb_power_on #(
  parameter int IMAGE_ROWS = 64
);
  // PINS
  logic        osc_25m = 1'b0;
  logic        sen_clk = 1'b0;
  logic [7:0]  sen_data = 8'h00;
  logic        lnk_ret = 1'b0;
  logic        spw_din = 1'b0, spw_sin = 1'b0;
  wire         sen_reset_n, sen_trigger;
  wire  [1:0]  lnk_data;
  wire         lnk_clk, spw_dout, spw_sout;
  wire         sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm;
  wire  [1:0]  sda_ba;
  wire  [12:0] sda_a;
  wire  [39:0] sda_dq;
  wire         sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_dqm;
  wire  [1:0]  sdb_ba;
  wire  [12:0] sdb_a;
  wire  [39:0] sdb_dq;

  // An undriven data line reads as zero, as a word never written does in the
  // SDRAM model of the top-level testbench.
  pulldown pull_a [39:0] (sda_dq);
  pulldown pull_b [39:0] (sdb_dq);

  // CLOCKS
  // Oscillator at 25 MHz and a free-running forwarded sensor clock at 150 MHz
  always #20.0 osc_25m = ~osc_25m;
  always #3.333 sen_clk = ~sen_clk;

  // DESIGN
  tof_top #(
    .IMAGE_ROWS(IMAGE_ROWS)
  ) u_dut (
    .osc_25m(osc_25m),
    .sen_clk(sen_clk), .sen_data(sen_data), .sen_reset_n(sen_reset_n), .sen_trigger(sen_trigger),
    .lnk_data(lnk_data), .lnk_clk(lnk_clk), .lnk_ret(lnk_ret),
    .spw_din(spw_din), .spw_sin(spw_sin), .spw_dout(spw_dout), .spw_sout(spw_sout),
    .sda_clk(sda_clk), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n), .sda_cas_n(sda_cas_n),
    .sda_we_n(sda_we_n), .sda_dqm(sda_dqm), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dq(sda_dq),
    .sdb_clk(sdb_clk), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n), .sdb_cas_n(sdb_cas_n),
    .sdb_we_n(sdb_we_n), .sdb_dqm(sdb_dqm), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dq(sdb_dq)
  );

  x_checks u_x_checks ();

  // POWER-ON RESET
  // The PLL models drop their lock at time zero, where the rising edge of the
  // power-on reset races the processes that wait for it. The reset is held
  // low for 1 ns instead, so every reset synchronizer sees the edge.
  initial begin
    force u_dut.u_resets.por_a = 1'b0;
    force u_dut.u_resets.por_b = 1'b0;
    #1.0;
    release u_dut.u_resets.por_a;
    release u_dut.u_resets.por_b;
  end

  // RESET RELEASE
  realtime released [4] = '{-1.0, -1.0, -1.0, -1.0};   // sys, core, io, sensor
  bit      all_released = 1'b0;

  always @(negedge u_dut.rst_sys)    if (released[0] < 0.0) released[0] = $realtime;
  always @(negedge u_dut.rst_core)   if (released[1] < 0.0) released[1] = $realtime;
  always @(negedge u_dut.rst_io)     if (released[2] < 0.0) released[2] = $realtime;
  always @(negedge u_dut.rst_sensor) if (released[3] < 0.0) released[3] = $realtime;

  always @(u_dut.rst_sys or u_dut.rst_core or u_dut.rst_io or u_dut.rst_sensor)
    if (u_dut.rst_sys === 1'b0 && u_dut.rst_core === 1'b0 && u_dut.rst_io === 1'b0 && u_dut.rst_sensor === 1'b0)
      all_released = 1'b1;

  // OUTPUT PINS
  // Checked 1 ps after every change once all domains are out of reset, so a
  // value that settles within its time step is not taken for an X.
  int pin_errors = 0;

  wire [63:0] control_pins = {sen_reset_n, sen_trigger, lnk_data, lnk_clk, spw_dout, spw_sout,
                              sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm, sda_ba, sda_a,
                              sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_dqm, sdb_ba, sdb_a, 6'b0};
  wire [79:0] data_pins = {sda_dq, sdb_dq};

  always @(control_pins or data_pins or all_released) begin
    #0.001;
    if (all_released && (^control_pins === 1'bx || ^data_pins === 1'bx)) begin
      pin_errors++;
      if (pin_errors <= 20)
        $display("tb_power_on: FAIL X on a pin at %0.3f us: control %b data %h", $realtime * 1.0e-3,
                 control_pins, data_pins);
    end
  end

  // PLANTED X'S
  // Each must fail the run on its own check.
  initial begin
    string plant;
    if ($value$plusargs("plant=%s", plant)) begin
      wait (all_released);
      #2000.0;
      $display("tb_power_on: X planted on %s at %0.3f us", plant, $realtime * 1.0e-3);
      // An if chain, since Icarus 13 stops on a case over a string.
      if (plant == "copy") begin
        force u_dut.u_backend.g_tmr[0].u_copy.stored = 'x;
        #100.0;
        release u_dut.u_backend.g_tmr[0].u_copy.stored;
      end else if (plant == "pin") begin
        // The pin register of SDRAM channel A
        force u_dut.u_sdram.u_phy_a.out_q = 'x;
        #100.0;
        release u_dut.u_sdram.u_phy_a.out_q;
      end else $fatal(1, "tb_power_on: no plant %s", plant);
    end
  end

  // RUN
  initial begin
    real run_us;
    run_us = 300.0;
    if ($value$plusargs("run_us=%f", run_us)) $display("tb_power_on: run of %0.1f us", run_us);
    #(run_us * 1.0e3);

    $display("tb_power_on: resets released at sys %0.3f, core %0.3f, io %0.3f, sensor %0.3f us",
             released[0] * 1.0e-3, released[1] * 1.0e-3, released[2] * 1.0e-3, released[3] * 1.0e-3);
    u_x_checks.summary();
    if (!all_released) $fatal(1, "tb_power_on: FAIL, not every domain left reset within %0.1f us", run_us);
    if (pin_errors != 0 || u_x_checks.errors != 0)
      $fatal(1, "tb_power_on: FAIL, %0d pin checks and %0d copy register checks saw X", pin_errors,
             u_x_checks.errors);
    $display("tb_power_on: PASS at %0.1f us", $realtime * 1.0e-3);
    $finish;
  end
endmodule
