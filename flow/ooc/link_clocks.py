# Link clock at the out-of-context target (on the forwarded clock port, see link_io_cells.v)
ctx.addClock("clock_pin", 200)
ctx.addClock("ctrl_clk", 50)
