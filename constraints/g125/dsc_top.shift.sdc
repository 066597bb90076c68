# CLOCK
# The scan clock reaches the core tree and the bus tree through their clock muxes.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.26 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode selects the scan clock at both muxes, holds the SRAM enables low and passes
# the reset pins straight to the registers.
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
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# DATA PORTS
set data_inputs [get_ports {west_data[*] west_valid[*] east_ready ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set data_outputs [get_ports {west_ready[*] east_data[*] east_valid east_last ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESETS
# Through the test-mode bypass of the reset synchronisers both reset pins drive every
# register's clear with no flop between. They take the scan budget like the data ports,
# so recovery and removal at every register are timed against the scan clock.
set_input_delay {*}$outside -max 10.0 [get_ports {core_rst_n hresetn}]
set_input_delay {*}$outside -min 0.0 [get_ports {core_rst_n hresetn}]
