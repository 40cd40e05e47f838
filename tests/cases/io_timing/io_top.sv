// Pins of every interface on the design's clocks, for the I/O timing checks.
module io_top (
  input  logic        osc_25m,

  input  logic        sen_clk,
  input  logic [7:0]  sen_data,
  output logic        sen_reset_n,
  output logic        sen_trigger,

  output logic [1:0]  lnk_data,
  output logic        lnk_clk,
  input  logic        lnk_ret,

  input  logic        spw_din,
  input  logic        spw_sin,
  output logic        spw_dout,
  output logic        spw_sout,

  output logic        sda_clk,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic        sda_dqm,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  inout  wire  [39:0] sda_dq
);
  // CLOCKS
  // PLL A as in the design, with the capture clock 7.5 ns behind clk_sys, or
  // 6 ns in the early variant.
`ifdef EARLY_CAPTURE
  localparam int SDR_STEPS = 24;
`else
  localparam int SDR_STEPS = 30;
`endif
  logic clk_core, clk_sys, clk_sdr, pll_a_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4), .CLKOS_DIV(5), .CLKOS2_DIV(5), .CLKOS3_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("DISABLED"),
    .CLKOP_CPHASE(3), .CLKOS_CPHASE(4), .CLKOS2_CPHASE(4 + SDR_STEPS / 8), .CLKOS3_CPHASE(4),
    .CLKOP_FPHASE(0), .CLKOS_FPHASE(0), .CLKOS2_FPHASE(SDR_STEPS % 8), .CLKOS3_FPHASE(0),
    .CLKOP_TRIM_POL("RISING"), .CLKOP_TRIM_DELAY(0), .CLKOS_TRIM_POL("RISING"), .CLKOS_TRIM_DELAY(0),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLL_LOCK_MODE(0), .PLL_LOCK_DELAY(200), .STDBY_ENABLE("DISABLED"), .REFIN_RESET("DISABLED"),
    .SYNC_ENABLE("DISABLED"), .INT_LOCK_STICKY("ENABLED"), .DPHASE_SOURCE("DISABLED"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED")
  ) u_pll_a (
    .CLKI(osc_25m), .CLKFB(clk_core),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clk_core), .CLKOS(clk_sys), .CLKOS2(clk_sdr), .CLKOS3(),
    .LOCK(pll_a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL B, the bridge, edge clock and divider as in the design
  logic pll_b_out, pll_b_lock, bridge_out, eclk_io, clk_io;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4), .CLKOS3_DIV(4),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("DISABLED"), .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED"),
    .CLKOP_CPHASE(3), .CLKOS_CPHASE(3), .CLKOS2_CPHASE(3), .CLKOS3_CPHASE(3),
    .CLKOP_FPHASE(0), .CLKOS_FPHASE(0), .CLKOS2_FPHASE(0), .CLKOS3_FPHASE(0),
    .CLKOP_TRIM_POL("RISING"), .CLKOP_TRIM_DELAY(0), .CLKOS_TRIM_POL("RISING"), .CLKOS_TRIM_DELAY(0),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLL_LOCK_MODE(0), .PLL_LOCK_DELAY(200), .STDBY_ENABLE("DISABLED"), .REFIN_RESET("DISABLED"),
    .SYNC_ENABLE("DISABLED"), .INT_LOCK_STICKY("ENABLED"), .DPHASE_SOURCE("DISABLED"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED")
  ) u_pll_b (
    .CLKI(osc_25m), .CLKFB(pll_b_out),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(pll_b_out), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKBRIDGECS u_io_bridge (.CLK0(pll_b_out), .CLK1(pll_b_out), .SEL(1'b0), .ECSOUT(bridge_out));
  ECLKSYNCB u_io_eclksync (.ECLKI(bridge_out), .STOP(1'b0), .ECLKO(eclk_io));
  CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) u_io_clkdiv (.CLKI(eclk_io), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_io));

  logic clk_sensor, sensor_eclk;

  ECLKSYNCB u_sensor_eclk (.ECLKI(sen_clk), .STOP(1'b0), .ECLKO(sensor_eclk));
  CLKDIVF #(.DIV("2.0")) u_sensor_div (.CLKI(sensor_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_sensor));

  // RESETS
  logic rst_sys, rst_io, rst_sensor;

  reset_sync u_rst_sys    (.clk(clk_sys),    .rst_in(!pll_a_lock), .rst_out(rst_sys));
  reset_sync u_rst_io     (.clk(clk_io),     .rst_in(!pll_b_lock), .rst_out(rst_io));
  reset_sync u_rst_sensor (.clk(clk_sensor), .rst_in(!pll_a_lock), .rst_out(rst_sensor));

  // SDRAM PINS
  localparam int OUTS = 4 + 1 + 2 + 13;

  logic [OUTS-1:0] out_d, out_q;
  logic [39:0]     dq_out, dq_enable, dq_in, rd_code;
  logic [12:0]     addr;
  logic [3:0]      cmd;
  logic            wr_enable;

  always_ff @(posedge clk_sys) begin
    cmd       <= cmd + 4'd1;
    addr      <= {addr[11:0], ^rd_code};
    wr_enable <= cmd[3];
  end

  assign out_d = {cmd, 1'b0, addr[1:0], addr};
  assign {sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm, sda_ba, sda_a} = out_q;

  ODDRX1F u_clk (.SCLK(clk_sys), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sda_clk));

`ifdef FABRIC_COMMANDS
  always_ff @(posedge clk_sys) out_q <= out_d;
