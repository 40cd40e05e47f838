// PLL A for the core, sys and SDRAM capture clocks, PLL B for the io edge clock.
module clock_gen (
  input  logic osc_25m,
  output logic clk_core,
  output logic clk_sys,
  output logic clk_sdr,
  output logic eclk_io,
  output logic clk_io,
  output logic pll_a_lock,
  output logic pll_b_lock
);
  logic pll_b_out;

  // PLL A: VCO 500 MHz, 125 / 100 / 100 MHz. CLKOS2 lags CLKOS by
  // SDR_SHIFT_STEPS eighths of a 2 ns VCO period, 7.5 ns, because the read
  // window at the pins comes about 3 ns after the clk_sys edge that sends the
  // SDRAM clock out through its I/O cell.
  localparam int SDR_SHIFT_STEPS = 30;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4), .CLKOS_DIV(5), .CLKOS2_DIV(5), .CLKOS3_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("DISABLED"),
    .CLKOP_CPHASE(3), .CLKOS_CPHASE(4), .CLKOS2_CPHASE(4 + SDR_SHIFT_STEPS / 8), .CLKOS3_CPHASE(4),
    .CLKOP_FPHASE(0), .CLKOS_FPHASE(0), .CLKOS2_FPHASE(SDR_SHIFT_STEPS % 8), .CLKOS3_FPHASE(0),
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

  // PLL B: VCO 600 MHz, 150 MHz edge clock for the output link and SpaceWire receive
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

  // The bridge on the left side makes nextpnr promote the io edge clock to
  // ECLK1 of bank 7, so that it reaches CLKDIV1 while the sensor edge clock
  // of bank 6 takes ECLK0 and CLKDIV0.
  logic bridge_out;

  ECLKBRIDGECS u_io_bridge (.CLK0(pll_b_out), .CLK1(pll_b_out), .SEL(1'b0), .ECSOUT(bridge_out));

  ECLKSYNCB u_io_eclksync (.ECLKI(bridge_out), .STOP(1'b0), .ECLKO(eclk_io));

  CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) u_io_clkdiv (
    .CLKI(eclk_io), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_io)
  );
endmodule
