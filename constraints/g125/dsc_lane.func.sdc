# CLOCK
create_clock -name clk_core -period 8.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Once the tree is built, every clock takes its real latency, and the port budgets below follow it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode is low in normal operation, so the SRAM enables are live and the reset comes from its register.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# Timing views for the top are written without the drivers, which would otherwise count into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# WEST
set west_inputs [get_ports {west_data[*] west_valid}]
set_input_delay {*}$outside -max 3.8 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 3.8 [get_ports west_ready]
set_output_delay {*}$outside -min 0.0 [get_ports west_ready]

# EAST
set east_inputs [get_ports {core_rst_n drain_start drain_ready acc_sel[*] cfg_enable cfg_window[*] cfg_delay[*] cfg_lane[*] scan_in[*]}]
set east_outputs [get_ports {drain_data[*] drain_valid drain_last frame_toggle frame_number[*] acc_count[*] status_dropped[*] scan_out[*]}]
set_input_delay {*}$outside -max 4.2 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 4.2 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
