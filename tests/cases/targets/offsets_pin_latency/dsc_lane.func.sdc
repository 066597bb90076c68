source constraints/dsc_lane.func.sdc
set_clock_latency 3.0 [get_pins u_fifo.u_fifo_ram.u_macro/A_CLK]
