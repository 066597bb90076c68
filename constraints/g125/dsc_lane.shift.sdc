# CLOCK
# In shift the top's clock mux feeds the scan clock into the lane's only clock pin.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode holds the SRAM enables low and passes the reset pin straight to the registers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high throughout shift, so only the chains carry data between registers.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# SCAN
set_input_delay {*}$outside -max 10.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# DATA PORTS
set data_inputs [get_ports {west_data[*] west_valid drain_start drain_ready acc_sel[*] cfg_enable cfg_window[*] cfg_delay[*] cfg_lane[*]}]
set data_outputs [get_ports {west_ready drain_data[*] drain_valid drain_last frame_toggle frame_number[*] acc_count[*] status_dropped[*]}]
set_input_delay {*}$outside -max 10.5 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.5 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET
# Through the test-mode bypass the reset pin drives every register's clear with no flop between,
# so it is bounded as an asynchronous input of the shift mode.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset is released before the chains shift and never moves against a scan clock edge.
set_false_path -hold -from [get_ports core_rst_n]
