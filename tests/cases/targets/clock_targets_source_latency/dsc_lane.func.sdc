source constraints/dsc_lane.func.sdc
set_clock_latency -source 4.0 [get_clocks clk_core]
