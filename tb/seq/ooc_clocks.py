ctx.addClock("clk_core", 167)
ctx.addClock("clk_sys", 133)
ctx.addClock("clk", 133)
