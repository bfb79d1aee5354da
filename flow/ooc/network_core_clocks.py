# Out-of-context clock targets of network_core, a third above each clock
ctx.addClock("clk_pool", 167)
ctx.addClock("rgmii_rxc", 167)
ctx.addClock("clk_ctl", 83)