`else
  for (genvar i = 0; i < OUTS; i++) begin : g_out
    OFS1P3IX u_reg (.SCLK(clk_sys), .SP(1'b1), .CD(rst_sys), .D(out_d[i]), .Q(out_q[i]));
  end
`endif

  for (genvar i = 0; i < 40; i++) begin : g_dq
    (* keep *) always_ff @(posedge clk_sys) dq_enable[i] <= wr_enable;
    (* keep *) always_ff @(posedge clk_sys) dq_out[i] <= addr[i % 13] ^ cmd[i % 4];

    assign sda_dq[i] = dq_enable[i] ? dq_out[i] : 1'bz;

    IFS1P3DX u_in (.SCLK(clk_sdr), .SP(1'b1), .CD(1'b0), .D(sda_dq[i]), .Q(dq_in[i]));
  end

  always_ff @(posedge clk_sys) rd_code <= dq_in;

  // SENSOR
  logic [31:0] nibbles;
  logic [7:0]  step;
  logic        sensor_parity;

  always_ff @(posedge clk_sensor) step <= step + 8'd1;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(sen_data[l]), .LOADN(step[0]), .MOVE(step[l]), .DIRECTION(step[7]), .Z(delayed), .CFLAG()
    );
    IDDRX2F u_iddr (
      .D(delayed), .SCLK(clk_sensor), .ECLK(sensor_eclk), .RST(rst_sensor), .ALIGNWD(1'b0),
      .Q0(nibbles[4*l+3]), .Q1(nibbles[4*l+2]), .Q2(nibbles[4*l+1]), .Q3(nibbles[4*l])
    );
  end

  always_ff @(posedge clk_sensor) sensor_parity <= ^nibbles;

  always_ff @(posedge clk_sys) begin
    sen_reset_n <= !rst_sys;
    sen_trigger <= cmd[2];
  end

  // OUTPUT LINK
  logic [3:0] lane_nibble [2];
  logic [3:0] return_samples;

  for (genvar lane = 0; lane < 2; lane++) begin : g_link
    always_ff @(posedge clk_io) lane_nibble[lane] <= lane_nibble[lane] + 4'(lane + 1) + 4'(sensor_parity);

    ODDRX2F u_oddr (
      .SCLK(clk_io), .ECLK(eclk_io), .RST(rst_io),
      .D0(lane_nibble[lane][0]), .D1(lane_nibble[lane][1]), .D2(lane_nibble[lane][2]), .D3(lane_nibble[lane][3]),
      .Q(lnk_data[lane])
    );
  end

  ODDRX2F u_oddr_clk (
    .SCLK(clk_io), .ECLK(eclk_io), .RST(rst_io), .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(lnk_clk)
  );

  IDDRX2F u_return (
    .D(lnk_ret), .SCLK(clk_io), .ECLK(eclk_io), .RST(rst_io), .ALIGNWD(1'b0),
    .Q0(return_samples[0]), .Q1(return_samples[1]), .Q2(return_samples[2]), .Q3(return_samples[3])
  );

  // SPACEWIRE
  logic [3:0] d_samples, s_samples;
  logic       spw_parity, spw_bit;

  IDDRX2F u_spw_d (
    .D(spw_din), .SCLK(clk_io), .ECLK(eclk_io), .RST(rst_io), .ALIGNWD(1'b0),
    .Q0(d_samples[0]), .Q1(d_samples[1]), .Q2(d_samples[2]), .Q3(d_samples[3])
  );
  IDDRX2F u_spw_s (
    .D(spw_sin), .SCLK(clk_io), .ECLK(eclk_io), .RST(rst_io), .ALIGNWD(1'b0),
    .Q0(s_samples[0]), .Q1(s_samples[1]), .Q2(s_samples[2]), .Q3(s_samples[3])
  );

  always_ff @(posedge clk_io) spw_parity <= ^{d_samples, s_samples, return_samples};

  always_ff @(posedge clk_sys) begin
    spw_bit  <= cmd[0] ^ spw_parity;
    spw_dout <= spw_bit;
    spw_sout <= spw_bit ^ cmd[1];
  end
endmodule
