# CLOCKS
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# Once the tree is built, every clock takes its real latency, and the port budgets below follow it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode is low in normal operation, so both clock muxes pass the functional clocks, the
# reset synchronisers drive their outputs and the SRAM enables are live.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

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
# Budgets count from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# WEST
set_input_delay {*}$core_outside -max 3.5 [get_ports {west_data[*] west_valid[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {west_data[*] west_valid[*]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {west_ready[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {west_ready[*]}]

# EAST
set_input_delay {*}$core_outside -max 3.9 [get_ports east_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports east_ready]
set_output_delay {*}$core_outside -max 3.9 [get_ports {east_data[*] east_valid east_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {east_data[*] east_valid east_last}]

# SCAN
# Chain 19 holds the bus-clock registers, so its ports take the bus budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 3.9 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.9 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_outside -max 9.0 [get_ports {scan_in[19]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$bus_outside -max 9.0 [get_ports {scan_out[19]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[19]}]

# NORTH
set bus_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set bus_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay {*}$bus_outside -max 9.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 9.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# RESETS
# Each reset pin takes the common budget on its own clock, so the bounds below have a start
# and the paths that reach no register (the bus slave's ready, a clock gate's enable) are timed.
set_input_delay {*}$core_outside -max 3.9 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$bus_outside -max 3.9 [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0.0 [get_ports hresetn]
# Both reset pins are asynchronous: they clear the reset synchronisers directly, the core reset
# also clears the flop that the bus slave's synchroniser of it samples, and the bus reset also
# enters the core handshake as data of a two-flop synchroniser.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}] -to [all_registers]
# Assertion is asynchronous and release is taken up by the synchronisers, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n hresetn}] -to [all_registers]

# The synchronised core reset clears the bus-side reset synchroniser, whose second stage
# takes up the release, and reaches no other hclk register.
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core_reset_sync.stage2*}] -to [get_pins {u_core_reset_bus_sync.stage*/RESET_B}]
# An asynchronous clear between the clocks has no hold relation.
set_false_path -hold -from [get_cells {u_core_reset_sync.stage2*}] -to [get_pins {u_core_reset_bus_sync.stage*/RESET_B}]

# ACCESS HANDSHAKE
# Request into the core: only the first synchroniser stage samples it.
set_max_delay 8.68 -ignore_clock_latency -to [get_pins {u_core_access.u_request_sync.stage1*/D}]
# The synchroniser absorbs any hold miss at its first stage.
set_false_path -hold -to [get_pins {u_core_access.u_request_sync.stage1*/D}]

# Acknowledge back to the bus: only the first synchroniser stage samples it.
set_max_delay 8.68 -ignore_clock_latency -to [get_pins {u_ahb_slave.u_acknowledge_sync.stage1*/D}]
# The synchroniser absorbs any hold miss at its first stage.
set_false_path -hold -to [get_pins {u_ahb_slave.u_acknowledge_sync.stage1*/D}]

# Address, write flag and write data are held on the bus side from before the request rises
# until the acknowledge returns, so the core reads them settled.
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_ahb_slave.address_q* u_ahb_slave.write_q* u_ahb_slave.data_q*}] -to [get_clocks clk_core]
# Held words do not change near the core's sampling edge.
set_false_path -hold -from [get_cells {u_ahb_slave.address_q* u_ahb_slave.write_q* u_ahb_slave.data_q*}] -to [get_clocks clk_core]

# Read data and the error flag are held on the core side from before the acknowledge rises
# until the request falls, so the bus side reads them settled.
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core_access.read_data_q* u_core_access.error_q*}] -to [get_clocks hclk]
# Held words do not change near the bus side's sampling edge.
set_false_path -hold -from [get_cells {u_core_access.read_data_q* u_core_access.error_q*}] -to [get_clocks hclk]
