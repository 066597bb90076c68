source constraints/dsc_lane.func.sdc
set_clock_uncertainty -setup 2.0 [get_clocks clk_core]
