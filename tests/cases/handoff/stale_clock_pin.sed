# Bad input for make handoff-check, applied to a written SDC: the output clock names a pin that the netlist lacks
s/u_clk_out_source\.u_buf\/X/u_clk_out_source.u_clock_buf\/X/g
