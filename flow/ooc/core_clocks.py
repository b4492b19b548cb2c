# Host table port runs on the 50 MHz control clock
if "host_clk" in ctx.nets:
    ctx.addClock("host_clk", 50)
