source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/scan.tcl

load_design 3_pdn
load_constraints

# Settings of the router's own stay with the tools. The database keeps them
# for the later stages.
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}

# SCAN CHAINS

# A quick placement gives the flops places, by which the chains are ordered.
global_placement -skip_io -density $place_density
scan_stitch $scan_map $scan_chains $synchroniser_first_stage
save_stage 4_1_scan_stitch

# GLOBAL PLACEMENT

global_placement -timing_driven -density $place_density
save_stage 4_2_global_place
estimate_parasitics -placement
report_stage 4_2_global_place

# PORT BUFFERS

# Every port that switches meets a buffer of its own, the west ports' in the
# rows between the die edge and the lanes. The clock ports get their buffers
# with the clock tree.
set scan_clock_net [get_nets -of_objects [get_ports clk_scan]]
set_dont_touch $scan_clock_net
buffer_ports
unset_dont_touch $scan_clock_net

# Held ports are left out by buffer_ports, so they get theirs one by one.
foreach port $held_ports {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name port_buffer -net_name port_buffer
}
detailed_placement

# REPAIR

# Scan enable and test mode are held by case analysis in the functional
# constraints, which would leave their nets unbuffered: they are freed while
# repair_design builds their trees.
unset_case_analysis [get_ports $held_ports]
repair_design
set_case_analysis 0 [get_ports $held_ports]
save_stage 4_3_repair_design
report_stage 4_3_repair_design

repair_timing -setup
save_stage 4_4_repair_timing
report_stage 4_4_repair_timing

# DETAILED PLACEMENT

detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
save_stage 4_place
write_verilog $results/4_place.v
report_stage 4_place
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $results/reports/4_place_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $results/reports/4_place_paths.rpt

# ROUTABILITY

# A trial global route, kept out of the database, reads the congestion that
# the placement leaves.
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -allow_congestion -congestion_report_file $results/reports/4_place_congestion.rpt

# The database stays for inspection, but a fault fails the stage.
check_placed
